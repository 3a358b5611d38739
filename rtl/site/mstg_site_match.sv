// ----------------------------------------------------------------------------
// mstg_site_match.sv: match tracker and site result registers
// ----------------------------------------------------------------------------

module mstg_site_match (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        site_enabled,

  // S2 vector
  input  logic        vector_valid,
  input  logic        vector_window,
  input  logic        vector_log,
  input  logic [19:0] vector_tag,

  input  logic [3:0]  cmp_latency,
  input  logic [15:0] channel_fail,

  // sticky channel fail mask
  input  logic        fail_mask_clear,
  output logic [15:0] fail_mask_sticky,

  // M3 results
  output logic        res_valid,
  output logic        match,
  output logic        fail_valid,
  output logic [15:0] fail_mask,
  output logic [19:0] res_tag
);

  // ==========================================================================
  // Window, log and tag delay line
  // ==========================================================================

  // The S2 fields pass five fixed stages and reach tap k in cycle 8 + k, the same taps as
  // the expect lines of the columns.
  logic [22:0] entry;
  logic [22:0] line_fixed [5];
  logic [22:0] line_tap [16];
  logic [22:0] compared;

  assign entry = {vector_valid, vector_window, vector_log, vector_tag};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      compared <= '0;
      for (int i = 0; i < 5; i++) begin
        line_fixed[i] <= '0;
      end
      for (int i = 0; i < 16; i++) begin
        line_tap[i] <= '0;
      end
    end else begin
      compared      <= line_tap[cmp_latency];
      line_fixed[0] <= entry;
      for (int i = 1; i < 5; i++) begin
        line_fixed[i] <= line_fixed[i-1];
      end
      line_tap[0] <= line_fixed[4];
      for (int i = 1; i < 16; i++) begin
        line_tap[i] <= line_tap[i-1];
      end
    end
  end

  // ==========================================================================
  // M3 results
  // ==========================================================================

  logic        compared_valid;
  logic        compared_window;
  logic        compared_log;
  logic [19:0] compared_tag;
  logic        reported;
  logic        any_fail;

  assign compared_valid  = compared[22];
  assign compared_window = compared[21];
  assign compared_log    = compared[20];
  assign compared_tag    = compared[19:0];

  assign reported = site_enabled && compared_valid;
  assign any_fail = |channel_fail;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      res_valid  <= 1'b0;
      match      <= 1'b0;
      fail_valid <= 1'b0;
      fail_mask  <= '0;
      res_tag    <= '0;
    end else begin
      res_valid  <= reported;
      match      <= reported && compared_window && !any_fail;
      fail_valid <= reported && compared_log && any_fail;
      fail_mask  <= reported ? channel_fail : 16'h0000;
      res_tag    <= compared_tag;
    end
  end

  // ==========================================================================
  // Sticky fail mask
  // ==========================================================================

  // A fail reported in the cycle of a clear is kept, so that no fail is lost.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fail_mask_sticky <= '0;
    end else if (fail_mask_clear) begin
      fail_mask_sticky <= fail_valid ? fail_mask : 16'h0000;
    end else if (fail_valid) begin
      fail_mask_sticky <= fail_mask_sticky | fail_mask;
    end
  end

endmodule
