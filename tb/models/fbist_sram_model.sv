// Behavioural SRAM with BIST port for the kit's one- and two-port macros, with an optional stuck bit
`timescale 1ns/1ps

module fbist_sram_model #(
  parameter int WORDS = 256,
  parameter int BITS = 32,
  parameter int ADDR_BITS = 8,
  parameter int PORTS = 1
) (
  input  logic [PORTS-1:0]           clk,
  input  logic [PORTS-1:0]           men,
  input  logic [PORTS-1:0]           wen,
  input  logic [PORTS-1:0]           ren,
  input  logic [PORTS-1:0]           dly,
  input  logic [PORTS*ADDR_BITS-1:0] addr,
  input  logic [PORTS*BITS-1:0]      din,
  input  logic [PORTS*BITS-1:0]      bm,
  output logic [PORTS*BITS-1:0]      dout,
  input  logic [PORTS-1:0]           bist_clk,
  input  logic [PORTS-1:0]           bist_en,
  input  logic [PORTS-1:0]           bist_men,
  input  logic [PORTS-1:0]           bist_wen,
  input  logic [PORTS-1:0]           bist_ren,
  input  logic [PORTS*ADDR_BITS-1:0] bist_addr,
  input  logic [PORTS*BITS-1:0]      bist_din,
  input  logic [PORTS*BITS-1:0]      bist_bm
);

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] data_out [PORTS];

  // A comma-separated list in +sram_stuck names macro instances as the design
  // does (u_code, g_bank[2].u_log). Bit 0 of the last word of each of them
  // reads 0, so a march sees it fail while the functional tests, which never
  // fill the last entry, do not.
  bit stuck;
  int unsigned stuck_address;

  function automatic bit path_has(string path, string name);
    string part;
    part = {name, "."};
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  initial begin
    string list;
    string path;
    int from;
    stuck = 0;
    stuck_address = WORDS - 1;
    path = $sformatf("%m");
    if ($value$plusargs("sram_stuck=%s", list)) begin
      from = 0;
      for (int i = 0; i <= list.len(); i++)
        if (i == list.len() || list[i] == ",") begin
          if (i > from && path_has(path, list.substr(from, i - 1)))
            stuck = 1;
          from = i + 1;
        end
    end
    if (stuck)
      $display("%s: bit 0 of word %0d stuck at 0", path, stuck_address);
  end

  function automatic logic [BITS-1:0] apply_stuck(int unsigned address, logic [BITS-1:0] value);
    if (stuck && address == stuck_address)
      value[0] = 1'b0;
    return value;
  endfunction

  // Same-edge accesses of the two ports, for the collision rule
  realtime access_time [PORTS];
  logic [ADDR_BITS-1:0] access_addr [PORTS];
  bit access_write [PORTS];
  bit access_read [PORTS];

  initial
    for (int p = 0; p < PORTS; p++)
      access_time[p] = -1.0;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    wire port_clock = bist_en[p] ? bist_clk[p] : clk[p];
    wire [ADDR_BITS-1:0] port_addr = bist_en[p] ? bist_addr[p*ADDR_BITS +: ADDR_BITS] : addr[p*ADDR_BITS +: ADDR_BITS];
    wire [BITS-1:0] port_din = bist_en[p] ? bist_din[p*BITS +: BITS] : din[p*BITS +: BITS];
    wire [BITS-1:0] port_bm = bist_en[p] ? bist_bm[p*BITS +: BITS] : bm[p*BITS +: BITS];
    wire port_men = bist_en[p] ? bist_men[p] : men[p];
    wire port_wen = bist_en[p] ? bist_wen[p] : wen[p];
    wire port_ren = bist_en[p] ? bist_ren[p] : ren[p];

    assign dout[p*BITS +: BITS] = data_out[p];

    logic [BITS-1:0] merged;

    always @(posedge port_clock) begin
      if (port_men === 1'b1 && (port_wen === 1'b1 || port_ren === 1'b1)) begin
        if (dly[p] !== 1'b1)
          $error("%m: access with DLY at %b, which must be tied to 1", dly[p]);
        if (port_wen === 1'b1) begin
          merged = (memory[port_addr] & ~port_bm) | (port_din & port_bm);
          memory[port_addr] <= merged;
          if (port_ren === 1'b1)
            data_out[p] <= apply_stuck(port_addr, merged);
        end else if (port_ren === 1'b1) begin
          data_out[p] <= apply_stuck(port_addr, memory[port_addr]);
        end

        // The macro has no conflict handling: a read of a word that the other
        // port writes at the same edge returns unknown data.
        access_time[p] = $realtime;
        access_addr[p] = port_addr;
        access_write[p] = port_wen === 1'b1;
        access_read[p] = port_ren === 1'b1;
        for (int q = 0; q < PORTS; q++)
          if (q != p && access_time[q] == $realtime && access_addr[q] == port_addr) begin
            if (access_write[q] && access_read[p])
              data_out[p] <= 'x;
            if (access_write[p] && access_read[q])
              data_out[q] <= 'x;
            if (access_write[p] && access_write[q])
              memory[port_addr] <= 'x;
          end
      end
    end

    // The macro takes a functional or a BIST access on the rising edge of that port's clock pin,
    // and the design times both kinds on the rising core clock edge. So every rise of BIST_CLK
    // must come with a rise of the functional CLK at the same time. The check runs half a period
    // later, at the fall of BIST_CLK, so it does not depend on the order of events within a step.
    realtime clock_rise;
    realtime bist_clock_rise;

    initial begin
      clock_rise = -1.0;
      bist_clock_rise = -1.0;
    end

    always @(posedge clk[p])
      clock_rise = $realtime;

    always @(posedge bist_clk[p])
      bist_clock_rise = $realtime;

    always @(negedge bist_clk[p])
      if (bist_clock_rise != clock_rise)
        $error("%m: BIST_CLK rose at %0.3f ns, the functional clock at %0.3f ns", bist_clock_rise, clock_rise);

    // No access one cycle before or after a change of BIST_EN. The rule is
    // armed after four quiet edges, which the design's reset gives, so the
    // random state before the first reset is not judged.
    realtime rule_time;
    logic enable_last;
    logic active_last;
    logic active;
    int quiet_edges;

    initial begin
      rule_time = -1.0;
      quiet_edges = 0;
    end

    always @(posedge clk[p] or posedge bist_clk[p]) begin
      if ($realtime != rule_time) begin
        rule_time = $realtime;
        active = men[p] !== 1'b0 || bist_men[p] !== 1'b0;
        if (quiet_edges >= 4 && bist_en[p] !== enable_last && (active || active_last))
          $error("%m: MEN or BIST_MEN high in the cycle before or after BIST_EN changes to %b", bist_en[p]);
        if (quiet_edges < 4)
          quiet_edges = (active || $isunknown(bist_en[p])) ? 0 : quiet_edges + 1;
        enable_last = bist_en[p];
        active_last = active;
      end
    end
  end

endmodule
