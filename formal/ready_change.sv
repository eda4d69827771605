// Frozen and changed scoreboards side by side on the same inputs, for the descriptor ready proof.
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
  input  logic        rec_cdesc_valid,
  input  logic        cdesc_port_open,
  input  cdesc_t      rec_cdesc,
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
    .rec_cdesc_valid  (rec_cdesc_valid),
    .rec_cdesc_ready  (frozen_ready),
    .cdesc_port_open  (cdesc_port_open),
    .rec_cdesc        (rec_cdesc),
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
    .rec_cdesc_valid  (rec_cdesc_valid),
    .rec_cdesc_ready  (changed_ready),
    .cdesc_port_open  (cdesc_port_open),
    .rec_cdesc        (rec_cdesc),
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
  // Luma side: slots, grains, started bits and the status bit, which no descriptor transfer reaches.
  logic luma_side_equal;
  logic descriptor_side_equal;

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

  always_comb begin
    descriptor_side_equal = u_frozen.desc_main == u_changed.desc_main
      && u_frozen.desc_skid == u_changed.desc_skid
      && u_frozen.desc_main_valid == u_changed.desc_main_valid
      && u_frozen.desc_skid_valid == u_changed.desc_skid_valid
      && u_frozen.desc_room == u_changed.desc_room
      && u_frozen.fifo_wr_ptr == u_changed.fifo_wr_ptr
      && u_frozen.fifo_rd_ptr == u_changed.fifo_rd_ptr
      && u_frozen.fifo_count == u_changed.fifo_count
      && u_frozen.head_valid == u_changed.head_valid
      && u_frozen.head_match == u_changed.head_match
      && u_frozen.head_desc == u_changed.head_desc
      && u_frozen.head_mask == u_changed.head_mask;
    for (int i = 0; i < u_frozen.FIFO_DEPTH; i++) begin
      descriptor_side_equal = descriptor_side_equal && u_frozen.fifo[i] == u_changed.fifo[i];
    end
  end

  // QUEUE POINTERS
  // The pointers of the seven-entry queue stay below seven in every reachable state. An
  // unreachable pointer of seven would read an undefined entry, different in each copy.
  logic pointers_valid;

  assign pointers_valid = u_frozen.fifo_rd_ptr < 3'(u_frozen.FIFO_DEPTH) && u_frozen.fifo_wr_ptr < 3'(u_frozen.FIFO_DEPTH)
    && u_changed.fifo_rd_ptr < 3'(u_changed.FIFO_DEPTH) && u_changed.fifo_wr_ptr < 3'(u_changed.FIFO_DEPTH);

  // START STATE
  // Both copies start from one arbitrary state, which holds until the first clock edge.
  logic clocked = 1'b0;

  always_ff @(posedge clk) begin
    clocked <= 1'b1;
  end

  always_comb begin
    if (!clocked) begin
      assume (luma_side_equal);
      assume (descriptor_side_equal);
      assume (pointers_valid);
    end
  end

  // ENVIRONMENT
  // Task same_cycle_excluded leaves out a descriptor offered in the cycle of the first luma
  // block of its region, while that region has not started.
  logic same_cycle;

  assign same_cycle = rec_cdesc_valid && luma_offer_valid && luma_offer_first && luma_offer_tag == rec_cdesc.tag
    && !u_frozen.started[rec_cdesc.tag];

`ifdef SAME_CYCLE_EXCLUDED
  always_comb begin
    assume (!same_cycle);
  end
`endif

  // PROPERTIES
  // The changed ready is the frozen one without the same-cycle start of the offered tag.
  always_comb begin
    if (luma_side_equal && descriptor_side_equal) begin
      assert (changed_ready == (frozen_ready && !(luma_offer_valid && luma_offer_first
        && luma_offer_tag == rec_cdesc.tag && !u_frozen.started[rec_cdesc.tag])));
    end
  end

  always_comb begin
    assert (pointers_valid);
    assert (luma_side_equal);
    assert (frozen.slot_avail == changed.slot_avail);
    assert (frozen.alloc_slot == changed.alloc_slot);
    assert (frozen.slot_info == changed.slot_info);
    assert (frozen.slot_free == changed.slot_free);
    assert (frozen.slot_reads_done == changed.slot_reads_done);
    assert (frozen.held_unstarted == changed.held_unstarted);
    assert (frozen.regions_freed == changed.regions_freed);
    assert (frozen.region_freed == changed.region_freed);
  end

`ifdef SAME_CYCLE_EXCLUDED
  always_comb begin
    assert (descriptor_side_equal);
    assert ((rec_cdesc_valid && frozen_ready) == (rec_cdesc_valid && changed_ready));
    assert (frozen.grant_valid == changed.grant_valid);
    assert (frozen.grant == changed.grant);
  end
`endif

endmodule
