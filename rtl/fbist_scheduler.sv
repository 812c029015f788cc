// March element scheduler. After the loggers have cleared their column counts, it takes templates from the
// decoder and walks each element over the address range on every enabled bank, taking the next template in
// the last cycle of an element. The front end drives the generate stream, and the same commands reach the
// flash port registers four register stages later. With fewer lanes than banks, the banks that share a
// lane read in turn, one group a cycle.
module fbist_scheduler
  import fbist_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [3:0]   bank_enable,
  input  logic [15:0]  addr_first,
  input  logic [15:0]  addr_last,
  input  logic [15:0]  program_pulse,
  input  logic [15:0]  erase_pulse,

  // templates
  input  logic [31:0]  template_data,
  input  logic         template_valid,
  output logic         template_ready,
  input  logic         decoder_error,

  // loggers
  input  logic [3:0]   logger_ready,
  input  logic [3:0]   repair_stall,

  // status
  output logic         busy,
  output logic         done,

  // generate stream, cycle -4
  output logic         gen_valid,
  output logic [15:0]  gen_addr,
  output logic [2:0]   gen_op,
  output logic [2:0]   gen_pattern,
  output logic         gen_invert,
  output logic         gen_raw,

  // flash banks, cycle 0
  output logic [15:0]  flash0_addr,
  output logic [2:0]   flash0_cmd,
  output logic [1:0]   flash0_margin,
  output logic [15:0]  flash1_addr,
  output logic [2:0]   flash1_cmd,
  output logic [1:0]   flash1_margin,
  output logic [15:0]  flash2_addr,
  output logic [2:0]   flash2_cmd,
  output logic [1:0]   flash2_margin,
  output logic [15:0]  flash3_addr,
  output logic [2:0]   flash3_cmd,
  output logic [1:0]   flash3_margin,

  // issue tags, cycle 0
  output logic         issue_read,
  output logic [3:0]   issue_banks,
  output logic [15:0]  issue_addr,
  output logic [6:0]   issue_element,

  // element count
  input  logic         element_count_odd,
  output logic         element_started
);

  localparam int GROUPS = (BANKS + LANES - 1) / LANES;

  // The loggers take the start in the same cycle as we do, and their ready is ignored until it has fallen.
  localparam int SETTLE_CYCLES = 2;

  // Busy falls 13 cycles after the last command leaves the port. Its log record is written at the end of
  // cycle 6 and its column count at the end of cycle 9.
  localparam int DRAIN_CYCLES = 16;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_SETTLE = 3'd1;
  localparam logic [2:0] PHASE_WAIT = 3'd2;
  localparam logic [2:0] PHASE_RUN = 3'd3;
  localparam logic [2:0] PHASE_DRAIN = 3'd4;

  logic [2:0] phase;
  logic [4:0] timer;

  // current element
  logic        element_active;
  logic [2:0]  element_op;
  logic        element_descend;
  logic [2:0]  element_pattern;
  logic        element_invert;
  logic        element_raw;
  logic [1:0]  element_margin;
  logic [6:0]  element_index;
  logic [7:0]  elements_taken;
  logic [15:0] address;
  logic        address_start;
  logic        address_final;
  logic [15:0] pulse_remaining;
  logic        pulse_final;
  logic [1:0]  group;

  // incoming template
  logic [2:0]  template_op;
  logic        template_end;
  logic        template_descend;
  logic [15:0] template_pulse;

  // pulse counts, 0 taken as 1
  logic [15:0] program_count;
  logic [15:0] erase_count;

  assign program_count = (program_pulse == 16'd0) ? 16'd0 : program_pulse - 16'd1;
  assign erase_count = (erase_pulse == 16'd0) ? 16'd0 : erase_pulse - 16'd1;

  assign template_op = template_data[TPL_OP_LSB +: 3];
  assign template_end = (template_op == OP_END) || template_op[2];
  assign template_descend = template_data[TPL_DESCEND];
  assign template_pulse = (template_op == OP_PROGRAM) ? program_count : erase_count;

  // command slot
  logic        element_read;
  logic [15:0] address_end;
  logic [15:0] address_next;
  logic [15:0] element_pulse;
  logic        stall_active;
  logic        stall;
  logic        group_last;
  logic        pulse_last;
  logic        element_last;
  logic        take;
  logic [3:0]  group_banks;
  logic [2:0]  command;

  assign element_read = element_op == OP_READ;
  assign address_end = element_descend ? addr_first : addr_last;
  assign address_next = element_descend ? address - 16'd1 : address + 16'd1;
  assign element_pulse = (element_op == OP_PROGRAM) ? program_count : erase_count;
  assign stall_active = |(repair_stall & bank_enable);
  assign stall = address_start && stall_active;

  assign gen_valid = (phase == PHASE_RUN) && element_active && !stall && !abort;
  assign gen_addr = address;
  assign gen_op = element_op;
  assign gen_pattern = element_pattern;
  assign gen_invert = element_invert;
  assign gen_raw = element_raw;

  // The last-address and last-pulse flags are registered to keep the compares off the path from the
  // repair stalls through template_ready into the decoder.
  assign group_last = !element_read || (group == 2'(GROUPS - 1));
  assign pulse_last = element_read || pulse_final;
  assign element_last = gen_valid && group_last && pulse_last && address_final;

  assign template_ready = (phase == PHASE_RUN) && !abort && (!element_active || element_last);
  assign take = template_ready && template_valid;

  always_comb begin
    group_banks = bank_enable;
    if (element_read) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        group_banks[bank] = bank_enable[bank] && ((bank / LANES) == int'(group));
      end
    end
  end

  always_comb begin
    case (element_op)
      OP_PROGRAM: command = CMD_PROGRAM;
      OP_ERASE: command = CMD_ERASE;
      default: command = CMD_READ;
    endcase
  end

  // test sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      timer <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            busy <= 1'b1;
            phase <= abort ? PHASE_DRAIN : PHASE_SETTLE;
            timer <= abort ? 5'(DRAIN_CYCLES - 1) : 5'(SETTLE_CYCLES - 1);
          end
        end
        PHASE_SETTLE: begin
          timer <= timer - 5'd1;
          if (abort) begin
            phase <= PHASE_DRAIN;
            timer <= 5'(DRAIN_CYCLES - 1);
          end else if (timer == 5'd0) begin
            phase <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (abort) begin
            phase <= PHASE_DRAIN;
            timer <= 5'(DRAIN_CYCLES - 1);
          end else if (&logger_ready) begin
            phase <= PHASE_RUN;
          end
        end
        PHASE_RUN: begin
          if (abort || (take && template_end)) begin
            phase <= PHASE_DRAIN;
            timer <= 5'(DRAIN_CYCLES - 1);
          end
        end
        // An abort can meet the loggers' counter clear, and the test ends only once it is complete,
        // since the host may use the count windows as soon as busy falls.
        PHASE_DRAIN: begin
          if (timer != 5'd0) begin
            timer <= timer - 5'd1;
          end else if (&logger_ready) begin
            phase <= PHASE_IDLE;
            busy <= 1'b0;
            done <= 1'b1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // element walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_active <= 1'b0;
      element_op <= OP_END;
      element_descend <= 1'b0;
      element_pattern <= '0;
      element_invert <= 1'b0;
      element_raw <= 1'b0;
      element_margin <= '0;
      element_index <= '0;
      elements_taken <= '0;
      address <= '0;
      address_start <= 1'b0;
      address_final <= 1'b0;
      pulse_remaining <= '0;
      pulse_final <= 1'b0;
      group <= '0;
    end else if (start) begin
      element_active <= 1'b0;
      elements_taken <= '0;
    end else if (abort || (take && template_end)) begin
      element_active <= 1'b0;
    end else if (take) begin
      element_active <= 1'b1;
      element_op <= template_op;
      element_descend <= template_descend;
      element_pattern <= template_data[TPL_PATTERN_LSB +: 3];
      element_invert <= template_data[TPL_INVERT];
      element_raw <= template_data[TPL_RAW];
      element_margin <= template_data[TPL_MARGIN_LSB +: 2];
      element_index <= elements_taken[6:0];
      elements_taken <= elements_taken + 8'd1;
      address <= template_descend ? addr_last : addr_first;
      address_start <= 1'b1;
      address_final <= addr_first == addr_last;
      pulse_remaining <= template_pulse;
      pulse_final <= template_pulse == 16'd0;
      group <= '0;
    end else if (element_last) begin
      element_active <= 1'b0;
    end else if (gen_valid) begin
      address_start <= group_last && pulse_last;
      if (group_last && pulse_last) begin
        address <= address_next;
        address_final <= address_next == address_end;
        pulse_remaining <= element_pulse;
        pulse_final <= element_pulse == 16'd0;
        group <= '0;
      end else if (element_read) begin
        group <= group + 2'd1;
      end else begin
        pulse_remaining <= pulse_remaining - 16'd1;
        pulse_final <= pulse_remaining == 16'd1;
      end
    end
  end

  // delay to the port, cycles -3 to -1
  // The stages and the issue tags move only during a test and share one clock gate.
  logic pipe_clk;

  // The gates also open during reset, so that every register behind them sees a clock edge
  // while its reset is low, whatever state it powered up in.
  logic gates_open;

  assign gates_open = scan_en | ~rst_n;

  fbist_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (gates_open),
    .gated_clk   (pipe_clk)
  );

  logic [2:0]  stage_valid;
  logic [8:0]  stage_cmd;
  logic [11:0] stage_banks;
  logic [47:0] stage_addr;
  logic [5:0]  stage_margin;
  logic [20:0] stage_element;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_cmd <= '0;
      stage_banks <= '0;
      stage_addr <= '0;
      stage_margin <= '0;
      stage_element <= '0;
    end else begin
      stage_valid <= abort ? 3'b000 : {stage_valid[1:0], gen_valid};
      stage_cmd <= {stage_cmd[5:0], command};
      stage_banks <= {stage_banks[7:0], group_banks};
      stage_addr <= {stage_addr[31:0], address};
      stage_margin <= {stage_margin[3:0], element_margin};
      stage_element <= {stage_element[13:0], element_index};
    end
  end

  logic        late_valid;
  logic [2:0]  late_cmd;
  logic [3:0]  late_banks;
  logic [15:0] late_addr;
  logic [1:0]  late_margin;
  logic [6:0]  late_element;
  logic        late_read;

  assign late_valid = stage_valid[2] && !abort;
  assign late_cmd = stage_cmd[8:6];
  assign late_banks = stage_banks[11:8];
  assign late_addr = stage_addr[47:32];
  assign late_margin = stage_margin[5:4];
  assign late_element = stage_element[20:14];
  assign late_read = late_cmd == CMD_READ;

  // first command of an element
  // The decoder counts an element when its first command is loaded into the port registers. Elements reach
  // the ports in order, and until then the count equals the element's index, so bit 0 is enough to compare.
  assign element_started = late_valid && (|late_banks) && (late_element[0] == element_count_odd);

  // issue tags, cycle 0
  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_read <= 1'b0;
      issue_banks <= '0;
      issue_addr <= '0;
      issue_element <= '0;
    end else begin
      issue_read <= late_valid && late_read && (|late_banks);
      issue_banks <= (late_valid && late_read) ? late_banks : 4'd0;
      issue_addr <= late_addr;
      issue_element <= late_element;
    end
  end

  // flash port registers, cycle 0
  // These take the early reset on a clock edge to keep a reset out of the flash's sampling window. In scan
  // shift, test_mode forces the command idle after the register.
  logic [63:0] port_addr;
  logic [11:0] port_cmd;
  logic [7:0]  port_margin;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_port
    always_ff @(posedge clk) begin
      if (!port_rst_n) begin
        port_cmd[bank*3 +: 3] <= CMD_IDLE;
        port_addr[bank*16 +: 16] <= '0;
        port_margin[bank*2 +: 2] <= '0;
      end else if (late_valid && late_banks[bank]) begin
        port_cmd[bank*3 +: 3] <= late_cmd;
        port_addr[bank*16 +: 16] <= late_addr;
        port_margin[bank*2 +: 2] <= late_margin;
      end else begin
        port_cmd[bank*3 +: 3] <= CMD_IDLE;
      end
    end
  end

  assign flash0_cmd = port_cmd[2:0] & {3{!test_mode}};
  assign flash1_cmd = port_cmd[5:3] & {3{!test_mode}};
  assign flash2_cmd = port_cmd[8:6] & {3{!test_mode}};
  assign flash3_cmd = port_cmd[11:9] & {3{!test_mode}};
  assign flash0_addr = port_addr[15:0];
  assign flash1_addr = port_addr[31:16];
  assign flash2_addr = port_addr[47:32];
  assign flash3_addr = port_addr[63:48];
  assign flash0_margin = port_margin[1:0];
  assign flash1_margin = port_margin[3:2];
  assign flash2_margin = port_margin[5:4];
  assign flash3_margin = port_margin[7:6];

  // checks
  // Once the first element has been taken, the command stream may pause only for a repair stall or an
  // abort. The X-safe compares keep the checks quiet before the reset has reached the registers.
  a_no_gap: assert property (@(posedge clk)
    !((busy === 1'b1) && (phase == PHASE_RUN) && (elements_taken != 8'd0) && !gen_valid) || stall_active || abort)
    else $error("idle command cycle between elements without a repair stall");

  a_error_end: assert property (@(posedge clk)
    !((decoder_error === 1'b1) && template_valid) || template_end)
    else $error("template offered after a decoder error is not END");

endmodule
