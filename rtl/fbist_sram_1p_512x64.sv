// 512 x 64 single-port store: register stage, macro and MBIST collar
module fbist_sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        port_rst_n,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wmask,
  output logic [63:0] rdata,
  input  logic        bist_hold,
  input  logic        bist_en,
  input  logic        bist_valid,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_clear,
  output logic        bist_fail
);

  // functional pins
  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr_pin;
  logic [63:0] din;
  logic [63:0] bm;
  logic [63:0] dout;

  // BIST pins
  logic        bist_en_pin;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr_pin;
  logic [63:0] bist_din;
  logic        bist_capture;

  fbist_sram_port #(
    .ADDR_BITS (9),
    .DATA_BITS (64),
    .MASK_BITS (8)
  ) u_port (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .port_rst_n   (port_rst_n),
    .bist_hold    (bist_hold),
    .req          (req),
    .write        (write),
    .addr         (addr),
    .wdata        (wdata),
    .wmask        (wmask),
    .rdata        (rdata),
    .bist_capture (bist_capture),
    .macro_men    (men),
    .macro_wen    (wen),
    .macro_ren    (ren),
    .macro_addr   (addr_pin),
    .macro_din    (din),
    .macro_bm     (bm),
    .macro_dout   (dout)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  fbist_mbist_collar #(
    .ADDR_BITS (9),
    .DATA_BITS (64),
    .TWO_PORT  (1'b0)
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
    .pin_a_men   (bist_men),
    .pin_a_wen   (bist_wen),
    .pin_a_ren   (bist_ren),
    .pin_b_men   (),
    .pin_addr    (bist_addr_pin),
    .pin_din     (bist_din),
    .capture     (bist_capture),
    .read_data   (rdata),
    .macro_men   (men)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Scan test drives the pins at random, so the macro stays disabled while test_mode is high.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men & ~test_mode),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr_pin),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        (bm),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_men & ~test_mode),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr_pin),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

endmodule
