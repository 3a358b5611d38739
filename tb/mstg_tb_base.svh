// ----------------------------------------------------------------------------
// mstg_tb_base.svh: reporting, clock helpers and watchdog
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Reporting
  // ==========================================================================

  localparam int PRINTED_FAILURES = 60;

  string  current_test;
  string  current_step = "setup";
  int     failures = 0;
  int     printed_failures = 0;

  function void fail(string message);
    failures++;
    if (printed_failures < PRINTED_FAILURES) begin
      printed_failures++;
      $display("BENCH FAIL %s [%s] cycle %0d: %s", current_test, current_step, bus.cycle, message);
    end else if (printed_failures == PRINTED_FAILURES) begin
      printed_failures++;
      $display("BENCH FAIL %s: further failures are counted but not printed", current_test);
    end
  endfunction

  function void note(string message);
    $display("note %s [%s] cycle %0d: %s", current_test, current_step, bus.cycle, message);
  endfunction

  function void check_value(string what, longint unsigned seen, longint unsigned expected,
                            string section);
    if (seen != expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h (%s)", what, expected, seen, section));
  endfunction

  function void step(string name);
    current_step = name;
  endfunction

  task finish_bench();
    $display("FIGURE cycles %0d", bus.cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", current_test, failures);
    $finish;
  endtask

  // ==========================================================================
  // Clock helpers
  // ==========================================================================

  localparam real REG_PERIOD_NS = 40.0;

  real core_period_ns = 12.0;

  // Waits about count core cycles and returns just after a rising edge. One delay
  // replaces an edge wait per cycle, which keeps the simulator's scheduler idle.
  task core_cycles(int count);
    if (count > 1)
      #(real'(count - 1) * core_period_ns);
    @(posedge bus.core_clk);
  endtask

  task reg_cycles(int count);
    repeat (count) @(posedge bus.reg_clk);
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint watchdog_cycles = 400_000;

  function void watchdog();
    if (bus.cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d core cycles", watchdog_cycles));
      $display("FIGURE cycles %0d", bus.cycle);
      $display("BENCH FAIL %s: %0d checks failed", current_test, failures);
      $finish;
    end
  endfunction
