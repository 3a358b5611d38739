// ----------------------------------------------------------------------------
// mstg_site_if.sv: result capture and configuration pipeline of one site
// ----------------------------------------------------------------------------

module mstg_site_if (
  input  logic        clk,
  input  logic        rst_n,

  // site results
  input  logic        res_valid,
  input  logic        match,
  input  logic        fail_valid,
  input  logic [15:0] fail_mask,
  input  logic [19:0] res_tag,

  // result capture (M4)
  output logic        m4_valid,
  output logic        m4_match,
  output logic        m4_fail,
  output logic [15:0] m4_fail_mask,
  output logic [19:0] m4_tag,

  // configuration from the register file
  input  logic        site_enable,
  input  logic        request,
  input  logic        request_write,
  input  logic [5:0]  request_address,
  input  logic [15:0] request_wdata,
  output logic        read_done,
  output logic [15:0] read_data,

  // configuration towards the site
  output logic        site_en,
  output logic        cfg_valid,
  output logic        cfg_we,
  output logic [5:0]  cfg_addr,
  output logic [15:0] cfg_wdata,
  input  logic [15:0] cfg_rdata
);

  logic [1:0] read_stage;

  // Each site interface keeps its own copy of the request fields, which are equal at the
  // four sites, so that synthesis does not merge them into one register driving the die.
  (* keep *) logic        request_we_q;
  (* keep *) logic [5:0]  request_address_q;
  (* keep *) logic [15:0] request_wdata_q;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_we_q      <= 1'b0;
      request_address_q <= 6'd0;
      request_wdata_q   <= 16'd0;
    end else begin
      request_we_q      <= request_write;
      request_address_q <= request_address;
      request_wdata_q   <= request_wdata;
    end
  end

  assign cfg_we    = request_we_q;
  assign cfg_addr  = request_address_q;
  assign cfg_wdata = request_wdata_q;

  // result capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m4_valid     <= 1'b0;
      m4_match     <= 1'b0;
      m4_fail      <= 1'b0;
      m4_fail_mask <= 16'd0;
      m4_tag       <= 20'd0;
    end else begin
      m4_valid     <= res_valid;
      m4_match     <= match;
      m4_fail      <= fail_valid;
      m4_fail_mask <= fail_mask;
      m4_tag       <= res_tag;
    end
  end

  // configuration pipeline
  // The site's read data is valid from the second cycle after cfg_valid, and is taken at the
  // end of that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      site_en    <= 1'b0;
      cfg_valid  <= 1'b0;
      read_stage <= 2'b00;
      read_done  <= 1'b0;
      read_data  <= 16'd0;
    end else begin
      site_en    <= site_enable;
      cfg_valid  <= request;
      read_stage <= {read_stage[0], cfg_valid && !cfg_we};
      read_done  <= read_stage[1];
      if (read_stage[1]) begin
        read_data <= cfg_rdata;
      end
    end
  end

endmodule
