-- CONFIGURATION

const
  RESPIN : 0;                -- 1 frees a slot after the last CCLM read of its region
  BUG : 0;                   -- 1 keeps the done bits over a free, 2 keeps the mask over a
                             -- grant, 3 frees only when the next region asks for a slot
  LUMA_GATE : 1;             -- free waits until every grain of the slot is done
  ORDER_GATE : 1;            -- free only the older of the two slots

  SLOTS : 2;
  TAGS : 4;
  GRAINS : 4;                -- 2x2 grains
  BLOCKS : 2;                -- luma blocks counted per grain
  REGION_BLOCKS : 8;         -- GRAINS * BLOCKS, sent grain by grain
  RIDS : 8;                  -- region number relative to the oldest in flight
  MAXDESC : 2;               -- descriptors per region
  QDEPTH : 2;
  PDEPTH : 2;
  CHOICES : 4;               -- no offer, other mode, CCLM over the region, CCLM over the first grain

type
  slot_t : 0..SLOTS-1;
  tag_t : 0..TAGS-1;
  grain_t : 0..GRAINS-1;
  rid_t : 0..RIDS-1;
  count_t : 0..BLOCKS;
  choice_t : 0..CHOICES-1;

  desc_t : record
    rid : rid_t;
    cclm : boolean;
    whole : boolean;
    grain : grain_t;
    last : boolean;
  end;

  offer_t : record
    valid : boolean;
    desc : desc_t;
  end;

  write_t : record
    valid : boolean;
    slot : slot_t;
    grain : grain_t;
    rid : rid_t;
  end;

  block_t : record
    rid : rid_t;
    cclm : boolean;
    last : boolean;
    read : boolean;
  end;

  slot_state_t : record
    valid : boolean;
    tag : tag_t;
    owner : rid_t;
    count : array[grain_t] of count_t;
    done : array[grain_t] of boolean;
    done_rid : array[grain_t] of rid_t;
    last_granted : boolean;
    east_done : boolean;
    reads : 0..PDEPTH;
  end;

var
  closing : boolean;
  heartbeat : boolean;

  -- luma source
  lsrc_rid : rid_t;
  lsrc_pos : 0..REGION_BLOCKS-1;
  lsrc_active : boolean;
  loffer : boolean;

  -- chroma source
  csrc_rid : rid_t;
  csrc_sent : 0..MAXDESC;
  coffer : offer_t;


  -- port
  started : array[tag_t] of boolean;
  started_rid : array[tag_t] of rid_t;
  alloc_ptr : slot_t;
  luma_on : boolean;
  luma_slot : slot_t;

  -- luma write stage
  write : write_t;

  -- scoreboard
  slot : array[slot_t] of slot_state_t;
  older : slot_t;

  -- descriptor queue and head mask
  queue : array[0..QDEPTH-1] of desc_t;
  queue_count : 0..QDEPTH;
  mask_reg : array[grain_t] of boolean;
  mask_valid : boolean;

  -- chroma pipe
  pipe : array[0..PDEPTH-1] of block_t;
  pipe_count : 0..PDEPTH;

  -- checks
  grant_rid : rid_t;
  east_rid : rid_t;
  head_wait : 0..1;

-- FUNCTIONS

function tag_of(rid : rid_t) : tag_t;
begin
  return rid % TAGS;
end;

function next_rid(rid : rid_t) : rid_t;
begin
  return (rid + 1) % RIDS;
end;

function covers(d : desc_t; g : grain_t) : boolean;
begin
  return d.cclm & (d.whole | d.grain = g);
end;

function luma_complete(s : slot_t) : boolean;
begin
  return forall g : grain_t do slot[s].done[g] end;
end;

function free_ready(s : slot_t) : boolean;
begin
  if RESPIN = 1 then
    return slot[s].last_granted & slot[s].reads = 0;
  else
    return slot[s].east_done;
  end;
end;

function region_started(rid : rid_t) : boolean;
begin
  return rid < lsrc_rid | (rid = lsrc_rid & lsrc_active);
end;

