// ----------------------------------------------------------------------------
// mstg_tb_registers.svh: register map, log, status and pattern rules
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Register map
  // ==========================================================================

  task check_register_map();
    logic [15:0] address;
    logic [15:0] unlisted [12];
    logic [31:0] data;
    step("reset values");
    check_reset_values("after power-on");
    reg_expect(REG_CONTROL, 0, "CONTROL", "interface specification 5");
    for (int s = 0; s < SITES; s++)
      reg_expect(REG_DROPPED + 16'(s), 0, $sformatf("DROPPED site %0d", s), "interface specification 5");
    reg_expect(REG_LOG_LOW, 0, "LOG_LOW of an empty log", "interface specification 5.4");
    reg_expect(REG_LOG_HIGH, 0, "LOG_HIGH of an empty log", "interface specification 5.4");

    step("read-write registers");
    reg_write(REG_CONFIG, 32'hFFFF_FFEA);
    stream.site_enable = 4'hA;
    stream.log_enable  = 0;
    reg_expect(REG_CONFIG, 32'h0A, "CONFIG bits [4:0]", "interface specification 5");
    configure(4'hF, 1);
    reg_write(REG_MATCH_TIMEOUT, 32'hFFFF_FFFF);
    reg_expect(REG_MATCH_TIMEOUT, 32'h00FF_FFFF, "MATCH_TIMEOUT bits [23:0]", "interface specification 5");
    reg_write(REG_FAIL_LIMIT, 32'hFFFF_FFFF);
    reg_expect(REG_FAIL_LIMIT, 32'h0000_FFFF, "FAIL_LIMIT bits [15:0]", "interface specification 5");
    write_timeout(0);
    reg_write(REG_FAIL_LIMIT, 0);
    for (int t = 0; t < TIMING_SETS; t++)
      tset_program(t, make_tset(rng.range(0, 65535), rng.range(0, 65535), rng.range(0, 65535), rng.range(0, 65535)));
    stream.tset_settle(bus.cycle + 1000);
    for (int r = 0; r < 2 * TIMING_SETS; r++)
      reg_expect(REG_TSET + 16'(r), expected_register(REG_TSET + 16'(r)), $sformatf("TSET word %0d", r),
                 "interface specification 5.3");
    for (int s = 0; s < SITES; s++) begin
      for (int r = 0; r < 3 * CHANNELS; r++)
        site_write(s, r, 16'(rng.next()));
      set_latency(s, rng.range(1, 16));
    end
    for (int s = 0; s < SITES; s++)
      for (int r = 0; r < 52; r++)
        reg_expect(site_cfg_address(s, r), expected_register(site_cfg_address(s, r)),
                   $sformatf("site %0d register %0d", s, r), "interface specification 4");

    step("read-only and unlisted addresses");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write", "interface specification 5");
    reg_write(REG_ISSUED, 32'h1234);
    reg_expect(REG_ISSUED, 0, "ISSUED after a write", "interface specification 5");
    reg_write(REG_LOG_LEVEL, 32'h12);
    reg_expect(REG_LOG_LEVEL, 0, "LOG_LEVEL after a write", "interface specification 5");
    unlisted = '{16'h0014, 16'h0020, 16'h00FF, 16'h0120, 16'h013F, 16'h0200,
                 16'h0FFF, 16'h1033, 16'h107F, 16'h1100, 16'h8000, 16'hFFFF};
    foreach (unlisted[i]) begin
      reg_write(unlisted[i], rng.next());
      reg_expect(unlisted[i], 0, "unlisted address", "interface specification 4, 5");
    end
    reg_expect(REG_CONFIG, 32'h1F, "CONFIG after writes to unlisted addresses", "interface specification 5");
    for (int s = 0; s < SITES; s++)
      reg_expect(site_cfg_address(s, CFG_CMP_LATENCY), expected_register(site_cfg_address(s, CFG_CMP_LATENCY)),
                 $sformatf("site %0d CMP_LATENCY after unlisted writes", s), "interface specification 4");
  endtask

  // ==========================================================================
  // Log checks that the exact model cannot make
  // ==========================================================================

  // Seen records of each site must appear in the expected order, with gaps for drops
  function void compare_with_drops(logic [63:0] seen [$], logic [63:0] expected [$],
                                   ref int logged [SITES]);
    int next [SITES];
    int site;
    bit found;
    for (int s = 0; s < SITES; s++) begin
      next[s]   = 0;
      logged[s] = 0;
    end
    foreach (seen[i]) begin
      site  = int'(seen[i][61:60]);
      found = 0;
      while (!found && next[site] < expected.size()) begin
        if (expected[next[site]][63:62] == 2'b01 && int'(expected[next[site]][61:60]) == site
            && expected[next[site]] == seen[i])
          found = 1;
        next[site]++;
      end
      if (!found)
        fail($sformatf("log record %0d: %s is not a fail of its site in order (specification 5.6)", i,
                       describe_record(seen[i])));
      logged[site]++;
    end
  endfunction

  task test_fifo_drops();
    logic [47:0] codes;
    logic [31:0] level;
    logic [31:0] count;
    logic [31:0] dropped;
    int          logged [SITES];
    step("site FIFO drops");
    control(CONTROL_CLEAR_COUNTS);
    add_plain(4);
    for (int n = 0; n < 24; n++) begin
      codes = '0;
      for (int c = 0; c < 10; c++)
        codes = set_code(codes, c, strobe_code(n + c));
      plan_fail(pattern_add(identity_codes(pattern_next_address(), codes), 0), 4'hF, 16'h0001);
    end
    add_plain(4);
    void'(add_halt());
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    wait_playback();
    reg_read(REG_LOG_LEVEL, level);
    log_seen.delete();
    read_log(int'(level));
    compare_with_drops(log_seen, stream.records, logged);
    for (int s = 0; s < SITES; s++) begin
      reg_read(REG_FAIL_COUNT + 16'(s), count);
      reg_read(REG_DROPPED + 16'(s), dropped);
      check_value($sformatf("FAIL_COUNT site %0d", s), count, stream.fail_count[s], "specification 5.6");
      if (count != logged[s] + dropped)
        fail($sformatf("site %0d: FAIL_COUNT %0d is not logged %0d plus DROPPED %0d (specification 5.6)", s, count,
                       logged[s], dropped));
      if (dropped == 0)
        fail($sformatf("site %0d: no record dropped with four fails per cycle and one record taken per cycle (specification 5.6)",
                       s));
    end
    reg_expect(REG_LOG_DROPPED, 0, "LOG_DROPPED", "specification 5.6");
    stream.records.delete();
    control(CONTROL_CLEAR_COUNTS);
    for (int s = 0; s < SITES; s++)
      reg_expect(REG_DROPPED + 16'(s), 0, $sformatf("DROPPED site %0d after CLEAR_COUNTS", s), "interface specification 5.2");
    check_site_status();
  endtask

  task test_log_full();
    logic [47:0] codes;
    logic [31:0] status;
    int          total;
    step("log full");
    add_plain(2);
    for (int n = 0; n < 560; n++) begin
      codes = set_code('0, 0, CODE_H);
      if (n % 2 == 0)
        plan_fail(pattern_add(identity_codes(pattern_next_address(), codes), 0), 4'b0001 << ((n / 2) % 4), 16'h0001);
      else
        void'(pattern_add(identity_codes(pattern_next_address(), codes), 0));
    end
    void'(add_halt());
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    wait_playback();
    total = stream.records.size();
    reg_expect(REG_LOG_LEVEL, 256, "LOG_LEVEL of a full log", "specification 5.6");
    reg_expect(REG_LOG_DROPPED, total - 256, "LOG_DROPPED", "specification 5.6");
    reg_read(REG_STATUS, status);
    if (!status[STATUS_LOG_FULL])
      fail("STATUS LOG_FULL clear with 256 records in the log (interface specification 5.1)");
    for (int s = 0; s < SITES; s++)
      reg_expect(REG_FAIL_COUNT + 16'(s), stream.fail_count[s], $sformatf("FAIL_COUNT site %0d", s),
                 "specification 5.6, logged or not");
    log_seen.delete();
    read_log(4);
    for (int i = 0; i < 4; i++)
      if (log_seen[i] !== stream.records[i])
        fail($sformatf("full log record %0d: expected %s, seen %s (specification 5.6)", i, describe_record(stream.records[i]),
                       describe_record(log_seen[i])));
    control(CONTROL_CLEAR_LOG);
    reg_expect(REG_LOG_LEVEL, 0, "LOG_LEVEL after CLEAR_LOG", "interface specification 5.2");
    reg_expect(REG_LOG_DROPPED, 0, "LOG_DROPPED after CLEAR_LOG", "interface specification 5.2");
    reg_read(REG_STATUS, status);
    if (status[STATUS_LOG_FULL])
      fail("STATUS LOG_FULL set after CLEAR_LOG (interface specification 5.1)");
    control(CONTROL_CLEAR_COUNTS);
    stream.clear_counts();
  endtask

  // The host drains the log while the merge keeps writing it
  task test_log_read_race();
    logic [31:0] level;
    logic [31:0] low;
    logic [31:0] high;
    logic [47:0] codes;
    step("log read during merge writes");
    level = 0;
    set_latencies(1, 6, 11, 16);
    add_plain(2);
    for (int n = 0; n < 300; n++) begin
      codes = set_code(set_code('0, 0, CODE_L), 1, CODE_H);
      if (n % 3 == 1)
        plan_fail(pattern_add(identity_codes(pattern_next_address(), codes), 0), 4'b0001 << (n % 4), 16'h0003);
      else
        void'(pattern_add(identity_codes(pattern_next_address(), codes), 0));
    end
    void'(add_halt());
    link_wait_idle();
    clear_statistics();
    log_seen.delete();
    control(CONTROL_START);
    while (!stream.done || level != 0) begin
      reg_read(REG_LOG_LEVEL, level);
      if (level != 0) begin
        reg_read(REG_LOG_LOW, low);
        reg_read(REG_LOG_HIGH, high);
        log_seen.push_back({high, low});
      end
    end
    core_cycles(DRAIN_CYCLES);
    reg_read(REG_LOG_LEVEL, level);
    while (level != 0) begin
      reg_read(REG_LOG_LOW, low);
      reg_read(REG_LOG_HIGH, high);
      log_seen.push_back({high, low});
      reg_read(REG_LOG_LEVEL, level);
    end
    compare_records(log_seen, stream.records);
    note($sformatf("%0d records read while the merge wrote", log_seen.size()));
    stream.records.delete();
    check_playback(0);
  endtask

  // ==========================================================================
  // Fail merge under load
  // ==========================================================================

  // Strobes on channels 0 to 9, so that every planned channel fails
  function logic [47:0] strobe_codes(int address);
    logic [47:0] codes;
    codes = '0;
    for (int c = 0; c < 10; c++)
      codes = set_code(codes, c, strobe_code(int'(rng.next())));
    return identity_codes(address, codes);
  endfunction

  function logic [15:0] random_channels();
    logic [15:0] channels;
    channels = 16'(rng.next()) & 16'h03FF;
    return channels == 0 ? 16'h0200 : channels;
  endfunction

  // Without log reads the merge is exact, and the log holds the first 256 records taken.
  task test_merge_full_log();
    logic [63:0] taken [$];
    int unsigned dropped [SITES];
    logic [31:0] status;
    logic [3:0]  site_mask;
    int          lost;
    step("four sites failing into a full log");
    control(CONTROL_CLEAR_LOG | CONTROL_CLEAR_COUNTS);
    set_latencies(3, 9, 5, 14);

    // a lone fail at site 3 leaves the round robin at site 3
    add_plain(2);
    plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'b1000, 16'h0001);
    add_plain(12);
    for (int n = 0; n < 300; n++) begin
      do
        site_mask = rng.chance(60) ? 4'hF : 4'(rng.next());
      while (site_mask == 0);
      plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), site_mask, random_channels());
    end
    add_plain(4);
    void'(add_halt());
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    wait_playback();

    merge_fail_records(stream.fail_events, 3, taken, dropped);
    if (taken.size() <= LOG_RECORDS)
      fail($sformatf("bench: only %0d records reach the log, which should overflow", taken.size()));
    lost = taken.size() > LOG_RECORDS ? taken.size() - LOG_RECORDS : 0;
    reg_expect(REG_LOG_LEVEL, LOG_RECORDS, "LOG_LEVEL of a full log", "specification 5.6");
    reg_expect(REG_LOG_DROPPED, lost, "LOG_DROPPED with four sites failing", "specification 5.6");
    reg_read(REG_STATUS, status);
    if (!status[STATUS_LOG_FULL])
      fail("STATUS LOG_FULL clear with 256 records in the log (interface specification 5.1)");
    for (int s = 0; s < SITES; s++) begin
      reg_expect(REG_FAIL_COUNT + 16'(s), stream.fail_count[s], $sformatf("FAIL_COUNT site %0d", s),
                 "specification 5.6");
      reg_expect(REG_DROPPED + 16'(s), dropped[s], $sformatf("DROPPED site %0d", s), "specification 5.6");
      if (dropped[s] == 0)
        fail($sformatf("bench: no record dropped at site %0d", s));
    end
    log_seen.delete();
    read_log(LOG_RECORDS);
    for (int i = 0; i < LOG_RECORDS && i < taken.size(); i++)
      if (log_seen[i] !== taken[i])
        fail($sformatf("log record %0d: expected %s, seen %s (specification 5.6)", i, describe_record(taken[i]),
                       describe_record(log_seen[i])));
    reg_expect(REG_LOG_LEVEL, 0, "LOG_LEVEL after reading the full log", "interface specification 5.4");
    stream.records.delete();
  endtask

  // A log read holds a record in the formatter, which must then be neither lost nor
  // doubled.
  task test_merge_log_reads();
    logic [31:0] level;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] count;
    logic [31:0] dropped;
    int          logged [SITES];
    step("log reads while four sites fail every cycle");
    control(CONTROL_CLEAR_LOG | CONTROL_CLEAR_COUNTS);
    add_plain(2);
    for (int n = 0; n < 200; n++)
      plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'hF, random_channels());
    add_plain(4);
    void'(add_halt());
    link_wait_idle();
    clear_statistics();
    log_seen.delete();
    control(CONTROL_START);
    level = 0;
    while (!stream.done || level != 0) begin
      reg_read(REG_LOG_LEVEL, level);
      if (level != 0) begin
        reg_read(REG_LOG_LOW, low);
        reg_read(REG_LOG_HIGH, high);
        log_seen.push_back({high, low});
      end
    end
    core_cycles(DRAIN_CYCLES);
    reg_read(REG_LOG_LEVEL, level);
    read_log(int'(level));
    compare_with_drops(log_seen, stream.records, logged);
    reg_expect(REG_LOG_DROPPED, 0, "LOG_DROPPED", "specification 5.6");
    for (int s = 0; s < SITES; s++) begin
      reg_read(REG_FAIL_COUNT + 16'(s), count);
      reg_read(REG_DROPPED + 16'(s), dropped);
      check_value($sformatf("FAIL_COUNT site %0d", s), count, stream.fail_count[s], "specification 5.6");
      if (count != logged[s] + dropped)
        fail($sformatf("site %0d: FAIL_COUNT %0d is not logged %0d plus DROPPED %0d (specification 5.6)", s, count,
                       logged[s], dropped));
      if (dropped == 0)
        fail($sformatf("site %0d: no record dropped with four fails per cycle (specification 5.6)", s));
    end
    note($sformatf("%0d records read while four sites failed", log_seen.size()));
    stream.records.delete();
    control(CONTROL_CLEAR_COUNTS);
  endtask

  // ==========================================================================
  // Playback control
  // ==========================================================================

  task test_playback_control();
    logic [31:0] status;
    logic [31:0] data;
    int          first;

    step("buffer level");
    add_plain(39);
    void'(add_halt());
    link_wait_idle(40);
    reg_expect(REG_BUFFER_LEVEL, 40, "BUFFER_LEVEL with 40 vectors sent", "interface specification 5");
    run_playback("forty vectors");
    reg_expect(REG_BUFFER_LEVEL, 0, "BUFFER_LEVEL after HALT", "interface specification 5, specification 5.1");

    step("counted loops, repeats and the reserved opcode");
    add_plain(3);
    void'(pattern_add(plain_codes(pattern_next_address()), 1, OP_NOP, 3));
    void'(add_counted_loop(3, 4, 2));
    void'(pattern_add(plain_codes(pattern_next_address()), 3, OP_RESERVED, 2));
    void'(add_counted_loop(2, 1, 0));
    void'(add_counted_loop(5, 2, 1));
    void'(pattern_add(plain_codes(pattern_next_address()), 0, OP_NOP, 255));
    add_plain(2);
    void'(pattern_add(plain_codes(pattern_next_address()), 0, OP_HALT, 9));
    run_playback("counted loops and repeats");

    step("START while running");
    add_plain(300);
    void'(add_halt());
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    core_cycles(60);
    control(CONTROL_START);
    wait_playback();
    check_playback();

    step("underrun");
    add_plain(20);
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    core_cycles(150);
    reg_read(REG_STATUS, status);
    check_value("STATUS RUNNING, DONE and UNDERRUN with the pattern run dry", status[2:0], 3'b101, "interface specification 5.1");
    stream.allow_gaps = 1;
    add_plain(10);
    void'(add_halt());
    wait_playback();
    check_playback();
    stream.allow_gaps = 0;
    reg_write(REG_STATUS, 32'h4);
    stream.underrun = 0;
    reg_expect(REG_STATUS, expected_status(0, 1), "STATUS after writing 1 to UNDERRUN", "interface specification 5.1");

    step("abort");
    add_plain(400);
    void'(add_halt());
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    core_cycles(100);
    control(CONTROL_ABORT);
    core_cycles(40);
    if (stream.mode != MODE_STOPPED)
      fail("playback did not stop after ABORT (interface specification 5.2)");
    reg_read(REG_STATUS, status);
    check_value("STATUS RUNNING and DONE after ABORT", status[1:0], 2'b00, "interface specification 5.2");
    reg_expect(REG_ISSUED, stream.issued, "ISSUED after ABORT", "interface specification 5.2");
    reg_expect(REG_BUFFER_LEVEL, 0, "BUFFER_LEVEL after ABORT", "interface specification 5.2");
    core_cycles(DRAIN_CYCLES);
    check_log();
    add_plain(30);
    void'(add_halt());
    run_playback("playback after ABORT");

    step("IN_MATCH_LOOP");
    add_plain(3);
    first = add_match_loop(3, 1);
    set_ready_all(first, 150);
    void'(add_halt());
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    while (!stream.loop_active)
      @(posedge bus.core_clk);
    core_cycles(30);
    reg_read(REG_STATUS, status);
    check_value("STATUS RUNNING and IN_MATCH_LOOP in a loop", {status[STATUS_IN_MATCH_LOOP], status[STATUS_RUNNING]},
                2'b11, "interface specification 5.1");
    wait_playback();
    check_playback();

    step("no unmasked site");
    reg_write(REG_FAIL_LIMIT, 1);
    add_plain(2);
    plan_fail(pattern_add(set_code(plain_codes(pattern_next_address()), 0, CODE_H), 0), 4'hF, 16'h0001);
    add_plain(30);
    first = add_match_loop(2, 1);
    set_ready_all(first, 0);
    add_plain(3);
    void'(add_halt());
    run_playback("loop with every site masked by the fail limit");
    reg_write(REG_FAIL_LIMIT, 0);
  endtask

  // ==========================================================================
  // Pattern rules
  // ==========================================================================

  task expect_pattern_error(string name);
    logic [31:0] status;
    int          waited;
    step($sformatf("pattern error: %s", name));
    waited = 0;
    while (link_queue.size() > 0 && waited < 3000) begin
      @(posedge bus.core_clk);
      waited++;
    end
    core_cycles(20);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_PATTERN_ERROR])
      fail($sformatf("%s: STATUS PATTERN_ERROR clear (specification 2.2, 5.1)", name));
    core_reset_pulse();
    reg_expect(REG_STATUS, 0, $sformatf("STATUS after the core reset that follows '%s'", name), "interface specification 6.1");
  endtask

  task test_pattern_rules();
    logic [31:0] status;
    add_plain(2);
    void'(pattern_add(plain_codes(pattern_next_address()), 0, OP_ENDL));
    add_plain(2);
    step("pattern error flag, write 1 to clear");
    link_wait_idle();
    reg_read(REG_STATUS, status);
    if (!status[STATUS_PATTERN_ERROR])
      fail("end of a counted loop without its start: STATUS PATTERN_ERROR clear (specification 5.1)");
    reg_write(REG_STATUS, 32'h8);
    reg_read(REG_STATUS, status);
    if (status[STATUS_PATTERN_ERROR])
      fail("STATUS PATTERN_ERROR still set after writing 1 to it (interface specification 5.1)");
    core_reset_pulse();

    add_plain(1);
    void'(pattern_add(plain_codes(pattern_next_address()), 0, OP_ENDM));
    add_plain(4);
    expect_pattern_error("end of a match loop without its start");

    void'(pattern_add(plain_codes(pattern_next_address()), 0, OP_LOOP));
    add_plain(1);
    void'(pattern_add(window_codes(pattern_next_address()), 0, OP_MLOOP));
    void'(pattern_add(window_codes(pattern_next_address()), 0, OP_ENDM));
    add_plain(4);
    void'(pattern_add(plain_codes(pattern_next_address()), 0, OP_ENDL, 1));
    add_plain(4);
    expect_pattern_error("match loop inside a counted loop");

    void'(pattern_add(window_codes(pattern_next_address()), 0, OP_MLOOP));
    void'(pattern_add(window_codes(pattern_next_address()), 0, OP_ENDM));
    add_plain(1);
    void'(pattern_add(plain_codes(pattern_next_address()), 0, OP_NOP, 1));
    add_plain(4);
    expect_pattern_error("post-loop vector with a repeat count");

    void'(pattern_add(window_codes(pattern_next_address()), 0, OP_MONE));
    add_plain(2);
    void'(pattern_add(plain_codes(pattern_next_address()), 0, OP_LOOP));
    void'(pattern_add(plain_codes(pattern_next_address()), 0, OP_ENDL, 1));
    add_plain(4);
    expect_pattern_error("counted loop among the four vectors after MONE");

    // the review's case of two match loops two vectors apart breaks the post-loop rule
    void'(pattern_add(window_codes(pattern_next_address()), 0, OP_MLOOP));
    void'(pattern_add(window_codes(pattern_next_address()), 0, OP_ENDM));
    add_plain(2);
    void'(pattern_add(window_codes(pattern_next_address()), 0, OP_MLOOP));
    void'(pattern_add(window_codes(pattern_next_address()), 0, OP_ENDM));
    add_plain(4);
    expect_pattern_error("second match loop two vectors after the first");

    void'(pattern_add(plain_codes(pattern_next_address()), 0, OP_LOOP));
    add_plain(1000);
    void'(pattern_add(plain_codes(pattern_next_address()), 0, OP_ENDL));
    add_plain(2);
    expect_pattern_error("counted-loop body of 1,002 vectors");

    step("playback after the pattern errors");
    playback_after_reset("after the pattern errors");
  endtask

  task test_registers();
    check_register_map();
    program_default_sets();
    for (int s = 0; s < SITES; s++)
      set_latency(s, 1 + 5 * s);
    for (int s = 0; s < SITES; s++)
      for (int r = 0; r < 48; r++)
        if (sites[s].deskew[r / 3][r % 3] != 0)
          site_write(s, r, 16'h0);
    test_playback_control();
    test_fifo_drops();
    test_log_full();
    test_log_read_race();
    test_merge_full_log();
    test_merge_log_reads();
    test_pattern_rules();

    // the START, ABORT and log-poll rules, which also run alone
    test_log_poll();
    test_start_after_done();
    test_abort_at_halt();
    test_start_while_running();
  endtask
