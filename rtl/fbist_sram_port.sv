// Register stage between a unit and one SRAM macro port
module fbist_sram_port #(
  parameter int ADDR_BITS = 9,
  parameter int DATA_BITS = 32,
  parameter int MASK_BITS = 0,
  parameter bit WRITES = 1'b1,
  parameter bit READS = 1'b1,
  localparam int MASK_WIDTH = (MASK_BITS > 0) ? MASK_BITS : 1
) (
  input  logic                   clk,
  input  logic                   port_rst_n,
  input  logic                   bist_hold,

  // Write-only and read-only ports leave some of these unused.
  /* verilator lint_off UNUSEDSIGNAL */

  // clock gate test enable
  input  logic                   rst_n,
  input  logic                   scan_en,

  // unit side
  input  logic                   req,
  input  logic                   write,
  input  logic [ADDR_BITS-1:0]   addr,
  input  logic [DATA_BITS-1:0]   wdata,
  input  logic [MASK_WIDTH-1:0]  wmask,
  output logic [DATA_BITS-1:0]   rdata,

  // read data capture for the BIST collar
  input  logic                   bist_capture,

  // macro side
  output logic                   macro_men,
  output logic                   macro_wen,
  output logic                   macro_ren,
  output logic [ADDR_BITS-1:0]   macro_addr,
  output logic [DATA_BITS-1:0]   macro_din,
  output logic [DATA_BITS-1:0]   macro_bm,
  input  logic [DATA_BITS-1:0]   macro_dout

  /* verilator lint_on UNUSEDSIGNAL */
);

  // enables
  logic men_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      men_q <= 1'b0;
    end else begin
      men_q <= req & ~bist_hold;
    end
  end

  assign macro_men = men_q;

  // address
  logic [ADDR_BITS-1:0] addr_q;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      addr_q <= '0;
    end else begin
      addr_q <= addr;
    end
  end

  assign macro_addr = addr_q;

  // write side
  if (WRITES && READS) begin : g_read_write
    logic wen_q;
    logic ren_q;

    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        wen_q <= 1'b0;
        ren_q <= 1'b0;
      end else begin
        wen_q <= req & write;
        ren_q <= req & ~write;
      end
    end

    assign macro_wen = wen_q;
    assign macro_ren = ren_q;
  end else if (WRITES) begin : g_write_only
    assign macro_wen = 1'b1;
    assign macro_ren = 1'b0;
  end else begin : g_read_only
    assign macro_wen = 1'b0;
    assign macro_ren = 1'b1;
  end

  if (WRITES) begin : g_din
    logic [DATA_BITS-1:0] din_q;

    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        din_q <= '0;
      end else begin
        din_q <= wdata;
      end
    end

    assign macro_din = din_q;

    if (MASK_BITS > 0) begin : g_mask
      localparam int GROUP_BITS = DATA_BITS / MASK_BITS;

      logic [MASK_BITS-1:0] mask_q;

      always_ff @(posedge clk) begin
        if (!port_rst_n) begin
          mask_q <= '0;
        end else begin
          mask_q <= wmask;
        end
      end

      for (genvar bit_index = 0; bit_index < DATA_BITS; bit_index++) begin : g_bit
        assign macro_bm[bit_index] = mask_q[bit_index / GROUP_BITS];
      end
    end else begin : g_no_mask
      assign macro_bm = '1;
    end
  end else begin : g_no_din
    // a read-only port never writes, so its data and mask pins are tied off
    assign macro_din = '0;
    assign macro_bm = '0;
  end

  // read data, captured at the macro's pins two cycles after the request
  if (READS) begin : g_rdata
    logic                 read_issued;
    logic                 read_pending_q;
    logic                 capture;
    logic [DATA_BITS-1:0] rdata_q;

    assign read_issued = men_q & macro_ren;

    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        read_pending_q <= 1'b0;
      end else begin
        read_pending_q <= read_issued;
      end
    end

    assign capture = read_pending_q | bist_capture;

    // The word holds between reads, so its clock stops then. The gate also opens in the port
    // reset, which clears the word on a clock edge.
    logic rdata_enable;
    logic gates_open;
    logic rdata_clk;

    assign rdata_enable = capture | ~port_rst_n;
    assign gates_open = scan_en | ~rst_n;

    fbist_clock_gate u_rdata_gate (
      .clk         (clk),
      .enable      (rdata_enable),
      .test_enable (gates_open),
      .gated_clk   (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
      if (!port_rst_n) begin
        rdata_q <= '0;
      end else if (capture) begin
        rdata_q <= macro_dout;
      end
    end

    assign rdata = rdata_q;
  end else begin : g_no_rdata
    assign rdata = '0;
  end

endmodule
