// ----------------------------------------------------------------------------
// mstg_loop_exit.sv: match-loop exit decision, site masks and loop record
// ----------------------------------------------------------------------------

module mstg_loop_exit (
  input  logic        core_clk,
  input  logic        rst_n,

  // control
  input  logic        start,
  input  logic        flush,

  // issue stage
  input  logic        loop_start,
  input  logic        pass_begin,
  input  logic [31:0] issued_count,
  input  logic        queue_full,

  // configuration
  input  logic [3:0]  site_enable,
  input  logic [23:0] match_timeout,
  input  logic [3:0]  fail_limit_mask,

  // M4 result capture
  input  logic [3:0]  m4_valid,
  input  logic [3:0]  m4_match,
  input  logic [79:0] m4_tag,

  // M5 decision
  output logic        loop_exit,
  output logic        in_loop,
  output logic [3:0]  site_mask,

  // loop record
  output logic        lrec_valid,
  output logic [63:0] lrec_data
);

  localparam logic [1:0]  CAUSE_MATCH   = 2'b00;
  localparam logic [1:0]  CAUSE_TIMEOUT = 2'b01;
  localparam logic [1:0]  CAUSE_NO_SITE = 2'b10;
  localparam logic [23:0] FILTER_CYCLES = 24'd64;

  logic        in_loop_q;
  logic        exit_q;
  logic [1:0]  cause_q;
  logic [3:0]  matched_q;
  logic [3:0]  timeout_mask_q;
  logic [23:0] cycle_q;
  logic        filter_done_q;
  logic        timed_out_q;
  logic [7:0]  first_tag_q;
  logic [23:0] iterations_q;

  // ==========================================================================
  // Site matches
  // ==========================================================================

  // Only the low eight tag bits are compared. While the filter is on, every tag in flight
  // lies less than 64 vectors after the first tag or less than 30 before it, where the
  // short difference gives the same answer as the full one.
  logic        active;
  logic [3:0]  older;
  logic [3:0]  counts;
  logic [3:0]  settled;
  logic        all_settled;
  logic        no_site;
  logic        timeout_due;
  logic        timed_out;
  logic        decide;
  logic [1:0]  cause;
  logic [47:0] tag_high_unused;

  assign site_mask = ~site_enable | timeout_mask_q | fail_limit_mask;
  assign active    = in_loop_q | loop_start;

  for (genvar s = 0; s < 4; s++) begin : g_site
    logic [6:0] distance_unused;

    assign {older[s], distance_unused} = m4_tag[20*s +: 8] - first_tag_q;
    assign counts[s]                   = in_loop_q & m4_valid[s] & m4_match[s] & (filter_done_q | ~older[s]);
    assign tag_high_unused[12*s +: 12] = m4_tag[20*s + 8 +: 12];
  end

  assign settled     = site_mask | matched_q | counts;
  assign all_settled = &settled;
  assign no_site     = &site_mask;

  // ==========================================================================
  // Decision
  // ==========================================================================

  // The cycle count is 1 in the loop's first cycle, so the decision for a timeout of T
  // falls in cycle T and the post-loop vector follows the T-th loop vector. A timeout
  // lowered during the loop takes effect at once.
  assign timeout_due = (match_timeout != 24'd0) & (cycle_q >= match_timeout);
  assign timed_out   = timeout_due | timed_out_q;
  assign decide      = active & queue_full & (all_settled | timed_out) & ~flush;

  always_comb begin
    if (no_site) begin
      cause = CAUSE_NO_SITE;
    end else if (all_settled) begin
      cause = CAUSE_MATCH;
    end else begin
      cause = CAUSE_TIMEOUT;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_q  <= 1'b0;
      cause_q <= '0;
    end else begin
      exit_q <= decide;
      if (decide) begin
        cause_q <= cause;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_mask_q <= '0;
    end else if (start) begin
      timeout_mask_q <= '0;
    end else if (decide & (cause == CAUSE_TIMEOUT)) begin
      timeout_mask_q <= timeout_mask_q | ~settled;
    end
  end

  // ==========================================================================
  // Loop state
  // ==========================================================================

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_loop_q <= 1'b0;
    end else if (flush | decide) begin
      in_loop_q <= 1'b0;
    end else if (loop_start) begin
      in_loop_q <= 1'b1;
    end
  end

  // The rest of the loop state clears in the cycle after the decision, which keeps the
  // decision's load small. No loop can start in that cycle.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      matched_q     <= '0;
      cycle_q       <= 24'd1;
      filter_done_q <= 1'b0;
      timed_out_q   <= 1'b0;
    end else if (flush | ~active) begin
      matched_q     <= '0;
      cycle_q       <= 24'd1;
      filter_done_q <= 1'b0;
      timed_out_q   <= 1'b0;
    end else begin
      matched_q   <= matched_q | counts;
      cycle_q     <= cycle_q + 24'd1;
      timed_out_q <= timed_out;
      if (cycle_q == FILTER_CYCLES) begin
        filter_done_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_tag_q  <= '0;
      iterations_q <= '0;
    end else if (loop_start) begin
      first_tag_q  <= issued_count[7:0];
      iterations_q <= 24'd1;
    end else if (in_loop_q & pass_begin) begin
      iterations_q <= iterations_q + 24'd1;
    end
  end

  assign loop_exit = exit_q;
  assign in_loop   = in_loop_q;

  // ==========================================================================
  // Loop record
  // ==========================================================================

  // The record is valid in the cycle of the post-loop vector, whose count is the live
  // issued count.
  assign lrec_valid = exit_q;
  assign lrec_data  = {2'b10, cause_q, site_mask, iterations_q, issued_count};

endmodule
