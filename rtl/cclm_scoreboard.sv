// Region scoreboard: started tags, descriptor queue, grain done bits, grant and slot state.
module cclm_scoreboard
  import cclm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,              // synchronous, active high
  input  logic                   scan_en,

  // LUMA OFFERS AT THE WEST PORT
  input  logic                   luma_offer_valid,
  input  logic                   luma_offer_first,
  input  logic [1:0]             luma_offer_tag,

  // SLOT ALLOCATION
  output logic                   slot_avail,       // registered
  output logic                   alloc_slot,       // registered
  input  logic                   alloc,
  input  region_hdr_t            alloc_hdr,

  // DOWNSAMPLED WRITES
  input  logic                   ds_valid,
  input  logic                   ds_slot,
  input  logic [2:0]             ds_grain_x,       // quad column / 2
  input  logic [2:0]             ds_grain_y,

  // WEST CHROMA DESCRIPTORS
  input  logic                   rec_cdesc_valid,
  output logic                   rec_cdesc_ready,  // room in the port register, core out of reset
  input  logic                   cdesc_port_open,  // reset_sync output, asserted asynchronously
  input  cdesc_t                 rec_cdesc,

  // GRANTS
  output logic                   grant_valid,
  output grant_t                 grant,
  input  logic                   grant_ready,      // registered in the chroma path

  // SLOTS
  output slot_info_t [SLOTS-1:0] slot_info,
  output logic [SLOTS-1:0]       slot_free,        // registered pulse
  input  logic                   east_done,
  input  logic                   east_done_slot,
  input  logic                   reads_done,
  input  logic                   reads_done_slot,

  // STATUS
  output logic [SLOTS-1:0]       slot_reads_done,
  output logic                   held_unstarted,   // registered
  output logic [7:0]             regions_freed,
  output logic                   region_freed
);

  localparam int FIFO_DEPTH = 7;                   // the head register makes the eighth entry

  // Grains that the block and its selected neighbors can touch: [x-1, x+2w) by [y-1, y+2h).
  function automatic logic [GRAINS-1:0] grain_mask(input logic [2:0] x, input logic [2:0] y, input logic [1:0] w, input logic [1:0] h, input logic [1:0] mode);
    logic [7:0] columns;
    logic [7:0] rows;
    logic [4:0] column_end;
    logic [4:0] row_end;
    column_end = {2'b00, x} + (5'd2 << w);
    row_end = {2'b00, y} + (5'd2 << h);
    for (int c = 0; c < 8; c++) begin
      columns[c] = 4'(c + 1) >= {1'b0, x} && 5'(c) < column_end;
      rows[c] = 4'(c + 1) >= {1'b0, y} && 5'(c) < row_end;
    end
    for (int g = 0; g < GRAINS; g++) begin
      grain_mask[g] = mode != MODE_OTHER && rows[g/8] && columns[g%8];
    end
  endfunction

  // GRAIN STATE
  logic [5:0]              ds_grain;
  logic [1:0]              count [SLOTS][GRAINS];
  logic [GRAINS-1:0]       done [SLOTS];

  // SLOT STATE
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0]        slot_valid_next;
  region_hdr_t [SLOTS-1:0] slot_hdr;
  logic [SLOTS-1:0][1:0]   slot_wr_sel;
  logic [SLOTS-1:0][1:0]   slot_rd_sel;
  logic [1:0]              rotation;               // column store of the next column of regions
  logic                    oldest;                 // slot of the oldest region in flight
  logic [SLOTS-1:0]        free_pending;
  logic [SLOTS-1:0]        luma_complete;
  logic [SLOTS-1:0]        alloc_hit;
  logic [SLOTS-1:0]        east_hit;
  logic [SLOTS-1:0]        reads_hit;
  logic                    alloc_slot_next;
  logic [1:0]              new_wr_sel;
  logic [1:0]              new_rd_sel;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_events
    assign alloc_hit[s] = alloc && alloc_slot == 1'(s);
    assign east_hit[s] = east_done && east_done_slot == 1'(s);
    assign reads_hit[s] = reads_done && reads_done_slot == 1'(s);
    assign slot_valid_next[s] = alloc_hit[s] || (slot_valid[s] && !slot_free[s]);
  end

  assign alloc_slot_next = alloc_slot ^ alloc;

  // COLUMN STORE CHOICE
  // A region writes the store after the one that its left neighbor wrote. The rotation steps at
  // every 64x64 CTU, TL and TR, and BL and BR take the stores of TL and TR again. The choice does
  // not look at the CTU column or size, so a change of CTU size between tiles keeps it safe.
  logic       new_bottom_half;                     // BL or BR of a 128x128 CTU
  logic [1:0] rotation_next;
  logic [1:0] rotation_previous;

  assign new_bottom_half = alloc_hdr.ctu128 && alloc_hdr.quad[1];
  assign rotation_next = rotation == 2'd2 ? 2'd0 : rotation + 2'd1;
  assign rotation_previous = rotation == 2'd0 ? 2'd2 : rotation - 2'd1;

  always_comb begin
    if (!new_bottom_half) begin
      new_wr_sel = rotation;
      new_rd_sel = rotation_previous;
    end else if (!alloc_hdr.quad[0]) begin
      new_wr_sel = rotation_next;
      new_rd_sel = rotation;
    end else begin
      new_wr_sel = rotation_previous;
      new_rd_sel = rotation_next;
    end
  end

  // A slot is freed after its last quad leaves east, but only once its region's
  // luma is complete and it is the older slot. Chroma of a region without CCLM
  // blocks can finish before its luma, and late blocks would otherwise be
  // counted into the next region of the slot.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_free <= '0;
      oldest <= 1'b0;
      free_pending <= '0;
      luma_complete <= '0;
      alloc_slot <= 1'b0;
      slot_avail <= 1'b1;
      rotation <= 2'd0;
      slot_reads_done <= '0;
      regions_freed <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      for (int s = 0; s < SLOTS; s++) begin
        free_pending[s] <= (free_pending[s] || east_hit[s]) && !slot_free[s];
        luma_complete[s] <= (&done[s]) && !slot_free[s];
        slot_free[s] <= (free_pending[s] || east_hit[s]) && luma_complete[s] && oldest == 1'(s) && !slot_free[s];
      end
      if (|slot_free) begin
        oldest <= !oldest;
      end
      alloc_slot <= alloc_slot_next;
      slot_avail <= !slot_valid_next[alloc_slot_next];
      if (alloc && !new_bottom_half) begin
        rotation <= rotation_next;
      end
      slot_reads_done <= (slot_reads_done | reads_hit) & ~slot_free;
      if (|slot_free) begin
        regions_freed <= regions_freed + 8'd1;
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_hdr
    always_ff @(posedge clk) begin
      if (alloc_hit[s]) begin
        slot_hdr[s] <= alloc_hdr;
        slot_wr_sel[s] <= new_wr_sel;
        slot_rd_sel[s] <= new_rd_sel;
      end
    end

    assign slot_info[s] = {slot_valid[s], slot_hdr[s], slot_wr_sel[s], slot_rd_sel[s]};
  end

  assign region_freed = |slot_free;

  // GRAIN COUNTERS AND DONE BITS

  assign ds_grain = {ds_grain_y, ds_grain_x};

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int g = 0; g < GRAINS; g++) begin
        if (rst || slot_free[s]) begin
          count[s][g] <= 2'd0;
          done[s][g] <= 1'b0;
        end else if (ds_valid && ds_slot == 1'(s) && ds_grain == 6'(g)) begin
          count[s][g] <= count[s][g] + 2'd1;
          done[s][g] <= done[s][g] || count[s][g] == 2'd3;
        end
      end
    end
  end

  // STARTED TAGS
  logic [3:0] started;
  logic [3:0] started_clear;
  logic [3:0] started_next;
  logic       luma_offer;

  assign luma_offer = luma_offer_valid && luma_offer_first;

  always_comb begin
    started_clear = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_free[s]) begin
        started_clear[slot_hdr[s].tag] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      started_next[t] = (luma_offer && luma_offer_tag == 2'(t)) || (started[t] && !started_clear[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= '0;
    end else begin
      started <= started_next;
    end
  end

  // DESCRIPTOR PORT
  // Ready is the room register with the reset gate alone, because every same-cycle path into it
  // (from rec_luma, then from the tag) missed setup at SS. A descriptor whose region has not
  // started is taken and waits in the port register, which has no room meanwhile, and moves to the
  // queue on the started bit of its tag. held_unstarted follows the oldest descriptor that has not
  // found its region started, waiting inside or offered, so it counts the cycles it did when such
  // a descriptor waited at the port.
  cdesc_t desc_main;
  cdesc_t desc_skid;
  logic   desc_main_valid;
  logic   desc_skid_valid;
  logic   desc_room;
  logic   desc_started;
  logic [3:0] tag_started;
  logic   main_waiting;
  logic   skid_waiting;
  logic   desc_take;
  logic   queue_room;
  logic   push;
  logic   desc_main_free;
  logic   desc_skid_load;
  logic   main_valid_next;
  logic [1:0] main_tag_next;
  logic   main_waiting_next;
  logic   held_next;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      tag_started[t] = started[t] || (luma_offer && luma_offer_tag == 2'(t));
    end
  end
  assign desc_started = tag_started[rec_cdesc.tag];
  assign main_waiting = desc_main_valid && !started[desc_main.tag];
  assign skid_waiting = desc_skid_valid && !started[desc_skid.tag];
  assign rec_cdesc_ready = desc_room && cdesc_port_open;
  assign desc_take = rec_cdesc_valid && rec_cdesc_ready;
  assign push = desc_main_valid && started[desc_main.tag] && queue_room;
  assign desc_main_free = !desc_main_valid || push;
  assign desc_skid_load = desc_take && !desc_main_free;

  // main register in the next cycle
  assign main_valid_next = !desc_main_free || desc_skid_valid || desc_take;
  assign main_tag_next = !desc_main_free ? desc_main.tag : desc_skid_valid ? desc_skid.tag : rec_cdesc.tag;
  assign main_waiting_next = main_valid_next && !started_next[main_tag_next];

  always_comb begin
    if (main_waiting) begin
      held_next = !tag_started[desc_main.tag];
    end else if (skid_waiting) begin
      held_next = !tag_started[desc_skid.tag];
    end else begin
      held_next = rec_cdesc_valid && !desc_started;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_main_valid <= 1'b0;
      desc_skid_valid <= 1'b0;
      desc_room <= 1'b1;
      held_unstarted <= 1'b0;
    end else begin
      if (desc_main_free) begin
        desc_main_valid <= desc_skid_valid || desc_take;
      end
      if (desc_skid_valid) begin
        desc_skid_valid <= !desc_main_free;
        desc_room <= desc_main_free && !main_waiting_next;
      end else begin
        desc_skid_valid <= desc_skid_load;
        desc_room <= !desc_skid_load && !main_waiting_next;
      end
      held_unstarted <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_main_free && (desc_skid_valid || desc_take)) begin
      desc_main <= desc_skid_valid ? desc_skid : rec_cdesc;
    end
    if (desc_skid_load) begin
      desc_skid <= rec_cdesc;
    end
  end

  // DESCRIPTOR QUEUE
  // The grant arrives late in the cycle, so every register that it steers selects between next
  // states formed without it.
  cdesc_t     fifo [FIFO_DEPTH];
  logic [2:0] fifo_wr_ptr;
  logic [2:0] fifo_rd_ptr;
  logic [2:0] fifo_rd_next;
  logic [2:0] fifo_count;
  logic [2:0] count_written;
  logic       fifo_empty;
  logic       fifo_write;
  logic       fifo_read;
  cdesc_t     fifo_out;

  cdesc_t            head_desc;
  logic              head_valid;
  logic [GRAINS-1:0] head_mask;
  logic [SLOTS-1:0]  head_match;
  logic              bypass;
  logic              fill;
  logic              grant_taken;
  logic              head_load;
  logic              head_clk;

  assign fifo_empty = fifo_count == 3'd0;
  assign queue_room = fifo_count != 3'(FIFO_DEPTH);
  assign fifo_out = fifo[fifo_rd_ptr];

  // A descriptor goes straight to the head only when the queue is empty, which keeps the FIFO
  // write enables out of the grant loop.
  assign bypass = push && fifo_empty && !head_valid;
  assign fifo_write = push && !bypass;
  assign fill = !head_valid && (!fifo_empty || bypass);
  assign fifo_read = !fifo_empty && (grant_taken || !head_valid);
  assign head_load = fill || (grant_taken && !fifo_empty);
  assign fifo_rd_next = fifo_rd_ptr == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_rd_ptr + 3'd1;
  assign count_written = fifo_count + 3'(fifo_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_ptr <= 3'd0;
      fifo_rd_ptr <= 3'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_write) begin
        fifo_wr_ptr <= fifo_wr_ptr == 3'(FIFO_DEPTH - 1) ? 3'd0 : fifo_wr_ptr + 3'd1;
      end
      if (fifo_read) begin
        fifo_rd_ptr <= fifo_rd_next;
      end
      fifo_count <= fifo_read ? count_written - 3'd1 : count_written;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_write) begin
      fifo[fifo_wr_ptr] <= desc_main;
    end
  end

  // HEAD REGISTER
  // The mask and slot match of every possible next head are formed ahead of the grant.
  logic [GRAINS-1:0]     fifo_mask;
  logic [GRAINS-1:0]     push_mask;
  logic [SLOTS-1:0]      fifo_match;
  logic [SLOTS-1:0]      push_match;
  logic [SLOTS-1:0]      hold_match;
  logic [SLOTS-1:0]      idle_match;
  logic [SLOTS-1:0][1:0] slot_tag_next;

  assign fifo_mask = grain_mask(fifo_out.x, fifo_out.y, fifo_out.w, fifo_out.h, fifo_out.mode);
  assign push_mask = grain_mask(desc_main.x, desc_main.y, desc_main.w, desc_main.h, desc_main.mode);

  for (genvar s = 0; s < SLOTS; s++) begin : g_match
    assign slot_tag_next[s] = alloc_hit[s] ? alloc_hdr.tag : slot_hdr[s].tag;
    assign fifo_match[s] = slot_valid_next[s] && slot_tag_next[s] == fifo_out.tag;
    assign push_match[s] = slot_valid_next[s] && slot_tag_next[s] == desc_main.tag;
    assign hold_match[s] = slot_valid_next[s] && slot_tag_next[s] == head_desc.tag;
  end

  assign idle_match = head_valid ? hold_match : (fifo_empty ? push_match : fifo_match);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_match <= '0;
    end else begin
      head_valid <= grant_taken ? !fifo_empty : head_valid || fill;
      head_match <= grant_taken ? fifo_match : idle_match;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gclk        (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_desc <= fifo_empty ? desc_main : fifo_out;
    head_mask <= fifo_empty ? push_mask : fifo_mask;
  end

  // GRANT
  // Coverage is checked against both slots in parallel, and the one-hot match picks the result
  // after the reduction, which keeps the match registers off the wide fanout.
  logic [SLOTS-1:0] covered;

  for (genvar s = 0; s < SLOTS; s++) begin : g_cover
    assign covered[s] = &(done[s] | ~head_mask);
  end

  assign grant_valid = head_valid && |(head_match & covered);
  assign grant_taken = grant_valid && grant_ready;
  assign grant = {head_desc, head_match[1]};

  // A slot's reads_done event ends its region's grants.
  always_ff @(posedge clk) begin
    if (!rst && grant_taken) begin
      assert (!slot_reads_done[head_match[1]]);
    end
  end

endmodule