-- Once closing, the luma source only starts a region whose chroma has begun,
-- and the chroma source only begins a region that has started.
function luma_may_start() : boolean;
begin
  return !closing | (csrc_rid = lsrc_rid & csrc_sent > 0) | csrc_rid = next_rid(lsrc_rid);
end;

function chroma_may_begin() : boolean;
begin
  return !closing | csrc_sent > 0 | region_started(csrc_rid);
end;

procedure clear_slot(s : slot_t);
begin
  slot[s].valid := false;
  undefine slot[s].tag;
  undefine slot[s].owner;
  for g : grain_t do
    slot[s].count[g] := 0;
    if BUG != 1 then
      slot[s].done[g] := false;
      undefine slot[s].done_rid[g];
    end;
  end;
  slot[s].last_granted := false;
  slot[s].east_done := false;
  slot[s].reads := 0;
end;

-- Region numbers are kept relative to the oldest region in flight. Every
-- free renumbers all regions and tags down by one, which folds the eight
-- rotations of a state into one.
function down_rid(r : rid_t) : rid_t;
begin
  return (r + RIDS - 1) % RIDS;
end;

function down_tag(t : tag_t) : tag_t;
begin
  return (t + TAGS - 1) % TAGS;
end;

procedure renumber();
var
  bits : array[tag_t] of boolean;
  rids : array[tag_t] of rid_t;
begin
  lsrc_rid := down_rid(lsrc_rid);
  csrc_rid := down_rid(csrc_rid);
  grant_rid := down_rid(grant_rid);
  east_rid := down_rid(east_rid);
  if coffer.valid then
    coffer.desc.rid := down_rid(coffer.desc.rid);
  end;
  if write.valid then
    write.rid := down_rid(write.rid);
  end;

  undefine rids;
  for t : tag_t do
    bits[t] := started[(t + 1) % TAGS];
    if bits[t] then
      rids[t] := down_rid(started_rid[(t + 1) % TAGS]);
    end;
  end;
  started := bits;
  started_rid := rids;

  for i : 0..QDEPTH-1 do
    if i < queue_count then
      queue[i].rid := down_rid(queue[i].rid);
    end;
  end;
  for i : 0..PDEPTH-1 do
    if i < pipe_count then
      pipe[i].rid := down_rid(pipe[i].rid);
    end;
  end;

  for s : slot_t do
    if slot[s].valid then
      slot[s].tag := down_tag(slot[s].tag);
      slot[s].owner := down_rid(slot[s].owner);
    end;
    for g : grain_t do
      if slot[s].done[g] then
        slot[s].done_rid[g] := down_rid(slot[s].done_rid[g]);
      end;
    end;
  end;
end;

function drained() : boolean;
begin
  return !lsrc_active & !loffer & !coffer.valid
    & csrc_sent = 0 & csrc_rid = lsrc_rid
    & !write.valid & queue_count = 0 & pipe_count = 0
    & (forall s : slot_t do !slot[s].valid end)
    & (forall t : tag_t do !started[t] end);
end;

-- START

startstate
begin
  closing := false;
  heartbeat := false;

  lsrc_rid := 0;
  lsrc_pos := 0;
  lsrc_active := false;
  loffer := false;

  csrc_rid := 0;
  csrc_sent := 0;
  undefine coffer;
  coffer.valid := false;

  for t : tag_t do
    started[t] := false;
    undefine started_rid[t];
  end;
  alloc_ptr := 0;
  luma_on := false;
  undefine luma_slot;

  undefine write;
  write.valid := false;

  for s : slot_t do
    for g : grain_t do
      slot[s].done[g] := false;
      undefine slot[s].done_rid[g];
    end;
    clear_slot(s);
  end;
  older := 0;

  undefine queue;
  queue_count := 0;
  for g : grain_t do
    mask_reg[g] := false;
  end;
  mask_valid := false;

  undefine pipe;
  pipe_count := 0;

  grant_rid := 0;
  east_rid := 0;
  head_wait := 0;
end;

-- SOURCES

rule "sources begin to close"
  !closing
==>
begin
  closing := true;
