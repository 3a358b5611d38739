// ----------------------------------------------------------------------------
// mstg_top.sv: Apapane-MSTG top level
// ----------------------------------------------------------------------------

module mstg_top #(
  parameter int TIMING_SETS = 16
) (
  input  logic         core_clk,
  input  logic         reg_clk,
  input  logic         core_rst_n,
  input  logic         reg_rst_n,

  // vernier
  output logic [383:0] edge_code_s0,
  output logic [383:0] edge_code_s1,
  output logic [383:0] edge_code_s2,
  output logic [383:0] edge_code_s3,
  input  logic [31:0]  cmp_ret_s0,
  input  logic [31:0]  cmp_ret_s1,
  input  logic [31:0]  cmp_ret_s2,
  input  logic [31:0]  cmp_ret_s3,

  // pattern link
  input  logic         pl_valid,
  input  logic [63:0]  pl_data,
  output logic         pl_ready,

  // register port
  input  logic         rp_req,
  input  logic         rp_we,
  input  logic [15:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic         rp_ack,
  output logic [31:0]  rp_rdata,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_reset_n;
  logic reg_reset_n;
  logic site_reset_n;

  mstg_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  mstg_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  // One register resets all four sites, so that they leave reset in the same cycle.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      site_reset_n <= 1'b0;
    end else begin
      site_reset_n <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  // register port crossing
  logic              request_level;
  logic              request_write;
  logic [15:0]       request_address;
  logic [31:0]       request_wdata;
  logic              acknowledge_level;
  logic [31:0]       response_rdata;

  // register file
  logic              access_write;
  logic [5:0]        access_offset;
  logic [31:0]       access_wdata;
  logic              ctl_start;
  logic              ctl_abort;
  logic              clear_log;
  logic              clear_counts;
  logic              clr_underrun;
  logic              clr_pattern_error;
  logic [3:0]        cfg_site_enable;
  logic              cfg_log_enable;
  logic [23:0]       cfg_match_timeout;
  logic [15:0]       cfg_fail_limit;
  logic              tset_write_low;
  logic              tset_write_high;
  logic [31:0]       tset_rdata;
  logic [3:0]        cfg_request;
  logic [3:0]        cfg_done;
  logic [3:0][15:0]  cfg_rdata;

  // playback
  logic              iss_valid;
  logic              iss_restart;
  logic              iss_window;
  logic              iss_log;
  logic [47:0]       iss_codes;
  logic [4:0]        iss_select;
  logic [19:0]       iss_tag;
  logic [31:0]       issued_count;
  logic [31:0]       st_issued;
  logic              start_taken;
  logic              results_idle;
  logic              lrec_valid;
  logic [63:0]       lrec_data;
  logic              st_running;
  logic              st_done;
  logic              st_underrun;
  logic              st_pattern_error;
  logic              st_in_match_loop;
  logic [3:0]        st_site_mask;
  logic [10:0]       st_buffer_level;

  // timing sets and broadcast
  logic [63:0]       lookup_set;
  logic [3:0][135:0] site_bcast;

  // fail merge and log
  logic [3:0]        fail_limit_mask;
  logic [3:0][31:0]  fail_count;
  logic [3:0][31:0]  fail_dropped;
  logic              log_read;
  logic              log_read_done;
  logic [31:0]       log_rdata;
  logic [8:0]        log_level;
  logic              log_full;
  logic [31:0]       log_dropped;

  // result capture
  logic [3:0]        m4_valid;
  logic [3:0]        m4_match;
  logic [3:0]        m4_fail;
  logic [3:0][15:0]  m4_fail_mask;
  logic [3:0][19:0]  m4_tag;

  // site ports
  logic [3:0]        site_en;
  logic [3:0]        site_cfg_valid;
  logic [3:0]        site_cfg_we;
  logic [3:0][5:0]   site_cfg_addr;
  logic [3:0][15:0]  site_cfg_wdata;
  logic [3:0][15:0]  site_cfg_rdata;
  logic [3:0]        site_res_valid;
  logic [3:0]        site_match;
  logic [3:0]        site_fail_valid;
  logic [3:0][15:0]  site_fail_mask;
  logic [3:0][19:0]  site_res_tag;

  // --------------------------------------------------------------------------
  // Register port and register file
  // --------------------------------------------------------------------------

  mstg_reg_port u_reg_port (
    .clk               (reg_clk),
    .rst_n             (reg_reset_n),
    .rp_req            (rp_req),
    .rp_we             (rp_we),
    .rp_addr           (rp_addr),
    .rp_wdata          (rp_wdata),
    .rp_ack            (rp_ack),
    .rp_rdata          (rp_rdata),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .response_rdata    (response_rdata)
  );

  mstg_reg_file u_reg_file (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .request_level     (request_level),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_level (acknowledge_level),
    .response_rdata    (response_rdata),
    .access_write      (access_write),
    .access_offset     (access_offset),
    .access_wdata      (access_wdata),
    .ctl_start         (ctl_start),
    .ctl_abort         (ctl_abort),
    .clear_log         (clear_log),
    .clear_counts      (clear_counts),
    .clr_underrun      (clr_underrun),
    .clr_pattern_error (clr_pattern_error),
    .site_enable       (cfg_site_enable),
    .log_enable        (cfg_log_enable),
    .match_timeout     (cfg_match_timeout),
    .fail_limit        (cfg_fail_limit),
    .st_running        (st_running),
    .st_done           (st_done),
    .st_underrun       (st_underrun),
    .st_pattern_error  (st_pattern_error),
    .st_in_match_loop  (st_in_match_loop),
    .st_site_mask      (st_site_mask),
    .buffer_level      (st_buffer_level),
    .issued_count      (st_issued),
    .fail_count        (fail_count),
    .fail_dropped      (fail_dropped),
    .log_level         (log_level),
    .log_dropped       (log_dropped),
    .log_full          (log_full),
    .log_read          (log_read),
    .log_read_done     (log_read_done),
    .log_rdata         (log_rdata),
    .tset_write_low    (tset_write_low),
    .tset_write_high   (tset_write_high),
    .tset_rdata        (tset_rdata),
    .cfg_request       (cfg_request),
    .cfg_done          (cfg_done),
    .cfg_rdata         (cfg_rdata)
  );

  // --------------------------------------------------------------------------
  // Playback
  // --------------------------------------------------------------------------

  mstg_playback u_playback (
    .core_clk          (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .pl_valid          (pl_valid),
    .pl_data           (pl_data),
    .pl_ready          (pl_ready),
    .ctl_start         (ctl_start),
    .ctl_abort         (ctl_abort),
    .cfg_site_enable   (cfg_site_enable),
    .cfg_log_enable    (cfg_log_enable),
    .cfg_match_timeout (cfg_match_timeout),
    .clr_underrun      (clr_underrun),
    .clr_pattern_error (clr_pattern_error),
    .results_idle      (results_idle),
    .m4_valid          (m4_valid),
    .m4_match          (m4_match),
    .m4_tag            (m4_tag),
    .fail_limit_mask   (fail_limit_mask),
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
    .st_pattern_error  (st_pattern_error),
    .st_in_match_loop  (st_in_match_loop),
    .st_site_mask      (st_site_mask),
    .st_buffer_level   (st_buffer_level)
  );

  // --------------------------------------------------------------------------
  // Timing sets and broadcast
  // --------------------------------------------------------------------------

  mstg_tset_table #(
    .TIMING_SETS (TIMING_SETS)
  ) u_tset_table (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .write_low     (tset_write_low),
    .write_high    (tset_write_high),
    .index         (access_offset[5:1]),
    .read_high     (access_offset[0]),
    .wdata         (access_wdata),
    .rdata         (tset_rdata),
    .lookup_select (iss_select),
    .lookup_set    (lookup_set)
  );

  mstg_bcast u_bcast (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .iss_valid   (iss_valid),
    .iss_restart (iss_restart),
    .iss_window  (iss_window),
    .iss_log     (iss_log),
    .iss_codes   (iss_codes),
    .iss_tag     (iss_tag),
    .timing_set  (lookup_set),
    .site_bcast  (site_bcast)
  );

  // --------------------------------------------------------------------------
  // Fail merge and log
  // --------------------------------------------------------------------------

  mstg_fail_merge u_fail_merge (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .m4_fail         (m4_fail),
    .m4_fail_mask    (m4_fail_mask),
    .m4_tag          (m4_tag),
    .site_mask       (st_site_mask),
    .issued_count    (issued_count),
    .lrec_valid      (lrec_valid),
    .lrec_data       (lrec_data),
    .start_taken     (start_taken),
    .results_idle    (results_idle),
    .clear_log       (clear_log),
    .clear_counts    (clear_counts),
    .fail_limit      (cfg_fail_limit),
    .fail_limit_mask (fail_limit_mask),
    .fail_count      (fail_count),
    .fail_dropped    (fail_dropped),
    .log_read        (log_read),
    .log_read_high   (access_offset[0]),
    .log_read_done   (log_read_done),
    .log_rdata       (log_rdata),
    .log_level       (log_level),
    .log_full        (log_full),
    .log_dropped     (log_dropped)
  );

  // --------------------------------------------------------------------------
  // Site interfaces
  // --------------------------------------------------------------------------

  for (genvar site = 0; site < 4; site++) begin : g_site_if
    mstg_site_if u_site_if (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .res_valid       (site_res_valid[site]),
      .match           (site_match[site]),
      .fail_valid      (site_fail_valid[site]),
      .fail_mask       (site_fail_mask[site]),
      .res_tag         (site_res_tag[site]),
      .m4_valid        (m4_valid[site]),
      .m4_match        (m4_match[site]),
      .m4_fail         (m4_fail[site]),
      .m4_fail_mask    (m4_fail_mask[site]),
      .m4_tag          (m4_tag[site]),
      .site_enable     (cfg_site_enable[site]),
      .request         (cfg_request[site]),
      .request_write   (access_write),
      .request_address (access_offset),
      .request_wdata   (access_wdata[15:0]),
      .read_done       (cfg_done[site]),
      .read_data       (cfg_rdata[site]),
      .site_en         (site_en[site]),
      .cfg_valid       (site_cfg_valid[site]),
      .cfg_we          (site_cfg_we[site]),
      .cfg_addr        (site_cfg_addr[site]),
      .cfg_wdata       (site_cfg_wdata[site]),
      .cfg_rdata       (site_cfg_rdata[site])
    );
  end

  // --------------------------------------------------------------------------
  // Sites, west to east
  // --------------------------------------------------------------------------

  mstg_site u_site0 (
    .core_clk   (core_clk),
    .rst_n      (site_reset_n),
    .site_en    (site_en[0]),
    .bcast      (site_bcast[0]),
    .cfg_valid  (site_cfg_valid[0]),
    .cfg_we     (site_cfg_we[0]),
    .cfg_addr   (site_cfg_addr[0]),
    .cfg_wdata  (site_cfg_wdata[0]),
    .cfg_rdata  (site_cfg_rdata[0]),
    .res_valid  (site_res_valid[0]),
    .match      (site_match[0]),
    .fail_valid (site_fail_valid[0]),
    .fail_mask  (site_fail_mask[0]),
    .res_tag    (site_res_tag[0]),
    .edge_code  (edge_code_s0),
    .cmp_ret    (cmp_ret_s0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  mstg_site u_site1 (
    .core_clk   (core_clk),
    .rst_n      (site_reset_n),
    .site_en    (site_en[1]),
    .bcast      (site_bcast[1]),
    .cfg_valid  (site_cfg_valid[1]),
    .cfg_we     (site_cfg_we[1]),
    .cfg_addr   (site_cfg_addr[1]),
    .cfg_wdata  (site_cfg_wdata[1]),
    .cfg_rdata  (site_cfg_rdata[1]),
    .res_valid  (site_res_valid[1]),
    .match      (site_match[1]),
    .fail_valid (site_fail_valid[1]),
    .fail_mask  (site_fail_mask[1]),
    .res_tag    (site_res_tag[1]),
    .edge_code  (edge_code_s1),
    .cmp_ret    (cmp_ret_s1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  mstg_site u_site2 (
    .core_clk   (core_clk),
    .rst_n      (site_reset_n),
    .site_en    (site_en[2]),
    .bcast      (site_bcast[2]),
    .cfg_valid  (site_cfg_valid[2]),
    .cfg_we     (site_cfg_we[2]),
    .cfg_addr   (site_cfg_addr[2]),
    .cfg_wdata  (site_cfg_wdata[2]),
    .cfg_rdata  (site_cfg_rdata[2]),
    .res_valid  (site_res_valid[2]),
    .match      (site_match[2]),
    .fail_valid (site_fail_valid[2]),
    .fail_mask  (site_fail_mask[2]),
    .res_tag    (site_res_tag[2]),
    .edge_code  (edge_code_s2),
    .cmp_ret    (cmp_ret_s2),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  mstg_site u_site3 (
    .core_clk   (core_clk),
    .rst_n      (site_reset_n),
    .site_en    (site_en[3]),
    .bcast      (site_bcast[3]),
    .cfg_valid  (site_cfg_valid[3]),
    .cfg_we     (site_cfg_we[3]),
    .cfg_addr   (site_cfg_addr[3]),
    .cfg_wdata  (site_cfg_wdata[3]),
    .cfg_rdata  (site_cfg_rdata[3]),
    .res_valid  (site_res_valid[3]),
    .match      (site_match[3]),
    .fail_valid (site_fail_valid[3]),
    .fail_mask  (site_fail_mask[3]),
    .res_tag    (site_res_tag[3]),
    .edge_code  (edge_code_s3),
    .cmp_ret    (cmp_ret_s3),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // --------------------------------------------------------------------------
  // Top scan chains
  // --------------------------------------------------------------------------

  // Chains 16 to 20 are stitched by the flow, so their ports are open here.
  logic unused_scan_in;

  assign unused_scan_in  = ^scan_in[20:16];
  assign scan_out[20:16] = 5'd0;

endmodule
