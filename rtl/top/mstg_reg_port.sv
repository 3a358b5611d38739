// ----------------------------------------------------------------------------
// mstg_reg_port.sv: register port handshake in the reg_clk domain
// ----------------------------------------------------------------------------

module mstg_reg_port (
  input  logic        clk,
  input  logic        rst_n,

  // host side
  input  logic        rp_req,
  input  logic        rp_we,
  input  logic [15:0] rp_addr,
  input  logic [31:0] rp_wdata,
  output logic        rp_ack,
  output logic [31:0] rp_rdata,

  // towards the core domain
  output logic        request_level,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] response_rdata
);

  logic acknowledge_seen;
  logic holding;
  logic capture;
  logic raise;
  logic complete;

  // The acknowledge synchronizer has no reset: it only follows the core's acknowledge level,
  // which a core reset clears in the core domain, so that a core reset reaches this domain
  // through the synchronizer alone and every register here sees it at a reg_clk edge. An
  // acknowledge that a core reset withdraws is either seen, and the access completes with the
  // read data that the core holds through its reset, or not seen, and the access is performed
  // again after the reset. A register reset leaves the synchronizer tracking the core, so a new
  // request waits for a dropped one to finish. Its two flip-flops take their value from the
  // acknowledge level at the second reg_clk edge, within the register reset.
  mstg_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge_level),
    .q     (acknowledge_seen)
  );

  // handshake steps
  assign capture  = rp_req && !rp_ack && !holding;
  assign raise    = holding && !request_level && !acknowledge_seen;
  assign complete = request_level && acknowledge_seen;

  // request capture
  // These are not reset: after a register reset the core can still be sampling the dropped
  // request, which must not change under it.
  always_ff @(posedge clk) begin
    if (capture) begin
      request_write   <= rp_we;
      request_address <= rp_addr;
      request_wdata   <= rp_wdata;
    end
  end

  // handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding       <= 1'b0;
      request_level <= 1'b0;
      rp_ack        <= 1'b0;
      rp_rdata      <= 32'd0;
    end else begin
      if (capture) begin
        holding <= 1'b1;
      end else if (complete) begin
        holding <= 1'b0;
      end

      if (raise) begin
        request_level <= 1'b1;
      end else if (complete) begin
        request_level <= 1'b0;
      end

      if (complete) begin
        rp_ack   <= 1'b1;
        rp_rdata <= response_rdata;
      end else if (!rp_req) begin
        rp_ack <= 1'b0;
      end
    end
  end

endmodule
