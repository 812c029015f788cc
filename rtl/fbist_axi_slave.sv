// AXI4-Lite slave on aclk. It takes one transaction at a time, a write first when a whole write
// and a read are offered together, and hands it to the register file on clk by toggling
// req_toggle. The two clocks share their edges, so the hand-off needs no synchronizers. A
// transfer that meets a core reset ends with SLVERR, and none is taken during one.
module fbist_axi_slave
  import fbist_pkg::*;
(
  input  logic        aclk,
  input  logic        rst_n,
  input  logic        handoff_rst_n,
  input  logic        core_rst_n,
  input  logic        core_notice_n,

  // AXI4-Lite
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // hand-off to the register file
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_toggle,
  input  logic [31:0] resp_rdata,
  input  logic [1:0]  resp_error
);

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT_CORE,
    RESPOND
  } state_t;

  state_t state_q;
  logic   write_q;
  logic   awready_q;
  logic   wready_q;
  logic   arready_q;
  logic   bvalid_q;
  logic   rvalid_q;
  logic [1:0]  resp_q;
  logic [31:0] rdata_q;

  // The notice samples rst_n on the falling edge of clk, no later than half a cycle after the core
  // synchronizer's first stage, and this register is its second stage. It takes the notice at the
  // first aclk edge after that, at most two clk edges after the first stage, so the readies close at
  // least one edge before the core reset takes hold. They stay on aclk registers for the port budget.
  logic core_open_q;

  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      core_open_q <= 1'b0;
    end else begin
      core_open_q <= core_notice_n;
    end
  end

  // The readies rise one cycle after the valids are seen, and AXI holds a valid until its
  // handshake, so the handshake happens in the cycle in which the readies are high.
  logic handshake;

  assign handshake = core_open_q & (write_q ? (s_axi_awvalid & s_axi_wvalid) : s_axi_arvalid);

  // response from the core, or SLVERR when the core is in reset
  logic        core_answered;
  logic [1:0]  answer_resp;
  logic [31:0] answer_rdata;

  assign core_answered = resp_toggle == req_toggle;
  assign answer_resp = core_rst_n ? resp_error : RESP_SLVERR;
  assign answer_rdata = core_rst_n ? resp_rdata : 32'd0;

  // transaction
  always_ff @(posedge aclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      write_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      resp_q <= RESP_OKAY;
      rdata_q <= 32'd0;
      req_write <= 1'b0;
      req_addr <= 16'd0;
      req_wdata <= 32'd0;
      req_wstrb <= 4'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (core_rst_n && s_axi_awvalid && s_axi_wvalid) begin
            state_q <= ACCEPT;
            write_q <= 1'b1;
            awready_q <= 1'b1;
            wready_q <= 1'b1;
          end else if (core_rst_n && s_axi_arvalid) begin
            state_q <= ACCEPT;
            write_q <= 1'b0;
            arready_q <= 1'b1;
          end
        end

        ACCEPT: begin
          awready_q <= 1'b0;
          wready_q <= 1'b0;
          arready_q <= 1'b0;
          if (!handshake) begin
            state_q <= IDLE;
          end else begin
            state_q <= WAIT_CORE;
            req_write <= write_q;
            req_addr <= write_q ? s_axi_awaddr : s_axi_araddr;
            if (write_q) begin
              req_wdata <= s_axi_wdata;
              req_wstrb <= s_axi_wstrb;
            end
          end
        end

        // The toggles are cleared by a core reset, which then looks like an answer, so the
        // core reset is checked first.
        WAIT_CORE: begin
          if (!core_rst_n || core_answered) begin
            state_q <= RESPOND;
            resp_q <= answer_resp;
            rdata_q <= write_q ? 32'd0 : answer_rdata;
            bvalid_q <= write_q;
            rvalid_q <= !write_q;
          end
        end

        RESPOND: begin
          if ((bvalid_q && s_axi_bready) || (rvalid_q && s_axi_rready)) begin
            state_q <= IDLE;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // request toggle
  logic toggle_q;

  always_ff @(posedge aclk or negedge handoff_rst_n) begin
    if (!handoff_rst_n) begin
      toggle_q <= 1'b0;
    end else if (state_q == ACCEPT && handshake) begin
      toggle_q <= ~toggle_q;
    end
  end

  assign req_toggle = toggle_q;

  // AXI outputs
  assign s_axi_awready = awready_q & core_open_q;
  assign s_axi_wready = wready_q & core_open_q;
  assign s_axi_arready = arready_q & core_open_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = resp_q;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = resp_q;
  assign s_axi_rdata = rdata_q;

endmodule
