// Canonical Huffman decoder for the compressed march program. The program streams from the two program
// stores into a 128-bit buffer, 64 bits a refill. Each cycle the top 12 bits are compared with the code
// limits to find the code length, and the buffer shifts by that length in the same cycle, which is the only
// loop here. The symbol index, the code table read and the template queue follow as a pipeline, and credits
// let decoding run ahead of the scheduler without overrunning the queue.
module fbist_huff_decoder
  import fbist_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start,
  /* verilator lint_off SYMRSVDWORD */
  input  logic         abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic [155:0] code_limit,
  input  logic [95:0]  code_offset,

  // program stores
  output logic         prog_even_req,
  output logic         prog_even_write,
  output logic [8:0]   prog_even_addr,
  output logic [31:0]  prog_even_wdata,
  input  logic [31:0]  prog_even_rdata,
  output logic         prog_odd_req,
  output logic         prog_odd_write,
  output logic [8:0]   prog_odd_addr,
  output logic [31:0]  prog_odd_wdata,
  input  logic [31:0]  prog_odd_rdata,

  // code table
  output logic         code_req,
  output logic         code_write,
  output logic [7:0]   code_addr,
  output logic [31:0]  code_wdata,
  input  logic [31:0]  code_rdata,

  // host window
  input  logic         host_valid,
  input  logic         host_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  host_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  host_wdata,
  input  logic         host_sel_program,
  input  logic         host_sel_code,
  output logic [31:0]  host_rdata,

  // templates to the scheduler
  output logic [31:0]  template_data,
  output logic         template_valid,
  input  logic         template_ready,
  input  logic         element_started,
  output logic [7:0]   element_count,
  output logic         decoder_error
);

  localparam int BUFFER_BITS = 128;
  localparam int REFILL_BITS = 64;
  localparam int QUEUE_DEPTH = 8;
  localparam int TEMPLATE_BITS = 11;

  // Credits count the steps that the scheduler has not yet taken. A pop frees the next step seven cycles
  // later, and eight credits keep one template a cycle going with one to spare.
  logic [3:0] reserved;
  logic       credit_ok;

  logic       running;
  logic       finished;
  logic       step;
  logic       refill_valid;

  assign credit_ok = !reserved[3];

  // bit buffer and length select
  logic [BUFFER_BITS-1:0] buffer;
  logic [7:0]             level;
  logic [11:0]            window;
  logic [11:0]            below;
  logic [11:0]            first;
  logic [11:0]            take;
  logic                   nomatch;
  logic                   hold;

  assign window = buffer[BUFFER_BITS-1 -: 12];

  always_comb begin
    for (int length = 1; length <= CODE_MAX_LENGTH; length++) begin
      below[length-1] = {1'b0, window} < code_limit[13*(length-1) +: 13];
    end
  end

  always_comb begin
    for (int length = 1; length <= CODE_MAX_LENGTH; length++) begin
      first[length-1] = below[length-1] && !(|(below & ((12'd1 << (length - 1)) - 12'd1)));
    end
  end

  assign nomatch = !(|below);
  assign step = running && credit_ok && (level >= 8'd12);
  assign take = step ? first : '0;
  assign hold = !step || nomatch;

  // The refill word is placed right after the valid bits before the shift. Its position depends only on
  // the registered level, which keeps the barrel shift beside the compare and out of the loop.
  logic [REFILL_BITS-1:0] refill_word;
  logic [BUFFER_BITS-1:0] refill_aligned;
  logic [BUFFER_BITS-1:0] merged;
  logic [7:0]             level_filled;
  logic [BUFFER_BITS-1:0] buffer_next;
  logic [7:0]             level_next;

  assign refill_word = {prog_even_rdata, prog_odd_rdata};
  assign refill_aligned = refill_valid ? ({refill_word, {(BUFFER_BITS-REFILL_BITS){1'b0}}} >> level[6:0]) : '0;
  assign merged = buffer | refill_aligned;
  assign level_filled = refill_valid ? level + 8'(REFILL_BITS) : level;

  always_comb begin
    buffer_next = hold ? merged : '0;
    level_next = hold ? level_filled : '0;
    for (int length = 1; length <= CODE_MAX_LENGTH; length++) begin
      buffer_next = buffer_next | ({BUFFER_BITS{take[length-1]}} & (merged << length));
      level_next = level_next | ({8{take[length-1]}} & (level_filled - 8'(length)));
    end
  end

  logic buffer_enable;
  logic buffer_clk;

  assign buffer_enable = start || step || refill_valid;

  // The gates also open during reset, so that every register behind them sees a clock edge
  // while its reset is low, whatever state it powered up in.
  logic gates_open;

  assign gates_open = scan_en | ~rst_n;

  fbist_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (buffer_enable),
    .test_enable (gates_open),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
      level <= '0;
    end else if (start) begin
      buffer <= '0;
      level <= '0;
    end else begin
      buffer <= buffer_next;
      level <= level_next;
    end
  end

  // program fetch
  // A refill is requested only when its 64 bits are sure to fit, and one at a time. That still gives
  // 16 bits a cycle against the 12 that the loop can use.
  logic [2:0] fetch_pipe;
  logic [8:0] fetch_addr;
  logic       fetch_req;

  assign fetch_req = running && !(|fetch_pipe) && (level <= 8'(BUFFER_BITS - REFILL_BITS));
  assign refill_valid = fetch_pipe[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_pipe <= '0;
      fetch_addr <= '0;
    end else if (start || abort) begin
      fetch_pipe <= '0;
      fetch_addr <= '0;
    end else begin
      fetch_pipe <= {fetch_pipe[1:0], fetch_req};
      if (fetch_req) begin
        fetch_addr <= fetch_addr + 9'd1;
      end
    end
  end

  // symbol index
  logic        lookup_valid;
  logic        lookup_error;
  logic [11:0] lookup_window;
  logic [11:0] lookup_length;
  logic [7:0]  offset_selected;
  logic [7:0]  code_selected;
  logic        index_valid;
  logic        index_error;
  logic [7:0]  index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_error <= 1'b0;
      lookup_window <= '0;
      lookup_length <= '0;
    end else begin
      lookup_valid <= step && !start && !abort;
      lookup_error <= nomatch;
      lookup_window <= window;
      lookup_length <= first;
    end
  end

  always_comb begin
    offset_selected = '0;
    code_selected = '0;
    for (int length = 1; length <= CODE_MAX_LENGTH; length++) begin
      offset_selected = offset_selected | ({8{lookup_length[length-1]}} & code_offset[8*(length-1) +: 8]);
      code_selected = code_selected | ({8{lookup_length[length-1]}} & 8'(lookup_window >> (CODE_MAX_LENGTH - length)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_valid <= 1'b0;
      index_error <= 1'b0;
      index <= '0;
    end else begin
      index_valid <= lookup_valid && !start && !abort;
      index_error <= lookup_error;
      index <= offset_selected + code_selected;
    end
  end

  // code table read, three cycles
  logic [2:0] table_pipe;
  logic [2:0] table_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_pipe <= '0;
      table_error <= '0;
    end else if (start || abort) begin
      table_pipe <= '0;
      table_error <= '0;
    end else begin
      table_pipe <= {table_pipe[1:0], index_valid};
      table_error <= {table_error[1:0], index_error};
    end
  end

  // queue input
  // Decoding runs ahead of the templates. Whatever arrives after an END is dropped, and an error found in
  // those bits is not reported.
  logic                     arrive;
  logic                     template_end;
  logic                     limit_reached;
  logic                     push;
  logic                     push_error;
  logic [TEMPLATE_BITS-1:0] push_data;
  logic [7:0]               pushed;
  logic                     error_pending;

  assign arrive = table_pipe[2] && !finished;
  assign template_end = (code_rdata[2:0] == OP_END) || code_rdata[2];
  assign limit_reached = pushed == 8'(MAX_ELEMENTS);
  assign push = arrive;
  assign push_error = arrive && (table_error[2] || (!template_end && limit_reached));
  assign push_data = (table_error[2] || template_end || limit_reached) ? '0 : code_rdata[TEMPLATE_BITS-1:0];

  // template queue
  logic [QUEUE_DEPTH*TEMPLATE_BITS-1:0] queue;
  logic [2:0]                           write_pointer;
  logic [2:0]                           read_pointer;
  logic [3:0]                           count;
  logic [3:0]                           count_next;
  logic                                 pop;
  logic [TEMPLATE_BITS-1:0]             head;

  assign head = queue[read_pointer*TEMPLATE_BITS +: TEMPLATE_BITS];
  assign template_valid = count != 4'd0;
  assign template_data = {{(32-TEMPLATE_BITS){1'b0}}, head};
  assign pop = template_valid && template_ready;

  // one clock gate per entry
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                     entry_clk;
    logic [TEMPLATE_BITS-1:0] entry_data;

    fbist_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == 3'(entry))),
      .test_enable (gates_open),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_data <= '0;
      end else begin
        entry_data <= push_data;
      end
    end

    assign queue[entry*TEMPLATE_BITS +: TEMPLATE_BITS] = entry_data;
  end

  assign count_next = count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else if (start || abort) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;
    end
  end

  // run control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      finished <= 1'b1;
      reserved <= '0;
      pushed <= '0;
      error_pending <= 1'b0;
    end else if (abort) begin
      running <= 1'b0;
      finished <= 1'b1;
      reserved <= '0;
      error_pending <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      finished <= 1'b0;
      reserved <= '0;
      pushed <= '0;
      error_pending <= 1'b0;
    end else begin
      if ((step && nomatch) || (push && (push_data[2:0] == OP_END))) begin
        running <= 1'b0;
      end
      if (push && (push_data[2:0] == OP_END)) begin
        finished <= 1'b1;
      end
      if (push_error) begin
        error_pending <= 1'b1;
      end
      if (push && (push_data[2:0] != OP_END)) begin
        pushed <= pushed + 8'd1;
      end
      reserved <= reserved + {3'd0, step} - {3'd0, pop};
    end
  end

  // The error END is the last entry pushed, and the error is raised when it reaches the head.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_count <= '0;
      decoder_error <= 1'b0;
    end else if (start) begin
      element_count <= '0;
      decoder_error <= 1'b0;
    end else begin
      if (element_started) begin
        element_count <= element_count + 8'd1;
      end
      if ((error_pending || push_error) && (count_next == 4'd1) && !abort) begin
        decoder_error <= 1'b1;
      end
    end
  end

  // host window
  logic       host_program;
  logic       host_code;
  logic [2:0] host_even_pipe;
  logic [2:0] host_odd_pipe;
  logic [2:0] host_code_pipe;

  assign host_program = host_valid && host_sel_program;
  assign host_code = host_valid && host_sel_code;

  assign prog_even_req = fetch_req || (host_program && !host_addr[2]);
  assign prog_even_write = host_program && host_write;
  assign prog_even_addr = host_program ? host_addr[11:3] : fetch_addr;
  assign prog_even_wdata = host_wdata;

  assign prog_odd_req = fetch_req || (host_program && host_addr[2]);
  assign prog_odd_write = host_program && host_write;
  assign prog_odd_addr = host_program ? host_addr[11:3] : fetch_addr;
  assign prog_odd_wdata = host_wdata;

  assign code_req = (index_valid && !index_error) || host_code;
  assign code_write = host_code && host_write;
  assign code_addr = host_code ? host_addr[9:2] : index;
  assign code_wdata = host_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_even_pipe <= '0;
      host_odd_pipe <= '0;
      host_code_pipe <= '0;
    end else begin
      host_even_pipe <= {host_even_pipe[1:0], host_program && !host_write && !host_addr[2]};
      host_odd_pipe <= {host_odd_pipe[1:0], host_program && !host_write && host_addr[2]};
      host_code_pipe <= {host_code_pipe[1:0], host_code && !host_write};
    end
  end

  assign host_rdata = ({32{host_even_pipe[2]}} & prog_even_rdata)
                    | ({32{host_odd_pipe[2]}} & prog_odd_rdata)
                    | ({32{host_code_pipe[2]}} & code_rdata);

endmodule
