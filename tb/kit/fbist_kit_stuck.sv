// Stuck bit for the kit's SRAM models, bound into their cores and named by +sram_stuck
`timescale 1ns/1ps

package fbist_kit_stuck_pkg;

  // A name matches whole instance names in the path, so u_log matches
  // g_bank[2].u_log.u_macro but not u_logger. Netlists keep the hierarchy in
  // one escaped name (\g_bank[2].u_log.u_macro ), which matches the same way.
  function automatic bit path_names(string path, string name);
    int last;
    bit starts;
    bit ends;
    last = path.len() - name.len();
    for (int i = 0; i <= last; i++)
      if (path.substr(i, i + name.len() - 1) == name) begin
        starts = i == 0 || path[i - 1] == "." || path[i - 1] == "\\";
        ends = i == last || path[i + name.len()] == ".";
        if (starts && ends)
          return 1;
      end
    return 0;
  endfunction

  function automatic bit stuck_here(string path);
    string list;
    int from;
    if (!$value$plusargs("sram_stuck=%s", list))
      return 0;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > from && path_names(path, list.substr(from, i - 1)))
          return 1;
        from = i + 1;
      end
    return 0;
  endfunction

endpackage

// Bit 0 of the last word reads 0, as in our own model, so a march fails on
// that word while the functional tests, which never fill the last entry, do
// not. The bit is cleared 1 ps after every edge, behind the model's own write
// and long before the next read. A force on the array bit would do the same,
// but it made Verilator run the whole bench about six times slower.
module fbist_kit_stuck_1p #(
  parameter int WORDS = 512
) ();

  bit stuck;

  initial begin
    stuck = fbist_kit_stuck_pkg::stuck_here($sformatf("%m"));
    if (stuck) begin
      $display("KIT STUCK %m: bit 0 of word %0d stuck at 0", WORDS - 1);
      forever
        @(posedge SRAM_1P_behavioral_bm_bist.CLK_MUX)
          SRAM_1P_behavioral_bm_bist.memory[WORDS - 1][0] <= #0.001 1'b0;
    end
  end

endmodule

module fbist_kit_stuck_2p #(
  parameter int WORDS = 256
) ();

  bit stuck;

  initial begin
    stuck = fbist_kit_stuck_pkg::stuck_here($sformatf("%m"));
    if (stuck) begin
      $display("KIT STUCK %m: bit 0 of word %0d stuck at 0", WORDS - 1);
      forever
        @(posedge SRAM_2P_behavioral_bm_bist.A_CLK_MUX or posedge SRAM_2P_behavioral_bm_bist.B_CLK_MUX)
          SRAM_2P_behavioral_bm_bist.mem_arr[WORDS - 1][0] <= #0.001 1'b0;
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist fbist_kit_stuck_1p #(.WORDS(2 ** P_ADDR_WIDTH)) u_stuck ();
bind SRAM_2P_behavioral_bm_bist fbist_kit_stuck_2p #(.WORDS(P_ADDR_COUNT)) u_stuck ();
