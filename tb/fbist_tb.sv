// Self-checking top-level testbench of fbist
`timescale 1ns/1ps

module fbist_tb;
  import fbist_pkg::*;
  import fbist_model_pkg::*;
  import fbist_program_pkg::*;

  // register map
  localparam logic [15:0] A_CTRL = 16'h0000;
  localparam logic [15:0] A_STATUS = 16'h0004;
  localparam logic [15:0] A_BANK_ENABLE = 16'h0008;
  localparam logic [15:0] A_ADDR_RANGE = 16'h000C;
  localparam logic [15:0] A_LFSR_SEED = 16'h0010;
  localparam logic [15:0] A_THRESHOLD = 16'h0014;
  localparam logic [15:0] A_PULSE = 16'h0018;
  localparam logic [15:0] A_MBIST_FAIL = 16'h001C;
  localparam logic [15:0] A_ELEMENTS = 16'h0020;
  localparam logic [15:0] A_STOP_ON_FAIL = 16'h0028;
  localparam logic [15:0] A_MASK = 16'h0030;
  localparam logic [15:0] A_CODE_LIMIT = 16'h0080;
  localparam logic [15:0] A_CODE_OFFSET = 16'h00C0;
  localparam logic [15:0] A_LOG_COUNT = 16'h0100;
  localparam logic [15:0] A_PROGRAM = 16'h1000;
  localparam logic [15:0] A_CODE = 16'h2000;
  localparam logic [15:0] A_IMAGE = 16'h4000;
  localparam logic [15:0] A_LOG = 16'h8000;
  localparam logic [15:0] A_COUNT = 16'hA000;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;
  localparam logic [31:0] CTRL_MBIST = 32'h4;

  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_ERROR = 2;
  localparam int ST_MBIST_BUSY = 3;
  localparam int ST_MBIST_DONE = 4;
  localparam int ST_MBIST_FAIL = 5;
  localparam int ST_REFUSED = 6;
  localparam int ST_STOPPED = 7;

  // a response that is not to wait on a running test comes within this many aclk cycles
  localparam int PROMPT_CYCLES = 32;

  // tests per aclk phase that move the reads of ELEMENTS and STATUS one cycle at a time, and how
  // many command cycles ahead of its event the first read is aimed
  localparam int STATUS_SWEEP = 12;
  localparam int STATUS_LEAD = 12;

  // The design is built with four lanes unless the bench is compiled with FBIST_LANES.
`ifdef FBIST_LANES
  localparam int LANES = `FBIST_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int LANE_GROUPS = 4 / LANES;

  // scan shift clock on both clock ports
  localparam real SHIFT_PERIOD_NS = 40.0;

  // clocks and resets
  real period_ns;
  logic clk;
  logic aclk;
  logic rst_n;
  logic axi_rst_n;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  initial begin
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // Edge n falls at n half periods from the last change of rate, so rounding never accumulates.
  // aclk toggles on every rising clk edge: its rising edges are clk rising edges. In scan shift
  // both ports run at 40 ns together. The rate changes at a falling clk edge with aclk low, so
  // neither clock gets a short pulse.
  longint edge_count;
  bit shift_clocks;
  bit in_shift;
  realtime clock_origin;
  real half_period;

  initial begin
    clk = 0;
    aclk = 0;
    edge_count = 0;
    shift_clocks = 0;
    in_shift = 0;
    clock_origin = 0.0;
    #0;
    half_period = period_ns / 2.0;
    forever begin
      edge_count++;
      #(clock_origin + edge_count * half_period - $realtime);
      if (edge_count % 2 == 1) begin
        clk = 1;
        aclk = in_shift ? 1'b1 : ~aclk;
      end else begin
        clk = 0;
        if (in_shift)
          aclk = 0;
        if (shift_clocks != in_shift && !aclk) begin
          in_shift = shift_clocks;
          half_period = (in_shift ? SHIFT_PERIOD_NS : period_ns) / 2.0;
          clock_origin = $realtime;
          edge_count = 0;
        end
      end
    end
  end

  longint cycle;
  initial cycle = 0;
  always @(posedge clk)
    cycle++;

  // flash ports
  logic [136:0] flash_rdata [4];
  logic [15:0] flash_addr [4];
  logic [2:0] flash_cmd [4];
  logic [1:0] flash_margin [4];
  logic [136:0] flash_wdata;

  logic fuse_valid;
  logic [31:0] fuse_data;
  logic fuse_ready;

  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  fbist
`ifdef FBIST_LANES
    #(.LANES(LANES))
