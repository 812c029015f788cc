// 256 x 16 two-port store: written through port A, read through port B
module fbist_sram_2p_256x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        port_rst_n,
  input  logic        write_req,
  input  logic [7:0]  write_addr,
  input  logic [15:0] write_data,
  input  logic        read_req,
  input  logic [7:0]  read_addr,
  output logic [15:0] read_data,
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // port A pins
  logic        a_men;
  logic        a_wen;
  logic        a_ren;
  logic [7:0]  a_addr;
  logic [15:0] a_din;
  logic [15:0] a_bm;

  // port B pins
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [7:0]  b_addr;
  logic [15:0] b_din;
  logic [15:0] b_bm;
  logic [15:0] b_dout;

  // BIST pins
  logic        bist_en_pin;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_a_ren;
  logic        bist_b_men;
  logic [7:0]  bist_addr_pin;
  logic [15:0] bist_din;
  logic        bist_capture;

  /* verilator lint_off PINCONNECTEMPTY */
  fbist_sram_port #(
    .ADDR_BITS (8),
    .DATA_BITS (16),
    .WRITES    (1'b1),
    .READS     (1'b0)
  ) u_write_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .port_rst_n   (port_rst_n),
    .bist_hold    (bist_hold),
    .req          (write_req),
    .write        (1'b1),
    .addr         (write_addr),
    .wdata        (write_data),
    .wmask        (1'b1),
    .rdata        (),
    .bist_capture (1'b0),
    .macro_men    (a_men),
    .macro_wen    (a_wen),
    .macro_ren    (a_ren),
    .macro_addr   (a_addr),
    .macro_din    (a_din),
    .macro_bm     (a_bm),
    .macro_dout   ({16{1'b0}})
  );
  /* verilator lint_on PINCONNECTEMPTY */

  fbist_sram_port #(
    .ADDR_BITS (8),
    .DATA_BITS (16),
    .WRITES    (1'b0),
    .READS     (1'b1)
  ) u_read_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .port_rst_n   (port_rst_n),
    .bist_hold    (bist_hold),
    .req          (read_req),
    .write        (1'b0),
    .addr         (read_addr),
    .wdata        ({16{1'b0}}),
    .wmask        (1'b0),
    .rdata        (read_data),
    .bist_capture (bist_capture),
    .macro_men    (b_men),
    .macro_wen    (b_wen),
    .macro_ren    (b_ren),
    .macro_addr   (b_addr),
    .macro_din    (b_din),
    .macro_bm     (b_bm),
    .macro_dout   (b_dout)
  );

  fbist_mbist_collar #(
    .ADDR_BITS (8),
    .DATA_BITS (16),
    .TWO_PORT  (1'b1)
  ) u_collar (
    .clk         (clk),
    .port_rst_n  (port_rst_n),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .pin_bist_en (bist_en_pin),
    .pin_a_men   (bist_a_men),
    .pin_a_wen   (bist_a_wen),
    .pin_a_ren   (bist_a_ren),
    .pin_b_men   (bist_b_men),
    .pin_addr    (bist_addr_pin),
    .pin_din     (bist_din),
    .capture     (bist_capture),
    .read_data   (read_data),
    .macro_men   (a_men | b_men)
  );

  // Port A never reads, so its data output is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  // Scan test drives the pins at random, so the macro stays disabled while test_mode is high.
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men & ~test_mode),
    .A_WEN       (a_wen),
    .A_REN       (a_ren),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        (a_bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_a_men & ~test_mode),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_addr_pin),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men & ~test_mode),
    .B_WEN       (b_wen),
    .B_REN       (b_ren),
    .B_ADDR      (b_addr),
    .B_DIN       (b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_bm),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_b_men & ~test_mode),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b1),
    .B_BIST_ADDR (bist_addr_pin),
    .B_BIST_DIN  ({16{1'b0}}),
    .B_BIST_BM   ({16{1'b0}})
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
