// ----------------------------------------------------------------------------
// mstg_counter.sv: event counter with registered group carries
// ----------------------------------------------------------------------------
// The count is kept in groups of GROUP bits. A registered flag says that a
// group holds all ones, and a group counts when the enable is high and every
// group below it is full, so that the enable passes through no carry chain
// longer than one group. Written as a plain increment, synthesis kept a
// 32-bit ripple chain behind the enable (20 to 25 levels; the fail log's drop
// count and the fail counts were the top's only setup misses in run 23).
// The count reads as a plain binary counter in every cycle.

module mstg_counter #(
  parameter int WIDTH = 32,
  parameter int GROUP = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             enable,
  output logic [WIDTH-1:0] count
);

  localparam int GROUPS = WIDTH / GROUP;

  // full_q[g]: group g of the count holds all ones
  logic [GROUPS-1:0] full_q;
  logic [GROUPS-1:0] carry;

  assign carry[0] = enable;
  for (genvar g = 1; g < GROUPS; g++) begin : g_carry
    assign carry[g] = carry[g-1] && full_q[g-1];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [GROUP-1:0] value;
    assign value = count[g*GROUP +: GROUP];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count[g*GROUP +: GROUP] <= '0;
        full_q[g]               <= 1'b0;
      end else if (clear) begin
        count[g*GROUP +: GROUP] <= '0;
        full_q[g]               <= 1'b0;
      end else if (carry[g]) begin
        count[g*GROUP +: GROUP] <= value + GROUP'(1);
        full_q[g]               <= value == {{(GROUP - 1){1'b1}}, 1'b0};
      end
    end
  end

`ifndef SYNTHESIS
  // Each flag matches its group after every change of the group; both hold
  // between changes, and reset clears both. Before the first reset the two
  // hold any values (a gate-level bench starts them at random).
  for (genvar g = 0; g < GROUPS; g++) begin : g_check
    a_group_full: assert property (@(posedge clk) disable iff (!rst_n)
      (clear || carry[g]) |=> full_q[g] == (&count[g*GROUP +: GROUP]));
  end
`endif

endmodule
