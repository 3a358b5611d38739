// ----------------------------------------------------------------------------
// mstg_site_column.sv: one channel column of the site edge pipeline
// ----------------------------------------------------------------------------

module mstg_site_column (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        site_enabled,

  // S2 vector
  input  logic [2:0]  code,
  input  logic [47:0] edges,

  // S3 time base
  input  logic        time_valid,
  input  logic [6:0]  time_fine,

  // deskew access
  input  logic        deskew_select,
  input  logic        deskew_write,
  input  logic [2:0]  deskew_edge,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,

  // comparator
  input  logic [3:0]  cmp_latency,
  input  logic [1:0]  cmp_ret,

  output logic [23:0] edge_code,
  output logic        overrun,
  output logic        fail
);

  localparam logic [2:0] CODE_D0 = 3'd0;
  localparam logic [2:0] CODE_D1 = 3'd1;
  localparam logic [2:0] CODE_L  = 3'd2;
  localparam logic [2:0] CODE_H  = 3'd3;
  localparam logic [2:0] CODE_P  = 3'd5;
  localparam logic [2:0] CODE_Z  = 3'd6;
  localparam logic [2:0] CODE_V  = 3'd7;

  localparam int EDGE_A = 0;
  localparam int EDGE_B = 1;
  localparam int EDGE_C = 2;

  // ==========================================================================
  // Deskew registers
  // ==========================================================================

  logic        write_enable;
  logic        deskew_enable;
  logic        deskew_clk;
  logic [15:0] deskew [3];

  assign write_enable  = deskew_select && deskew_write;
  assign deskew_enable = write_enable || !rst_n;

  mstg_clock_gate u_deskew_gate (
    .clk         (core_clk),
    .enable      (deskew_enable),
    .test_enable (scan_en),
    .gated_clk   (deskew_clk)
  );

  always_ff @(posedge deskew_clk) begin
    for (int e = 0; e < 3; e++) begin
      if (!rst_n) begin
        deskew[e] <= '0;
      end else if (write_enable && deskew_edge[e]) begin
        deskew[e] <= write_data;
      end
    end
  end

  always_comb begin
    read_data = '0;
    for (int e = 0; e < 3; e++) begin
      if (deskew_select && deskew_edge[e]) begin
        read_data = read_data | deskew[e];
      end
    end
  end

  // ==========================================================================
  // S3 offset
  // ==========================================================================

  logic [2:0]  offset_code;
  logic [15:0] offset [3];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      offset_code <= '0;
      for (int e = 0; e < 3; e++) begin
        offset[e] <= '0;
      end
    end else begin
      offset_code <= code;
      for (int e = 0; e < 3; e++) begin
        offset[e] <= edges[16*e +: 16] + deskew[e];
      end
    end
  end

  // ==========================================================================
  // S4 edge time and slot
  // ==========================================================================

  logic [2:0]  edge_enable;
  logic [7:0]  fine_sum [3];
  logic [2:0]  own_slot;
  logic [2:0]  next_slot;

  logic [2:0]  own_fire;
  logic [2:0]  carry_fire;
  logic [2:0]  dropped;
  logic [6:0]  fine [3];
  logic [3:0]  expect_entry;

  // edges by code
  always_comb begin
    edge_enable = 3'b000;
    if (time_valid) begin
      case (offset_code)
        CODE_D0:                        edge_enable[EDGE_B] = 1'b1;
        CODE_D1:                        edge_enable[EDGE_A] = 1'b1;
        CODE_P:                         edge_enable[EDGE_B:EDGE_A] = 2'b11;
        CODE_L, CODE_H, CODE_Z, CODE_V: edge_enable[EDGE_C] = 1'b1;
        default:                        edge_enable = 3'b000;
      endcase
    end
  end

  // Only the fine part of t is formed. t[15:7] - acc[15:7] is offset[15:7] plus the carry
  // out of acc[6:0] + offset[6:0], modulo 512, so the slot compare needs no full sum.
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      fine_sum[e]  = {1'b0, time_fine} + {1'b0, offset[e][6:0]};
      own_slot[e]  = fine_sum[e][7] ? (offset[e][15:7] == 9'd511) : (offset[e][15:7] == 9'd0);
      next_slot[e] = fine_sum[e][7] ? (offset[e][15:7] == 9'd0) : (offset[e][15:7] == 9'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      own_fire     <= '0;
      carry_fire   <= '0;
      dropped      <= '0;
      expect_entry <= '0;
      for (int e = 0; e < 3; e++) begin
        fine[e] <= '0;
      end
    end else begin
      own_fire     <= edge_enable & own_slot;
      carry_fire   <= edge_enable & next_slot;
      dropped      <= edge_enable & ~own_slot & ~next_slot;
      expect_entry <= {edge_enable[EDGE_C] && next_slot[EDGE_C], offset_code};
      for (int e = 0; e < 3; e++) begin
        fine[e] <= fine_sum[e][6:0];
      end
    end
  end

  // ==========================================================================
  // S5 carry merge and edge code
  // ==========================================================================

  logic [7:0] carry [3];
  logic [7:0] own_code [3];
  logic [7:0] merged_code [3];
  logic [2:0] collision;

  // A carried edge wins over an own edge of the same kind.
  always_comb begin
    for (int e = 0; e < 3; e++) begin
      own_code[e]    = own_fire[e] ? {1'b1, fine[e]} : 8'h00;
      merged_code[e] = carry[e][7] ? carry[e] : own_code[e];
      collision[e]   = carry[e][7] && own_fire[e];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      edge_code <= '0;
      overrun   <= 1'b0;
      for (int e = 0; e < 3; e++) begin
        carry[e] <= '0;
      end
    end else begin
      overrun <= (|dropped) || (|collision);
      for (int e = 0; e < 3; e++) begin
        carry[e]            <= carry_fire[e] ? {1'b1, fine[e]} : 8'h00;
        edge_code[8*e +: 8] <= site_enabled ? merged_code[e] : 8'h00;
      end
    end
  end

  // ==========================================================================
  // Expect delay line
  // ==========================================================================

  // For a vector at bcast in cycle 0 the entry passes three fixed stages and reaches
  // tap k in cycle 8 + k, so tap L - 1 is compared in cycle 7 + L.
  logic [3:0] expect_fixed [3];
  logic [3:0] expect_tap [16];
  logic [3:0] expect_compared;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        expect_fixed[i] <= '0;
      end
      for (int i = 0; i < 16; i++) begin
        expect_tap[i] <= '0;
      end
    end else begin
      expect_fixed[0] <= expect_entry;
      for (int i = 1; i < 3; i++) begin
        expect_fixed[i] <= expect_fixed[i-1];
      end
      expect_tap[0] <= expect_fixed[2];
      for (int i = 1; i < 16; i++) begin
        expect_tap[i] <= expect_tap[i-1];
      end
    end
  end

  assign expect_compared = expect_tap[cmp_latency];

  // ==========================================================================
  // M1 returns and M2 compare
  // ==========================================================================

  logic [1:0] return_current;
  logic [1:0] return_previous;
  logic [1:0] strobe_return;
  logic       mismatch;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      return_current  <= '0;
      return_previous <= '0;
    end else begin
      return_current  <= cmp_ret;
      return_previous <= return_current;
    end
  end

  // An own-slot strobe was answered one cycle before a carried one.
  assign strobe_return = expect_compared[3] ? return_current : return_previous;

  // returns are {low, high}
  always_comb begin
    case (expect_compared[2:0])
      CODE_L:  mismatch = strobe_return != 2'b10;
      CODE_H:  mismatch = strobe_return != 2'b01;
      CODE_Z:  mismatch = strobe_return != 2'b00;
      CODE_V:  mismatch = strobe_return[1] == strobe_return[0];
      default: mismatch = 1'b0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else begin
      fail <= mismatch;
    end
  end

endmodule
