// ----------------------------------------------------------------------------
// mstg_pattern_rx.sv: pattern link receiver and loop descriptors
// ----------------------------------------------------------------------------

module mstg_pattern_rx (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pattern link
  input  logic        pl_valid,
  input  logic [63:0] pl_data,
  output logic        pl_ready,

  // control
  input  logic        abort,
  input  logic        clear_error,

  // pattern-buffer write
  output logic        write_valid,
  output logic [9:0]  write_addr,
  output logic [63:0] write_data,

  // ring pointers
  output logic [10:0] commit_ptr,
  input  logic [10:0] release_ptr,

  // loop descriptors
  output logic [2:0]  desc_write_ptr,
  input  logic [2:0]  desc_free_ptr,
  input  logic [1:0]  desc_index,
  output logic [10:0] desc_start,
  output logic [10:0] desc_end,
  output logic [1:0]  desc_kind,
  output logic [7:0]  desc_passes,

  // status
  output logic        pattern_error,
  output logic [10:0] buffer_level
);

  localparam logic [2:0] OP_NOP   = 3'd0;
  localparam logic [2:0] OP_LOOP  = 3'd1;
  localparam logic [2:0] OP_ENDL  = 3'd2;
  localparam logic [2:0] OP_MLOOP = 3'd3;
  localparam logic [2:0] OP_ENDM  = 3'd4;
  localparam logic [2:0] OP_MONE  = 3'd5;
  localparam logic [2:0] OP_HALT  = 3'd6;
  localparam logic [2:0] OP_SPARE = 3'd7;

  localparam logic [1:0] KIND_COUNTED = 2'd0;
  localparam logic [1:0] KIND_MATCH   = 2'd1;
  localparam logic [1:0] KIND_SINGLE  = 2'd2;

  localparam logic [9:0] BODY_MAX = 10'd999;
  localparam logic [9:0] BODY_SAT = 10'd1023;
  localparam logic [2:0] POST_LEN = 3'd4;

  // ==========================================================================
  // Link port registers
  // ==========================================================================

  logic        awake_q;
  logic        ready_q;
  logic        link_valid_q;
  logic [63:0] link_data_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid_q <= 1'b0;
      link_data_q  <= '0;
    end else begin
      link_valid_q <= pl_valid & ready_q;
      link_data_q  <= pl_data;
    end
  end

  assign pl_ready = ready_q;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  // Two entries cover the transfers that arrive while the registered ready falls. The
  // link register bypasses the entries when they are empty.
  logic [1:0]  skid_count_q;
  logic        skid_read_q;
  logic        skid_write_q;
  logic [63:0] skid_entry [2];
  logic        skid_empty;
  logic        skid_push;
  logic        skid_pop;
  logic [1:0]  skid_count_next;
  logic        head_valid;
  logic [63:0] head_data;
  logic        accept;

  assign skid_empty      = skid_count_q == 2'd0;
  assign head_valid      = link_valid_q | ~skid_empty;
  assign head_data       = skid_empty ? link_data_q : skid_entry[skid_read_q];
  assign skid_push       = link_valid_q & ~(skid_empty & accept);
  assign skid_pop        = accept & ~skid_empty;
  assign skid_count_next = skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      awake_q      <= 1'b0;
      ready_q      <= 1'b0;
      skid_count_q <= '0;
      skid_read_q  <= 1'b0;
      skid_write_q <= 1'b0;
    end else if (abort) begin
      awake_q      <= 1'b1;
      ready_q      <= 1'b0;
      skid_count_q <= '0;
      skid_read_q  <= 1'b0;
      skid_write_q <= 1'b0;
    end else begin
      awake_q      <= 1'b1;
      ready_q      <= awake_q & (skid_count_next == 2'd0);
      skid_count_q <= skid_count_next;
      skid_read_q  <= skid_read_q ^ skid_pop;
      skid_write_q <= skid_write_q ^ skid_push;
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic        entry_load;
    logic        entry_clk;
    logic [63:0] entry_q;

    assign entry_load = skid_push & (skid_write_q == 1'(i));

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
        entry_q <= link_data_q;
      end
    end

    assign skid_entry[i] = entry_q;
  end

  // ==========================================================================
  // Opcode decode
  // ==========================================================================

  logic [10:0] write_ptr_q;
  logic [10:0] commit_q;
  logic [10:0] commit_out_q;
  logic [10:0] level_q;
  logic [2:0]  desc_write_q;
  logic        open_q;
  logic        open_match_q;
  logic [10:0] open_start_q;
  logic [9:0]  body_count_q;
  logic [2:0]  post_count_q;
  logic        error_q;

  logic [2:0]  opcode;
  logic [7:0]  repeat_count;
  logic        is_opening;
  logic        plain;
  logic        open_counted;
  logic        open_matched;
  logic        end_counted;
  logic        end_matched;
  logic        end_orphan;
  logic        nested;
  logic        opening;
  logic        single;
  logic        closing;
  logic        length_bad;
  logic        post_bad;
  logic        open_next;
  logic [2:0]  post_next;

  assign opcode       = head_data[55:53];
  assign repeat_count = head_data[63:56];
  assign is_opening   = (opcode == OP_LOOP) | (opcode == OP_MLOOP) | (opcode == OP_MONE);
  assign plain        = ((opcode == OP_NOP) | (opcode == OP_SPARE) | (opcode == OP_HALT)) & (repeat_count == 8'd0);
  assign open_counted = open_q & ~open_match_q;
  assign open_matched = open_q & open_match_q;
  assign end_counted  = (opcode == OP_ENDL) & open_counted;
  assign end_matched  = (opcode == OP_ENDM) & open_matched;
  assign end_orphan   = ((opcode == OP_ENDL) & ~open_counted) | ((opcode == OP_ENDM) & ~open_matched);
  assign nested       = is_opening & open_q;
  assign opening      = ((opcode == OP_LOOP) | (opcode == OP_MLOOP)) & ~open_q;
  assign single       = (opcode == OP_MONE) & ~open_q;
  assign closing      = end_counted | end_matched;
  assign length_bad   = closing & (body_count_q > BODY_MAX);
  assign post_bad     = (post_count_q != 3'd0) & ~plain;

  // A loop stays open from its first vector to its end. After a match loop's end the next
  // four vectors, or those up to a HALT, are counted before the loop is committed.
  always_comb begin
    open_next = open_q;
    if (opening) begin
      open_next = 1'b1;
    end else if (closing) begin
      open_next = 1'b0;
    end
  end

  always_comb begin
    post_next = 3'd0;
    if (end_matched | single) begin
      post_next = POST_LEN;
    end else if ((post_count_q != 3'd0) & (opcode != OP_HALT)) begin
      post_next = post_count_q - 3'd1;
    end
  end

  // ==========================================================================
  // Ring write and commit
  // ==========================================================================

  // The pointers from the sequencer are registered on arrival, because they cross the
  // die. Seeing them a cycle late only holds a write back.
  logic [10:0] release_q;
  logic [2:0]  desc_free_q;
  logic        ring_full;
  logic        desc_full;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_q   <= '0;
      desc_free_q <= '0;
    end else if (abort) begin
      release_q   <= '0;
      desc_free_q <= '0;
    end else begin
      release_q   <= release_ptr;
      desc_free_q <= desc_free_ptr;
    end
  end

  assign ring_full = (write_ptr_q[9:0] == release_q[9:0]) & (write_ptr_q[10] != release_q[10]);
  assign desc_full = (desc_write_q[1:0] == desc_free_q[1:0]) & (desc_write_q[2] != desc_free_q[2]);
  assign accept    = head_valid & ~ring_full & ~(is_opening & desc_full) & ~abort;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr_q  <= '0;
      commit_q     <= '0;
      open_q       <= 1'b0;
      open_match_q <= 1'b0;
      open_start_q <= '0;
      body_count_q <= '0;
      post_count_q <= '0;
    end else if (abort) begin
      write_ptr_q  <= '0;
      commit_q     <= '0;
      open_q       <= 1'b0;
      open_match_q <= 1'b0;
      open_start_q <= '0;
      body_count_q <= '0;
      post_count_q <= '0;
    end else if (accept) begin
      write_ptr_q  <= write_ptr_q + 11'd1;
      open_q       <= open_next;
      post_count_q <= post_next;
      if (~open_next & (post_next == 3'd0)) begin
        commit_q <= write_ptr_q + 11'd1;
      end
      if (opening) begin
        open_match_q <= opcode == OP_MLOOP;
        open_start_q <= write_ptr_q;
        body_count_q <= 10'd1;
      end else if (open_q & (body_count_q != BODY_SAT)) begin
        body_count_q <= body_count_q + 10'd1;
      end
    end
  end

  // The commit pointer leaves one cycle after the write, so that the sequencer reads a
  // vector no earlier than one cycle after the macro has written it.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      write_addr   <= '0;
      write_data   <= '0;
      commit_out_q <= '0;
      level_q      <= '0;
    end else begin
      write_valid  <= accept;
      write_addr   <= write_ptr_q[9:0];
      write_data   <= head_data;
      commit_out_q <= commit_q;
      level_q      <= write_ptr_q - release_q;
    end
  end

  assign commit_ptr   = commit_out_q;
  assign buffer_level = level_q;

  // ==========================================================================
  // Loop descriptors
  // ==========================================================================

  logic        desc_push;
  logic [31:0] desc_new;
  logic [31:0] desc_entry [4];
  logic [31:0] desc_selected;

  assign desc_push = accept & (closing | single);

  always_comb begin
    desc_new[10:0]  = open_start_q;
    desc_new[21:11] = write_ptr_q;
    desc_new[23:22] = KIND_COUNTED;
    desc_new[31:24] = repeat_count;
    if (single) begin
      desc_new[10:0]  = write_ptr_q;
      desc_new[23:22] = KIND_SINGLE;
      desc_new[31:24] = 8'd0;
    end else if (end_matched) begin
      desc_new[23:22] = KIND_MATCH;
      desc_new[31:24] = 8'd0;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_write_q <= '0;
    end else if (abort) begin
      desc_write_q <= '0;
    end else if (desc_push) begin
      desc_write_q <= desc_write_q + 3'd1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_desc
    logic        entry_load;
    logic        entry_clk;
    logic [31:0] entry_q;

    assign entry_load = desc_push & (desc_write_q[1:0] == 2'(i));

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
        entry_q <= desc_new;
      end
    end

    assign desc_entry[i] = entry_q;
  end

  assign desc_selected  = desc_entry[desc_index];
  assign desc_write_ptr = desc_write_q;
  assign desc_start     = desc_selected[10:0];
  assign desc_end       = desc_selected[21:11];
  assign desc_kind      = desc_selected[23:22];
  assign desc_passes    = desc_selected[31:24];

  // ==========================================================================
  // Pattern error
  // ==========================================================================

  logic error_found;

  assign error_found = accept & (nested | end_orphan | length_bad | post_bad);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= 1'b0;
    end else if (error_found) begin
      error_q <= 1'b1;
    end else if (clear_error) begin
      error_q <= 1'b0;
    end
  end

  assign pattern_error = error_q;

endmodule
