module cclm_sync_tb;
  import cclm_pkg::*;

  localparam int NEVER = 32'h7fff_ffff;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EVENTS = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4343_4C00 + LANES;
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0020;
  localparam int AHB_WAIT_LIMIT = 200;  // hclk cycles of one data phase
  localparam int IRQ_DELAY_LIMIT = 40;  // hclk cycles from a register change to irq

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  real clk_period = 0.909;
  real hclk_period = 2.5;
  real clk_high = 0.455;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_high) clk = 1'b1;
      #(clk_period - clk_high) clk = 1'b0;
    end
  end

  // The offset keeps the two clock edges apart at the start; the periods drift afterwards.
  // While hclk_locked is set, hclk runs at three clk periods and rises 0.3 ns after a clk edge, so
  // a crossing takes the same number of clk cycles from every hclk edge.
  bit hclk_locked = 1'b0;

  initial begin
    #(0.317);
    forever begin
      #(hclk_period / 2.0) hclk = ~hclk;
      while (hclk_locked && !hclk) begin
        @(posedge clk);
        #(0.3) hclk = 1'b1;
        @(posedge clk);
        @(negedge clk);
        #(0.3) hclk = 1'b0;
        @(posedge clk);
      end
    end
  end

  // DUT PORTS
  logic                       rec_luma_valid = 1'b0;
  logic                       rec_luma_ready;
  logic [LUMA_BLOCK_BITS-1:0] rec_luma_data = '0;
  logic [3:0]                 rec_luma_x = '0;
  logic [3:0]                 rec_luma_y = '0;
  logic                       rec_luma_first = 1'b0;
  logic [1:0]                 rec_luma_tag = '0;
  logic [5:0]                 rec_luma_col = '0;
  logic [1:0]                 rec_luma_quad = '0;
  logic                       rec_luma_ctu128 = 1'b0;
  logic                       rec_luma_tile_top = 1'b0;
  logic                       rec_cdesc_valid = 1'b0;
  logic                       rec_cdesc_ready;
  logic [1:0]                 rec_cdesc_tag = '0;
  logic [2:0]                 rec_cdesc_x = '0;
  logic [2:0]                 rec_cdesc_y = '0;
  logic [1:0]                 rec_cdesc_w = '0;
  logic [1:0]                 rec_cdesc_h = '0;
  logic [1:0]                 rec_cdesc_mode = '0;
  logic                       rec_cdesc_avail_t = 1'b0;
  logic                       rec_cdesc_avail_l = 1'b0;
  logic [3:0]                 rec_cdesc_avail_tr = '0;
  logic [3:0]                 rec_cdesc_avail_bl = '0;
  logic                       rec_cdesc_last = 1'b0;
  logic                       rec_cdata_valid = 1'b0;
  logic                       rec_cdata_ready;
  logic [CDATA_BITS-1:0]      rec_cdata_data = '0;
  logic                       dbf_luma_valid;
  logic                       dbf_luma_ready = 1'b0;
  logic [LUMA_BLOCK_BITS-1:0] dbf_luma_data;
  logic [3:0]                 dbf_luma_x;
  logic [3:0]                 dbf_luma_y;
  logic                       dbf_luma_first;
  logic [1:0]                 dbf_luma_tag;
  logic [5:0]                 dbf_luma_col;
  logic [1:0]                 dbf_luma_quad;
  logic                       dbf_luma_ctu128;
  logic                       dbf_luma_tile_top;
  logic                       dbf_chroma_valid;
  logic                       dbf_chroma_ready = 1'b0;
  logic [CHROMA_BITS-1:0]     dbf_chroma_data;
  logic [3:0]                 dbf_chroma_qx;
  logic [3:0]                 dbf_chroma_qy;
  logic [1:0]                 dbf_chroma_tag;
  logic                       dbf_chroma_first;
  logic                       dbf_chroma_last;
  logic                       hsel = 1'b0;
  logic [11:0]                haddr = '0;
  logic [1:0]                 htrans = '0;
  logic                       hwrite = 1'b0;
  logic [2:0]                 hsize = 3'd2;
  logic [2:0]                 hburst = '0;
  logic [3:0]                 hprot = 4'b0011;
  logic                       hmastlock = 1'b0;
  logic                       hready;
  logic [31:0]                hwdata = '0;
  logic                       hreadyout;
  logic                       hresp;
  logic [31:0]                hrdata;
  logic                       irq;
  logic                       scan_en = 1'b0;
  logic                       test_mode = 1'b0;
  logic [7:0]                 scan_in = '0;
  logic [7:0]                 scan_out;

  // Single subordinate on the bus, so its own hreadyout closes the loop.
  // With fabric_hready set, hready comes from the subordinate that owns the data phase, and from a
  // default subordinate (always ready) when that is not this block.
  bit   fabric_hready = 1'b0;
  logic fabric_owner = 1'b0;              // this block owns the data phase

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      fabric_owner <= 1'b0;
    end else if (hready) begin
      fabric_owner <= hsel;
    end
  end

  assign hready = fabric_hready && !fabric_owner ? 1'b1 : hreadyout;

  // DESIGN UNDER TEST
  cclm_sync dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .rec_luma_valid     (rec_luma_valid),
    .rec_luma_ready     (rec_luma_ready),
    .rec_luma_data      (rec_luma_data),
    .rec_luma_x         (rec_luma_x),
    .rec_luma_y         (rec_luma_y),
    .rec_luma_first     (rec_luma_first),
    .rec_luma_tag       (rec_luma_tag),
    .rec_luma_col       (rec_luma_col),
    .rec_luma_quad      (rec_luma_quad),
    .rec_luma_ctu128    (rec_luma_ctu128),
    .rec_luma_tile_top  (rec_luma_tile_top),
    .rec_cdesc_valid    (rec_cdesc_valid),
    .rec_cdesc_ready    (rec_cdesc_ready),
    .rec_cdesc_tag      (rec_cdesc_tag),
    .rec_cdesc_x        (rec_cdesc_x),
    .rec_cdesc_y        (rec_cdesc_y),
    .rec_cdesc_w        (rec_cdesc_w),
    .rec_cdesc_h        (rec_cdesc_h),
    .rec_cdesc_mode     (rec_cdesc_mode),
    .rec_cdesc_avail_t  (rec_cdesc_avail_t),
    .rec_cdesc_avail_l  (rec_cdesc_avail_l),
    .rec_cdesc_avail_tr (rec_cdesc_avail_tr),
    .rec_cdesc_avail_bl (rec_cdesc_avail_bl),
    .rec_cdesc_last     (rec_cdesc_last),
    .rec_cdata_valid    (rec_cdata_valid),
    .rec_cdata_ready    (rec_cdata_ready),
    .rec_cdata_data     (rec_cdata_data),
    .dbf_luma_valid     (dbf_luma_valid),
    .dbf_luma_ready     (dbf_luma_ready),
    .dbf_luma_data      (dbf_luma_data),
    .dbf_luma_x         (dbf_luma_x),
    .dbf_luma_y         (dbf_luma_y),
    .dbf_luma_first     (dbf_luma_first),
    .dbf_luma_tag       (dbf_luma_tag),
    .dbf_luma_col       (dbf_luma_col),
    .dbf_luma_quad      (dbf_luma_quad),
    .dbf_luma_ctu128    (dbf_luma_ctu128),
    .dbf_luma_tile_top  (dbf_luma_tile_top),
    .dbf_chroma_valid   (dbf_chroma_valid),
    .dbf_chroma_ready   (dbf_chroma_ready),
    .dbf_chroma_data    (dbf_chroma_data),
    .dbf_chroma_qx      (dbf_chroma_qx),
    .dbf_chroma_qy      (dbf_chroma_qy),
    .dbf_chroma_tag     (dbf_chroma_tag),
    .dbf_chroma_first   (dbf_chroma_first),
    .dbf_chroma_last    (dbf_chroma_last),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hburst             (hburst),
    .hprot              (hprot),
    .hmastlock          (hmastlock),
    .hready             (hready),
    .hwdata             (hwdata),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .irq                (irq),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // RECORDS
  typedef struct packed {
    logic [1:0]   tag;
    logic         first;
    logic [3:0]   x;
    logic [3:0]   y;
    logic [5:0]   col;
    logic [1:0]   quad;
    logic         ctu128;
    logic         tile_top;
    logic [159:0] data;
  } luma_beat_t;

  typedef struct packed {
    logic [1:0]  tag;
    logic [3:0]  qx;
    logic [3:0]  qy;
    logic        first;
    logic        last;
    logic [79:0] data;
  } chroma_beat_t;

  typedef struct {
    luma_beat_t beat;
    int         region;
  } luma_entry_t;

  typedef struct {
    cdesc_t desc;
    int     region;
  } desc_entry_t;

  // STREAMS
  luma_beat_t   luma_expect[$];
  longint       desc_time[$];        // acceptance cycle by descriptor index
  longint       desc_offered[int];   // cycle of the first offer by descriptor index
  bit           desc_room_at_offer[int];

  int luma_next = 0;
  int desc_next = 0;
  int desc_driven = -1;              // descriptor whose fields are on rec_cdesc, -1 for none
  int desc_waiting = -1;             // last descriptor accepted before its region started, -1 for none
  int cdata_next = 0;
  int chroma_next = 0;
  int block_next = 0;                // next block to start east
  int blocks_done = 0;               // blocks whose last beat left east
  bit luma_offer = 1'b0;
  bit desc_offer = 1'b0;
  bit cdata_offer = 1'b0;

  // Region bookkeeping is by region index over the whole run, not by tag.
  int regions_done = 0;
  int regions_at_reset = 0;          // regions_done at the last core reset
  longint region_started[int];       // first offer of its first luma block since the core left reset
  longint core_start = 0;            // cycle R, the first after the last core reset
  longint luma_time[int];            // acceptance cycle by region*256 + y*16 + x
  longint luma_region_end[int];
  longint luma_region_first[int];    // acceptance cycle of the first luma block
  int     flush_region = 0;          // first region streamed after the last core reset
  longint chroma_region_end[int];

  // KNOBS
  int  luma_gap = 0;                 // percent of cycles without a new offer
  int  desc_gap = 0;
  int  cdata_gap = 0;
  int  luma_ready_rate = 100;        // percent of cycles with ready high
  int  chroma_ready_rate = 100;
  int  luma_stall = 0;
  int  chroma_stall = 0;
  int  luma_hold = NEVER;            // no offer from this region on
  int  desc_hold = NEVER;
  int  luma_limit = NEVER;           // no offer from this luma block index on
  int  desc_limit = NEVER;           // no offer from this descriptor index on
  int  luma_burst = 0;               // blocks per burst in trickle mode, 0 off
  int  luma_pause = 0;               // cycles left in the current pause
  int  luma_burst_left = 0;
  int  grain_pause = 0;              // cycles before the last block of each grain, 0 off
  int  grain_paused = -1;            // luma block index that has had its pause
  int  east_gate = NEVER;            // east chroma beat held back until east_release
  longint east_release = 0;
  bit  serial_desc = 1'b0;           // a descriptor only with no block in flight
  int  watchdog_cycles = 5000;

  // UPSTREAM ENGINES
  bit  desc_after_ready = 1'b0;      // valid raised only after ready is seen with valid low, fields kept while idle
  bit  luma_after_desc = 1'b0;       // a region's later luma blocks wait for its first descriptor
  bit  start_together = 1'b0;        // a region's first luma block and first descriptor offered in one cycle
  int  first_after_second = NEVER;   // this region's first luma block waits for its second descriptor

  // FIGURES
  longint cycle = 0;
  longint last_progress = 0;
  int     latency_max = -1;
  int     latency_blocks = 0;
  int     luma_beats_checked = 0;
  int     chroma_beats_checked = 0;

  // CHECK REPORTING
  int    errors = 0;
  string first_error = "";
  string test_name = "workload";
  int    seed = 1;

  task automatic error(input string message);
    errors++;
    if (errors == 1) begin
      first_error = message;
    end
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
    if (errors >= 20) begin
      $display("BENCH FAIL %s (and %0d more errors)", first_error, errors - 1);
      $finish;
    end
  endtask

  task automatic fatal(input string message);
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    $display("BENCH FAIL %s", message);
    $finish;
  endtask

  // STIMULUS STORE
  // A class keeps the loaders out of line: Verilator inlines module tasks at every call.
  class stimulus;
    luma_entry_t  luma_list[$];
    desc_entry_t  desc_list[$];
    logic [87:0]  cdata_list[$];
    chroma_beat_t chroma_list[$];
    int           regions_loaded = 0;
    int           desc_regions_loaded = 0;
    int           tag_origin = 0;       // region index of tag 0
    int           load_first_region = 0;
    int           load_regions = 0;

    function void fail(input string message);
      $display("ERROR: %s", message);
      $display("BENCH FAIL %s", message);
      $finish;
    endfunction

    // RANDOM NUMBERS
    logic [31:0] random_state = 32'h1234_5678;

    function logic [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(input int limit);
      return int'(random_word() % limit);
    endfunction

    function bit chance(input int percent);
      return random_below(100) < percent;
    endfunction

    // PORT BEATS
    // Case files hold the Cb and Cr quads of a position together. At 4 lanes each position takes
    // two beats, Cb then Cr, and the block's first and last flags go on its first and last beat.
    function void push_cdata(input logic [87:0] cdata);
      if (QUADS_PER_BEAT == 2) begin
        cdata_list.push_back(cdata);
      end else begin
        cdata_list.push_back({44'd0, cdata[43:0]});
        cdata_list.push_back({44'd0, cdata[87:44]});
      end
    endfunction

    function void push_chroma(input chroma_beat_t position);
      chroma_beat_t beat;
      if (QUADS_PER_BEAT == 2) begin
        chroma_list.push_back(position);
      end else begin
        beat = position;
        beat.last = 1'b0;
        beat.data = {40'd0, position.data[39:0]};
        chroma_list.push_back(beat);
        beat = position;
        beat.first = 1'b0;
        beat.data = {40'd0, position.data[79:40]};
        chroma_list.push_back(beat);
      end
    endfunction

    // CASE FILES
    function void load_case(input string name);
      int          fd;
      string       line;
      int          fields;
      int          tag, first, x, y, col, quad, ctu128, tile_top;
      int          w, h, mode, avail_t, avail_l, avail_tr, avail_bl, last;
      int          qx, qy;
      logic [159:0] luma_data;
      logic [87:0]  cdata;
      logic [79:0]  chroma_data;
      int          tag_shift;
      int          blocks_in;
      int          blocks_out;
      luma_entry_t luma;
      desc_entry_t desc;
      chroma_beat_t beat;

      tag_shift = (regions_loaded - tag_origin) & 3;
      load_first_region = regions_loaded;
      blocks_in = 0;
      blocks_out = 0;
      fd = $fopen({"tests/cases/", name, ".stim"}, "r");
      if (fd == 0) begin
        fail($sformatf("case file tests/cases/%s.stim is missing", name));
      end
      while ($fgets(line, fd) != 0) begin
        if (line.len() < 2) begin
          continue;
        end
        if (line.getc(0) == "L") begin
          fields = $sscanf(line, "L %d %d %d %d %d %d %d %d %h", tag, first, x, y, col, quad, ctu128, tile_top, luma_data);
          if (fields != 9) begin
            fail($sformatf("%s.stim: bad luma record: %s", name, line));
          end
          if (first != 0) begin
            regions_loaded++;
          end
          luma.beat.tag = 2'((tag + tag_shift) & 3);
          luma.beat.first = first[0];
          luma.beat.x = x[3:0];
          luma.beat.y = y[3:0];
          luma.beat.col = col[5:0];
          luma.beat.quad = quad[1:0];
          luma.beat.ctu128 = ctu128[0];
          luma.beat.tile_top = tile_top[0];
          luma.beat.data = luma_data;
          luma.region = regions_loaded - 1;
          luma_list.push_back(luma);
        end else if (line.getc(0) == "D") begin
          fields = $sscanf(line, "D %d %d %d %d %d %d %d %d %d %d %d", tag, x, y, w, h, mode, avail_t, avail_l, avail_tr,
                           avail_bl, last);
          if (fields != 11) begin
            fail($sformatf("%s.stim: bad descriptor record: %s", name, line));
          end
          desc.desc.tag = 2'((tag + tag_shift) & 3);
          desc.desc.x = x[2:0];
          desc.desc.y = y[2:0];
          desc.desc.w = w[1:0];
          desc.desc.h = h[1:0];
          desc.desc.mode = mode[1:0];
          desc.desc.avail_t = avail_t[0];
          desc.desc.avail_l = avail_l[0];
          desc.desc.avail_tr = avail_tr[3:0];
          desc.desc.avail_bl = avail_bl[3:0];
          desc.desc.last = last[0];
          desc.region = desc_regions_loaded;
          if (last != 0) begin
            desc_regions_loaded++;
          end
          desc_list.push_back(desc);
          blocks_in++;
        end else if (line.getc(0) == "C") begin
          fields = $sscanf(line, "C %h", cdata);
          if (fields != 1) begin
            fail($sformatf("%s.stim: bad chroma data record: %s", name, line));
          end
          push_cdata(cdata);
        end
      end
      $fclose(fd);

      fd = $fopen({"tests/cases/", name, ".exp"}, "r");
      if (fd == 0) begin
        fail($sformatf("case file tests/cases/%s.exp is missing", name));
      end
      while ($fgets(line, fd) != 0) begin
        if (line.len() < 2 || line.getc(0) != "E") begin
          continue;
        end
        fields = $sscanf(line, "E %d %d %d %d %d %h", tag, qx, qy, first, last, chroma_data);
        if (fields != 6) begin
          fail($sformatf("%s.exp: bad chroma record: %s", name, line));
        end
        beat.tag = 2'((tag + tag_shift) & 3);
        beat.qx = qx[3:0];
        beat.qy = qy[3:0];
        beat.first = first[0];
        beat.last = last[0];
        beat.data = chroma_data;
        push_chroma(beat);
        blocks_out += first;
      end
      $fclose(fd);

      load_regions = regions_loaded - load_first_region;
      if (desc_regions_loaded != regions_loaded || blocks_in != blocks_out || load_regions == 0) begin
        fail($sformatf("%s: %0d luma regions, %0d descriptor regions, %0d descriptors, %0d expected blocks", name,
                        load_regions, desc_regions_loaded - load_first_region, blocks_in, blocks_out));
      end
      if (cdata_list.size() != chroma_list.size()) begin
        fail($sformatf("%s: %0d chroma data beats against %0d expected beats", name, cdata_list.size(),
                        chroma_list.size()));
      end
      $display("case %s: %0d regions, %0d descriptors, %0d luma blocks and %0d chroma beats in all", name, load_regions,
               blocks_in, luma_list.size(), chroma_list.size());
    endfunction

    // SYNTHETIC REGIONS
    // Regions of pass-through blocks need no model: the bench predicts them itself.
    int order_qx[$];
    int order_qy[$];

    function void travel_order(input int x, input int y, input int w, input int h);
      int qx0, qy0, width, height;
      qx0 = 2 * x;
      qy0 = 2 * y;
      width = 2 << w;
      height = 2 << h;
      order_qx.delete();
      order_qy.delete();
      for (int i = 0; i < width; i++) begin
        order_qx.push_back(qx0 + i);
        order_qy.push_back(qy0 + height - 1);
      end
      for (int j = height - 2; j >= 0; j--) begin
        order_qx.push_back(qx0 + width - 1);
        order_qy.push_back(qy0 + j);
      end
      for (int j = 0; j < height - 1; j++) begin
        for (int i = 0; i < width - 1; i++) begin
          order_qx.push_back(qx0 + i);
          order_qy.push_back(qy0 + j);
        end
      end
    endfunction

    function void add_passthrough_block(input int region, input logic [1:0] tag, input int x, input int y, input int w,
                                         input int h, input bit last);
      desc_entry_t  desc;
      chroma_beat_t beat;
      logic [87:0]  cdata;
      logic [9:0]   sample;

      desc.desc = '0;
      desc.desc.tag = tag;
      desc.desc.x = x[2:0];
      desc.desc.y = y[2:0];
      desc.desc.w = w[1:0];
      desc.desc.h = h[1:0];
      desc.desc.mode = MODE_OTHER;
      desc.desc.last = last;
      desc.region = region;
      desc_list.push_back(desc);

      travel_order(x, y, w, h);
      for (int i = 0; i < order_qx.size(); i++) begin
        cdata = '0;
        beat.data = '0;
        for (int s = 0; s < 8; s++) begin
          sample = 10'(random_word());
          cdata[11*s +: 11] = {1'b0, sample};
          beat.data[10*s +: 10] = sample;
        end
        beat.tag = tag;
        beat.qx = order_qx[i][3:0];
        beat.qy = order_qy[i][3:0];
        beat.first = (i == 0);
        beat.last = (i == order_qx.size() - 1);
        push_cdata(cdata);
        push_chroma(beat);
      end
    endfunction

    // Layouts: 0 one 32x32 block, 1 four 16x16, 2 sixty-four 4x4, 3 mixed sizes.
    function void add_synthetic_region(input int col, input bit tile_top, input int layout);
      luma_entry_t luma;
      int          region;
      logic [1:0]  tag;

      region = regions_loaded;
      tag = 2'((region - tag_origin) & 3);
      for (int i = 0; i < 256; i++) begin
        luma.beat.tag = tag;
        luma.beat.first = (i == 0);
        luma.beat.x = {i[6], i[4], i[2], i[0]};
        luma.beat.y = {i[7], i[5], i[3], i[1]};
        luma.beat.col = col[5:0];
        luma.beat.quad = 2'd0;
        luma.beat.ctu128 = 1'b0;
        luma.beat.tile_top = tile_top;
        for (int s = 0; s < 16; s++) begin
          luma.beat.data[10*s +: 10] = 10'(random_word());
        end
        luma.region = region;
        luma_list.push_back(luma);
      end
      regions_loaded++;

      case (layout)
        0: begin
          add_passthrough_block(region, tag, 0, 0, 3, 3, 1'b1);
        end
        1: begin
          for (int i = 0; i < 4; i++) begin
            add_passthrough_block(region, tag, 4 * (i % 2), 4 * (i / 2), 2, 2, i == 3);
          end
        end
        2: begin
          for (int i = 0; i < 64; i++) begin
            add_passthrough_block(region, tag, {i[4], i[2], i[0]}, {i[5], i[3], i[1]}, 0, 0, i == 63);
          end
        end
        default: begin
          add_passthrough_block(region, tag, 0, 0, 2, 2, 1'b0);
          for (int i = 0; i < 4; i++) begin
            add_passthrough_block(region, tag, 4 + 2 * (i % 2), 2 * (i / 2), 1, 1, 1'b0);
          end
          add_passthrough_block(region, tag, 0, 4, 2, 1, 1'b0);
          add_passthrough_block(region, tag, 0, 6, 2, 1, 1'b0);
          for (int i = 0; i < 16; i++) begin
            add_passthrough_block(region, tag, 4 + {i[2], i[0]}, 4 + {i[3], i[1]}, 0, 0, i == 15);
          end
        end
      endcase
      desc_regions_loaded++;
    endfunction

    // A tile of 64x64 CTUs, `width` regions wide, of pass-through blocks.
    function void add_synthetic_tile(input int width, input int rows, input int layout_base);
      load_first_region = regions_loaded;
      for (int row = 0; row < rows; row++) begin
        for (int col = 0; col < width; col++) begin
          add_synthetic_region(col, row == 0, (layout_base + row * width + col) % 4);
        end
      end
      load_regions = regions_loaded - load_first_region;
    endfunction
  endclass

  stimulus stim = new;

  // PORT ENGINE
  int           reset_edges = 0;
  bit           port_quiet = 1'b0;   // the cycle lies in a core reset or the two edges after it
  bit           luma_out_waiting = 1'b0;
  luma_beat_t   luma_out_held;
  bit           chroma_out_waiting = 1'b0;
  chroma_beat_t chroma_out_held;

  function automatic luma_beat_t luma_out_now();
    luma_beat_t beat;
    beat.tag = dbf_luma_tag;
    beat.first = dbf_luma_first;
    beat.x = dbf_luma_x;
    beat.y = dbf_luma_y;
    beat.col = dbf_luma_col;
    beat.quad = dbf_luma_quad;
    beat.ctu128 = dbf_luma_ctu128;
    beat.tile_top = dbf_luma_tile_top;
    beat.data = dbf_luma_data;
    return beat;
  endfunction

  function automatic chroma_beat_t chroma_out_now();
    chroma_beat_t beat;
    beat.tag = dbf_chroma_tag;
    beat.qx = dbf_chroma_qx;
    beat.qy = dbf_chroma_qy;
    beat.first = dbf_chroma_first;
    beat.last = dbf_chroma_last;
    beat.data = 80'(dbf_chroma_data);
    return beat;
  endfunction

  function automatic string luma_text(input luma_beat_t beat);
    return $sformatf("tag %0d first %0d x %0d y %0d col %0d quad %0d ctu128 %0d tile_top %0d data %h", beat.tag,
                     beat.first, beat.x, beat.y, beat.col, beat.quad, beat.ctu128, beat.tile_top, beat.data);
  endfunction

  function automatic string chroma_text(input chroma_beat_t beat);
    return $sformatf("tag %0d qx %0d qy %0d first %0d last %0d data %h", beat.tag, beat.qx, beat.qy, beat.first,
                     beat.last, beat.data);
  endfunction

  function automatic string desc_text(input int index);
    cdesc_t d;
    d = stim.desc_list[index].desc;
    return $sformatf("block %0d (region %0d tag %0d x %0d y %0d w %0d h %0d mode %0d last %0d)", index,
                     stim.desc_list[index].region, d.tag, d.x, d.y, d.w, d.h, d.mode, d.last);
  endfunction

  // A core reset ends every region, and an offer before cycle R starts none.
  task automatic check_reset_quiet();
    if (!rst_n) begin
      reset_edges = 2;
      core_start = NEVER;
      region_started.delete();
      desc_waiting = -1;
    end
    port_quiet = !rst_n || reset_edges > 0;
    if (port_quiet) begin
      if (rec_luma_ready || rec_cdesc_ready || rec_cdata_ready || dbf_luma_valid || dbf_chroma_valid) begin
        error($sformatf("port active in core reset or within two edges after it: ready %b%b%b valid %b%b",
                        rec_luma_ready, rec_cdesc_ready, rec_cdata_ready, dbf_luma_valid, dbf_chroma_valid));
      end
      if (rst_n) begin
        reset_edges--;
        if (reset_edges == 0) begin
          core_start = cycle + 1;
        end
      end
    end
  endtask

  task automatic sample_inputs();
    luma_entry_t luma;
    int          key;
    int          region;
    bit          waiting;

    // first offer out of core reset starts a region, accepted or not
    if (rec_luma_valid && rec_luma_first && cycle >= core_start) begin
      if (!region_started.exists(stim.luma_list[luma_next].region)) begin
        region_started[stim.luma_list[luma_next].region] = cycle;
      end
    end

    if (rec_luma_valid && rec_luma_ready) begin
      luma = stim.luma_list[luma_next];
      key = luma.region * 256 + int'(luma.beat.y) * 16 + int'(luma.beat.x);
      if (luma.beat.first) begin
        luma_region_first[luma.region] = cycle;
        if (luma.region - 2 >= flush_region && (!chroma_region_end.exists(luma.region - 2) ||
                                                chroma_region_end[luma.region - 2] >= cycle)) begin
          error($sformatf("first luma block of region %0d accepted while region %0d still holds its slot",
                          luma.region, luma.region - 2));
        end
      end
      luma_time[key] = cycle;
      luma_region_end[luma.region] = cycle;
      luma_expect.push_back(luma.beat);
      luma_next++;
      luma_offer = 1'b0;
      if (luma_burst > 0) begin
        luma_burst_left--;
        if (luma_burst_left <= 0) begin
          luma_burst_left = 1 + stim.random_below(luma_burst);
          luma_pause = stim.random_below(60);
        end
      end
      last_progress = cycle;
    end

    // The descriptor ready is room in the port register, out of core reset, whatever is offered. A
    // descriptor taken before its region started leaves no room until the cycle after the first
    // offer of that region's first luma block. Otherwise room is lost only behind a full queue,
    // which needs nine descriptors accepted and not yet out east.
    if (!port_quiet) begin
      waiting = 1'b0;
      if (desc_waiting >= 0) begin
        region = stim.desc_list[desc_waiting].region;
        waiting = !region_started.exists(region) || region_started[region] >= cycle;
      end
      if (waiting && rec_cdesc_ready) begin
        error($sformatf("rec_cdesc_ready high in cycle %0d while %s waits for its region", cycle,
                        desc_text(desc_waiting)));
      end else if (!waiting && !rec_cdesc_ready && desc_next - blocks_done < 9) begin
        error($sformatf("rec_cdesc_ready low in cycle %0d with no descriptor waiting and %0d in flight", cycle,
                        desc_next - blocks_done));
      end
    end

    if (rec_cdesc_valid && !desc_offered.exists(desc_next)) begin
      desc_offered[desc_next] = cycle;
      desc_room_at_offer[desc_next] = !waiting && desc_next - blocks_done < 9;
    end

    if (rec_cdesc_valid && rec_cdesc_ready) begin
      region = stim.desc_list[desc_next].region;
      if (!region_started.exists(region) || region_started[region] > cycle) begin
        desc_waiting = desc_next;
      end
      desc_time.push_back(cycle);
      desc_next++;
      desc_offer = 1'b0;
      last_progress = cycle;
    end

    if (rec_cdata_valid && rec_cdata_ready) begin
      cdata_next++;
      cdata_offer = 1'b0;
      last_progress = cycle;
    end
  endtask

  // Grains that a CCLM block waits for: [x-1, x+2w) by [y-1, y+2h) in grain units, inside its region.
  function automatic bit mask_luma_done(input int index);
    cdesc_t d;
    int     key;
    d = stim.desc_list[index].desc;
    if (d.mode == MODE_OTHER) begin
      return 1'b1;
    end
    for (int gy = int'(d.y) - 1; gy < int'(d.y) + (2 << d.h); gy++) begin
      for (int gx = int'(d.x) - 1; gx < int'(d.x) + (2 << d.w); gx++) begin
        if (gx >= 0 && gx < 8 && gy >= 0 && gy < 8) begin
          for (int j = 0; j < 4; j++) begin
            key = stim.desc_list[index].region * 256 + (2 * gy + j / 2) * 16 + 2 * gx + j % 2;
            if (!luma_time.exists(key)) begin
              return 1'b0;
            end
          end
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic check_block_start();
    cdesc_t d;
    int     region, width, height, key, latency;
    int     x_low, x_high, y_low, y_high;
    longint start, luma_last;

    if (block_next >= desc_next) begin
      error($sformatf("a chroma block left east before its descriptor was accepted: %s", desc_text(block_next)));
      return;
    end
    d = stim.desc_list[block_next].desc;
    region = stim.desc_list[block_next].region;
    if (!luma_region_first.exists(region) || luma_region_first[region] >= cycle) begin
      error($sformatf("%s left east before its region took a slot", desc_text(block_next)));
    end
    if (d.mode == MODE_OTHER) begin
      return;
    end

    // every grain of the mask done first
    width = 1 << d.w;
    height = 1 << d.h;
    x_low = (d.x == 0) ? 0 : int'(d.x) - 1;
    y_low = (d.y == 0) ? 0 : int'(d.y) - 1;
    x_high = int'(d.x) + 2 * width - 1;
    y_high = int'(d.y) + 2 * height - 1;
    if (x_high > 7) begin
      x_high = 7;
    end
    if (y_high > 7) begin
      y_high = 7;
    end
    luma_last = 0;
    for (int gy = y_low; gy <= y_high; gy++) begin
      for (int gx = x_low; gx <= x_high; gx++) begin
        for (int j = 0; j < 2; j++) begin
          for (int i = 0; i < 2; i++) begin
            key = region * 256 + (2 * gy + j) * 16 + 2 * gx + i;
            if (!luma_time.exists(key) || luma_time[key] + 2 >= cycle) begin
              error($sformatf("CCLM %s left east before luma block x %0d y %0d of its mask was accepted",
                              desc_text(block_next), 2 * gx + i, 2 * gy + j));
              return;
            end
            if (gx >= int'(d.x) && gx < int'(d.x) + width && gy >= int'(d.y) && gy < int'(d.y) + height) begin
              if (luma_time[key] > luma_last) begin
                luma_last = luma_time[key];
              end
            end
          end
        end
      end
    end

    start = desc_time[block_next];
    if (luma_last > start) begin
      start = luma_last;
    end
    latency = int'(cycle - start);
    latency_blocks++;
    if (latency > latency_max) begin
      latency_max = latency;
    end
    if (serial_desc) begin
      $display("latency %0d cycles: %s", latency, desc_text(block_next));
    end
  endtask

  task automatic sample_outputs();
    luma_beat_t   luma_beat;
    chroma_beat_t chroma_beat;
    chroma_beat_t expect_beat;
    bit           transfer;

    // east luma
    luma_beat = luma_out_now();
    if (luma_out_waiting && reset_edges == 0) begin
      if (!dbf_luma_valid || luma_beat != luma_out_held) begin
        error($sformatf("dbf_luma dropped or changed before its transfer: held %s, now valid %0d %s",
                        luma_text(luma_out_held), dbf_luma_valid, luma_text(luma_beat)));
      end
    end
    transfer = dbf_luma_valid && dbf_luma_ready;
    luma_out_waiting = dbf_luma_valid && !dbf_luma_ready;
    luma_out_held = luma_beat;
    if (transfer) begin
      last_progress = cycle;
      if (luma_expect.size() == 0) begin
        error($sformatf("unexpected dbf_luma beat %s", luma_text(luma_beat)));
      end else begin
        if (luma_beat != luma_expect[0]) begin
          error($sformatf("dbf_luma beat %0d: got %s, expected %s", luma_beats_checked, luma_text(luma_beat),
                          luma_text(luma_expect[0])));
        end
        void'(luma_expect.pop_front());
        luma_beats_checked++;
      end
    end

    // east chroma
    chroma_beat = chroma_out_now();
    if (chroma_out_waiting && reset_edges == 0) begin
      if (!dbf_chroma_valid || chroma_beat != chroma_out_held) begin
        error($sformatf("dbf_chroma dropped or changed before its transfer: held %s, now valid %0d %s",
                        chroma_text(chroma_out_held), dbf_chroma_valid, chroma_text(chroma_beat)));
      end
    end
    transfer = dbf_chroma_valid && dbf_chroma_ready;
    chroma_out_waiting = dbf_chroma_valid && !dbf_chroma_ready;
    chroma_out_held = chroma_beat;
    if (transfer) begin
      last_progress = cycle;
      if (chroma_next >= stim.chroma_list.size()) begin
        error($sformatf("unexpected dbf_chroma beat %s", chroma_text(chroma_beat)));
      end else begin
        expect_beat = stim.chroma_list[chroma_next];
        if (chroma_beat != expect_beat) begin
          error($sformatf("dbf_chroma beat %0d of %s: got %s, expected %s", chroma_next, desc_text(block_next),
                          chroma_text(chroma_beat), chroma_text(expect_beat)));
        end
        if (expect_beat.first) begin
          check_block_start();
        end
        if (expect_beat.last) begin
          if (stim.desc_list[block_next].desc.last) begin
            chroma_region_end[stim.desc_list[block_next].region] = cycle;
            regions_done++;
          end
          block_next++;
          blocks_done++;
        end
        chroma_next++;
        chroma_beats_checked++;
      end
    end
  endtask

  // ENGINE RULES
  // Descriptors are taken in order, so a region has had its first few taken once the descriptor
  // that many places before the next one belongs to it or to a later region.
  function automatic bit descriptors_taken(input int region, input int count);
    return desc_next >= count && stim.desc_list[desc_next - count].region >= region;
  endfunction

  function automatic bit first_descriptor(input int index);
    return index == 0 || stim.desc_list[index - 1].region != stim.desc_list[index].region;
  endfunction

  function automatic bit luma_engine_ready();
    int region;
    region = stim.luma_list[luma_next].region;
    if (!stim.luma_list[luma_next].beat.first) begin
      return !luma_after_desc || descriptors_taken(region, 1);
    end
    if (region == first_after_second) begin
      return descriptors_taken(region, 2);
    end
    if (start_together) begin
      return !desc_offer && desc_next < stim.desc_list.size() && stim.desc_list[desc_next].region == region &&
             stim.desc_list[desc_next].region < desc_hold && desc_next < desc_limit;
    end
    return 1'b1;
  endfunction

  function automatic bit desc_engine_ready();
    int region;
    region = stim.desc_list[desc_next].region;
    if (desc_after_ready && !(rec_cdesc_ready && !rec_cdesc_valid)) begin
      return 1'b0;
    end
    if (start_together && first_descriptor(desc_next)) begin
      return region_started.exists(region) ||
             luma_offer && luma_next < stim.luma_list.size() && stim.luma_list[luma_next].region == region;
    end
    if (start_together) begin
      return luma_region_first.exists(region);
    end
    return 1'b1;
  endfunction

  task automatic drive_inputs();
    luma_beat_t beat;
    cdesc_t     d;

    if (grain_pause > 0 && !luma_offer && luma_next < stim.luma_list.size() && grain_paused != luma_next &&
        stim.luma_list[luma_next].beat.x[0] && stim.luma_list[luma_next].beat.y[0]) begin
      grain_paused = luma_next;
      luma_pause = grain_pause;
    end
    if (luma_pause > 0) begin
      luma_pause--;
    end else if (!luma_offer && luma_next < stim.luma_list.size() && luma_next < luma_limit &&
                 stim.luma_list[luma_next].region < luma_hold && luma_engine_ready() && !stim.chance(luma_gap)) begin
      luma_offer = 1'b1;
    end
    beat = stim.luma_list.size() > luma_next ? stim.luma_list[luma_next].beat : '0;
    rec_luma_valid <= luma_offer;
    rec_luma_data <= luma_offer ? beat.data : '0;
    rec_luma_x <= beat.x;
    rec_luma_y <= beat.y;
    rec_luma_first <= luma_offer && beat.first;
    rec_luma_tag <= beat.tag;
    rec_luma_col <= beat.col;
    rec_luma_quad <= beat.quad;
    rec_luma_ctu128 <= beat.ctu128;
    rec_luma_tile_top <= beat.tile_top;

    if (!desc_offer && desc_next < stim.desc_list.size() && stim.desc_list[desc_next].region < desc_hold &&
        desc_next < desc_limit &&
        (!serial_desc || blocks_done == desc_next && mask_luma_done(desc_next)) && desc_engine_ready() &&
        !stim.chance(desc_gap)) begin
      desc_offer = 1'b1;
    end
    d = stim.desc_list.size() > desc_next ? stim.desc_list[desc_next].desc : '0;
    desc_driven = stim.desc_list.size() > desc_next ? desc_next : -1;
    rec_cdesc_valid <= desc_offer;

    // An idle engine that waits for ready leaves the last descriptor's fields on the port.
    if (desc_offer || !desc_after_ready) begin
      rec_cdesc_tag <= d.tag;
      rec_cdesc_x <= d.x;
      rec_cdesc_y <= d.y;
      rec_cdesc_w <= d.w;
      rec_cdesc_h <= d.h;
      rec_cdesc_mode <= d.mode;
      rec_cdesc_avail_t <= d.avail_t;
      rec_cdesc_avail_l <= d.avail_l;
      rec_cdesc_avail_tr <= d.avail_tr;
      rec_cdesc_avail_bl <= d.avail_bl;
      rec_cdesc_last <= d.last;
    end

    if (!cdata_offer && cdata_next < stim.cdata_list.size() && !stim.chance(cdata_gap)) begin
      cdata_offer = 1'b1;
    end
    rec_cdata_valid <= cdata_offer;
    rec_cdata_data <= cdata_offer ? CDATA_BITS'(stim.cdata_list[cdata_next]) : '0;
  endtask

  // Ready patterns mix single-cycle gaps with occasional long stalls that fill the queues.
  task automatic drive_readies();
    if (luma_stall > 0) begin
      luma_stall--;
      dbf_luma_ready <= 1'b0;
    end else if (stim.chance(luma_ready_rate)) begin
      dbf_luma_ready <= 1'b1;
    end else begin
      dbf_luma_ready <= 1'b0;
      if (stim.chance(3)) begin
        luma_stall = 10 + stim.random_below(60);
      end
    end
    if (chroma_stall > 0) begin
      chroma_stall--;
      dbf_chroma_ready <= 1'b0;
    end else if (stim.chance(chroma_ready_rate)) begin
      dbf_chroma_ready <= 1'b1;
    end else begin
      dbf_chroma_ready <= 1'b0;
      if (stim.chance(3)) begin
        chroma_stall = 10 + stim.random_below(60);
      end
    end
    if (chroma_next == east_gate && cycle < east_release) begin
      dbf_chroma_ready <= 1'b0;
    end
  endtask

  function automatic bit streams_idle();
    return luma_next == stim.luma_list.size() && desc_next == stim.desc_list.size() && cdata_next == stim.cdata_list.size() &&
           chroma_next == stim.chroma_list.size() && luma_expect.size() == 0;
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    check_reset_quiet();
    sample_inputs();
    sample_outputs();
    if (!streams_idle() && cycle - last_progress > watchdog_cycles) begin
      fatal($sformatf("no transfer on any port for %0d cycles: luma %0d/%0d, descriptors %0d/%0d, data %0d/%0d, east chroma %0d/%0d, east luma %0d pending",
                      watchdog_cycles, luma_next, stim.luma_list.size(), desc_next, stim.desc_list.size(), cdata_next,
                      stim.cdata_list.size(), chroma_next, stim.chroma_list.size(), luma_expect.size()));
    end
    if (streams_idle()) begin
      last_progress = cycle;
    end
    drive_inputs();
    drive_readies();
  end

  // Drops every stream at a core reset: what was in flight is lost on both sides.
  task automatic flush_streams();
    luma_offer = 1'b0;
    desc_offer = 1'b0;
    cdata_offer = 1'b0;
    desc_waiting = -1;
    luma_next = stim.luma_list.size();
    desc_next = stim.desc_list.size();
    cdata_next = stim.cdata_list.size();
    chroma_next = stim.chroma_list.size();
    while (desc_time.size() < stim.desc_list.size()) begin
      desc_time.push_back(0);
    end
    block_next = stim.desc_list.size();
    blocks_done = stim.desc_list.size();
    luma_expect.delete();
    flush_region = stim.regions_loaded;
    luma_out_waiting = 1'b0;
    chroma_out_waiting = 1'b0;
    stim.tag_origin = stim.regions_loaded;
  endtask

  // WAITS
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic at_negedge();
    @(negedge clk);
  endtask

  task automatic wait_idle(input string what);
    longint start;
    start = cycle;
    while (!streams_idle()) begin
      @(posedge clk);
    end
    wait_cycles(40);
    if (!streams_idle()) begin
      error($sformatf("%s: output after the streams had drained", what));
    end
    $display("%s: drained after %0d cycles (%0d luma, %0d chroma beats checked)", what, cycle - start,
             luma_beats_checked, chroma_beats_checked);
  endtask

  task automatic set_backpressure(input int gap, input int luma_rate, input int chroma_rate);
    at_negedge();
    luma_gap = gap;
    desc_gap = gap;
    cdata_gap = gap;
    luma_ready_rate = luma_rate;
    chroma_ready_rate = chroma_rate;
    if (chroma_rate == 100) begin
      chroma_stall = 0;
    end
    if (luma_rate == 100) begin
      luma_stall = 0;
    end
  endtask

  // AHB-LITE MANAGER
  // Up to eight single transfers back to back, each address phase in the previous data phase.
  int          ahb_count = 0;
  bit          ahb_write[8];
  logic [11:0] ahb_address[8];
  logic [31:0] ahb_wdata[8];
  logic [2:0]  ahb_size[8];
  bit          ahb_select[8];
  logic [1:0]  ahb_trans[8];
  logic [31:0] ahb_rdata[8];
  int          ahb_waits[8];

  task automatic ahb_queue(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    ahb_write[ahb_count] = write;
    ahb_address[ahb_count] = address;
    ahb_wdata[ahb_count] = wdata;
    ahb_size[ahb_count] = 3'd2;
    ahb_select[ahb_count] = 1'b1;
    ahb_trans[ahb_count] = 2'b10;
    ahb_rdata[ahb_count] = '0;
    ahb_waits[ahb_count] = 0;
    ahb_count++;
  endtask

  task automatic ahb_address_phase(input int index);
    if (index < ahb_count) begin
      hsel = ahb_select[index];
      haddr = ahb_address[index];
      htrans = ahb_trans[index];
      hwrite = ahb_write[index];
      hsize = ahb_size[index];
    end else begin
      hsel = 1'b0;
      htrans = 2'b00;
      hwrite = 1'b0;
    end
  endtask

  // One process runs every transfer list, so that the tests only post requests.
  // It drives on the falling edge of hclk and samples on the rising edge, to avoid races with the subordinate.
  bit ahb_request = 1'b0;

  task automatic ahb_run();
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  initial begin
    int issued;
    int data_index;
    int waits;

    forever begin
      wait (ahb_request);
      issued = 0;
      data_index = -1;
      waits = 0;
      @(negedge hclk);
      ahb_address_phase(0);
      forever begin
        @(posedge hclk);
        if (hready) begin
          if (data_index >= 0) begin
            ahb_rdata[data_index] = hrdata;
            ahb_waits[data_index] = waits;
          end
          waits = 0;
          data_index = issued < ahb_count ? issued : -1;
          issued++;
          @(negedge hclk);
          if (data_index >= 0) begin
            hwdata = ahb_wdata[data_index];
          end
          ahb_address_phase(issued);
          if (data_index < 0) begin
            break;
          end
        end else begin
          waits++;
          if (waits > AHB_WAIT_LIMIT) begin
            fatal($sformatf("AHB transfer %0d of %0d held for %0d hclk cycles", data_index, ahb_count, waits));
          end
        end
      end
      ahb_count = 0;
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output int waits);
    ahb_queue(1'b0, address, '0);
    ahb_run();
    data = ahb_rdata[0];
    waits = ahb_waits[0];
  endtask

  task automatic ahb_write_word(input logic [11:0] address, input logic [31:0] data, output int waits);
    ahb_queue(1'b1, address, data);
    ahb_run();
    waits = ahb_waits[0];
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    int          waits;
    ahb_read(address, data, waits);
    if ((data & mask) != (value & mask)) begin
      error($sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value,
                      mask));
    end
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    int waits;
    ahb_write_word(address, data, waits);
  endtask

  task automatic read_status(output logic [31:0] data);
    int waits;
    ahb_read(ADDR_STATUS, data, waits);
  endtask

  // irq must reach the level within a bound and then hold it for a while
  task automatic expect_irq(input logic level, input string what);
    int count;
    count = 0;
    while (irq !== level) begin
      @(posedge hclk);
      count++;
      if (count > IRQ_DELAY_LIMIT) begin
        error($sformatf("%s: irq not %0d after %0d hclk cycles", what, level, count));
        return;
      end
    end
    repeat (IRQ_DELAY_LIMIT) begin
      @(posedge hclk);
      if (irq !== level) begin
        error($sformatf("%s: irq left %0d", what, level));
        return;
      end
    end
  endtask

  // AHB MONITOR
  int hreset_edges = 0;
  bit ahb_checks_on = 1'b0;
  bit irq_enabled = 1'b0;            // CONFIG[0] may be set in this test

  always @(posedge hclk) begin
    if (ahb_checks_on && hresp !== 1'b0) begin
      error("hresp is not OKAY");
    end
    if (ahb_checks_on && !ahb_request && hreadyout !== 1'b1) begin
      error("hreadyout low with no transfer on the bus");
    end
    if (ahb_checks_on && !irq_enabled && irq !== 1'b0) begin
      error("irq high while CONFIG[0] was never set");
    end
    if (!hresetn) begin
      hreset_edges++;
      if (hreset_edges >= 2 && (irq !== 1'b0 || hreadyout !== 1'b1)) begin
        error($sformatf("in AHB reset: irq %b hreadyout %b", irq, hreadyout));
      end
    end else begin
      hreset_edges = 0;
    end
  end

  // RESETS
  task automatic core_reset_pulse_start();
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    regions_at_reset = regions_done;
    #(0.05);
    if (rec_luma_ready || rec_cdesc_ready || rec_cdata_ready || dbf_luma_valid || dbf_chroma_valid) begin
      error($sformatf("ports still active just after rst_n fell: ready %b%b%b valid %b%b", rec_luma_ready,
                      rec_cdesc_ready, rec_cdata_ready, dbf_luma_valid, dbf_chroma_valid));
    end
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic power_on_reset();
    // falling edges so that the asynchronous resets act before the first clock edge
    #(0.1);
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_cycles(8);
    repeat (4) @(posedge hclk);
    #(0.2);
    hresetn = 1'b1;
    core_reset_release();
    wait_cycles(4);
    repeat (4) @(posedge hclk);
  endtask

  // FIGURES
  function automatic real region_rate(input longint ends[int], input int first, input int count, input int skip);
    return real'(ends[first + count - 1] - ends[first + skip]) / real'(count - 1 - skip);
  endfunction

  task automatic print_rates(input string luma_name, input string chroma_name, input int first, input int count);
    int skip;
    skip = count >= 4 ? 1 : 0;
    for (int r = first; r < first + count; r++) begin
      if (!luma_region_end.exists(r) || !chroma_region_end.exists(r)) begin
        error($sformatf("region %0d did not complete", r));
        return;
      end
    end
    if (count < 2) begin
      error("too few regions for a rate");
      return;
    end
    for (int r = first; r < first + count; r++) begin
      $display("region %0d: last luma block accepted in cycle %0d, last chroma beat east in cycle %0d", r - first,
               luma_region_end[r], chroma_region_end[r]);
    end
    if (luma_name != "") begin
      $display("FIGURE %s %0.2f", luma_name, region_rate(luma_region_end, first, count, skip));
    end
    $display("FIGURE %s %0.2f", chroma_name, region_rate(chroma_region_end, first, count, skip));
  endtask

  // TESTS
  task automatic test_stream(input string name);
    stim.load_case(name);
    wait_idle(name);
  endtask

  // A tile of 130 pass-through regions after the 128 regions of the edge case takes the freed count
  // past 255, and the final STATUS check sees it wrap.
  task automatic test_edges();
    stim.load_case("edges");
    wait_idle("edges");
    expect_read(ADDR_STATUS, 32'h0000_FF00, 32'((regions_done - regions_at_reset) & 255) << 8, "STATUS after edges");
    stim.add_synthetic_tile(13, 10, 0);
    wait_idle("freed count past 255");
  endtask

  // Blocks (2,0) and (3,0) of a region swap places, so (3,0) arrives before its left neighbor.
  // The intake assertion must stop the run, so reaching the end is a failure.
  task automatic test_order_violation();
    luma_entry_t swap;
    int          first;

    at_negedge();
    first = stim.luma_list.size();
    stim.add_synthetic_region(0, 1'b1, 0);
    swap = stim.luma_list[first + 4];
    stim.luma_list[first + 4] = stim.luma_list[first + 5];
    stim.luma_list[first + 5] = swap;
    wait_idle("luma blocks out of order");
    error("luma block (3,0) arrived before (2,0) and no assertion stopped the run");
  endtask

  // Tiles one and two CTUs wide put a region right under one that may still hold its slot.
  task automatic test_ctu64();
    test_stream("ctu64");
    stim.load_case("narrow64");
    stim.load_case("narrow128");
    wait_idle("narrow tiles");
    set_backpressure(0, 90, 30);
    stim.load_case("narrow64");
    stim.load_case("narrow128");
    wait_idle("narrow tiles with east backpressure");
    set_backpressure(0, 100, 100);
    case_ctu_size_change();
  endtask

  // Tiles of 64x64 and 128x128 CTUs follow each other without a core reset. At each change of CTU
  // size the descriptors of the old tile's last region are held until the new tile's first region
  // has all its luma in, so that region writes its right DS column while CCLM blocks down the
  // left edge of the last region are still to be predicted from the column store.
  task automatic case_ctu_size_change();
    int luma_first, first_region, regions;
    bit ctu128 [int];

    at_negedge();
    luma_first = stim.luma_list.size();
    first_region = stim.regions_loaded;
    stim.load_case("ctu_change");
    regions = stim.load_regions;
    for (int index = luma_first; index < stim.luma_list.size(); index++) begin
      if (stim.luma_list[index].beat.first) begin
        ctu128[stim.luma_list[index].region] = stim.luma_list[index].beat.ctu128;
      end
    end

    for (int region = first_region; region + 1 < first_region + regions; region++) begin
      if (ctu128[region] == ctu128[region + 1]) begin
        continue;
      end
      desc_hold = region;
      while (luma_next < stim.luma_list.size() && stim.luma_list[luma_next].region <= region + 1) begin
        @(posedge clk);
      end
      at_negedge();
      desc_hold = NEVER;
    end
    wait_idle("CTU size changes between tiles");
  endtask

  // Rates run from the end of region 1 to the end of the last region, so the start-up is left out.
  task automatic test_workload();
    int first, count;
    stim.load_case("workload");
    first = stim.load_first_region;
    count = stim.load_regions;
    wait_idle("workload");
    print_rates("luma_cycles_per_region", "chroma_cycles_per_region", first, count);
    $display("FIGURE lanes %0d", LANES);
  endtask

  task automatic test_dep4x4();
    int first, count;
    stim.load_case("dep4x4");
    first = stim.load_first_region;
    count = stim.load_regions;
    wait_idle("dep4x4");
    print_rates("", "dep4x4_cycles_per_region", first, count);
  endtask

  // Each descriptor waits until no block is in flight and the luma of its mask is in, so the figure
  // runs from the descriptor acceptance and bounds grant to first east quad from above.
  task automatic test_latency();
    at_negedge();
    serial_desc = 1'b1;
    stim.load_case("latency");
    wait_idle("latency");
    if (latency_blocks == 0) begin
      error("latency: no CCLM block measured");
    end
    $display("latency: %0d CCLM blocks", latency_blocks);
    $display("FIGURE cclm_latency_cycles %0d", latency_max);
  endtask

  // Odd seeds stream the 128x128 cases, even seeds the 64x64 ones, each with its own rates.
  task automatic test_backpressure();
    if (seed % 2 == 1) begin
      set_backpressure(30, 60, 55);
      stim.load_case("random");
      stim.load_case("workload");
    end else begin
      set_backpressure(50, 40, 30);
      stim.load_case("ctu64");
      stim.load_case("dep4x4");
      stim.load_case("flat");
      stim.load_case("latency");
    end
    wait_idle("backpressure");

    // only rec_cdata slowed, so the blocks that hold neighbors of a CCLM block merge late
    set_backpressure(0, 100, 100);
    cdata_gap = 60;
    stim.load_case(seed % 2 == 1 ? "review" : "writers");
    wait_idle("slow chroma data");
  endtask

  // A descriptor whose region has not started is taken at its first offer and waits inside, and the
  // next one is taken in the cycle after the region's first luma offer.
  task automatic case_desc_before_luma();
    int          region, index;
    logic [31:0] status;

    region = stim.regions_loaded;
    index = stim.desc_list.size();
    at_negedge();
    luma_hold = region;
    desc_hold = region;
    stim.add_synthetic_region(0, 1'b1, 1);
    while (luma_next < stim.luma_list.size() && stim.luma_list[luma_next].region < region || desc_next < index ||
           blocks_done < index) begin
      @(posedge clk);
    end
    at_negedge();
    desc_hold = NEVER;
    wait_cycles(30);
    if (desc_next != index + 1 || desc_time[index] != desc_offered[index]) begin
      error($sformatf("descriptor before its luma: %0d accepted, the first in cycle %0d, first offered in cycle %0d",
                      desc_next - index, desc_next > index ? desc_time[index] : -1, desc_offered[index]));
    end
    read_status(status);
    if (status[4] != 1'b1) begin
      error($sformatf("descriptor before its luma: STATUS 0x%08h without held_unstarted", status));
    end
    at_negedge();
    luma_hold = NEVER;
    wait (desc_next > index + 1);
    wait_cycles(1);
    if (!region_started.exists(region) || desc_time[index + 1] != region_started[region] + 1) begin
      error($sformatf("descriptor before its luma: second accepted in cycle %0d, first luma offer in cycle %0d",
                      desc_time[index + 1], region_started.exists(region) ? region_started[region] : -1));
    end
    read_status(status);
    if (status[4] != 1'b0) begin
      error($sformatf("descriptor before its luma: STATUS 0x%08h still shows held_unstarted", status));
    end
    wait_idle("descriptor before its luma");
  endtask

  // The descriptor and its region's first luma block are offered in one cycle, and both are taken.
  task automatic case_desc_with_luma();
    int region, index;

    region = stim.regions_loaded;
    index = stim.desc_list.size();
    at_negedge();
    luma_hold = region;
    desc_hold = region;
    stim.add_synthetic_region(1, 1'b1, 2);
    while (luma_next < stim.luma_list.size() && stim.luma_list[luma_next].region < region || desc_next < index ||
           blocks_done < index) begin
      @(posedge clk);
    end
    wait_cycles(10);
    at_negedge();
    luma_hold = NEVER;
    desc_hold = NEVER;
    wait (desc_next > index);
    wait_cycles(1);
    if (!region_started.exists(region) || !desc_offered.exists(index) || desc_offered[index] != region_started[region]) begin
      error($sformatf("descriptor with the first luma block: offered in cycle %0d, first luma offer in cycle %0d",
                      desc_offered.exists(index) ? desc_offered[index] : -1,
                      region_started.exists(region) ? region_started[region] : -1));
    end else if (desc_time[index] != region_started[region]) begin
      error($sformatf("descriptor with the first luma block: both offered in cycle %0d, descriptor accepted in cycle %0d",
                      region_started[region], desc_time[index]));
    end
    wait_idle("descriptor with the first luma block");
  endtask

  // Two regions hold both slots while east is stopped, and the third region's descriptor arrives.
  task automatic case_desc_slots_full();
    int          region, index, luma_index;
    logic [31:0] status;

    region = stim.regions_loaded + 2;
    at_negedge();
    chroma_ready_rate = 0;
    luma_hold = region;
    desc_hold = region;
    stim.add_synthetic_region(0, 1'b0, 0);
    stim.add_synthetic_region(1, 1'b0, 0);
    index = stim.desc_list.size();
    luma_index = stim.luma_list.size();
    stim.add_synthetic_region(2, 1'b0, 1);
    while (luma_next < luma_index || desc_next < index) begin
      @(posedge clk);
    end
    wait_cycles(50);
    read_status(status);
    if (status[1:0] != 2'b11 || status[4] != 1'b0) begin
      error($sformatf("slots full: STATUS 0x%08h, expected both slots valid and nothing held", status));
    end
    if (status[3:2] == 2'b00 || (status[3:2] & ~status[1:0]) != 2'b00) begin
      error($sformatf("slots full: STATUS 0x%08h, expected reads_done of the granted region", status));
    end
    at_negedge();
    desc_hold = NEVER;
    wait_cycles(30);
    read_status(status);
    if (status[4] != 1'b1 || desc_next != index + 1 || desc_time[index] != desc_offered[index]) begin
      error($sformatf("slots full: STATUS 0x%08h, descriptor of the unstarted region not taken at once and held inside",
                      status));
    end
    at_negedge();
    luma_hold = NEVER;
    wait_cycles(60);
    if (desc_next <= index + 1 || !region_started.exists(region) ||
        desc_time[index + 1] != region_started[region] + 1) begin
      error("slots full: second descriptor not accepted in the cycle after its region's first luma block was offered");
    end
    if (luma_next != luma_index) begin
      error("slots full: first luma block of a third region accepted with both slots held");
    end
    read_status(status);
    if (status[4] != 1'b0) begin
      error($sformatf("slots full: STATUS 0x%08h still shows held_unstarted", status));
    end
    set_backpressure(0, 100, 100);
    wait_idle("descriptor with both slots full");
  endtask

  task automatic test_review();
    stim.load_case("review");
    wait_idle("review without east backpressure");
    set_backpressure(0, 70, 35);
    stim.load_case("review");
    wait_idle("review with east backpressure");
    set_backpressure(0, 100, 100);
    case_desc_before_luma();
    case_desc_with_luma();
    case_desc_slots_full();
    case_availability();
    case_trailing_block();
    case_copy_window();
    case_above_macros();
    case_desc_after_ready();
    case_start_together();
    case_luma_behind_descriptor();
    case_above_merge();
    case_above_copy();
  endtask

  // Two 8x4 LM_T blocks with the same position and size but for their above-right count, and a
  // slice that starts off the tile top. Only the descriptor tells the blocks apart.
  task automatic case_availability();
    stim.load_case("availability");
    wait_idle("availability from the descriptor");
  endtask

  // The top-left region's last CCLM block is followed by a pass-through block that ends the
  // region, while the luma under that block is held back. reads_done must wait for the grant of the
  // last block, and the slot must stay held until the luma is in. The top-right and bottom-left
  // regions read that block's right column and bottom row.
  task automatic case_trailing_block();
    int          luma_first, desc_last;
    logic [31:0] status;

    at_negedge();
    luma_first = stim.luma_list.size();
    stim.load_case("trailing");
    desc_last = desc_list_first_of(stim.load_first_region + 1) - 1;
    luma_limit = luma_first + 192;
    desc_limit = desc_last;
    while (blocks_done < desc_last || luma_next < luma_limit) begin
      @(posedge clk);
    end
    wait_cycles(40);
    read_status(status);
    if (status[1:0] != 2'b01 && status[1:0] != 2'b10 || status[3:2] != 2'b00) begin
      error($sformatf("trailing block: STATUS 0x%08h with the last descriptor held, expected one slot and no reads_done",
                      status));
    end

    at_negedge();
    desc_limit = NEVER;
    while (blocks_done <= desc_last) begin
      @(posedge clk);
    end
    wait_cycles(40);
    read_status(status);
    if (status[1:0] != 2'b01 && status[1:0] != 2'b10 || status[3:2] != status[1:0]) begin
      error($sformatf("trailing block: STATUS 0x%08h after the last block left east, expected its slot held with reads_done",
                      status));
    end

    at_negedge();
    luma_limit = NEVER;
    wait_idle("pass-through block last in its region, luma held back");

    // With rec_cdata slowed, the bottom-left region is ready to take the slot before the pass-through
    // block issues, which an early free would let it do.
    cdata_gap = 60;
    stim.load_case("trailing");
    wait_idle("pass-through block last in its region, chroma data slowed");
    at_negedge();
    cdata_gap = 0;
  endtask

  // One 32x32 LM block a region in a tile one 64x64 CTU wide, so each block reads words 2 and 6 of
  // the bottom row of the region above. The last luma block of each region is held and released
  // at a sweep of offsets around the last east beat of the region above, so that the grant, the
  // free of the region above and its copy into the above-row memories meet in every order.
  localparam int COPY_LEAD_FIRST = 14;

  task automatic case_copy_window();
    int luma_first, chroma_first, regions, beats, lead, last_beat;

    at_negedge();
    luma_first = stim.luma_list.size();
    chroma_first = stim.chroma_list.size();
    stim.load_case("copy_window");
    regions = stim.load_regions;
    beats = (stim.chroma_list.size() - chroma_first) / regions;
    for (int region = 1; region < regions; region++) begin
      luma_limit = luma_first + 256 * region + 255;
      lead = COPY_LEAD_FIRST - 2 * (region - 1);
      last_beat = chroma_first + beats * region - 1;
      while (chroma_next < last_beat - (lead > 0 ? lead : 0)) begin
        @(posedge clk);
      end
      if (lead < 0) begin
        wait_cycles(-lead);
      end
      at_negedge();
    end
    luma_limit = NEVER;
    wait_idle("32x32 LM blocks granted around the free of the region above");
  endtask

  // Each region of a tile two 64x64 CTUs wide opens with an 8x8 LM_T block whose selected above
  // samples lie in the even and the odd Cb and Cr above-row memories in turn, and ends with a 32x4
  // strip that writes every word of its own column. From the second CTU row on, the last luma block
  // under the LM_T block's mask is held and released at a sweep of offsets before the strip of the
  // region to its left, so that reads of one memory meet writes of the other in every phase.
  localparam int ABOVE_LEAD_FIRST = 24;

  task automatic case_above_macros();
    int luma_first, chroma_first, regions, beats, lead, strip_first;

    at_negedge();
    luma_first = stim.luma_list.size();
    chroma_first = stim.chroma_list.size();
    stim.load_case("above_macros");
    regions = stim.load_regions;
    beats = (stim.chroma_list.size() - chroma_first) / regions;
    for (int region = 2; region < regions; region++) begin
      luma_limit = luma_first + 256 * region + 63;
      lead = ABOVE_LEAD_FIRST - (region - 2);
      strip_first = chroma_first + beats * region - 32 / QUADS_PER_BEAT;
      while (chroma_next < strip_first - lead) begin
        @(posedge clk);
      end
      at_negedge();
    end
    luma_limit = NEVER;
    wait_idle("LM_T reads of one above-row memory while the other is written");
  endtask

  // Region 1 opens with 4x4 LM and LM_T blocks along its CTU top, and region 0, the CTU above,
  // ends with a 32x8 strip. When the slot above is freed at reads_done, the above reads of these
  // blocks meet the strip's bottom row on its way into the Cb and Cr above-row memories.
  task automatic case_above_merge();
    stim.load_case("above_merge");
    wait_idle("CTU-top CCLM blocks behind the bottom row of the CTU above");
  endtask

  // Six CTU rows of a tile one 64x64 CTU wide, each opening with CTU-top LM_T and LM blocks whose
  // selected luma samples come from the bottom-row copy of the region above, in both slots.
  task automatic case_above_copy();
    stim.load_case("above_copy");
    wait_idle("CTU-top CCLM blocks over the bottom-row copy of either slot");
  endtask

  // The descriptor engine raises valid only in the cycle after it has seen ready with valid low, and
  // leaves the last descriptor's fields on the port while it idles. Each region's first descriptor
  // is held back until STATUS shows the region before it freed, so the engine looks at ready with
  // the tag of a freed region on rec_cdesc_tag. The port has room then, so the ready must be high and
  // the descriptor taken two cycles after its release. A second pass adds random gaps and east
  // backpressure, so the engine also waits behind a full queue and behind a waiting descriptor.
  localparam int REGION_LIMIT = 4000;    // cycles from one region's end to the next one's

  task automatic expect_regions_end(input int first, input int count, input string what);
    longint start, longest;

    start = cycle;
    longest = 0;
    for (int region = first; region < first + count; region++) begin
      while (!chroma_region_end.exists(region) && cycle - start < REGION_LIMIT) begin
        @(posedge clk);
      end
      if (!chroma_region_end.exists(region)) begin
        fatal($sformatf("%s: region %0d did not end within %0d cycles of the region before it", what, region - first,
                        REGION_LIMIT));
        return;
      end
      if (cycle - start > longest) begin
        longest = cycle - start;
      end
      start = cycle;
    end
    $display("%s: %0d regions ended, at most %0d cycles apart", what, count, longest);
  endtask

  task automatic case_desc_after_ready();
    int          first, count, freed, index;
    longint      start, released;
    logic [31:0] status;

    read_status(status);
    freed = status[15:8];
    at_negedge();
    desc_after_ready = 1'b1;
    first = stim.regions_loaded;
    stim.load_case("ctu64");
    count = stim.load_regions;
    desc_limit = desc_list_first_of(first + 1);
    for (int region = 0; region < count; region++) begin
      start = cycle;
      do begin
        read_status(status);
      end while (status[15:8] != 8'(freed + region + 1) && cycle - start < REGION_LIMIT);
      if (status[15:8] != 8'(freed + region + 1)) begin
        fatal($sformatf("engine waiting for ready: region %0d not freed within %0d cycles, STATUS 0x%08h", region,
                        REGION_LIMIT, status));
        return;
      end
      if (region + 1 == count) begin
        break;
      end

      index = desc_limit;
      if (rec_cdesc_valid || rec_cdesc_tag != stim.desc_list[index - 1].desc.tag ||
          rec_cdesc_tag == stim.desc_list[index].desc.tag) begin
        error($sformatf("engine waiting for ready: port shows valid %0d tag %0d when %s is let go", rec_cdesc_valid,
                        rec_cdesc_tag, desc_text(index)));
      end
      at_negedge();
      released = cycle;
      desc_limit = desc_list_first_of(first + region + 2);
      wait_cycles(4);
      if (desc_next <= index || desc_time[index] != released + 2) begin
        error($sformatf("engine waiting for ready: %s released in cycle %0d with tag %0d of a freed region on the port, taken in cycle %0d",
                        desc_text(index), released, stim.desc_list[index - 1].desc.tag,
                        desc_next > index ? desc_time[index] : -1));
      end
    end
    at_negedge();
    desc_limit = NEVER;
    $display("engine waiting for ready: %0d first descriptors taken two cycles after their release, a freed region's tag on the port",
             count - 1);
    wait_idle("engine waiting for ready, each region's descriptors after the free of the region before");

    set_backpressure(30, 70, 50);
    first = stim.regions_loaded;
    stim.load_case("random");
    expect_regions_end(first, stim.load_regions, "engine waiting for ready, with gaps and backpressure");
    set_backpressure(0, 100, 100);
    wait_idle("engine waiting for ready, with gaps and backpressure");
    at_negedge();
    desc_after_ready = 1'b0;
  endtask

  // The engine offers each region's first luma block together with its first descriptor, and moves
  // on to the next luma block and the next descriptor only when both have transferred. The
  // descriptor must be taken in the cycle of that offer whenever the port has room, and the region's
  // luma then takes 256 cycles from its first block, plus any cycles by which the descriptor was
  // taken after that block.
  task automatic case_start_together();
    int     first, count, index, together, behind, expected, held, waited;
    longint offer;

    at_negedge();
    start_together = 1'b1;
    luma_after_desc = 1'b1;
    first = stim.regions_loaded;
    stim.load_case("workload");
    count = stim.load_regions;
    expect_regions_end(first, count, "first luma block and first descriptor together");
    wait_idle("first luma block and first descriptor together");
    at_negedge();
    start_together = 1'b0;
    luma_after_desc = 1'b0;

    together = 0;
    behind = 0;
    held = 0;
    waited = 0;
    for (int region = first; region < first + count; region++) begin
      index = desc_list_first_of(region);
      offer = region_started.exists(region) ? region_started[region] : -1;
      if (!desc_offered.exists(index) || desc_offered[index] != offer || !luma_region_first.exists(region)) begin
        error($sformatf("first luma block of region %0d offered in cycle %0d, its first descriptor in cycle %0d",
                        region - first, offer, desc_offered.exists(index) ? desc_offered[index] : -1));
        continue;
      end
      if (region > first) begin
        waited += int'(offer - luma_region_end[region - 1] - 1);
      end
      if (desc_room_at_offer[index]) begin
        together++;
        if (desc_time[index] != offer) begin
          error($sformatf("%s offered with its region's first luma block in cycle %0d with room at the port, taken in cycle %0d",
                          desc_text(index), offer, desc_time[index]));
        end
      end else begin
        behind++;
      end
      expected = 255;
      if (desc_time[index] > luma_region_first[region]) begin
        expected += int'(desc_time[index] - luma_region_first[region]);
        held += int'(desc_time[index] - luma_region_first[region]);
      end
      if (luma_region_end[region] - luma_region_first[region] != expected) begin
        error($sformatf("region %0d: luma from cycle %0d to %0d, first descriptor taken in cycle %0d, expected %0d cycles",
                        region - first, luma_region_first[region], luma_region_end[region], desc_time[index],
                        expected + 1));
      end
    end
    $display("first luma block and first descriptor together: %0d regions with room at the offer, %0d behind a full queue, luma held %0d cycles in all",
             together, behind, held);
    $display("first luma block and first descriptor together: first luma blocks waited %0d cycles in all for the descriptors before",
             waited);
    $display("first luma block and first descriptor together: luma %0.2f and chroma %0.2f cycles a region",
             region_rate(luma_region_end, first, count, 1), region_rate(chroma_region_end, first, count, 1));
    if (together == 0) begin
      error("first luma block and first descriptor together: no offer found room at the port");
    end
  endtask

  // An engine that holds a region's first luma block until the region's second descriptor has
  // transferred stops, because the first descriptor waits inside for its region and the port takes
  // nothing behind it. The tie is held for a bound, over which only the descriptor port may stop: the
  // region before runs to its end and is freed. Once the engine lets the luma block go, the second
  // descriptor must be taken in the cycle after the first luma offer.
  localparam int TIE_CYCLES = 1000;

  task automatic case_luma_behind_descriptor();
    int          region, index, luma_index, freed;
    logic [31:0] status;

    read_status(status);
    freed = status[15:8];
    at_negedge();
    region = stim.regions_loaded + 1;
    stim.load_case("single");
    index = stim.desc_list.size();
    luma_index = stim.luma_list.size();
    stim.add_synthetic_region(0, 1'b1, 1);
    first_after_second = region;
    while (!desc_offered.exists(index)) begin
      @(posedge clk);
    end
    wait_cycles(TIE_CYCLES);
    read_status(status);
    $display("luma held for the second descriptor: %0d cycles after the first was offered, STATUS 0x%08h",
             cycle - desc_offered[index], status);
    if (desc_next != index + 1 || desc_time[index] != desc_offered[index]) begin
      error($sformatf("luma held for the second descriptor: %0d descriptors of the region taken, the first in cycle %0d, offered in cycle %0d",
                      desc_next - index, desc_next > index ? desc_time[index] : -1, desc_offered[index]));
    end
    if (!chroma_region_end.exists(region - 1) || luma_next != luma_index || status[1:0] != 2'b00 ||
        status[4] != 1'b1 || status[15:8] != 8'(freed + 1)) begin
      error($sformatf("luma held for the second descriptor: STATUS 0x%08h, region before ended %0d, expected it freed and held_unstarted",
                      status, chroma_region_end.exists(region - 1)));
    end

    at_negedge();
    first_after_second = NEVER;
    wait_cycles(20);
    if (!region_started.exists(region) || desc_next <= index + 1 || desc_time[index + 1] != region_started[region] + 1) begin
      error($sformatf("luma held for the second descriptor: second taken in cycle %0d, first luma offer in cycle %0d",
                      desc_next > index + 1 ? desc_time[index + 1] : -1,
                      region_started.exists(region) ? region_started[region] : -1));
    end
    wait_idle("luma held for the second descriptor, then let go");
  endtask

  // A region offered through the core reset's release starts in cycle R: its first luma block and
  // its first descriptor, both offered from R-1 or earlier, are taken in R.
  task automatic check_start_at_release(input string what, input int region, input int index);
    if (!desc_offered.exists(index) || desc_offered[index] >= core_start) begin
      error($sformatf("%s: first descriptor not offered before cycle R (%0d)", what, core_start));
    end else if (!luma_region_first.exists(region) || luma_region_first[region] != core_start ||
                 !region_started.exists(region) || region_started[region] != core_start) begin
      error($sformatf("%s: first luma block taken in cycle %0d, cycle R is %0d", what,
                      luma_region_first.exists(region) ? luma_region_first[region] : -1, core_start));
    end else if (desc_time[index] != core_start) begin
      error($sformatf("%s: first descriptor, offered from cycle %0d, accepted in cycle %0d, cycle R is %0d", what,
                      desc_offered[index], desc_time[index], core_start));
    end
  endtask

  // The first luma block and the first descriptor of a new tile are driven from the clock edge after
  // rst_n rises, so both are first offered in cycle R-1. A STATUS read repeated from the release
  // returns core_reset until the fabric side sees the core out of reset, and the first one served
  // by the core must show held_unstarted at 0.
  task automatic case_start_at_release();
    int          region, index, reads;
    logic [31:0] data;

    core_reset_pulse_start();
    wait_cycles(4);
    at_negedge();
    flush_streams();
    region = stim.regions_loaded;
    index = stim.desc_list.size();
    core_reset_release();
    stim.add_synthetic_region(0, 1'b1, 1);
    reads = 0;
    do begin
      read_status(data);
      reads++;
    end while (data == STATUS_IN_RESET && reads < 20);
    $display("first STATUS read served out of core reset ended in cycle %0d, cycle R %0d: 0x%08h", cycle,
             core_start, data);
    if (data[5:4] != 2'b00) begin
      error($sformatf("region started at the core reset's release: STATUS 0x%08h", data));
    end
    wait_idle("region offered from cycle R-1");
    if (desc_offered.exists(index) && desc_offered[index] != core_start - 1) begin
      error($sformatf("region offered from cycle R-1: first descriptor offered in cycle %0d, cycle R is %0d",
                      desc_offered[index], core_start));
    end
    check_start_at_release("region offered from cycle R-1", region, index);
    expect_read(ADDR_EVENTS, 32'h2, 32'h0, "EVENTS[1] after a region started at the core reset's release");
  endtask

  // After a core reset in mid-traffic the upstream carries on with the region that the reset cut,
  // without its first luma block. That region never starts, so its first descriptor is taken and
  // waits inside, the rest wait at rec_cdesc, and held_unstarted is 1. The interface gives no
  // outcome for luma blocks of a region that never started, so only the descriptor port carries on.
  // A second core reset then ends the case.
  task automatic case_region_continued(input int cut);
    int          region, index;
    logic [31:0] data;

    at_negedge();
    flush_streams();
    index = stim.desc_list.size();
    region = stim.desc_list[cut].region;
    for (int i = cut; i < index && stim.desc_list[i].region == region; i++) begin
      stim.desc_list.push_back(stim.desc_list[i]);
    end
    core_reset_release();

    for (int check = 0; check < 2; check++) begin
      wait_cycles(100);
      read_status(data);
      if (data[5:4] != 2'b01 || data[1:0] != 2'b00) begin
        error($sformatf("region continued after core reset without its first luma block: STATUS 0x%08h", data));
      end
    end
    if (desc_next != index + 1 || desc_time[index] != (desc_offered[index] < core_start ? core_start : desc_offered[index])) begin
      error($sformatf("region continued after core reset: %0d descriptors accepted, the first in cycle %0d, cycle R %0d",
                      desc_next - index, desc_next > index ? desc_time[index] : -1, core_start));
    end
    $display("region continued after core reset: %0d descriptors held for %0d cycles, STATUS 0x%08h",
             stim.desc_list.size() - index, cycle - core_start, data);
    expect_read(ADDR_EVENTS, 32'h2, 32'h0, "EVENTS[1] with a region continued after core reset");
    expect_irq(1'b0, "region continued after core reset");
    core_reset_pulse_start();
  endtask

  task automatic test_resets();
    logic [31:0] data;
    int          waits;
    int          count, transfers, luma_index;
    int          cut, first, index;

    // core reset in mid-traffic
    write_reg(ADDR_CONFIG, 32'h0);
    set_backpressure(10, 80, 80);
    stim.load_case("random");
    wait (chroma_next > 200 && luma_beats_checked > 300);
    fork
      begin
        ahb_read(ADDR_STATUS, data, waits);
        if (data != STATUS_IN_RESET && data[5] != 1'b0) begin
          error($sformatf("STATUS read cut by core reset: 0x%08h", data));
        end
      end
      begin
        repeat (2) @(posedge hclk);
        core_reset_pulse_start();
        cut = desc_next;
        if (cut >= stim.desc_list.size() || !region_started.exists(stim.desc_list[cut].region)) begin
          error("core reset in mid-traffic: no descriptor of a started region left to continue after it");
          cut = -1;
        end
      end
    join
    repeat (4) @(posedge hclk);
    ahb_read(ADDR_STATUS, data, waits);
    if (waits != 0 || data != STATUS_IN_RESET) begin
      error($sformatf("STATUS in core reset: 0x%08h after %0d wait states", data, waits));
    end
    ahb_read(ADDR_EVENTS, data, waits);
    if (waits != 0 || data != STATUS_IN_RESET) begin
      error($sformatf("EVENTS in core reset: 0x%08h after %0d wait states", data, waits));
    end
    ahb_write_word(ADDR_CONFIG, 32'h1, waits);
    if (waits != 0) begin
      error($sformatf("CONFIG write in core reset took %0d wait states", waits));
    end
    expect_read(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h1, "CONFIG written in core reset");
    if (cut >= 0) begin
      case_region_continued(cut);
    end

    // fresh tile offered through the reset and its release
    at_negedge();
    flush_streams();
    luma_index = luma_next;
    index = stim.desc_list.size();
    set_backpressure(0, 100, 100);
    stim.load_case("ctu64");
    count = stim.load_regions;
    first = stim.load_first_region;
    wait_cycles(3);
    core_reset_release();
    fork
      begin
        ahb_read(ADDR_STATUS, data, waits);
        if (data != STATUS_IN_RESET && (data[5] != 1'b0 || data[15:8] != 8'd0)) begin
          error($sformatf("STATUS read in the first hclk cycle after core reset: 0x%08h", data));
        end
      end
      begin
        wait_cycles(8);
        if (luma_next == luma_index) begin
          error("no luma block accepted in the first eight cycles after the core reset");
        end
      end
    join
    wait_idle("fresh tile after core reset");
    check_start_at_release("fresh tile offered in core reset", first, index);
    read_status(data);
    if (data[15:8] != 8'(count) || data[1:0] != 2'b00 || data[5]) begin
      error($sformatf("STATUS 0x%08h after the fresh tile of %0d regions", data, count));
    end
    expect_read(ADDR_EVENTS, 32'h3, 32'h1, "EVENTS after the fresh tile");
    expect_irq(1'b1, "configuration written in core reset");
    case_start_at_release();

    // AHB reset in mid-traffic with irq high
    set_backpressure(10, 80, 80);
    stim.load_case("random");
    stim.add_synthetic_tile(3, 2, 0);
    wait (chroma_next > stim.chroma_list.size() - 3000);
    fork
      ahb_write_word(ADDR_CONFIG, 32'h1, waits);
      begin
        repeat (3) @(posedge hclk);
        #(0.7);
        if (hreadyout !== 1'b0) begin
          error("CONFIG write did not wait for the core");
        end
        hresetn = 1'b0;
        #(0.05);
        if (hreadyout !== 1'b1) begin
          error("hreadyout not high right after hresetn fell in a wait state");
        end
      end
    join
    transfers = luma_beats_checked + chroma_beats_checked;
    repeat (3) @(posedge hclk);
    ahb_write_word(ADDR_EVENTS, 32'h3, waits);
    ahb_write_word(ADDR_CONFIG, 32'h0, waits);
    ahb_read(ADDR_STATUS, data, waits);
    if (waits != 0) begin
      error($sformatf("AHB read in AHB reset waited %0d cycles", waits));
    end
    repeat (4) @(posedge hclk);
    if (luma_beats_checked + chroma_beats_checked == transfers) begin
      error("traffic stopped during the AHB reset");
    end
    #(0.9);
    hresetn = 1'b1;
    for (int i = 0; i < 4; i++) begin
      ahb_queue(1'b0, ADDR_ID, '0);
    end
    ahb_run();
    $display("ID reads from the first hclk cycle after AHB reset: 0x%08h 0x%08h 0x%08h 0x%08h", ahb_rdata[0],
             ahb_rdata[1], ahb_rdata[2], ahb_rdata[3]);
    if (ahb_rdata[3] != ID_VALUE) begin
      error("ID not read back in the fourth hclk cycle after AHB reset");
    end
    if (ahb_rdata[1] != ID_VALUE) begin
      error("ID read with its address phase at the second hclk edge after AHB reset was lost");
    end
    expect_irq(1'b1, "core keeps its configuration and events over AHB reset");
    expect_read(ADDR_EVENTS, 32'h1, 32'h1, "EVENTS kept over AHB reset");

    // AHB reset with the interrupt disabled: a write in reset is ignored
    write_reg(ADDR_CONFIG, 32'h0);
    expect_irq(1'b0, "irq disabled");
    #(0.3);
    hresetn = 1'b0;
    transfers = luma_beats_checked + chroma_beats_checked;
    repeat (3) @(posedge hclk);
    ahb_write_word(ADDR_CONFIG, 32'h1, waits);
    repeat (3) @(posedge hclk);
    if (luma_beats_checked + chroma_beats_checked == transfers) begin
      error("traffic stopped during the second AHB reset");
    end
    #(0.4);
    hresetn = 1'b1;
    expect_read(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after a write in AHB reset");
    expect_irq(1'b0, "write in AHB reset reached the core");
    wait_idle("traffic through the AHB resets");
  endtask

  // AHB ACCESS RIGHT AFTER AN AHB RESET
  // hresetn is released just after an hclk edge, as AHB-Lite requires, and the manager drives its
  // first address phase after the next edge, so that phase completes at the second edge after the
  // release. hready comes from a fabric, so nothing in this block can hold that address phase off.
  task automatic ahb_reset_pulse();
    @(posedge hclk);
    #(0.3);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #(0.2);
    hresetn = 1'b1;
    @(posedge hclk);
  endtask

  task automatic case_access_after_ahb_reset();
    fabric_hready = 1'b1;
    write_reg(ADDR_CONFIG, 32'h0);
    expect_irq(1'b0, "interrupt disabled before the AHB resets");
    expect_read(ADDR_EVENTS, 32'h1, 32'h1, "region_done set before the AHB resets");

    // write first, read behind it
    ahb_reset_pulse();
    ahb_queue(1'b1, ADDR_CONFIG, 32'h1);
    ahb_queue(1'b0, ADDR_CONFIG, 32'h0);
    ahb_run();
    $display("CONFIG write in the first hclk cycle after AHB reset: %0d wait states, read back 0x%08h", ahb_waits[0],
             ahb_rdata[1]);
    if (ahb_rdata[1] != 32'h1) begin
      error($sformatf("CONFIG write in the first hclk cycle after AHB reset lost: read back 0x%08h", ahb_rdata[1]));
    end
    expect_irq(1'b1, "CONFIG write in the first hclk cycle after AHB reset");

    // read first, then a write and a core read
    ahb_reset_pulse();
    ahb_queue(1'b0, ADDR_ID, 32'h0);
    ahb_queue(1'b1, ADDR_CONFIG, 32'h0);
    ahb_queue(1'b0, ADDR_STATUS, 32'h0);
    ahb_run();
    $display("ID read in the first hclk cycle after AHB reset: 0x%08h after %0d wait states", ahb_rdata[0],
             ahb_waits[0]);
    if (ahb_rdata[0] != ID_VALUE) begin
      error($sformatf("ID read in the first hclk cycle after AHB reset gave 0x%08h", ahb_rdata[0]));
    end
    if (ahb_rdata[2][5:0] != 6'd0) begin
      error($sformatf("STATUS read behind the first access after AHB reset gave 0x%08h", ahb_rdata[2]));
    end
    expect_irq(1'b0, "CONFIG cleared behind the first access after AHB reset");

    // a core read first
    ahb_reset_pulse();
    ahb_queue(1'b0, ADDR_EVENTS, 32'h0);
    ahb_run();
    if (ahb_rdata[0] != 32'h1) begin
      error($sformatf("EVENTS read in the first hclk cycle after AHB reset gave 0x%08h", ahb_rdata[0]));
    end

    // a reserved word that decodes like CONFIG in haddr[3:2], with a CONFIG read waiting behind it
    ahb_reset_pulse();
    ahb_queue(1'b1, 12'h014, 32'h1);
    ahb_queue(1'b0, ADDR_CONFIG, 32'h0);
    ahb_run();
    if (ahb_rdata[1] != 32'h0) begin
      error($sformatf("reserved write in the first hclk cycle after AHB reset reached CONFIG: 0x%08h", ahb_rdata[1]));
    end
    expect_read(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after the AHB resets");
    fabric_hready = 1'b0;
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    int          waits;

    // identity and reserved space
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after reset");
    expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after reset");
    expect_read(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after reset");
    write_reg(12'h010, 32'hFFFF_FFFF);
    write_reg(12'hFFC, 32'hFFFF_FFFF);
    expect_read(12'h010, 32'hFFFF_FFFF, 32'h0, "reserved 0x010");
    expect_read(12'h800, 32'hFFFF_FFFF, 32'h0, "reserved 0x800");
    expect_read(12'hFFC, 32'hFFFF_FFFF, 32'h0, "reserved 0xFFC");
    expect_read(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after reserved writes");
    write_reg(ADDR_ID, 32'h0);
    expect_read(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");

    // CONFIG
    write_reg(ADDR_CONFIG, 32'hFFFF_FFFF);
    expect_read(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h1, "CONFIG of all ones");
    write_reg(ADDR_CONFIG, 32'hFFFF_FFFE);
    expect_read(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG bit 0 cleared");
    ahb_queue(1'b1, ADDR_CONFIG + 12'h1, 32'h1);
    ahb_size[0] = 3'd0;
    ahb_run();
    expect_read(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h1, "CONFIG by a byte write");
    ahb_queue(1'b1, ADDR_CONFIG, 32'h0);
    ahb_select[0] = 1'b0;
    ahb_queue(1'b1, ADDR_CONFIG, 32'h0);
    ahb_trans[1] = 2'b00;
    ahb_queue(1'b0, ADDR_CONFIG, 32'h0);
    ahb_run();
    if (ahb_rdata[2] != 32'h1) begin
      error($sformatf("CONFIG changed by an unselected or idle transfer: 0x%08h", ahb_rdata[2]));
    end
    ahb_queue(1'b1, ADDR_CONFIG, 32'h0);
    ahb_queue(1'b0, ADDR_CONFIG, 32'h0);
    ahb_queue(1'b1, ADDR_CONFIG, 32'h1);
    ahb_queue(1'b0, ADDR_CONFIG, 32'h0);
    ahb_queue(1'b0, ADDR_ID, 32'h0);
    ahb_queue(1'b1, ADDR_EVENTS, 32'h0);
    ahb_queue(1'b0, ADDR_STATUS, 32'h0);
    ahb_queue(1'b1, ADDR_CONFIG, 32'h0);
    ahb_run();
    if (ahb_rdata[1] != 32'h0 || ahb_rdata[3] != 32'h1 || ahb_rdata[4] != ID_VALUE || ahb_rdata[6] != 32'h0) begin
      error($sformatf("back-to-back transfers: CONFIG 0x%08h, 0x%08h, ID 0x%08h, STATUS 0x%08h", ahb_rdata[1],
                      ahb_rdata[3], ahb_rdata[4], ahb_rdata[6]));
    end
    expect_irq(1'b0, "nothing pending");

    // two regions held in their slots by a stopped east port
    at_negedge();
    chroma_ready_rate = 0;
    stim.add_synthetic_region(0, 1'b1, 0);
    stim.add_synthetic_region(1, 1'b1, 0);
    while (luma_next < stim.luma_list.size() || desc_next < stim.desc_list.size()) begin
      @(posedge clk);
    end
    wait_cycles(40);
    read_status(data);
    if (data[1:0] != 2'b11 || data[3:2] == 2'b00 || (data[3:2] & ~data[1:0]) != 2'b00 || data[15:4] != 12'h0) begin
      error($sformatf("STATUS 0x%08h with two regions held by east", data));
    end
    expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS before any region is freed");
    set_backpressure(0, 100, 100);
    wait_idle("two regions");
    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0200, "STATUS after two regions");
    expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h1, "EVENTS after two regions");
    expect_irq(1'b0, "region_done with the interrupt disabled");

    // irq follows EVENTS[0] and CONFIG[0]
    write_reg(ADDR_CONFIG, 32'h1);
    expect_irq(1'b1, "interrupt enabled with region_done set");
    write_reg(ADDR_EVENTS, 32'h0);
    write_reg(ADDR_EVENTS, 32'h2);
    expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h1, "EVENTS after writes of 0");
    expect_irq(1'b1, "EVENTS writes of 0");
    write_reg(ADDR_EVENTS, 32'h1);
    expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after a write of 1");
    expect_irq(1'b0, "region_done cleared");

    // one more region with the interrupt enabled
    stim.add_synthetic_region(2, 1'b1, 3);
    wait_idle("third region");
    expect_irq(1'b1, "region_done of the third region");
    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0300, "STATUS after three regions");
    write_reg(ADDR_CONFIG, 32'h0);
    expect_irq(1'b0, "interrupt disabled again");
    expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h1, "EVENTS kept while disabled");
    write_reg(ADDR_EVENTS, 32'hFFFF_FFFF);
    expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after a write of all ones");

    // held_unstarted
    case_desc_before_luma();

    // core registers while the core is in reset
    write_reg(ADDR_CONFIG, 32'h1);
    core_reset_pulse_start();
    repeat (4) @(posedge hclk);
    ahb_read(ADDR_STATUS, data, waits);
    if (waits != 0 || data != STATUS_IN_RESET) begin
      error($sformatf("STATUS in core reset: 0x%08h after %0d wait states", data, waits));
    end
    ahb_write_word(ADDR_CONFIG, 32'h0, waits);
    if (waits != 0) begin
      error($sformatf("CONFIG write in core reset took %0d wait states", waits));
    end
    ahb_read(ADDR_CONFIG, data, waits);
    if (waits != 0 || data != 32'h0) begin
      error($sformatf("CONFIG read in core reset: 0x%08h after %0d wait states", data, waits));
    end
    ahb_write_word(ADDR_EVENTS, 32'h1, waits);
    if (waits != 0) begin
      error($sformatf("EVENTS write in core reset took %0d wait states", waits));
    end
    core_reset_release();
    repeat (12) @(posedge hclk);
    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after core reset");
    expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS after core reset");
    expect_read(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "CONFIG after core reset");

    // the configuration reaches the core after its reset
    stim.add_synthetic_region(0, 1'b1, 1);
    wait_idle("region after core reset");
    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0000_0100, "STATUS after one region");
    expect_irq(1'b0, "interrupt disabled in core reset");
    write_reg(ADDR_CONFIG, 32'h1);
    expect_irq(1'b1, "interrupt enabled after core reset");

    // requests that meet in the core
    hclk_locked = 1'b1;
    repeat (4) @(posedge hclk);
    case_config_cut();
    case_events_race();
    case_held_first_cycle();
    hclk_locked = 1'b0;
    repeat (4) @(posedge hclk);
    case_reads_done_meets();
  endtask

  // An AHB reset falls a swept number of clk cycles into a CONFIG write that changes the value.
  // With region_done set, irq shows the core's copy, which must settle on the old or the new value.
  localparam int CUT_OFFSETS = 24;

  task automatic case_config_cut();
    int   waits;
    int   kept_old, took_new;
    logic old_value;
    logic level;

    kept_old = 0;
    took_new = 0;
    expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h1, "EVENTS before the CONFIG cuts");
    for (int offset = 0; offset < CUT_OFFSETS; offset++) begin
      old_value = offset[0];
      write_reg(ADDR_CONFIG, {31'd0, old_value});
      expect_irq(old_value, "CONFIG before the cut");

      @(posedge hclk);
      fork
        ahb_write_word(ADDR_CONFIG, {31'h7FFF_FFFF, !old_value}, waits);
        begin
          wait_cycles(offset);
          #(clk_period * 0.5);
          hresetn = 1'b0;
        end
      join
      repeat (4) @(posedge hclk);
      #(0.7);
      hresetn = 1'b1;
      repeat (3) @(posedge hclk);

      expect_read(ADDR_CONFIG, 32'hFFFF_FFFF, 32'h0, "hclk copy of CONFIG after a cut write");
      expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h1, "EVENTS after a cut CONFIG write");
      repeat (8) @(posedge hclk);
      level = irq;
      if (level !== 1'b0 && level !== 1'b1) begin
        error($sformatf("CONFIG write cut %0d cycles in: irq %b", offset, level));
        continue;
      end
      expect_irq(level, $sformatf("CONFIG write cut %0d cycles in", offset));
      if (level == old_value) begin
        kept_old++;
      end else begin
        took_new++;
      end
    end
    $display("CONFIG writes cut by hresetn: %0d kept the old value, %0d took the new one", kept_old, took_new);
    if (kept_old == 0 || took_new == 0) begin
      error("the hresetn sweep did not cross the delivery of the CONFIG write");
    end

    // the handshake still works after the cuts
    write_reg(ADDR_CONFIG, 32'h1);
    expect_irq(1'b1, "CONFIG written after the cuts");
    write_reg(ADDR_CONFIG, 32'h0);
    expect_irq(1'b0, "CONFIG cleared after the cuts");
  endtask

  // The last east beat of a region is held and released a swept number of cycles after the hclk
  // edge that starts an AHB transfer, which moves the free across the cycle in which the transfer
  // reaches the core. A STATUS read and an EVENTS write started from the same edge reach the core
  // in the same cycle, so the read sweep tells from the freed count whether that cycle came after
  // the free. Where it did not, the write of one must leave region_done set.
  localparam int RACE_OFFSETS = 16;

  task automatic race_trial(input bit write, input int offset, output bit outcome);
    logic [31:0] status_before;
    logic [31:0] data;
    int          waits;
    longint      base;

    at_negedge();
    stim.add_synthetic_region(0, 1'b1, 0);
    east_gate = stim.chroma_list.size() - 1;
    east_release = NEVER;
    while (luma_next < stim.luma_list.size() || chroma_next < east_gate || luma_expect.size() != 0) begin
      @(posedge clk);
    end
    wait_cycles(20);
    read_status(status_before);

    @(posedge hclk);
    base = cycle;
    east_release = base + offset;
    if (write) begin
      ahb_write_word(ADDR_EVENTS, 32'h1, waits);
    end else begin
      ahb_read(ADDR_STATUS, data, waits);
    end
    while (!streams_idle()) begin
      @(posedge clk);
    end
    wait_cycles(20);
    east_gate = NEVER;

    if (write) begin
      ahb_read(ADDR_EVENTS, data, waits);
      outcome = data[0];
      write_reg(ADDR_EVENTS, 32'h1);
    end else begin
      outcome = data[15:8] != status_before[15:8];
    end
  endtask

  task automatic case_events_race();
    bit seen[RACE_OFFSETS];
    bit kept[RACE_OFFSETS];
    int seen_count;

    write_reg(ADDR_EVENTS, 32'h1);
    expect_read(ADDR_EVENTS, 32'hFFFF_FFFF, 32'h0, "EVENTS before the race sweep");
    seen_count = 0;
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      race_trial(1'b0, offset, seen[offset]);
      seen_count += seen[offset];
    end
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      race_trial(1'b1, offset, kept[offset]);
    end
    for (int offset = 0; offset < RACE_OFFSETS; offset++) begin
      $display("race offset %0d: STATUS read %s the free, region_done %0d after the write of one", offset,
               seen[offset] ? "saw" : "came before", kept[offset]);
      if (kept[offset] == seen[offset]) begin
        error($sformatf("EVENTS write of one with the free released %0d cycles after its hclk edge: region_done %0d",
                        offset, kept[offset]));
      end
    end
    if (seen_count == 0 || seen_count == RACE_OFFSETS) begin
      error("the race sweep did not cross the cycle in which the transfer reaches the core");
    end
  endtask

  // A STATUS read and the first offer of a new region start a swept number of cycles apart, from
  // one hclk edge. With hclk locked the read is served a fixed number of cycles after that edge,
  // so the offer moves across the serve cycle. A first luma block taken at a free slot gives the
  // ruler, since a read shows the slot from the cycle after the block is taken. A descriptor of a
  // region not started must show held_unstarted from the cycle after its offer as well, so at every
  // offset both reads agree, and the one served in the offer cycle returns held_unstarted at 0. A
  // descriptor offered in the cycle of its region's first luma block must leave it at 0 throughout.
  // In the fourth sweep a descriptor waits inside for its region with the next region's descriptor
  // offered behind it, and the waiting one's region starts at the swept offset. held_unstarted looks
  // at the one behind only from the cycle after that start, so it reads 0 in that one cycle.
  localparam int OFFER_FIRST = 4;
  localparam int OFFER_OFFSETS = 12;
  localparam int OFFER_LUMA = 0;
  localparam int OFFER_DESC = 1;
  localparam int OFFER_BOTH = 2;
  localparam int OFFER_BEHIND = 3;

  task automatic offer_trial(input int offer, input int offset, output bit seen);
    int          region, index;
    longint      base, offered;
    logic [31:0] data;
    int          waits;

    at_negedge();
    region = stim.regions_loaded;
    index = stim.desc_list.size();
    luma_hold = region;
    desc_hold = offer == OFFER_BEHIND ? NEVER : region;
    stim.add_synthetic_region(0, 1'b1, 0);
    if (offer == OFFER_BEHIND) begin
      stim.add_synthetic_region(1, 1'b1, 0);
    end
    wait_cycles(20);

    @(posedge hclk);
    base = cycle;
    fork
      ahb_read(ADDR_STATUS, data, waits);
      begin
        repeat (offset) @(posedge clk);
        at_negedge();
        if (offer == OFFER_BEHIND) begin
          luma_hold = region + 1;
        end else begin
          if (offer != OFFER_LUMA) begin
            desc_hold = NEVER;
          end
          if (offer != OFFER_DESC) begin
            luma_hold = NEVER;
          end
        end
      end
    join
    seen = offer == OFFER_LUMA ? data[1:0] != 2'b00 : data[4];
    at_negedge();
    luma_hold = NEVER;
    desc_hold = NEVER;
    while (!streams_idle()) begin
      @(posedge clk);
    end
    wait_cycles(20);

    offered = offer == OFFER_DESC ? desc_offered[index] : luma_region_first[region];
    if (offered != base + offset + 2 || offer != OFFER_DESC && region_started[region] != offered ||
        offer == OFFER_BOTH && desc_offered[index] != offered) begin
      error($sformatf("offer sweep %0d: first offer taken or made in cycle %0d, %0d cycles after the hclk edge, expected %0d",
                      offer, offered, offered - base, offset + 2));
    end
    if (offer == OFFER_BEHIND && (desc_time[index] >= base || desc_time[index + 1] != offered + 1)) begin
      error($sformatf("offer sweep %0d: descriptors taken in cycles %0d and %0d, first luma offer in cycle %0d", offer,
                      desc_time[index], desc_time[index + 1], offered));
    end
  endtask

  task automatic case_held_first_cycle();
    bit slot_seen[OFFER_OFFSETS];
    bit held_seen[OFFER_OFFSETS];
    bit met_seen[OFFER_OFFSETS];
    bit behind_seen[OFFER_OFFSETS];
    int serve_offset;

    for (int i = 0; i < OFFER_OFFSETS; i++) begin
      offer_trial(OFFER_LUMA, OFFER_FIRST + i, slot_seen[i]);
      offer_trial(OFFER_DESC, OFFER_FIRST + i, held_seen[i]);
      offer_trial(OFFER_BOTH, OFFER_FIRST + i, met_seen[i]);
      offer_trial(OFFER_BEHIND, OFFER_FIRST + i, behind_seen[i]);
    end
    serve_offset = -1;
    for (int i = 0; i < OFFER_OFFSETS; i++) begin
      $display("offer offset %0d: STATUS shows the slot %0d, held_unstarted %0d, and %0d with the luma in the same cycle",
               OFFER_FIRST + i, slot_seen[i], held_seen[i], met_seen[i]);
      if (serve_offset < 0 && !slot_seen[i]) begin
        serve_offset = i;
      end else if (serve_offset >= 0 && slot_seen[i]) begin
        error($sformatf("STATUS read shows a slot taken %0d cycles after the hclk edge, but none taken earlier",
                        OFFER_FIRST + i));
      end
      if (held_seen[i] != slot_seen[i]) begin
        error($sformatf("STATUS read with a descriptor first offered %0d cycles after the hclk edge: held_unstarted %0d, slot %0d",
                        OFFER_FIRST + i, held_seen[i], slot_seen[i]));
      end
      if (met_seen[i]) begin
        error($sformatf("STATUS read with a descriptor and its first luma block offered %0d cycles after the hclk edge: held_unstarted 1",
                        OFFER_FIRST + i));
      end
    end
    for (int i = 0; i < OFFER_OFFSETS; i++) begin
      $display("offer offset %0d: held_unstarted %0d with a descriptor behind one whose region starts there",
               OFFER_FIRST + i, behind_seen[i]);
      if (serve_offset > 0 && behind_seen[i] != (i != serve_offset - 1)) begin
        error($sformatf("STATUS read with the waiting descriptor's region started %0d cycles after the hclk edge and one behind it: held_unstarted %0d",
                        OFFER_FIRST + i, behind_seen[i]));
      end
    end
    if (serve_offset <= 0) begin
      error("the offer sweep did not cross the cycle in which the STATUS read reaches the core");
    end else begin
      $display("STATUS read served in the offer cycle at offset %0d: held_unstarted %0d", OFFER_FIRST + serve_offset,
               held_seen[serve_offset]);
    end
  endtask

  // Two regions of one LM block each are followed by a region of one pass-through block, whose start
  // is swept over the cycles around the last east beat of the second region. The reads of the first
  // region are still running at the grant of the second, and at one offset the end of the second
  // region's reads meets the grant of the third. With the third region held at east, STATUS must show
  // reads_done for its slot alone.
  localparam int MEET_FIRST = -16;
  localparam int MEET_OFFSETS = 12;

  task automatic case_reads_done_meets();
    int          region, first, held;
    longint      release_cycle;
    logic [31:0] status;

    for (int offset = MEET_FIRST; offset < MEET_FIRST + MEET_OFFSETS; offset++) begin
      at_negedge();
      stim.load_case("single");
      first = stim.chroma_list.size();
      stim.load_case("single");
      held = stim.chroma_list.size();
      region = stim.regions_loaded;
      luma_hold = region;
      stim.add_synthetic_region(0, 1'b1, 0);
      east_gate = held;
      east_release = NEVER;

      while (chroma_next <= first) begin
        @(posedge clk);
      end
      release_cycle = cycle + held - first + offset;
      while (cycle < release_cycle) begin
        @(posedge clk);
      end
      at_negedge();
      luma_hold = NEVER;
      while (chroma_next < held || luma_next < stim.luma_list.size()) begin
        @(posedge clk);
      end
      wait_cycles(40);
      read_status(status);
      if (status[1:0] != 2'b01 && status[1:0] != 2'b10 || status[3:2] != status[1:0]) begin
        error($sformatf("one-block region started %0d cycles from the last east beat of the region before it: STATUS 0x%08h",
                        offset, status));
      end
      east_gate = NEVER;
      while (!streams_idle()) begin
        @(posedge clk);
      end
    end
  endtask

  // PROTOCOL CASES
  // A slot reused by a later region must not keep the done bits of the earlier one.
  task automatic case_slot_reuse();
    at_negedge();
    stim.load_case("lm_only");
    luma_limit = stim.luma_list.size() - stim.load_regions * 256 + 2 * 256 + 1;
    while (luma_next < luma_limit || blocks_done < desc_list_first_of(stim.load_first_region + 2)) begin
      @(posedge clk);
    end
    wait_cycles(150);
    at_negedge();
    luma_limit = NEVER;
    wait_idle("slot reuse with the luma of the new region held back");
  endtask

  // An other-mode head is granted on an empty mask, and the LM block behind it must not inherit it.
  task automatic case_stale_mask();
    at_negedge();
    stim.load_case("review");
    luma_limit = stim.luma_list.size() - stim.load_regions * 256 + 2 * 256 + 1;
    while (luma_next < luma_limit || blocks_done <= desc_list_first_of(stim.load_first_region + 2)) begin
      @(posedge clk);
    end
    wait_cycles(200);
    at_negedge();
    luma_limit = NEVER;
    wait_idle("LM block behind an other-mode head, luma held back");
  endtask

  // Luma in short bursts keeps grants landing on grain completion, one block after another.
  task automatic case_luma_trickle();
    at_negedge();
    luma_burst = 24;
    luma_burst_left = 8;
    stim.load_case("lm_only");
    stim.load_case("review");
    wait_idle("luma in bursts");
    at_negedge();
    luma_burst = 0;
    luma_pause = 0;
  endtask

  // Luma stops one block short of every grain, so each grant waits for the block that completes it.
  // The pause outlasts the grant-to-east latency, so an early grant shows at the east port. The
  // dependent 4x4 regions run once in each slot.
  task automatic case_grain_pause();
    at_negedge();
    grain_pause = 60;
    stim.load_case("dep4x4");
    stim.add_synthetic_region(0, 1'b1, 0);
    stim.load_case("dep4x4");
    stim.load_case("lm_only");
    wait_idle("luma paused before the last block of every grain");
    at_negedge();
    grain_pause = 0;
  endtask

  // Pass-through blocks wait for no luma, so a region's chroma can leave east while its luma is held.
  // Its slot must stay held until the luma is in, or the late blocks count into the slot of the
  // region two places on.
  task automatic case_chroma_before_luma();
    int          first_block;
    logic [31:0] status;
    int          freed;

    at_negedge();
    first_block = stim.luma_list.size();
    stim.add_synthetic_region(0, 1'b1, 0);
    luma_limit = first_block + 16;
    while (blocks_done < stim.desc_list.size()) begin
      @(posedge clk);
    end
    wait_cycles(300);
    read_status(status);
    freed = (regions_done - regions_at_reset - 1) & 255;
    if (status[0] + status[1] != 1 || status[15:8] != 8'(freed)) begin
      error($sformatf("chroma before luma: STATUS 0x%08h, expected the region in its slot and %0d freed", status,
                      freed));
    end

    at_negedge();
    stim.load_case("lm_only");
    luma_limit = first_block + 2 * 256 + 1;
    while (luma_next < luma_limit || blocks_done < desc_list_first_of(stim.load_first_region + 1)) begin
      @(posedge clk);
    end
    wait_cycles(150);
    at_negedge();
    luma_limit = NEVER;
    wait_idle("pass-through region ahead of its luma, then its slot reused");
  endtask

  // Slots free on their own when the streams stop, and a new region is taken at once.
  task automatic case_idle_free();
    logic [31:0] status;
    int          region;

    wait_cycles(1000);
    read_status(status);
    if (status[1:0] != 2'b00) begin
      error($sformatf("idle: STATUS 0x%08h with a slot still held", status));
    end
    at_negedge();
    region = stim.regions_loaded;
    stim.add_synthetic_region(0, 1'b1, 1);
    wait (luma_region_first.exists(region));
    if (luma_region_first[region] != region_started[region]) begin
      error($sformatf("idle: first luma block offered in cycle %0d, accepted in cycle %0d", region_started[region],
                      luma_region_first[region]));
    end
    wait_idle("region after idle");
  endtask

  function automatic int desc_list_first_of(input int region);
    for (int i = 0; i < stim.desc_list.size(); i++) begin
      if (stim.desc_list[i].region == region) begin
        return i;
      end
    end
    return stim.desc_list.size();
  endfunction

  // The above-right luma of each LM_T block and the below-left luma of each LM_L block arrive
  // after the rest of the block's mask.
  task automatic case_mask_order();
    at_negedge();
    stim.load_case("mask");
    wait_idle("above-right and below-left luma last");
  endtask

  task automatic test_protocol();
    case_mask_order();
    case_slot_reuse();
    case_stale_mask();
    case_luma_trickle();
    case_grain_pause();
    case_chroma_before_luma();
    case_idle_free();
  endtask

  // MAIN
  initial begin
    int timeout_us;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stim.random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (stim.random_state == 0) begin
      stim.random_state = 1;
    end
    if (LANES != 4 && LANES != 8) begin
      fatal($sformatf("the bench drives one or two quads a beat, LANES is %0d", LANES));
    end
    timeout_us = 400;
    fork
      begin
        #(timeout_us * 1000.0);
        fatal($sformatf("watchdog: test %s still running after %0d us", test_name, timeout_us));
      end
    join_none

    power_on_reset();
    ahb_checks_on = 1'b1;
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, clk_period, hclk_period);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "dep4x4": test_dep4x4();
      "backpressure": test_backpressure();
      "ctu64": test_ctu64();
      "edges": test_edges();
      "order_violation": test_order_violation();
      "review": test_review();
      "protocol": test_protocol();
      "resets": begin
        irq_enabled = 1'b1;
        test_resets();
        case_access_after_ahb_reset();
      end
      "ahb": begin
        irq_enabled = 1'b1;
        test_ahb();
      end
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    expect_read(ADDR_STATUS, 32'hFFFF_FFFF, 32'((regions_done - regions_at_reset) & 255) << 8, "STATUS at the end");

    if (errors != 0) begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
    end else begin
      $display("checked %0d luma and %0d chroma beats in %0d cycles", luma_beats_checked, chroma_beats_checked, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
