// Frozen and changed scoreboards side by side on one descriptor stream, for the descriptor ready proof.
module scoreboard_ready_miter
  import cclm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        luma_offer_valid,
  input  logic        luma_offer_first,
  input  logic [1:0]  luma_offer_tag,
  input  logic        alloc,
  input  region_hdr_t alloc_hdr,
  input  logic        ds_valid,
  input  logic        ds_slot,
  input  logic [2:0]  ds_grain_x,
  input  logic [2:0]  ds_grain_y,
  input  logic        source_valid,
  input  cdesc_t      source_desc,
  input  logic        cdesc_port_open,
  input  logic        grant_ready,
  input  logic        east_done,
  input  logic        east_done_slot,
  input  logic        reads_done,
  input  logic        reads_done_slot
);

  // OUTPUTS OF BOTH COPIES
  typedef struct packed {
    logic                   slot_avail;
    logic                   alloc_slot;
    logic                   grant_valid;
    grant_t                 grant;
    slot_info_t [SLOTS-1:0] slot_info;
    logic [SLOTS-1:0]       slot_free;
    logic [SLOTS-1:0]       slot_reads_done;
    logic                   held_unstarted;
    logic [7:0]             regions_freed;
    logic                   region_freed;
  } outputs_t;

  outputs_t frozen;
  outputs_t changed;
  logic     frozen_ready;
  logic     changed_ready;

  // DESCRIPTOR SOURCES
  // One stream feeds both copies. The changed copy sees the source itself. A descriptor that it
  // has taken and the frozen copy has not waits in lag, and the frozen copy is offered lag before
  // the source, so each copy sees every descriptor offered from the same cycle until it takes it.
  logic   lag_valid;
  cdesc_t lag_desc;
  logic   frozen_valid;
  cdesc_t frozen_desc;
  logic   frozen_take;
  logic   changed_take;

  assign frozen_valid = lag_valid || source_valid;
  assign frozen_desc = lag_valid ? lag_desc : source_desc;
  assign frozen_take = frozen_valid && frozen_ready;
  assign changed_take = source_valid && changed_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      lag_valid <= 1'b0;
    end else if (changed_take) begin
      lag_valid <= lag_valid || !frozen_take;
    end else if (frozen_take) begin
      lag_valid <= 1'b0;
    end
    if (changed_take) begin
      lag_desc <= source_desc;
    end
  end

  cclm_scoreboard_frozen u_frozen (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .luma_offer_valid (luma_offer_valid),
    .luma_offer_first (luma_offer_first),
    .luma_offer_tag   (luma_offer_tag),
    .slot_avail       (frozen.slot_avail),
    .alloc_slot       (frozen.alloc_slot),
    .alloc            (alloc),
    .alloc_hdr        (alloc_hdr),
    .ds_valid         (ds_valid),
    .ds_slot          (ds_slot),
    .ds_grain_x       (ds_grain_x),
    .ds_grain_y       (ds_grain_y),
    .rec_cdesc_valid  (frozen_valid),
    .rec_cdesc_ready  (frozen_ready),
    .cdesc_port_open  (cdesc_port_open),
    .rec_cdesc        (frozen_desc),
    .grant_valid      (frozen.grant_valid),
    .grant            (frozen.grant),
    .grant_ready      (grant_ready),
    .slot_info        (frozen.slot_info),
    .slot_free        (frozen.slot_free),
    .east_done        (east_done),
    .east_done_slot   (east_done_slot),
    .reads_done       (reads_done),
    .reads_done_slot  (reads_done_slot),
    .slot_reads_done  (frozen.slot_reads_done),
    .held_unstarted   (frozen.held_unstarted),
    .regions_freed    (frozen.regions_freed),
    .region_freed     (frozen.region_freed)
  );

  cclm_scoreboard u_changed (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .luma_offer_valid (luma_offer_valid),
    .luma_offer_first (luma_offer_first),
    .luma_offer_tag   (luma_offer_tag),
    .slot_avail       (changed.slot_avail),
    .alloc_slot       (changed.alloc_slot),
    .alloc            (alloc),
    .alloc_hdr        (alloc_hdr),
    .ds_valid         (ds_valid),
    .ds_slot          (ds_slot),
    .ds_grain_x       (ds_grain_x),
    .ds_grain_y       (ds_grain_y),
    .rec_cdesc_valid  (source_valid),
    .rec_cdesc_ready  (changed_ready),
    .cdesc_port_open  (cdesc_port_open),
    .rec_cdesc        (source_desc),
    .grant_valid      (changed.grant_valid),
    .grant            (changed.grant),
    .grant_ready      (grant_ready),
    .slot_info        (changed.slot_info),
    .slot_free        (changed.slot_free),
    .east_done        (east_done),
    .east_done_slot   (east_done_slot),
    .reads_done       (reads_done),
    .reads_done_slot  (reads_done_slot),
    .slot_reads_done  (changed.slot_reads_done),
    .held_unstarted   (changed.held_unstarted),
    .regions_freed    (changed.regions_freed),
    .region_freed     (changed.region_freed)
  );

  // REGISTERS OF BOTH COPIES
  // Luma side: slots, grains, started bits and the status bit.
  logic luma_side_equal;
  logic queue_side_equal;
  logic port_related;

  always_comb begin
    luma_side_equal = u_frozen.slot_valid == u_changed.slot_valid
      && u_frozen.slot_free == u_changed.slot_free
      && u_frozen.oldest == u_changed.oldest
      && u_frozen.free_pending == u_changed.free_pending
      && u_frozen.luma_complete == u_changed.luma_complete
      && u_frozen.alloc_slot == u_changed.alloc_slot
      && u_frozen.slot_avail == u_changed.slot_avail
      && u_frozen.rotation == u_changed.rotation
      && u_frozen.slot_reads_done == u_changed.slot_reads_done
      && u_frozen.regions_freed == u_changed.regions_freed
      && u_frozen.slot_hdr == u_changed.slot_hdr
      && u_frozen.slot_wr_sel == u_changed.slot_wr_sel
      && u_frozen.slot_rd_sel == u_changed.slot_rd_sel
      && u_frozen.started == u_changed.started
      && u_frozen.held_unstarted == u_changed.held_unstarted;
    for (int s = 0; s < SLOTS; s++) begin
      luma_side_equal = luma_side_equal && u_frozen.done[s] == u_changed.done[s];
      for (int g = 0; g < GRAINS; g++) begin
        luma_side_equal = luma_side_equal && u_frozen.count[s][g] == u_changed.count[s][g];
      end
    end
  end

  // Queue side: everything behind the port register. An empty head register loads its slot match
  // from the main register whether or not that holds a descriptor for the queue, so the match is
  // compared only while the head is valid.
  always_comb begin
    queue_side_equal = u_frozen.fifo_wr_ptr == u_changed.fifo_wr_ptr
      && u_frozen.fifo_rd_ptr == u_changed.fifo_rd_ptr
      && u_frozen.fifo_count == u_changed.fifo_count
      && u_frozen.head_valid == u_changed.head_valid
      && (!u_frozen.head_valid || u_frozen.head_match == u_changed.head_match)
      && u_frozen.head_desc == u_changed.head_desc
      && u_frozen.head_mask == u_changed.head_mask;
    for (int i = 0; i < u_frozen.FIFO_DEPTH; i++) begin
      queue_side_equal = queue_side_equal && u_frozen.fifo[i] == u_changed.fifo[i];
    end
  end

  // Port register. With nothing in lag the two copies hold the same descriptors. Otherwise the
  // changed copy holds one more, the one in lag, waiting for its region in the main register
  // (frozen copy empty) or in the skid register behind the frozen copy's one entry.
  logic main_waiting;
  logic skid_waiting;

  assign main_waiting = u_changed.desc_main_valid && !u_changed.started[u_changed.desc_main.tag];
  assign skid_waiting = u_changed.desc_skid_valid && !u_changed.started[u_changed.desc_skid.tag];

  always_comb begin
    if (!lag_valid) begin
      port_related = !main_waiting && !skid_waiting
        && u_frozen.desc_main_valid == u_changed.desc_main_valid
        && u_frozen.desc_skid_valid == u_changed.desc_skid_valid
        && u_frozen.desc_room == u_changed.desc_room
        && (!u_frozen.desc_main_valid || u_frozen.desc_main == u_changed.desc_main)
        && (!u_frozen.desc_skid_valid || u_frozen.desc_skid == u_changed.desc_skid);
    end else if (main_waiting) begin
      port_related = u_changed.desc_main == lag_desc
        && !u_changed.desc_skid_valid
        && !u_frozen.desc_main_valid
        && !u_frozen.desc_skid_valid;
    end else begin
      port_related = skid_waiting
        && u_changed.desc_skid == lag_desc
        && u_changed.desc_main_valid
        && u_frozen.desc_main_valid
        && u_frozen.desc_main == u_changed.desc_main
        && !u_frozen.desc_skid_valid;
    end
    port_related = port_related
      && u_frozen.desc_room == !u_frozen.desc_skid_valid
      && u_changed.desc_room == (!u_changed.desc_skid_valid && !main_waiting);
  end

  // QUEUE POINTERS
  // The pointers of the seven-entry queue stay below seven in every reachable state. An
  // unreachable pointer of seven would read an undefined entry, different in each copy.
  logic pointers_valid;

  assign pointers_valid = u_frozen.fifo_rd_ptr < 3'(u_frozen.FIFO_DEPTH) && u_frozen.fifo_wr_ptr < 3'(u_frozen.FIFO_DEPTH)
    && u_changed.fifo_rd_ptr < 3'(u_changed.FIFO_DEPTH) && u_changed.fifo_wr_ptr < 3'(u_changed.FIFO_DEPTH);

  // START STATE
  // Both copies start from one arbitrary state that the relation above allows, which holds until
  // the first clock edge.
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  always_comb begin
    if (!clocked) begin
      assume (luma_side_equal);
      assume (queue_side_equal);
      assume (port_related);
      assume (pointers_valid);
    end
  end

  // ENVIRONMENT
  // The port is open exactly when the core is out of reset, as reset_sync drives both. Functional
  // mode only: in scan shift the gated head register loads whatever the main register holds,
  // which differs between the copies while one of them holds a waiting descriptor.
  always_comb begin
    assume (cdesc_port_open == !rst);
    assume (!scan_en);
  end

  // The source raises valid when it likes and holds it, with the descriptor, until the changed
  // copy takes it.
  logic   source_held;
  cdesc_t source_last;

  always_ff @(posedge clk) begin
    source_held <= source_valid && !changed_take;
    source_last <= source_desc;
  end

  always_comb begin
    if (clocked && source_held) begin
      assume (source_valid && source_desc == source_last);
    end
  end

  // A slot is freed only after its region's last descriptor has been granted, and a descriptor of
  // the next region with that tag, four regions on, reaches the frozen port or either port
  // register only once the region before it has started, after the free. So no descriptor with
  // the tag of a slot being freed is offered to the frozen copy or held in a port register.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      if (u_frozen.started_clear[t]) begin
        assume (!(frozen_valid && frozen_desc.tag == 2'(t)));
        assume (!(u_frozen.desc_main_valid && u_frozen.desc_main.tag == 2'(t)));
        assume (!(u_frozen.desc_skid_valid && u_frozen.desc_skid.tag == 2'(t)));
        assume (!(u_changed.desc_main_valid && u_changed.desc_main.tag == 2'(t)));
        assume (!(u_changed.desc_skid_valid && u_changed.desc_skid.tag == 2'(t)));
      end
    end
  end

  // PROPERTIES
  // The frozen copy never takes a descriptor that the changed one has not, and lag never holds two.
  always_comb begin
    assert (!(frozen_take && !lag_valid && !changed_take));
    assert (!(changed_take && lag_valid && !frozen_take));
  end

  // Descriptors enter the queue in the same cycles and order, and everything behind the port
  // register, held_unstarted and every output but the ready agree.
  always_comb begin
    assert (pointers_valid);
    assert (port_related);
    assert (luma_side_equal);
    assert (queue_side_equal);
    assert (u_frozen.push == u_changed.push);
    assert (!u_frozen.push || u_frozen.desc_main == u_changed.desc_main);
    assert (frozen.slot_avail == changed.slot_avail);
    assert (frozen.alloc_slot == changed.alloc_slot);
    assert (frozen.slot_info == changed.slot_info);
    assert (frozen.slot_free == changed.slot_free);
    assert (frozen.slot_reads_done == changed.slot_reads_done);
    assert (frozen.held_unstarted == changed.held_unstarted);
    assert (frozen.regions_freed == changed.regions_freed);
    assert (frozen.region_freed == changed.region_freed);
    assert (frozen.grant_valid == changed.grant_valid);
    assert (frozen.grant.desc == changed.grant.desc);
    assert (!frozen.grant_valid || frozen.grant == changed.grant);
  end

endmodule
