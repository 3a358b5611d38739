// ----------------------------------------------------------------------------
// mstg_tb_pkg.sv: testbench class of mstg_top
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package mstg_tb_pkg;
  import mstg_model_pkg::*;

  // The bench lives in one class, so that Verilator compiles each task once
  // instead of inlining it at every call.
  class mstg_bench;

    virtual mstg_tb_if bus;

    function new(virtual mstg_tb_if bus);
      this.bus = bus;
    endfunction

    `include "mstg_tb_base.svh"
    `include "mstg_tb_host.svh"
    `include "mstg_tb_monitor.svh"
    `include "mstg_tb_checks.svh"
    `include "mstg_tb_tests.svh"
    `include "mstg_tb_resets.svh"
    `include "mstg_tb_registers.svh"
    `include "mstg_tb_control.svh"

    // ========================================================================
    // Run selection
    // ========================================================================

    task run(string test_name);
      current_test = test_name;
      bench_init();
      case (test_name)
        "workload":            test_workload();
        "loops":               test_loops();
        "tags":                test_tags();
        "edges":               test_edges();
        "compare":             test_compare();
        "locate":              test_locate();
        "tsets":               test_tsets();
        "core_reset":          test_core_reset();
        "reg_reset":           test_reg_reset();
        "reset_sweep":         test_reset_sweep();
        "registers":           test_registers();
        "random":              test_random();
        "long":                test_long();
        "log_poll":            test_log_poll();
        "start_after_done":    test_start_after_done();
        "abort_at_halt":       test_abort_at_halt();
        "start_while_running": test_start_while_running();
        "core_reset_port":     test_core_reset_port();
        "log_clear_pair":      test_log_clear_pair();
        "log_read_take":       test_log_read_take();
        default:               fail($sformatf("unknown test '%s'", test_name));
      endcase
      finish_bench();
    endtask

  endclass

endpackage
