// Same-edge accesses of both ports to one word in the kit's two-port model
`timescale 1ns/1ps

// Our own model makes such a read, or the word after two writes, unknown,
// while the kit's returns the old word and keeps the later write. We count
// them so that a run shows whether the difference was ever exercised.
module fbist_kit_collisions ();

  int unsigned read_collisions;
  int unsigned write_collisions;

  initial begin
    read_collisions = 0;
    write_collisions = 0;
  end

  wire a_access = SRAM_2P_behavioral_bm_bist.A_MEN_MUX === 1'b1;
  wire b_access = SRAM_2P_behavioral_bm_bist.B_MEN_MUX === 1'b1;
  wire a_write = a_access && SRAM_2P_behavioral_bm_bist.A_WEN_MUX === 1'b1;
  wire b_write = b_access && SRAM_2P_behavioral_bm_bist.B_WEN_MUX === 1'b1;
  wire a_read = a_access && SRAM_2P_behavioral_bm_bist.A_REN_MUX === 1'b1;
  wire b_read = b_access && SRAM_2P_behavioral_bm_bist.B_REN_MUX === 1'b1;
  wire same_word = SRAM_2P_behavioral_bm_bist.A_ADDR_MUX === SRAM_2P_behavioral_bm_bist.B_ADDR_MUX;

  // Both ports run on one clock in this design, so one edge samples both.
  always @(posedge SRAM_2P_behavioral_bm_bist.A_CLK_MUX) begin
    if (same_word && ((a_write && b_read) || (b_write && a_read)))
      read_collisions++;
    if (same_word && a_write && b_write)
      write_collisions++;
  end

  final
    $display("KIT COLLISIONS %m: %0d reads, %0d writes", read_collisions, write_collisions);

endmodule

bind SRAM_2P_behavioral_bm_bist fbist_kit_collisions u_collisions ();
