// AXI4-Lite master and protocol monitor for the testbench
`timescale 1ns/1ps

module fbist_axi_master (
  input  logic        clk,
  input  logic        aclk,
  input  logic        areset_n,

  output logic [15:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [15:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);

  // knobs, set by the testbench
  bit random_timing;
  int timeout_cycles;

  // The monitor rests during scan shift, where the slave's registers carry scan data.
  bit paused;

  int protocol_errors;
  int transfers;

  realtime last_drive_time;

  initial begin
    random_timing = 0;
    paused = 0;
    timeout_cycles = 4000;
    protocol_errors = 0;
    transfers = 0;
    last_drive_time = -1.0;
    awaddr = '0;
    awvalid = 0;
    wdata = '0;
    wstrb = '0;
    wvalid = 0;
    bready = 0;
    araddr = '0;
    arvalid = 0;
    rready = 0;
  end

  function automatic void protocol_error(string text);
    protocol_errors++;
    if (protocol_errors <= 10)
      $display("MISMATCH %0.1f ns: axi: %s", $realtime, text);
  endfunction

  // Inputs change a quarter aclk period after its rising edge and outputs are
  // sampled a quarter period before the next, so no edge ordering is relied on.
  task automatic drive_point();
    do @(negedge clk); while (aclk !== 1'b1);
    last_drive_time = $realtime;
  endtask

  task automatic sample_point();
    do @(negedge clk); while (aclk !== 1'b0);
  endtask

  task automatic enter();
    if ($realtime != last_drive_time)
      drive_point();
  endtask

  task automatic drop_write();
    awvalid = 0;
    wvalid = 0;
    bready = 0;
  endtask

  task automatic drop_read();
    arvalid = 0;
    rready = 0;
  endtask

  function automatic int pick_delay(int limit);
    return random_timing ? $urandom_range(0, limit) : 0;
  endfunction

  // One write; aborted is set when axi_rst_n cuts it off
  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                       output logic [1:0] resp, output int cycles, output bit aborted);
    int aw_delay;
    int w_delay;
    int b_delay;
    bit aw_done;
    bit w_done;
    bit b_done;
    aw_delay = pick_delay(3);
    w_delay = pick_delay(3);
    b_delay = pick_delay(3);
    aw_done = 0;
    w_done = 0;
    b_done = 0;
    aborted = 0;
    resp = 2'bxx;
    cycles = 0;
    enter();
    while (!b_done) begin
      if (!areset_n) begin
        aborted = 1;
        drop_write();
        return;
      end
      awaddr = addr;
      wdata = data;
      wstrb = strb;
      awvalid = !aw_done && aw_delay == 0;
      wvalid = !w_done && w_delay == 0;
      bready = aw_done && w_done && b_delay == 0;
      sample_point();
      if (awvalid && awready === 1'b1)
        aw_done = 1;
      if (wvalid && wready === 1'b1)
        w_done = 1;
      if (bready && bvalid === 1'b1) begin
        b_done = 1;
        resp = bresp;
      end
      if (aw_delay > 0)
        aw_delay--;
      if (w_delay > 0)
        w_delay--;
      if (aw_done && w_done && b_delay > 0 && !bready)
        b_delay--;
      cycles++;
      if (cycles > timeout_cycles) begin
        protocol_error($sformatf("write %04h gets no response", addr));
        aborted = 1;
        drive_point();
        drop_write();
        return;
      end
      drive_point();
    end
    drop_write();
    transfers++;
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                      output int cycles, output bit aborted);
    int ar_delay;
    int r_delay;
    bit ar_done;
    bit r_done;
    ar_delay = pick_delay(3);
    r_delay = pick_delay(3);
    ar_done = 0;
    r_done = 0;
    aborted = 0;
    resp = 2'bxx;
    data = 'x;
    cycles = 0;
    enter();
    while (!r_done) begin
      if (!areset_n) begin
        aborted = 1;
        drop_read();
        return;
      end
      araddr = addr;
      arvalid = !ar_done && ar_delay == 0;
      rready = ar_done && r_delay == 0;
      sample_point();
      if (arvalid && arready === 1'b1)
        ar_done = 1;
      if (rready && rvalid === 1'b1) begin
        r_done = 1;
        resp = rresp;
        data = rdata;
      end
      if (ar_delay > 0)
        ar_delay--;
      if (ar_done && r_delay > 0 && !rready)
        r_delay--;
      cycles++;
      if (cycles > timeout_cycles) begin
        protocol_error($sformatf("read %04h gets no response", addr));
        aborted = 1;
        drive_point();
        drop_read();
        return;
      end
      drive_point();
    end
    drop_read();
    transfers++;
  endtask

  // Protocol monitor at every aclk edge
  int reads_open;
  int aw_taken;
  int w_taken;
  int writes_open;
  logic hold_bvalid;
  logic [1:0] hold_bresp;
  logic hold_rvalid;
  logic [31:0] hold_rdata;
  logic [1:0] hold_rresp;

  initial begin
    reads_open = 0;
    aw_taken = 0;
    w_taken = 0;
    writes_open = 0;
    hold_bvalid = 0;
    hold_rvalid = 0;
  end

  always @(posedge aclk) begin
    if (!areset_n || paused) begin
      reads_open = 0;
      aw_taken = 0;
      w_taken = 0;
      writes_open = 0;
      hold_bvalid = 0;
      hold_rvalid = 0;
    end else begin
      if (hold_bvalid && (bvalid !== 1'b1 || bresp !== hold_bresp))
        protocol_error("B channel changed before its handshake");
      if (hold_rvalid && (rvalid !== 1'b1 || rdata !== hold_rdata || rresp !== hold_rresp))
        protocol_error("R channel changed before its handshake");
      if (rvalid === 1'b1 && reads_open == 0)
        protocol_error("read response without a read");
      if (bvalid === 1'b1 && writes_open == 0)
        protocol_error("write response without a write");
      if (arvalid && arready === 1'b1)
        reads_open++;
      if (rvalid === 1'b1 && rready && reads_open > 0)
        reads_open--;
      if (awvalid && awready === 1'b1)
        aw_taken++;
      if (wvalid && wready === 1'b1)
        w_taken++;
      while (aw_taken > 0 && w_taken > 0) begin
        aw_taken--;
        w_taken--;
        writes_open++;
      end
      if (bvalid === 1'b1 && bready && writes_open > 0)
        writes_open--;
      hold_bvalid = bvalid === 1'b1 && !bready;
      hold_bresp = bresp;
      hold_rvalid = rvalid === 1'b1 && !rready;
      hold_rdata = rdata;
      hold_rresp = rresp;
    end
  end

endmodule
