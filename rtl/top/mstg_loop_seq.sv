// ----------------------------------------------------------------------------
// mstg_loop_seq.sv: loop sequencer, prefetch FIFO and issue register
// ----------------------------------------------------------------------------

module mstg_loop_seq (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control and configuration
  input  logic        ctl_start,
  input  logic        ctl_abort,
  input  logic [3:0]  cfg_site_enable,
  input  logic        cfg_log_enable,
  input  logic [23:0] cfg_match_timeout,
  input  logic        clr_underrun,
  input  logic        results_idle,

  // M4 result capture
  input  logic [3:0]  m4_valid,
  input  logic [3:0]  m4_match,
  input  logic [79:0] m4_tag,
  input  logic [3:0]  fail_limit_mask,

  // receiver
  input  logic [10:0] commit_ptr,
  output logic [10:0] release_ptr,
  input  logic [2:0]  desc_write_ptr,
  output logic [2:0]  desc_free_ptr,
  output logic [1:0]  desc_index,
  input  logic [10:0] desc_start,
  input  logic [10:0] desc_end,
  input  logic [1:0]  desc_kind,
  input  logic [7:0]  desc_passes,

  // pattern-buffer reads
  output logic        main_read_valid,
  output logic [9:0]  main_read_addr,
  output logic        fill_read_valid,
  output logic [9:0]  fill_read_addr,
  input  logic [63:0] main_rdata,
  input  logic [55:0] fill_rdata,

  // issue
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
  output logic        st_in_match_loop,
  output logic [3:0]  st_site_mask
);

  localparam logic [2:0] OP_NOP   = 3'd0;
  localparam logic [2:0] OP_ENDL  = 3'd2;
  localparam logic [2:0] OP_MLOOP = 3'd3;
  localparam logic [2:0] OP_MONE  = 3'd5;
  localparam logic [2:0] OP_HALT  = 3'd6;
  localparam logic [2:0] OP_SPARE = 3'd7;

  localparam logic [2:0] START_CYCLES = 3'd4;

  // A vector issued in cycle t is at the sites' ports in t + 2 (M6, M7), and its results are at
  // M4 by t + 2 + 9 + L, at most t + 27 with L = 16, and in the site's fail FIFO from t + 28.
  // The drain count is loaded at each issue and runs out in t + 32.
  localparam logic [4:0] DRAIN_CYCLES = 5'd31;

  // ==========================================================================
  // Run control
  // ==========================================================================

  logic        running_q;
  logic        done_q;
  logic        underrun_q;
  logic        first_q;
  logic [2:0]  start_wait_q;
  logic [31:0] issued_q;
  logic        start;
  logic        start_request;
  logic        start_held_q;
  logic [4:0]  drain_q;
  logic        drained;
  logic        stop;
  logic        flush;

  // A START is taken once every result of the previous pattern has been handled: no vector
  // issued for DRAIN_CYCLES and every site's fail FIFO empty, so that those results are
  // counted, masked and restored against the previous pattern's issued count. Until then it
  // is held, and the status reads as running. ABORT drops a held START, and a START written
  // with ABORT is ignored.
  assign drained       = (drain_q == 5'd0) & results_idle;
  assign start_request = (ctl_start & ~running_q) | start_held_q;
  assign start         = start_request & drained & ~ctl_abort;
  assign flush         = start | ctl_abort | stop;
  assign start_taken   = start;

  // ==========================================================================
  // Units
  // ==========================================================================

  logic        loop_exit;
  logic        in_match_loop;
  logic        loop_start;
  logic        pass_begin;
  logic        queue_full;
  logic        queue_halt;
  logic        queue_draining;
  logic [10:0] queue_restart;
  logic [47:0] queue_codes;
  logic [4:0]  queue_select;
  logic        queue_head_halt;
  logic [10:0] queue_head_addr;
  logic        read_slot;
  logic        read_bank;
  logic        match_loop;
  logic [10:0] match_end;
  logic        data_valid;
  logic [10:0] data_addr;
  logic        data_reread;
  logic [2:0]  fifo_count_q;
  logic [10:0] release_q;
  logic [2:0]  desc_free_q;

  mstg_loop_addr u_addr (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .running        (running_q),
    .start          (start),
    .abort          (ctl_abort),
    .flush          (flush),
    .loop_exit      (loop_exit),
    .restart_addr   (release_q),
    .exit_addr      (queue_restart),
    .exit_read      (~queue_halt),
    .commit_ptr     (commit_ptr),
    .desc_write_ptr (desc_write_ptr),
    .desc_free_ptr  (desc_free_q),
    .desc_index     (desc_index),
    .desc_start     (desc_start),
    .desc_end       (desc_end),
    .desc_kind      (desc_kind),
    .desc_passes    (desc_passes),
    .fifo_count     (fifo_count_q),
    .read_valid     (main_read_valid),
    .read_addr      (main_read_addr),
    .read_slot      (read_slot),
    .read_bank      (read_bank),
    .match_loop     (match_loop),
    .match_end      (match_end),
    .data_valid     (data_valid),
    .data_addr      (data_addr),
    .data_reread    (data_reread)
  );

  mstg_post_loop_queue u_queue (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .running         (running_q),
    .flush           (flush),
    .loop_exit       (loop_exit),
    .arm_request     (match_loop),
    .arm_end         (match_end),
    .commit_ptr      (commit_ptr),
    .main_read_slot  (read_slot),
    .main_read_bank  (read_bank),
    .fill_read_valid (fill_read_valid),
    .fill_read_addr  (fill_read_addr),
    .fill_rdata      (fill_rdata),
    .full            (queue_full),
    .has_halt        (queue_halt),
    .restart_addr    (queue_restart),
    .draining        (queue_draining),
    .head_codes      (queue_codes),
    .head_select     (queue_select),
    .head_halt       (queue_head_halt),
    .head_addr       (queue_head_addr)
  );

  mstg_loop_exit u_exit (
    .core_clk        (core_clk),
    .rst_n           (rst_n),
    .start           (start),
    .flush           (flush),
    .loop_start      (loop_start),
    .pass_begin      (pass_begin),
    .issued_count    (issued_q),
    .queue_full      (queue_full),
    .site_enable     (cfg_site_enable),
    .match_timeout   (cfg_match_timeout),
    .fail_limit_mask (fail_limit_mask),
    .m4_valid        (m4_valid),
    .m4_match        (m4_match),
    .m4_tag          (m4_tag),
    .loop_exit       (loop_exit),
    .in_loop         (in_match_loop),
    .site_mask       (st_site_mask),
    .lrec_valid      (lrec_valid),
    .lrec_data       (lrec_data)
  );

  // ==========================================================================
  // Prefetch FIFO
  // ==========================================================================

  // An entry is a vector with its ring address and the flag that its address will be
  // read again in a later loop pass.
  logic [1:0]  fifo_read_q;
  logic [1:0]  fifo_write_q;
  logic [75:0] fifo_entry [4];
  logic [75:0] fifo_head;
  logic        fifo_empty;
  logic        fifo_push;
  logic        fifo_pop;

  assign fifo_empty = fifo_count_q == 3'd0;
  assign fifo_head  = fifo_entry[fifo_read_q];

  for (genvar i = 0; i < 4; i++) begin : g_fifo
    logic        entry_load;
    logic        entry_clk;
    logic [75:0] entry_q;

    assign entry_load = fifo_push & (fifo_write_q == 2'(i));

    mstg_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {data_reread, data_addr, main_rdata};
      end
    end

    assign fifo_entry[i] = entry_q;
  end

  // ==========================================================================
  // Issue register
  // ==========================================================================

  logic        issue_valid_q;
  logic [55:0] issue_vector_q;
  logic [10:0] issue_addr_q;
  logic        issue_reread_q;
  logic        issue_window_q;
  logic [7:0]  issue_left_q;
  logic        holding_q;
  logic        body_q;

  logic [2:0]  issue_opcode;
  logic        from_queue;
  logic        register_issues;
  logic        load;
  logic        take_fifo;
  logic        take_read;
  logic [75:0] load_entry;
  logic [2:0]  load_opcode;
  logic        load_opens;
  logic        load_repeats;
  logic        issue_load;
  logic        issue_clear;
  logic        issue_clk;

  assign issue_opcode    = issue_vector_q[55:53];
  assign from_queue      = loop_exit | queue_draining;
  assign register_issues = running_q & issue_valid_q & ~from_queue;
  assign load            = ~issue_valid_q | (register_issues & ~holding_q);
  assign take_fifo       = load & ~fifo_empty;
  assign take_read       = load & fifo_empty & data_valid;
  assign fifo_pop        = take_fifo;
  assign fifo_push       = data_valid & ~take_read & ~flush & ~loop_exit;
  assign load_entry      = take_fifo ? fifo_head : {data_reread, data_addr, main_rdata};
  assign load_opcode     = load_entry[55:53];
  assign load_opens      = (load_opcode == OP_MLOOP) | (load_opcode == OP_MONE);
  assign load_repeats    = (load_opcode == OP_NOP) | (load_opcode == OP_SPARE);
  assign issue_load      = (take_fifo | take_read) & ~flush & ~loop_exit;
  assign issue_clear     = issue_valid_q & ~issue_load & (flush | loop_exit | load);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count_q <= '0;
      fifo_read_q  <= '0;
      fifo_write_q <= '0;
    end else if (flush | loop_exit) begin
      fifo_count_q <= '0;
      fifo_read_q  <= '0;
      fifo_write_q <= '0;
    end else begin
      fifo_count_q <= fifo_count_q + {2'd0, fifo_push} - {2'd0, fifo_pop};
      fifo_read_q  <= fifo_read_q + {1'b0, fifo_pop};
      fifo_write_q <= fifo_write_q + {1'b0, fifo_push};
    end
  end

  // The vector fields are cleared when the register empties, so that the issue outputs
  // are zero without a gate of their own.
  mstg_clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (issue_load | issue_clear),
    .test_enable (scan_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_vector_q <= '0;
      issue_addr_q   <= '0;
      issue_reread_q <= 1'b0;
      issue_window_q <= 1'b0;
    end else if (issue_load) begin
      issue_vector_q <= load_entry[55:0];
      issue_addr_q   <= load_entry[74:64];
      issue_reread_q <= load_entry[75];
      issue_window_q <= load_opens | body_q;
    end else begin
      issue_vector_q <= '0;
      issue_addr_q   <= '0;
      issue_reread_q <= 1'b0;
      issue_window_q <= 1'b0;
    end
  end

  // Only NOP vectors repeat. A MONE vector stays until its loop exits. The holding flag
  // is kept beside the repeat count to take the count's compare out of the load path.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_left_q  <= '0;
      holding_q     <= 1'b0;
      body_q        <= 1'b0;
    end else if (flush | loop_exit) begin
      issue_valid_q <= 1'b0;
      issue_left_q  <= '0;
      holding_q     <= 1'b0;
      body_q        <= 1'b0;
    end else if (load) begin
      issue_valid_q <= take_fifo | take_read;
      issue_left_q  <= load_repeats ? load_entry[63:56] : 8'd0;
      holding_q     <= (load_repeats & (load_entry[63:56] != 8'd0)) | (load_opcode == OP_MONE);
      if (issue_load & load_opens) begin
        body_q <= 1'b1;
      end
    end else if (register_issues & (issue_left_q != 8'd0)) begin
      issue_left_q <= issue_left_q - 8'd1;
      holding_q    <= issue_left_q != 8'd1;
    end
  end

  assign loop_start = register_issues & issue_window_q & ~in_match_loop;
  assign pass_begin = register_issues & ((issue_opcode == OP_MLOOP) | (issue_opcode == OP_MONE));

  // ==========================================================================
  // Issue outputs
  // ==========================================================================

  logic        issuing;
  logic        issued_halt;
  logic [10:0] issued_addr;
  logic        issued_final;
  logic [47:0] selected_codes;
  logic [4:0]  selected_select;

  assign issuing         = running_q & (from_queue | issue_valid_q);
  assign issued_halt     = from_queue ? queue_head_halt : issue_opcode == OP_HALT;
  assign issued_addr     = from_queue ? queue_head_addr : issue_addr_q;
  assign issued_final    = from_queue | ~issue_reread_q;
  assign selected_codes  = from_queue ? queue_codes : issue_vector_q[47:0];
  assign selected_select = from_queue ? queue_select : issue_vector_q[52:48];
  assign stop            = issuing & issued_halt;

  assign iss_valid    = issuing;
  assign iss_restart  = issuing & first_q;
  assign iss_window   = ~from_queue & issue_window_q;
  assign iss_log      = issuing & ~iss_window & cfg_log_enable;
  assign iss_codes    = selected_codes;
  assign iss_select   = selected_select;
  assign iss_tag      = issuing ? issued_q[19:0] : 20'd0;
  assign issued_count = issued_q;

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q    <= 1'b0;
      done_q       <= 1'b0;
      first_q      <= 1'b0;
      start_wait_q <= '0;
      issued_q     <= '0;
    end else if (ctl_abort) begin
      running_q    <= 1'b0;
      first_q      <= 1'b0;
      start_wait_q <= '0;
      if (stop) begin
        done_q <= 1'b1;
      end
      if (issuing) begin
        issued_q <= issued_q + 32'd1;
      end
    end else if (start) begin
      running_q    <= 1'b1;
      done_q       <= 1'b0;
      first_q      <= 1'b1;
      start_wait_q <= START_CYCLES;
      issued_q     <= '0;
    end else begin
      if (stop) begin
        running_q <= 1'b0;
        done_q    <= 1'b1;
      end
      if (issuing) begin
        first_q  <= 1'b0;
        issued_q <= issued_q + 32'd1;
      end
      if (start_wait_q != 3'd0) begin
        start_wait_q <= start_wait_q - 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held_q <= 1'b0;
      drain_q      <= '0;
    end else begin
      start_held_q <= start_request & ~drained & ~ctl_abort;
      if (issuing) begin
        drain_q <= DRAIN_CYCLES;
      end else if (drain_q != 5'd0) begin
        drain_q <= drain_q - 5'd1;
      end
    end
  end

  // Every result reaches M4 within the drain count of its vector's issue.
  a_results_within_drain: assert property (@(posedge core_clk) disable iff (!rst_n)
    (m4_valid != 4'd0) |-> (running_q | (drain_q != 5'd0)));

  // The first vector is issued in the fifth cycle after START when it is already
  // committed, so the four running cycles before it are not counted as underrun.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun_q <= 1'b0;
    end else if (running_q & ~issuing & (start_wait_q == 3'd0)) begin
      underrun_q <= 1'b1;
    end else if (clr_underrun) begin
      underrun_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  // A vector is released at its issue unless a later pass reads its address again. A
  // descriptor is freed at the last pass of its counted loop or at its match-loop exit.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q   <= '0;
      desc_free_q <= '0;
    end else if (ctl_abort) begin
      release_q   <= '0;
      desc_free_q <= '0;
    end else begin
      if (issuing & issued_final) begin
        release_q <= issued_addr + 11'd1;
      end
      if (loop_exit | (register_issues & (issue_opcode == OP_ENDL) & ~issue_reread_q)) begin
        desc_free_q <= desc_free_q + 3'd1;
      end
    end
  end

  assign release_ptr      = release_q;
  assign desc_free_ptr    = desc_free_q;
  assign st_running       = running_q | start_held_q;
  assign st_done          = done_q & ~start_held_q;
  assign st_issued        = start_held_q ? 32'd0 : issued_q;
  assign st_underrun      = underrun_q;
  assign st_in_match_loop = in_match_loop;

endmodule
