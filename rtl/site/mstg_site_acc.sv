// ----------------------------------------------------------------------------
// mstg_site_acc.sv: period accumulator and slot time base
// ----------------------------------------------------------------------------

module mstg_site_acc #(
  parameter int COPIES = 16
) (
  input  logic        core_clk,
  input  logic        rst_n,

  // S1 vector
  input  logic        input_valid,
  input  logic        input_restart,

  // S2 vector
  input  logic        vector_valid,
  input  logic        vector_restart,
  input  logic [15:0] vector_period,

  // S3 time base, one copy for each column
  output logic [COPIES-1:0]      time_valid,
  output logic [COPIES-1:0][6:0] time_fine,

  output logic        slot_overrun
);

  localparam logic [15:0] CYCLE_UNITS = 16'd128;

  logic [15:0] acc;
  logic [15:0] acc_step;
  logic [15:0] acc_sum;
  logic [8:0]  slot_expected;
  logic        slot_skipped;

  // ==========================================================================
  // S2 accumulator
  // ==========================================================================

  assign acc_step = vector_valid ? vector_period : CYCLE_UNITS;
  assign acc_sum  = acc + acc_step;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (input_valid && input_restart) begin
      acc <= '0;
    end else begin
      acc <= acc_sum;
    end
  end

  // ==========================================================================
  // Slot advance check
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_expected <= '0;
    end else begin
      slot_expected <= acc[15:7] + 9'd1;
    end
  end

  assign slot_skipped = vector_valid && !vector_restart && (acc[15:7] != slot_expected);

  // ==========================================================================
  // S3 time base
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_overrun <= 1'b0;
    end else begin
      slot_overrun <= slot_skipped;
    end
  end

  // Each column gets its own copy, placed beside its adders. The copies hold
  // the same data and would be merged into one register that drives the whole
  // site, so the keep attribute holds them apart.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    (* keep *) logic       copy_valid;
    (* keep *) logic [6:0] copy_fine;

    (* keep *) always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        copy_valid <= 1'b0;
        copy_fine  <= '0;
      end else begin
        copy_valid <= vector_valid;
        copy_fine  <= acc[6:0];
      end
    end

    assign time_valid[c] = copy_valid;
    assign time_fine[c]  = copy_fine;
  end

endmodule
