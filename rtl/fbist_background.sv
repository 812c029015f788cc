// Background generator. The generate stream arrives in cycle -4, four cycles ahead of its command, and the
// image read starts at once. The pattern word is built in cycle -2, and in cycle -1 the image or pattern
// word is inverted and given its extended Hamming check bits. The result loads the expected-word source
// register and the flash_wdata port register on the same edge, so the program word leaves with its address.
module fbist_background
  import fbist_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic [31:0]  lfsr_seed,

  // generate stream, cycle -4
  input  logic         gen_valid,
  input  logic [15:0]  gen_addr,
  // The word does not depend on the command, so the op is not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   gen_op,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]   gen_pattern,
  input  logic         gen_invert,
  input  logic         gen_raw,

  // words for the lanes and the program port
  output logic [136:0] expected_word,
  output logic [136:0] flash_wdata,

  // image stores
  output logic         image_lo_req,
  output logic         image_lo_write,
  output logic [8:0]   image_lo_addr,
  output logic [63:0]  image_lo_wdata,
  output logic [7:0]   image_lo_wmask,
  input  logic [63:0]  image_lo_rdata,
  output logic         image_hi_req,
  output logic         image_hi_write,
  output logic [8:0]   image_hi_addr,
  output logic [63:0]  image_hi_wdata,
  output logic [7:0]   image_hi_wmask,
  input  logic [63:0]  image_hi_rdata,

  // host window
  input  logic         host_valid,
  input  logic         host_write,
  // The register file decodes the window, so only the row and slice bits are used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  host_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  host_wdata,
  input  logic [3:0]   host_wstrb,
  input  logic         host_sel_image,
  output logic [31:0]  host_rdata
);

  // Hamming position of data bit i (3, 5, 6, 7, 9 and on to 136, skipping the powers of two)
  function automatic logic [7:0] data_position(input int index);
    int count;
    count = 0;
    data_position = '0;
    for (int position = 3; position <= 136; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = 8'(position);
        end
        count++;
      end
    end
  endfunction

  // data bits that feed check bit j
  function automatic logic [DATA_BITS-1:0] check_mask(input logic [2:0] j);
    logic [7:0] position;
    for (int i = 0; i < DATA_BITS; i++) begin
      position = data_position(i);
      check_mask[i] = position[j];
    end
  endfunction

  // The overall parity p covers the data and the eight check bits. A data bit reaches p once directly
  // and once through each check bit it feeds, so we take p straight from the data bits whose position
  // has an even number of ones, which saves a level of XOR.
  function automatic logic [DATA_BITS-1:0] parity_mask();
    logic [7:0] position;
    for (int i = 0; i < DATA_BITS; i++) begin
      position = data_position(i);
      parity_mask[i] = ~^position;
    end
  endfunction

  localparam logic [DATA_BITS-1:0] CHECK_MASK0 = check_mask(0);
  localparam logic [DATA_BITS-1:0] CHECK_MASK1 = check_mask(1);
  localparam logic [DATA_BITS-1:0] CHECK_MASK2 = check_mask(2);
  localparam logic [DATA_BITS-1:0] CHECK_MASK3 = check_mask(3);
  localparam logic [DATA_BITS-1:0] CHECK_MASK4 = check_mask(4);
  localparam logic [DATA_BITS-1:0] CHECK_MASK5 = check_mask(5);
  localparam logic [DATA_BITS-1:0] CHECK_MASK6 = check_mask(6);
  localparam logic [DATA_BITS-1:0] CHECK_MASK7 = check_mask(7);
  localparam logic [DATA_BITS-1:0] PARITY_MASK = parity_mask();

  // 32 steps of the LFSR
  function automatic logic [31:0] lfsr_steps(input logic [31:0] state);
    for (int n = 0; n < 32; n++) begin
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    end
    return state;
  endfunction

  // The 32 steps are linear, so every result bit is the parity of a fixed set of start bits. We build
  // that matrix at elaboration (row i at bits 32i+31 to 32i) to get a balanced XOR tree instead of a
  // 32-deep chain.
  function automatic logic [1023:0] lfsr_rows();
    logic [31:0] column;
    for (int j = 0; j < 32; j++) begin
      column = lfsr_steps(32'b1 << j);
      for (int i = 0; i < 32; i++) begin
        lfsr_rows[i*32 + j] = column[i];
      end
    end
  endfunction

  localparam logic [1023:0] LFSR_ROWS = lfsr_rows();

  // Chunk k starts from seed ^ {a, a} ^ K[k]. The K part goes through the matrix at elaboration.
  localparam logic [31:0] LFSR_K0 = lfsr_steps(32'h00000000);
  localparam logic [31:0] LFSR_K1 = lfsr_steps(32'h55555555);
  localparam logic [31:0] LFSR_K2 = lfsr_steps(32'hAAAAAAAA);
  localparam logic [31:0] LFSR_K3 = lfsr_steps(32'hFFFFFFFF);

  // host decode, row in [12:4] and slice in [3:2]
  logic       host_image;
  logic       host_slice_hi;
  logic [7:0] host_wmask;

  assign host_image = host_valid & host_sel_image;
  assign host_slice_hi = host_addr[2];
  assign host_wmask = host_slice_hi ? {host_wstrb, 4'b0000} : {4'b0000, host_wstrb};

  // image requests in cycle -4
  logic gen_image;

  assign gen_image = gen_valid & (gen_pattern == PAT_IMAGE);

  always_comb begin
    if (host_image) begin
      image_lo_req = ~host_addr[3];
      image_hi_req = host_addr[3];
      image_lo_addr = host_addr[12:4];
      image_hi_addr = host_addr[12:4];
    end else begin
      image_lo_req = gen_image;
      image_hi_req = gen_image;
      image_lo_addr = gen_addr[8:0];
      image_hi_addr = gen_addr[8:0];
    end
  end

  assign image_lo_write = host_image & host_write;
  assign image_hi_write = host_image & host_write;
  assign image_lo_wdata = {host_wdata, host_wdata};
  assign image_hi_wdata = {host_wdata, host_wdata};
  assign image_lo_wmask = host_wmask;
  assign image_hi_wmask = host_wmask;

  // host read slice, three cycles behind
  logic [1:0] host_slice_d1;
  logic [1:0] host_slice_d2;
  logic [1:0] host_slice_d3;
  logic       host_read_d1;
  logic       host_read_d2;
  logic       host_read_d3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_slice_d1 <= '0;
      host_slice_d2 <= '0;
      host_slice_d3 <= '0;
      host_read_d1 <= 1'b0;
      host_read_d2 <= 1'b0;
      host_read_d3 <= 1'b0;
    end else begin
      host_slice_d1 <= host_addr[3:2];
      host_slice_d2 <= host_slice_d1;
      host_slice_d3 <= host_slice_d2;
      host_read_d1 <= host_image & ~host_write;
      host_read_d2 <= host_read_d1;
      host_read_d3 <= host_read_d2;
    end
  end

  always_comb begin
    host_rdata = '0;
    if (host_read_d3) begin
      case (host_slice_d3)
        2'd0: host_rdata = image_lo_rdata[31:0];
        2'd1: host_rdata = image_lo_rdata[63:32];
        2'd2: host_rdata = image_hi_rdata[31:0];
        default: host_rdata = image_hi_rdata[63:32];
      endcase
    end
  end

  // control stages for cycles -3 and -2
  logic        valid_d1;
  logic [15:0] addr_d1;
  logic [2:0]  pattern_d1;
  logic        invert_d1;
  logic        raw_d1;
  logic        valid_d2;
  logic [15:0] addr_d2;
  logic [2:0]  pattern_d2;
  logic        invert_d2;
  logic        raw_d2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d1 <= 1'b0;
      addr_d1 <= '0;
      pattern_d1 <= '0;
      invert_d1 <= 1'b0;
      raw_d1 <= 1'b0;
      valid_d2 <= 1'b0;
      addr_d2 <= '0;
      pattern_d2 <= '0;
      invert_d2 <= 1'b0;
      raw_d2 <= 1'b0;
    end else begin
      valid_d1 <= gen_valid;
      addr_d1 <= gen_addr;
      pattern_d1 <= gen_pattern;
      invert_d1 <= gen_invert;
      raw_d1 <= gen_raw;
      valid_d2 <= valid_d1;
      addr_d2 <= addr_d1;
      pattern_d2 <= pattern_d1;
      invert_d2 <= invert_d1;
      raw_d2 <= raw_d1;
    end
  end

  // LFSR word, cycle -2
  logic [31:0] lfsr_start;
  logic [31:0] lfsr_base;

  assign lfsr_start = lfsr_seed ^ {addr_d2, addr_d2};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      lfsr_base[i] = ^(lfsr_start & LFSR_ROWS[i*32 +: 32]);
    end
  end

  // pattern word, cycle -2
  logic [DATA_BITS-1:0] pattern_word;

  always_comb begin
    case (pattern_d2)
      PAT_CHECKER: begin
        for (int i = 0; i < DATA_BITS; i++) begin
          pattern_word[i] = (i % 2 == 1) ^ addr_d2[0];
        end
      end
      PAT_STRIPE: begin
        for (int i = 0; i < DATA_BITS; i++) begin
          pattern_word[i] = (i % 2 == 1);
        end
      end
      PAT_ADDRESS: pattern_word = {8{addr_d2}};
      PAT_LFSR: begin
        pattern_word = {lfsr_base ^ LFSR_K3, lfsr_base ^ LFSR_K2, lfsr_base ^ LFSR_K1, lfsr_base ^ LFSR_K0};
      end
      default: pattern_word = '0;
    endcase
  end

  // Word stage, end of cycle -2. The image select has eight copies, one for every 16 data bits, to keep
  // its fan-out off the check-bit paths. Synthesis must not join them.
  logic                 valid_d3;
  logic [7:0]           image_d3;
  logic                 invert_d3;
  logic                 raw_d3;
  logic [DATA_BITS-1:0] pattern_d3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_d3 <= 1'b0;
      image_d3 <= '0;
      invert_d3 <= 1'b0;
      raw_d3 <= 1'b0;
      pattern_d3 <= '0;
    end else begin
      valid_d3 <= valid_d2;
      image_d3 <= {8{pattern_d2 == PAT_IMAGE}};
      invert_d3 <= invert_d2;
      raw_d3 <= raw_d2;
      pattern_d3 <= pattern_word;
    end
  end

  // data and check bits, cycle -1
  logic [DATA_BITS-1:0]  image_data;
  logic [DATA_BITS-1:0]  source;
  logic [DATA_BITS-1:0]  data;
  logic [CHECK_BITS-1:0] check;
  logic [CHECK_BITS-1:0] check_flip;
  logic [WORD_BITS-1:0]  word;

  assign image_data = {image_hi_rdata, image_lo_rdata};

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      source[i] = image_d3[i / 16] ? image_data[i] : pattern_d3[i];
    end
  end
  assign data = source ^ {DATA_BITS{invert_d3}};

  // Inverting the data flips a check bit when it covers an odd number of data bits, so we encode the
  // source and apply the inversion after the XOR trees, away from their wide fan-out.
  assign check_flip = {^PARITY_MASK, ^CHECK_MASK7, ^CHECK_MASK6, ^CHECK_MASK5, ^CHECK_MASK4, ^CHECK_MASK3,
                       ^CHECK_MASK2, ^CHECK_MASK1, ^CHECK_MASK0} & {CHECK_BITS{invert_d3}};

  assign check[0] = ^(source & CHECK_MASK0) ^ check_flip[0];
  assign check[1] = ^(source & CHECK_MASK1) ^ check_flip[1];
  assign check[2] = ^(source & CHECK_MASK2) ^ check_flip[2];
  assign check[3] = ^(source & CHECK_MASK3) ^ check_flip[3];
  assign check[4] = ^(source & CHECK_MASK4) ^ check_flip[4];
  assign check[5] = ^(source & CHECK_MASK5) ^ check_flip[5];
  assign check[6] = ^(source & CHECK_MASK6) ^ check_flip[6];
  assign check[7] = ^(source & CHECK_MASK7) ^ check_flip[7];
  assign check[8] = ^(source & PARITY_MASK) ^ check_flip[8];

  assign word = raw_d3 ? {{CHECK_BITS{invert_d3}}, data} : {check, data};

  // source and port registers, loaded only for a command
  logic expected_clk;
  logic wdata_clk;

  // The gates also open during reset, so that every register behind them sees a clock edge
  // while its reset is low, whatever state it powered up in.
  logic gates_open;

  assign gates_open = scan_en | ~rst_n;

  fbist_clock_gate u_expected_gate (
    .clk         (clk),
    .enable      (valid_d3),
    .test_enable (gates_open),
    .gated_clk   (expected_clk)
  );

  // The port reset is synchronous, so the gate opens for it as well.
  fbist_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (valid_d3 | ~port_rst_n),
    .test_enable (gates_open),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge expected_clk or negedge rst_n) begin
    if (!rst_n) begin
      expected_word <= '0;
    end else begin
      expected_word <= word;
    end
  end

  always_ff @(posedge wdata_clk) begin
    if (!port_rst_n) begin
      flash_wdata <= '0;
    end else begin
      flash_wdata <= word;
    end
  end

  // both registers carry the same word
  a_same_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !($past(valid_d3) && $past(port_rst_n)) || flash_wdata == expected_word);

  // Neither register moves without a command. Scan shift opens the gates, so the rule is off
  // while scan_en is high and for the edge after it.
  a_hold: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || scan_en !== 1'b0)
    !(!$past(valid_d3) && $past(port_rst_n) && !$past(scan_en))
    || ($stable(expected_word) && $stable(flash_wdata)));

endmodule
