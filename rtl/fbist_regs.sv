// Register file on clk. It takes each request from the AXI slave when req_toggle changes,
// answers register accesses in the same cycle and forwards window accesses on the host bus,
// whose read data returns three cycles after host_valid. Accesses that would meet a running
// test or MBIST are refused with SLVERR instead of waiting.
module fbist_regs
  import fbist_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         handoff_rst_n,
  input  logic         scan_en,

  // requests from the AXI slave
  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [31:0]  req_wdata,
  input  logic [3:0]   req_wstrb,
  output logic         resp_toggle,
  output logic [31:0]  resp_rdata,
  output logic [1:0]   resp_error,

  // host window bus
  output logic         host_valid,
  output logic         host_write,
  output logic [15:0]  host_addr,
  output logic [31:0]  host_wdata,
  output logic [3:0]   host_wstrb,
  output logic         host_sel_program,
  output logic         host_sel_code,
  output logic         host_sel_image,
  output logic [3:0]   host_sel_log,
  output logic [3:0]   host_sel_count,
  input  logic [31:0]  host_rdata_decoder,
  input  logic [31:0]  host_rdata_image,
  input  logic [127:0] host_rdata_logger,

  // test control and configuration
  output logic         test_start,
  output logic         test_abort,
  output logic         log_clear,
  output logic [3:0]   bank_enable,
  output logic [15:0]  addr_first,
  output logic [15:0]  addr_last,
  output logic [136:0] compare_mask,
  output logic [31:0]  lfsr_seed,
  output logic [15:0]  repair_threshold,
  output logic [15:0]  program_pulse,
  output logic [15:0]  erase_pulse,
  output logic [155:0] code_limit,
  output logic [95:0]  code_offset,

  // status
  input  logic         test_busy,
  input  logic         test_done,
  input  logic         decoder_error,
  input  logic [7:0]   element_count,
  input  logic [35:0]  log_count,
  input  logic [63:0]  log_overflow,
  input  logic [3:0]   compare_fail,

  // MBIST
  output logic         mbist_start,
  input  logic         mbist_busy,
  input  logic         mbist_done,
  input  logic [12:0]  mbist_fail
);

  // configuration registers, in address order
  localparam int CONFIGS = 34;
  localparam int BANK_ENABLE = 0;
  localparam int ADDR_RANGE = 1;
  localparam int LFSR_SEED = 2;
  localparam int REPAIR_THRESHOLD = 3;
  localparam int PULSE = 4;
  localparam int COMPARE_MASK = 5;
  localparam int CODE_LIMIT = 10;
  localparam int CODE_OFFSET = 22;

  function automatic logic [15:0] config_address(int index);
    if (index < COMPARE_MASK) begin
      return 16'h0008 + 16'(4 * index);
    end else if (index < CODE_LIMIT) begin
      return 16'h0030 + 16'(4 * (index - COMPARE_MASK));
    end else if (index < CODE_OFFSET) begin
      return 16'h0080 + 16'(4 * (index - CODE_LIMIT));
    end else begin
      return 16'h00C0 + 16'(4 * (index - CODE_OFFSET));
    end
  endfunction

  function automatic int config_bits(int index);
    if (index == BANK_ENABLE) begin
      return 4;
    end else if (index == REPAIR_THRESHOLD) begin
      return 16;
    end else if (index == COMPARE_MASK + 4) begin
      return 9;
    end else if (index >= CODE_OFFSET) begin
      return 8;
    end else if (index >= CODE_LIMIT) begin
      return 13;
    end else begin
      return 32;
    end
  endfunction

  function automatic logic [31:0] config_reset(int index);
    if (index == BANK_ENABLE) begin
      return 32'h0000_000F;
    end else if (index == ADDR_RANGE) begin
      return 32'hFFFF_0000;
    end else if (index == LFSR_SEED) begin
      return 32'h0000_0001;
    end else if (index == PULSE) begin
      return 32'h0001_0001;
    end else if (index >= COMPARE_MASK && index < CODE_LIMIT) begin
      return 32'hFFFF_FFFF;
    end else begin
      return 32'h0000_0000;
    end
  endfunction

  // request detect
  logic req_seen_q;
  logic window_busy;
  logic request;

  assign request = (req_toggle != req_seen_q) && !window_busy;

  // address decode
  logic                 sel_ctrl;
  logic                 sel_status;
  logic                 sel_mbist_fail;
  logic                 sel_elements;
  logic                 sel_log_count;
  logic                 sel_stop;
  logic [CONFIGS-1:0]   sel_config;
  logic                 sel_program;
  logic                 sel_code;
  logic                 sel_image;
  logic                 sel_log;
  logic                 sel_count;
  logic [1:0]           sel_bank;
  logic                 read_only;
  logic                 config_hit;
  logic                 store_window;
  logic                 mapped;

  assign sel_ctrl = req_addr[15:2] == 14'h0000;
  assign sel_status = req_addr[15:2] == 14'h0001;
  assign sel_mbist_fail = req_addr[15:2] == 14'h0007;
  assign sel_elements = req_addr[15:2] == 14'h0008;
  assign sel_log_count = req_addr[15:4] == 12'h010;
  assign sel_stop = req_addr[15:2] == 14'h000A;
  assign sel_program = req_addr[15:12] == 4'h1;
  assign sel_code = req_addr[15:10] == 6'b0010_00;
  assign sel_image = req_addr[15:13] == 3'b010;
  assign sel_log = req_addr[15:12] == 4'h8;
  assign sel_count = req_addr[15:12] == 4'hA;
  assign sel_bank = req_addr[11:10];

  for (genvar index = 0; index < CONFIGS; index++) begin : g_decode
    localparam logic [15:0] ADDRESS = config_address(index);

    assign sel_config[index] = req_addr[15:2] == ADDRESS[15:2];
  end

  assign read_only = sel_status | sel_mbist_fail | sel_elements | sel_log_count;
  assign config_hit = |sel_config;
  assign store_window = sel_program | sel_code | sel_image | sel_count;
  assign mapped = sel_ctrl | read_only | config_hit | sel_stop | store_window | sel_log;

  // activity
  logic test_pending_q;
  logic mbist_pending_q;
  logic test_active;
  logic mbist_active;
  logic active;

  assign test_active = test_busy | test_pending_q;
  assign mbist_active = mbist_busy | mbist_pending_q;
  assign active = test_active | mbist_active;

  // response table
  // Every access is a whole word, so an address that is not word-aligned is refused.
  logic       aligned;
  logic [1:0] code;
  logic       forward;
  logic       config_write;

  assign aligned = req_addr[1:0] == 2'b00;

  always_comb begin
    code = RESP_OKAY;
    forward = 1'b0;
    config_write = 1'b0;
    if (!mapped) begin
      code = RESP_DECERR;
    end else if (!aligned) begin
      code = RESP_SLVERR;
    end else if (req_write && (read_only || sel_log)) begin
      code = RESP_SLVERR;
    end else if (store_window) begin
      code = active ? RESP_SLVERR : RESP_OKAY;
      forward = !active;
    end else if (sel_log) begin
      code = mbist_active ? RESP_SLVERR : RESP_OKAY;
      forward = !mbist_active;
    end else if ((config_hit || sel_stop) && req_write) begin
      code = active ? RESP_SLVERR : RESP_OKAY;
      config_write = !active;
    end
  end

  // control register
  logic ctrl_write;
  logic start_taken;
  logic mbist_taken;
  logic abort_taken;
  logic refuse;
  logic stop_request;

  assign ctrl_write = request && req_write && sel_ctrl && aligned && req_wstrb[0];
  assign start_taken = ctrl_write && req_wdata[0] && !active;
  assign mbist_taken = ctrl_write && req_wdata[2] && !req_wdata[0] && !active;
  assign abort_taken = ctrl_write && req_wdata[1] && test_active;
  assign refuse = ctrl_write && ((req_wdata[0] && active) || (req_wdata[2] && (active || req_wdata[0])));

  logic test_start_q;
  logic test_abort_q;
  logic mbist_start_q;
  logic log_clear_q;
  logic done_q;
  logic mbist_done_q;
  logic refused_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_start_q <= 1'b0;
      test_abort_q <= 1'b0;
      mbist_start_q <= 1'b0;
      log_clear_q <= 1'b0;
      test_pending_q <= 1'b0;
      mbist_pending_q <= 1'b0;
      done_q <= 1'b0;
      mbist_done_q <= 1'b0;
      refused_q <= 1'b0;
    end else begin
      test_start_q <= start_taken;
      test_abort_q <= abort_taken | stop_request;
      mbist_start_q <= mbist_taken;
      log_clear_q <= start_taken | mbist_taken;

      // cover the cycles before the units raise their busy flags
      if (start_taken) begin
        test_pending_q <= 1'b1;
      end else if (test_busy || test_done) begin
        test_pending_q <= 1'b0;
      end

      if (mbist_taken) begin
        mbist_pending_q <= 1'b1;
      end else if (mbist_busy || mbist_done) begin
        mbist_pending_q <= 1'b0;
      end

      if (start_taken) begin
        done_q <= 1'b0;
      end else if (test_done) begin
        done_q <= 1'b1;
      end

      if (mbist_taken) begin
        mbist_done_q <= 1'b0;
      end else if (mbist_done) begin
        mbist_done_q <= 1'b1;
      end

      if (refuse) begin
        refused_q <= 1'b1;
      end else if (start_taken || mbist_taken) begin
        refused_q <= 1'b0;
      end
    end
  end

  // stop on fail
  // A failing compare is registered once near the lanes, and the abort follows one cycle later, so
  // the last flash command leaves 7 cycles after the failing read's command. Only the first fail of
  // a test raises the abort.
  logic stop_write;
  logic stop_enable_q;
  logic fail_seen_q;
  logic stopped_q;

  assign stop_write = request && config_write && sel_stop && req_wstrb[0];
  assign stop_request = stop_enable_q && fail_seen_q && !stopped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stop_enable_q <= 1'b0;
      fail_seen_q <= 1'b0;
      stopped_q <= 1'b0;
    end else begin
      if (stop_write) begin
        stop_enable_q <= req_wdata[0];
      end

      fail_seen_q <= |compare_fail;

      if (start_taken) begin
        stopped_q <= 1'b0;
      end else if (stop_request) begin
        stopped_q <= 1'b1;
      end
    end
  end

  assign test_start = test_start_q;
  assign test_abort = test_abort_q;
  assign mbist_start = mbist_start_q;
  assign log_clear = log_clear_q;

  // The clock gates also open while rst_n is low. A simulation that starts with the reset
  // already low has no reset edge, and a closed gate would then keep its registers unreset.
  logic gates_open;

  assign gates_open = scan_en | ~rst_n;

  // configuration registers, one clock gate per written byte
  logic [CONFIGS-1:0][31:0] config_value;

  for (genvar index = 0; index < CONFIGS; index++) begin : g_config
    localparam int BITS = config_bits(index);
    localparam logic [31:0] RESET = config_reset(index);

    logic write_enable;

    assign write_enable = request && config_write && sel_config[index];

    for (genvar lane = 0; lane < 4; lane++) begin : g_byte
      localparam int LOW = 8 * lane;
      localparam int WIDTH = (BITS - LOW > 8) ? 8 : BITS - LOW;

      if (WIDTH <= 0) begin : g_absent
        assign config_value[index][LOW +: 8] = 8'h00;
      end else if (WIDTH < 4) begin : g_plain
        logic [WIDTH-1:0] value_q;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            value_q <= RESET[LOW +: WIDTH];
          end else if (write_enable && req_wstrb[lane]) begin
            value_q <= req_wdata[LOW +: WIDTH];
          end
        end

        assign config_value[index][LOW +: 8] = 8'(value_q);
      end else begin : g_gated
        logic             byte_clk;
        logic [WIDTH-1:0] value_q;

        fbist_clock_gate u_gate (
          .clk         (clk),
          .enable      (write_enable && req_wstrb[lane]),
          .test_enable (gates_open),
          .gated_clk   (byte_clk)
        );

        always_ff @(posedge byte_clk or negedge rst_n) begin
          if (!rst_n) begin
            value_q <= RESET[LOW +: WIDTH];
          end else begin
            value_q <= req_wdata[LOW +: WIDTH];
          end
        end

        assign config_value[index][LOW +: 8] = 8'(value_q);
      end
    end
  end

  assign bank_enable = config_value[BANK_ENABLE][3:0];
  assign addr_first = config_value[ADDR_RANGE][15:0];
  assign addr_last = config_value[ADDR_RANGE][31:16];
  assign lfsr_seed = config_value[LFSR_SEED];
  assign repair_threshold = config_value[REPAIR_THRESHOLD][15:0];
  assign program_pulse = config_value[PULSE][15:0];
  assign erase_pulse = config_value[PULSE][31:16];
  assign compare_mask = {config_value[COMPARE_MASK + 4][8:0],
                         config_value[COMPARE_MASK + 3],
                         config_value[COMPARE_MASK + 2],
                         config_value[COMPARE_MASK + 1],
                         config_value[COMPARE_MASK]};

  for (genvar length = 0; length < CODE_MAX_LENGTH; length++) begin : g_code
    assign code_limit[13 * length +: 13] = config_value[CODE_LIMIT + length][12:0];
    assign code_offset[8 * length +: 8] = config_value[CODE_OFFSET + length][7:0];
  end

  // register read data
  logic [31:0] status_word;
  logic [31:0] register_data;

  assign status_word = {24'd0,
                        stopped_q,
                        refused_q,
                        |mbist_fail,
                        mbist_done_q | mbist_done,
                        mbist_active,
                        decoder_error,
                        done_q | test_done,
                        test_active};

  // The selects decode distinct word addresses, so at most one is set, and an AND-OR of the
  // sources gives the word that a chain of ifs would. Written as a chain, synthesis kept the
  // priority and put every bit behind all 39 selects, some 45 gates, which set the worst path at
  // 130 MHz; the AND-OR is a tree a few gates deep.
  logic [31:0] config_data;

  always_comb begin
    config_data = 32'd0;
    for (int index = 0; index < CONFIGS; index++) begin
      config_data = config_data | ({32{sel_config[index]}} & config_value[index]);
    end
  end

  assign register_data = ({32{sel_status}} & status_word)
                       | ({32{sel_mbist_fail}} & {19'd0, mbist_fail})
                       | ({32{sel_elements}} & {24'd0, element_count})
                       | ({32{sel_stop}} & {31'd0, stop_enable_q})
                       | ({32{sel_log_count}} & {log_overflow[16 * req_addr[3:2] +: 16], 7'd0,
                                                 log_count[9 * req_addr[3:2] +: 9]})
                       | config_data;

  // host bus
  logic       issue;
  logic       host_valid_q;
  logic       sel_program_q;
  logic       sel_code_q;
  logic       sel_image_q;
  logic [3:0] sel_log_q;
  logic [3:0] sel_count_q;

  assign issue = request && forward;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_valid_q <= 1'b0;
      sel_program_q <= 1'b0;
      sel_code_q <= 1'b0;
      sel_image_q <= 1'b0;
      sel_log_q <= 4'd0;
      sel_count_q <= 4'd0;
    end else begin
      host_valid_q <= issue;
      sel_program_q <= issue && sel_program;
      sel_code_q <= issue && sel_code;
      sel_image_q <= issue && sel_image;
      sel_log_q <= (issue && sel_log) ? 4'(1 << sel_bank) : 4'd0;
      sel_count_q <= (issue && sel_count) ? 4'(1 << sel_bank) : 4'd0;
    end
  end

  assign host_valid = host_valid_q;
  assign host_sel_program = sel_program_q;
  assign host_sel_code = sel_code_q;
  assign host_sel_image = sel_image_q;
  assign host_sel_log = sel_log_q;
  assign host_sel_count = sel_count_q;

  // host payload, clocked only when an access is forwarded
  logic        host_clk;
  logic        host_write_q;
  logic [15:0] host_addr_q;
  logic [31:0] host_wdata_q;
  logic [3:0]  host_wstrb_q;

  fbist_clock_gate u_host_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (gates_open),
    .gated_clk   (host_clk)
  );

  always_ff @(posedge host_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_write_q <= 1'b0;
      host_addr_q <= 16'd0;
      host_wdata_q <= 32'd0;
      host_wstrb_q <= 4'd0;
    end else begin
      host_write_q <= req_write;
      host_addr_q <= req_addr;
      host_wdata_q <= req_wdata;
      host_wstrb_q <= req_wstrb;
    end
  end

  assign host_write = host_write_q;
  assign host_addr = host_addr_q;
  assign host_wdata = host_wdata_q;
  assign host_wstrb = host_wstrb_q;

  // window read in flight
  typedef enum logic [1:0] {
    SOURCE_DECODER,
    SOURCE_IMAGE,
    SOURCE_LOGGER
  } source_t;

  logic [3:0] read_wait_q;
  source_t    source_q;
  logic [1:0] source_bank_q;
  logic       window_read;
  logic       window_data_ready;
  logic [31:0] window_data;

  // Window writes are answered with the reads, three cycles on, once the macro has taken the
  // write. A core reset before then clears the wait, so an OKAY always means a written word.
  assign window_read = issue && !req_write;
  assign window_busy = |read_wait_q;
  assign window_data_ready = read_wait_q[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait_q <= 4'd0;
      source_q <= SOURCE_DECODER;
      source_bank_q <= 2'd0;
    end else begin
      read_wait_q <= {read_wait_q[2:0], issue};
      if (window_read) begin
        source_bank_q <= sel_bank;
        if (sel_image) begin
          source_q <= SOURCE_IMAGE;
        end else if (sel_log || sel_count) begin
          source_q <= SOURCE_LOGGER;
        end else begin
          source_q <= SOURCE_DECODER;
        end
      end
    end
  end

  always_comb begin
    case (source_q)
      SOURCE_IMAGE: window_data = host_rdata_image;
      SOURCE_LOGGER: window_data = host_rdata_logger[32 * source_bank_q +: 32];
      default: window_data = host_rdata_decoder;
    endcase
  end

  // response
  logic        answer_now;
  logic        answer;
  logic        resp_clk;
  logic [31:0] resp_rdata_q;
  logic [1:0]  resp_error_q;
  logic        resp_toggle_q;

  assign answer_now = request && !issue;
  assign answer = answer_now || window_data_ready;

  fbist_clock_gate u_resp_gate (
    .clk         (clk),
    .enable      (answer),
    .test_enable (gates_open),
    .gated_clk   (resp_clk)
  );

  always_ff @(posedge resp_clk or negedge rst_n) begin
    if (!rst_n) begin
      resp_rdata_q <= 32'd0;
      resp_error_q <= RESP_OKAY;
    end else if (window_data_ready) begin
      resp_rdata_q <= host_write_q ? 32'd0 : window_data;
      resp_error_q <= RESP_OKAY;
    end else begin
      resp_rdata_q <= (req_write || code != RESP_OKAY) ? 32'd0 : register_data;
      resp_error_q <= code;
    end
  end

  // The toggles are cleared by either reset. A request the core was still serving at that time
  // is answered with the cleared toggle, so its answer never matches a later request.
  always_ff @(posedge clk or negedge handoff_rst_n) begin
    if (!handoff_rst_n) begin
      req_seen_q <= 1'b0;
      resp_toggle_q <= 1'b0;
    end else begin
      if (request) begin
        req_seen_q <= req_toggle;
      end
      if (answer_now) begin
        resp_toggle_q <= req_toggle;
      end else if (window_data_ready) begin
        resp_toggle_q <= req_seen_q;
      end
    end
  end

  assign resp_toggle = resp_toggle_q;
  assign resp_rdata = resp_rdata_q;
  assign resp_error = resp_error_q;

endmodule
