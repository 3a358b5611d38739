// ----------------------------------------------------------------------------
// mstg_tb_resets.svh: reset scenarios, alone, together and swept
// ----------------------------------------------------------------------------

  localparam int CORE_RESET_CYCLES = 8;
  localparam int REG_RESET_CYCLES  = 4;

  realtime core_assert_time = 0.0;

  // ==========================================================================
  // Reset drivers
  // ==========================================================================

  function void core_reset_assert();
    bus.core_rst_n              = 1'b0;
    core_assert_time            = $realtime;
    reg_edges_after_core_assert = 0;
    link_queue.delete();
    link_pending = 0;
    model_core_reset();
  endfunction

  function void core_reset_release();
    bus.core_rst_n = 1'b1;
  endfunction

  // The length is counted in time from the assertion rather than in core_clk edges, so that a
  // reset asserted between edges still lasts the minimum.
  task core_reset_hold();
    #(core_assert_time + real'(CORE_RESET_CYCLES) * core_period_ns - $realtime);
    core_reset_release();
  endtask

  function void reg_reset_assert();
    bus.reg_rst_n = 1'b0;
    reg_reset_epoch++;
    bus.rp_req = 1'b0;
  endfunction

  // Asserted and released just after rising edges of core_clk, cycles apart
  task core_reset_pulse(int cycles = CORE_RESET_CYCLES);
    @(posedge bus.core_clk);
    #1;
    core_reset_assert();
    repeat (cycles) @(posedge bus.core_clk);
    #1;
    core_reset_release();
  endtask

  task reg_reset_pulse(int cycles = REG_RESET_CYCLES);
    @(posedge bus.reg_clk);
    #1;
    reg_reset_assert();
    repeat (cycles) @(posedge bus.reg_clk);
    #1;
    bus.reg_rst_n = 1'b1;
  endtask

  // Waits for a rising edge of reg_clk that the next rising edge of core_clk follows by
  // from_ns to to_ns, or for limit edges
  task reg_edge_before_core_edge(real from_ns, real to_ns, int limit = 12);
    real lead;
    for (int i = 0; i < limit; i++) begin
      @(posedge bus.reg_clk);
      lead = core_period_ns - ($realtime - core_edge_time);
      if (lead >= from_ns && lead < to_ns)
        return;
    end
  endtask

  // ==========================================================================
  // Reset values
  // ==========================================================================

  task check_reset_values(string when, bit full = 1);
    reg_expect(REG_ID, ID_VALUE, $sformatf("ID %s", when), "interface specification 5");
    reg_expect(REG_CONFIG, 32'h1F, $sformatf("CONFIG %s", when), "interface specification 5, 6.1");
    reg_expect(REG_STATUS, 32'h0, $sformatf("STATUS %s", when), "interface specification 5, 6.1");
    if (!full)
      return;
    reg_expect(REG_MATCH_TIMEOUT, 0, $sformatf("MATCH_TIMEOUT %s", when), "interface specification 5, 6.1");
    reg_expect(REG_FAIL_LIMIT, 0, $sformatf("FAIL_LIMIT %s", when), "interface specification 5, 6.1");
    reg_expect(REG_BUFFER_LEVEL, 0, $sformatf("BUFFER_LEVEL %s", when), "interface specification 5, 6.1");
    reg_expect(REG_ISSUED, 0, $sformatf("ISSUED %s", when), "interface specification 5, 6.1");
    for (int s = 0; s < SITES; s++)
      reg_expect(REG_FAIL_COUNT + 16'(s), 0, $sformatf("FAIL_COUNT site %0d %s", s, when), "interface specification 6.1");
    reg_expect(REG_LOG_LEVEL, 0, $sformatf("LOG_LEVEL %s", when), "interface specification 5, 6.1");
    reg_expect(REG_LOG_DROPPED, 0, $sformatf("LOG_DROPPED %s", when), "interface specification 5, 6.1");
    reg_expect(REG_TSET + 16'd0, 0, $sformatf("TSET_LOW 0 %s", when), "interface specification 6.1");
    reg_expect(REG_TSET + 16'd7, 0, $sformatf("TSET_HIGH 3 %s", when), "interface specification 6.1");
    for (int s = 0; s < SITES; s++) begin
      reg_expect(site_cfg_address(s, 3 * s + 1), 0, $sformatf("site %0d DESKEW %s", s, when), "interface specification 4, 6.1");
      reg_expect(site_cfg_address(s, CFG_CMP_LATENCY), 0, $sformatf("site %0d CMP_LATENCY %s", s, when),
                 "interface specification 4, 6.1");
    end
  endtask

  // Registers the host set before a register reset, which must keep them
  task check_core_registers(string when);
    for (int r = 3; r <= 5; r++)
      reg_expect(16'(r), expected_register(16'(r)), $sformatf("register 0x%0h %s", r, when), "interface specification 6.2");
    for (int t = 0; t < 8; t++)
      reg_expect(REG_TSET + 16'(t), expected_register(REG_TSET + 16'(t)), $sformatf("TSET word %0d %s", t, when),
                 "interface specification 6.2");
    for (int s = 0; s < SITES; s++)
      reg_expect(site_cfg_address(s, CFG_CMP_LATENCY), expected_register(site_cfg_address(s, CFG_CMP_LATENCY)),
                 $sformatf("site %0d CMP_LATENCY %s", s, when), "interface specification 6.2");
  endtask

  // A short playback after a reset shows that the design works from its reset state
  task playback_after_reset(string when);
    program_default_sets();
    add_plain(6);
    add_compare_block(16, 4, 4'hF);
    void'(add_match_loop(2, 1));
    void'(add_halt());
    run_playback($sformatf("playback %s", when));
  endtask

  // ==========================================================================
  // Random start state
  // ==========================================================================

  task randomize_state(int play_cycles);
    int first;
    configure(4'(rng.range(1, 15)), rng.chance(80));
    write_timeout(rng.chance(50) ? 0 : rng.range(60, 200));
    reg_write(REG_FAIL_LIMIT, rng.chance(60) ? 0 : rng.range(2, 12));
    for (int t = 0; t < 4; t++)
      tset_program(t, make_tset(128, rng.range(0, 100), rng.range(0, 127), 90));
    stream.tset_settle(bus.cycle + 1000);
    for (int i = 0; i < 4; i++)
      site_write(rng.range(0, 3), 3 * rng.range(4, 9) + rng.range(0, 1), 16'(rng.range(0, 60)));
    set_latencies(rng.range(1, 16), rng.range(1, 16), rng.range(1, 16), rng.range(1, 16));
    add_plain(4);
    add_compare_block(60, 5, 4'hF);
    first = add_match_loop(rng.range(1, 5), rng.range(0, 3));
    set_ready_all(first, rng.range(0, 20));
    add_compare_block(300, 5, 4'hF);
    void'(add_halt());
    core_cycles(40);
    clear_statistics();
    control(CONTROL_START);
    core_cycles(play_cycles);
  endtask

  // ==========================================================================
  // Core reset in a sustained fail stream
  // ==========================================================================

  localparam int STREAM_FAILS  = 400;
  localparam int STREAM_WINDOW = 10;

  // Fails the model took at one site with own-slot returns from first to last
  function int fails_between(int site, longint first, longint last);
    int count;
    count = 0;
    foreach (stream.fail_events[i])
      if (stream.fail_events[i].site == site && stream.fail_events[i].cycle >= first
          && stream.fail_events[i].cycle <= last)
        count++;
    return count;
  endfunction

  task core_reset_in_fail_stream();
    logic [31:0] count;
    step("core reset while every site fails on every vector");
    add_plain(4);
    for (int n = 0; n < STREAM_FAILS; n++)
      plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'hF, random_channels());
    void'(add_halt());
    link_wait_idle(8, 20_000, 1);
    clear_statistics();
    control(CONTROL_START);
    core_cycles(100);
    reg_read(REG_FAIL_COUNT + 16'(SITES - 1), count);
    if (count == 0)
      fail("bench: no fail counted before the core reset");
    core_cycles(1);

    // The reset falls just after the next edge, where the result capture holds the returns of
    // five cycles before it, so every site must have failed on each of the last cycles modelled.
    for (int s = 0; s < SITES; s++)
      if (fails_between(s, bus.cycle - 1 - STREAM_WINDOW, bus.cycle - 2) != STREAM_WINDOW)
        fail($sformatf("bench: site %0d did not fail on each of the %0d cycles before the core reset", s, STREAM_WINDOW));
    core_reset_pulse();

    // results read before anything is started
    for (int s = 0; s < SITES; s++) begin
      reg_expect(REG_FAIL_COUNT + 16'(s), 0, $sformatf("FAIL_COUNT site %0d after a core reset in a fail stream", s),
                 "interface specification 5, 6.1");
      reg_expect(REG_DROPPED + 16'(s), 0, $sformatf("DROPPED site %0d after a core reset in a fail stream", s),
                 "interface specification 5, 6.1");
    end
    reg_expect(REG_LOG_LEVEL, 0, "LOG_LEVEL after a core reset in a fail stream", "interface specification 5, 6.1");
    reg_expect(REG_LOG_DROPPED, 0, "LOG_DROPPED after a core reset in a fail stream", "interface specification 5, 6.1");
    reg_expect(REG_LOG_LOW, 0, "LOG_LOW after a core reset in a fail stream", "interface specification 5.4, 6.1");
    reg_expect(REG_LOG_HIGH, 0, "LOG_HIGH after a core reset in a fail stream", "interface specification 5.4, 6.1");
    check_reset_values("after a core reset in a fail stream", 0);
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  task test_core_reset();
    logic [31:0]    data;
    access_result_t result;
    int             first;
    int             earliest_edge;
    int             answer_edge;
    string          ack_edges;
    step("setup");
    program_default_sets();
    set_latencies(5, 16, 1, 9);
    configure(4'hF, 1);

    step("core reset in mid-traffic, write outstanding");
    add_plain(4);
    add_compare_block(200, 5, 4'hF);
    first = add_match_loop(3, 1);
    set_ready_all(first, 10);
    add_compare_block(800, 5, 4'hF);
    void'(add_halt());
    core_cycles(60);
    clear_statistics();
    control(CONTROL_START);
    core_cycles(200);
    if (stream.records.size() == 0 || link_queue.size() == 0)
      fail("bench: no log records or link traffic before the core reset");
    fork
      reg_access(1'b1, REG_MATCH_TIMEOUT, 32'h0012_3456, data, result);
      begin
        @(posedge bus.rp_req);
        core_cycles(3);
        #1;
        if (bus.rp_ack)
          fail("bench: the access was acknowledged before the reset could meet it");
        core_reset_assert();

        // the host keeps the link valid with a new pattern through the reset
        add_plain(5);
        add_compare_block(20, 4, 4'hF);
        void'(add_halt());
        core_reset_hold();
      end
    join
    if (ack_rise_time < core_assert_time)
      fail("the outstanding write was acknowledged before the core reset ended (interface specification 6.1)");
    reg_expect(REG_MATCH_TIMEOUT, 32'h0012_3456, "MATCH_TIMEOUT written across the core reset", "interface specification 6.1");
    stream.match_timeout = 32'h0012_3456;
    write_timeout(0);
    check_reset_values("after a core reset in mid-traffic", 0);
    reg_expect(REG_LOG_LEVEL, 0, "LOG_LEVEL after the core reset", "interface specification 6.1");
    reg_expect(REG_TSET + 16'd1, 0, "TSET_LOW 0 after the core reset", "interface specification 6.1");
    reg_expect(site_cfg_address(1, CFG_CMP_LATENCY), 0, "site 1 CMP_LATENCY after the core reset", "interface specification 6.1");
    program_default_sets();
    run_playback("vectors sent from the first cycle after the core reset");

    step("register access in the first reg_clk cycle after a core reset");
    core_reset_pulse();
    reg_access(1'b0, REG_ID, '0, data, result);
    check_value("ID read in the first cycle after the core reset", data, ID_VALUE, "interface specification 6.1");
    if (ack_rise_time < core_assert_time)
      fail("bench: acknowledge time not seen");
    reg_expect(REG_CONFIG, 32'h1F, "CONFIG after the core reset", "interface specification 6.1");

    step("register access raised during a core reset");
    fork
      begin
        @(posedge bus.core_clk);
        #1;
        core_reset_assert();
        core_reset_hold();
      end
      begin
        @(negedge bus.core_rst_n);
        reg_access(1'b1, REG_FAIL_LIMIT, 32'h0000_0007, data, result);
      end
    join
    if (ack_rise_time < core_assert_time + real'(CORE_RESET_CYCLES) * core_period_ns)
      fail("an access raised during the core reset was acknowledged before the reset ended (interface specification 6.1)");
    reg_expect(REG_FAIL_LIMIT, 32'h7, "FAIL_LIMIT written during the core reset", "interface specification 6.1");
    stream.fail_limit = 7;
    reg_write(REG_FAIL_LIMIT, 0);

    step("acknowledge release after a core reset, three phases of core_clk");
    earliest_edge = 1000;
    ack_edges     = "";
    for (int phase = 0; phase < 3; phase++) begin
      fork
        begin
          @(posedge bus.core_clk);
          #1;
          core_reset_assert();

          // The port raises its request level on the second edge after rp_req, so the core
          // takes the held read as soon as its reset ends. With a core_clk edge close behind a
          // release just after a reg_clk edge, the core answers before the second reg_clk edge,
          // and only the reset synchronizer's hold keeps the acknowledge out.
          @(posedge bus.rp_req);
          reg_cycles(2);
          reg_edge_before_core_edge(phase * core_period_ns / 3.0, (phase + 1) * core_period_ns / 3.0);
          #0.1;
          core_reset_release();
        end
        begin
          @(negedge bus.core_rst_n);
          reg_access(1'b0, REG_ID, '0, data, result);
        end
      join
      check_value($sformatf("ID read held over a core reset, phase %0d", phase), data, ID_VALUE,
                  "interface specification 6.1");
      if (ack_rise_edge < earliest_edge)
        earliest_edge = ack_rise_edge;
      ack_edges = {ack_edges, $sformatf(" %0d", ack_rise_edge)};
    end
    note($sformatf("held reads acknowledged on reg_clk edges%s after the core reset's release", ack_edges));

    // The core answers a held read on its eighth rising edge after the release (reset and
    // request synchronizers, IDLE, SELECT, LOOKUP, EXECUTE), which the earliest phase puts 7 to
    // 7 1/3 core cycles after it. rp_ack rises two reg_clk edges after the edge that samples the
    // answer.
    answer_edge = int'($ceil((7.0 + 1.0 / 3.0) * core_period_ns / REG_PERIOD_NS));
    if (earliest_edge > answer_edge + 2)
      fail($sformatf("held reads acknowledged on reg_clk edge %0d after the core reset's release at the earliest, expected edge %0d: the acknowledge was held past its synchronizer's two edges (interface specification 6)",
                     earliest_edge, answer_edge + 2));

    step("minimum-length core reset from a random state");
    randomize_state(150);
    core_reset_pulse();
    check_reset_values("after a minimum-length core reset");
    playback_after_reset("after a minimum-length core reset");

    core_reset_in_fail_stream();

    test_core_reset_port();
  endtask

  // ==========================================================================
  // Register reset alone
  // ==========================================================================

  task test_reg_reset();
    logic [31:0]    data;
    logic [31:0]    again;
    logic [31:0]    old_value;
    logic [31:0]    new_value;
    access_result_t result;
    int             first;
    step("setup");
    program_default_sets();
    set_latencies(16, 2, 11, 1);
    tset_program(7, make_tset(128, 1, 2, 3));
    stream.tset_settle(bus.cycle + 1000);
    write_timeout(0);

    step("register reset in mid-traffic, write outstanding");
    add_plain(4);
    add_compare_block(150, 5, 4'hF);
    first = add_match_loop(2, 2);
    set_ready_all(first, 30);
    add_compare_block(1300, 16, 4'hF);
    void'(add_halt());
    core_cycles(60);
    clear_statistics();
    control(CONTROL_START);
    core_cycles(120);
    if (link_queue.size() == 0)
      fail("bench: no link traffic at the register reset");
    reg_write(REG_TSET + 16'(2 * 7), {16'd9, 16'd128});
    old_value = {16'd3, 16'd2};
    new_value = {16'd99, 16'd77};
    fork
      reg_access(1'b1, REG_TSET + 16'(2 * 7 + 1), new_value, data, result);
      begin
        @(posedge bus.rp_req);
        reg_cycles(2);
        #2;
        reg_reset_assert();
        repeat (REG_RESET_CYCLES) @(posedge bus.reg_clk);
        #1;
        bus.reg_rst_n = 1'b1;
        reg_access(1'b0, REG_TSET + 16'(2 * 7 + 1), '0, data, result, 1);
      end
    join
    reg_read(REG_TSET + 16'(2 * 7 + 1), again);
    if (data != old_value && data != new_value)
      fail($sformatf("dropped TSET_HIGH write: read 0x%08h, expected the old 0x%08h or the new 0x%08h (interface specification 6.2)",
                     data, old_value, new_value));
    if (again != data)
      fail($sformatf("dropped write changed after the first access: 0x%08h then 0x%08h (interface specification 6.2)", data, again));
    stream.pend_valid[7] = 0;
    if (data == new_value)
      stream.tsets[7] = make_tset(128, 9, 77, 99);
    else
      stream.tsets[7] = make_tset(128, 1, 2, 3);
    tset_program(7, make_tset(128, 4, 5, 6));
    reg_expect(REG_TSET + 16'(2 * 7 + 1), {16'd6, 16'd5}, "TSET_HIGH 7 rewritten after the register reset",
               "interface specification 6.2");
    wait_playback();
    check_playback();
    check_core_registers("after a register reset");

    step("register reset alone, access in its first cycle");
    reg_reset_pulse();
    reg_access(1'b0, REG_ID, '0, data, result, 1);
    check_value("ID read in the first cycle after the register reset", data, ID_VALUE, "interface specification 6.2");

    step("minimum-length register reset from a random state");
    randomize_state(120);
    reg_reset_pulse();
    reg_access(1'b0, REG_CONFIG, '0, data, result, 1);
    check_value("CONFIG after a register reset", data, expected_register(REG_CONFIG), "interface specification 6.2");
    check_core_registers("after a minimum-length register reset");
    wait_playback();
    check_playback();
  endtask

  // ==========================================================================
  // Minimum-length resets swept over one register access
  // ==========================================================================

  task sweep_core_reset(int offset);
    logic [31:0]    data;
    logic [31:0]    value;
    access_result_t result;
    bit             acked_first;
    value = 32'(rng.range(1, 24'hFFFFFF));
    fork
      reg_access(1'b1, REG_MATCH_TIMEOUT, value, data, result);
      begin
        @(posedge bus.rp_req);
        repeat (offset) @(posedge bus.core_clk);
        #1;
        acked_first = bus.rp_ack === 1'b1 || !bus.rp_req;
        core_reset_assert();
        core_reset_hold();
      end
    join
    if (result != ACCESS_DONE)
      fail($sformatf("core reset %0d cycles into a write: the access did not complete (interface specification 6.1)", offset));
    // an acknowledge that the port sampled before the reset is for a write the reset then cleared
    acked_first = ack_rise_time < core_assert_time || ack_carried;
    if (ack_rise_time >= core_assert_time && ack_rise_time < core_assert_time + CORE_RESET_CYCLES * core_period_ns)
      note($sformatf("core reset from %0.1f ns to %0.1f ns, rp_ack rose at %0.1f ns", core_assert_time,
                     core_assert_time + CORE_RESET_CYCLES * core_period_ns, ack_rise_time));
    reg_read(REG_MATCH_TIMEOUT, data);
    if (acked_first && data != 0)
      fail($sformatf("core reset %0d cycles into a write acknowledged before it: MATCH_TIMEOUT 0x%0h, expected the reset value 0 (interface specification 6.1)",
                     offset, data));
    if (!acked_first && data != value)
      fail($sformatf("core reset %0d cycles into an outstanding write: MATCH_TIMEOUT 0x%0h, expected the written 0x%0h (interface specification 6.1)",
                     offset, data, value));
    stream.match_timeout = data;
    reg_expect(REG_CONFIG, 32'h1F, $sformatf("CONFIG after a core reset %0d cycles into a write", offset),
               "interface specification 6.1");
  endtask

  task sweep_reg_reset(int offset);
    logic [31:0]    data;
    logic [31:0]    again;
    logic [31:0]    old_value;
    logic [31:0]    value;
    access_result_t result;
    old_value = stream.match_timeout;
    value     = 32'(rng.range(1, 24'hFFFFFF));
    fork
      reg_access(1'b1, REG_MATCH_TIMEOUT, value, data, result);
      begin
        @(posedge bus.rp_req);
        repeat (offset) @(posedge bus.reg_clk);
        #2;
        reg_reset_assert();
        repeat (REG_RESET_CYCLES) @(posedge bus.reg_clk);
        #1;
        bus.reg_rst_n = 1'b1;
        reg_access(1'b0, REG_MATCH_TIMEOUT, '0, data, result, 1);
      end
    join
    reg_read(REG_MATCH_TIMEOUT, again);
    if (data != old_value && data != value)
      fail($sformatf("register reset %0d cycles into a write: MATCH_TIMEOUT 0x%0h, expected the old 0x%0h or the new 0x%0h (interface specification 6.2)",
                     offset, data, old_value, value));
    if (again != data)
      fail($sformatf("register reset %0d cycles into a write: MATCH_TIMEOUT read 0x%0h, then 0x%0h (interface specification 6.2)",
                     offset, data, again));
    stream.match_timeout = again;
  endtask

  task sweep_both_resets(int offset);
    logic [31:0]    data;
    logic [31:0]    value;
    access_result_t result;
    value = 32'(rng.range(1, 24'hFFFFFF));
    fork
      reg_access(1'b1, REG_MATCH_TIMEOUT, value, data, result);
      begin
        @(posedge bus.rp_req);
        repeat (offset) @(posedge bus.reg_clk);
        #2;
        reg_reset_assert();
        core_reset_assert();
        fork
          core_reset_hold();
          begin
            repeat (REG_RESET_CYCLES) @(posedge bus.reg_clk);
            #1;
            bus.reg_rst_n = 1'b1;
          end
        join
        reg_access(1'b0, REG_MATCH_TIMEOUT, '0, data, result, 1);
      end
    join
    if (data != 0 && data != value)
      fail($sformatf("both resets %0d cycles into a write: MATCH_TIMEOUT 0x%0h, expected 0 or 0x%0h (interface specification 6.1, 6.2)",
                     offset, data, value));
    stream.match_timeout = data;
    reg_expect(REG_CONFIG, 32'h1F, $sformatf("CONFIG after both resets %0d cycles into a write", offset),
               "interface specification 6.1");
  endtask

  task test_reset_sweep();
    longint start;
    int     core_length;
    int     reg_length;
    logic [31:0] data;
    step("setup");

    step("minimum-length core reset alone from a random state");
    randomize_state(100);
    core_reset_pulse();
    check_reset_values("after a core reset from a random state");
    playback_after_reset("after a core reset from a random state");

    step("minimum-length register reset alone from a random state");
    randomize_state(100);
    reg_reset_pulse();
    check_core_registers("after a register reset from a random state");
    wait_playback();
    check_playback();

    step("minimum-length resets together from a random state");
    randomize_state(100);
    fork
      core_reset_pulse();
      begin
        #(real'(rng.range(0, 30)));
        reg_reset_pulse();
      end
    join
    check_reset_values("after both resets from a random state");
    playback_after_reset("after both resets from a random state");

    // length of one write, from the request to the acknowledge falling
    start = bus.cycle;
    reg_write(REG_MATCH_TIMEOUT, 32'h55);
    core_length = int'(bus.cycle - start) + 2;
    reg_length  = int'((real'(core_length) * core_period_ns) / REG_PERIOD_NS) + 2;
    note($sformatf("one write takes about %0d core cycles, %0d register cycles", core_length, reg_length));

    for (int offset = 0; offset <= core_length; offset++) begin
      step($sformatf("core reset %0d core cycles into a register write", offset));
      sweep_core_reset(offset);
    end

    for (int offset = 0; offset <= reg_length; offset++) begin
      step($sformatf("register reset %0d register cycles into a register write", offset));
      sweep_reg_reset(offset);
    end

    for (int offset = 0; offset <= reg_length; offset++) begin
      step($sformatf("both resets %0d register cycles into a register write", offset));
      sweep_both_resets(offset);
    end

    step("after the sweeps");
    write_timeout(0);
    check_reset_values("after the sweeps", 0);
    playback_after_reset("after the sweeps");
  endtask
