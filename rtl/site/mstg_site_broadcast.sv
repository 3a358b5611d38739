// ----------------------------------------------------------------------------
// mstg_site_broadcast.sv: broadcast input and distribution registers
// ----------------------------------------------------------------------------

module mstg_site_broadcast (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         site_en,
  input  logic [135:0] bcast,

  // S1, north edge
  output logic         input_valid,
  output logic         input_restart,

  // S2, site centre
  output logic         vector_valid,
  output logic         vector_restart,
  output logic         vector_window,
  output logic         vector_log,
  output logic [47:0]  vector_codes,
  output logic [15:0]  vector_period,
  output logic [47:0]  vector_edges,
  output logic [19:0]  vector_tag,

  output logic         site_enabled
);

  logic [135:0] input_word;
  logic [135:0] distribution_word;

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      input_word        <= '0;
      distribution_word <= '0;
      site_enabled      <= 1'b0;
    end else begin
      input_word        <= bcast;
      distribution_word <= input_word;
      site_enabled      <= site_en;
    end
  end

  // ==========================================================================
  // Fields
  // ==========================================================================

  assign input_valid    = input_word[0];
  assign input_restart  = input_word[1];

  assign vector_valid   = distribution_word[0];
  assign vector_restart = distribution_word[1];
  assign vector_window  = distribution_word[2];
  assign vector_log     = distribution_word[3];
  assign vector_codes   = distribution_word[51:4];
  assign vector_period  = distribution_word[67:52];
  assign vector_edges   = distribution_word[115:68];
  assign vector_tag     = distribution_word[135:116];

endmodule
