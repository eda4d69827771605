// Chroma side: neighbor context, model, lanes, merge and east output.
module cclm_chroma_path
  import cclm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,              // synchronous, active high
  input  logic                   scan_en,

  // DOWNSAMPLED LUMA
  input  logic                   ds_valid,
  input  ds_quad_t               ds,

  // SLOTS
  input  slot_info_t [SLOTS-1:0] slot_info,
  input  logic [SLOTS-1:0]       slot_free,        // slot freed this cycle; slot_info still valid

  // GRANTS
  input  logic                   grant_valid,
  input  grant_t                 grant,
  output logic                   grant_ready,      // registered

  // WEST CHROMA DATA
  input  logic                   rec_cdata_valid,
  output logic                   rec_cdata_ready,
  input  logic [CDATA_BITS-1:0]  rec_cdata_data,

  // EAST CHROMA
  output logic                   dbf_chroma_valid,
  input  logic                   dbf_chroma_ready,
  output logic [CHROMA_BITS-1:0] dbf_chroma_data,
  output logic [3:0]             dbf_chroma_qx,
  output logic [3:0]             dbf_chroma_qy,
  output logic [1:0]             dbf_chroma_tag,
  output logic                   dbf_chroma_first,
  output logic                   dbf_chroma_last,

  // REGION EVENTS
  output logic                   east_done,        // last quad of a region's last block left east
  output logic                   east_done_slot,
  output logic                   reads_done,       // no CCLM read of the region remains
  output logic                   reads_done_slot
);

  localparam int BLOCKS = 4;                 // granted blocks not yet issued
  localparam int EAST_DEPTH = 6;             // east queue, covers the issue-to-pop loop
  localparam int CDATA_DEPTH = 2;
  localparam int SEQ_BITS = 6;
  localparam int COMPONENT_BEATS = 2 / QUADS_PER_BEAT;   // beats a quad position takes

  // A beat carries both quads of a position at 8 lanes, and the Cb quad, then the Cr quad, at 4.
  if (LANES != 4 && LANES != 8) begin : g_lanes_check
    $error("cclm_chroma_path is built for LANES = 4 or 8");
  end

  // BEAT FIELDS BETWEEN ISSUE AND THE MERGE POINT
  typedef struct packed {
    logic       first;
    logic       last;
    logic       block_last;                  // last beat of the region's last block
    logic       bottom;
    logic       right;
    logic       edge_last;                   // last beat of the bottom row and right column
    logic       component;                   // Cr beat at 4 lanes, else 0
    logic       ctu_bottom;
    logic       slot;
    logic [1:0] tag;
    logic [1:0] quad;
    logic [5:0] col;
    logic [3:0] qx;
    logic [3:0] qy;
  } beat_t;

  typedef struct packed {
    logic [CHROMA_BITS-1:0] data;
    logic [3:0]             qx;
    logic [3:0]             qy;
    logic [1:0]             tag;
    logic                   first;
    logic                   last;
    logic                   region_last;
    logic                   slot;
  } east_t;

  // GRANTED BLOCK TABLE
  // Everything a block needs after its grant is kept here, so that a slot
  // freed early by its reads_done event can be reused under its last beats.
  logic             b_cclm [BLOCKS];
  logic             b_last [BLOCKS];
  logic             b_slot [BLOCKS];
  logic [1:0]       b_tag [BLOCKS];
  logic [1:0]       b_quad [BLOCKS];
  logic [5:0]       b_col [BLOCKS];
  logic             b_ctu_bottom [BLOCKS];
  logic [3:0]       b_qx_first [BLOCKS];
  logic [3:1]       b_qx_end [BLOCKS];         // right quad column, bit 0 always 1
  logic [3:0]       b_qy_first [BLOCKS];
  logic [3:1]       b_qy_end [BLOCKS];         // bottom quad row, bit 0 always 1
  logic [1:0]       b_write;
  logic [1:0]       b_read;
  logic [2:0]       b_count;
  logic [SEQ_BITS-1:0] grant_seq;

  cdesc_t      grant_desc;
  logic [5:0]  grant_col;
  logic        grant_ctu128;
  logic [1:0]  grant_col_sel;
  logic        grant_take;
  logic        grant_cclm;
  logic [1:0]  grant_quad;
  logic [3:0]  grant_qx;
  logic [3:0]  grant_qy;
  logic [3:0]  grant_height;
  logic        grant_ctu_bottom;

  assign grant_desc = grant.desc;
  assign grant_col = slot_info[grant.slot].hdr.col;
  assign grant_ctu128 = slot_info[grant.slot].hdr.ctu128;
  assign grant_col_sel = slot_info[grant.slot].col_rd_sel;
  assign grant_take = grant_valid && grant_ready;
  assign grant_cclm = grant_desc.mode != MODE_OTHER;
  assign grant_quad = grant_ctu128 ? slot_info[grant.slot].hdr.quad : 2'd0;
  assign grant_qx = {grant_desc.x, 1'b0};
  assign grant_qy = {grant_desc.y, 1'b0};
  assign grant_height = 4'd1 << grant_desc.h;
  assign grant_ctu_bottom = (!grant_ctu128 || grant_quad[1]) && {1'b0, grant_desc.y} + grant_height == 4'd8;

  always_ff @(posedge clk) begin
    if (grant_take) begin
      b_cclm[b_write] <= grant_cclm;
      b_last[b_write] <= grant_desc.last;
      b_slot[b_write] <= grant.slot;
      b_tag[b_write] <= grant_desc.tag;
      b_quad[b_write] <= grant_quad;
      b_col[b_write] <= grant_col;
      b_ctu_bottom[b_write] <= grant_ctu_bottom;
      b_qx_first[b_write] <= grant_qx;
      b_qx_end[b_write] <= grant_desc.x + 3'((4'd1 << grant_desc.w) - 4'd1);
      b_qy_first[b_write] <= grant_qy;
      b_qy_end[b_write] <= grant_desc.y + 3'((4'd1 << grant_desc.h) - 4'd1);
    end
  end

  // CONTEXT, MODEL AND LANE WIRING
  logic                  model_read;
  logic                  model_read_ready;
  logic [1:0]            luma_source;
  logic                  luma_slot;
  logic [10:0]           luma_address;
  logic [1:0]            chroma_source;
  logic [10:0]           chroma_address;
  logic [BITDEPTH-1:0]   luma_data;
  logic [2*BITDEPTH-1:0] chroma_data;
  logic                  lane_read;
  logic [QUAD_BITS-1:0]  lane_quad;
  logic                  params_started;
  logic [1:0][4:0]       params_a;         // Cr, Cb, signed
  logic [1:0][3:0]       params_k;
  logic [1:0][15:0]      params_b;         // signed
  logic                  params_pop;
  logic [SEQ_BITS-1:0]   edges_merged;

  // ISSUE
  // One beat a cycle in travel order: bottom quad row left to right, right
  // quad column upwards, then the rest in raster order. At 4 lanes each
  // position takes a Cb beat, then a Cr beat. A CCLM block starts when its
  // model enters the slope stages, so that the slope reaches the lanes with
  // the first beat and the offset one stage later.
  logic       fresh;                         // no beat of the block at b_read issued yet
  logic [1:0] st_phase;
  logic [3:0] st_qx;
  logic [3:0] st_qy;
  logic       st_component;
  logic [1:0] cur_phase;
  logic [3:0] cur_qx;
  logic [3:0] cur_qy;
  logic       cur_component;
  logic       position_done;                 // last beat of the position
  logic       position_last;
  logic [1:0] next_phase;
  logic [3:0] next_qx;
  logic [3:0] next_qy;
  logic       cur_last;
  logic       issue;
  logic       issue_end;                     // last beat of a block issued
  logic [2:0] params_ready;                  // CCLM blocks whose slope is due in time
  logic [2:0] occupied;                      // beats issued and not yet taken east
  logic [1:0] cdata_count;
  logic [CDATA_BITS-1:0] cdata_entry [CDATA_DEPTH];
  beat_t      issue_beat;

  assign cur_phase = fresh ? 2'd0 : st_phase;
  assign cur_qx = fresh ? b_qx_first[b_read] : st_qx;
  assign cur_qy = fresh ? {b_qy_end[b_read], 1'b1} : st_qy;
  assign cur_component = COMPONENT_BEATS == 2 && !fresh && st_component;
  assign position_done = COMPONENT_BEATS == 1 || cur_component;
  assign position_last = cur_phase == 2'd2 && cur_qx == {b_qx_end[b_read], 1'b1} - 4'd1 && cur_qy == {b_qy_end[b_read], 1'b1} - 4'd1;
  assign cur_last = position_last && position_done;

  always_comb begin
    next_phase = cur_phase;
    next_qx = cur_qx;
    next_qy = cur_qy;
    case (cur_phase)
      2'd0: begin
        if (cur_qx == {b_qx_end[b_read], 1'b1}) begin
          next_phase = 2'd1;
          next_qy = cur_qy - 4'd1;
        end else begin
          next_qx = cur_qx + 4'd1;
        end
      end
      2'd1: begin
        if (cur_qy == b_qy_first[b_read]) begin
          next_phase = 2'd2;
          next_qx = b_qx_first[b_read];
        end else begin
          next_qy = cur_qy - 4'd1;
        end
      end
      default: begin
        if (cur_qx == {b_qx_end[b_read], 1'b1} - 4'd1) begin
          next_qx = b_qx_first[b_read];
          next_qy = cur_qy + 4'd1;
        end else begin
          next_qx = cur_qx + 4'd1;
        end
      end
    endcase
  end

  assign issue = b_count != 3'd0 && cdata_count != 2'd0 && occupied != 3'(EAST_DEPTH) && (!fresh || !b_cclm[b_read] || params_ready != 3'd0);
  assign issue_end = issue && cur_last;

  always_comb begin
    issue_beat.first = fresh;
    issue_beat.last = cur_last;
    issue_beat.block_last = cur_last && b_last[b_read];
    issue_beat.bottom = cur_phase == 2'd0;
    issue_beat.right = cur_phase == 2'd1 || (cur_phase == 2'd0 && cur_qx == {b_qx_end[b_read], 1'b1});
    issue_beat.edge_last = cur_phase == 2'd1 && cur_qy == b_qy_first[b_read] && position_done;
    issue_beat.component = cur_component;
    issue_beat.ctu_bottom = b_ctu_bottom[b_read];
    issue_beat.slot = b_slot[b_read];
    issue_beat.tag = b_tag[b_read];
    issue_beat.quad = b_quad[b_read];
    issue_beat.col = b_col[b_read];
    issue_beat.qx = cur_qx;
    issue_beat.qy = cur_qy;
  end

  assign lane_read = issue && b_cclm[b_read] && !cur_component;

  always_ff @(posedge clk) begin
    if (issue && !cur_last) begin
      st_phase <= position_done ? next_phase : cur_phase;
      st_qx <= position_done ? next_qx : cur_qx;
      st_qy <= position_done ? next_qy : cur_qy;
      st_component <= !position_done;
    end
  end

  // GRANT AND ISSUE CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      b_write <= '0;
      b_read <= '0;
      b_count <= '0;
      grant_ready <= 1'b0;
      grant_seq <= '0;
      fresh <= 1'b1;
      params_ready <= '0;
      occupied <= '0;
    end else begin
      if (grant_take) begin
        b_write <= b_write + 2'd1;
        grant_seq <= grant_seq + 1'b1;
      end
      if (issue_end) begin
        b_read <= b_read + 2'd1;
      end
      b_count <= b_count + 3'(grant_take) - 3'(issue_end);
      grant_ready <= b_count + 3'(grant_take) - 3'(issue_end) < 3'(BLOCKS);
      if (issue) begin
        fresh <= cur_last;
      end
      params_ready <= params_ready + 3'(params_started) - 3'(issue && fresh && b_cclm[b_read]);
      occupied <= occupied + 3'(issue) - 3'(dbf_chroma_valid && dbf_chroma_ready);
    end
  end

  // WEST CHROMA DATA QUEUE
  logic                  cdata_push;
  logic [1:0]            cdata_target;

  assign cdata_push = rec_cdata_valid && rec_cdata_ready;
  assign cdata_target = cdata_count - 2'(issue);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < CDATA_DEPTH; entry++) begin
      if (cdata_push && cdata_target == 2'(entry)) begin
        cdata_entry[entry] <= rec_cdata_data;
      end else if (issue && entry < CDATA_DEPTH - 1) begin
        cdata_entry[entry] <= cdata_entry[entry+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cdata_count <= '0;
      rec_cdata_ready <= 1'b0;
    end else begin
      cdata_count <= cdata_count + 2'(cdata_push) - 2'(issue);
      rec_cdata_ready <= cdata_count + 2'(cdata_push) - 2'(issue) < 2'(CDATA_DEPTH);
    end
  end

  // LANE PIPELINE
  // Stage 1 waits for the region memory, stage 2 multiplies and shifts,
  // stage 3 adds the offset and clips, stage 4 adds the residual and clips
  // and is the merge point. Pass-through beats ride along unchanged so that
  // descriptor order holds at the merge. The Cr beat of a position at 4
  // lanes reuses the luma quad read for its Cb beat.
  logic                   s1_valid;
  logic                   s2_valid;
  logic                   s3_valid;
  logic                   s4_valid;
  logic                   s1_cclm;
  logic                   s2_cclm;
  logic                   s3_cclm;
  logic                   s4_cclm;
  beat_t                  s1_beat;
  beat_t                  s2_beat;
  beat_t                  s3_beat;
  beat_t                  s4_beat;
  logic [CDATA_BITS-1:0]  s1_cdata;
  logic [CDATA_BITS-1:0]  s2_cdata;
  logic [CDATA_BITS-1:0]  s3_cdata;
  logic [CDATA_BITS-1:0]  s4_cdata;
  logic [QUAD_BITS-1:0]   s2_luma;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_cclm <= b_cclm[b_read];
    s2_cclm <= s1_cclm;
    s3_cclm <= s2_cclm;
    s4_cclm <= s3_cclm;
    s1_beat <= issue_beat;
    s1_cdata <= cdata_entry[0];
    s2_beat <= s1_beat;
    s2_cdata <= s1_cdata;
    if (!s1_beat.component) begin
      s2_luma <= lane_quad;
    end
    s3_beat <= s2_beat;
    s3_cdata <= s2_cdata;
    s4_beat <= s3_beat;
    s4_cdata <= s3_cdata;
  end

  // BLOCK PARAMETERS AT THE LANES
  // Slope and shift are taken as the first beat enters stage 2, the offset
  // as it enters stage 3, and both hold for the rest of the block.
  logic [1:0][4:0]  slope;
  logic [1:0][3:0]  shift;
  logic [1:0][15:0] offset;

  assign params_pop = s2_valid && s2_cclm && s2_beat.first;

  always_ff @(posedge clk) begin
    if (s1_valid && s1_cclm && s1_beat.first) begin
      slope <= params_a;
      shift <= params_k;
    end
    if (params_pop) begin
      offset <= params_b;
    end
  end

  logic [CHROMA_BITS-1:0] lane_recon;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int QUAD = lane / 4;
    localparam int SAMPLE = lane % 4;

    logic [4:0]  lane_slope;
    logic [3:0]  lane_shift;
    logic [15:0] lane_offset;

    if (QUADS_PER_BEAT == 2) begin : g_fixed
      assign lane_slope = slope[QUAD];
      assign lane_shift = shift[QUAD];
      assign lane_offset = offset[QUAD];
    end else begin : g_switched
      assign lane_slope = slope[s2_beat.component];
      assign lane_shift = shift[s2_beat.component];
      assign lane_offset = offset[s3_beat.component];
    end

    cclm_lane u_lane (
      .clk      (clk),
      .luma     (s2_luma[SAMPLE*BITDEPTH +: BITDEPTH]),
      .slope    ($signed(lane_slope)),
      .shift    (lane_shift),
      .offset   ($signed(lane_offset)),
      .residual (s4_cdata[QUAD*RES_QUAD_BITS + SAMPLE*RES_BITS +: RES_BITS]),
      .recon    (lane_recon[QUAD*QUAD_BITS + SAMPLE*BITDEPTH +: BITDEPTH])
    );
  end

  // MERGE POINT
  // Stage 4 writes the chroma neighbor stores and the east queue in the same
  // cycle, so the next block's neighbors are in place one cycle after their
  // beat is reconstructed. The stores take Cb and Cr of a position together,
  // so at 4 lanes the Cb quad waits a cycle for its Cr beat.
  logic [CHROMA_BITS-1:0] pass_data;
  logic [CHROMA_BITS-1:0] merge_data;
  logic [2*QUAD_BITS-1:0] store_data;
  logic                   store_valid;

  always_comb begin
    for (int field = 0; field < QUADS_PER_BEAT*4; field++) begin
      pass_data[field*BITDEPTH +: BITDEPTH] = s4_cdata[field*RES_BITS +: BITDEPTH];
    end
  end

  assign merge_data = s4_cclm ? lane_recon : pass_data;
  assign store_valid = s4_valid && (QUADS_PER_BEAT == 2 || s4_beat.component);

  if (QUADS_PER_BEAT == 2) begin : g_store_beat
    assign store_data = merge_data;
  end else begin : g_store_pair
    logic [QUAD_BITS-1:0] held_cb;

    always_ff @(posedge clk) begin
      if (s4_valid && !s4_beat.component) begin
        held_cb <= merge_data;
      end
    end

    assign store_data = {merge_data, held_cb};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      edges_merged <= '0;
    end else begin
      if (s4_valid && s4_beat.edge_last) begin
        edges_merged <= edges_merged + 1'b1;
      end
    end
  end

  // EAST QUEUE
  // The output register drives the east port. Beats behind it wait in a
  // circular buffer, which every merged beat is written into whatever the
  // port does, so that only the output register and the read pointer see
  // dbf_chroma_ready, which arrives late. A beat that finds the buffer empty
  // and the output register free goes straight on, and its buffer entry is
  // passed over. Issue credits bound the queue, so a beat is never issued
  // without room for it here.
  localparam int BUFFER_DEPTH = EAST_DEPTH - 1;

  logic [$bits(east_t)-1:0] buffer [BUFFER_DEPTH];
  east_t      east_new;
  east_t      east_head;
  logic [2:0] buffer_write;
  logic [2:0] buffer_read;
  logic [2:0] buffer_count;
  logic       east_pop;
  logic       east_load;
  logic       east_clk;

  assign east_new.data = merge_data;
  assign east_new.qx = s4_beat.qx;
  assign east_new.qy = s4_beat.qy;
  assign east_new.tag = s4_beat.tag;
  assign east_new.first = s4_beat.first;
  assign east_new.last = s4_beat.last;
  assign east_new.region_last = s4_beat.block_last;
  assign east_new.slot = s4_beat.slot;
  assign east_pop = dbf_chroma_valid && dbf_chroma_ready;
  assign east_load = (east_pop || !dbf_chroma_valid) && (buffer_count != 3'd0 || s4_valid);

  for (genvar entry = 0; entry < BUFFER_DEPTH; entry++) begin : g_buffer
    logic [$bits(east_t)-1:0] value;
    logic                     entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (s4_valid && buffer_write == 3'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= east_new;
    end

    assign buffer[entry] = value;
  end

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (east_load),
    .test_enable (scan_en),
    .gclk        (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_head <= buffer_count != 3'd0 ? buffer[buffer_read] : east_new;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= '0;
      buffer_read <= '0;
      buffer_count <= '0;
      dbf_chroma_valid <= 1'b0;
    end else begin
      if (s4_valid) begin
        buffer_write <= buffer_write == 3'(BUFFER_DEPTH - 1) ? 3'd0 : buffer_write + 3'd1;
      end
      if (east_load) begin
        buffer_read <= buffer_read == 3'(BUFFER_DEPTH - 1) ? 3'd0 : buffer_read + 3'd1;
      end
      buffer_count <= buffer_count + 3'(s4_valid) - 3'(east_load);
      if (east_load) begin
        dbf_chroma_valid <= 1'b1;
      end else if (east_pop) begin
        dbf_chroma_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && s4_valid && !east_load) begin
      assert (buffer_count != 3'(BUFFER_DEPTH));
    end
  end

  assign dbf_chroma_data = east_head.data;
  assign dbf_chroma_qx = east_head.qx;
  assign dbf_chroma_qy = east_head.qy;
  assign dbf_chroma_tag = east_head.tag;
  // The head register has no reset, so the flags are gated by valid to keep
  // them known before the first beat.
  assign dbf_chroma_first = east_head.first && dbf_chroma_valid;
  assign dbf_chroma_last = east_head.last && dbf_chroma_valid;

  // REGION END AT EAST
  // east_done marks the cycle of the east transfer itself, so that a
  // registered free lands in the cycle after it.
  assign east_done = east_pop && east_head.region_last;
  assign east_done_slot = east_head.slot;

  // REGION READS DONE
  // A region's reads are done once its last block is granted and every CCLM
  // block of its slot has issued its last beat, which also ends its model
  // reads. Pass-through beats make no reads and are not waited for. Events
  // leave in region order: a later region's event waits behind the earlier
  // one in the two-entry queue of regions whose last block is granted.
  logic [SLOTS-1:0][2:0] reads_pending;    // granted CCLM blocks with beats to issue
  logic [1:0]       ended_valid;
  logic [1:0]       ended_slot;
  logic             ended_push;
  logic             ended_pop;

  assign ended_push = grant_take && grant_desc.last;
  assign ended_pop = ended_valid[0] && reads_pending[ended_slot[0]] == 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_pending <= '0;
      ended_valid <= '0;
      reads_done <= 1'b0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        reads_pending[slot] <= reads_pending[slot] + 3'(grant_take && grant_cclm && grant.slot == 1'(slot)) - 3'(issue_end && b_cclm[b_read] && b_slot[b_read] == 1'(slot));
      end
      if (ended_pop) begin
        ended_valid <= {ended_push && ended_valid[1], ended_valid[1] || ended_push};
      end else if (ended_push) begin
        ended_valid <= {ended_valid[0], 1'b1};
      end
      reads_done <= ended_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (ended_pop) begin
      ended_slot[0] <= ended_valid[1] ? ended_slot[1] : grant.slot;
      ended_slot[1] <= grant.slot;
    end else if (ended_push) begin
      ended_slot[ended_valid[0]] <= grant.slot;
    end
    if (ended_pop) begin
      reads_done_slot <= ended_slot[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && ended_push) begin
      assert (!ended_valid[1] || ended_pop);
    end
  end

  // After its reads_done event a slot takes no grant and no model or lane read until it is freed,
  // so that respin change (a) can free it there.
  logic [SLOTS-1:0] reads_closed;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_closed <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_free[slot]) begin
          reads_closed[slot] <= 1'b0;
        end else if (reads_done && reads_done_slot == 1'(slot)) begin
          reads_closed[slot] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(grant_take && reads_closed[grant.slot]));
      assert (!(lane_read && reads_closed[b_slot[b_read]]));
      assert (!(model_read && reads_closed[luma_slot]));
    end
  end

  // NEIGHBOR CONTEXT
  cclm_context u_context (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ds_valid         (ds_valid),
    .ds               (ds),
    .slot_info        (slot_info),
    .slot_free        (slot_free),
    .lane_read        (lane_read),
    .lane_slot        (b_slot[b_read]),
    .lane_qx          (cur_qx),
    .lane_qy          (cur_qy),
    .lane_quad        (lane_quad),
    .model_read       (model_read),
    .model_read_ready (model_read_ready),
    .luma_source      (luma_source),
    .luma_slot        (luma_slot),
    .luma_address     (luma_address),
    .chroma_source    (chroma_source),
    .chroma_address   (chroma_address),
    .luma_data        (luma_data),
    .chroma_data      (chroma_data),
    .merge_valid      (store_valid),
    .merge_bottom     (s4_beat.bottom),
    .merge_right      (s4_beat.right),
    .merge_ctu_bottom (s4_beat.ctu_bottom),
    .merge_quad       (s4_beat.quad),
    .merge_col        (s4_beat.col),
    .merge_qx         (s4_beat.qx),
    .merge_qy         (s4_beat.qy),
    .merge_data       (store_data)
  );

  // MODEL
  cclm_model #(
    .SEQ_BITS (SEQ_BITS)
  ) u_model (
    .clk              (clk),
    .rst              (rst),
    .block_valid      (grant_take),
    .block_x          (grant_desc.x),
    .block_y          (grant_desc.y),
    .block_w          (grant_desc.w),
    .block_h          (grant_desc.h),
    .block_mode       (grant_desc.mode),
    .block_avail_t    (grant_desc.avail_t),
    .block_avail_l    (grant_desc.avail_l),
    .block_avail_tr   (grant_desc.avail_tr),
    .block_avail_bl   (grant_desc.avail_bl),
    .block_slot       (grant.slot),
    .block_col        (grant_col),
    .block_quad       (grant_quad),
    .block_col_sel    (grant_col_sel),
    .block_ctu_bottom (grant_ctu_bottom),
    .block_seq        (grant_seq),
    .merge_valid      (store_valid),
    .merge_bottom     (s4_beat.bottom),
    .merge_right      (s4_beat.right),
    .merge_ctu_bottom (s4_beat.ctu_bottom),
    .merge_quad       (s4_beat.quad),
    .merge_col        (s4_beat.col),
    .merge_qx         (s4_beat.qx),
    .merge_qy         (s4_beat.qy),
    .merge_data       (store_data),
    .edges_merged     (edges_merged),
    .model_read       (model_read),
    .model_read_ready (model_read_ready),
    .luma_source      (luma_source),
    .luma_slot        (luma_slot),
    .luma_address     (luma_address),
    .chroma_source    (chroma_source),
    .chroma_address   (chroma_address),
    .luma_data        (luma_data),
    .chroma_data      (chroma_data),
    .params_started   (params_started),
    .params_a         (params_a),
    .params_k         (params_k),
    .params_b         (params_b),
    .params_pop       (params_pop)
  );

endmodule
