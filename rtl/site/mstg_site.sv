// ----------------------------------------------------------------------------
// mstg_site.sv: site partition, sixteen channels
// ----------------------------------------------------------------------------

module mstg_site (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         site_en,
  input  logic [135:0] bcast,

  // configuration
  input  logic         cfg_valid,
  input  logic         cfg_we,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic [15:0]  cfg_rdata,

  // results
  output logic         res_valid,
  output logic         match,
  output logic         fail_valid,
  output logic [15:0]  fail_mask,
  output logic [19:0]  res_tag,

  // vernier
  output logic [383:0] edge_code,
  input  logic [31:0]  cmp_ret,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out
);

  // ==========================================================================
  // Reset and scan
  // ==========================================================================

  logic reset_q;
  logic site_rst_n;

  // The reset is registered at the north edge, so that its fan-out to every register of the
  // site has a whole cycle. Scan controls every register while test_mode is high, so the
  // reset is then ignored.
  always_ff @(posedge core_clk) begin
    reset_q <= rst_n;
  end

  assign site_rst_n = reset_q || test_mode;

  // Chains are stitched after synthesis, which connects scan_in and drives scan_out.
  assign scan_out = 4'h0;

  // ==========================================================================
  // Broadcast and accumulator
  // ==========================================================================

  logic        input_valid;
  logic        input_restart;
  logic        vector_valid;
  logic        vector_restart;
  logic        vector_window;
  logic        vector_log;
  logic [47:0] vector_codes;
  logic [15:0] vector_period;
  logic [47:0] vector_edges;
  logic [19:0] vector_tag;
  logic        site_enabled;

  mstg_site_broadcast u_broadcast (
    .core_clk       (core_clk),
    .rst_n          (site_rst_n),
    .site_en        (site_en),
    .bcast          (bcast),
    .input_valid    (input_valid),
    .input_restart  (input_restart),
    .vector_valid   (vector_valid),
    .vector_restart (vector_restart),
    .vector_window  (vector_window),
    .vector_log     (vector_log),
    .vector_codes   (vector_codes),
    .vector_period  (vector_period),
    .vector_edges   (vector_edges),
    .vector_tag     (vector_tag),
    .site_enabled   (site_enabled)
  );

  logic [15:0]      time_valid;
  logic [15:0][6:0] time_fine;
  logic        slot_overrun;

  mstg_site_acc u_acc (
    .core_clk       (core_clk),
    .rst_n          (site_rst_n),
    .input_valid    (input_valid),
    .input_restart  (input_restart),
    .vector_valid   (vector_valid),
    .vector_restart (vector_restart),
    .vector_period  (vector_period),
    .time_valid     (time_valid),
    .time_fine      (time_fine),
    .slot_overrun   (slot_overrun)
  );

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [15:0]  deskew_select;
  logic         deskew_write;
  logic [2:0]   deskew_edge;
  logic [15:0]  write_data;
  logic [255:0] deskew_read;
  logic [3:0]   cmp_latency;
  logic [15:0][3:0] column_latency;
  logic [15:0]  edge_overrun;
  logic         fail_mask_clear;
  logic [15:0]  fail_mask_sticky;

  mstg_site_cfg u_cfg (
    .core_clk         (core_clk),
    .rst_n            (site_rst_n),
    .cfg_valid        (cfg_valid),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .deskew_select    (deskew_select),
    .deskew_write     (deskew_write),
    .deskew_edge      (deskew_edge),
    .write_data       (write_data),
    .deskew_read      (deskew_read),
    .cmp_latency      (cmp_latency),
    .column_latency   (column_latency),
    .slot_overrun     (slot_overrun),
    .edge_overrun     (edge_overrun),
    .fail_mask_clear  (fail_mask_clear),
    .fail_mask_sticky (fail_mask_sticky)
  );

  // ==========================================================================
  // Channel columns
  // ==========================================================================

  logic [15:0] channel_fail;

  for (genvar c = 0; c < 16; c++) begin : g_column
    mstg_site_column u_column (
      .core_clk       (core_clk),
      .rst_n          (site_rst_n),
      .scan_en        (scan_en),
      .site_enabled   (site_enabled),
      .code           (vector_codes[3*c +: 3]),
      .edges          (vector_edges),
      .time_valid     (time_valid[c]),
      .time_fine      (time_fine[c]),
      .deskew_select  (deskew_select[c]),
      .deskew_write   (deskew_write),
      .deskew_edge    (deskew_edge),
      .write_data     (write_data),
      .read_data      (deskew_read[16*c +: 16]),
      .cmp_latency    (column_latency[c]),
      .cmp_ret        (cmp_ret[2*c +: 2]),
      .edge_code      (edge_code[24*c +: 24]),
      .overrun        (edge_overrun[c]),
      .fail           (channel_fail[c])
    );
  end

  // ==========================================================================
  // Match tracker
  // ==========================================================================

  mstg_site_match u_match (
    .core_clk         (core_clk),
    .rst_n            (site_rst_n),
    .site_enabled     (site_enabled),
    .vector_valid     (vector_valid),
    .vector_window    (vector_window),
    .vector_log       (vector_log),
    .vector_tag       (vector_tag),
    .cmp_latency      (cmp_latency),
    .channel_fail     (channel_fail),
    .fail_mask_clear  (fail_mask_clear),
    .fail_mask_sticky (fail_mask_sticky),
    .res_valid        (res_valid),
    .match            (match),
    .fail_valid       (fail_valid),
    .fail_mask        (fail_mask),
    .res_tag          (res_tag)
  );

endmodule
