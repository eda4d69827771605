// Cross-component luma/chroma synchronizer of one decoder core.
module cclm_sync
  import cclm_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   hclk,
  input  logic                   hresetn,

  // WEST LUMA
  input  logic                   rec_luma_valid,
  output logic                   rec_luma_ready,
  input  logic [LUMA_BLOCK_BITS-1:0] rec_luma_data,
  input  logic [3:0]             rec_luma_x,
  input  logic [3:0]             rec_luma_y,
  input  logic                   rec_luma_first,
  input  logic [1:0]             rec_luma_tag,
  input  logic [5:0]             rec_luma_col,
  input  logic [1:0]             rec_luma_quad,
  input  logic                   rec_luma_ctu128,
  input  logic                   rec_luma_tile_top,

  // WEST CHROMA DESCRIPTORS
  input  logic                   rec_cdesc_valid,
  output logic                   rec_cdesc_ready,
  input  logic [1:0]             rec_cdesc_tag,
  input  logic [2:0]             rec_cdesc_x,
  input  logic [2:0]             rec_cdesc_y,
  input  logic [1:0]             rec_cdesc_w,
  input  logic [1:0]             rec_cdesc_h,
  input  logic [1:0]             rec_cdesc_mode,
  input  logic                   rec_cdesc_avail_t,
  input  logic                   rec_cdesc_avail_l,
  input  logic [3:0]             rec_cdesc_avail_tr,
  input  logic [3:0]             rec_cdesc_avail_bl,
  input  logic                   rec_cdesc_last,

  // WEST CHROMA DATA
  input  logic                   rec_cdata_valid,
  output logic                   rec_cdata_ready,
  input  logic [CDATA_BITS-1:0]  rec_cdata_data,

  // EAST LUMA
  output logic                   dbf_luma_valid,
  input  logic                   dbf_luma_ready,
  output logic [LUMA_BLOCK_BITS-1:0] dbf_luma_data,
  output logic [3:0]             dbf_luma_x,
  output logic [3:0]             dbf_luma_y,
  output logic                   dbf_luma_first,
  output logic [1:0]             dbf_luma_tag,
  output logic [5:0]             dbf_luma_col,
  output logic [1:0]             dbf_luma_quad,
  output logic                   dbf_luma_ctu128,
  output logic                   dbf_luma_tile_top,

  // EAST CHROMA
  output logic                   dbf_chroma_valid,
  input  logic                   dbf_chroma_ready,
  output logic [CHROMA_BITS-1:0] dbf_chroma_data,
  output logic [3:0]             dbf_chroma_qx,
  output logic [3:0]             dbf_chroma_qy,
  output logic [1:0]             dbf_chroma_tag,
  output logic                   dbf_chroma_first,
  output logic                   dbf_chroma_last,

  // AHB-LITE SUBORDINATE
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  input  logic [3:0]             hprot,
  input  logic                   hmastlock,
  input  logic                   hready,
  input  logic [31:0]            hwdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [31:0]            hrdata,
  output logic                   irq,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [7:0]             scan_in,
  output logic [7:0]             scan_out
);

  // RESETS
  logic clk_rst_n;                           // asynchronous assertion
  logic rst;
  logic hclk_rst_n;                          // asynchronous assertion
  logic hrst;

  reset_sync u_clk_reset (
    .clk        (clk),
    .arst_n     (rst_n),
    .rst_n_sync (clk_rst_n),
    .rst        (rst)
  );

  reset_sync u_hclk_reset (
    .clk        (hclk),
    .arst_n     (hresetn),
    .rst_n_sync (hclk_rst_n),
    .rst        (hrst)
  );

  // LUMA INTAKE
  logic                       intake_ready;
  logic                       intake_valid;
  logic                       slot_avail;
  logic                       alloc_slot;
  logic                       alloc;
  region_hdr_t                alloc_hdr;
  logic                       blk_valid;
  logic [LUMA_BLOCK_BITS-1:0] blk_data;
  logic [3:0]                 blk_x;
  logic [3:0]                 blk_y;
  logic                       blk_slot;
  logic [31:0]                blk_group;
  logic                       blk_tile_left;

  cclm_luma_intake u_intake (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rec_valid     (rec_luma_valid),
    .rec_ready     (intake_ready),
    .rec_data      (rec_luma_data),
    .rec_x         (rec_luma_x),
    .rec_y         (rec_luma_y),
    .rec_first     (rec_luma_first),
    .rec_tag       (rec_luma_tag),
    .rec_col       (rec_luma_col),
    .rec_quad      (rec_luma_quad),
    .rec_ctu128    (rec_luma_ctu128),
    .rec_tile_top  (rec_luma_tile_top),
    .slot_avail    (slot_avail),
    .alloc_slot    (alloc_slot),
    .alloc         (alloc),
    .alloc_hdr     (alloc_hdr),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_x         (blk_x),
    .blk_y         (blk_y),
    .blk_slot      (blk_slot),
    .blk_group     (blk_group),
    .blk_tile_left (blk_tile_left),
    .dbf_valid     (intake_valid),
    .dbf_ready     (dbf_luma_ready),
    .dbf_data      (dbf_luma_data),
    .dbf_x         (dbf_luma_x),
    .dbf_y         (dbf_luma_y),
    .dbf_first     (dbf_luma_first),
    .dbf_tag       (dbf_luma_tag),
    .dbf_col       (dbf_luma_col),
    .dbf_quad      (dbf_luma_quad),
    .dbf_ctu128    (dbf_luma_ctu128),
    .dbf_tile_top  (dbf_luma_tile_top)
  );

  // DOWNSAMPLER
  logic     ds_valid;
  ds_quad_t ds;

  cclm_luma_downsample u_downsample (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .blk_valid     (blk_valid),
    .blk_data      (blk_data),
    .blk_x         (blk_x),
    .blk_y         (blk_y),
    .blk_slot      (blk_slot),
    .blk_group     (blk_group),
    .blk_tile_left (blk_tile_left),
    .ds_valid      (ds_valid),
    .ds            (ds)
  );

  // SCOREBOARD
  cdesc_t                 cdesc;
  logic                   cdesc_ready;
  logic                   grant_valid;
  grant_t                 grant;
  logic                   grant_ready;
  slot_info_t [SLOTS-1:0] slot_info;
  logic [SLOTS-1:0]       slot_free;
  logic                   east_done;
  logic                   east_done_slot;
  logic                   reads_done;
  logic                   reads_done_slot;
  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_reads_done;
  logic                   held_unstarted;
  logic [7:0]             regions_freed;
  logic                   region_freed;

  assign cdesc.tag = rec_cdesc_tag;
  assign cdesc.x = rec_cdesc_x;
  assign cdesc.y = rec_cdesc_y;
  assign cdesc.w = rec_cdesc_w;
  assign cdesc.h = rec_cdesc_h;
  assign cdesc.mode = rec_cdesc_mode;
  assign cdesc.avail_t = rec_cdesc_avail_t;
  assign cdesc.avail_l = rec_cdesc_avail_l;
  assign cdesc.avail_tr = rec_cdesc_avail_tr;
  assign cdesc.avail_bl = rec_cdesc_avail_bl;
  assign cdesc.last = rec_cdesc_last;

  cclm_scoreboard u_scoreboard (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .luma_offer_valid (rec_luma_valid),
    .luma_offer_first (rec_luma_first),
    .luma_offer_tag   (rec_luma_tag),
    .slot_avail       (slot_avail),
    .alloc_slot       (alloc_slot),
    .alloc            (alloc),
    .alloc_hdr        (alloc_hdr),
    .ds_valid         (ds_valid),
    .ds_slot          (ds.slot),
    .ds_grain_x       (ds.qx[3:1]),
    .ds_grain_y       (ds.qy[3:1]),
    .rec_cdesc_valid  (rec_cdesc_valid),
    .rec_cdesc_ready  (cdesc_ready),
    .cdesc_port_open  (clk_rst_n),
    .rec_cdesc        (cdesc),
    .grant_valid      (grant_valid),
    .grant            (grant),
    .grant_ready      (grant_ready),
    .slot_info        (slot_info),
    .slot_free        (slot_free),
    .east_done        (east_done),
    .east_done_slot   (east_done_slot),
    .reads_done       (reads_done),
    .reads_done_slot  (reads_done_slot),
    .slot_reads_done  (slot_reads_done),
    .held_unstarted   (held_unstarted),
    .regions_freed    (regions_freed),
    .region_freed     (region_freed)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_valid
    assign slot_valid[s] = slot_info[s].valid;
  end

  // CHROMA PATH
  logic cdata_ready;
  logic chroma_valid;

  cclm_chroma_path u_chroma (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ds_valid         (ds_valid),
    .ds               (ds),
    .slot_info        (slot_info),
    .slot_free        (slot_free),
    .grant_valid      (grant_valid),
    .grant            (grant),
    .grant_ready      (grant_ready),
    .rec_cdata_valid  (rec_cdata_valid),
    .rec_cdata_ready  (cdata_ready),
    .rec_cdata_data   (rec_cdata_data),
    .dbf_chroma_valid (chroma_valid),
    .dbf_chroma_ready (dbf_chroma_ready),
    .dbf_chroma_data  (dbf_chroma_data),
    .dbf_chroma_qx    (dbf_chroma_qx),
    .dbf_chroma_qy    (dbf_chroma_qy),
    .dbf_chroma_tag   (dbf_chroma_tag),
    .dbf_chroma_first (dbf_chroma_first),
    .dbf_chroma_last  (dbf_chroma_last),
    .east_done        (east_done),
    .east_done_slot   (east_done_slot),
    .reads_done       (reads_done),
    .reads_done_slot  (reads_done_slot)
  );

  // REGISTERS AND CROSSINGS
  logic        req_valid;
  logic        req_write;
  logic [1:0]  req_addr;
  logic        req_data;
  logic        req_done;
  logic [15:0] rsp_data;
  logic        core_reset;
  logic        config_irq_en;
  logic        ahb_ready;
  logic        irq_level;

  cclm_regs u_regs (
    .hclk          (hclk),
    .hrst          (hrst),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hready        (hready),
    .hwdata        (hwdata),
    .hreadyout     (ahb_ready),
    .hrdata        (hrdata),
    .req_valid     (req_valid),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_data      (req_data),
    .req_done      (req_done),
    .rsp_data      (rsp_data),
    .core_reset    (core_reset),
    .config_irq_en (config_irq_en)
  );

  cclm_cdc u_cdc (
    .hclk            (hclk),
    .hrst            (hrst),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_data        (req_data),
    .req_done        (req_done),
    .rsp_data        (rsp_data),
    .core_reset      (core_reset),
    .config_irq_en   (config_irq_en),
    .irq_level       (irq_level),
    .clk             (clk),
    .rst             (rst),
    .slot_valid      (slot_valid),
    .slot_reads_done (slot_reads_done),
    .held_unstarted  (held_unstarted),
    .regions_freed   (regions_freed),
    .region_freed    (region_freed)
  );

  // PORT GATES
  // Ready and valid fall with the reset itself, before any clock edge can count a transfer.
  // The descriptor ready is gated inside the scoreboard, on its room register.
  assign rec_luma_ready = intake_ready && clk_rst_n;
  assign rec_cdesc_ready = cdesc_ready;
  assign rec_cdata_ready = cdata_ready && clk_rst_n;
  assign dbf_luma_valid = intake_valid && clk_rst_n;
  assign dbf_chroma_valid = chroma_valid && clk_rst_n;
  assign hreadyout = ahb_ready || !hclk_rst_n;
  assign hresp = 1'b0;
  assign irq = irq_level && hclk_rst_n;

  // TEST
  assign scan_out = '0;

endmodule
