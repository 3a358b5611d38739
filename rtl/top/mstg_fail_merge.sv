// ----------------------------------------------------------------------------
// mstg_fail_merge.sv: fail counting, site FIFOs, arbiter and formatter
// ----------------------------------------------------------------------------

module mstg_fail_merge (
  input  logic             clk,
  input  logic             rst_n,

  // site results (M4)
  input  logic [3:0]       m4_fail,
  input  logic [3:0][15:0] m4_fail_mask,
  input  logic [3:0][19:0] m4_tag,

  // playback
  input  logic [3:0]       site_mask,
  input  logic [31:0]      issued_count,
  input  logic             lrec_valid,
  input  logic [63:0]      lrec_data,
  input  logic             start_taken,
  output logic             results_idle,

  // registers
  input  logic             clear_log,
  input  logic             clear_counts,
  input  logic [15:0]      fail_limit,
  output logic [3:0]       fail_limit_mask,
  output logic [3:0][31:0] fail_count,
  output logic [3:0][31:0] fail_dropped,

  // log
  input  logic             log_read,
  input  logic             log_read_high,
  output logic             log_read_done,
  output logic [31:0]      log_rdata,
  output logic [8:0]       log_level,
  output logic             log_full,
  output logic [31:0]      log_dropped
);

  logic [3:0]       counted;
  logic [3:0]       limit_reached;
  logic [15:0]      limit_threshold;
  logic             limit_active;

  logic [3:0]       fifo_push;
  logic [3:0]       fifo_pop;
  logic [3:0][35:0] fifo_head;
  logic [3:0]       fifo_empty;
  logic [3:0]       fifo_full;

  logic             loop_pending;
  logic [63:0]      loop_record;
  logic             load_allowed;
  logic             loop_grant;
  logic             fail_grant;
  logic [1:0]       grant_site;
  logic [1:0]       last_site;
  logic [15:0]      grant_mask;
  logic [19:0]      grant_tag;

  logic             record_valid;
  logic [31:0]      record_high;
  logic [31:0]      record_issued;
  logic [11:0]      record_issued_less_one;
  logic [31:0]      issued_next;
  logic [19:0]      record_tag;
  logic             record_wrapped;
  logic [63:0]      record;
  logic             record_accept;

  // --------------------------------------------------------------------------
  // Fail counts and limit
  // --------------------------------------------------------------------------

  // The fail that brings a count to FAIL_LIMIT is still counted and logged, and masks the later
  // ones. The threshold is the limit less one, registered to keep an adder off the count path.
  assign counted   = m4_fail & ~(site_mask | fail_limit_mask);
  assign fifo_push = counted & ~fifo_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_threshold <= 16'd0;
      limit_active    <= 1'b0;
    end else begin
      limit_threshold <= fail_limit - 16'd1;
      limit_active    <= fail_limit != 16'd0;
    end
  end

  for (genvar site = 0; site < 4; site++) begin : g_count
    assign limit_reached[site] = limit_active && fail_count[site] >= {16'd0, limit_threshold};

    mstg_counter u_count (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (clear_counts),
      .enable (counted[site]),
      .count  (fail_count[site])
    );

    mstg_counter u_dropped (
      .clk    (clk),
      .rst_n  (rst_n),
      .clear  (clear_counts),
      .enable (counted[site] && fifo_full[site]),
      .count  (fail_dropped[site])
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fail_limit_mask[site] <= 1'b0;
      end else begin
        if (start_taken) begin
          fail_limit_mask[site] <= 1'b0;
        end else if (counted[site] && limit_reached[site]) begin
          fail_limit_mask[site] <= 1'b1;
        end
      end
    end

    mstg_fail_fifo u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (fifo_push[site]),
      .push_data ({m4_fail_mask[site], m4_tag[site]}),
      .pop       (fifo_pop[site]),
      .head      (fifo_head[site]),
      .empty     (fifo_empty[site]),
      .full      (fifo_full[site])
    );

    assign fifo_pop[site] = fail_grant && grant_site == 2'(site);
  end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  // A loop record is held until the formatter takes it, ahead of every fail record.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_pending <= 1'b0;
      loop_record  <= 64'd0;
    end else begin
      if (lrec_valid) begin
        loop_pending <= 1'b1;
        loop_record  <= lrec_data;
      end else if (loop_grant) begin
        loop_pending <= 1'b0;
      end
    end
  end

  // Every fail result taken from the FIFOs has been restored against the issued count.
  assign results_idle = fifo_empty == 4'hF;

  assign load_allowed = !record_valid || record_accept;
  assign loop_grant   = load_allowed && loop_pending;
  assign fail_grant   = load_allowed && !loop_pending && fifo_empty != 4'hF;

  // round robin, starting after the last site served
  always_comb begin
    grant_site = last_site;
    for (int step = 3; step >= 1; step--) begin
      if (!fifo_empty[2'(int'(last_site) + step)]) begin
        grant_site = 2'(int'(last_site) + step);
      end
    end
  end

  assign grant_mask = fifo_head[grant_site][35:20];
  assign grant_tag  = fifo_head[grant_site][19:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_site <= 2'd3;
    end else if (fail_grant) begin
      last_site <= grant_site;
    end
  end

  // --------------------------------------------------------------------------
  // Formatter
  // --------------------------------------------------------------------------

  // issued - ((issued[19:0] - tag) mod 2^20) keeps the tag as its low 20 bits, and takes one
  // from the upper 12 bits of the issued count when the tag is above its low bits. Loop records
  // pass with their count as both fields. The upper bits less one are registered beside the
  // issued count, so that the tag compare selects between two registers and no decrement
  // follows it into the log's write data.
  assign issued_next = loop_grant ? loop_record[31:0] : issued_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid           <= 1'b0;
      record_high            <= 32'd0;
      record_issued          <= 32'd0;
      record_issued_less_one <= 12'hFFF;
      record_tag             <= 20'd0;
    end else begin
      record_valid <= loop_grant || fail_grant || (record_valid && !record_accept);
      if (loop_grant || fail_grant) begin
        record_issued          <= issued_next;
        record_issued_less_one <= issued_next[31:20] - 12'd1;
      end
      if (loop_grant) begin
        record_high   <= loop_record[63:32];
        record_tag    <= loop_record[19:0];
      end else if (fail_grant) begin
        record_high   <= {2'b01, grant_site, 12'd0, grant_mask};
        record_tag    <= grant_tag;
      end
    end
  end

  // The registered upper bits less one follow the issued count's from each load on. It is
  // checked after loads, since before the first reset the two registers hold any values.
  a_issued_less_one: assert property (@(posedge clk) disable iff (!rst_n)
    (loop_grant || fail_grant) |=> record_issued_less_one == record_issued[31:20] - 12'd1);

  assign record_wrapped = record_tag > record_issued[19:0];
  assign record         = {record_high,
                           record_wrapped ? record_issued_less_one : record_issued[31:20],
                           record_tag};

  // --------------------------------------------------------------------------
  // Log
  // --------------------------------------------------------------------------

  mstg_fail_log u_log (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear_log),
    .record_valid  (record_valid),
    .record        (record),
    .record_accept (record_accept),
    .read_request  (log_read),
    .read_high     (log_read_high),
    .read_done     (log_read_done),
    .read_data     (log_rdata),
    .level         (log_level),
    .full          (log_full),
    .dropped       (log_dropped)
  );

endmodule
