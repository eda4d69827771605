// Neighbor context of the chroma side: region memories, above-row memories and flop stores.
module cclm_context
  import cclm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // DOWNSAMPLED LUMA
  input  logic                   ds_valid,
  input  ds_quad_t               ds,

  // SLOTS
  input  slot_info_t [SLOTS-1:0] slot_info,
  input  logic [SLOTS-1:0]       slot_free,

  // LANE QUAD READ
  input  logic                   lane_read,
  input  logic                   lane_slot,
  input  logic [3:0]             lane_qx,
  input  logic [3:0]             lane_qy,
  output logic [QUAD_BITS-1:0]   lane_quad,        // cycle after lane_read

  // MODEL READ, ONE POSITION A CYCLE
  input  logic                   model_read,
  output logic                   model_read_ready,
  input  logic [1:0]             luma_source,      // 0 region, 1 row store, 2 column store, 3 above row
  input  logic                   luma_slot,
  input  logic [10:0]            luma_address,
  input  logic [1:0]             chroma_source,    // 0 column store, 1 row store, 2 above row
  input  logic [10:0]            chroma_address,
  output logic [BITDEPTH-1:0]    luma_data,        // cycle after the read
  output logic [2*BITDEPTH-1:0]  chroma_data,      // Cr and Cb, cycle after the read

  // MERGE POINT
  input  logic                   merge_valid,
  input  logic                   merge_bottom,     // bottom quad row of its block
  input  logic                   merge_right,      // right quad column of its block
  input  logic                   merge_ctu_bottom, // block on the bottom row of its CTU
  input  logic [1:0]             merge_quad,       // region quadrant, 0 in a 64x64 CTU
  input  logic [5:0]             merge_col,
  input  logic [3:0]             merge_qx,
  input  logic [3:0]             merge_qy,
  input  logic [2*QUAD_BITS-1:0] merge_data        // Cb quad, then Cr quad
);

  localparam logic [1:0] LUMA_REGION = 2'd0;
  localparam logic [1:0] LUMA_ROW = 2'd1;
  localparam logic [1:0] LUMA_COLUMN = 2'd2;
  localparam logic [1:0] LUMA_ABOVE = 2'd3;
  localparam logic [1:0] CHROMA_COLUMN = 2'd0;
  localparam logic [1:0] CHROMA_ROW = 2'd1;
  localparam logic [1:0] CHROMA_ABOVE = 2'd2;

  typedef logic [2*BITDEPTH-1:0] pair_t;     // two samples, lower index in bits 9:0
  typedef logic [4*BITDEPTH-1:0] cpair_t;    // Cb pair, then Cr pair

  // DOWNSAMPLED QUAD FIELDS
  logic [1:0]  ds_quad;
  logic        ds_ctu128;
  logic [1:0]  ds_col_sel;
  logic        ds_region_top_half;           // TL or TR of a 128x128 CTU
  logic        ds_needs_copy;                // BL, BR or a 64x64 CTU
  logic [4:0]  ds_row_pair;
  logic [4:0]  ds_column_pair;
  pair_t       ds_bottom_pair;
  pair_t       ds_right_pair;

  assign ds_quad = slot_info[ds.slot].hdr.quad;
  assign ds_ctu128 = slot_info[ds.slot].hdr.ctu128;
  assign ds_col_sel = slot_info[ds.slot].col_wr_sel;
  assign ds_region_top_half = ds_ctu128 && !ds_quad[1];
  assign ds_needs_copy = !ds_ctu128 || ds_quad[1];
  assign ds_row_pair = {ds_quad[0] && ds_ctu128, ds.qx};
  assign ds_column_pair = {ds_quad[1] && ds_ctu128, ds.qy};
  assign ds_bottom_pair = {ds.quad[3*BITDEPTH +: BITDEPTH], ds.quad[2*BITDEPTH +: BITDEPTH]};
  assign ds_right_pair = {ds.quad[3*BITDEPTH +: BITDEPTH], ds.quad[1*BITDEPTH +: BITDEPTH]};

  // REGION MEMORIES
  logic [3:0]  bank_wen;
  logic [6:0]  bank_waddr;
  logic [63:0] bank_wdata;
  logic [3:0]  bank_ren;
  logic [6:0]  bank_raddr [4];
  logic [63:0] bank_rdata [4];
  logic [1:0]  lane_bank;
  logic [1:0]  model_bank;
  logic        model_region;
  logic        region_conflict;

  assign bank_waddr = {ds.qy, ds.qx[3:1]};
  assign bank_wdata = {24'd0, ds.quad};
  assign lane_bank = {lane_slot, lane_qx[0]};
  assign model_bank = {luma_slot, luma_address[2]};
  assign model_region = model_read && luma_source == LUMA_REGION;
  assign region_conflict = lane_read && lane_bank == model_bank;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_wen[bank] = ds_valid && {ds.slot, ds.qx[0]} == 2'(bank);
      if (lane_read && lane_bank == 2'(bank)) begin
        bank_ren[bank] = 1'b1;
        bank_raddr[bank] = {lane_qy, lane_qx[3:1]};
      end else begin
        bank_ren[bank] = model_region && model_read_ready && model_bank == 2'(bank);
        bank_raddr[bank] = {luma_address[9:6], luma_address[5:3]};
      end
    end
  end

  ram_1r1w_128x64 u_ds_ram0 (
    .clk   (clk),
    .wen   (bank_wen[0]),
    .waddr (bank_waddr),
    .wdata (bank_wdata),
    .ren   (bank_ren[0]),
    .raddr (bank_raddr[0]),
    .rdata (bank_rdata[0])
  );

  ram_1r1w_128x64 u_ds_ram1 (
    .clk   (clk),
    .wen   (bank_wen[1]),
    .waddr (bank_waddr),
    .wdata (bank_wdata),
    .ren   (bank_ren[1]),
    .raddr (bank_raddr[1]),
    .rdata (bank_rdata[1])
  );

  ram_1r1w_128x64 u_ds_ram2 (
    .clk   (clk),
    .wen   (bank_wen[2]),
    .waddr (bank_waddr),
    .wdata (bank_wdata),
    .ren   (bank_ren[2]),
    .raddr (bank_raddr[2]),
    .rdata (bank_rdata[2])
  );

  ram_1r1w_128x64 u_ds_ram3 (
    .clk   (clk),
    .wen   (bank_wen[3]),
    .waddr (bank_waddr),
    .wdata (bank_wdata),
    .ren   (bank_ren[3]),
    .raddr (bank_raddr[3]),
    .rdata (bank_rdata[3])
  );

  logic [1:0] lane_bank_q;

  always_ff @(posedge clk) begin
    lane_bank_q <= lane_bank;
  end

  assign lane_quad = bank_rdata[lane_bank_q][QUAD_BITS-1:0];

  // IN-CTU LUMA ROW STORE
  // Bottom DS row of TL and TR regions by x in the CTU, one clock gate per sample pair.
  pair_t luma_row [32];
  logic  luma_row_clk [32];

  for (genvar pair = 0; pair < 32; pair++) begin : g_luma_row
    clock_gate u_gate (
      .clk         (clk),
      .enable      (ds_valid && ds_region_top_half && ds.qy == 4'd15 && ds_row_pair == 5'(pair)),
      .test_enable (scan_en),
      .gclk        (luma_row_clk[pair])
    );

    pair_t value;

    always_ff @(posedge luma_row_clk[pair]) begin
      value <= ds_bottom_pair;
    end

    assign luma_row[pair] = value;
  end

  // LUMA COLUMN STORES
  // Right DS column of every region by row in the CTU, three stores in rotation.
  pair_t luma_column [3][32];
  logic  luma_column_clk [3][32];

  for (genvar store = 0; store < 3; store++) begin : g_luma_column
    for (genvar pair = 0; pair < 32; pair++) begin : g_pair
      clock_gate u_gate (
        .clk         (clk),
        .enable      (ds_valid && ds.qx == 4'd15 && ds_col_sel == 2'(store) && ds_column_pair == 5'(pair)),
        .test_enable (scan_en),
        .gclk        (luma_column_clk[store][pair])
      );

      pair_t value;

      always_ff @(posedge luma_column_clk[store][pair]) begin
        value <= ds_right_pair;
      end

      assign luma_column[store][pair] = value;
    end
  end

  // ONE-ROW BOTTOM ROW OF EACH SLOT
  pair_t bottom_row [SLOTS][16];
  logic  bottom_row_clk [SLOTS][16];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_bottom_row
    for (genvar pair = 0; pair < 16; pair++) begin : g_pair
      clock_gate u_gate (
        .clk         (clk),
        .enable      (ds_valid && ds.slot == 1'(slot) && ds_needs_copy && ds.qy == 4'd15 && ds.qx == 4'(pair)),
        .test_enable (scan_en),
        .gclk        (bottom_row_clk[slot][pair])
      );

      pair_t value;

      always_ff @(posedge bottom_row_clk[slot][pair]) begin
        value <= ds.row1;
      end

      assign bottom_row[slot][pair] = value;
    end
  end

  // BOTTOM ROW COPY INTO THE LUMA ABOVE-ROW MEMORIES
  logic [SLOTS-1:0] copy_pending;
  logic [5:0]       copy_col [SLOTS];
  logic             copy_active;
  logic             copy_write;                 // copy word written this cycle
  logic             copy_slot;
  logic [2:0]       copy_word;
  logic [SLOTS-1:0] slot_needs_copy;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_needs_copy[slot] = !slot_info[slot].hdr.ctu128 || slot_info[slot].hdr.quad[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_free[slot] && slot_needs_copy[slot]) begin
        copy_col[slot] <= slot_info[slot].hdr.col;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      copy_pending <= '0;
      copy_active <= 1'b0;
      copy_slot <= 1'b0;
      copy_word <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot_free[slot] && slot_needs_copy[slot]) begin
          copy_pending[slot] <= 1'b1;
        end else if (copy_write && copy_word == 3'd7 && copy_slot == 1'(slot)) begin
          copy_pending[slot] <= 1'b0;
        end
      end
      if (copy_active) begin
        if (copy_write) begin
          copy_word <= copy_word + 3'd1;
        end
        if (copy_write && copy_word == 3'd7) begin
          copy_active <= 1'b0;
        end
      end else if (copy_pending != '0) begin
        copy_active <= 1'b1;
        copy_slot <= !copy_pending[0];
        copy_word <= '0;
      end
    end
  end

  // The next region in a slot must not overwrite a bottom-row pair that the copy still has to write.
  logic bottom_write_pending;                  // bottom-row write into a slot whose copy is pending
  logic bottom_write_copied;                   // its pair already written by the running copy

  assign bottom_write_pending = ds_valid && ds_needs_copy && ds.qy == 4'd15 && copy_pending[ds.slot];
  assign bottom_write_copied = copy_active && copy_slot == ds.slot && (ds.qx[3:1] < copy_word || ds.qx[3:1] == copy_word && copy_write);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!bottom_write_pending || bottom_write_copied);
    end
  end

  // LUMA ABOVE-ROW MEMORIES
  // A model read of an above word waits while an older region's bottom row
  // over the same columns is still to be copied, because the read would
  // return the CTU row before it. Words already written by the running copy
  // are released early. Any other read takes its macro ahead of the copy,
  // which then waits a cycle, so that the copy never adds to the latency.
  logic [SLOTS-1:0] older_slot;
  logic             above_hazard;
  logic             luma_above_busy;
  logic             luma_above_read;
  logic [1:0]       luma_above_ce;
  logic [7:0]       luma_above_addr [2];
  logic [63:0]      luma_above_wdata;
  logic [63:0]      luma_above_rdata [2];

  always_comb begin
    above_hazard = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      older_slot[slot] = 1'(slot) != luma_slot && slot_info[slot].hdr.tag == slot_info[luma_slot].hdr.tag - 2'd1;
      if (copy_pending[slot] && copy_col[slot] == luma_address[10:5] && !(copy_active && copy_slot == 1'(slot) && luma_address[4:2] < copy_word)) begin
        above_hazard = 1'b1;
      end
      if (slot_info[slot].valid && slot_needs_copy[slot] && older_slot[slot] && slot_info[slot].hdr.col == luma_address[10:5]) begin
        above_hazard = 1'b1;
      end
    end
  end

  assign luma_above_busy = above_hazard;
  assign luma_above_read = model_read && model_read_ready && luma_source == LUMA_ABOVE;
  assign copy_write = copy_active && !(luma_above_read && luma_address[2] == copy_word[0]);
  assign luma_above_wdata = {24'd0, bottom_row[copy_slot][{copy_word, 1'b1}], bottom_row[copy_slot][{copy_word, 1'b0}]};

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      if (copy_write && copy_word[0] == 1'(macro)) begin
        luma_above_ce[macro] = 1'b1;
        luma_above_addr[macro] = {copy_col[copy_slot], copy_word[2:1]};
      end else begin
        luma_above_ce[macro] = luma_above_read && luma_address[2] == 1'(macro);
        luma_above_addr[macro] = luma_address[10:3];
      end
    end
  end

  ram_1rw_256x64 u_above_luma_ram0 (
    .clk   (clk),
    .ce    (luma_above_ce[0]),
    .we    (copy_write && !copy_word[0]),
    .addr  (luma_above_addr[0]),
    .wdata (luma_above_wdata),
    .rdata (luma_above_rdata[0])
  );

  ram_1rw_256x64 u_above_luma_ram1 (
    .clk   (clk),
    .ce    (luma_above_ce[1]),
    .we    (copy_write && copy_word[0]),
    .addr  (luma_above_addr[1]),
    .wdata (luma_above_wdata),
    .rdata (luma_above_rdata[1])
  );

  // CHROMA MERGE FIELDS
  logic [BITDEPTH-1:0] merge_cb [4];
  logic [BITDEPTH-1:0] merge_cr [4];
  cpair_t              merge_bottom_pair;
  cpair_t              merge_right_pair;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      merge_cb[index] = merge_data[index*BITDEPTH +: BITDEPTH];
      merge_cr[index] = merge_data[QUAD_BITS + index*BITDEPTH +: BITDEPTH];
    end
  end

  assign merge_bottom_pair = {merge_cr[3], merge_cr[2], merge_cb[3], merge_cb[2]};
  assign merge_right_pair = {merge_cr[3], merge_cr[1], merge_cb[3], merge_cb[1]};

  // CHROMA ROW STORE
  cpair_t chroma_row [32];
  logic   chroma_row_clk [32];

  for (genvar pair = 0; pair < 32; pair++) begin : g_chroma_row
    clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_valid && merge_bottom && {merge_quad[0], merge_qx} == 5'(pair)),
      .test_enable (scan_en),
      .gclk        (chroma_row_clk[pair])
    );

    cpair_t value;

    always_ff @(posedge chroma_row_clk[pair]) begin
      value <= merge_bottom_pair;
    end

    assign chroma_row[pair] = value;
  end

  // CHROMA COLUMN STORE
  cpair_t chroma_column [32];
  logic   chroma_column_clk [32];

  for (genvar pair = 0; pair < 32; pair++) begin : g_chroma_column
    clock_gate u_gate (
      .clk         (clk),
      .enable      (merge_valid && merge_right && {merge_quad[1], merge_qy} == 5'(pair)),
      .test_enable (scan_en),
      .gclk        (chroma_column_clk[pair])
    );

    cpair_t value;

    always_ff @(posedge chroma_column_clk[pair]) begin
      value <= merge_right_pair;
    end

    assign chroma_column[pair] = value;
  end

  // CHROMA ABOVE-ROW WRITE COMBINING
  // The macros are written one cycle after the merge point, from a register,
  // to keep the lane outputs off the macro inputs. A word holds four samples,
  // two quads, and the macro has no write mask, so the even quad's bottom
  // pair waits for the odd quad of the next beat.
  logic       above_valid;
  logic       above_even_pending;              // even quad of word {above_col, above_qx[3:1]} not yet written
  logic [5:0] above_col;
  logic [3:0] above_qx;
  cpair_t     above_pair;
  logic       above_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      above_valid <= 1'b0;
      above_even_pending <= 1'b0;
    end else begin
      above_valid <= merge_valid && merge_bottom && merge_ctu_bottom;
      if (merge_valid && merge_bottom && merge_ctu_bottom) begin
        above_even_pending <= !merge_qx[0];
      end
    end
  end

  clock_gate u_above_gate (
    .clk         (clk),
    .enable      (merge_valid && merge_bottom && merge_ctu_bottom),
    .test_enable (scan_en),
    .gclk        (above_clk)
  );

  always_ff @(posedge above_clk) begin
    above_col <= merge_col;
    above_qx <= merge_qx;
    above_pair <= merge_bottom_pair;
  end

  cpair_t combine;
  logic   combine_clk;
  logic   chroma_above_write;
  logic   chroma_above_macro;
  logic   chroma_above_busy;
  logic   chroma_above_hold;
  logic   chroma_above_read;
  logic [1:0]  chroma_above_ce;
  logic [7:0]  chroma_above_addr [2];
  logic [63:0] cb_above_wdata;
  logic [63:0] cr_above_wdata;
  logic [63:0] cb_above_rdata [2];
  logic [63:0] cr_above_rdata [2];

  clock_gate u_combine_gate (
    .clk         (clk),
    .enable      (above_valid && !above_qx[0]),
    .test_enable (scan_en),
    .gclk        (combine_clk)
  );

  always_ff @(posedge combine_clk) begin
    combine <= above_pair;
  end

  assign chroma_above_write = above_valid && above_qx[0];
  assign chroma_above_macro = above_qx[1];
  assign cb_above_wdata = {24'd0, above_pair[2*BITDEPTH-1:0], combine[2*BITDEPTH-1:0]};
  assign cr_above_wdata = {24'd0, above_pair[4*BITDEPTH-1:2*BITDEPTH], combine[4*BITDEPTH-1:2*BITDEPTH]};
  assign chroma_above_busy = chroma_above_write && chroma_above_macro == chroma_address[2];
  assign chroma_above_read = model_read && model_read_ready && chroma_source == CHROMA_ABOVE;

  // A model read of a word whose even quad is pending waits until the word is
  // written. The model snoops only merges after its read stage is loaded, so
  // an even quad merged earlier would be lost from the old word it reads.
  assign chroma_above_hold = above_even_pending && chroma_address[10:2] == {above_col, above_qx[3:1]};

  always_comb begin
    for (int macro = 0; macro < 2; macro++) begin
      if (chroma_above_write && chroma_above_macro == 1'(macro)) begin
        chroma_above_ce[macro] = 1'b1;
        chroma_above_addr[macro] = {above_col, above_qx[3:2]};
      end else begin
        chroma_above_ce[macro] = chroma_above_read && chroma_address[2] == 1'(macro);
        chroma_above_addr[macro] = chroma_address[10:3];
      end
    end
  end

  ram_1rw_256x64 u_above_cb_ram0 (
    .clk   (clk),
    .ce    (chroma_above_ce[0]),
    .we    (chroma_above_write && !chroma_above_macro),
    .addr  (chroma_above_addr[0]),
    .wdata (cb_above_wdata),
    .rdata (cb_above_rdata[0])
  );

  ram_1rw_256x64 u_above_cb_ram1 (
    .clk   (clk),
    .ce    (chroma_above_ce[1]),
    .we    (chroma_above_write && chroma_above_macro),
    .addr  (chroma_above_addr[1]),
    .wdata (cb_above_wdata),
    .rdata (cb_above_rdata[1])
  );

  ram_1rw_256x64 u_above_cr_ram0 (
    .clk   (clk),
    .ce    (chroma_above_ce[0]),
    .we    (chroma_above_write && !chroma_above_macro),
    .addr  (chroma_above_addr[0]),
    .wdata (cr_above_wdata),
    .rdata (cr_above_rdata[0])
  );

  ram_1rw_256x64 u_above_cr_ram1 (
    .clk   (clk),
    .ce    (chroma_above_ce[1]),
    .we    (chroma_above_write && chroma_above_macro),
    .addr  (chroma_above_addr[1]),
    .wdata (cr_above_wdata),
    .rdata (cr_above_rdata[1])
  );

  // MODEL READ ARBITRATION
  // Lane reads own the region banks, copy and merge writes own the above-row macros.
  logic luma_busy;
  logic chroma_busy;

  always_comb begin
    case (luma_source)
      LUMA_REGION: luma_busy = region_conflict;
      LUMA_ABOVE:  luma_busy = luma_above_busy;
      default:     luma_busy = 1'b0;
    endcase
  end

  assign chroma_busy = chroma_source == CHROMA_ABOVE && (chroma_above_busy || chroma_above_hold);
  assign model_read_ready = !luma_busy && !chroma_busy;

  // MODEL READ DATA
  // Flop stores are read in the cycle after the request, like the macros.
  logic [1:0]  luma_source_q;
  logic [7:0]  luma_address_q;
  logic        luma_slot_q;
  logic [1:0]  chroma_source_q;
  logic [5:0]  chroma_address_q;

  always_ff @(posedge clk) begin
    luma_source_q <= luma_source;
    luma_address_q <= luma_address[7:0];
    luma_slot_q <= luma_slot;
    chroma_source_q <= chroma_source;
    chroma_address_q <= chroma_address[5:0];
  end

  logic [63:0] region_word;
  logic [63:0] luma_above_word;
  pair_t       luma_row_pair;
  pair_t       luma_column_pair;

  assign region_word = bank_rdata[{luma_slot_q, luma_address_q[2]}];
  assign luma_above_word = luma_above_rdata[luma_address_q[2]];
  assign luma_row_pair = luma_row[luma_address_q[5:1]];
  assign luma_column_pair = luma_column[luma_address_q[7:6]][luma_address_q[5:1]];

  always_comb begin
    case (luma_source_q)
      LUMA_REGION: luma_data = region_word[luma_address_q[1:0]*BITDEPTH +: BITDEPTH];
      LUMA_ROW:    luma_data = luma_row_pair[luma_address_q[0]*BITDEPTH +: BITDEPTH];
      LUMA_COLUMN: luma_data = luma_column_pair[luma_address_q[0]*BITDEPTH +: BITDEPTH];
      default:     luma_data = luma_above_word[luma_address_q[1:0]*BITDEPTH +: BITDEPTH];
    endcase
  end

  cpair_t      chroma_store_pair;
  logic [63:0] cb_above_word;
  logic [63:0] cr_above_word;

  assign chroma_store_pair = chroma_source_q == CHROMA_ROW ? chroma_row[chroma_address_q[5:1]] : chroma_column[chroma_address_q[5:1]];
  assign cb_above_word = cb_above_rdata[chroma_address_q[2]];
  assign cr_above_word = cr_above_rdata[chroma_address_q[2]];

  always_comb begin
    if (chroma_source_q == CHROMA_ABOVE) begin
      chroma_data = {cr_above_word[chroma_address_q[1:0]*BITDEPTH +: BITDEPTH], cb_above_word[chroma_address_q[1:0]*BITDEPTH +: BITDEPTH]};
    end else begin
      chroma_data = {chroma_store_pair[2*BITDEPTH + chroma_address_q[0]*BITDEPTH +: BITDEPTH], chroma_store_pair[chroma_address_q[0]*BITDEPTH +: BITDEPTH]};
    end
  end

endmodule
