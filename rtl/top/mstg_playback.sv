// ----------------------------------------------------------------------------
// mstg_playback.sv: pattern receiver, pattern buffer and loop sequencer
// ----------------------------------------------------------------------------

module mstg_playback (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pattern link
  input  logic        pl_valid,
  input  logic [63:0] pl_data,
  output logic        pl_ready,

  // control and configuration
  input  logic        ctl_start,
  input  logic        ctl_abort,
  input  logic [3:0]  cfg_site_enable,
  input  logic        cfg_log_enable,
  input  logic [23:0] cfg_match_timeout,
  input  logic        clr_underrun,
  input  logic        clr_pattern_error,
  input  logic        results_idle,

  // M4 result capture
  input  logic [3:0]  m4_valid,
  input  logic [3:0]  m4_match,
  input  logic [79:0] m4_tag,
  input  logic [3:0]  fail_limit_mask,

  // issue towards the central broadcast register
  output logic        iss_valid,
  output logic        iss_restart,
  output logic        iss_window,
  output logic        iss_log,
  output logic [47:0] iss_codes,
  output logic [4:0]  iss_select,
  output logic [19:0] iss_tag,
  output logic [31:0] issued_count,
  output logic        start_taken,

  // loop record
  output logic        lrec_valid,
  output logic [63:0] lrec_data,

  // status
  output logic        st_running,
  output logic        st_done,
  output logic [31:0] st_issued,
  output logic        st_underrun,
  output logic        st_pattern_error,
  output logic        st_in_match_loop,
  output logic [3:0]  st_site_mask,
  output logic [10:0] st_buffer_level
);

  logic        write_valid;
  logic [9:0]  write_addr;
  logic [63:0] write_data;
  logic [10:0] commit_ptr;
  logic [10:0] release_ptr;
  logic [2:0]  desc_write_ptr;
  logic [2:0]  desc_free_ptr;
  logic [1:0]  desc_index;
  logic [10:0] desc_start;
  logic [10:0] desc_end;
  logic [1:0]  desc_kind;
  logic [7:0]  desc_passes;
  logic        main_read_valid;
  logic [9:0]  main_read_addr;
  logic        fill_read_valid;
  logic [9:0]  fill_read_addr;
  logic [63:0] main_rdata;
  logic [55:0] fill_rdata;

  // ==========================================================================
  // Pattern receiver
  // ==========================================================================

  mstg_pattern_rx u_rx (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .pl_valid       (pl_valid),
    .pl_data        (pl_data),
    .pl_ready       (pl_ready),
    .abort          (ctl_abort),
    .clear_error    (clr_pattern_error),
    .write_valid    (write_valid),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .commit_ptr     (commit_ptr),
    .release_ptr    (release_ptr),
    .desc_write_ptr (desc_write_ptr),
    .desc_free_ptr  (desc_free_ptr),
    .desc_index     (desc_index),
    .desc_start     (desc_start),
    .desc_end       (desc_end),
    .desc_kind      (desc_kind),
    .desc_passes    (desc_passes),
    .pattern_error  (st_pattern_error),
    .buffer_level   (st_buffer_level)
  );

  // ==========================================================================
  // Pattern buffer
  // ==========================================================================

  mstg_pbuf_ctrl u_pbuf (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .write_valid     (write_valid),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .main_read_valid (main_read_valid),
    .main_read_addr  (main_read_addr),
    .fill_read_valid (fill_read_valid),
    .fill_read_addr  (fill_read_addr),
    .main_rdata      (main_rdata),
    .fill_rdata      (fill_rdata)
  );

  // ==========================================================================
  // Loop sequencer
  // ==========================================================================

  mstg_loop_seq u_seq (
    .core_clk          (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ctl_start         (ctl_start),
    .ctl_abort         (ctl_abort),
    .cfg_site_enable   (cfg_site_enable),
    .cfg_log_enable    (cfg_log_enable),
    .cfg_match_timeout (cfg_match_timeout),
    .clr_underrun      (clr_underrun),
    .results_idle      (results_idle),
    .m4_valid          (m4_valid),
    .m4_match          (m4_match),
    .m4_tag            (m4_tag),
    .fail_limit_mask   (fail_limit_mask),
    .commit_ptr        (commit_ptr),
    .release_ptr       (release_ptr),
    .desc_write_ptr    (desc_write_ptr),
    .desc_free_ptr     (desc_free_ptr),
    .desc_index        (desc_index),
    .desc_start        (desc_start),
    .desc_end          (desc_end),
    .desc_kind         (desc_kind),
    .desc_passes       (desc_passes),
    .main_read_valid   (main_read_valid),
    .main_read_addr    (main_read_addr),
    .fill_read_valid   (fill_read_valid),
    .fill_read_addr    (fill_read_addr),
    .main_rdata        (main_rdata),
    .fill_rdata        (fill_rdata),
    .iss_valid         (iss_valid),
    .iss_restart       (iss_restart),
    .iss_window        (iss_window),
    .iss_log           (iss_log),
    .iss_codes         (iss_codes),
    .iss_select        (iss_select),
    .iss_tag           (iss_tag),
    .issued_count      (issued_count),
    .start_taken       (start_taken),
    .lrec_valid        (lrec_valid),
    .lrec_data         (lrec_data),
    .st_running        (st_running),
    .st_done           (st_done),
    .st_issued         (st_issued),
    .st_underrun       (st_underrun),
    .st_in_match_loop  (st_in_match_loop),
    .st_site_mask      (st_site_mask)
  );

endmodule
