// AXI4-Lite slave
module hce_axi (
  input  logic        aclk,
  input  logic        axi_rst_n,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        req_ack,
  input  logic        resp_err,
  input  logic [31:0] resp_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [3:0] STROBE_FULL = 4'b1111;

  typedef enum logic [2:0] {
    IDLE,
    READ_ADDR,
    WRITE_CHANNELS,
    REQUEST,
    ACK_RELEASE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } state_t;

  state_t state;

  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic rvalid_q;
  logic addr_taken;
  logic data_taken;
  logic strobe_ok;
  logic error_q;
  logic [31:0] rdata_q;

  // Transaction sequencer
  // The request is a level handshake into the clk domain: req_valid rises
  // only while req_ack is low, and the response waits for req_ack to fall,
  // so that a request never meets the acknowledge of the previous one.
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      state <= IDLE;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      addr_taken <= 1'b0;
      data_taken <= 1'b0;
      strobe_ok <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
      req_valid <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      case (state)

        // Pick one channel, reads first
        IDLE: begin
          addr_taken <= 1'b0;
          data_taken <= 1'b0;
          if (s_axi_arvalid) begin
            arready_q <= 1'b1;
            state <= READ_ADDR;
          end else if (s_axi_awvalid || s_axi_wvalid) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            state <= WRITE_CHANNELS;
          end
        end

        // Take the read address
        READ_ADDR: begin
          if (s_axi_arvalid) begin
            arready_q <= 1'b0;
            req_addr <= s_axi_araddr;
            req_write <= 1'b0;
            state <= REQUEST;
          end
        end

        // Take address and data in either order
        WRITE_CHANNELS: begin
          if (s_axi_awvalid && awready_q) begin
            awready_q <= 1'b0;
            addr_taken <= 1'b1;
            req_addr <= s_axi_awaddr;
          end
          if (s_axi_wvalid && wready_q) begin
            wready_q <= 1'b0;
            data_taken <= 1'b1;
            req_wdata <= s_axi_wdata;
            strobe_ok <= (s_axi_wstrb == STROBE_FULL);
          end
          if (addr_taken && data_taken) begin
            req_write <= 1'b1;
            if (strobe_ok) begin
              state <= REQUEST;
            end else begin
              error_q <= 1'b1;
              bvalid_q <= 1'b1;
              state <= WRITE_RESPONSE;
            end
          end
        end

        // Hold the request until acknowledged
        REQUEST: begin
          if (!req_valid) begin
            if (!req_ack) begin
              req_valid <= 1'b1;
            end
          end else if (req_ack) begin
            req_valid <= 1'b0;
            error_q <= resp_err;
            rdata_q <= resp_rdata;
            state <= ACK_RELEASE;
          end
        end

        // Wait for the acknowledge to fall
        ACK_RELEASE: begin
          if (!req_ack) begin
            if (req_write) begin
              bvalid_q <= 1'b1;
              state <= WRITE_RESPONSE;
            end else begin
              rvalid_q <= 1'b1;
              state <= READ_RESPONSE;
            end
          end
        end

        // Write response
        WRITE_RESPONSE: begin
          if (s_axi_bready) begin
            bvalid_q <= 1'b0;
            error_q <= 1'b0;
            state <= IDLE;
          end
        end

        // Read response
        READ_RESPONSE: begin
          if (s_axi_rready) begin
            rvalid_q <= 1'b0;
            error_q <= 1'b0;
            rdata_q <= '0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end

      endcase
    end
  end

  // Handshake outputs
  // The registered flags are masked with axi_rst_n, so that every ready and
  // valid is low from the first cycle of reset. axi_rst_n must come from an
  // aclk register to keep these output paths within the aclk budget.
  assign s_axi_awready = awready_q & axi_rst_n;
  assign s_axi_wready = wready_q & axi_rst_n;
  assign s_axi_arready = arready_q & axi_rst_n;
  assign s_axi_bvalid = bvalid_q & axi_rst_n;
  assign s_axi_rvalid = rvalid_q & axi_rst_n;

  // Response payloads
  assign s_axi_bresp = error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rresp = error_q ? RESP_SLVERR : RESP_OKAY;
  assign s_axi_rdata = rdata_q;

endmodule