end;

-- The clock rule stutters once everything has drained, so this rule keeps
-- the drained state from being reported as a deadlock.
rule "closed and drained"
  closing & drained()
==>
begin
  heartbeat := !heartbeat;
end;

-- CLOCK

function read_pending() : boolean;
begin
  return RESPIN = 1 & exists i : 0..PDEPTH-1 do
    i < pipe_count & pipe[i].cclm & !pipe[i].read
  end;
end;

ruleset lgo : boolean; cgo : choice_t; cl : boolean; er : boolean; rd : boolean do
  rule "clock"
    -- luma source
    (lgo -> (!loffer & (lsrc_active | luma_may_start())))

    -- chroma source
    & (cgo != 0 -> (!coffer.valid & (cl | csrc_sent + 1 < MAXDESC) & chroma_may_begin()))
    & (cgo = 0 -> !cl)

    -- east
    & ((pipe_count = 0 | (RESPIN = 1 & pipe[0].cclm & !pipe[0].read)) -> er)

    -- reads of a block last one cycle or more
    & (!read_pending() -> rd)
  ==>
  var
    l_valid : boolean;
    l_first : boolean;
    l_grain : grain_t;
    l_tag : tag_t;
    l_accept : boolean;
    l_slot : slot_t;

    c_valid : boolean;
    c_desc : desc_t;
    c_tag : tag_t;
    c_accept : boolean;

    head : desc_t;
    g_match : boolean;
    g_slot : slot_t;
    grant : boolean;
    eligible : boolean;

    e_accept : boolean;
    e_block : block_t;

    r_do : boolean;
    r_index : 0..PDEPTH-1;

    free_now : array[slot_t] of boolean;
    s : slot_t;
  begin
    -- LUMA PORT
    l_valid := loffer | lgo;
    l_first := lsrc_pos = 0;
    l_grain := lsrc_pos / BLOCKS;
    l_tag := tag_of(lsrc_rid);
    if l_first then
      l_accept := l_valid & !slot[alloc_ptr].valid;
      l_slot := alloc_ptr;
    else
      if l_valid & !luma_on then
        error "luma block offered with no region open at the port";
      end;
      l_accept := l_valid;
      if l_valid then
        l_slot := luma_slot;
      end;
    end;

    -- CHROMA PORT
    c_valid := coffer.valid | cgo != 0;
    if coffer.valid then
      c_desc := coffer.desc;
    elsif cgo != 0 then
      c_desc.rid := csrc_rid;
      c_desc.cclm := cgo >= 2;
      c_desc.whole := cgo = 2;
      if cgo = 3 then
        c_desc.grain := 0;
      else
        undefine c_desc.grain;
      end;
      c_desc.last := cl;
    end;
    -- A descriptor whose region has not started waits in the port register, which the offer
    -- stands for here. It reaches the queue as it did when it waited at the port, with the
    -- started bit or with its region's first luma block offered in the same cycle.
    c_accept := false;
    if c_valid then
      c_tag := tag_of(c_desc.rid);
      c_accept := queue_count < QDEPTH
        & (started[c_tag] | (l_valid & l_first & l_tag = c_tag));
      if c_accept then
        if started[c_tag] then
          if started_rid[c_tag] != c_desc.rid then
            error "descriptor accepted on the started bit of another region";
          end;
        elsif lsrc_rid != c_desc.rid then
          error "descriptor accepted on the start of another region";
        end;
      end;
    end;

    -- FREE
    for n : slot_t do
      free_now[n] := slot[n].valid & free_ready(n)
        & (BUG != 3 | (l_valid & l_first))
        & (LUMA_GATE = 0 | luma_complete(n))
        & (ORDER_GATE = 0 | older = n);
      if free_now[n] then
        if (luma_on & luma_slot = n) | (write.valid & write.slot = n) then
          error "slot freed while the luma of its region is in flight";
        end;
        if l_valid & l_first & l_tag = slot[n].tag then
          error "started bit set and cleared in one cycle";
        end;
      end;
    end;
    if free_now[0] & free_now[1] then
      error "both slots freed in one cycle";
    end;

    -- GRANT
    grant := false;
    g_match := false;
    if queue_count > 0 then
      head := queue[0];
      for n : slot_t do
        if slot[n].valid & slot[n].tag = tag_of(head.rid) then
          g_match := true;
          g_slot := n;
        end;
      end;
      grant := mask_valid & g_match & pipe_count < PDEPTH
        & forall g : grain_t do mask_reg[g] -> slot[g_slot].done[g] end;
    end;
    if grant then
      if slot[g_slot].owner != head.rid then
        error "grant matched the slot of another region with the same tag";
      end;
      if free_now[g_slot] then
        error "grant used the done bits of a slot freed in the same cycle";
      end;
      for g : grain_t do
        if covers(head, g) & !(slot[g_slot].done[g] & slot[g_slot].done_rid[g] = head.rid) then
          error "grant before every covered grain of its region is done";
        end;
      end;
      if head.rid != grant_rid then
        error "descriptor granted out of region order";
      end;
      if slot[g_slot].last_granted then
        error "descriptor granted after the last one of its region";
      end;
    end;

    -- Grant latency bound: a head whose grains are done waits one cycle at most.
    eligible := queue_count > 0 & pipe_count < PDEPTH
      & exists n : slot_t do
          slot[n].valid & slot[n].owner = head.rid
          & forall g : grain_t do covers(head, g) -> slot[n].done[g] end
        end;
    if eligible & !grant then
      if head_wait = 1 then
        error "head descriptor waits with every grain done";
      end;
      head_wait := 1;
    else
      head_wait := 0;
    end;

    -- CCLM READS
    r_do := false;
    if RESPIN = 1 then
      for i : 0..PDEPTH-1 do
        if !r_do & i < pipe_count then
          if pipe[i].cclm & !pipe[i].read then
            r_do := true;
            r_index := i;
          end;
        end;
      end;
      r_do := r_do & rd;
      if r_do then
        if !exists n : slot_t do
             slot[n].valid & slot[n].owner = pipe[r_index].rid
           end then
          error "CCLM read of a region that holds no slot";
        end;
      end;
    end;

    -- EAST
    e_accept := er & pipe_count > 0 & (RESPIN = 0 | !pipe[0].cclm | pipe[0].read);
    if e_accept then
      e_block := pipe[0];
      if e_block.rid != east_rid then
        error "chroma out east out of descriptor order";
      end;
    end;

    -- UPDATE LUMA WRITE
    if write.valid then
      alias w : slot[write.slot] do
        if !w.valid | w.owner != write.rid then
          error "luma block written to a slot its region does not hold";
        end;
        w.count[write.grain] := w.count[write.grain] + 1;
        if w.count[write.grain] = BLOCKS then
          w.done[write.grain] := true;
          w.done_rid[write.grain] := write.rid;
        end;
      end;
    end;
    if l_accept then
      write.valid := true;
      write.slot := l_slot;
      write.grain := l_grain;
      write.rid := lsrc_rid;
    else
      undefine write;
      write.valid := false;
    end;

    -- UPDATE LUMA PORT AND SOURCE
    if l_valid & l_first then
      if started[l_tag] & started_rid[l_tag] != lsrc_rid then
        error "region start offered for a tag that names a region in flight";
      end;
      started[l_tag] := true;
      started_rid[l_tag] := lsrc_rid;
      lsrc_active := true;
    end;
    if l_accept & l_first then
      slot[l_slot].valid := true;
      slot[l_slot].tag := l_tag;
      slot[l_slot].owner := lsrc_rid;
      if slot[(l_slot + 1) % SLOTS].valid then
        older := (l_slot + 1) % SLOTS;
      else
        older := l_slot;
      end;
      alloc_ptr := (l_slot + 1) % SLOTS;
      luma_on := true;
      luma_slot := l_slot;
    end;
    loffer := l_valid & !l_accept;
    if l_accept then
      if lsrc_pos = REGION_BLOCKS - 1 then
        lsrc_pos := 0;
        lsrc_active := false;
        lsrc_rid := next_rid(lsrc_rid);
        luma_on := false;
        undefine luma_slot;
      else
        lsrc_pos := lsrc_pos + 1;
      end;
    end;

    -- UPDATE CHROMA SOURCE
    if cgo != 0 then
      if cl then
        csrc_rid := next_rid(csrc_rid);
        csrc_sent := 0;
      else
        csrc_sent := csrc_sent + 1;
      end;
    end;
    if c_valid & !c_accept then
      coffer.valid := true;
      coffer.desc := c_desc;
    else
      undefine coffer;
      coffer.valid := false;
    end;

    -- UPDATE QUEUE AND MASK
    if queue_count > 0 then
      for g : grain_t do
        mask_reg[g] := covers(queue[0], g);
      end;
    else
      for g : grain_t do
        mask_reg[g] := false;
      end;
    end;
    if BUG = 2 then
      mask_valid := queue_count > 0;
    else
      mask_valid := queue_count > 0 & !grant;
    end;
    if grant then
      for i : 0..QDEPTH-1 do
        if i + 1 < queue_count then
          queue[i] := queue[i+1];
        else
          undefine queue[i];
        end;
      end;
      queue_count := queue_count - 1;
    end;
    if c_accept then
      queue[queue_count] := c_desc;
      queue_count := queue_count + 1;
    end;

    -- UPDATE PIPE
    if r_do then
      pipe[r_index].read := true;
      for n : slot_t do
        if slot[n].valid & slot[n].owner = pipe[r_index].rid then
          slot[n].reads := slot[n].reads - 1;
        end;
      end;
    end;
    if e_accept then
      for i : 0..PDEPTH-1 do
        if i + 1 < pipe_count then
          pipe[i] := pipe[i+1];
        else
          undefine pipe[i];
        end;
      end;
      pipe_count := pipe_count - 1;
      if e_block.last then
        east_rid := next_rid(east_rid);
        if RESPIN = 0 then
          for n : slot_t do
            if slot[n].valid & slot[n].tag = tag_of(e_block.rid) then
              if !slot[n].last_granted | slot[n].owner != e_block.rid then
                error "last quad out east for a region not ending";
              end;
              slot[n].east_done := true;
            end;
          end;
        end;
      end;
    end;
    if grant then
      pipe[pipe_count].rid := head.rid;
      pipe[pipe_count].cclm := head.cclm;
      pipe[pipe_count].last := head.last;
      pipe[pipe_count].read := false;
      pipe_count := pipe_count + 1;
      if head.last then
        slot[g_slot].last_granted := true;
        grant_rid := next_rid(grant_rid);
      end;
      if RESPIN = 1 & head.cclm then
        slot[g_slot].reads := slot[g_slot].reads + 1;
      end;
    end;

    -- UPDATE FREE
    for k : slot_t do
      s := (older + k) % SLOTS;
      if free_now[s] then
        if slot[s].owner != 0 then
          error "regions freed out of order";
        end;
        started[slot[s].tag] := false;
        undefine started_rid[slot[s].tag];
        clear_slot(s);
        renumber();
      end;
    end;
    if free_now[0] | free_now[1] then
      if slot[0].valid then
        older := 0;
      else
        older := 1;
      end;
    end;
  end;
end;

-- OWNERSHIP

invariant "slots hold different regions and tags"
  (slot[0].valid & slot[1].valid) ->
    (slot[0].owner != slot[1].owner & slot[0].tag != slot[1].tag);

invariant "a slot holds a started region"
  forall s : slot_t do
    slot[s].valid ->
      (started[slot[s].tag] & started_rid[slot[s].tag] = slot[s].owner)
  end;

invariant "a queued descriptor belongs to a started region"
  forall i : 0..QDEPTH-1 do
    i < queue_count ->
      (started[tag_of(queue[i].rid)] & started_rid[tag_of(queue[i].rid)] = queue[i].rid)
  end;

invariant "region numbers stay in range"
  lsrc_rid < RIDS - 2;

-- DEADLOCK

liveness "regions in flight drain"
  drained();
