// ----------------------------------------------------------------------------
// mstg_post_loop_queue.sv: post-loop queue of four vectors
// ----------------------------------------------------------------------------

module mstg_post_loop_queue (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // control
  input  logic        running,
  input  logic        flush,
  input  logic        loop_exit,

  // match loop ahead of the address generator
  input  logic        arm_request,
  input  logic [10:0] arm_end,
  input  logic [10:0] commit_ptr,

  // port-1 slots
  input  logic        main_read_slot,
  input  logic        main_read_bank,
  output logic        fill_read_valid,
  output logic [9:0]  fill_read_addr,
  input  logic [55:0] fill_rdata,

  // state
  output logic        full,
  output logic        has_halt,
  output logic [10:0] restart_addr,
  output logic        draining,

  // head, issued in the cycles after the exit
  output logic [47:0] head_codes,
  output logic [4:0]  head_select,
  output logic        head_halt,
  output logic [10:0] head_addr
);

  localparam logic [2:0] OP_HALT = 3'd6;

  logic        armed_q;
  logic [10:0] base_q;
  logic [3:0]  requested_q;
  logic [3:0]  got_q;
  logic [3:0]  halt_q;
  logic [52:0] entry [4];
  logic        draining_q;
  logic [1:0]  drain_index_q;

  // ==========================================================================
  // Fill requests
  // ==========================================================================

  // Entry k holds vector P + k. One entry is read per cycle, on the bank that the main
  // stream leaves free, and only once the receiver has committed it. The committed
  // room is registered, a cycle late, which only delays a request.
  logic [10:0] room;
  logic [3:0]  available_q;
  logic [3:0]  available;
  logic [3:0]  candidate;
  logic [10:0] entry_addr [4];
  logic        fill_now;
  logic [1:0]  fill_pick;

  assign room = commit_ptr - base_q;

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    logic entry_bank;

    assign entry_addr[k] = base_q + 11'(k);
    assign entry_bank    = entry_addr[k][0];
    assign available[k]  = room > 11'(k);
    assign candidate[k]  = ~requested_q[k] & available_q[k] & ~(main_read_slot & (main_read_bank == entry_bank));
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      available_q <= '0;
    end else if (~armed_q | flush) begin
      available_q <= '0;
    end else begin
      available_q <= available;
    end
  end

  assign fill_now = running & ~flush & armed_q & ~draining_q & ~loop_exit & (candidate != 4'd0);

  assign fill_pick = candidate[0] ? 2'd0 : candidate[1] ? 2'd1 : candidate[2] ? 2'd2 : 2'd3;

  // ==========================================================================
  // Fill read pipeline
  // ==========================================================================

  logic       fill_valid_q;
  logic [9:0] fill_addr_q;
  logic [1:0] fill_index_q;
  logic       mid_valid_q;
  logic [1:0] mid_index_q;
  logic       back_valid_q;
  logic [1:0] back_index_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid_q <= 1'b0;
      fill_addr_q  <= '0;
      fill_index_q <= '0;
      mid_valid_q  <= 1'b0;
      mid_index_q  <= '0;
      back_valid_q <= 1'b0;
      back_index_q <= '0;
    end else begin
      fill_valid_q <= fill_now;
      fill_addr_q  <= entry_addr[fill_pick][9:0];
      fill_index_q <= fill_pick;
      mid_valid_q  <= fill_valid_q & ~flush;
      mid_index_q  <= fill_index_q;
      back_valid_q <= mid_valid_q & ~flush;
      back_index_q <= mid_index_q;
    end
  end

  assign fill_read_valid = fill_valid_q;
  assign fill_read_addr  = fill_addr_q;

  // ==========================================================================
  // Queue state
  // ==========================================================================

  logic       arm;
  logic       from_queue;
  logic       drain_last;
  logic       returned;
  logic [3:0] returned_entry;
  logic [3:0] picked_entry;

  assign arm            = running & ~flush & ~armed_q & arm_request;
  assign from_queue     = loop_exit | draining_q;
  assign drain_last     = drain_index_q == 2'd3;
  assign returned       = back_valid_q & ~flush;
  assign returned_entry = returned ? 4'b0001 << back_index_q : 4'b0000;
  assign picked_entry   = fill_now ? 4'b0001 << fill_pick : 4'b0000;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q       <= 1'b0;
      base_q        <= '0;
      requested_q   <= '0;
      got_q         <= '0;
      halt_q        <= '0;
      draining_q    <= 1'b0;
      drain_index_q <= '0;
    end else if (flush | (from_queue & drain_last)) begin
      armed_q       <= 1'b0;
      requested_q   <= '0;
      got_q         <= '0;
      halt_q        <= '0;
      draining_q    <= 1'b0;
      drain_index_q <= '0;
    end else if (arm) begin
      armed_q     <= 1'b1;
      base_q      <= arm_end + 11'd1;
      requested_q <= '0;
      got_q       <= '0;
      halt_q      <= '0;
    end else begin
      requested_q <= requested_q | picked_entry;
      got_q       <= got_q | returned_entry;
      if (returned) begin
        halt_q[back_index_q] <= fill_rdata[55:53] == OP_HALT;
      end
      if (from_queue) begin
        draining_q    <= 1'b1;
        drain_index_q <= drain_index_q + 2'd1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic        entry_clk;
    logic [52:0] data_q;

    mstg_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (returned_entry[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_q <= '0;
      end else begin
        data_q <= fill_rdata[52:0];
      end
    end

    assign entry[k] = data_q;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // A HALT ends the post-loop vectors, so the queue is full once every entry up to the
  // first HALT has returned.
  assign full         = armed_q & got_q[0] & (halt_q[0] | (got_q[1] & (halt_q[1] | (got_q[2] & (halt_q[2] | got_q[3])))));
  assign has_halt     = (got_q & halt_q) != 4'd0;
  assign restart_addr = base_q + 11'd4;
  assign draining     = draining_q;
  assign head_codes   = entry[drain_index_q][47:0];
  assign head_select  = entry[drain_index_q][52:48];
  assign head_halt    = halt_q[drain_index_q];
  assign head_addr    = entry_addr[drain_index_q];

endmodule
