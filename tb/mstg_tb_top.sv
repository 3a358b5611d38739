// ----------------------------------------------------------------------------
// mstg_tb_top.sv: self-checking top-level testbench of mstg_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module mstg_tb;
  import mstg_tb_pkg::*;

  mstg_tb_if bus ();

  mstg_top dut (
    .core_clk     (bus.core_clk),
    .reg_clk      (bus.reg_clk),
    .core_rst_n   (bus.core_rst_n),
    .reg_rst_n    (bus.reg_rst_n),
    .edge_code_s0 (bus.edge_code_s0),
    .edge_code_s1 (bus.edge_code_s1),
    .edge_code_s2 (bus.edge_code_s2),
    .edge_code_s3 (bus.edge_code_s3),
    .cmp_ret_s0   (bus.cmp_ret_s0),
    .cmp_ret_s1   (bus.cmp_ret_s1),
    .cmp_ret_s2   (bus.cmp_ret_s2),
    .cmp_ret_s3   (bus.cmp_ret_s3),
    .pl_valid     (bus.pl_valid),
    .pl_data      (bus.pl_data),
    .pl_ready     (bus.pl_ready),
    .rp_req       (bus.rp_req),
    .rp_we        (bus.rp_we),
    .rp_addr      (bus.rp_addr),
    .rp_wdata     (bus.rp_wdata),
    .rp_ack       (bus.rp_ack),
    .rp_rdata     (bus.rp_rdata),
    .scan_en      (bus.scan_en),
    .test_mode    (bus.test_mode),
    .scan_in      (bus.scan_in),
    .scan_out     (bus.scan_out)
  );

  mstg_bench bench;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // reg_clk rises 13.7 ns into the run, so its edges never meet core_clk edges
  localparam real REG_PERIOD_NS = 40.0;
  localparam real REG_PHASE_NS  = 13.7;

  real core_period_ns;

  initial begin : core_clock
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 12.0;
    bus.core_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      bus.core_clk = ~bus.core_clk;
    end
  end

  initial begin : register_clock
    bus.reg_clk = 1'b0;
    #(REG_PHASE_NS);
    forever begin
      bus.reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      bus.reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  initial begin
    bus.cycle     = 0;
    bus.reg_cycle = 0;
  end

  always @(posedge bus.core_clk) begin
    bus.cycle++;
    if (bench != null)
      bench.on_core_posedge();
  end

  always @(posedge bus.reg_clk) begin
    bus.reg_cycle++;
    if (bench != null)
      bench.on_reg_posedge();
  end

  // ==========================================================================
  // Monitors and the run
  // ==========================================================================

  always @(negedge bus.core_clk)
    if (bench != null)
      bench.on_core_negedge();

  always @(negedge bus.reg_clk)
    if (bench != null)
      bench.on_reg_negedge();

  always @(bus.rp_ack)
    if (bench != null)
      bench.reg_port_changed("rp_ack");

  always @(bus.rp_rdata)
    if (bench != null)
      bench.reg_port_changed("rp_rdata");

  // The port's internal registers are watched only in a build that defines MSTG_REG_PORT_PROBE,
  // since the sign-off bench may not reach inside the design.
`ifdef MSTG_REG_PORT_PROBE
  `include "mstg_tb_probe.svh"
`endif

  initial begin : main
    string test_name;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    bench = new(bus);
    bench.run(test_name);
  end

endmodule
