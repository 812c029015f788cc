// fbist top: wiring only
module fbist
  import fbist_pkg::*;
#(
  parameter int LANES = 4
) (
  // clocks, resets, test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         aclk,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // flash bank 0
  input  logic [136:0] flash0_rdata,
  output logic [15:0]  flash0_addr,
  output logic [2:0]   flash0_cmd,
  output logic [1:0]   flash0_margin,

  // flash bank 1
  input  logic [136:0] flash1_rdata,
  output logic [15:0]  flash1_addr,
  output logic [2:0]   flash1_cmd,
  output logic [1:0]   flash1_margin,

  // flash bank 2
  input  logic [136:0] flash2_rdata,
  output logic [15:0]  flash2_addr,
  output logic [2:0]   flash2_cmd,
  output logic [1:0]   flash2_margin,

  // flash bank 3
  input  logic [136:0] flash3_rdata,
  output logic [15:0]  flash3_addr,
  output logic [2:0]   flash3_cmd,
  output logic [1:0]   flash3_margin,

  // program data, shared by the banks
  output logic [136:0] flash_wdata,

  // fuse controller
  output logic         fuse_valid,
  output logic [31:0]  fuse_data,
  input  logic         fuse_ready,

  // AXI4-Lite slave
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready
);

  // Scan chains are stitched in the layout; the RTL only reserves the ports.
  assign scan_out = '0;

  // resets
  logic core_notice_n;
  logic core_early_n;
  logic core_rst_n;
  logic axi_core_rst_n;
  logic handoff_rst_n;

  fbist_reset_sync u_core_reset (
    .clk         (clk),
    .rst_in_n    (rst_n),
    .test_mode   (test_mode),
    .rst_notice_n (core_notice_n),
    .rst_early_n (core_early_n),
    .rst_late_n  (core_rst_n)
  );

  fbist_reset_sync u_axi_reset (
    .clk         (aclk),
    .rst_in_n    (axi_rst_n),
    .test_mode   (test_mode),
    .rst_notice_n (),
    .rst_early_n (),
    .rst_late_n  (axi_core_rst_n)
  );

  // Either reset clears the request and response toggles between the domains.
  assign handoff_rst_n = core_rst_n & axi_core_rst_n;

  // AXI to core hand-off
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_toggle;
  logic [31:0] resp_rdata;
  logic [1:0]  resp_error;

  fbist_axi_slave u_axi (
    .aclk          (aclk),
    .rst_n         (axi_core_rst_n),
    .handoff_rst_n (handoff_rst_n),
    .core_rst_n    (core_rst_n),
    .core_notice_n (core_notice_n),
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
    .s_axi_rready  (s_axi_rready),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .resp_toggle   (resp_toggle),
    .resp_rdata    (resp_rdata),
    .resp_error    (resp_error)
  );

  // host window bus from the register file
  logic        host_valid;
  logic        host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic [3:0]  host_wstrb;
  logic        host_sel_program;
  logic        host_sel_code;
  logic        host_sel_image;
  logic [3:0]  host_sel_log;
  logic [3:0]  host_sel_count;
  logic [31:0] host_rdata_decoder;
  logic [31:0] host_rdata_image;
  logic [127:0] host_rdata_logger;

  // test control
  logic         test_start;
  logic         test_abort;
  logic         log_clear;
  logic [3:0]   bank_enable;
  logic [15:0]  addr_first;
  logic [15:0]  addr_last;
  logic [136:0] compare_mask;
  logic [31:0]  lfsr_seed;
  logic [15:0]  repair_threshold;
  logic [15:0]  program_pulse;
  logic [15:0]  erase_pulse;
  logic [155:0] code_limit;
  logic [95:0]  code_offset;
  logic         test_busy;
  logic         test_done;
  logic         decoder_error;
  logic [7:0]   element_count;
  logic [35:0]  log_count;
  logic [63:0]  log_overflow;
  logic         mbist_start;
  logic         mbist_busy;
  logic         mbist_done;
  logic [12:0]  mbist_fail;
  logic [3:0]   fail_valid;

  fbist_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .handoff_rst_n      (handoff_rst_n),
    .scan_en            (scan_en),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .resp_toggle        (resp_toggle),
    .resp_rdata         (resp_rdata),
    .resp_error         (resp_error),
    .host_valid         (host_valid),
    .host_write         (host_write),
    .host_addr          (host_addr),
    .host_wdata         (host_wdata),
    .host_wstrb         (host_wstrb),
    .host_sel_program   (host_sel_program),
    .host_sel_code      (host_sel_code),
    .host_sel_image     (host_sel_image),
    .host_sel_log       (host_sel_log),
    .host_sel_count     (host_sel_count),
    .host_rdata_decoder (host_rdata_decoder),
    .host_rdata_image   (host_rdata_image),
    .host_rdata_logger  (host_rdata_logger),
    .test_start         (test_start),
    .test_abort         (test_abort),
    .log_clear          (log_clear),
    .bank_enable        (bank_enable),
    .addr_first         (addr_first),
    .addr_last          (addr_last),
    .compare_mask       (compare_mask),
    .lfsr_seed          (lfsr_seed),
    .repair_threshold   (repair_threshold),
    .program_pulse      (program_pulse),
    .erase_pulse        (erase_pulse),
    .code_limit         (code_limit),
    .code_offset        (code_offset),
    .test_busy          (test_busy),
    .test_done          (test_done),
    .decoder_error      (decoder_error),
    .element_count      (element_count),
    .log_count          (log_count),
    .log_overflow       (log_overflow),
    .mbist_start        (mbist_start),
    .mbist_busy         (mbist_busy),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .compare_fail       (fail_valid)
  );

  // MBIST broadcast
  logic        bist_hold;
  logic        bist_en;
  logic        bist_valid;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic        bist_data;
  logic        bist_clear;
  logic [12:0] collar_fail;

  fbist_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_early_n),
    .start       (mbist_start),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .fail_map    (mbist_fail),
    .bist_hold   (bist_hold),
    .bist_en     (bist_en),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .collar_fail (collar_fail)
  );

  // program and code stores
  logic        prog_even_req;
  logic        prog_even_write;
  logic [8:0]  prog_even_addr;
  logic [31:0] prog_even_wdata;
  logic [31:0] prog_even_rdata;
  logic        prog_odd_req;
  logic        prog_odd_write;
  logic [8:0]  prog_odd_addr;
  logic [31:0] prog_odd_wdata;
  logic [31:0] prog_odd_rdata;
  logic        code_req;
  logic        code_write;
  logic [7:0]  code_addr;
  logic [31:0] code_wdata;
  logic [31:0] code_rdata;

  fbist_sram_1p_512x32 u_prog_even (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .port_rst_n (core_early_n),
    .req        (prog_even_req),
    .write      (prog_even_write),
    .addr       (prog_even_addr),
    .wdata      (prog_even_wdata),
    .rdata      (prog_even_rdata),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[0])
  );

  fbist_sram_1p_512x32 u_prog_odd (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .port_rst_n (core_early_n),
    .req        (prog_odd_req),
    .write      (prog_odd_write),
    .addr       (prog_odd_addr),
    .wdata      (prog_odd_wdata),
    .rdata      (prog_odd_rdata),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[1])
  );

  fbist_sram_1p_256x32 u_code (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .port_rst_n (core_early_n),
    .req        (code_req),
    .write      (code_write),
    .addr       (code_addr),
    .wdata      (code_wdata),
    .rdata      (code_rdata),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[2])
  );

  // decoder
  logic [31:0] template_data;
  logic        template_valid;
  logic        template_ready;
  logic        element_started;

  fbist_huff_decoder u_decoder (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (test_start),
    .abort            (test_abort),
    .code_limit       (code_limit),
    .code_offset      (code_offset),
    .prog_even_req    (prog_even_req),
    .prog_even_write  (prog_even_write),
    .prog_even_addr   (prog_even_addr),
    .prog_even_wdata  (prog_even_wdata),
    .prog_even_rdata  (prog_even_rdata),
    .prog_odd_req     (prog_odd_req),
    .prog_odd_write   (prog_odd_write),
    .prog_odd_addr    (prog_odd_addr),
    .prog_odd_wdata   (prog_odd_wdata),
    .prog_odd_rdata   (prog_odd_rdata),
    .code_req         (code_req),
    .code_write       (code_write),
    .code_addr        (code_addr),
    .code_wdata       (code_wdata),
    .code_rdata       (code_rdata),
    .host_valid       (host_valid),
    .host_write       (host_write),
    .host_addr        (host_addr),
    .host_wdata       (host_wdata),
    .host_sel_program (host_sel_program),
    .host_sel_code    (host_sel_code),
    .host_rdata       (host_rdata_decoder),
    .template_data    (template_data),
    .template_valid   (template_valid),
    .template_ready   (template_ready),
    .element_started  (element_started),
    .element_count    (element_count),
    .decoder_error    (decoder_error)
  );

  // scheduler
  logic        gen_valid;
  logic [15:0] gen_addr;
  logic [2:0]  gen_op;
  logic [2:0]  gen_pattern;
  logic        gen_invert;
  logic        gen_raw;
  logic        issue_read;
  logic [3:0]  issue_banks;
  logic [15:0] issue_addr;
  logic [6:0]  issue_element;
  logic [3:0]  logger_ready;
  logic [3:0]  repair_stall;

  fbist_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_early_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .start          (test_start),
    .abort          (test_abort),
    .bank_enable    (bank_enable),
    .addr_first     (addr_first),
    .addr_last      (addr_last),
    .program_pulse  (program_pulse),
    .erase_pulse    (erase_pulse),
    .template_data  (template_data),
    .template_valid (template_valid),
    .template_ready (template_ready),
    .decoder_error  (decoder_error),
    .logger_ready   (logger_ready),
    .repair_stall   (repair_stall),
    .busy           (test_busy),
    .done           (test_done),
    .gen_valid      (gen_valid),
    .gen_addr       (gen_addr),
    .gen_op         (gen_op),
    .gen_pattern    (gen_pattern),
    .gen_invert     (gen_invert),
    .gen_raw        (gen_raw),
    .flash0_addr    (flash0_addr),
    .flash0_cmd     (flash0_cmd),
    .flash0_margin  (flash0_margin),
    .flash1_addr    (flash1_addr),
    .flash1_cmd     (flash1_cmd),
    .flash1_margin  (flash1_margin),
    .flash2_addr    (flash2_addr),
    .flash2_cmd     (flash2_cmd),
    .flash2_margin  (flash2_margin),
    .flash3_addr    (flash3_addr),
    .flash3_cmd     (flash3_cmd),
    .flash3_margin  (flash3_margin),
    .issue_read     (issue_read),
    .issue_banks    (issue_banks),
    .issue_addr     (issue_addr),
    .issue_element  (issue_element),
    .element_count_odd (element_count[0]),
    .element_started   (element_started)
  );

  // image stores
  logic         image_lo_req;
  logic         image_lo_write;
  logic [8:0]   image_lo_addr;
  logic [63:0]  image_lo_wdata;
  logic [7:0]   image_lo_wmask;
  logic [63:0]  image_lo_rdata;
  logic         image_hi_req;
  logic         image_hi_write;
  logic [8:0]   image_hi_addr;
  logic [63:0]  image_hi_wdata;
  logic [7:0]   image_hi_wmask;
  logic [63:0]  image_hi_rdata;

  fbist_sram_1p_512x64 u_image_lo (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .port_rst_n (core_early_n),
    .req        (image_lo_req),
    .write      (image_lo_write),
    .addr       (image_lo_addr),
    .wdata      (image_lo_wdata),
    .wmask      (image_lo_wmask),
    .rdata      (image_lo_rdata),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[3])
  );

  fbist_sram_1p_512x64 u_image_hi (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .port_rst_n (core_early_n),
    .req        (image_hi_req),
    .write      (image_hi_write),
    .addr       (image_hi_addr),
    .wdata      (image_hi_wdata),
    .wmask      (image_hi_wmask),
    .rdata      (image_hi_rdata),
    .bist_hold  (bist_hold),
    .bist_en    (bist_en),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (collar_fail[4])
  );

  // background generator
  logic [136:0] expected_word;

  fbist_background u_background (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_early_n),
    .scan_en        (scan_en),
    .lfsr_seed      (lfsr_seed),
    .gen_valid      (gen_valid),
    .gen_addr       (gen_addr),
    .gen_op         (gen_op),
    .gen_pattern    (gen_pattern),
    .gen_invert     (gen_invert),
    .gen_raw        (gen_raw),
    .expected_word  (expected_word),
    .flash_wdata    (flash_wdata),
    .image_lo_req   (image_lo_req),
    .image_lo_write (image_lo_write),
    .image_lo_addr  (image_lo_addr),
    .image_lo_wdata (image_lo_wdata),
    .image_lo_wmask (image_lo_wmask),
    .image_lo_rdata (image_lo_rdata),
    .image_hi_req   (image_hi_req),
    .image_hi_write (image_hi_write),
    .image_hi_addr  (image_hi_addr),
    .image_hi_wdata (image_hi_wdata),
    .image_hi_wmask (image_hi_wmask),
    .image_hi_rdata (image_hi_rdata),
    .host_valid     (host_valid),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_wstrb     (host_wstrb),
    .host_sel_image (host_sel_image),
    .host_rdata     (host_rdata_image)
  );

  // compare lanes; with fewer than four, lane l serves banks l, l + LANES, ...
  localparam int SHARE = BANKS / LANES;

  logic [BANKS*WORD_BITS-1:0] flash_rdata_all;
  logic [63:0]                fail_addr;
  logic [35:0]                fail_syndrome;
  logic [27:0]                fail_element;

  assign flash_rdata_all = {flash3_rdata, flash2_rdata, flash1_rdata, flash0_rdata};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [SHARE*WORD_BITS-1:0] lane_rdata;
    logic [SHARE-1:0]           lane_banks;
    logic [SHARE-1:0]           lane_fail;
    logic [15:0]                lane_addr;
    logic [8:0]                 lane_syndrome;
    logic [6:0]                 lane_element;

    for (genvar share = 0; share < SHARE; share++) begin : g_share
      assign lane_rdata[share*WORD_BITS +: WORD_BITS] = flash_rdata_all[(lane + share*LANES)*WORD_BITS +: WORD_BITS];
      assign lane_banks[share] = issue_banks[lane + share*LANES];
      assign fail_valid[lane + share*LANES] = lane_fail[share];
      assign fail_addr[(lane + share*LANES)*16 +: 16] = lane_addr;
      assign fail_syndrome[(lane + share*LANES)*9 +: 9] = lane_syndrome;
      assign fail_element[(lane + share*LANES)*7 +: 7] = lane_element;
    end

    fbist_compare_lane #(
      .SHARE (SHARE)
    ) u_lane (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .read_words    (lane_rdata),
      .compare_mask  (compare_mask),
      .expected_word (expected_word),
      .issue_read    (issue_read),
      .issue_banks   (lane_banks),
      .issue_addr    (issue_addr),
      .issue_element (issue_element),
      .fail_banks    (lane_fail),
      .fail_addr     (lane_addr),
      .fail_syndrome (lane_syndrome),
      .fail_element  (lane_element)
    );
  end

  // fail loggers and their stores, one per bank
  logic [3:0]   repair_valid;
  logic [127:0] repair_data;
  logic [3:0]   repair_ready;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic        log_write_req;
    logic [7:0]  log_write_addr;
    logic [31:0] log_write_data;
    logic        log_read_req;
    logic [7:0]  log_read_addr;
    logic [31:0] log_read_data;
    logic        count_write_req;
    logic [7:0]  count_write_addr;
    logic [15:0] count_write_data;
    logic        count_read_req;
    logic [7:0]  count_read_addr;
    logic [15:0] count_read_data;

    fbist_fail_logger #(
      .BANK (bank)
    ) u_logger (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .test_start       (test_start),
      .log_clear        (log_clear),
      .repair_threshold (repair_threshold),
      .fail_valid       (fail_valid[bank]),
      .fail_addr        (fail_addr[bank*16 +: 16]),
      .fail_syndrome    (fail_syndrome[bank*9 +: 9]),
      .fail_element     (fail_element[bank*7 +: 7]),
      .ready            (logger_ready[bank]),
      .repair_stall     (repair_stall[bank]),
      .repair_valid     (repair_valid[bank]),
      .repair_data      (repair_data[bank*32 +: 32]),
      .repair_ready     (repair_ready[bank]),
      .log_count        (log_count[bank*9 +: 9]),
      .log_overflow     (log_overflow[bank*16 +: 16]),
      .log_write_req    (log_write_req),
      .log_write_addr   (log_write_addr),
      .log_write_data   (log_write_data),
      .log_read_req     (log_read_req),
      .log_read_addr    (log_read_addr),
      .log_read_data    (log_read_data),
      .count_write_req  (count_write_req),
      .count_write_addr (count_write_addr),
      .count_write_data (count_write_data),
      .count_read_req   (count_read_req),
      .count_read_addr  (count_read_addr),
      .count_read_data  (count_read_data),
      .host_valid       (host_valid),
      .host_write       (host_write),
      .host_addr        (host_addr),
      .host_wdata       (host_wdata),
      .host_sel_log     (host_sel_log[bank]),
      .host_sel_count   (host_sel_count[bank]),
      .host_rdata       (host_rdata_logger[bank*32 +: 32])
    );

    fbist_sram_2p_256x32 u_log (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .port_rst_n (core_early_n),
      .write_req  (log_write_req),
      .write_addr (log_write_addr),
      .write_data (log_write_data),
      .read_req   (log_read_req),
      .read_addr  (log_read_addr),
      .read_data  (log_read_data),
      .bist_hold  (bist_hold),
      .bist_en    (bist_en),
      .bist_valid (bist_valid),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (collar_fail[5 + bank])
    );

    fbist_sram_2p_256x16 u_colcnt (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .port_rst_n (core_early_n),
      .write_req  (count_write_req),
      .write_addr (count_write_addr),
      .write_data (count_write_data),
      .read_req   (count_read_req),
      .read_addr  (count_read_addr),
      .read_data  (count_read_data),
      .bist_hold  (bist_hold),
      .bist_en    (bist_en),
      .bist_valid (bist_valid),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (collar_fail[9 + bank])
    );
  end

  // repair records to the fuse controller
  fbist_fuse_port u_fuse (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_early_n),
    .test_mode    (test_mode),
    .repair_valid (repair_valid),
    .repair_data  (repair_data),
    .repair_ready (repair_ready),
    .fuse_valid   (fuse_valid),
    .fuse_data    (fuse_data),
    .fuse_ready   (fuse_ready)
  );

endmodule
