// ----------------------------------------------------------------------------
// mstg_loop_addr.sv: pattern-buffer address generator and read pipeline
// ----------------------------------------------------------------------------

module mstg_loop_addr (
  input  logic        core_clk,
  input  logic        rst_n,

  // control
  input  logic        running,
  input  logic        start,
  input  logic        abort,
  input  logic        flush,
  input  logic        loop_exit,
  input  logic [10:0] restart_addr,
  input  logic [10:0] exit_addr,
  input  logic        exit_read,

  // receiver
  input  logic [10:0] commit_ptr,
  input  logic [2:0]  desc_write_ptr,
  input  logic [2:0]  desc_free_ptr,
  output logic [1:0]  desc_index,
  input  logic [10:0] desc_start,
  input  logic [10:0] desc_end,
  input  logic [1:0]  desc_kind,
  input  logic [7:0]  desc_passes,

  // prefetch FIFO occupancy
  input  logic [2:0]  fifo_count,

  // P0 read
  output logic        read_valid,
  output logic [9:0]  read_addr,
  output logic        read_slot,
  output logic        read_bank,

  // match loop ahead, for the post-loop queue
  output logic        match_loop,
  output logic [10:0] match_end,

  // P1 read data tags
  output logic        data_valid,
  output logic [10:0] data_addr,
  output logic        data_reread
);

  localparam logic [1:0] KIND_COUNTED = 2'd0;
  localparam logic [1:0] KIND_SINGLE  = 2'd2;

  // ==========================================================================
  // Descriptor of the next loop
  // ==========================================================================

  // The descriptor is registered to keep the FIFO's read multiplexer out of the address
  // loop. It is loaded from the next pointer, so it follows every pointer step at once.
  // A descriptor pushed by the receiver arrives here a cycle late, still before the
  // commit pointer lets its first vector be read.
  logic [2:0]  desc_ptr_q;
  logic [2:0]  desc_ptr_next;
  logic        desc_valid_q;
  logic [10:0] start_q;
  logic [10:0] end_q;
  logic [1:0]  kind_q;
  logic [7:0]  passes_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
      start_q      <= '0;
      end_q        <= '0;
      kind_q       <= '0;
      passes_q     <= '0;
    end else begin
      desc_valid_q <= desc_ptr_next != desc_write_ptr;
      start_q      <= desc_start;
      end_q        <= desc_end;
      kind_q       <= desc_kind;
      passes_q     <= desc_passes;
    end
  end

  assign desc_index = desc_ptr_next[1:0];

  // ==========================================================================
  // Successor of the P0 address
  // ==========================================================================

  // The P0 register holds the address being read, or, when no read was made, the next
  // address to read. The loop controls act once for every read, in the cycle after it.
  logic        p0_valid_q;
  logic [10:0] p0_addr_q;
  logic [7:0]  pass_q;
  logic        in_loop_q;
  logic        parked_q;

  logic        counted;
  logic        single;
  logic        last_pass;
  logic        at_start;
  logic        at_end;
  logic        wrap;
  logic        leave;
  logic        park;
  logic        reread;
  logic [10:0] next_addr;
  logic [3:0]  outstanding;
  logic        read_now;
  logic        credit;
  logic        committed;

  assign counted    = kind_q == KIND_COUNTED;
  assign single     = kind_q == KIND_SINGLE;
  assign last_pass  = pass_q == passes_q;
  assign at_start   = p0_valid_q & desc_valid_q & (p0_addr_q == start_q);
  assign at_end     = p0_valid_q & desc_valid_q & (p0_addr_q == end_q);
  assign wrap       = at_end & ~single & ~(counted & last_pass);
  assign leave      = at_end & counted & last_pass;
  assign park       = at_end & single;
  assign reread     = (in_loop_q | at_start) & ~(counted & last_pass);

  always_comb begin
    if (loop_exit) begin
      next_addr = exit_addr;
    end else if (~p0_valid_q) begin
      next_addr = p0_addr_q;
    end else if (wrap) begin
      next_addr = start_q;
    end else begin
      next_addr = p0_addr_q + 11'd1;
    end
  end

  // ==========================================================================
  // Read decision
  // ==========================================================================

  // Every read in flight must find a FIFO entry, because read data cannot wait.
  logic mid_valid_q;
  logic p1_valid_q;

  assign outstanding = {1'b0, fifo_count} + {3'd0, p1_valid_q} + {3'd0, mid_valid_q} + {3'd0, p0_valid_q};
  assign credit      = outstanding < 4'd4;
  assign committed   = next_addr != commit_ptr;

  // The post-loop queue takes the other bank whenever the main stream may read, which
  // keeps the commit compare out of the queue's path. Inside a match loop every read
  // is committed, so no slot is lost there.
  assign read_slot = running & ~flush & ~loop_exit & ~parked_q & ~park & credit;

  always_comb begin
    if (flush | ~running) begin
      read_now = 1'b0;
    end else if (loop_exit) begin
      read_now = exit_read & committed;
    end else begin
      read_now = read_slot & committed;
    end
  end

  assign read_bank = next_addr[0];

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_valid_q <= 1'b0;
      p0_addr_q  <= '0;
    end else if (abort) begin
      p0_valid_q <= 1'b0;
      p0_addr_q  <= '0;
    end else if (start) begin
      p0_valid_q <= 1'b0;
      p0_addr_q  <= restart_addr;
    end else begin
      p0_valid_q <= read_now;
      p0_addr_q  <= next_addr;
    end
  end

  assign read_valid = p0_valid_q;
  assign read_addr  = p0_addr_q[9:0];

  // ==========================================================================
  // Loop state
  // ==========================================================================

  // After an exit whose post-loop vectors hold a HALT the generator stays parked, since
  // the vectors behind that HALT may not be committed yet.
  always_comb begin
    if (abort) begin
      desc_ptr_next = 3'd0;
    end else if (flush) begin
      desc_ptr_next = desc_free_ptr;
    end else if (loop_exit | leave) begin
      desc_ptr_next = desc_ptr_q + 3'd1;
    end else begin
      desc_ptr_next = desc_ptr_q;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_ptr_q <= '0;
      pass_q     <= '0;
      in_loop_q  <= 1'b0;
      parked_q   <= 1'b0;
    end else begin
      desc_ptr_q <= desc_ptr_next;
      if (abort | flush | leave) begin
        pass_q    <= '0;
        in_loop_q <= 1'b0;
        parked_q  <= 1'b0;
      end else if (loop_exit) begin
        pass_q    <= '0;
        in_loop_q <= 1'b0;
        parked_q  <= ~exit_read;
      end else begin
        if (at_start) begin
          in_loop_q <= 1'b1;
        end
        if (wrap & counted) begin
          pass_q <= pass_q + 8'd1;
        end
        if (park) begin
          parked_q <= 1'b1;
        end
      end
    end
  end

  assign match_loop = ~counted & ((in_loop_q & desc_valid_q) | at_start);
  assign match_end  = end_q;

  // ==========================================================================
  // Read pipeline tags
  // ==========================================================================

  // Reads in flight at a loop exit belong to the body and are dropped.
  logic        kill;
  logic [10:0] mid_addr_q;
  logic        mid_reread_q;
  logic [10:0] p1_addr_q;
  logic        p1_reread_q;

  assign kill = flush | loop_exit;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid_q  <= 1'b0;
      mid_addr_q   <= '0;
      mid_reread_q <= 1'b0;
      p1_valid_q   <= 1'b0;
      p1_addr_q    <= '0;
      p1_reread_q  <= 1'b0;
    end else begin
      mid_valid_q  <= p0_valid_q & ~kill;
      mid_addr_q   <= p0_addr_q;
      mid_reread_q <= reread;
      p1_valid_q   <= mid_valid_q & ~kill;
      p1_addr_q    <= mid_addr_q;
      p1_reread_q  <= mid_reread_q;
    end
  end

  assign data_valid  = p1_valid_q;
  assign data_addr   = p1_addr_q;
  assign data_reread = p1_reread_q;

endmodule