`endif
    dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .aclk          (aclk),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .flash0_rdata  (flash_rdata[0]),
    .flash0_addr   (flash_addr[0]),
    .flash0_cmd    (flash_cmd[0]),
    .flash0_margin (flash_margin[0]),
    .flash1_rdata  (flash_rdata[1]),
    .flash1_addr   (flash_addr[1]),
    .flash1_cmd    (flash_cmd[1]),
    .flash1_margin (flash_margin[1]),
    .flash2_rdata  (flash_rdata[2]),
    .flash2_addr   (flash_addr[2]),
    .flash2_cmd    (flash_cmd[2]),
    .flash2_margin (flash_margin[2]),
    .flash3_rdata  (flash_rdata[3]),
    .flash3_addr   (flash_addr[3]),
    .flash3_cmd    (flash_cmd[3]),
    .flash3_margin (flash_margin[3]),
    .flash_wdata   (flash_wdata),
    .fuse_valid    (fuse_valid),
    .fuse_data     (fuse_data),
    .fuse_ready    (fuse_ready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  fbist_axi_master u_axi (
    .clk      (clk),
    .aclk     (aclk),
    .areset_n (axi_rst_n),
    .awaddr   (s_axi_awaddr),
    .awvalid  (s_axi_awvalid),
    .awready  (s_axi_awready),
    .wdata    (s_axi_wdata),
    .wstrb    (s_axi_wstrb),
    .wvalid   (s_axi_wvalid),
    .wready   (s_axi_wready),
    .bresp    (s_axi_bresp),
    .bvalid   (s_axi_bvalid),
    .bready   (s_axi_bready),
    .araddr   (s_axi_araddr),
    .arvalid  (s_axi_arvalid),
    .arready  (s_axi_arready),
    .rdata    (s_axi_rdata),
    .rresp    (s_axi_rresp),
    .rvalid   (s_axi_rvalid),
    .rready   (s_axi_rready)
  );

  // ---------------------------------------------------------------------------
  // Bench state

  string test_name;
  int seed;
  int errors;
  string first_error;

  fbist_fault_map faults;
  fbist_model model;
  fbist_flash_state flash_store;

  function automatic void fail(string text);
    errors++;
    if (errors == 1)
      first_error = text;
    if (errors <= 20)
      $display("MISMATCH %0.1f ns: %s", $realtime, text);
  endfunction

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic void check(bit condition, string text);
    if (!condition)
      fail(text);
  endfunction

  // ---------------------------------------------------------------------------
  // Macros given a stuck bit in their simulation model by +sram_stuck, which
  // MBIST must report in MBIST_FAIL

  string macro_names [MACROS] = '{"u_prog_even", "u_prog_odd", "u_code", "u_image_lo", "u_image_hi",
                                  "g_bank[0].u_log", "g_bank[1].u_log", "g_bank[2].u_log", "g_bank[3].u_log",
                                  "g_bank[0].u_colcnt", "g_bank[1].u_colcnt", "g_bank[2].u_colcnt",
                                  "g_bank[3].u_colcnt"};
  bit [MACROS-1:0] mbist_expected;

  function automatic void read_stuck_macros();
    string list;
    string name;
    int from;
    bit known;
    mbist_expected = '0;
    if (!$value$plusargs("sram_stuck=%s", list))
      return;
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        name = list.substr(from, i - 1);
        known = 0;
        foreach (macro_names[m])
          if (macro_names[m] == name) begin
            mbist_expected[m] = 1'b1;
            known = 1;
          end
        if (!known)
          fail({"+sram_stuck names no macro: ", name});
        from = i + 1;
      end
    $display("MBIST_FAIL expected %04h from the stuck bits of the macro models", mbist_expected);
  endfunction

  // ---------------------------------------------------------------------------
  // Reset tracking: a reset takes hold at the fourth edge after it is asserted

  localparam int HOLD_EDGES = 4;

  // The march makes ten accesses at each of 512 addresses. The power window stops 120 cycles
  // short of that, so it lies inside the march wherever the start lands.
  localparam int MBIST_WINDOW_CYCLES = 5000;

  int core_low_edges;
  int axi_low_edges;
  bit core_held;
  bit axi_held;
  bit core_seen;
  bit axi_seen;
  realtime core_hold_time;
  int core_resets;

  initial begin
    core_low_edges = 0;
    axi_low_edges = 0;
    core_held = 0;
    axi_held = 0;
    core_seen = 0;
    axi_seen = 0;
    core_resets = 0;
  end

  // flash banks, listening once the first core reset has acted
  for (genvar b = 0; b < 4; b++) begin : g_flash
    fbist_flash #(.BANK(b)) u_flash (
      .clk    (clk),
      .enable (core_seen),
      .cmd    (flash_cmd[b]),
      .addr   (flash_addr[b]),
      .wdata  (flash_wdata),
      .rdata  (flash_rdata[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Command stream checker

  bit armed;
  bit gap_check;
  int stream_element;
  longint stream_step;
  longint issued;
  int elements_seen;
  realtime element_seen_time [int];
  bit stream_started;
  bit previous_active;
  longint first_command_cycle;
  longint last_command_cycle;
  longint start_issue_cycle;
  longint first_read_cycle;
  longint last_read_cycle;
  longint bank_reads;
  realtime first_read_time;
  realtime last_read_time;

  realtime last_command_time;

  // Stop on fail: the stream cycle of the read that stops the test, when its command was seen,
  // and the commands that each bank got after it
  longint stop_index;
  bit stop_seen;
  realtime stop_time;
  int stop_after [4];

  // commands of one element of the test, timed for a power window
  int marked_element;
  bit marked_seen;
  realtime marked_start;
  realtime marked_end;

  initial begin
    armed = 0;
    gap_check = 0;
    marked_element = -1;
  end

  function automatic void arm_stream();
    armed = 1;
    stream_element = 0;
    stream_step = 0;
    issued = 0;
    elements_seen = 0;
    element_seen_time.delete();
    stream_started = 0;
    previous_active = 0;
    first_command_cycle = -1;
    last_command_cycle = -1;
    first_read_cycle = -1;
    last_read_cycle = -1;
    bank_reads = 0;
    marked_seen = 0;
    stop_index = model.stopped ? model.first_fail : -1;
    stop_seen = 0;
    for (int b = 0; b < 4; b++)
      stop_after[b] = 0;
  endfunction

  // A time span in clk cycles, rounded to the nearest whole cycle
  function automatic int whole_cycles(realtime span);
    return $rtoi($floor(span / period_ns + 0.5));
  endfunction

  function automatic int cycles_since_stop();
    return whole_cycles($realtime - stop_time);
  endfunction

  function automatic bit stream_complete();
    return stream_element >= model.elements.size();
  endfunction

  function automatic void next_step();
    stream_step++;
    if (stream_step >= model.element_cycles(stream_element)) begin
      stream_step = 0;
      stream_element++;
    end
  endfunction

  // With two lanes, a read cycle of a lane group whose banks are all disabled is spent idle.
  function automatic bit silent_step();
    bit [2:0] command;
    bit [15:0] addr;
    bit [1:0] margin;
    word_t wdata;
    int group;
    if (stream_complete())
      return 0;
    model.command_at(stream_element, stream_step, command, addr, margin, wdata, group);
    if (group < 0)
      return 0;
    for (int b = 0; b < 4; b++)
      if (model.bank_reads(b, group))
        return 0;
    return 1;
  endfunction

  always @(posedge clk) begin
    bit active;
    bit [2:0] command;
    bit [15:0] addr;
    bit [1:0] margin;
    word_t wdata;
    int reading;
    int group;
    bit commanded;

    // outputs sampled here were driven during the cycle that this edge ends
    if (core_seen) begin
      active = 0;
      for (int b = 0; b < 4; b++) begin
        if ($isunknown(flash_cmd[b]))
          fail($sformatf("flash%0d_cmd is unknown", b));
        else if (flash_cmd[b] > CMD_READ)
          fail($sformatf("flash%0d_cmd carries code %0d", b, flash_cmd[b]));
        else if (flash_cmd[b] != CMD_IDLE)
          active = 1;
      end

      if (stop_seen && active) begin
        if (cycles_since_stop() > STOP_CYCLES)
          fail($sformatf("flash command %0d cycles after the failing read", cycles_since_stop()));
        for (int b = 0; b < 4; b++)
          if (flash_cmd[b] != CMD_IDLE)
            stop_after[b]++;
      end

      if (core_held)
        armed = 0;
      if (core_held || test_mode) begin
        if (active) begin
          fail("flash command while the core is held in reset or in test mode");
        end
      end else if (!armed) begin
        if (active)
          fail("flash command while no test runs");
      end else if (!active) begin
        // Idle cycles also come from repair stalls, which fall between addresses, so an idle
        // cycle takes a silent step but never a step that reads.
        if (stream_started && silent_step()) begin
          issued++;
          next_step();
          active = 1;
        end
      end else begin
        if (!stream_started)
          while (silent_step()) begin
            issued++;
            next_step();
          end
        if (stream_complete()) begin
          fail("flash command after the last element");
        end else begin
          model.command_at(stream_element, stream_step, command, addr, margin, wdata, group);
          reading = 0;
          for (int b = 0; b < 4; b++) begin
            commanded = group < 0 ? model.bank_enable[b] : model.bank_reads(b, group);
            if (!model.bank_enable[b]) begin
              if (flash_cmd[b] !== CMD_IDLE)
                fail($sformatf("disabled bank %0d gets command %0d", b, flash_cmd[b]));
            end else if (!commanded) begin
              if (flash_cmd[b] !== CMD_IDLE)
                fail($sformatf("bank %0d element %0d step %0d: cmd %0d while lane group %0d reads",
                               b, stream_element, stream_step, flash_cmd[b], group));
            end else if (flash_cmd[b] !== command || flash_addr[b] !== addr || flash_margin[b] !== margin) begin
              fail($sformatf("bank %0d element %0d step %0d: cmd %0d addr %04h margin %0d, expected cmd %0d addr %04h margin %0d",
                             b, stream_element, stream_step, flash_cmd[b], flash_addr[b], flash_margin[b],
                             command, addr, margin));
            end else if (command == CMD_READ) begin
              reading++;
            end
          end
          if (command == CMD_PROGRAM && flash_wdata !== wdata)
            fail($sformatf("program word at %04h element %0d: %035h, expected %035h",
                           addr, stream_element, flash_wdata, wdata));
          if (gap_check && stream_started && !previous_active)
            fail($sformatf("idle cycle before element %0d step %0d", stream_element, stream_step));
          if (!stream_started)
            first_command_cycle = cycle;
          stream_started = 1;
          if (stream_element >= elements_seen)
            element_seen_time[stream_element] = $realtime;
          elements_seen = stream_element + 1;
          last_command_cycle = cycle;
          last_command_time = $realtime;
          if (issued == stop_index) begin
            stop_seen = 1;
            stop_time = $realtime;
          end
          issued++;
          if (stream_element == marked_element) begin
            if (!marked_seen)
              marked_start = $realtime - period_ns;
            marked_seen = 1;
            marked_end = $realtime;
          end
          if (reading > 0) begin
            if (first_read_cycle < 0) begin
              first_read_cycle = cycle;
              first_read_time = $realtime - period_ns;
            end
            last_read_cycle = cycle;
            last_read_time = $realtime - period_ns;
            bank_reads += reading;
          end
          next_step();
        end
      end
      previous_active = active;
    end

  end

  // ---------------------------------------------------------------------------
  // Flash and fuse outputs are 0 while the core is held in reset, and a bank's
  // address and margin change only with a command to that bank

  logic [15:0] last_addr [4];
  logic [1:0] last_margin [4];

  initial
    for (int b = 0; b < 4; b++) begin
      last_addr[b] = '0;
      last_margin[b] = '0;
    end

  always @(posedge clk) begin
    if (core_seen) begin
      if (core_held) begin
        for (int b = 0; b < 4; b++)
          if (flash_addr[b] !== '0 || flash_cmd[b] !== CMD_IDLE || flash_margin[b] !== '0)
            fail($sformatf("bank %0d in reset: addr %04h cmd %0d margin %0d, expected all 0",
                           b, flash_addr[b], flash_cmd[b], flash_margin[b]));
        if (flash_wdata !== '0)
          fail($sformatf("flash_wdata %035h in reset, expected 0", flash_wdata));
        if (fuse_data !== '0)
          fail($sformatf("fuse_data %08h in reset, expected 0", fuse_data));
      end else if (!test_mode) begin
        // test_mode idles the commands after the registers, so the rule is off there
        for (int b = 0; b < 4; b++)
          if (flash_cmd[b] === CMD_IDLE && (flash_addr[b] !== last_addr[b] || flash_margin[b] !== last_margin[b]))
            fail($sformatf("bank %0d addr %04h margin %0d without a command, before addr %04h margin %0d",
                           b, flash_addr[b], flash_margin[b], last_addr[b], last_margin[b]));
      end
      for (int b = 0; b < 4; b++) begin
        last_addr[b] = core_held ? '0 : flash_addr[b];
        last_margin[b] = core_held ? '0 : flash_margin[b];
      end
    end
  end

  // Reset hold flags change with nonblocking assignments, so every monitor at
  // the hold edge still judges that edge's outputs as before the hold.
  always @(posedge clk) begin
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges == HOLD_EDGES) begin
        core_held <= 1;
        core_seen <= 1;
        core_hold_time <= $realtime;
        core_resets++;
      end
    end else begin
      core_low_edges = 0;
      core_held <= 0;
    end
  end

  always @(posedge aclk) begin
    if (axi_held) begin
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI response valid while the slave is held in reset");
    end
  end

  always @(posedge aclk) begin
    if (!axi_rst_n) begin
      axi_low_edges++;
      if (axi_low_edges == HOLD_EDGES) begin
        axi_held <= 1;
        axi_seen <= 1;
      end
    end else begin
      axi_low_edges = 0;
      axi_held <= 0;
    end
  end

  // No transfer is taken after the edge at which the core reset took hold. The
  // monitor below judges that edge too.
  always @(posedge aclk) begin
    if (core_held && rst_n === 1'b0 && $realtime > core_hold_time) begin
      if ((s_axi_arvalid && s_axi_arready === 1'b1) || (s_axi_awvalid && s_axi_awready === 1'b1))
        fail($sformatf("AXI %s taken %0.1f clk periods after the core reset took hold",
                       direction(!s_axi_arvalid), ($realtime - core_hold_time) / period_ns));
    end
  end

  // The specification's Resets section: the core reset takes hold at the fourth clk edge after
  // rst_n falls and is released at the fourth edge after it rises, and the AXI slave takes no
  // transfer from the edge at which the reset takes hold to the edge at which it is released. Edges
  // are counted from the last clk edge before each change of rst_n. A change that lands on a clk
  // edge, in scan shift or in test mode, which bypasses the synchronizer, is not judged.
  localparam int RELEASE_EDGES = 4;

  realtime last_clk_rise;
  realtime core_fall_ref;
  realtime core_rise_ref;
  bit core_fall_judged;
  bit core_rise_judged;
  int core_low_count;

  initial begin
    last_clk_rise = 0.0;
    core_fall_judged = 0;
    core_rise_judged = 0;
    core_low_count = 0;
  end

  always @(posedge clk)
    last_clk_rise = $realtime;

  // whether a change at this time lies clearly inside a clk cycle
  function automatic bit inside_cycle();
    realtime since;
    since = $realtime - last_clk_rise;
    return !in_shift && since > 0.02 * period_ns && since < 0.98 * period_ns;
  endfunction

  // the clk edge, counted from 1, that the current clk edge is after a change with the given reference
  function automatic int edge_after(realtime reference);
    return $rtoi($floor(($realtime - reference) / period_ns + 0.5));
  endfunction

  always @(negedge rst_n) begin
    core_fall_ref = last_clk_rise;
    core_fall_judged = inside_cycle() && test_mode === 1'b0;
    core_rise_judged = 0;
  end

  always @(posedge rst_n) begin
    core_rise_ref = last_clk_rise;
    core_low_count = $rtoi($floor((core_rise_ref - core_fall_ref) / period_ns + 0.5));
    core_rise_judged = core_fall_judged && inside_cycle() && test_mode === 1'b0;
  end

  always @(posedge aclk) begin
    bit closed;
    string where;
    closed = 0;
    if (test_mode === 1'b0 && !in_shift && axi_rst_n === 1'b1) begin
      if (rst_n === 1'b0 && core_fall_judged && edge_after(core_fall_ref) >= HOLD_EDGES) begin
        closed = 1;
        where = $sformatf("clk edge %0d after rst_n fell (the core reset takes hold at edge %0d)",
                          edge_after(core_fall_ref), HOLD_EDGES);
      end else if (rst_n === 1'b1 && core_rise_judged && core_low_count >= HOLD_EDGES &&
                   edge_after(core_rise_ref) <= RELEASE_EDGES) begin
        closed = 1;
        where = $sformatf("clk edge %0d after rst_n rose (the core reset is released at edge %0d)",
                          edge_after(core_rise_ref), RELEASE_EDGES);
      end
    end
    if (closed) begin
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        fail($sformatf("AXI read address taken with the core in reset, at %s", where));
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        fail($sformatf("AXI write address taken with the core in reset, at %s", where));
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        fail($sformatf("AXI write data taken with the core in reset, at %s", where));
    end
  end

  // ---------------------------------------------------------------------------
  // Fuse port: ready patterns, records per bank in order, stable data

  int fuse_mode;        // 0 ready, 1 random, 2 held low
  int fuse_percent;
  bit fuse_pulse;       // one ready cycle while held low
  bit [31:0] fuse_expected [4][$];
  int fuse_received;
  logic hold_fuse;
  logic [31:0] hold_fuse_data;

  initial begin
    fuse_mode = 0;
    fuse_percent = 50;
    fuse_pulse = 0;
    fuse_received = 0;
    fuse_ready = 1;
    hold_fuse = 0;
  end

  always @(posedge clk) begin
    case (fuse_mode)
      0: fuse_ready <= 1'b1;
      1: fuse_ready <= ($urandom_range(0, 99) < fuse_percent);
      default: begin
        fuse_ready <= fuse_pulse;
        fuse_pulse = 0;
      end
    endcase
  end

  function automatic void clear_fuse_expected();
    for (int b = 0; b < 4; b++)
      fuse_expected[b].delete();
  endfunction

  function automatic int fuse_pending();
    int total;
    total = 0;
    for (int b = 0; b < 4; b++)
      total += fuse_expected[b].size();
    return total;
  endfunction

  always @(posedge clk) begin
    int bank;
    if (core_seen) begin
      if ($isunknown(fuse_valid))
        fail("fuse_valid is unknown");
      if (test_mode && fuse_valid === 1'b1)
        fail("fuse_valid high in test mode");
      else if (core_held && fuse_valid === 1'b1)
        fail($sformatf("fuse_valid high %0d clk periods after the core reset took hold",
                       int'(($realtime - core_hold_time) / period_ns)));
      if (hold_fuse && rst_n && !test_mode && (fuse_valid !== 1'b1 || fuse_data !== hold_fuse_data))
        fail($sformatf("fuse record %08h withdrawn or changed before fuse_ready", hold_fuse_data));
      if (fuse_valid === 1'b1 && fuse_ready) begin
        fuse_received++;
        bank = fuse_data[9:8];
        if ($isunknown(fuse_data)) begin
          fail("fuse_data is unknown while fuse_valid is high");
        end else if (fuse_expected[bank].size() == 0) begin
          fail($sformatf("unexpected repair record %08h", fuse_data));
        end else begin
          if (fuse_data !== fuse_expected[bank][0])
            fail($sformatf("repair record of bank %0d: %08h, expected %08h", bank, fuse_data, fuse_expected[bank][0]));
          void'(fuse_expected[bank].pop_front());
        end
      end
      hold_fuse = fuse_valid === 1'b1 && !fuse_ready;
      hold_fuse_data = fuse_data;
    end
    if (core_held) begin
      clear_fuse_expected();
      hold_fuse = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Time at which a CTRL write with the abort bit is taken, both handshakes done

  realtime abort_time;
  bit abort_address_taken;
  bit abort_data_taken;

  initial begin
    abort_time = -1.0;
    abort_address_taken = 0;
    abort_data_taken = 0;
  end

  always @(posedge aclk) begin
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      abort_address_taken = 0;
      abort_data_taken = 0;
    end
    if (s_axi_awvalid && s_axi_awready === 1'b1 && s_axi_awaddr == A_CTRL)
      abort_address_taken = 1;
    if (s_axi_wvalid && s_axi_wready === 1'b1 && s_axi_wdata[1] && s_axi_wstrb[0])
      abort_data_taken = 1;
    if (abort_address_taken && abort_data_taken) begin
      abort_time = $realtime;
      abort_address_taken = 0;
      abort_data_taken = 0;
    end
  end

  // Time of the last read address handshake

  realtime read_address_time;

  initial
    read_address_time = -1.0;

  always @(posedge aclk)
    if (s_axi_arvalid && s_axi_arready === 1'b1)
      read_address_time = $realtime;

  // Time of the last write address handshake

  realtime write_address_time;

  initial
    write_address_time = -1.0;

  always @(posedge aclk)
    if (s_axi_awvalid && s_axi_awready === 1'b1)
      write_address_time = $realtime;

  // ---------------------------------------------------------------------------
  // Control outputs are never unknown once both resets have acted

  always @(posedge clk) begin
    if (core_seen && axi_seen) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        fail("AXI ready or valid output is unknown");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
        fail("bresp unknown while bvalid is high");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))
        fail("rresp unknown while rvalid is high");
    end
  end

  // ---------------------------------------------------------------------------
  // Drivers of the design's inputs
  // A class method's write to a module variable does not count as a change
  // in Verilator, so logic behind it is not evaluated again. The test
  // sequences therefore only post requests, and these processes drive the pins.

  // The master's timing knob, set the same way: Verilator drops a class method's write to it.
  bit timing_request;
  event timing_posted;

  always @(timing_posted)
    u_axi.random_timing = timing_request;

  logic rst_n_request;
  logic axi_rst_n_request;
  logic test_mode_request;
  logic scan_en_request;
  event inputs_posted;

  always @(inputs_posted) begin
    rst_n = rst_n_request;
    axi_rst_n = axi_rst_n_request;
    test_mode = test_mode_request;
    scan_en = scan_en_request;
  end

  // Random scan data goes in at every falling clk edge while shifting.
  bit shift_data;

  initial
    shift_data = 0;

  always @(negedge clk)
    if (shift_data)
      scan_in = 16'($urandom);

  int shift_cycles;

  initial
    shift_cycles = 0;

  always @(posedge clk)
    if (scan_en === 1'b1)
      shift_cycles++;

  // flash_wdata during the shift
  bit shift_word_armed;
  word_t shift_word_expected;
  logic [136:0] shift_word_held;
  int shift_word_edges;
  int shift_word_samples;
  int shift_word_mismatches;
  int shift_word_changes;
  logic [136:0] shift_word_previous;
  bit chain_data_seen;
  logic [136:0] shift_word_first_bad;
  int shift_word_first_bad_cycle;

  initial
    shift_word_armed = 0;

  // A value seen at a shift edge was loaded at the edge before, so the first shift edge is not
  // judged. scan_out is constant 0 until the chains are stitched in the layout.
  always @(posedge clk)
    if (shift_word_armed && scan_en === 1'b1) begin
      if (shift_word_edges > 0) begin
        shift_word_samples++;
        if (scan_out !== '0)
          chain_data_seen = 1;
        if (flash_wdata !== shift_word_previous)
          shift_word_changes++;
        shift_word_previous = flash_wdata;
        if (flash_wdata !== shift_word_expected) begin
          if (shift_word_mismatches == 0) begin
            shift_word_first_bad = flash_wdata;
            shift_word_first_bad_cycle = shift_word_edges;
          end
          shift_word_mismatches++;
        end
      end
      shift_word_edges++;
    end

  logic [15:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  logic [1:0] write_resp;
  int write_cycles;
  bit write_aborted;
  event write_posted;
  event write_done;

  initial forever begin
    @(write_posted);
    u_axi.write(write_addr, write_data, write_strb, write_resp, write_cycles, write_aborted);
    -> write_done;
  end

  logic [15:0] read_addr;
  logic [31:0] read_data;
  logic [1:0] read_resp;
  int read_cycles;
  bit read_aborted;
  event read_posted;
  event read_done;

  initial forever begin
    @(read_posted);
    u_axi.read(read_addr, read_data, read_resp, read_cycles, read_aborted);
    -> read_done;
  end

  // ---------------------------------------------------------------------------
  // Test sequences
  // They sit in a class because Verilator copies a module task's body into every
  // caller, which made the bench take a quarter of an hour to compile; class
  // methods stay single functions. The master's tasks are called from one place each.

  class fbist_bench;

    task bus_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                   output logic [1:0] resp, output int cycles, output bit aborted);
      write_addr = addr;
      write_data = data;
      write_strb = strb;
      -> write_posted;
      @(write_done);
      resp = write_resp;
      cycles = write_cycles;
      aborted = write_aborted;
    endtask

    task bus_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                  output int cycles, output bit aborted);
      read_addr = addr;
      -> read_posted;
      @(read_done);
      data = read_data;
      resp = read_resp;
      cycles = read_cycles;
      aborted = read_aborted;
    endtask

    task set_random_timing(input bit value);
      timing_request = value;
      -> timing_posted;
      #0;
    endtask

    task set_inputs(input logic core_reset_n, input logic axi_reset_n, input logic scan_test,
                    input logic shift_enable = 1'b0);
      rst_n_request = core_reset_n;
      axi_rst_n_request = axi_reset_n;
      test_mode_request = scan_test;
      scan_en_request = shift_enable;
      -> inputs_posted;
      #0;
    endtask

    // ---------------------------------------------------------------------------
    // AXI access

    task axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [1:0] expect_resp,
                   input logic [3:0] strb = 4'hF);
      logic [1:0] resp;
      int cycles;
      bit aborted;
      bus_write(addr, data, strb, resp, cycles, aborted);
      if (aborted)
        fail($sformatf("write %04h cut off", addr));
      else if (resp !== expect_resp)
        fail($sformatf("write %04h answered %0d, expected %0d", addr, resp, expect_resp));
    endtask

    task axi_read(input logic [15:0] addr, output logic [31:0] data, input logic [1:0] expect_resp);
      logic [1:0] resp;
      int cycles;
      bit aborted;
      bus_read(addr, data, resp, cycles, aborted);
      if (aborted)
        fail($sformatf("read %04h cut off", addr));
      else if (resp !== expect_resp)
        fail($sformatf("read %04h answered %0d, expected %0d", addr, resp, expect_resp));
    endtask

    task expect_read(input logic [15:0] addr, input logic [31:0] value, input string what);
      logic [31:0] data;
      axi_read(addr, data, RESP_OKAY);
      if (data !== value)
        fail($sformatf("%s at %04h reads %08h, expected %08h", what, addr, data, value));
    endtask

    // An access that must be answered at once with the given response
    task expect_prompt(input bit write, input logic [15:0] addr, input logic [1:0] expect_resp,
                       input string what);
      logic [1:0] resp;
      logic [31:0] data;
      int cycles;
      bit aborted;
      if (write)
        bus_write(addr, 32'hDEAD0000 | addr, 4'hF, resp, cycles, aborted);
      else
        bus_read(addr, data, resp, cycles, aborted);
      if (aborted)
        fail($sformatf("%s %04h cut off", what, addr));
      else if (resp !== expect_resp)
        fail($sformatf("%s %s %04h answered %0d, expected %0d", what, direction(write), addr, resp, expect_resp));
      else if (cycles > PROMPT_CYCLES)
        fail($sformatf("%s %s %04h took %0d aclk cycles", what, direction(write), addr, cycles));
    endtask

    // STATUS.stopped may only be set once the read that stops the test has left
    task read_status(output logic [31:0] status);
      axi_read(A_STATUS, status, RESP_OKAY);
      if (status[ST_STOPPED] === 1'b1 && !stop_seen)
        fail($sformatf("STATUS %08h: stopped with no failing read since the start", status));
    endtask

    task wait_cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    // ---------------------------------------------------------------------------
    // Loading the block and the model together

    task set_registers(input bit [3:0] banks, input bit [15:0] first, input bit [15:0] last,
                       input bit [15:0] threshold, input bit [15:0] program_pulse = 1,
                       input bit [15:0] erase_pulse = 1, input bit [31:0] lfsr_seed = 1,
                       input word_t mask = '1);
      axi_write(A_BANK_ENABLE, {28'b0, banks}, RESP_OKAY);
      axi_write(A_ADDR_RANGE, {last, first}, RESP_OKAY);
      axi_write(A_THRESHOLD, {16'b0, threshold}, RESP_OKAY);
      axi_write(A_PULSE, {erase_pulse, program_pulse}, RESP_OKAY);
      axi_write(A_LFSR_SEED, lfsr_seed, RESP_OKAY);
      for (int k = 0; k < 4; k++)
        axi_write(A_MASK + 16'(4 * k), mask[32 * k +: 32], RESP_OKAY);
      axi_write(A_MASK + 16'd16, {23'b0, mask[136:128]}, RESP_OKAY);
      model.bank_enable = banks;
      model.addr_first = first;
      model.addr_last = last;
      model.threshold = threshold;
      model.program_pulse = program_pulse;
      model.erase_pulse = erase_pulse;
      model.lfsr_seed = lfsr_seed;
      model.compare_mask = mask;
    endtask

    task load_code(input bit [12:0] limits [13], input bit [7:0] offsets [13]);
      for (int l = 1; l <= 12; l++) begin
        axi_write(A_CODE_LIMIT + 16'(4 * (l - 1)), {19'b0, limits[l]}, RESP_OKAY);
        axi_write(A_CODE_OFFSET + 16'(4 * (l - 1)), {24'b0, offsets[l]}, RESP_OKAY);
        model.code_limit[l] = limits[l];
        model.code_offset[l] = offsets[l];
      end
    endtask

    task write_program_word(input int index, input bit [31:0] value);
      axi_write(A_PROGRAM + 16'(4 * index), value, RESP_OKAY);
      model.program_words[index] = value;
    endtask

    task write_table_word(input int index, input bit [31:0] value);
      axi_write(A_CODE + 16'(4 * index), value, RESP_OKAY);
      model.code_table[index] = value;
    endtask

    task load_program(fbist_program prog);
      load_code(prog.code_limit, prog.code_offset);
      for (int n = 0; n < prog.table_size; n++)
        write_table_word(n, prog.table_words[n]);
      foreach (prog.words[i])
        write_program_word(i, prog.words[i]);
    endtask

    task write_image(input int row, input int slice, input bit [31:0] value, input bit [3:0] strb = 4'hF);
      axi_write(A_IMAGE + 16'(16 * row + 4 * slice), value, RESP_OKAY, strb);
      for (int k = 0; k < 4; k++)
        if (strb[k])
          model.image[row][32 * slice + 8 * k +: 8] = value[8 * k +: 8];
    endtask

    // ---------------------------------------------------------------------------
    // Running a test

    // the address handshake of the last CTRL write of start_test
    realtime start_time;

    // Without a repair threshold nothing can stall the scheduler, so every
    // command cycle of the test follows the one before.
    task start_test(input logic [31:0] ctrl = CTRL_START);
      model.start_test();
      arm_stream();
      gap_check = model.threshold == 0;
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < model.repairs[b].size(); i++)
          fuse_expected[b].push_back(model.repairs[b][i]);
      start_issue_cycle = cycle;
      axi_write(A_CTRL, ctrl, RESP_OKAY);
      start_time = write_address_time;
    endtask

    // A read element takes a cycle for each lane group at every address.
    task wait_test_end(input int limit_cycles, output logic [31:0] status);
      longint deadline;
      deadline = cycle + longint'(limit_cycles) * LANE_GROUPS;
      forever begin
        read_status(status);
        if (status[ST_DONE] === 1'b1 && status[ST_BUSY] === 1'b0)
          break;
        if (cycle > deadline) begin
          fail($sformatf("test still running after %0d cycles, STATUS %08h", limit_cycles, status));
          break;
        end
        wait_cycles(40);
      end
    endtask

    task finish_test(input logic [31:0] status);
      armed = 0;
      check(status[ST_ERROR] === model.decode_error,
            $sformatf("STATUS.error %0d, expected %0d", status[ST_ERROR], model.decode_error));
      check(status[ST_STOPPED] === model.stopped,
            $sformatf("STATUS.stopped %0d, expected %0d", status[ST_STOPPED], model.stopped));
      if (model.stopped)
        check(issued == model.cycles_run, $sformatf("stopped test issued %0d command cycles, expected %0d",
                                                    issued, model.cycles_run));
      else
        check(stream_complete(), $sformatf("test ended after %0d of %0d elements, step %0d",
                                           stream_element, model.elements.size(), stream_step));
      if (first_command_cycle >= 0)
        check(first_command_cycle - start_issue_cycle >= 256,
              $sformatf("first command %0d cycles after the start, before the counter clear",
                        first_command_cycle - start_issue_cycle));
      check_elements("after the test");
    endtask

    // ELEMENTS against the elements that had a command on the ports, once STATUS.busy is low
    task check_elements(input string what);
      check(model.elements_run == elements_seen,
            $sformatf("ELEMENTS %s: %0d elements had a command on the ports, the model expects %0d",
                      what, elements_seen, model.elements_run));
      expect_read(A_ELEMENTS, elements_seen, {"ELEMENTS ", what});
    endtask

    task run_test(input int limit_cycles = 60000);
      logic [31:0] status;
      start_test();
      wait_test_end(limit_cycles, status);
      finish_test(status);
    endtask

    // Logs, counts and programmed words against the model
    task check_results(input bit all_counts = 0, input int count_samples = 8);
      logic [31:0] data;
      int column;
      for (int b = 0; b < 4; b++) begin
        axi_read(A_LOG_COUNT + 16'(4 * b), data, RESP_OKAY);
        if (data !== {model.overflow[b], 7'b0, 9'(model.log_count[b])})
          fail($sformatf("LOG_COUNT%0d %08h, expected %0d records and %0d overflow",
                         b, data, model.log_count[b], model.overflow[b]));
        for (int i = 0; i < model.log_count[b]; i++)
          expect_read(A_LOG + 16'(1024 * b + 4 * i), model.log_records[b][i], $sformatf("log %0d record %0d", b, i));
        for (int c = 0; c < 256; c++) begin
          if (all_counts || model.column_count[b][c] != 0)
            expect_read(A_COUNT + 16'(1024 * b + 4 * c), {16'b0, model.column_count[b][c]},
                        $sformatf("count bank %0d column %0d", b, c));
        end
        for (int k = 0; k < count_samples && !all_counts; k++) begin
          column = $urandom_range(0, 255);
          expect_read(A_COUNT + 16'(1024 * b + 4 * column), {16'b0, model.column_count[b][column]},
                      $sformatf("count bank %0d column %0d", b, column));
        end
      end
      check_flash();
    endtask

    function void check_flash();
      int mismatches;
      mismatches = 0;
      foreach (model.flash.cells[key])
        if (flash_store.stored(key >> 16, 16'(key)) != model.flash.cells[key]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("flash bank %0d word %04h holds %035h, expected %035h", key >> 16, 16'(key),
                           flash_store.stored(key >> 16, 16'(key)), model.flash.cells[key]));
        end
      foreach (flash_store.cells[key])
        if (!model.flash.cells.exists(key) && flash_store.cells[key] != model.flash.initial_word(key >> 16, 16'(key))) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("flash bank %0d word %04h written, not in the model", key >> 16, 16'(key)));
        end
    endfunction

    task wait_fuse_drained(input int limit_cycles = 20000);
      longint deadline;
      deadline = cycle + limit_cycles;
      while (fuse_pending() > 0 && cycle < deadline)
        @(posedge clk);
      if (fuse_pending() > 0)
        fail($sformatf("%0d repair records never arrived", fuse_pending()));
      wait_cycles(20);
    endtask

    function int model_fails();
      int total;
      total = 0;
      for (int b = 0; b < 4; b++)
        total += model.log_count[b] + model.overflow[b];
      return total;
    endfunction

    // ---------------------------------------------------------------------------
    // Resets

    // Assert a reset at a point inside the current clk cycle, for a length in clk periods
    task pulse_resets(input bit core, input bit axi, input real length_cycles, input real phase = 0.5);
      #(phase * period_ns);
      set_inputs(core ? 1'b0 : rst_n, axi ? 1'b0 : axi_rst_n, test_mode);
      #(length_cycles * period_ns);
      set_inputs(core ? 1'b1 : rst_n, axi ? 1'b1 : axi_rst_n, test_mode);
    endtask

    // Both resets from time 0; each is released 0.3 periods after its last low edge
    task power_up(input int core_cycles = 10, input int axi_cycles = 10);
      set_inputs(0, 0, 0);
      for (int k = 1; k <= (core_cycles > axi_cycles ? core_cycles : axi_cycles); k++) begin
        @(posedge clk);
        if (k == core_cycles || k == axi_cycles) begin
          #(0.3 * period_ns);
          set_inputs(k >= core_cycles, k >= axi_cycles, 0);
        end
      end
      wait_cycles(8);
    endtask

    // A core reset cuts the running test; the model follows the commands that left
    function void cut_model_test();
      model.cut_test(issued);
      clear_fuse_expected();
    endfunction

    // Status registers after a core reset
    task check_status_reset(input string what);
      expect_read(A_STATUS, 32'h0, {"STATUS after ", what});
      expect_read(A_MBIST_FAIL, 32'h0, {"MBIST_FAIL after ", what});
      expect_read(A_ELEMENTS, 32'h0, {"ELEMENTS after ", what});
      for (int b = 0; b < 4; b++)
        expect_read(A_LOG_COUNT + 16'(4 * b), 32'h0, $sformatf("LOG_COUNT%0d after %s", b, what));
    endtask

    task check_reset_values();
      check_status_reset("reset");
      expect_read(A_BANK_ENABLE, 32'hF, "BANK_ENABLE after reset");
      expect_read(A_ADDR_RANGE, 32'hFFFF0000, "ADDR_RANGE after reset");
      expect_read(A_LFSR_SEED, 32'h1, "LFSR_SEED after reset");
      expect_read(A_THRESHOLD, 32'h0, "REPAIR_THRESHOLD after reset");
      expect_read(A_PULSE, 32'h00010001, "PULSE after reset");
      expect_read(A_STOP_ON_FAIL, 32'h0, "STOP_ON_FAIL after reset");
      for (int k = 0; k < 4; k++)
        expect_read(A_MASK + 16'(4 * k), 32'hFFFFFFFF, "COMPARE_MASK after reset");
      expect_read(A_MASK + 16'd16, 32'h1FF, "COMPARE_MASK4 after reset");
      for (int l = 0; l < 12; l++) begin
        expect_read(A_CODE_LIMIT + 16'(4 * l), 32'h0, "CODE_LIMIT after reset");
        expect_read(A_CODE_OFFSET + 16'(4 * l), 32'h0, "CODE_OFFSET after reset");
      end
      model.set_reset_values();
    endtask

    // ---------------------------------------------------------------------------
    // Programs

    function fbist_program new_program();
      fbist_program result;
      result = new();
      return result;
    endfunction

    function bit [31:0] read_raw_ones(bit descend = 0, bit [1:0] margin = 0);
      return make_template(OP_READ, descend, PAT_SOLID, 1, 1, margin);
    endfunction

    localparam bit [31:0] T_END = 32'h0;

    // Program, code and table from a file written by tests/cases/march_faults.py:
    // table size, program size, 12 limits, 12 offsets, 256 table words, 1024 program words
    bit [31:0] case_words [1306];

    task load_case_file(input string path);
      bit [12:0] limits [13];
      bit [7:0] offsets [13];
      $readmemh(path, case_words);
      limits[0] = 0;
      offsets[0] = 0;
      for (int l = 1; l <= 12; l++) begin
        limits[l] = case_words[1 + l][12:0];
        offsets[l] = case_words[13 + l][7:0];
      end
      load_code(limits, offsets);
      for (int n = 0; n < case_words[0]; n++)
        write_table_word(n, case_words[26 + n]);
      for (int i = 0; i < case_words[1]; i++)
        write_program_word(i, case_words[282 + i]);
    endtask

    // ---------------------------------------------------------------------------
    // Model self-check: code properties that every run relies on

    task check_model();
      word_t word;
      word_t flipped;
      fbist_program prog;
      fbist_model scratch;
      bit [127:0] data;
      for (int t = 0; t < 8; t++) begin
        for (int k = 0; k < 4; k++)
          data[32 * k +: 32] = $urandom;
        word = encode(data);
        check(syndrome(word) == 0, "model: codeword with a nonzero syndrome");
        flipped = word;
        flipped[t * 17] = ~flipped[t * 17];
        if (t * 17 < 128)
          check(syndrome(flipped ^ word) == {1'b1, 8'(data_position(t * 17))}, "model: single data error syndrome");
      end
      check(syndrome({1'b0, 8'h04, 128'h0}) == 9'h104, "model: check bit 2 syndrome");
      check(syndrome({1'b1, 8'h00, 128'h0}) == 9'h100, "model: parity bit syndrome");
      check(encode(128'h1) == {1'b1, 8'h03, 128'h1}, "model: encode of d[0]");
      check(lfsr_chunk(32'h1, 16'h0, 0) != lfsr_chunk(32'h1, 16'h1, 0), "model: LFSR ignores the address");
      check(encode('0) == '0, "model: encode of zero");

      // a code with every length from 1 to 12 decodes back to its sequence
      prog = new_program();
      for (int s = 0; s < 13; s++)
        prog.add(make_template(OP_READ, 0, 3'(s / 4), 0, 0, 2'(s % 4)));
      prog.add(T_END);
      prog.build('{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 12, 12, 12});
      scratch = new(faults);
      scratch.code_limit = prog.code_limit;
      scratch.code_offset = prog.code_offset;
      scratch.code_table = prog.table_words;
      foreach (prog.words[i])
        scratch.program_words[i] = prog.words[i];
      scratch.decode();
      check(!scratch.decode_error && scratch.elements.size() == 13, "model: decode of the full-length code");
      foreach (scratch.elements[i])
        check(scratch.elements[i] == prog.templates[i], "model: decoded template differs");
      check(prog.code_limit[12] == 13'h1000, "model: complete code does not reach 4096");
    endtask

    // ===========================================================================
    // Tests

    // All-bank read over 4,096 addresses with the checkerboard and its inverse on alternate words
    task test_workload();
      fbist_program prog;
      real bits_per_cycle;
      for (int b = 0; b < 4; b++)
        flash_store.preload_template[b] = make_template(OP_READ, 0, PAT_CHECKER);
      model.flash.preload_template = flash_store.preload_template;
      set_registers(4'hF, 16'h0000, 16'h0FFF, 0);
      prog = new_program();
      prog.add(make_template(OP_READ, 0, PAT_CHECKER));
      prog.add(make_template(OP_READ, 1, PAT_CHECKER));
      prog.add(T_END);
      prog.build();
      load_program(prog);

      run_test();

      check(model_fails() == 0, "workload: the model predicts fails");
      check(issued == 8192 * LANE_GROUPS, $sformatf("workload: %0d command cycles, expected %0d", issued, 8192 * LANE_GROUPS));
      check(last_command_cycle - first_command_cycle + 1 == issued,
            $sformatf("workload: %0d command cycles span %0d cycles", issued, last_command_cycle - first_command_cycle + 1));
      check(bank_reads == 4 * 8192, $sformatf("workload: %0d bank reads", bank_reads));
      check_results(0, 4);
      check(fuse_received == 0, "workload: repair records sent");

      bits_per_cycle = 128.0 * bank_reads / (last_read_cycle - first_read_cycle + 1);
      $display("FIGURE compare_bits_per_cycle %0.2f", bits_per_cycle);
      $display("FIGURE workload_start_ns %0.3f", first_read_time);
      $display("FIGURE workload_end_ns %0.3f", last_read_time + 5 * period_ns);
      $display("FIGURE cycles %0d", last_read_cycle - first_read_cycle + 1);
    endtask

    // Full march with faults on every bank, then a stuck column over many elements
    task test_march_faults();
      fbist_program prog;
      word_t mask;
      int gaps [$] = '{1, 2, 3, 4, 5, 6, 1, 1, 6, 2, 5, 3, 4, 2, 1, 6, 3, 5, 1, 4, 6, 2, 3, 1, 5};

      // part A: the stored march over 512 words across the 7FFF to 8000 carry
      faults.add_stuck(0, 16'h7F85, 5, 1);
      faults.add_stuck(0, 16'h8003, 130, 0);
      faults.add_stuck(0, 16'h8100, 17, 0);
      faults.add_stuck(0, 16'h8100, 90, 0);
      faults.add_stuck(0, 16'h7FFF, 136, 1);
      faults.add_column(1, 8'h35, 77, 1);
      faults.dead_bank[2] = 1;
      faults.dead_word = {9'h0A5, {4{32'h0F0F_3C3C}}};
      faults.add_stuck(3, 16'h8010, 100, 0);
      faults.add_stuck(3, 16'h8011, 128, 1);
      mask = '1;
      mask[100] = 0;
      mask[130] = 0;

      fuse_mode = 1;
      fuse_percent = 40;
      set_registers(4'hF, 16'h7F80, 16'h817F, 3, 3, 2, 32'hC0DE_1234, mask);
      load_case_file("tests/cases/march_faults.hex");
      run_test();
      check(model.elements.size() == 17, $sformatf("march: the stored program decodes to %0d elements", model.elements.size()));
      check(model.log_count[0] > 0 && model.log_count[1] > 0 && model.overflow[2] > 0 && model.log_count[3] > 0,
            "march: the faults give no fail on some bank");
      check_results(1);
      wait_fuse_drained();

      // part B: a stuck column read by 120 elements over four words
      faults.clear();
      faults.add_column(1, 8'h41, 3, 0);
      faults.add_stuck(0, 16'h0042, 0, 0);
      faults.dead_bank[2] = 1;
      set_registers(4'hF, 16'h0040, 16'h0043, 100, 1, 1, 32'h1);
      prog = new_program();
      for (int e = 0; e < 120; e++)
        prog.add(read_raw_ones(e[0], 2'(e / 2)));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      fuse_mode = 0;
      run_test();
      check(model.column_count[1][8'h41] == 120 && model.repairs[1].size() == 1 && model.overflow[2] == 224,
            "march: stuck column case is not what it should be");
      check_results(0, 4);
      wait_fuse_drained();

      // part C: a dead bank over 67,968 reads saturates its overflow count, and
      // its column counts pass 255
      faults.clear();
      faults.dead_bank[2] = 1;
      set_registers(4'hF, 16'h8180, 16'hD9FF, 200);
      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(read_raw_ones(1));
      prog.add(read_raw_ones(0, 1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      fuse_mode = 1;
      fuse_percent = 70;
      run_test(100000);
      check(model.overflow[2] == 16'hFFFF && model.column_count[2][0] > 255,
            "march: the model does not saturate the overflow count");
      check_results(1);
      wait_fuse_drained();

      // part D: one address that fails on every bank, read again after 1 to 6
      // cycles. Erases (2 cycles) and programs (1 cycle) fill the gaps, so every
      // distance that the count forwarding covers occurs, each several times.
      faults.clear();
      faults.dead_bank[0] = 1;
      faults.dead_word = {9'h0F0, {4{32'h8000_0001}}};
      faults.add_column(1, 8'h5A, 64, 0);
      faults.add_stuck(2, 16'h2C5A, 130, 0);
      faults.add_column(3, 8'h5A, 127, 0);
      set_registers(4'hF, 16'h2C5A, 16'h2C5A, 0, 1, 2);
      prog = new_program();
      prog.add(read_raw_ones(0));
      foreach (gaps[i]) begin
        repeat ((gaps[i] - 1) / 2)
          prog.add(make_template(OP_ERASE));
        if ((gaps[i] - 1) % 2 == 1)
          prog.add(make_template(OP_PROGRAM, 0, PAT_CHECKER, i[0]));
        prog.add(read_raw_ones(i[1], 2'(i % 4)));
      end
      prog.add(T_END);
      prog.build();
      load_program(prog);
      fuse_mode = 0;
      run_test();
      for (int b = 0; b < 4; b++)
        check(model.column_count[b][8'h5A] == gaps.size() + 1,
              $sformatf("march: bank %0d of the model counts %0d fails on one column", b, model.column_count[b][8'h5A]));
      check_results(0, 2);

      // part E: ranges of 2 to 6 words read over and over, so each failing
      // column comes back after as many cycles, with other columns between
      for (int span = 2; span <= 6; span++) begin
        bit [15:0] first;
        first = 16'(16'h0100 * span + 16'h00FC);
        faults.clear();
        faults.dead_bank[span % 4] = 1;
        faults.dead_word = '0;
        for (int b = 0; b < 4; b++) begin
          faults.add_column(b, 8'(first + b % span), 10 + b, 0);
          faults.add_stuck(b, 16'(first + (b + 1) % span), 3 * b, 0);
        end
        set_registers(4'hF, first, 16'(first + span - 1), 5);
        prog = new_program();
        for (int e = 0; e < 12; e++)
          prog.add(read_raw_ones(e == 8, 2'(e % 4)));
        prog.add(T_END);
        prog.build();
        load_program(prog);
        run_test();
        check_results(0, 2);
        wait_fuse_drained();
      end
    endtask

    // Program and erase elements, erase verify, LFSR up and down, image data
    task test_program_erase();
      fbist_program prog;
      bit [3:0] strb;

      for (int b = 0; b < 4; b++)
        flash_store.preload_template[b] = make_template(OP_READ, 0, PAT_ADDRESS, 1);
      model.flash.preload_template = flash_store.preload_template;

      // image rows for 0FF8 to 1017, loaded with byte strobes
      for (int a = 16'h0FF8; a <= 16'h1017; a++)
        for (int s = 0; s < 4; s++) begin
          write_image(a % 512, s, $urandom);
          strb = 4'($urandom_range(1, 14));
          write_image(a % 512, s, $urandom, strb);
        end

      set_registers(4'hF, 16'h0FF8, 16'h1017, 0, 2, 3, 32'h8BAD_F00D);
      prog = new_program();
      prog.add(make_template(OP_ERASE, 0));
      prog.add(read_raw_ones(0, 2));
      prog.add(make_template(OP_PROGRAM, 0, PAT_LFSR));
      prog.add(make_template(OP_READ, 1, PAT_LFSR));
      prog.add(make_template(OP_ERASE, 1));
      prog.add(read_raw_ones(1, 0));
      prog.add(make_template(OP_PROGRAM, 1, PAT_STRIPE, 1, 0, 1));
      prog.add(make_template(OP_READ, 0, PAT_STRIPE, 1, 0, 1));
      prog.add(make_template(OP_ERASE, 0));
      prog.add(make_template(OP_PROGRAM, 0, PAT_IMAGE));
      prog.add(make_template(OP_READ, 1, PAT_IMAGE, 0, 0, 3));
      prog.add(make_template(OP_ERASE, 1));
      prog.add(make_template(OP_PROGRAM, 0, PAT_SOLID, 0, 1));
      prog.add(make_template(OP_READ, 1, PAT_SOLID, 0, 1));
      prog.add(T_END);
      prog.build();
      load_program(prog);

      // the LFSR program element on all banks is the window of the program power figures
      marked_element = 2;
      run_test();
      marked_element = -1;
      check(model_fails() == 0, "program_erase: the model predicts fails");
      check_results(0, 2);
      check(marked_seen, "program_erase: no command of the LFSR program element");
      $display("FIGURE program_start_ns %0.3f", marked_start);
      $display("FIGURE program_end_ns %0.3f", marked_end);

      // pulses of 0 act as 1; bank 2 is left out and keeps its words
      set_registers(4'b1011, 16'h0FF8, 16'h1017, 0, 0, 0, 32'h0000_0001);
      prog = new_program();
      prog.add(make_template(OP_ERASE, 1));
      prog.add(read_raw_ones(0, 1));
      prog.add(make_template(OP_PROGRAM, 1, PAT_SOLID, 1));
      prog.add(make_template(OP_READ, 0, PAT_SOLID, 1, 0, 2));
      prog.add(make_template(OP_ERASE, 0));
      prog.add(make_template(OP_PROGRAM, 0, PAT_ADDRESS, 1));
      prog.add(make_template(OP_READ, 1, PAT_ADDRESS, 1));
      prog.add(make_template(OP_PROGRAM, 1, PAT_CHECKER));
      prog.add(make_template(OP_ERASE, 0));
      prog.add(make_template(OP_PROGRAM, 1, PAT_CHECKER, 1));
      prog.add(make_template(OP_READ, 0, PAT_CHECKER, 1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      run_test();
      check(model_fails() == 0, "program_erase: the model predicts fails");
      check_results(0, 2);
      check(fuse_received == 0, "program_erase: repair records sent");
    endtask

    // Repair queues filled while fuse_ready is low
    task test_backpressure();
      fbist_program prog;
      logic [31:0] status;
      longint stalled_at;

      faults.dead_bank[0] = 1;
      faults.dead_word = '0;
      faults.add_column(1, 8'h10, 40, 0);
      faults.add_column(1, 8'h11, 41, 0);
      for (int c = 0; c < 24; c++) begin
        faults.add_column(1, 8'(11 * c + 5), c + 50, 0);
        faults.add_column(2, 8'(13 * c + 1), c + 90, 0);
      end
      for (int c = 0; c < 32; c++)
        faults.add_column(3, 8'(7 * c + 3), c, 0);
      set_registers(4'hF, 16'h0000, 16'h03FF, 1);
      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(read_raw_ones(1, 1));
      prog.add(read_raw_ones(0, 2));
      prog.add(T_END);
      prog.build();
      load_program(prog);

      // The queue depth is the design's own, so a stall is reported, not required.
      fuse_mode = 2;
      start_test();
      wait_cycles(3000);
      stalled_at = issued;
      wait_cycles(500);
      $display("backpressure: %0d then %0d of %0d command cycles with fuse_ready low",
               stalled_at, issued, model.total_cycles);
      read_status(status);
      check(status[ST_BUSY] === 1'b1 || issued == model.total_cycles, "backpressure: test ended before all reads");

      // drain slowly, then hold low again to the end of the test
      fuse_mode = 1;
      fuse_percent = 20;
      wait_cycles(4000);
      fuse_mode = 2;
      wait_test_end(200000, status);
      fuse_mode = 1;
      finish_test(status);
      check_results(0, 4);
      check(model.repairs[0].size() == 256 && model.repairs[1].size() >= 24 && model.repairs[2].size() == 24 &&
            model.repairs[3].size() == 32, "backpressure: model repair lists");
      wait_fuse_drained();

      // every bank fails every read, so all four queues fill to the last entry
      faults.clear();
      faults.dead_bank = 4'hF;
      faults.dead_word = {9'h1FF, 128'h0};
      set_registers(4'hF, 16'h0300, 16'h033F, 1);
      prog = new_program();
      prog.add(read_raw_ones(1, 3));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      fuse_mode = 2;
      start_test();
      wait_cycles(1200);
      fuse_mode = 1;
      fuse_percent = 60;
      wait_test_end(50000, status);
      finish_test(status);
      wait_fuse_drained();
      check_results(0, 2);

      // records still queued at the end of one test go out after the next start
      faults.clear();
      faults.add_column(2, 8'h20, 9, 0);
      faults.add_column(2, 8'h21, 9, 0);
      faults.add_stuck(3, 16'h0022, 9, 0);
      set_registers(4'hF, 16'h0020, 16'h0023, 2);
      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(read_raw_ones(1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      fuse_mode = 2;
      run_test();
      check(fuse_pending() == 3, $sformatf("backpressure: %0d records expected in the queue", fuse_pending()));
      faults.clear();
      faults.add_column(2, 8'h22, 9, 0);
      start_test();
      wait_cycles(600);
      fuse_mode = 1;
      fuse_percent = 50;
      wait_test_end(20000, status);
      finish_test(status);
      wait_fuse_drained();
      check_results(0, 2);
    endtask

    // 129 elements, 128 then END, a code word outside the code, op codes taken as END
    task test_long_program();
      fbist_program prog;

      faults.add_stuck(1, 16'h0006, 7, 0);
      set_registers(4'hF, 16'h0005, 16'h0006, 128);
      prog = new_program();
      for (int e = 0; e < 129; e++)
        prog.add(read_raw_ones(e[0], 2'(e % 3)));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      run_test();
      check(model.decode_error && model.elements.size() == 128, "long_program: model does not stop at 128");
      check(model.repairs[1].size() == 1 && model.repairs[1][0][16:10] == 7'd127, "long_program: model repair");
      check_results(0, 2);
      wait_fuse_drained();

      // exactly 128 elements end normally, here at the top of the address space
      faults.add_stuck(2, 16'hFFFF, 135, 0);
      set_registers(4'hF, 16'hFFFE, 16'hFFFF, 100);
      prog = new_program();
      for (int e = 0; e < 128; e++)
        prog.add(read_raw_ones(e[1], 2'(e % 4)));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      run_test();
      check(!model.decode_error && model.elements.size() == 128, "long_program: model with 128 elements");
      check_results(0, 2);
      wait_fuse_drained();

      // a code word outside an incomplete code after three elements: 00 01 10 then twelve ones
      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(read_raw_ones(1));
      prog.add(make_template(OP_READ, 0, PAT_SOLID, 1, 1, 2));
      prog.add(T_END);
      prog.encode_count = 3;
      prog.add_tail(32'hFFF, 12);
      prog.build('{2, 2, 2, 3});
      load_program(prog);
      check(prog.code_limit[12] == 13'd3584, "long_program: incomplete code limit");
      run_test();
      check(model.decode_error && model.elements.size() == 3, "long_program: model bad code word");
      check_results(0, 2);

      // op codes 4 to 7 end the program; patterns 6 and 7 are solid; one address
      set_registers(4'hF, 16'h00FF, 16'h00FF, 0);
      prog = new_program();
      prog.add(make_template(OP_READ, 0, 3'd6, 1, 1));
      prog.add(make_template(OP_READ, 1, 3'd7, 1, 1, 3));
      prog.add(32'h0000_0005 | (32'h1 << TPL_RAW));
      prog.add(read_raw_ones(0));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      run_test();
      check(!model.decode_error && model.elements.size() == 2, "long_program: model op 5 as END");
      check_results(0, 2);

      // an empty program
      prog = new_program();
      prog.add(T_END);
      prog.build();
      load_program(prog);
      run_test();
      check(issued == 0, "long_program: empty program issued commands");
      wait_fuse_drained();
    endtask

    // Every window while idle, during a long test and during MBIST
    task access_all_windows(input bit during_mbist, input string what);
      logic [1:0] busy_window;
      busy_window = RESP_SLVERR;
      expect_prompt(0, A_PROGRAM + 16'h0010, busy_window, {what, " program"});
      expect_prompt(1, A_PROGRAM + 16'h0FFC, busy_window, {what, " program"});
      expect_prompt(0, A_CODE + 16'h0004, busy_window, {what, " code"});
      expect_prompt(1, A_CODE + 16'h03FC, busy_window, {what, " code"});
      expect_prompt(0, A_IMAGE + 16'h0020, busy_window, {what, " image"});
      expect_prompt(1, A_IMAGE + 16'h1FFC, busy_window, {what, " image"});
      for (int b = 0; b < 4; b++) begin
        expect_prompt(0, A_COUNT + 16'(1024 * b + 4 * (b + 1)), busy_window, {what, " counts"});
        expect_prompt(1, A_COUNT + 16'(1024 * b + 8), busy_window, {what, " counts"});
        expect_prompt(1, A_LOG + 16'(1024 * b), RESP_SLVERR, {what, " log write"});
      end
      if (during_mbist)
        for (int b = 0; b < 4; b++)
          expect_prompt(0, A_LOG + 16'(1024 * b + 4), RESP_SLVERR, {what, " log"});
      expect_prompt(1, A_BANK_ENABLE, RESP_SLVERR, {what, " register write"});
      expect_prompt(1, A_ADDR_RANGE, RESP_SLVERR, {what, " register write"});
      expect_prompt(1, A_LFSR_SEED, RESP_SLVERR, {what, " register write"});
      expect_prompt(1, A_THRESHOLD, RESP_SLVERR, {what, " register write"});
      expect_prompt(1, A_PULSE, RESP_SLVERR, {what, " register write"});
      expect_prompt(1, A_STOP_ON_FAIL, RESP_SLVERR, {what, " register write"});
      expect_prompt(1, A_MASK + 16'd8, RESP_SLVERR, {what, " register write"});
      expect_prompt(1, A_CODE_LIMIT + 16'd12, RESP_SLVERR, {what, " register write"});
      expect_prompt(1, A_CODE_OFFSET + 16'd44, RESP_SLVERR, {what, " register write"});
      expect_prompt(1, A_STATUS, RESP_SLVERR, {what, " read-only write"});
      expect_prompt(1, A_LOG_COUNT + 16'd4, RESP_SLVERR, {what, " read-only write"});
      expect_prompt(0, 16'h0024, RESP_DECERR, {what, " unmapped"});
      expect_prompt(1, 16'h9000, RESP_DECERR, {what, " unmapped"});
      expect_prompt(0, A_STATUS, RESP_OKAY, {what, " STATUS"});
      expect_prompt(0, A_MBIST_FAIL, RESP_OKAY, {what, " MBIST_FAIL"});
      expect_prompt(0, A_ELEMENTS, RESP_OKAY, {what, " ELEMENTS"});
      for (int b = 0; b < 4; b++)
        expect_prompt(0, A_LOG_COUNT + 16'(4 * b), RESP_OKAY, {what, " LOG_COUNT"});
    endtask

    // Configuration registers still hold what the model has
    task check_configuration();
      expect_read(A_BANK_ENABLE, {28'b0, model.bank_enable}, "BANK_ENABLE");
      expect_read(A_ADDR_RANGE, {model.addr_last, model.addr_first}, "ADDR_RANGE");
      expect_read(A_LFSR_SEED, model.lfsr_seed, "LFSR_SEED");
      expect_read(A_THRESHOLD, {16'b0, model.threshold}, "REPAIR_THRESHOLD");
      expect_read(A_PULSE, {model.erase_pulse, model.program_pulse}, "PULSE");
      expect_read(A_STOP_ON_FAIL, {31'b0, model.stop_on_fail}, "STOP_ON_FAIL");
      expect_read(A_MASK + 16'd8, model.compare_mask[95:64], "COMPARE_MASK2");
      expect_read(A_CODE_LIMIT + 16'd12, {19'b0, model.code_limit[4]}, "CODE_LIMIT4");
      expect_read(A_CODE_OFFSET + 16'd44, {24'b0, model.code_offset[12]}, "CODE_OFFSET12");
    endtask

    task seed_memories();
      write_program_word(4, $urandom);
      write_program_word(1023, $urandom);
      write_table_word(1, $urandom);
      write_table_word(255, $urandom);
      write_image(2, 0, $urandom);
      write_image(511, 3, $urandom);
    endtask

    task check_memories(input string what);
      expect_read(A_PROGRAM + 16'h0010, model.program_words[4], {what, " program word 4"});
      expect_read(A_PROGRAM + 16'h0FFC, model.program_words[1023], {what, " program word 1023"});
      expect_read(A_CODE + 16'h0004, model.code_table[1], {what, " code word 1"});
      expect_read(A_CODE + 16'h03FC, model.code_table[255], {what, " code word 255"});
      expect_read(A_IMAGE + 16'h0020, model.image[2][31:0], {what, " image row 2"});
      expect_read(A_IMAGE + 16'h1FFC, model.image[511][127:96], {what, " image row 511"});
    endtask

    task test_windows();
      fbist_program prog;
      logic [31:0] status;
      logic [31:0] data;
      logic [1:0] resp [2];
      int cycles [2];
      bit aborted [2];
      logic [31:0] read_data;
      int entries;
      bit [15:0] unmapped [16] = '{16'h0024, 16'h002C, 16'h0044, 16'h007C, 16'h00B0, 16'h00F0, 16'h0110, 16'h0FFC,
                                   16'h2400, 16'h3FFC, 16'h6000, 16'h7FFC, 16'h9000, 16'h9FFC, 16'hB000, 16'hFFFC};

      // idle: reset values, read and write of every window
      check_reset_values();
      expect_read(A_CTRL, 32'h0, "CTRL");
      axi_write(A_LFSR_SEED, 32'h1234_5678, RESP_OKAY);
      axi_write(A_LFSR_SEED, 32'hAABB_CCDD, RESP_OKAY, 4'b0101);
      expect_read(A_LFSR_SEED, 32'h12BB_56DD, "LFSR_SEED with byte strobes");
      axi_write(A_BANK_ENABLE, 32'hFFFF_FFF5, RESP_OKAY);
      expect_read(A_BANK_ENABLE, 32'h5, "BANK_ENABLE width");
      axi_write(A_THRESHOLD, 32'hFFFF_FFFF, RESP_OKAY);
      expect_read(A_THRESHOLD, 32'h0000_FFFF, "REPAIR_THRESHOLD width");
      axi_write(A_MASK + 16'd16, 32'hFFFF_FFFF, RESP_OKAY);
      expect_read(A_MASK + 16'd16, 32'h1FF, "COMPARE_MASK4 width");
      axi_write(A_CODE_LIMIT, 32'hFFFF_FFFF, RESP_OKAY);
      expect_read(A_CODE_LIMIT, 32'h1FFF, "CODE_LIMIT1 width");
      axi_write(A_CODE_OFFSET + 16'd4, 32'hFFFF_FFFF, RESP_OKAY);
      expect_read(A_CODE_OFFSET + 16'd4, 32'hFF, "CODE_OFFSET2 width");
      write_program_word(4, 32'h0BAD_CAFE);
      axi_write(A_PROGRAM + 16'h0010, 32'h1357_9BDF, RESP_OKAY, 4'b0001);
      model.program_words[4] = 32'h1357_9BDF;
      write_program_word(1023, 32'hFEED_0001);
      write_table_word(1, 32'h0000_0731);
      axi_write(A_CODE + 16'h03FC, 32'h0246_8ACE, RESP_OKAY, 4'b1000);
      model.code_table[255] = 32'h0246_8ACE;
      write_image(2, 0, 32'h1111_2222);
      write_image(2, 0, 32'h3333_4444, 4'b0110);
      write_image(511, 3, 32'h5555_6666);
      check_memories("idle");
      for (int b = 0; b < 4; b++) begin
        axi_write(A_COUNT + 16'(1024 * b + 4 * (b + 1)), 32'hFFFF_0000 | 16'(b * 4099), RESP_OKAY, 4'b0001);
        expect_read(A_COUNT + 16'(1024 * b + 4 * (b + 1)), 32'(16'(b * 4099)), "count window, whole word");
      end
      axi_write(A_STATUS, 32'h0, RESP_SLVERR);
      axi_write(A_MBIST_FAIL, 32'h0, RESP_SLVERR);
      axi_write(A_ELEMENTS, 32'h0, RESP_SLVERR);
      axi_write(A_LOG_COUNT + 16'd12, 32'h0, RESP_SLVERR);
      axi_write(A_LOG + 16'h0C04, 32'h0, RESP_SLVERR);
      axi_read(A_LOG + 16'h0004, data, RESP_OKAY);
      for (int i = 0; i < 16; i++) begin
        axi_read(unmapped[i], data, RESP_DECERR);
        axi_write(unmapped[i], 32'h0, RESP_DECERR);
      end

      // a write and a read offered together: the write goes first
      u_axi.random_timing = 0;
      fork
        bus_write(A_LFSR_SEED, 32'h600D_F00D, 4'hF, resp[0], cycles[0], aborted[0]);
        bus_read(A_LFSR_SEED, read_data, resp[1], cycles[1], aborted[1]);
      join
      check(resp[0] === RESP_OKAY && resp[1] === RESP_OKAY && read_data === 32'h600D_F00D,
            $sformatf("write and read together: read %08h", read_data));
      u_axi.random_timing = 1;

      // a long test: bank 1 fails every read
      faults.dead_bank[1] = 1;
      faults.dead_word = '0;
      set_registers(4'hF, 16'h0000, 16'h0FFF, 0);
      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(read_raw_ones(1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      write_program_word(1023, 32'hFEED_0002);
      write_table_word(255, 32'h0000_0732);
      start_test();
      wait_cycles(300);
      access_all_windows(0, "test");
      read_status(status);
      check(status[ST_BUSY] === 1'b1, "windows: test ended before the accesses were done");
      check_configuration();

      // log entries below the count are exact while the test writes more
      for (int k = 0; k < 3; k++) begin
        axi_read(A_LOG_COUNT + 16'd4, data, RESP_OKAY);
        entries = data[8:0];
        for (int i = (entries > 6 ? entries - 6 : 0); i < entries; i++)
          if (i < model.log_records[1].size())
            expect_read(A_LOG + 16'(1024 + 4 * i), model.log_records[1][i], "log during the test");
        wait_cycles(100);
      end

      // refused starts during the test
      axi_write(A_CTRL, CTRL_START, RESP_OKAY);
      axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
      read_status(status);
      check(status[ST_REFUSED] === 1'b1 && status[ST_BUSY] === 1'b1 && status[ST_MBIST_BUSY] === 1'b0,
            $sformatf("windows: STATUS %08h after starts during a test", status));

      // abort ends the test after the reads in flight
      axi_write(A_CTRL, CTRL_ABORT, RESP_OKAY);
      wait_test_end(2000, status);
      armed = 0;
      check(status[ST_ERROR] === 1'b0, "windows: error after abort");
      check(issued < model.total_cycles, "windows: abort came after the end");
      model.cut_test(issued);
      check_elements("after the abort");
      check_results(0, 4);
      for (int b = 0; b < 4; b++) begin
        expect_read(A_COUNT + 16'(1024 * b + 4 * (b + 1)), {16'b0, model.column_count[b][b + 1]}, "count after the test");
        expect_read(A_COUNT + 16'(1024 * b + 8), {16'b0, model.column_count[b][2]}, "count after the test");
      end
      check_memories("after the test");
      check_configuration();

      // MBIST: every window but the registers answers at once
      axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
      wait_cycles(20);
      read_status(status);
      check(status[ST_MBIST_BUSY] === 1'b1, "windows: MBIST not busy");
      access_all_windows(1, "MBIST");
      check_configuration();
      read_status(status);
      check(status[ST_MBIST_BUSY] === 1'b1, "windows: MBIST ended before the accesses were done");
      wait_mbist(status);
      check_mbist_result(status, "windows");
      for (int b = 0; b < 4; b++)
        expect_read(A_LOG_COUNT + 16'(4 * b), 32'h0, "LOG_COUNT after MBIST");
    endtask

    task wait_mbist(output logic [31:0] status);
      longint deadline;
      deadline = cycle + 60000;
      forever begin
        read_status(status);
        if (status[ST_MBIST_DONE] === 1'b1 && status[ST_MBIST_BUSY] === 1'b0)
          break;
        if (cycle > deadline) begin
          fail($sformatf("MBIST still running, STATUS %08h", status));
          break;
        end
        wait_cycles(200);
      end
    endtask

    // STATUS.mbist_fail and MBIST_FAIL name exactly the macros with a stuck bit
    task check_mbist_result(input logic [31:0] status, input string what);
      check(status[ST_MBIST_FAIL] === |mbist_expected,
            $sformatf("%s: STATUS.mbist_fail %b with MBIST_FAIL expected %04h", what, status[ST_MBIST_FAIL], mbist_expected));
      expect_read(A_MBIST_FAIL, 32'(mbist_expected), {what, ": MBIST_FAIL"});
    endtask

    // A macro's stuck cell is at the word where MBIST finds it, whichever port reads it. For each
    // stuck macro with a host window, the stuck word and every word one address bit away are
    // written with ones and read back: only the stuck word may lose bit 0.
    task check_stuck_words();
      logic [15:0] window_base [MACROS];
      int word_bytes [MACROS];
      int address_bits [MACROS];
      int stuck_word;
      int word_index;
      logic [15:0] addr;
      logic [31:0] ones;
      window_base = '{A_PROGRAM, A_PROGRAM + 16'h4, A_CODE, A_IMAGE, A_IMAGE + 16'h8,
                      16'h0, 16'h0, 16'h0, 16'h0, A_COUNT, A_COUNT + 16'h400, A_COUNT + 16'h800, A_COUNT + 16'hC00};
      word_bytes = '{8, 8, 4, 16, 16, 0, 0, 0, 0, 4, 4, 4, 4};
      address_bits = '{9, 9, 8, 9, 9, 8, 8, 8, 8, 8, 8, 8, 8};
      for (int m = 0; m < MACROS; m++) begin
        if (!mbist_expected[m] || word_bytes[m] == 0)
          continue;
        ones = (m >= 9) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
        stuck_word = (1 << address_bits[m]) - 1;
        for (int flip = -1; flip < address_bits[m]; flip++) begin
          word_index = (flip < 0) ? stuck_word : stuck_word ^ (1 << flip);
          addr = window_base[m] + 16'(word_bytes[m] * word_index);
          axi_write(addr, ones, RESP_OKAY);
        end
        for (int flip = -1; flip < address_bits[m]; flip++) begin
          word_index = (flip < 0) ? stuck_word : stuck_word ^ (1 << flip);
          addr = window_base[m] + 16'(word_bytes[m] * word_index);
          expect_read(addr, (flip < 0) ? ones & ~32'h1 : ones,
                      $sformatf("%s word %0d after MBIST found its stuck bit", macro_names[m], word_index));
        end
      end
    endtask

    // MBIST over all macros, refused starts both ways, logs cleared
    task test_mbist();
      fbist_program prog;
      logic [31:0] status;
      realtime window_start;
      realtime window_end;

      // a test with fails fills the logs
      faults.add_column(0, 8'h07, 11, 0);
      faults.add_stuck(3, 16'h0009, 131, 0);
      set_registers(4'hF, 16'h0000, 16'h003F, 1);
      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(read_raw_ones(1, 2));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      run_test();
      check_results(0, 2);
      wait_fuse_drained();

      // MBIST start clears the log counts
      axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
      read_status(status);
      check(status[ST_MBIST_BUSY] === 1'b1 && status[ST_REFUSED] === 1'b0, $sformatf("mbist: STATUS %08h at start", status));
      for (int b = 0; b < 4; b++)
        expect_read(A_LOG_COUNT + 16'(4 * b), 32'h0, "LOG_COUNT during MBIST");

      // a test start during MBIST is refused and sends nothing
      axi_write(A_CTRL, CTRL_START, RESP_OKAY);
      read_status(status);
      check(status[ST_REFUSED] === 1'b1 && status[ST_BUSY] === 1'b0 && status[ST_MBIST_BUSY] === 1'b1,
            $sformatf("mbist: STATUS %08h after a start during MBIST", status));
      axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
      wait_mbist(status);
      check(status[ST_REFUSED] === 1'b1, $sformatf("mbist: STATUS %08h at the end", status));
      check_mbist_result(status, "mbist");
      for (int b = 0; b < 4; b++)
        expect_read(A_LOG_COUNT + 16'(4 * b), 32'h0, "LOG_COUNT after MBIST");

      check_stuck_words();

      // memories are undefined after MBIST: load again and run
      load_program(prog);
      run_test();
      read_status(status);
      check(status[ST_REFUSED] === 1'b0, "mbist: refused not cleared by a taken start");
      check_results(1);
      wait_fuse_drained();

      // MBIST start during a test is refused and the test is not disturbed
      set_registers(4'hF, 16'h0000, 16'h01FF, 1);
      start_test();
      wait_cycles(400);
      axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
      read_status(status);
      check(status[ST_REFUSED] === 1'b1 && status[ST_MBIST_BUSY] === 1'b0 && status[ST_BUSY] === 1'b1,
            $sformatf("mbist: STATUS %08h after MBIST start during a test", status));
      wait_test_end(20000, status);
      finish_test(status);
      check_results(0, 4);
      wait_fuse_drained();

      // start and MBIST start together: the test runs
      start_test(CTRL_START | CTRL_MBIST);
      read_status(status);
      check(status[ST_REFUSED] === 1'b1 && status[ST_MBIST_BUSY] === 1'b0,
            $sformatf("mbist: STATUS %08h after both starts", status));
      wait_test_end(20000, status);
      finish_test(status);
      check_results(0, 2);
      wait_fuse_drained();

      // A second MBIST with the counters and logs full of data. Its march over every macro is the
      // window of the MBIST power figures, which ends a little before the march does.
      axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
      window_start = $realtime;
      wait_cycles(MBIST_WINDOW_CYCLES);
      window_end = $realtime;
      read_status(status);
      check(status[ST_MBIST_BUSY] === 1'b1, "mbist: MBIST ended inside the power window");
      $display("FIGURE mbist_start_ns %0.3f", window_start);
      $display("FIGURE mbist_end_ns %0.3f", window_end);
      wait_mbist(status);
      check(status[ST_REFUSED] === 1'b0, $sformatf("mbist: STATUS %08h", status));
      check_mbist_result(status, "mbist");

      // a core reset clears the MBIST status and fail map
      @(posedge clk);
      pulse_resets(1, 0, 8, 0.45);
      check_status_reset("a core reset after MBIST");
      model.set_reset_values();
      mbist_status_at_end();
    endtask

    // STATUS around MBIST's end: mbist_busy or mbist_done in every read. MBIST has a fixed length,
    // so four runs move the back-to-back reads by one aclk cycle each across its end.
    task mbist_status_at_end();
      logic [31:0] status;
      realtime origin;
      set_random_timing(0);
      for (int k = 0; k < 4; k++) begin
        axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
        origin = write_address_time;
        wait_cycles(MBIST_WINDOW_CYCLES + 2 * k);
        poll_to_end($sformatf("mbist status at the end, aclk offset %0d", k), 1, origin, 2000, status);
        check_mbist_result(status, "mbist status at the end");
        collect_fall(origin, 0, ST_MBIST_BUSY);
      end
      report_fall("mbist status at the end", "MBIST start");
      set_random_timing(1);
    endtask

    // ---------------------------------------------------------------------------
    // Transfers cut by resets

    // Offer one transfer and, offset clk cycles after it starts, pulse the given resets.
    // The transfer must end with SLVERR or complete, then the next access is offered
    // in the first cycle after the reset ends.
    task transfer_under_reset(input bit write, input int offset, input bit core, input bit axi,
                              input real length_cycles, input int word, input bit busy = 0,
                              input bit mbist = 0);
      logic [1:0] resp;
      logic [31:0] data;
      int cycles;
      bit aborted;
      logic [15:0] addr;
      bit [31:0] old_value;
      bit [31:0] new_value;
      int other;
      logic [31:0] status_before;

      // During a test the memory windows refuse, so a register read and a
      // CTRL write with no bit set stand in for the memory access.
      if (busy) begin
        addr = write ? A_CTRL : A_ADDR_RANGE;
        old_value = write ? 32'h0 : {model.addr_last, model.addr_first};
        new_value = 32'h0;
      end else begin
        addr = A_PROGRAM + 16'(4 * word);
        old_value = model.program_words[word];
        new_value = $urandom;
      end
      // an AXI reset alone leaves STATUS as it was
      if (!busy && !core)
        read_status(status_before);
      aborted = 0;
      resp = 2'bxx;
      fork
        begin
          if (write)
            bus_write(addr, new_value, 4'hF, resp, cycles, aborted);
          else
            bus_read(addr, data, resp, cycles, aborted);
        end
        begin
          @(negedge clk);
          repeat (offset) @(posedge clk);
          pulse_resets(core, axi, length_cycles, 0.1 + 0.8 * ($urandom_range(0, 1000) / 1000.0));
        end
      join

      // outcome of the cut transfer
      if (aborted) begin
        check(axi, $sformatf("transfer to %04h lost without an AXI reset", addr));
      end else if (resp === RESP_OKAY) begin
        if (!write)
          check(data === old_value || (busy && core && data === 32'hFFFF0000),
                $sformatf("read of %04h cut by reset returned %08h, expected %08h", addr, data, old_value));
        else if (!busy)
          model.program_words[word] = new_value;
      end else if (resp === RESP_SLVERR) begin
        check(core, $sformatf("SLVERR from %04h without a core reset", addr));
      end else begin
        fail($sformatf("transfer to %04h cut by reset answered %0d", addr, resp));
      end

      // the access right after the reset ends
      if (busy && !core) begin
        expect_read(A_ADDR_RANGE, {model.addr_last, model.addr_first}, "ADDR_RANGE after an AXI reset");
        return;
      end
      if (mbist) begin
        // MBIST has overwritten the stores
        expect_read(A_ADDR_RANGE, 32'hFFFF0000, "ADDR_RANGE after a core reset");
        check_status_reset("a core reset during MBIST");
        return;
      end
      if (write && !busy && (aborted || resp !== RESP_OKAY)) begin
        // the core may or may not have written the word
        axi_read(addr, data, RESP_OKAY);
        check(data === old_value || data === new_value,
              $sformatf("word %0d reads %08h after a write cut by reset (old %08h, new %08h, resp %0d, aborted %0d)",
                        word, data, old_value, new_value, resp, aborted));
        model.program_words[word] = data;
      end
      other = (word + 1) % 1024;
      expect_read(A_PROGRAM + 16'(4 * other), model.program_words[other], $sformatf("word %0d after a reset", other));
      expect_read(A_PROGRAM + 16'(4 * word), model.program_words[word],
                  $sformatf("word %0d after a %s with response %0d cut by reset (old %08h)",
                            word, direction(write), resp, old_value));
      if (word > 0)
        expect_read(A_PROGRAM + 16'(4 * (word - 1)), model.program_words[word - 1], $sformatf("word %0d after a reset", word - 1));
      expect_read(A_PROGRAM, model.program_words[0], "word 0 after a reset");
      if (core)
        check_status_reset("a core reset");
      else
        expect_read(A_STATUS, status_before, "STATUS after an AXI reset");
    endtask

    // Length of a read or write transfer in clk cycles, without resets
    task transfer_length(input bit write, output int clk_cycles);
      logic [1:0] resp;
      logic [31:0] data;
      int cycles;
      bit aborted;
      longint begin_cycle;
      begin_cycle = cycle;
      if (write)
        bus_write(A_PROGRAM + 16'h0100, model.program_words[64], 4'hF, resp, cycles, aborted);
      else
        bus_read(A_PROGRAM + 16'h0100, data, resp, cycles, aborted);
      clk_cycles = int'(cycle - begin_cycle);
    endtask

    task fill_program_store(input int count);
      for (int i = 0; i < count; i++)
        write_program_word(i, $urandom);
    endtask

    task test_reset_core();
      fbist_program prog;
      logic [31:0] status;
      int length;

      seed_memories();

      // a test with repairs queued behind a low fuse_ready
      faults.dead_bank[3] = 1;
      faults.dead_word = '0;
      faults.add_column(0, 8'h02, 60, 0);
      set_registers(4'hF, 16'h0000, 16'h07FF, 2, 1, 1, 32'h5);
      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(read_raw_ones(1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      fuse_mode = 2;
      start_test();
      wait_cycles(900);
      check(fuse_valid === 1'b1, "reset_core: no repair record waiting");
      @(posedge clk);
      pulse_resets(1, 0, 10, 0.37);
      cut_model_test();
      wait_cycles(6);
      fuse_mode = 0;
      check_reset_values();
      check_memories("after a core reset");
      wait_cycles(50);
      check(fuse_received == 0, "reset_core: queued repairs sent after the reset");

      // the same test again from the state the cut one left
      set_registers(4'hF, 16'h0000, 16'h07FF, 2, 1, 1, 32'h5);
      load_code(prog.code_limit, prog.code_offset);
      run_test();
      check_results(0, 4);
      wait_fuse_drained();

      // a reset in each cycle of a read and of a write; no other word changes
      faults.clear();
      fill_program_store(128);
      for (int write = 0; write < 2; write++) begin
        transfer_length(write, length);
        for (int offset = 0; offset <= length + 2; offset++)
          transfer_under_reset(write, offset, 1, 0, 8 + $urandom_range(0, 3), 8 + offset);
      end
      for (int i = 0; i < 128; i++)
        expect_read(A_PROGRAM + 16'(4 * i), model.program_words[i], $sformatf("word %0d after the resets", i));
      check_memories("after the resets");

      // resets during a test with transfers in flight
      set_registers(4'hF, 16'h0100, 16'h01FF, 0);
      load_program(prog);
      for (int k = 0; k < 3; k++) begin
        start_test();
        wait_cycles(300 + 50 * k);
        transfer_under_reset(k % 2, 3 * k, 1, 0, 8, 70 + k, 1);
        cut_model_test();
        check_reset_values();
        set_registers(4'hF, 16'h0100, 16'h01FF, 0);
        load_code(prog.code_limit, prog.code_offset);
      end
      run_test();
      check_results(0, 2);

      // test_mode forces the flash and fuse ports idle at once
      faults.dead_bank[0] = 1;
      set_registers(4'hF, 16'h0000, 16'h01FF, 1);
      fuse_mode = 1;
      fuse_percent = 30;
      start_test();
      wait_cycles(300);
      for (int k = 0; k < 5000; k++) begin
        @(negedge clk);
        if (flash_cmd[1] === CMD_READ && fuse_valid === 1'b1)
          break;
      end
      check(flash_cmd[1] === CMD_READ && fuse_valid === 1'b1, "reset_core: no cycle with a read and a repair record");
      set_inputs(1, 1, 1);
      #1;
      check(flash_cmd[0] === CMD_IDLE && flash_cmd[1] === CMD_IDLE && flash_cmd[2] === CMD_IDLE &&
            flash_cmd[3] === CMD_IDLE && fuse_valid === 1'b0,
            $sformatf("test_mode does not force the ports idle: commands %0d %0d %0d %0d, fuse_valid %0d",
                      flash_cmd[0], flash_cmd[1], flash_cmd[2], flash_cmd[3], fuse_valid));
      wait_cycles(4);
      pulse_resets(1, 0, 8, 0.5);
      @(negedge clk);
      set_inputs(1, 1, 0);
      cut_model_test();
      fuse_mode = 0;
      wait_cycles(10);
      check_reset_values();

      // MBIST to its end, then a core reset clears its status and fail map
      axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
      wait_mbist(status);
      check_mbist_result(status, "reset_core");
      @(posedge clk);
      pulse_resets(1, 0, 8, 0.6);
      check_status_reset("a core reset after MBIST");
      reset_at_valid();
    endtask

    // The slave at a core reset that falls next to an aclk edge E, with rst_n low for 8 cycles. The
    // master raises its valid half a cycle after E, so the slave sees it at E + 2, and rst_n falls
    // fall_at clk periods from E. In the clk cycle after E (0.6) the core reset takes hold at E + 4;
    // in the cycle before E (-0.4) it takes hold at E + 3. At 0.95 and -0.05 the fall comes close
    // before a rising edge of clk, and at 0.45 close before a falling one, where a flop that samples
    // rst_n can take it one edge late; zero-delay simulation never does that, and make bench_notice
    // runs these cases with each such flop late in turn. No handshake
    // may fall from the hold until the core is out of reset (the monitor of the Resets section),
    // and the transfer that waited is then served by the core out of reset: a read of PULSE gives
    // its reset value, a write to it lands. taken_edge is the clk edge, counted from rst_n's rise,
    // of the transfer's address handshake.
    task reset_next_to_valid(input bit write, input real fall_at, output int taken_edge);
      logic [1:0] resp;
      logic [31:0] data;
      int cycles;
      bit aborted;
      realtime rise_ref;
      realtime taken_time;
      string what;
      what = $sformatf("reset_core: %s of PULSE offered as rst_n falls %0.2f clk periods from an aclk edge",
                       direction(write), fall_at);
      axi_write(A_PULSE, 32'h00050003, RESP_OKAY);
      do @(negedge clk); while (aclk !== 1'b0);
      fork
        begin
          if (write)
            bus_write(A_PULSE, 32'h00070002, 4'hF, resp, cycles, aborted);
          else
            bus_read(A_PULSE, data, resp, cycles, aborted);
        end
        begin
          #((fall_at + 0.5) * period_ns);
          set_inputs(1'b0, axi_rst_n, 1'b0);
          #(8 * period_ns);
          rise_ref = last_clk_rise;
          set_inputs(1'b1, axi_rst_n, 1'b0);
        end
      join
      taken_time = write ? write_address_time : read_address_time;
      taken_edge = $rtoi($floor((taken_time - rise_ref) / period_ns + 0.5));
      if (aborted)
        fail({what, ": cut off"});
      else if (resp !== RESP_OKAY)
        fail($sformatf("%s: answered %0d, expected OKAY after the core reset", what, resp));
      else if (!write && data !== 32'h00010001)
        fail($sformatf("%s: reads %08h, expected the reset value 00010001", what, data));
      check(taken_edge >= 1, $sformatf("%s: address handshake at clk edge %0d from rst_n's rise, expected after the rise",
                                       what, taken_edge));
      model.set_reset_values();
      if (write) begin
        expect_read(A_PULSE, 32'h00070002, {what, ": PULSE after the write"});
        axi_write(A_PULSE, 32'h00010001, RESP_OKAY);
      end
      expect_read(A_STATUS, 32'h0, {what, ": STATUS"});
      $display("%s: taken at clk edge %0d after rst_n rose", what, taken_edge);
    endtask

    task reset_at_valid();
      real fall_at [5] = '{0.6, -0.4, 0.95, 0.45, -0.05};
      int taken_edge;
      set_random_timing(0);
      for (int write = 0; write < 2; write++)
        foreach (fall_at[i])
          reset_next_to_valid(write, fall_at[i], taken_edge);
      set_random_timing(1);
    endtask

    task test_reset_axi();
      fbist_program prog;
      logic [31:0] status;
      int length;

      // a running test goes on through AXI resets
      faults.add_column(2, 8'h33, 70, 0);
      faults.add_stuck(0, 16'h0123, 135, 0);
      set_registers(4'hF, 16'h0000, 16'h05FF, 0);
      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(make_template(OP_ERASE, 1));
      prog.add(read_raw_ones(1, 3));
      prog.add(T_END);
      prog.build();
      fill_program_store(80);
      load_program(prog);
      start_test();
      for (int k = 0; k < 6; k++) begin
        wait_cycles(100);
        transfer_under_reset(k % 2, 2 + k, 0, 1, 8 + $urandom_range(0, 4), 8 + k, 1);
      end
      wait_test_end(20000, status);
      finish_test(status);
      check_results(1);

      // a reset in each cycle of a read and of a write
      for (int write = 0; write < 2; write++) begin
        transfer_length(write, length);
        for (int offset = 0; offset <= length + 2; offset++)
          transfer_under_reset(write, offset, 0, 1, 8 + 2 * $urandom_range(0, 2), 8 + offset);
      end

      // the register file still takes and holds a configuration
      set_registers(4'h5, 16'h0010, 16'h0020, 7, 2, 3, 32'h77);
      check_configuration();

      // MBIST to its end; an AXI reset alone keeps its status
      axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
      wait_mbist(status);
      check_mbist_result(status, "reset_axi");
      @(posedge clk);
      pulse_resets(0, 1, 8, 0.3);
      expect_read(A_STATUS, status, "STATUS after an AXI reset that follows MBIST");
      expect_read(A_MBIST_FAIL, 32'(mbist_expected), "MBIST_FAIL after an AXI reset");
      check_configuration();
    endtask

    // Minimum resets, alone and together, from random activity
    task test_reset_min();
      fbist_program prog;
      logic [31:0] status;
      int length [2];
      int iteration;
      bit core;
      bit axi;
      int activity;
      int elements;

      fill_program_store(200);
      transfer_length(0, length[0]);
      transfer_length(1, length[1]);
      $display("reset_min: a read takes %0d and a write %0d clk cycles", length[0], length[1]);

      iteration = 0;
      for (int kind = 0; kind < 3; kind++)
        for (int write = 0; write < 2; write++)
          for (int offset = 0; offset <= length[write] + 1; offset++) begin
            core = kind != 1;
            axi = kind != 0;
            iteration++;

            // background: idle, a short random test, or now and then MBIST
            activity = (iteration % 17 == 5) ? 2 : $urandom_range(0, 1);
            if (activity == 1) begin
              faults.clear();
              if ($urandom_range(0, 1))
                faults.dead_bank[$urandom_range(0, 3)] = 1;
              faults.add_column($urandom_range(0, 3), 8'($urandom_range(0, 15)), $urandom_range(0, 136), 0);
              set_registers(4'($urandom_range(1, 15)), 16'h0000, 16'($urandom_range(8, 60)), 16'($urandom_range(0, 3)),
                            16'($urandom_range(0, 2)), 16'($urandom_range(0, 2)), $urandom);
              prog = new_program();
              elements = $urandom_range(1, 5);
              for (int e = 0; e < elements; e++)
                case ($urandom_range(0, 3))
                  0: prog.add(make_template(OP_ERASE, $urandom_range(0, 1)));
                  1: prog.add(read_raw_ones($urandom_range(0, 1), 2'($urandom_range(0, 3))));
                  2: prog.add(make_template(OP_READ, $urandom_range(0, 1), 3'($urandom_range(0, 4)), $urandom_range(0, 1)));
                  default: prog.add(make_template(OP_PROGRAM, $urandom_range(0, 1), 3'($urandom_range(0, 4))));
                endcase
              prog.add(T_END);
              prog.build();
              load_program(prog);
              fuse_mode = 1;
              start_test();
              wait_cycles($urandom_range(260, 400));
            end else if (activity == 2) begin
              axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
              wait_cycles($urandom_range(100, 2000));
            end

            transfer_under_reset(write, offset, core, axi, 8, 100 + (iteration % 90), activity != 0, activity == 2);

            if (activity == 1 && core) begin
              cut_model_test();
              check_reset_values();
            end else if (activity == 1) begin
              wait_test_end(20000, status);
              finish_test(status);
              check_results(0, 1);
            end else if (core) begin
              check_reset_values();
            end
            if (activity == 2) begin
              if (!core) begin
                wait_mbist(status);
                check_mbist_result(status, "reset_min");
              end
              fill_program_store(200);
            end
            wait_fuse_drained();
          end

    // the block still runs a whole test
      faults.clear();
      faults.add_stuck(1, 16'h0004, 3, 0);
      set_registers(4'hF, 16'h0000, 16'h000F, 1);
      prog = new_program();
      prog.add(make_template(OP_ERASE, 0));
      prog.add(read_raw_ones(1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      run_test();
      check_results(1);
      wait_fuse_drained();
    endtask

    // Every SRAM enable is held low while test_mode is high, so no access reaches a macro in
    // scan test. At the functional rate with test_mode high and scan_en low, the bench writes the
    // complement of known words into every writable window and runs a whole MBIST, whose result
    // is not judged. Once test_mode is low again, every word must read as before.
    task check_memories_hold(fbist_program prog);
      logic [31:0] status;
      int program_indices [$];
      int image_rows [2];
      bit [15:0] count;

      // the last two words reach the odd program store even for a one-word program
      foreach (prog.words[i])
        program_indices.push_back(i);
      for (int i = PROGRAM_WORDS - 2; i < PROGRAM_WORDS; i++) begin
        write_program_word(i, 32'h5AC3_0000 | 32'(i));
        program_indices.push_back(i);
      end
      image_rows = '{0, IMAGE_ROWS - 1};
      foreach (image_rows[r])
        for (int slice = 0; slice < 4; slice++)
          write_image(image_rows[r], slice, 32'hC35A_0000 | 32'(16 * image_rows[r] + slice));

      @(negedge clk);
      set_inputs(1, 1, 1, 0);
      wait_cycles(4);
      foreach (program_indices[k])
        axi_write(A_PROGRAM + 16'(4 * program_indices[k]), ~model.program_words[program_indices[k]], RESP_OKAY);
      for (int n = 0; n < prog.table_size; n++)
        axi_write(A_CODE + 16'(4 * n), ~model.code_table[n], RESP_OKAY);
      foreach (image_rows[r])
        for (int slice = 0; slice < 4; slice++)
          axi_write(A_IMAGE + 16'(16 * image_rows[r] + 4 * slice),
                    ~model.image[image_rows[r]][32 * slice +: 32], RESP_OKAY);
      for (int b = 0; b < 4; b++)
        for (int c = 0; c < 8; c++)
          axi_write(A_COUNT + 16'(1024 * b + 4 * c), {16'b0, ~model.column_count[b][c]}, RESP_OKAY);
      axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
      wait_mbist(status);
      @(negedge clk);
      set_inputs(1, 1, 0, 0);
      wait_cycles(4);

      // MBIST clears the log counts, and a log entry at or above the count keeps its contents.
      foreach (program_indices[k])
        expect_read(A_PROGRAM + 16'(4 * program_indices[k]), model.program_words[program_indices[k]],
                    $sformatf("test mode: program word %0d", program_indices[k]));
      for (int n = 0; n < prog.table_size; n++)
        expect_read(A_CODE + 16'(4 * n), model.code_table[n], $sformatf("test mode: code table word %0d", n));
      foreach (image_rows[r])
        for (int slice = 0; slice < 4; slice++)
          expect_read(A_IMAGE + 16'(16 * image_rows[r] + 4 * slice), model.image[image_rows[r]][32 * slice +: 32],
                      $sformatf("test mode: image row %0d slice %0d", image_rows[r], slice));
      for (int b = 0; b < 4; b++) begin
        check(model.log_count[b] > 0, $sformatf("test mode: the model logs no fail in bank %0d", b));
        for (int i = 0; i < model.log_count[b]; i++)
          expect_read(A_LOG + 16'(1024 * b + 4 * i), model.log_records[b][i],
                      $sformatf("test mode: log %0d record %0d", b, i));
        for (int c = 0; c < 8; c++) begin
          count = model.column_count[b][c];
          expect_read(A_COUNT + 16'(1024 * b + 4 * c), {16'b0, count},
                      $sformatf("test mode: count bank %0d column %0d", b, c));
        end
      end
    endtask

    // Scan shift at 40 ns on both clocks, for the gate-level activity. The RTL only reserves the
    // scan ports, so the chains are not checked here. What is checked: the flash commands stay
    // idle and fuse_valid low throughout, the clock gates pass the clock to the generator's
    // registers, and after the shift a reset leaves the block at its reset values, ready to run
    // a test.
    task test_scan_shift();
      fbist_program prog;
      int shift_length;
      realtime window_start;
      realtime window_end;
      bit [31:0] last_read;
      bit [15:0] last_addr;
      bit [31:0] test_seed;
      bit [31:0] shift_seed;

      shift_length = 3000;
      test_seed = 32'h1357_2468;
      shift_seed = 32'h9E37_79B9;

      // A short test first, so the shift starts from a used state. It ends on an ascending LFSR
      // read, so the generator is left at ADDR_LAST with a word that depends on LFSR_SEED.
      set_registers(4'hF, 16'h0100, 16'h013F, 0, 1, 1, test_seed);
      last_read = make_template(OP_READ, 0, PAT_LFSR);
      last_addr = model.addr_last;
      prog = new_program();
      prog.add(make_template(OP_PROGRAM, 0, PAT_LFSR));
      prog.add(make_template(OP_READ, 1, PAT_CHECKER, 1));
      prog.add(last_read);
      prog.add(T_END);
      prog.build();
      load_program(prog);
      run_test();
      check_results(0, 2);

      check_memories_hold(prog);

      // A new seed changes the generator's word at once, but with no command the gates stay
      // closed and flash_wdata keeps the last read's word. The seed must be the last bus write,
      // because in the shift the open gates of the configuration registers load the last write
      // data, and the seed then stays as it is.
      axi_write(A_LFSR_SEED, shift_seed, RESP_OKAY);
      model.lfsr_seed = shift_seed;
      wait_cycles(4);
      @(negedge clk);
      shift_word_held = template_word(last_read, last_addr, test_seed, model.image[last_addr[8:0]]);
      shift_word_expected = model.expected_word(last_read, last_addr);
      check(shift_word_expected != shift_word_held, "scan_shift: the new seed leaves the generator's word as it was");
      check(flash_wdata === shift_word_held,
            $sformatf("scan_shift: flash_wdata %035h after the seed write, expected the last read's word %035h",
                      flash_wdata, shift_word_held));

      // both clocks at the shift rate, then test_mode and scan_en
      u_axi.paused = 1;
      shift_clocks = 1;
      while (!in_shift)
        @(posedge clk);
      @(negedge clk);
      shift_cycles = 0;
      shift_word_edges = 0;
      shift_word_samples = 0;
      shift_word_mismatches = 0;
      shift_word_changes = 0;
      shift_word_previous = shift_word_held;
      chain_data_seen = 0;
      shift_word_armed = 1;
      set_inputs(1, 1, 1, 1);
      shift_data = 1;
      window_start = $realtime;
      wait_cycles(shift_length);
      window_end = $realtime;
      @(negedge clk);
      shift_word_armed = 0;
      check(shift_cycles == shift_length, $sformatf("scan_shift: %0d shift cycles, expected %0d", shift_cycles, shift_length));
      $display("FIGURE shift_start_ns %0.3f", window_start);
      $display("FIGURE shift_end_ns %0.3f", window_end);

      // The gates pass the clock while scan_en is high. Without chains, both registers then load
      // the generator's word, which now carries the new seed, from the first shift edge on. With
      // the chains stitched, flash_wdata shifts chain data, which changes it in nearly every cycle
      // once the random scan input has come through, less than a chain (about 450 flops) in. A
      // gate stuck closed would pass the clock only when its own enable, also a scan flop, is high.
      check(shift_word_samples == shift_length - 1,
            $sformatf("scan_shift: flash_wdata seen in %0d shift cycles, expected %0d", shift_word_samples, shift_length - 1));
      if (!chain_data_seen) begin
        check(shift_word_mismatches == 0,
              $sformatf("scan_shift: flash_wdata %035h in shift cycle %0d, expected the generator's word %035h (%0d cycles differ)",
                        shift_word_first_bad, shift_word_first_bad_cycle, shift_word_expected, shift_word_mismatches));
      end else begin
        $display("scan_shift: scan_out carries chain data, so flash_wdata is checked to change in the shift");
        check(4 * shift_word_changes >= 3 * shift_word_samples,
              $sformatf("scan_shift: flash_wdata changed in %0d of %0d shift cycles, expected three quarters or more",
                        shift_word_changes, shift_word_samples));
      end

      // Capture with both resets low while test_mode still passes them straight in, then leave
      // test mode inside the reset and release it at the functional rate.
      shift_data = 0;
      set_inputs(1, 1, 1, 0);
      @(negedge clk);
      set_inputs(0, 0, 1, 0);
      wait_cycles(8);
      @(negedge clk);
      set_inputs(0, 0, 0, 0);
      shift_clocks = 0;
      while (in_shift)
        @(posedge clk);
      wait_cycles(8);
      #(0.3 * period_ns);
      set_inputs(1, 1, 0, 0);
      wait_cycles(8);
      u_axi.paused = 0;
      check(core_held == 0 && axi_held == 0, "scan_shift: a reset still held after the release");

      // Registers are at their reset values, so the code limits are loaded again with the
      // program before the test runs.
      check_reset_values();
      set_registers(4'hF, 16'h0100, 16'h013F, 0, 1, 1, test_seed);
      load_program(prog);
      run_test();
      check_results(0, 2);
    endtask

    // ---------------------------------------------------------------------------
    // Stop on first fail

    task set_stop_on_fail(input bit value);
      axi_write(A_STOP_ON_FAIL, {31'b0, value}, RESP_OKAY);
      model.stop_on_fail = value;
    endtask

    // A bank and address that read in stream cycle f of a read element that is the first one
    function void read_at_cycle(input longint f, input bit descend, output int bank, output bit [15:0] addr);
      longint offset;
      int group;
      offset = f / LANE_GROUPS;
      group = int'(f % LANE_GROUPS);
      addr = descend ? 16'(model.addr_last - offset) : 16'(model.addr_first + offset);
      bank = group * LANES + int'(offset % LANES);
    endfunction

    // The stop against the model: the failing read left, and after it each bank got exactly the
    // commands that the model's stream has in the next seven cycles
    task check_stop(input string what);
      int expected [4];
      int element;
      longint step;
      bit [2:0] command;
      bit [15:0] addr;
      bit [1:0] margin;
      word_t wdata;
      int group;
      check(stop_seen == model.stopped, $sformatf("%s: failing read seen %0d, model stopped %0d", what, stop_seen, model.stopped));
      if (!model.stopped)
        return;
      for (int b = 0; b < 4; b++)
        expected[b] = 0;
      element = 0;
      step = 0;
      for (longint index = 0; index < model.cycles_run; index++) begin
        if (index > model.first_fail) begin
          model.command_at(element, step, command, addr, margin, wdata, group);
          for (int b = 0; b < 4; b++)
            if (group < 0 ? model.bank_enable[b] : model.bank_reads(b, group))
              expected[b]++;
        end
        step++;
        if (step >= model.element_cycles(element)) begin
          step = 0;
          element++;
        end
      end
      for (int b = 0; b < 4; b++)
        check(stop_after[b] == expected[b], $sformatf("%s: bank %0d got %0d commands after the failing read, expected %0d",
                                                      what, b, stop_after[b], expected[b]));
      $display("stop_on_fail %s: failing read in command cycle %0d of %0d, %0d cycles issued, after it %0d %0d %0d %0d",
               what, model.first_fail, model.total_cycles, issued, stop_after[0], stop_after[1], stop_after[2], stop_after[3]);
    endtask

    task run_stop_test(input string what);
      logic [31:0] status;
      start_test();
      wait_test_end(20000, status);
      finish_test(status);
      check(status[ST_DONE] === 1'b1, $sformatf("%s: STATUS %08h, expected done", what, status));
      check_stop(what);
      check_results(0, 2);
      wait_fuse_drained();
    endtask

    task wait_first_command();
      longint deadline;
      deadline = cycle + 2000;
      while (!stream_started && cycle < deadline)
        @(posedge clk);
      check(stream_started, "no command within 2000 cycles of the start");
    endtask

    task wait_failing_read();
      longint deadline;
      deadline = cycle + 20000;
      while (!stop_seen && cycle < deadline)
        @(posedge clk);
      check(stop_seen, "the failing read never left");
    endtask

    // The register alone: reset value, one bit wide, byte strobe, whole words only
    task stop_register();
      logic [31:0] data;
      logic [31:0] status;
      expect_read(A_STOP_ON_FAIL, 32'h0, "STOP_ON_FAIL after reset");
      axi_write(A_STOP_ON_FAIL, 32'hFFFF_FFFF, RESP_OKAY);
      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL width");
      axi_write(A_STOP_ON_FAIL, 32'h0, RESP_OKAY, 4'b1110);
      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL after a write without byte 0");
      axi_write(A_STOP_ON_FAIL + 16'd2, 32'h0, RESP_SLVERR);
      axi_read(A_STOP_ON_FAIL + 16'd1, data, RESP_SLVERR);
      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL after an unaligned write");
      axi_write(A_STOP_ON_FAIL, 32'hFFFF_FFFE, RESP_OKAY, 4'b0001);
      expect_read(A_STOP_ON_FAIL, 32'h0, "STOP_ON_FAIL cleared");
      axi_read(16'h0024, data, RESP_DECERR);
      axi_write(16'h002C, 32'h1, RESP_DECERR);
      read_status(status);
      check(status[ST_STOPPED] === 1'b0, $sformatf("STATUS %08h after reset", status));
      model.stop_on_fail = 0;
    endtask

    // A fail in each bank in turn. Stuck-at-0 cells fail the read of ones in the first element,
    // stuck-at-1 cells the read of zeros in the third, so the four cases stop on the first or last
    // address of an element. Later fails inside the seven cycles are logged, one after them is not.
    task stop_each_bank();
      fbist_program prog;
      bit [3:0] enables [4] = '{4'hF, 4'b0011, 4'b0110, 4'b1100};
      bit [15:0] first;
      bit [15:0] last;

      prog = new_program();
      prog.add(read_raw_ones(0, 1));
      prog.add(make_template(OP_PROGRAM, 0, PAT_SOLID, 0, 1));
      prog.add(make_template(OP_READ, 1, PAT_SOLID, 0, 1, 2));
      prog.add(make_template(OP_ERASE, 0));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      set_stop_on_fail(1);

      for (int b = 0; b < 4; b++) begin
        first = 16'(16'h0400 + 16'h0040 * b);
        last = 16'(first + 16'h001F);
        faults.clear();
        case (b)
          0: begin
            faults.add_stuck(0, first, 17, 0);
            faults.add_stuck(3, 16'(first + 2), 130, 0);
            faults.add_stuck(1, 16'(first + 20), 4, 0);
          end
          1: begin
            faults.add_stuck(1, last, 60, 1);
            faults.add_stuck(0, 16'(last - 1), 61, 1);
            faults.add_stuck(3, first, 0, 0);
          end
          2: begin
            faults.add_stuck(2, last, 127, 0);
            faults.add_stuck(1, 16'(last - 1), 5, 1);
          end
          default: begin
            faults.add_stuck(3, first, 128, 1);
            faults.add_stuck(2, first, 3, 1);
          end
        endcase
        set_registers(enables[b], first, last, 1, 2, 3);
        run_stop_test($sformatf("bank %0d", b));
        check(model.stopped && model.log_records[b].size() > 0 && model.log_records[b][0][15:0] == (b % 3 == 0 ? first : last),
              $sformatf("stop_on_fail: the model does not stop on bank %0d", b));
        if (b == 0 && LANES == 4)
          for (int k = 0; k < 4; k++)
            check(stop_after[k] == STOP_CYCLES, $sformatf("bank %0d got %0d reads after the failing one in an all-bank read element",
                                                          k, stop_after[k]));
      end
    endtask

    // A fail on the last read of the program, one three cycles before the end, and one whose
    // seventh cycle is the last of its element, so the next element never starts
    task stop_at_end();
      fbist_program prog;
      int bank;
      bit [15:0] addr;
      prog = new_program();
      prog.add(make_template(OP_ERASE, 1));
      prog.add(read_raw_ones(1, 3));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      set_stop_on_fail(1);

      faults.clear();
      faults.add_stuck(3, 16'h0600, 100, 0);
      set_registers(4'hF, 16'h0600, 16'h060F, 0);
      run_stop_test("last read");
      check(model.first_fail == model.total_cycles - 1 && model.cycles_run == model.total_cycles,
            "stop_on_fail: the model's fail is not on the last read");

      faults.clear();
      faults.add_stuck(0, 16'h0603, 9, 0);
      faults.add_stuck(2, 16'h0601, 9, 0);
      run_stop_test("three reads before the end");
      check(model.cycles_run == model.total_cycles, "stop_on_fail: the model cuts a fail near the end");

      prog = new_program();
      prog.add(read_raw_ones(0, 2));
      prog.add(read_raw_ones(1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      set_registers(4'hF, 16'h0610, 16'h062F, 0);
      read_at_cycle(32 * LANE_GROUPS - 1 - STOP_CYCLES, 0, bank, addr);
      faults.clear();
      faults.add_stuck(bank, addr, 33, 0);
      run_stop_test("seven cycles before the next element");
      $display("stop_on_fail seven cycles before the next element: the scheduler took %0d elements, %0d had a command on the ports",
               model.elements_taken, elements_seen);
      // The scheduler took the second element before the stop, but none of its commands left.
      check(model.elements_taken == 2 && model.elements_run == 1 && elements_seen == 1 && model.cycles_run == 32 * LANE_GROUPS,
            "stop_on_fail: the stop does not fall between taking the second element and its first command");
    endtask

    // Back to back: the next start clears STATUS.stopped, a fail that the mask hides or that sits
    // in a disabled bank does not stop, and with the option clear the test runs to its END
    task stop_back_to_back();
      fbist_program prog;
      logic [31:0] status;
      word_t mask;

      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(read_raw_ones(1, 1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      faults.clear();
      faults.add_stuck(1, 16'h0710, 44, 0);
      faults.add_stuck(1, 16'h0712, 45, 0);
      faults.add_stuck(1, 16'h0738, 44, 0);
      set_stop_on_fail(1);
      set_registers(4'hF, 16'h0700, 16'h073F, 1);
      run_stop_test("back to back, first");

      mask = '1;
      mask[44] = 0;
      mask[45] = 0;
      set_registers(4'hF, 16'h0700, 16'h073F, 1, 1, 1, 1, mask);
      start_test();
      read_status(status);
      check(status[ST_BUSY] === 1'b1 && status[ST_STOPPED] === 1'b0 && status[ST_DONE] === 1'b0,
            $sformatf("stop_on_fail: STATUS %08h just after the next start", status));
      wait_test_end(20000, status);
      finish_test(status);
      check(!model.stopped && model_fails() == 0, "stop_on_fail: the mask leaves a fail in the model");
      check_results(0, 2);

      set_registers(4'b1101, 16'h0700, 16'h073F, 1);
      run_stop_test("fail in a disabled bank");
      check(!model.stopped, "stop_on_fail: the model stops on a disabled bank");

      set_stop_on_fail(0);
      set_registers(4'hF, 16'h0700, 16'h073F, 1);
      run_stop_test("option clear after a stop");
      check(!model.stopped && model.log_count[1] == 6 && model.repairs[1].size() == 3,
            "stop_on_fail: the model with the option clear");
    endtask

    // The option written during a test answers SLVERR and leaves the test as it started
    task stop_written_in_test();
      fbist_program prog;
      logic [31:0] status;

      prog = new_program();
      prog.add(read_raw_ones(0, 2));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      faults.clear();
      faults.add_stuck(2, 16'h0802, 77, 0);
      faults.add_stuck(0, 16'h08C8, 78, 0);
      set_registers(4'hF, 16'h0800, 16'h08FF, 0);

      set_stop_on_fail(0);
      start_test();
      wait_first_command();
      wait_cycles(20);
      expect_prompt(1, A_STOP_ON_FAIL, RESP_SLVERR, "STOP_ON_FAIL set during a test");
      axi_write(A_STOP_ON_FAIL, 32'h1, RESP_SLVERR);
      expect_read(A_STOP_ON_FAIL, 32'h0, "STOP_ON_FAIL after writes during a test");
      wait_test_end(20000, status);
      finish_test(status);
      check_stop("set during a test");
      check_results(0, 2);

      faults.clear();
      faults.add_stuck(0, 16'h08C8, 78, 0);
      set_stop_on_fail(1);
      start_test();
      wait_first_command();
      wait_cycles(20);
      axi_write(A_STOP_ON_FAIL, 32'h0, RESP_SLVERR);
      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL after a write during a test");
      check(!stop_seen, "stop_on_fail: the failing read left before the write");
      wait_test_end(20000, status);
      finish_test(status);
      check_stop("cleared during a test");
      check_results(0, 2);
    endtask

    // CTRL.abort around the failing read. The abort's own latency is measured with the option
    // clear; with the option set, the last command must then be whichever comes first, the abort's
    // or the seventh cycle after the failing read, and STATUS.stopped must follow the failing read.
    task stop_with_abort();
      fbist_program prog;
      logic [31:0] status;
      int latency [2];
      int cut [2];
      int bank;
      bit [15:0] addr;
      longint f;
      int expected_last;
      int last;
      int stop_last;
      int outcomes [3];
      int earliest;
      int latest;

      prog = new_program();
      prog.add(read_raw_ones(1, 1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      set_registers(4'hF, 16'h0A00, 16'h0AFF, 0);
      u_axi.random_timing = 0;

      set_stop_on_fail(0);
      for (int k = 0; k < 2; k++) begin
        faults.clear();
        faults.add_stuck(1, 16'h0A80, 12, 0);
        start_test();
        wait_first_command();
        wait_cycles(60 + k);
        abort_time = -1.0;
        axi_write(A_CTRL, CTRL_ABORT, RESP_OKAY);
        wait_test_end(2000, status);
        armed = 0;
        check(abort_time > 0, "stop_on_fail: abort write not seen");
        latency[k] = whole_cycles(last_command_time - abort_time);
        cut[k] = int'(issued);
        model.cut_test(issued);
        check(status[ST_STOPPED] === 1'b0 && status[ST_ERROR] === 1'b0, $sformatf("stop_on_fail: STATUS %08h after an abort", status));
        check_elements("after an abort with the option clear");
        check_results(0, 1);
      end
      check(latency[0] == latency[1], $sformatf("stop_on_fail: abort latency %0d then %0d cycles", latency[0], latency[1]));
      $display("stop_on_fail: abort leaves its last command %0d cycles after the write is taken, %0d and %0d cycles issued",
               latency[0], cut[0], cut[1]);

      // The failing read moves one command cycle at a time across the abort.
      set_stop_on_fail(1);
      outcomes = '{0, 0, 0};
      earliest = 1000;
      latest = -1000;
      for (int j = 0; j < 14; j++) begin
        f = cut[0] - 11 + j;
        read_at_cycle(f, 1, bank, addr);
        faults.clear();
        faults.add_stuck(bank, addr, 90, 0);
        faults.add_stuck((bank + 1) % 4, 16'(addr - 1), 91, 0);
        start_test();
        check(model.first_fail == f, $sformatf("stop_on_fail: model fails in cycle %0d, placed in %0d", model.first_fail, f));
        wait_first_command();
        wait_cycles(60);
        abort_time = -1.0;
        axi_write(A_CTRL, CTRL_ABORT, RESP_OKAY);
        wait_test_end(2000, status);
        armed = 0;
        check(abort_time > 0, "stop_on_fail: abort write not seen");
        last = whole_cycles(last_command_time - abort_time);
        stop_last = whole_cycles(stop_time - abort_time) + STOP_CYCLES;
        expected_last = latency[0];
        if (stop_seen && whole_cycles(abort_time - stop_time) < earliest)
          earliest = whole_cycles(abort_time - stop_time);
        if (stop_seen && whole_cycles(abort_time - stop_time) > latest)
          latest = whole_cycles(abort_time - stop_time);
        if (!stop_seen)
          outcomes[0]++;
        else if (stop_last < latency[0])
          outcomes[1]++;
        else
          outcomes[2]++;
        if (stop_seen && stop_last < expected_last)
          expected_last = stop_last;
        check(last == expected_last, $sformatf("stop_on_fail: fail in cycle %0d, abort after %0d: last command %0d cycles after the abort, expected %0d",
                                               f, cut[0], last, expected_last));
        model.cut_test(issued);
        check(status[ST_DONE] === 1'b1 && status[ST_STOPPED] === model.stopped && status[ST_ERROR] === 1'b0,
              $sformatf("stop_on_fail: STATUS %08h with the fail in cycle %0d, expected stopped %0d", status, f, model.stopped));
        check(stop_seen == model.stopped, "stop_on_fail: failing read and model disagree after the abort");
        check_elements("after the abort");
        check_results(0, 1);
      end
      $display("stop_on_fail: abort before the failing read %0d times, stop first %0d, abort first with the read in flight %0d",
               outcomes[0], outcomes[1], outcomes[2]);
      $display("stop_on_fail: with the failing read out, the abort was taken from %0d to %0d cycles after its command",
               earliest, latest);
      check(outcomes[0] > 0 && outcomes[1] > 0 && outcomes[2] > 0 && earliest <= 0 && latest >= STOP_CYCLES,
            "stop_on_fail: the abort cases miss an order");
      u_axi.random_timing = 1;
    endtask

    // A test of two read elements, aborted once the given number of command cycles has left
    task abort_after(input longint target, input string what, output longint cut);
      logic [31:0] status;
      longint deadline;
      start_test();
      deadline = cycle + 4000;
      while (issued < target && cycle < deadline)
        @(posedge clk);
      check(issued >= target, $sformatf("%s: %0d command cycles left, expected %0d", what, issued, target));
      axi_write(A_CTRL, CTRL_ABORT, RESP_OKAY);
      wait_test_end(2000, status);
      armed = 0;
      cut = issued;
      model.cut_test(issued);
      check(status[ST_DONE] === 1'b1 && status[ST_ERROR] === 1'b0 && status[ST_STOPPED] === 1'b0,
            $sformatf("%s: STATUS %08h after the abort", what, status));
      check_elements(what);
    endtask

    // CTRL.abort timed against the commands that have left, so that the last command out moves
    // one cycle at a time across the end of the first element. Some of these aborts land after
    // the scheduler took the second element and before its first command, and ELEMENTS must then
    // count the first element alone.
    task abort_at_element_end();
      fbist_program prog;
      longint boundary;
      longint cut;
      longint delay;
      int between;

      prog = new_program();
      prog.add(read_raw_ones(1));
      prog.add(read_raw_ones(0, 1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      set_stop_on_fail(0);
      faults.clear();
      set_registers(4'hF, 16'h0B00, 16'h0B3F, 0);
      u_axi.random_timing = 0;
      model.decode();
      boundary = model.element_cycles(0);

      // We measure the delay from the write to the last command once. It moves by a cycle with
      // the aclk phase, which the eight aims cover.
      abort_after(16, "after an abort that measures the delay", cut);
      delay = cut - 16;

      between = 0;
      for (int j = 0; j < 8; j++) begin
        abort_after(boundary - delay - 5 + j, $sformatf("after an abort aimed at cycle %0d", boundary - 5 + j), cut);
        $display("elements abort: %0d command cycles left of a first element of %0d, the scheduler took %0d elements, %0d had a command on the ports",
                 cut, boundary, model.elements_taken, elements_seen);
        if (model.elements_taken > elements_seen)
          between++;
      end
      check(between > 0, "elements abort: no abort fell between taking the second element and its first command");
      u_axi.random_timing = 1;
    endtask

    // With no bank enabled the scheduler runs every element, but no command reaches the ports.
    task elements_without_banks();
      fbist_program prog;
      logic [31:0] status;

      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(make_template(OP_ERASE, 1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      set_stop_on_fail(0);
      faults.clear();
      set_registers(4'h0, 16'h0B40, 16'h0B4F, 0);
      start_test();
      wait_test_end(2000, status);
      armed = 0;
      check(status[ST_DONE] === 1'b1 && status[ST_ERROR] === 1'b0 && status[ST_STOPPED] === 1'b0,
            $sformatf("no bank enabled: STATUS %08h at the end", status));
      check(issued == 0 && elements_seen == 0, $sformatf("no bank enabled: %0d command cycles seen", issued));
      check_elements("with no bank enabled");
      check_results(0, 1);
    endtask

    // The cycle in which STATUS.stopped rises. The interface gives no read latency, so the cycle
    // in which a read samples its register is taken from ELEMENTS, which counts an element from
    // the cycle of its first command: both are plain register reads, sampled the same number of
    // cycles after the address handshake. Each test erases n words and then reads them with a
    // fail at the 25th address of bank 0. One read of ELEMENTS is aimed at the read element's
    // first command and one read of STATUS at the seventh cycle after the failing read, both
    // moved one cycle per test. n = 32 and 33 put the events on both aclk phases, so that each
    // threshold is found to the cycle.
    task stop_status_cycle();
      fbist_program prog;
      logic [31:0] status;
      logic [31:0] sampled;
      logic [31:0] count;
      longint deadline;
      longint element_index;
      longint stop_index_aim;
      realtime count_time;
      realtime status_time;
      int count_offsets [$];
      bit count_values [$];
      int status_offsets [$];
      bit status_values [$];
      int count_rise;
      int status_rise;

      prog = new_program();
      prog.add(make_template(OP_ERASE, 0));
      prog.add(read_raw_ones(0));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      set_stop_on_fail(1);
      u_axi.random_timing = 0;

      for (int words = 32; words <= 33; words++) begin
        faults.clear();
        faults.add_stuck(0, 16'(16'h0B80 + 24), 5, 0);
        set_registers(4'hF, 16'h0B80, 16'(16'h0B80 + words - 1), 0);
        for (int j = 0; j < STATUS_SWEEP; j++) begin
          start_test();
          element_index = model.element_cycles(0);
          stop_index_aim = model.first_fail + STOP_CYCLES;
          deadline = cycle + 4000;
          while (issued < element_index - STATUS_LEAD + j && cycle < deadline)
            @(posedge clk);
          axi_read(A_ELEMENTS, count, RESP_OKAY);
          count_time = read_address_time;
          while (issued < stop_index_aim - STATUS_LEAD + j && issued < model.cycles_run && cycle < deadline)
            @(posedge clk);
          read_status(sampled);
          status_time = read_address_time;
          wait_test_end(2000, status);
          finish_test(status);
          check_stop($sformatf("status cycle, %0d words, aim %0d", words, j));
          check(count == 1 || count == 2, $sformatf("stopped cycle: ELEMENTS %0d during the read element", count));
          check(element_seen_time.exists(1) && stop_seen, "stopped cycle: no read element or no failing read on the ports");
          if (element_seen_time.exists(1) && stop_seen) begin
            count_offsets.push_back(whole_cycles(count_time - element_seen_time[1]));
            count_values.push_back(count == 2);
            status_offsets.push_back(whole_cycles(status_time - stop_time));
            status_values.push_back(sampled[ST_STOPPED]);
          end
        end
      end

      count_rise = first_rise(count_offsets, count_values, "ELEMENTS counting the read element");
      status_rise = first_rise(status_offsets, status_values, "STATUS.stopped");
      $display("stop_on_fail: a read shows the read element in ELEMENTS from %0d cycles after its first command, and STATUS.stopped from %0d cycles after the failing read",
               count_rise, status_rise);
      check(status_rise - count_rise == STOP_CYCLES,
            $sformatf("stop_on_fail: STATUS.stopped rises %0d cycles after the failing read's command, counted from the cycle in which ELEMENTS counts an element's first command, expected %0d",
                      status_rise - count_rise, STOP_CYCLES));
      u_axi.random_timing = 1;
    endtask

    // The first handshake offset from an event at which a read shows the new value. The reads
    // must change once, and the offset before that one must have been read.
    function int first_rise(int offsets [$], bit values [$], string what);
      int old_last;
      int new_first;
      old_last = -1000;
      new_first = 1000;
      foreach (offsets[i])
        if (values[i] && offsets[i] < new_first)
          new_first = offsets[i];
        else if (!values[i] && offsets[i] > old_last)
          old_last = offsets[i];
      check(new_first < 1000 && old_last > -1000, $sformatf("stop_on_fail: the reads of %s never change", what));
      check(old_last < new_first, $sformatf("stop_on_fail: %s read old at offset %0d and new at %0d", what, old_last, new_first));
      check(old_last == new_first - 1, $sformatf("stop_on_fail: %s changes between offsets %0d and %0d, which no read hit",
                                                 what, old_last, new_first));
      return new_first;
    endfunction

    // A full repair queue. Records left queued by a test with fuse_ready low hold the next test
    // before its first command; single ready cycles let it go, its first read fails, and the fails
    // of the reads in flight reach the queue while it holds the scheduler again. The test must
    // end from the hold, with fuse_ready still low, and every record must follow.
    task stop_full_queue();
      fbist_program prog;
      logic [31:0] status;
      int pulses;

      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(T_END);
      prog.build();
      load_program(prog);

      // The last six reads fail, so every command has left before their records arrive.
      set_stop_on_fail(0);
      faults.clear();
      for (int k = 0; k < 6; k++)
        faults.add_stuck(2, 16'(16'h0C1F - k), 20 + k, 0);
      set_registers(4'hF, 16'h0C00, 16'h0C1F, 1);
      fuse_mode = 2;
      run_test();
      check_results(0, 2);
      check(fuse_pending() == 6, $sformatf("stop_on_fail: %0d repair records queued, expected 6", fuse_pending()));

      set_stop_on_fail(1);
      faults.clear();
      faults.dead_bank[2] = 1;
      faults.dead_word = '0;
      set_registers(4'hF, 16'h0D00, 16'h0D3F, 1);

      // The model's records join the fuse checker only after the end, once they are cut to what left.
      model.start_test();
      arm_stream();
      gap_check = 0;
      start_issue_cycle = cycle;
      axi_write(A_CTRL, CTRL_START, RESP_OKAY);
      wait_cycles(600);
      check(!stream_started, "stop_on_fail: the queued records do not hold the scheduler");
      pulses = 0;
      while (!stream_started && pulses < 16) begin
        fuse_pulse = 1;
        pulses++;
        wait_cycles(40);
      end
      check(stream_started, "stop_on_fail: the scheduler does not leave the hold");
      wait_test_end(5000, status);
      check(fuse_valid === 1'b1, "stop_on_fail: no record waiting when the stopped test ends");

      // The scheduler may hold inside the seven cycles, so the model follows what left.
      model.cut_test(issued);
      finish_test(status);
      check_stop("full repair queue");
      for (int b = 0; b < 4; b++)
        for (int i = 0; i < model.repairs[b].size(); i++)
          fuse_expected[b].push_back(model.repairs[b][i]);
      check(model.repairs[2].size() == model.log_count[2] && model.log_count[2] > 0,
            "stop_on_fail: the model queues no record from the reads in flight");
      $display("stop_on_fail: %0d ready cycles ended the hold, %0d records wait after the test", pulses, fuse_pending());
      check_results(0, 2);
      fuse_mode = 1;
      wait_fuse_drained();
      fuse_mode = 0;
    endtask

    // Resets while the stop is under way
    task stop_with_resets();
      fbist_program prog;
      logic [31:0] status;

      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(make_template(OP_ERASE, 1));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      faults.clear();
      faults.add_stuck(1, 16'h0E21, 50, 0);
      faults.add_stuck(3, 16'h0E22, 51, 0);
      set_registers(4'hF, 16'h0E00, 16'h0E7F, 1);
      set_stop_on_fail(1);

      // AXI reset: the test and the stop go on, the register and STATUS keep their values
      start_test();
      wait_failing_read();
      wait_cycles(1);
      pulse_resets(0, 1, 8, 0.4);
      wait_cycles(4);
      wait_test_end(2000, status);
      finish_test(status);
      check_stop("AXI reset");
      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL after an AXI reset");
      check_results(0, 2);
      wait_fuse_drained();

      // core reset: ends the test and clears the register and STATUS.stopped
      start_test();
      wait_failing_read();
      wait_cycles(2);
      pulse_resets(1, 0, 8, 0.6);
      cut_model_test();
      check(stop_seen, "stop_on_fail: no failing read before the core reset");
      wait_cycles(6);
      check_reset_values();

      // the same fails then run to the END of the program
      set_registers(4'hF, 16'h0E00, 16'h0E7F, 1);
      load_code(prog.code_limit, prog.code_offset);
      run_test();
      check(!model.stopped && model.log_count[1] == 1 && model.log_count[3] == 1, "stop_on_fail: the model after the core reset");
      check_results(0, 2);
      wait_fuse_drained();
    endtask

    // MBIST compares nothing on the lanes, so the option cannot stop it, and it cannot be
    // written while MBIST runs. STATUS.stopped stays from the last test.
    task stop_and_mbist();
      fbist_program prog;
      logic [31:0] status;

      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      faults.clear();
      faults.add_stuck(0, 16'h0F05, 1, 0);
      set_registers(4'hF, 16'h0F00, 16'h0F3F, 0);
      set_stop_on_fail(1);
      run_stop_test("before MBIST");

      axi_write(A_CTRL, CTRL_MBIST, RESP_OKAY);
      wait_cycles(20);
      expect_prompt(1, A_STOP_ON_FAIL, RESP_SLVERR, "STOP_ON_FAIL written during MBIST");
      axi_write(A_STOP_ON_FAIL, 32'h0, RESP_SLVERR);
      expect_read(A_STOP_ON_FAIL, 32'h1, "STOP_ON_FAIL after a write during MBIST");
      wait_mbist(status);
      check_mbist_result(status, "stop_on_fail");
      check(status[ST_STOPPED] === 1'b1 && status[ST_DONE] === 1'b1,
            $sformatf("stop_on_fail: STATUS %08h after MBIST, expected done and stopped kept", status));
      for (int b = 0; b < 4; b++)
        expect_read(A_LOG_COUNT + 16'(4 * b), 32'h0, "LOG_COUNT after MBIST");
    endtask

    // ---------------------------------------------------------------------------
    // STATUS around the end of a test or of MBIST

    // the handshake time and value of every STATUS read of the last poll
    realtime poll_times [$];
    logic [31:0] poll_values [$];

    // STATUS read back to back until the test (or MBIST) has ended. Every read must show busy or
    // done, and from the first read that shows stopped, stopped as well. A read is timed by its
    // address handshake, counted from the edge that put the last flash command on the ports
    // (from origin, the start's handshake, for MBIST or while no command has left).
    task poll_to_end(input string what, input bit mbist, input realtime origin, input int limit_cycles,
                     output logic [31:0] status);
      longint deadline;
      int busy_bit;
      int done_bit;
      bit stopped_seen;
      bit from_origin;
      int offset;
      string busy_name;
      string done_name;
      string from;
      busy_name = mbist ? "mbist_busy" : "busy";
      done_name = mbist ? "mbist_done" : "done";
      busy_bit = mbist ? ST_MBIST_BUSY : ST_BUSY;
      done_bit = mbist ? ST_MBIST_DONE : ST_DONE;
      stopped_seen = 0;
      poll_times.delete();
      poll_values.delete();
      deadline = cycle + limit_cycles;
      forever begin
        read_status(status);
        poll_times.push_back(read_address_time);
        poll_values.push_back(status);
        from_origin = mbist || !stream_started;
        offset = from_origin ? whole_cycles(read_address_time - origin)
                             : whole_cycles(read_address_time - last_command_time) + 1;
        from = mbist ? "MBIST start" : from_origin ? "start" : "last command";
        check(status[busy_bit] === 1'b1 || status[done_bit] === 1'b1,
              $sformatf("%s: STATUS %08h shows neither %s nor %s, read at edge %s + %0d", what, status,
                        busy_name, done_name, from, offset));
        if (!mbist) begin
          check(!stopped_seen || status[ST_STOPPED] === 1'b1,
                $sformatf("%s: STATUS %08h loses stopped, read at edge last command + %0d", what, status, offset));
          stopped_seen |= status[ST_STOPPED] === 1'b1;
        end
        if (status[done_bit] === 1'b1 && status[busy_bit] === 1'b0)
          break;
        if (cycle > deadline) begin
          fail($sformatf("%s: still running after %0d cycles, STATUS %08h", what, limit_cycles, status));
          break;
        end
      end
    endtask

    // Offsets of the reads of the last poll from a reference time, and whether they showed busy
    int fall_offsets [$];
    bit fall_busy [$];

    function void collect_fall(realtime reference, int shift, int busy_bit);
      foreach (poll_times[i])
        if (poll_times[i] > reference) begin
          fall_offsets.push_back(whole_cycles(poll_times[i] - reference) + shift);
          fall_busy.push_back(poll_values[i][busy_bit]);
        end
    endfunction

    // The edge at which busy falls, from the collected reads: busy must be set at every offset
    // before the first read without it. Exact when the offset before that one was read.
    function void report_fall(string what, string from);
      int busy_last;
      int idle_first;
      busy_last = -(1 << 30);
      idle_first = 1 << 30;
      foreach (fall_offsets[i])
        if (!fall_busy[i] && fall_offsets[i] < idle_first)
          idle_first = fall_offsets[i];
      foreach (fall_offsets[i])
        if (fall_busy[i] && fall_offsets[i] > busy_last)
          busy_last = fall_offsets[i];
      check(busy_last < idle_first, $sformatf("%s: busy read set at %s + %0d and clear at %s + %0d",
                                              what, from, busy_last, from, idle_first));
      if (busy_last == idle_first - 1)
        $display("%s: busy falls at edge %s + %0d", what, from, idle_first);
      else
        $display("%s: busy falls after edge %s + %0d, at or before edge %s + %0d", what, from, busy_last, from, idle_first);
      fall_offsets.delete();
      fall_busy.delete();
    endfunction

    // The end of a test, after its END, after an abort and after a stop. The reads sample only
    // cycles after aclk edges and come eight cycles apart, so each case moves them by one aclk
    // cycle four times, and the END and stop cases are run with the event on both clk phases.
    // The first END case is ADDR_RANGE 32E032DD, one READ template, then END.
    task status_at_end();
      fbist_program prog;
      logic [31:0] status;
      int bank;
      bit [15:0] addr;
      longint f;
      string shape_name;

      set_random_timing(0);
      set_stop_on_fail(0);
      faults.clear();

      // after END. The second program has an odd number of command cycles at either lane count.
      for (int shape = 0; shape < 2; shape++) begin
        shape_name = shape == 0 ? "ADDR_RANGE 32E032DD, READ, END" : "an odd number of command cycles";
        prog = new_program();
        if (shape == 1)
          prog.add(make_template(OP_ERASE, 0));
        prog.add(read_raw_ones(0));
        prog.add(T_END);
        prog.build();
        load_program(prog);
        if (shape == 0)
          set_registers(4'hF, 16'h32DD, 16'h32E0, 0);
        else
          set_registers(4'hF, 16'h32DD, 16'h32E1, 0, 1, 16'(LANE_GROUPS + 1));
        for (int k = 0; k < 4; k++) begin
          start_test();
          wait_cycles(2 * k);
          poll_to_end($sformatf("status at the end: %s, aclk offset %0d", shape_name, k), 0, start_time, 2000, status);
          finish_test(status);
          check(status[ST_DONE] === 1'b1, $sformatf("status at the end: STATUS %08h", status));
          collect_fall(last_command_time, 1, ST_BUSY);
        end
      end
      report_fall("status at the end: after END", "last command");

      // after an abort
      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      set_registers(4'hF, 16'h3300, 16'h33FF, 0);
      for (int k = 0; k < 4; k++) begin
        start_test();
        wait_first_command();
        wait_cycles(20);
        axi_write(A_CTRL, CTRL_ABORT, RESP_OKAY);
        wait_cycles(2 * k);
        poll_to_end($sformatf("status at the end: after an abort, aclk offset %0d", k), 0, start_time, 2000, status);
        armed = 0;
        model.cut_test(issued);
        check(status[ST_DONE] === 1'b1 && status[ST_STOPPED] === 1'b0 && status[ST_ERROR] === 1'b0,
              $sformatf("status at the end: STATUS %08h after an abort", status));
        check_elements("after an abort, STATUS read to the end");
        collect_fall(last_command_time, 1, ST_BUSY);
      end
      check_results(0, 1);
      report_fall("status at the end: after an abort", "last command");

      // after a stop, with the failing read in two adjacent command cycles
      set_stop_on_fail(1);
      set_registers(4'hF, 16'h3400, 16'h343F, 0);
      for (int j = 0; j < 2; j++) begin
        f = 30 + j;
        read_at_cycle(f, 0, bank, addr);
        faults.clear();
        faults.add_stuck(bank, addr, 40, 0);
        for (int k = 0; k < 4; k++) begin
          start_test();
          check(model.stopped && model.first_fail == f, $sformatf("status at the end: the model does not stop in cycle %0d", f));
          wait_failing_read();
          wait_cycles(2 * k);
          poll_to_end($sformatf("status at the end: after a stop in cycle %0d, aclk offset %0d", f, k), 0, start_time, 2000, status);
          finish_test(status);
          check(status[ST_DONE] === 1'b1 && status[ST_STOPPED] === 1'b1,
                $sformatf("status at the end: STATUS %08h after a stop", status));
          check_stop($sformatf("status at the end, cycle %0d, offset %0d", f, k));
          collect_fall(last_command_time, 1, ST_BUSY);
        end
        check_results(0, 1);
      end
      report_fall("status at the end: after a stop", "last command");
      set_stop_on_fail(0);
      faults.clear();
      set_random_timing(1);
    endtask

    // CTRL.abort during the counter clear ends the test once the clear is complete: busy stays
    // set until 256 cycles after the start, and a count written once it has fallen is kept.
    // Counts written before the start are cleared, also at the clear's last column.
    task abort_in_clear();
      fbist_program prog;
      logic [31:0] status;
      realtime start_at;
      longint start_cycle;
      int offset;
      int busy_until;

      set_random_timing(0);
      set_stop_on_fail(0);
      faults.clear();
      set_registers(4'hF, 16'h3600, 16'h363F, 0);
      axi_write(A_COUNT + 16'h0FFC, 32'h1234, RESP_OKAY);
      axi_write(A_COUNT + 16'h03E0, 32'h1000, RESP_OKAY);
      prog = new_program();
      prog.add(read_raw_ones(0));
      prog.add(T_END);
      prog.build();
      load_program(prog);
      start_test();
      start_at = start_time;
      start_cycle = cycle;
      abort_time = -1.0;
      axi_write(A_CTRL, CTRL_ABORT, RESP_OKAY);
      check(abort_time > 0 && whole_cycles(abort_time - start_at) < 200,
            $sformatf("abort in the clear: abort taken %0d cycles after the start", whole_cycles(abort_time - start_at)));
      busy_until = -1;
      poll_to_end("abort in the clear", 0, start_at, 2000, status);
      armed = 0;
      foreach (poll_times[i]) begin
        offset = whole_cycles(poll_times[i] - start_at);
        if (poll_values[i][ST_BUSY] === 1'b1 && offset > busy_until)
          busy_until = offset;
        check(poll_values[i][ST_BUSY] === 1'b1 || offset >= 256,
              $sformatf("abort in the clear: STATUS %08h, busy clear at edge start + %0d, before the counter clear is complete",
                        poll_values[i], offset));
      end
      $display("abort in the clear: abort at edge start + %0d, STATUS busy read up to edge start + %0d, %0d command cycles",
               whole_cycles(abort_time - start_at), busy_until, issued);
      check(issued == 0, $sformatf("abort in the clear: %0d command cycles left", issued));
      model.cut_test(issued);
      check(status[ST_DONE] === 1'b1 && status[ST_STOPPED] === 1'b0 && status[ST_ERROR] === 1'b0,
            $sformatf("abort in the clear: STATUS %08h at the end", status));
      axi_write(A_COUNT + 16'h03E0, 32'h568E, RESP_OKAY);
      model.column_count[0][8'hF8] = 16'h568E;
      expect_read(A_COUNT + 16'h03E0, 32'h568E, "abort in the clear: count bank 0 column F8 written after the end");
      expect_read(A_COUNT + 16'h0FFC, 32'h0, "abort in the clear: count bank 3 column FF, written before the start");
      while (cycle < start_cycle + 466)
        @(posedge clk);
      expect_read(A_COUNT + 16'h03E0, 32'h568E, "abort in the clear: count bank 0 column F8 written after the end, later");
      expect_read(A_COUNT + 16'h0FFC, 32'h0, "abort in the clear: count bank 3 column FF, written before the start, later");
      check_elements("after an abort in the counter clear");
      check_results(0, 1);
      set_random_timing(1);
    endtask

    task test_stop_on_fail();
      stop_register();
      stop_each_bank();
      stop_at_end();
      stop_back_to_back();
      stop_written_in_test();
      stop_with_abort();
      abort_at_element_end();
      elements_without_banks();
      stop_status_cycle();
      stop_full_queue();
      stop_with_resets();
      status_at_end();
      abort_in_clear();
      stop_and_mbist();
    endtask
  endclass

  fbist_bench bench;

  // ===========================================================================
  // Main

  longint watchdog_cycles;

  // +seeds=1,2 runs the whole test once for each seed, power-up included
  int seeds [$];

  function automatic void read_seeds();
    string list;
    int from;
    seeds.delete();
    if (!$value$plusargs("seeds=%s", list)) begin
      seeds.push_back(seed);
      return;
    end
    from = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        seeds.push_back(list.substr(from, i - 1).atoi());
        from = i + 1;
      end
  endfunction

  initial begin
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    rst_n = 0;
    axi_rst_n = 0;
    errors = 0;
    first_error = "";
    seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    read_seeds();
    watchdog_cycles = 400_000 * LANE_GROUPS * seeds.size();
    seed = seeds[0];
    void'($urandom(seed));
    read_stuck_macros();

    faults = new();
    bench = new();
    model = new(faults);
    model.lanes = LANES;
    flash_store = new(faults);
    g_flash[0].u_flash.store = flash_store;
    g_flash[1].u_flash.store = flash_store;
    g_flash[2].u_flash.store = flash_store;
    g_flash[3].u_flash.store = flash_store;

    u_axi.random_timing = test_name != "workload";
    fuse_mode = 0;

    foreach (seeds[k]) begin
      // Later seeds start over from a powered block, with both resets asserted between clock edges.
      if (k > 0) begin
        seed = seeds[k];
        void'($urandom(seed));
        faults.clear();
        fuse_mode = 0;
        bench.wait_cycles(4);
        @(negedge clk);
      end
      if (seeds.size() > 1)
        $display("seed %0d", seed);

      bench.check_model();

      if (test_name == "reset_min")
        bench.power_up(8, 8);
      else
        bench.power_up(10, 10);
      if (!core_seen || !axi_seen)
        fail("power-up reset never took hold");
      if (k > 0)
        model.set_reset_values();

      case (test_name)
        "workload":      bench.test_workload();
        "march_faults":  bench.test_march_faults();
        "program_erase": bench.test_program_erase();
        "backpressure":  bench.test_backpressure();
        "long_program":  bench.test_long_program();
        "windows":       bench.test_windows();
        "mbist":         bench.test_mbist();
        "reset_core":    bench.test_reset_core();
        "reset_axi":     bench.test_reset_axi();
        "reset_min":     bench.test_reset_min();
        "scan_shift":    bench.test_scan_shift();
        "stop_on_fail":  bench.test_stop_on_fail();
        default:         fail({"unknown test ", test_name});
      endcase
    end

    bench.wait_cycles(20);
    if (fuse_pending() > 0)
      fail($sformatf("%0d repair records outstanding at the end", fuse_pending()));
    errors += u_axi.protocol_errors;
    if (u_axi.protocol_errors > 0 && first_error == "")
      first_error = "AXI protocol";
    $display("%0d cycles, %0d AXI transfers, %0d repair records, %0d core resets",
             cycle, u_axi.transfers, fuse_received, core_resets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches, first: %s", errors, first_error);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  // The limit is set by the main process at time 0, for each seed of the run.
  initial begin
    #1;
    wait (cycle >= watchdog_cycles);
    $display("watchdog: %0d cycles in test %s", cycle, test_name);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
