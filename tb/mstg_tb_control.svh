// ----------------------------------------------------------------------------
// mstg_tb_control.svh: START, ABORT, log polling and port reset rules
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Log polled as LOG_LOW then LOG_HIGH while the merge writes it
  // ==========================================================================

  // Fails are sparse, so that the log is often empty when the host reads LOG_LOW and a record
  // arrives before its LOG_HIGH read. No vector of count 0 fails, so a low word of 0 means empty.
  task test_log_poll();
    logic [31:0] low;
    logic [31:0] high;
    int          empty_polls;
    int          after_empty;
    int          idle_polls;
    bit          last_empty;
    step("setup");
    program_default_sets();
    set_latencies(2, 7, 12, 16);
    configure(4'hF, 1);
    control(CONTROL_CLEAR_LOG);

    step("pattern");
    add_plain(4);
    for (int n = 0; n < 48; n++) begin
      add_plain(rng.range(40, 160));
      plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'b0001 << (n % SITES), random_channels());
    end
    add_plain(4);
    void'(add_halt());

    step("LOG_LOW then LOG_HIGH polled during playback");
    link_wait_idle(8, 20_000, 1);
    clear_statistics();
    log_seen.delete();
    control(CONTROL_START);
    empty_polls = 0;
    after_empty = 0;
    idle_polls  = 0;
    last_empty  = 0;
    while (!(stream.done && stream.mode == MODE_STOPPED) || idle_polls < 3) begin
      reg_read(REG_LOG_LOW, low);
      reg_read(REG_LOG_HIGH, high);
      if (low == 0 && high == 0) begin
        empty_polls++;
        last_empty = 1;
        if (stream.done)
          idle_polls++;
      end else begin
        if (last_empty)
          after_empty++;
        if (low == 0)
          fail($sformatf("poll returned LOG_LOW 0 and LOG_HIGH 0x%08h: half a record (interface specification 5.4)", high));
        log_seen.push_back({high, low});
        last_empty = 0;
        idle_polls = 0;
      end
    end
    compare_records(log_seen, stream.records);
    reg_expect(REG_LOG_LEVEL, 0, "LOG_LEVEL after polling", "interface specification 5.4");
    note($sformatf("%0d records polled, %0d polls found the log empty, %0d records came on the poll after an empty one",
                   log_seen.size(), empty_polls, after_empty));
    if (after_empty == 0)
      fail("bench: no record arrived just after an empty poll");
    stream.records.delete();
    check_playback(0);
  endtask

  // ==========================================================================
  // START written as soon as STATUS shows DONE
  // ==========================================================================

  // With a compare latency of 16 the last fails of a pattern are still on their way to the log
  // when the host sees DONE and writes START. The last four vectors fail at every site, and the
  // merge takes their records one a cycle, so that the last ones reach the formatter well after
  // the drain count has run out. The restored counts must be those of the pattern that failed,
  // and the second pattern behind it must play from count 0.
  task test_start_after_done();
    logic [31:0] status;
    logic [31:0] level;
    int          plain;
    int          polls;
    int          in_flight;
    int          miscounted;
    step("setup");
    program_default_sets();
    set_latencies(16, 16, 16, 16);
    configure(4'hF, 1);
    control(CONTROL_CLEAR_LOG);
    in_flight = 0;

    for (int round = 0; round < 24; round++) begin
      plain = 20 + 11 * round + rng.range(0, 10);
      step($sformatf("round %0d, fails at counts %0d to %0d", round, plain, plain + 4));
      add_plain(plain);
      plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'b0001, random_channels());
      for (int n = 0; n < 3; n++)
        plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'hF, random_channels());
      plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0, OP_HALT), 4'hF, random_channels());
      add_plain(30);
      void'(add_halt());
      link_wait_idle();
      clear_statistics();
      control(CONTROL_START);

      polls = 0;
      do begin
        reg_read(REG_STATUS, status);
        polls++;
      end while (!status[STATUS_DONE] && polls < 100);
      if (!status[STATUS_DONE])
        fail("STATUS DONE not set after the first pattern's HALT (interface specification 5.1)");
      control(CONTROL_START);

      // the merge takes the seventeen records one a cycle after the last compare
      if (stream.last_fail_cycle + 17 >= start_request_cycle)
        in_flight++;
      reg_read(REG_STATUS, status);
      if (!stream.done && (!status[STATUS_RUNNING] || status[STATUS_DONE]))
        fail($sformatf("STATUS 0x%03h just after START, expected RUNNING 1 and DONE 0 (interface specification 5.1, 5.2)",
                       status[9:0]));

      wait_playback();
      check_playback(0);
      reg_read(REG_LOG_LEVEL, level);
      log_seen.delete();
      read_log(int'(level));
      miscounted = 0;
      foreach (log_seen[i])
        if (log_seen[i][31:0] < 32'(plain) || log_seen[i][31:0] > 32'(plain + 4)) begin
          miscounted++;
          fail($sformatf("log record %0d: 0x%016h has count 0x%08h, expected %0d to %0d: a fail of the previous pattern was restored against the next one's ISSUED (specification 5.6)",
                         i, log_seen[i], log_seen[i][31:0], plain, plain + 4));
        end
      if (miscounted == 0)
        compare_records(log_seen, stream.records);
      stream.records.delete();
    end
    note($sformatf("%0d of 24 STARTs were written with fails of the previous pattern still in the compare path or the merge", in_flight));
    if (in_flight == 0)
      fail("bench: no START met fails of the previous pattern in the compare path or the merge");
  endtask

  // ==========================================================================
  // ABORT swept over the cycle of the HALT
  // ==========================================================================

  localparam int ABORT_DELAY  = 3;
  localparam int ABORT_WINDOW = 5;

  // START and ABORT are written at the same phase of the two clocks, so that the ABORT reaches
  // the sequencer the same number of cycles after the START in every run.
  task start_then_abort(output logic [31:0] status, output logic [31:0] issued);
    logic [31:0]    data;
    access_result_t result;
    link_wait_idle();
    clear_statistics();
    reg_edge_before_core_edge(4.0, 8.0);
    #1;
    reg_access(1'b1, REG_CONTROL, CONTROL_START, data, result, 1);
    reg_cycles(ABORT_DELAY);
    control(CONTROL_ABORT);
    core_cycles(DRAIN_CYCLES);
    reg_read(REG_STATUS, status);
    reg_read(REG_ISSUED, issued);
  endtask

  task test_abort_at_halt();
    logic [31:0] status;
    logic [31:0] issued;
    int          reach;
    int          plain;
    int          counted;
    int          last_counted;
    int          first_missed;
    step("setup");
    program_default_sets();
    set_latencies(4, 4, 4, 4);

    // ISSUED of a long pattern gives the count of the vector that the ABORT meets
    step("calibration");
    add_plain(300);
    void'(add_halt());
    start_then_abort(status, issued);
    reach = int'(issued);
    check_value("ISSUED after ABORT", issued, stream.issued, "interface specification 5.2");
    if (reach < ABORT_WINDOW + 4 || reach > 290)
      fail($sformatf("bench: the ABORT met the vector of count %0d, outside the sweep's reach", reach - 1));

    last_counted = -1;
    first_missed = -1;
    counted      = 0;
    for (int offset = -ABORT_WINDOW; offset <= ABORT_WINDOW; offset++) begin
      plain = reach - 1 + offset;
      step($sformatf("ABORT against a HALT of count %0d", plain));
      add_plain(plain);
      void'(add_halt());
      add_plain(8);
      start_then_abort(status, issued);
      check_value("ISSUED after ABORT", issued, stream.issued, "interface specification 5.2");
      if (issued > 32'(plain + 1))
        fail($sformatf("ISSUED %0d after ABORT, more than the %0d vectors up to the HALT (specification 5.2)", issued, plain + 1));
      if (status[STATUS_DONE] != (issued == 32'(plain + 1)))
        fail($sformatf("STATUS DONE %0d with ISSUED %0d against a HALT of count %0d: DONE is set exactly when the HALT is issued, ABORT or not (interface specification 5.1, 5.2)",
                       status[STATUS_DONE], issued, plain));
      if (status[STATUS_RUNNING])
        fail("STATUS RUNNING after ABORT (interface specification 5.2)");
      reg_expect(REG_BUFFER_LEVEL, 0, "BUFFER_LEVEL after ABORT", "interface specification 5.2");
      if (issued == 32'(plain + 1)) begin
        counted++;
        last_counted = plain;
      end else if (first_missed < 0)
        first_missed = plain;
    end

    // The last HALT counted before the first one missed is the one that the ABORT met
    note($sformatf("HALT counted for %0d of %0d sweep points, the ABORT met the HALT of count %0d", counted,
                   2 * ABORT_WINDOW + 1, last_counted));
    if (counted == 0 || first_missed < 0 || first_missed != last_counted + 1)
      fail($sformatf("bench: the sweep did not step over the HALT's cycle one count at a time (last counted %0d, first missed %0d)",
                     last_counted, first_missed));

    step("playback after the sweep");
    add_plain(20);
    void'(add_halt());
    run_playback("playback after ABORT against a HALT");
  endtask

  // ==========================================================================
  // START written while RUNNING, alone and with ABORT
  // ==========================================================================

  task wait_fail_limit(int site, int limit);
    logic [31:0] count;
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      reg_read(REG_FAIL_COUNT + 16'(site), count);
      polls++;
    end while (count < 32'(limit) && polls < 100);
    reg_read(REG_STATUS, status);
    check_value($sformatf("FAIL_COUNT site %0d at its limit", site), count, limit, "specification 5.6");
    check_value($sformatf("STATUS SITE_MASK bit %0d at the fail limit", site), status[4 + site], 1, "specification 5.4");
    check_value("STATUS RUNNING at the fail limit", status[STATUS_RUNNING], 1, "interface specification 5.1");
  endtask

  task check_limit_held(string when);
    logic [31:0] status;
    int          records;
    reg_expect(REG_FAIL_COUNT, 2, $sformatf("FAIL_COUNT site 0 %s", when), "interface specification 5.2, specification 5.6");
    reg_read(REG_STATUS, status);
    if (!status[4])
      fail($sformatf("STATUS SITE_MASK bit 0 clear %s: the ignored START cleared the fail-limit mask (interface specification 5.2)", when));
    records = 0;
    foreach (stream.records[i])
      if (stream.records[i][63:60] == 4'b0100)
        records++;
    if (records != 2)
      fail($sformatf("bench: the model holds %0d records of site 0, 2 expected", records));
  endtask

  task test_start_while_running();
    logic [31:0] status;
    step("setup");
    program_default_sets();
    set_latencies(3, 6, 9, 12);
    configure(4'hF, 1);
    control(CONTROL_CLEAR_COUNTS | CONTROL_CLEAR_LOG);
    reg_write(REG_FAIL_LIMIT, 2);

    step("START while site 0 is masked at its fail limit");
    for (int n = 0; n < 1500; n++)
      plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'b0001, random_channels());
    void'(add_halt());
    link_wait_idle(8, 20_000, 1);
    clear_statistics();
    control(CONTROL_START);
    wait_fail_limit(0, 2);
    control(CONTROL_START);
    core_cycles(DRAIN_CYCLES);
    check_limit_held("after START while running");
    wait_playback();
    check_limit_held("after HALT");
    check_playback();

    step("START with ABORT while site 0 is masked at its fail limit");
    control(CONTROL_CLEAR_COUNTS | CONTROL_CLEAR_LOG);
    for (int n = 0; n < 900; n++)
      plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'b0001, random_channels());
    void'(add_halt());
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    wait_fail_limit(0, 2);
    control(CONTROL_START | CONTROL_ABORT);
    core_cycles(DRAIN_CYCLES);
    if (stream.mode != MODE_STOPPED)
      fail("playback did not stop after START with ABORT (interface specification 5.2)");
    check_limit_held("after START with ABORT");
    reg_read(REG_STATUS, status);
    check_value("STATUS RUNNING and DONE after START with ABORT", status[1:0], 2'b00, "interface specification 5.2");
    reg_expect(REG_ISSUED, stream.issued, "ISSUED after START with ABORT", "interface specification 5.2");
    reg_expect(REG_BUFFER_LEVEL, 0, "BUFFER_LEVEL after START with ABORT", "interface specification 5.2");
    check_log();
    reg_write(REG_FAIL_LIMIT, 0);

    step("playback after the ignored STARTs");
    add_plain(30);
    void'(add_halt());
    run_playback("playback after START with ABORT");
  endtask

  // ==========================================================================
  // Core reset inside the reg_clk cycles of a completing access
  // ==========================================================================

  // Raises one access 1 ns after a rising edge of reg_clk that leads one of core_clk by lead_from
  // to lead_to ns, the raise edge. A reset_delay of 1 ns or more asserts a minimum-length core
  // reset that long after the raise edge; 0 leaves the core running.
  task phased_access(real lead_from, real lead_to, bit we, logic [15:0] address, logic [31:0] wdata,
                     real reset_delay, output logic [31:0] rdata, output realtime raise_edge,
                     output access_result_t result);
    reg_edge_before_core_edge(lead_from, lead_to);
    raise_edge = $realtime;
    #1;
    fork
      reg_access(we, address, wdata, rdata, result, 1);
      if (reset_delay >= 1.0) begin
        #(reset_delay - 1.0);
        core_reset_assert();
        core_reset_hold();
      end
    join
  endtask

  // Raises one access to MATCH_TIMEOUT at a fixed phase of the two clocks. With reset_edge of 0
  // or more, the core reset falls reset_fraction of a cycle after the rising edge reset_edge
  // cycles after the raise edge. ack_edge counts the cycles to rp_ack.
  task timed_access(bit we, logic [31:0] wdata, int reset_edge, real reset_fraction,
                    output logic [31:0] rdata, output int ack_edge, output access_result_t result);
    realtime raise_edge;
    phased_access(4.0, 8.0, we, REG_MATCH_TIMEOUT, wdata,
                  reset_edge >= 0 ? (real'(reset_edge) + reset_fraction) * REG_PERIOD_NS : 0.0,
                  rdata, raise_edge, result);
    ack_edge = $rtoi((ack_rise_time - raise_edge) / REG_PERIOD_NS + 0.5);
  endtask

  task test_core_reset_port();
    logic [31:0]    old_value;
    logic [31:0]    value;
    logic [31:0]    data;
    logic [31:0]    after;
    logic [31:0]    expected;
    access_result_t result;
    int             ack_edge;
    int             calibrated;
    int             again;
    longint         rises;
    bit             taken_first;
    real            fractions [3];
    string          point;
    fractions = '{0.15, 0.5, 0.85};
    step("setup");
    write_timeout(32'h00A5_5A5A);

    step("calibration");
    timed_access(1'b0, '0, -1, 0.0, data, calibrated, result);
    timed_access(1'b0, '0, -1, 0.0, data, again, result);
    check_value("MATCH_TIMEOUT read without a reset", data, 32'h00A5_5A5A, "interface specification 5");
    if (again != calibrated)
      fail($sformatf("bench: two reads at one phase acknowledged on edges %0d and %0d", calibrated, again));
    note($sformatf("a read at this phase is acknowledged on the %0dth reg_clk edge after its request", calibrated));

    for (int kind = 0; kind < 2; kind++)
      for (int reset_edge = 0; reset_edge <= calibrated; reset_edge++)
        foreach (fractions[f]) begin
          if (kind == 0)
            point = $sformatf("read, core reset %0.2f into reg_clk cycle %0d of %0d", fractions[f], reset_edge, calibrated);
          else
            point = $sformatf("write, core reset %0.2f into reg_clk cycle %0d of %0d", fractions[f], reset_edge, calibrated);
          step(point);
          old_value = 32'(rng.range(1, 24'hFF_FFFF));
          value     = 32'(rng.range(1, 24'hFF_FFFF));
          write_timeout(old_value);
          rises = ack_rises;
          timed_access(kind == 1, value, reset_edge, fractions[f], data, ack_edge, result);
          if (result != ACCESS_DONE)
            fail($sformatf("%s: the access did not complete (interface specification 6.1)", point));
          if (ack_rises - rises != 1)
            fail($sformatf("%s: rp_ack rose %0d times for one access (interface specification 1.2)", point, ack_rises - rises));
          taken_first = ack_rise_time < core_assert_time || ack_carried;

          // In the last two cycles before its acknowledge edge the port has the acknowledge in
          // its synchronizer, which the core reset, seen only at reg_clk edges, cannot take back.
          if (reset_edge >= calibrated - 2 && reset_edge < calibrated && ack_edge != calibrated)
            fail($sformatf("%s: rp_ack rose on edge %0d, expected edge %0d: the core reset withdrew an acknowledge that the port had sampled (interface specification 6.1)",
                           point, ack_edge, calibrated));
          if (kind == 0) begin
            expected = taken_first ? old_value : 32'h0;
            if (data != expected)
              fail($sformatf("%s: read 0x%06h, expected 0x%06h, %s (interface specification 6.1)", point, data, expected,
                             taken_first ? "the value before the reset, which the core read" : "the reset value, read after the reset"));
            stream.match_timeout = 0;
          end else begin
            reg_read(REG_MATCH_TIMEOUT, after);
            expected = taken_first ? 32'h0 : value;
            if (after != expected)
              fail($sformatf("%s: MATCH_TIMEOUT 0x%06h after the write, expected 0x%06h, %s (interface specification 6.1)",
                             point, after, expected,
                             taken_first ? "the reset value over a write taken before the reset" : "the value written after the reset"));
            stream.match_timeout = after;
          end
          reg_expect(REG_CONFIG, 32'h1F, $sformatf("CONFIG after %s", point), "interface specification 6.1");
        end

    sweep_acknowledge_reset();

    step("after the sweep");
    write_timeout(0);
    check_reset_values("after the sweep");
    playback_after_reset("after core resets during register accesses");
  endtask

  // ==========================================================================
  // Minimum-length core reset swept across a write's acknowledge
  // ==========================================================================

  localparam real ACK_SWEEP_STEP_NS = 1.5;

  function real grid_distance(real value, real spacing);
    real remainder;
    remainder = value - $floor(value / spacing) * spacing;
    return remainder < spacing - remainder ? remainder : spacing - remainder;
  endfunction

  // Closest approach of a clock edge to the sweep's core reset assertions and releases, with
  // delays and lead counted from the raise edge
  function real sweep_clearance(real first_delay, int phases, real lead);
    real clearance;
    real delay;
    real distance;
    clearance = core_period_ns;
    for (int phase = 0; phase < phases; phase++)
      for (int released = 0; released < 2; released++) begin
        delay    = first_delay + real'(phase) * ACK_SWEEP_STEP_NS + real'(released * CORE_RESET_CYCLES) * core_period_ns;
        distance = grid_distance(delay, REG_PERIOD_NS / 2.0);
        if (distance < clearance)
          clearance = distance;
        distance = grid_distance(delay - lead, core_period_ns / 2.0);
        if (distance < clearance)
          clearance = distance;
      end
    return clearance;
  endfunction

  // Each phase of core_clk at the raise edge is swept from three and a half reg_clk cycles before
  // rp_ack, ahead of the core's write, to half a cycle after it. The port lowers its request level
  // as rp_ack rises, and that phase decides how close before the fall a core edge can sample the
  // level, so all three phases are swept.
  task sweep_acknowledge_reset();
    logic [15:0]    addresses    [2];
    logic [31:0]    values       [2];
    logic [31:0]    reset_values [2];
    string          names        [2];
    int             cleared      [3][2];
    int             held         [3][2];
    real            leads        [3];
    logic [31:0]    data;
    logic [31:0]    expected;
    access_result_t result;
    realtime        raise_edge;
    real            lead_from;
    real            lead_to;
    real            since_core_edge;
    real            ack_delay;
    real            grid_start;
    real            first_delay;
    real            clearance;
    real            best_clearance;
    real            reset_delay;
    real            ack_after_reset;
    longint         rises;
    int             phases;
    bit             taken_first;
    string          point;
    addresses    = '{REG_CONFIG, REG_FAIL_LIMIT};
    values       = '{32'h13, 32'h5924};
    reset_values = '{32'h1F, 32'h0};
    names        = '{"CONFIG", "FAIL_LIMIT"};
    phases       = int'($floor(4.0 * REG_PERIOD_NS / ACK_SWEEP_STEP_NS)) + 1;

    for (int third = 0; third < 3; third++) begin
      lead_from      = real'(third) * core_period_ns / 3.0;
      lead_to        = lead_from + core_period_ns / 3.0;
      leads[third]   = 0.0;
      cleared[third] = '{0, 0};
      held[third]    = '{0, 0};

      // calibration read at this phase
      step($sformatf("acknowledge sweep calibration, core_clk %0.1f to %0.1f ns after the raise edge",
                     lead_from, lead_to));
      phased_access(lead_from, lead_to, 1'b0, REG_CONFIG, '0, 0.0, data, raise_edge, result);
      if (result != ACCESS_DONE) begin
        fail("bench: the calibration read of the acknowledge sweep did not complete");
        continue;
      end
      check_value("CONFIG read without a reset", data, expected_register(REG_CONFIG), "interface specification 5");
      since_core_edge = raise_edge - core_edge_time;
      leads[third]    = core_period_ns - (since_core_edge - $floor(since_core_edge / core_period_ns) * core_period_ns);
      ack_delay       = ack_rise_time - raise_edge;

      // Of three grids 0.5 ns apart, take the one furthest from every clock edge, so that no
      // assertion or release races an edge.
      grid_start     = $floor((ack_delay - 3.5 * REG_PERIOD_NS) / ACK_SWEEP_STEP_NS) * ACK_SWEEP_STEP_NS;
      best_clearance = -1.0;
      first_delay    = grid_start;
      for (int grid = 0; grid < 3; grid++) begin
        clearance = sweep_clearance(grid_start + 0.25 + 0.5 * real'(grid), phases, leads[third]);
        if (clearance > best_clearance) begin
          best_clearance = clearance;
          first_delay    = grid_start + 0.25 + 0.5 * real'(grid);
        end
      end
      note($sformatf("core_clk rises %0.1f ns and rp_ack %0.1f ns after the raise edge; core resets from %0.2f ns to %0.2f ns in %0.1f ns steps, each edge %0.2f ns or more from a clock edge",
                     leads[third], ack_delay, first_delay, first_delay + real'(phases - 1) * ACK_SWEEP_STEP_NS,
                     ACK_SWEEP_STEP_NS, best_clearance));

      // one write of each register per phase
      for (int phase = 0; phase < phases; phase++) begin
        reset_delay = first_delay + real'(phase) * ACK_SWEEP_STEP_NS;
        foreach (addresses[r]) begin
          point = $sformatf("%s write, core_clk %0.1f ns and core reset %0.2f ns after the raise edge", names[r],
                            leads[third], reset_delay);
          step(point);
          rises = ack_rises;
          phased_access(lead_from, lead_to, 1'b1, addresses[r], values[r], reset_delay, data, raise_edge, result);
          if (result != ACCESS_DONE || ack_rises - rises != 1) begin
            fail($sformatf("%s: the write did not complete with one rise of rp_ack, %0d seen (interface specification 1.2, 6.1)",
                           point, ack_rises - rises));
            continue;
          end

          // read back against the class
          ack_after_reset = ack_rise_time - core_assert_time;
          taken_first     = ack_after_reset <= 2.0 * REG_PERIOD_NS;
          expected        = taken_first ? reset_values[r] : values[r];
          reg_read(addresses[r], data);
          if (data != expected && taken_first)
            fail($sformatf("%s: read 0x%0h, expected the reset value 0x%0h: rp_ack rose %0.1f ns after core_rst_n fell, so the core had performed the write before the reset, which clears it, and must not perform it again (interface specification 6, 6.1)",
                           point, data, expected, ack_after_reset));
          if (data != expected && !taken_first)
            fail($sformatf("%s: read 0x%0h, expected the written 0x%0h: rp_ack rose %0.1f ns after core_rst_n fell, so the write was held over the reset and performed once after it (interface specification 6.1)",
                           point, data, expected, ack_after_reset));
          if (taken_first)
            cleared[third][r]++;
          else
            held[third][r]++;

          // An acknowledge carried over the reset reaches on_complete after the model's reset, so
          // the model takes the value read back instead.
          on_complete(1'b1, addresses[r], data, '0);
        end
      end
    end

    step("acknowledge sweep classes");
    for (int third = 0; third < 3; third++)
      foreach (addresses[r]) begin
        note($sformatf("%s writes, core_clk %0.1f ns after the raise edge: %0d of %0d phases acknowledged within two reg_clk cycles of the reset read the reset value, %0d held over it read the written value",
                       names[r], leads[third], cleared[third][r], phases, held[third][r]));
        if (cleared[third][r] == 0 || held[third][r] == 0)
          fail($sformatf("bench: the %s sweep with core_clk %0.1f ns after the raise edge did not straddle the acknowledge, %0d phases read the reset value and %0d the written value",
                         names[r], leads[third], cleared[third][r], held[third][r]));
      end

    // reset values again
    configure(4'hF, 1);
    reg_write(REG_FAIL_LIMIT, 0);
  endtask

  // ==========================================================================
  // CLEAR_LOG between a LOG_LOW read of an empty log and LOG_HIGH
  // ==========================================================================

  // Plays one fail at site 2 into an empty log, without reading the log
  task log_one_record(string name);
    add_plain(6);
    plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'b0100, random_channels());
    add_plain(4);
    void'(add_halt());
    run_playback(name, 60_000, 0);
    reg_expect(REG_LOG_LEVEL, 1, $sformatf("LOG_LEVEL after %s", name), "specification 5.6");
  endtask

  task test_log_clear_pair();
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] expected;
    step("setup");
    program_default_sets();
    set_latencies(4, 4, 4, 4);
    configure(4'hF, 1);
    control(CONTROL_CLEAR_LOG);
    stream.records.delete();

    step("empty LOG_LOW, record, LOG_HIGH");
    reg_expect(REG_LOG_LOW, 0, "LOG_LOW of an empty log", "interface specification 5.4");
    log_one_record("a record after the empty LOG_LOW");
    expected = stream.log_high_word();
    reg_read(REG_LOG_HIGH, high);
    check_value("LOG_HIGH after an empty LOG_LOW", high, expected, "interface specification 5.4");
    reg_expect(REG_LOG_LEVEL, 1, "LOG_LEVEL after that LOG_HIGH", "interface specification 5.4");
    check_log();

    step("empty LOG_LOW, CLEAR_LOG, record, LOG_HIGH");
    reg_read(REG_LOG_LOW, low);
    check_value("LOG_LOW of an empty log", low, 0, "interface specification 5.4");
    control(CONTROL_CLEAR_LOG);
    log_one_record("a record after CLEAR_LOG");
    expected = stream.log_high_word();
    if (expected == 0)
      fail("bench: the model answers LOG_HIGH after CLEAR_LOG with 0");
    reg_read(REG_LOG_HIGH, high);
    if (high != expected)
      fail($sformatf("LOG_HIGH 0x%08h after CLEAR_LOG, expected 0x%08h, the high word of %s: CLEAR_LOG ends the LOW/HIGH pair (interface specification 5.4)",
                     high, expected, describe_record(stream.records[0])));
    reg_expect(REG_LOG_LEVEL, 0, "LOG_LEVEL after the LOG_HIGH that follows CLEAR_LOG", "interface specification 5.4");
    stream.records.delete();
  endtask

  // ==========================================================================
  // Log read against the merge's first take of a burst
  // ==========================================================================

  localparam int TAKE_BURST  = 16;
  localparam int TAKE_POINTS = 9;
  localparam int TAKE_DELAY  = 3;
  localparam int TAKE_LEAD   = 20;

  // As in start_then_abort, START and the read leave at one phase of the two clocks, so that
  // the read reaches the log the same number of cycles after the START in every run.
  task start_then_read(logic [15:0] address, output logic [31:0] data);
    logic [31:0]    unused;
    access_result_t result;
    link_wait_idle();
    clear_statistics();
    reg_edge_before_core_edge(4.0, 8.0);
    #1;
    reg_access(1'b1, REG_CONTROL, CONTROL_START, unused, result, 1);
    reg_cycles(TAKE_DELAY);
    #1;
    reg_access(1'b0, address, '0, data, result, 1);
  endtask

  // Each point moves a burst of fails at all four sites one cycle later against one LOG_LOW
  // read. The point whose read first finds the log empty read in the cycle after the first
  // take, which anchors the read cycle of every point in the model's cycles.
  task test_log_read_take();
    fail_event_t events [TAKE_POINTS][$];
    int unsigned seen_dropped [TAKE_POINTS][SITES];
    int unsigned seen_level [TAKE_POINTS];
    bit          found [TAKE_POINTS];
    logic [63:0] taken [$];
    int unsigned dropped [SITES];
    logic [31:0] data;
    int          reach;
    int          plain;
    int          last_found;
    int          last_site;
    int          distance;
    string       where;
    longint      read_cycle;
    step("setup");
    program_default_sets();
    set_latencies(4, 4, 4, 4);
    configure(4'hF, 1);
    control(CONTROL_CLEAR_LOG | CONTROL_CLEAR_COUNTS);
    stream.records.delete();

    step("calibration");
    add_plain(200);
    void'(add_halt());
    start_then_read(REG_ISSUED, data);
    reach = int'(data);
    wait_playback();
    check_playback();
    if (reach < TAKE_LEAD + 4 || reach > 150)
      fail($sformatf("bench: ISSUED read %0d at the read point, outside the sweep's reach", reach));

    // a lone fail at site 3 leaves the round robin at site 3
    add_plain(2);
    plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'b1000, random_channels());
    add_plain(4);
    void'(add_halt());
    run_playback("round robin at site 3");

    for (int point = 0; point < TAKE_POINTS; point++) begin
      plain = reach - TAKE_LEAD + point;
      step($sformatf("LOG_LOW against a burst after %0d vectors", plain));
      control(CONTROL_CLEAR_LOG | CONTROL_CLEAR_COUNTS);
      add_plain(plain);
      for (int n = 0; n < TAKE_BURST; n++)
        plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'hF, random_channels());
      add_plain(4);
      void'(add_halt());
      start_then_read(REG_LOG_LOW, data);
      found[point] = data != 0;
      wait_playback();
      events[point] = stream.fail_events;
      for (int s = 0; s < SITES; s++) begin
        reg_read(REG_DROPPED + 16'(s), data);
        seen_dropped[point][s] = data;
        reg_expect(REG_FAIL_COUNT + 16'(s), stream.fail_count[s], $sformatf("FAIL_COUNT site %0d", s),
                   "specification 5.6");
      end
      reg_read(REG_LOG_LEVEL, data);
      seen_level[point] = data;
      stream.records.delete();
    end
    control(CONTROL_CLEAR_LOG | CONTROL_CLEAR_COUNTS);

    // Later points read earlier against the burst, so the reads that found a record come first
    step("reads against the model");
    last_found = -1;
    for (int point = 0; point < TAKE_POINTS; point++)
      if (found[point]) begin
        if (last_found != point - 1)
          fail($sformatf("LOG_LOW found a record at point %0d but not at point %0d, which read later (interface specification 7)",
                         point, point - 1));
        last_found = point;
      end
    if (last_found < 0 || last_found + 2 >= TAKE_POINTS)
      fail($sformatf("bench: the last read that found a record is point %0d of %0d, so no read met the first take",
                     last_found, TAKE_POINTS));

    last_site = 3;
    for (int point = 0; point < TAKE_POINTS && last_found >= 0; point++) begin
      distance = 2 + last_found - point;
      where    = distance == 0 ? "in the cycle of the first take"
               : $sformatf("%0d cycles %s the first take", distance < 0 ? -distance : distance,
                           distance < 0 ? "before" : "after");
      step($sformatf("point %0d, read %s", point, where));
      if (events[point].size() == 0) begin
        fail("bench: no fail reached the merge");
        continue;
      end
      read_cycle = events[point][0].cycle + 3 + last_found - point;
      merge_fail_records(events[point], last_site, taken, dropped, read_cycle);
      for (int s = 0; s < SITES; s++)
        if (seen_dropped[point][s] != dropped[s])
          fail($sformatf("DROPPED site %0d: expected %0d, seen %0d, with a log read %s: a read delays only a record waiting for the log port, and the merge takes one record a cycle (specification 5.6)",
                         s, dropped[s], seen_dropped[point][s], where));
      check_value("LOG_LEVEL after the burst", seen_level[point], taken.size(), "specification 5.6");
      if (taken.size() > 0)
        last_site = int'(taken[taken.size() - 1][61:60]);
    end
    note($sformatf("the read of point %0d met the first take of its burst", last_found + 2));
  endtask
