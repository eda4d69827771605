// AHB-Lite subordinate with the ID, CONFIG, STATUS and EVENTS registers.
module cclm_regs
  import cclm_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst,              // synchronous, active high

  // AHB-LITE
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,         // registered
  output logic [31:0] hrdata,            // registered

  // CORE REQUESTS
  output logic        req_valid,         // held until req_done, or dropped when the core is in reset
  output logic        req_write,
  output logic [1:0]  req_addr,          // word address of CONFIG, STATUS or EVENTS
  output logic        req_data,
  input  logic        req_done,
  input  logic [15:0] rsp_data,
  input  logic        core_reset,        // core in reset, synchronized

  // CONFIGURATION COPY
  output logic        config_irq_en
);

  localparam logic [1:0] ADDR_ID = 2'd0;
  localparam logic [1:0] ADDR_CONFIG = 2'd1;
  localparam logic [1:0] ADDR_STATUS = 2'd2;
  localparam logic [1:0] ADDR_EVENTS = 2'd3;
  localparam logic [31:0] ID_VALUE = 32'h43434C00 + 32'(LANES);
  localparam logic [31:0] STATUS_IN_RESET = 32'h0000_0020;  // core_reset alone, for STATUS and EVENTS

  // ADDRESS PHASE HELD OVER RESET
  // hrst falls two hclk edges after hresetn, so a manager released with hresetn can complete an
  // address phase while hrst is still high. It is kept in flops without reset and started once hrst
  // falls, with hreadyout low until then.
  logic       bus_start;
  logic       held;
  logic       held_write;
  logic       held_known;
  logic [1:0] held_addr;

  assign bus_start = hsel && htrans[1] && hready;

  always_ff @(posedge hclk) begin
    held <= hrst && bus_start;
  end

  always_ff @(posedge hclk) begin
    if (hrst && bus_start) begin
      held_write <= hwrite;
      held_known <= haddr[11:4] == '0;
      held_addr <= haddr[3:2];
    end
  end

  // ADDRESS PHASE
  logic       start;
  logic       write;
  logic       known;
  logic [1:0] addr;
  logic       to_core;

  assign start = held || bus_start;
  assign write = held ? held_write : hwrite;
  assign known = held ? held_known : haddr[11:4] == '0;
  assign addr = held ? held_addr : haddr[3:2];

  // Reads of ID and CONFIG, and writes to read-only words, complete without the core.
  always_comb begin
    to_core = 1'b0;
    if (known) begin
      if (write) begin
        to_core = addr == ADDR_CONFIG || addr == ADDR_EVENTS;
      end else begin
        to_core = addr == ADDR_STATUS || addr == ADDR_EVENTS;
      end
    end
  end

  // DATA PHASE
  logic phase_write;
  logic phase_config;
  logic phase_core;
  logic phase_first;
  logic ready;
  logic waiting;

  assign waiting = phase_core && !ready;
  assign hreadyout = ready && !held;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      phase_write <= 1'b0;
      phase_config <= 1'b0;
      phase_core <= 1'b0;
      phase_first <= 1'b0;
      req_valid <= 1'b0;
      ready <= 1'b1;
      config_irq_en <= 1'b0;
    end else begin
      phase_first <= 1'b0;
      if (start) begin
        phase_write <= write;
        phase_config <= known && addr == ADDR_CONFIG;
        phase_core <= to_core && !core_reset;
        phase_first <= 1'b1;
        ready <= !(to_core && !core_reset);
      end else if (hready) begin
        phase_write <= 1'b0;
        phase_config <= 1'b0;
        phase_core <= 1'b0;
      end

      if (phase_first && phase_write && phase_config) begin
        config_irq_en <= hwdata[0];
      end

      if (phase_first && phase_core) begin
        req_valid <= 1'b1;
      end

      // A core reset ends the wait at once.
      if (waiting && (req_done || core_reset)) begin
        req_valid <= 1'b0;
        ready <= 1'b1;
      end
    end
  end

  // Request fields are held for the whole data phase.
  always_ff @(posedge hclk) begin
    if (start) begin
      req_write <= write;
      req_addr <= addr;
    end
  end

  assign req_data = hwdata[0];

  // READ DATA
  // A CONFIG read right behind a CONFIG write that did not wait takes the new value from hwdata.
  logic config_now;

  assign config_now = phase_first && phase_write && phase_config ? hwdata[0] : config_irq_en;

  always_ff @(posedge hclk) begin
    if (hrst) begin
      hrdata <= '0;
    end else if (start) begin
      hrdata <= '0;
      if (known && !write) begin
        case (addr)
          ADDR_ID: hrdata <= ID_VALUE;
          ADDR_CONFIG: hrdata <= {31'd0, config_now};
          ADDR_STATUS: hrdata <= core_reset ? STATUS_IN_RESET : '0;
          ADDR_EVENTS: hrdata <= core_reset ? STATUS_IN_RESET : '0;
        endcase
      end
    end else if (waiting && !req_write) begin
      if (core_reset) begin
        hrdata <= STATUS_IN_RESET;
      end else if (req_done) begin
        hrdata <= {16'd0, rsp_data};
      end
    end
  end

endmodule
