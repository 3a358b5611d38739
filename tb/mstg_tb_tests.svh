// ----------------------------------------------------------------------------
// mstg_tb_tests.svh: playback scenarios of the bench runs
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Pattern helpers
  // ==========================================================================

  function logic [2:0] strobe_code(int index);
    case (index % 4)
      0:       return CODE_L;
      1:       return CODE_H;
      2:       return CODE_Z;
      default: return CODE_V;
    endcase
  endfunction

  function logic [2:0] drive_code(int index);
    case (index % 4)
      0:       return CODE_D0;
      1:       return CODE_D1;
      2:       return CODE_X;
      default: return CODE_P;
    endcase
  endfunction

  function logic [2:0] any_code();
    return 3'(rng.next());
  endfunction

  // Random codes on channels 0 to 9 and the identity on 10 to 15
  function logic [47:0] plain_codes(int address);
    logic [47:0] codes;
    codes = '0;
    for (int c = 0; c < 10; c++)
      codes = set_code(codes, c, any_code());
    return identity_codes(address, codes);
  endfunction

  // Strobes on channels 0 to 3, so that the device decides the match
  function logic [47:0] window_codes(int address);
    logic [47:0] codes;
    codes = '0;
    for (int c = 0; c < 4; c++)
      codes = set_code(codes, c, strobe_code(address + c));
    for (int c = 4; c < 10; c++)
      codes = set_code(codes, c, any_code());
    return identity_codes(address, codes);
  endfunction

  function void add_plain(int count, int select = 0);
    for (int i = 0; i < count; i++)
      void'(pattern_add(plain_codes(pattern_next_address()), select));
  endfunction

  function int add_halt(int select = 0);
    return pattern_add(plain_codes(pattern_next_address()), select, OP_HALT);
  endfunction

  // Match loop of body vectors and its four plain post-loop vectors, returning its
  // first address
  function int add_match_loop(int body, int select = 0, int post_select = -1);
    int first;
    first = pattern_next_address();
    if (body == 1)
      void'(pattern_add(window_codes(first), select, OP_MONE));
    else
      for (int i = 0; i < body; i++)
        void'(pattern_add(window_codes(first + i), select,
                          i == 0 ? OP_MLOOP : i == body - 1 ? OP_ENDM : OP_NOP));
    add_plain(4, post_select < 0 ? select : post_select);
    return first;
  endfunction

  function int add_counted_loop(int body, int passes, int select = 0);
    int first;
    first = pattern_next_address();
    for (int i = 0; i < body; i++)
      void'(pattern_add(plain_codes(first + i), select,
                        i == 0 ? OP_LOOP : i == body - 1 ? OP_ENDL : OP_NOP,
                        i == body - 1 ? passes - 1 : 0));
    return first;
  endfunction

  task program_default_sets();
    tset_program(0, make_tset(128, 8, 64, 100));
    tset_program(1, make_tset(128, 20, 90, 60));
    tset_program(2, make_tset(128, 40, 110, 30));
    tset_program(3, make_tset(128, 0, 127, 127));
    for (int t = 0; t < 4; t++)
      stream.tset_settle(bus.cycle + 1000);
  endtask

  task set_latencies(int l0, int l1, int l2, int l3);
    set_latency(0, l0);
    set_latency(1, l1);
    set_latency(2, l2);
    set_latency(3, l3);
  endtask

  task write_timeout(int unsigned cycles);
    reg_write(REG_MATCH_TIMEOUT, cycles);
  endtask

  // ==========================================================================
  // Workload, a sustained stream over the link with all channels active
  // ==========================================================================

  task test_workload();
    localparam int VECTORS = 6000;
    logic [47:0] codes;
    int          address;
    logic [15:0] strobes;
    step("setup");
    tset_program(1, make_tset(128, 12, 70, 100));
    stream.tset_settle(bus.cycle + 1000);
    set_latencies(4, 9, 13, 16);
    for (int s = 0; s < SITES; s++) begin
      site_write(s, 3 * (5 + s) + 2, 16'd40);
      site_write(s, 3 * 9, 16'(20 + 10 * s));
    end

    step("pattern");
    for (int n = 0; n < VECTORS; n++) begin
      codes   = '0;
      strobes = '0;
      for (int c = 0; c < CHANNELS; c++)
        if (rng.chance(75)) begin
          codes = set_code(codes, c, CODE_P);
        end else begin
          codes      = set_code(codes, c, strobe_code(int'(rng.next())));
          strobes[c] = 1'b1;
        end
      address = pattern_add(codes, 1, n == VECTORS - 1 ? OP_HALT : OP_NOP);
      if (n % 50 == 25 && strobes != 0)
        plan_fail(address, 4'b0001 << ((n / 50) % 4), strobes);
    end

    // fill the buffer ahead of playback, then play while the link keeps streaming
    while (link_transfers < 1000 && link_queue.size() > 0)
      @(posedge bus.core_clk);
    core_cycles(20);
    clear_statistics();
    measuring       = 1;
    measure_first   = -1;
    measure_cycles  = 0;
    measure_vectors = 0;
    measure_fires   = 0;
    step("playback");
    control(CONTROL_START);
    wait_playback(VECTORS + 4000);
    measure_links = link_transfers - measure_links;
    check_playback();

    if (measure_cycles == 0)
      fail("workload: no vector reached the pins");
    else begin
      print_figure("edges_per_cycle", 192.0 * real'(measure_vectors) / real'(measure_cycles));
      print_figure("edge_fires_per_cycle", real'(measure_fires) / real'(measure_cycles));
      print_figure("vectors_per_cycle", real'(measure_vectors) / real'(measure_cycles));
      print_figure("link_vectors_per_cycle", real'(measure_links) / real'(link_last_transfer - measure_first + 1));
      print_figure("workload_start_ns", real'(measure_first) * core_period_ns);
      print_figure("workload_end_ns", real'(measure_last + 1) * core_period_ns);
      if (measure_vectors != VECTORS)
        fail($sformatf("workload: %0d of %0d vectors reached the pins whole", measure_vectors, VECTORS));
      if (measure_cycles != VECTORS)
        fail($sformatf("workload: %0d vectors took %0d cycles at the pins, expected one per cycle (specification 5.2)",
                       VECTORS, measure_cycles));
    end
  endtask

  // ==========================================================================
  // Match loops of 1, 2, 3 and 17 vectors, exits at every body position
  // ==========================================================================

  task test_loops();
    int latency [3][SITES];
    int bodies [4];
    int first;
    int timeout;
    latency[0] = '{1, 1, 1, 1};
    latency[1] = '{16, 16, 16, 16};
    latency[2] = '{16, 3, 9, 1};
    bodies     = '{1, 2, 3, 17};
    step("setup");
    program_default_sets();

    for (int config_index = 0; config_index < 3; config_index++) begin
      set_latencies(latency[config_index][0], latency[config_index][1], latency[config_index][2],
                    latency[config_index][3]);
      write_timeout(0);

      // match exits, the matching vector at every body position
      add_plain(4);
      foreach (bodies[b])
        for (int position = 0; position < bodies[b]; position++) begin
          first = add_match_loop(bodies[b], (b + position) % 4);
          set_ready_all(first, bodies[b] + position);
          add_plain(1, position % 4);
        end
      if (config_index == 0) begin
        first = add_match_loop(64, 1, 2);
        set_ready_all(first, 5);
        add_plain(1);
      end
      void'(add_halt());
      run_playback($sformatf("match exits, latencies %0d %0d %0d %0d", latency[config_index][0],
                             latency[config_index][1], latency[config_index][2], latency[config_index][3]));

      // timeouts, with site 3 matched and sites 0 to 2 never
      if (config_index < 2)
        foreach (bodies[b]) begin
          timeout = 40 + 7 * b + 3 * bodies[b] + 5 * config_index;
          write_timeout(timeout);
          add_plain(3);
          first = add_match_loop(bodies[b], b % 4);
          for (int s = 0; s < 3; s++)
            set_ready(first, s, -1);
          set_ready(first, 3, 1);
          add_plain(2);
          void'(add_halt());
          run_playback($sformatf("timeout %0d, body %0d, latency %0d", timeout, bodies[b],
                                 latency[config_index][0]));
        end

      // a match decided in the cycle of the timeout gives the match cause
      if (config_index < 2) begin
        write_timeout(9 + latency[config_index][0] + 13);
        add_plain(3);
        first = add_match_loop(3, 1);
        set_ready_all(first, 9);
        add_plain(2);
        void'(add_halt());
        run_playback($sformatf("match and timeout in one cycle, latency %0d", latency[config_index][0]));
      end
    end
  endtask

  // ==========================================================================
  // Tag filter, so that matches from an earlier loop do not end the next
  // ==========================================================================

  task test_tags();
    int first;
    int second;
    int third;
    step("setup");
    program_default_sets();
    set_latencies(16, 8, 4, 1);

    write_timeout(0);
    add_plain(3);
    first  = add_match_loop(2, 0);
    second = add_match_loop(2, 1);
    set_ready_all(first, 3);
    set_ready_all(second, 24);
    add_plain(2);
    void'(add_halt());
    run_playback("two-vector loops, second ends on its own match");

    add_plain(3);
    first  = add_match_loop(1, 2);
    second = add_match_loop(1, 3);
    set_ready_all(first, 2);
    set_ready_all(second, 21);
    add_plain(2);
    void'(add_halt());
    run_playback("one-vector loops, second ends on its own match");

    add_plain(3);
    first  = add_match_loop(3, 0);
    second = add_match_loop(2, 1);
    set_ready_all(first, 1);
    set_ready(second, 0, 30);
    set_ready(second, 1, 12);
    set_ready(second, 2, 5);
    set_ready(second, 3, 2);
    add_plain(2);
    void'(add_halt());
    run_playback("second loop, sites ready at different indexes");

    write_timeout(70);
    add_plain(3);
    first  = add_match_loop(2, 0);
    second = add_match_loop(2, 2);
    set_ready_all(first, 3);
    set_ready_all(second, -1);
    add_plain(2);
    void'(add_halt());
    run_playback("second loop never matches and times out");

    write_timeout(0);
    add_plain(3);
    first = add_match_loop(1, 0);
    third = add_match_loop(3, 1);
    set_ready_all(first, 0);
    set_ready_all(third, 90);
    add_plain(2);
    void'(add_halt());
    run_playback("match later than 64 cycles after the loop start");
  endtask

  // ==========================================================================
  // Edge plus deskew at legal period sequences, carries and overrun
  // ==========================================================================

  // Deskew of channels 0 to 3 from a list of offsets, rotated per site
  task program_deskew_offsets(int offsets [$]);
    for (int s = 0; s < SITES; s++)
      for (int c = 0; c < 4; c++)
        for (int e = 0; e < EDGES; e++)
          site_write(s, 3 * c + e, 16'(offsets[(3 * c + e + 2 * s) % offsets.size()]));
  endtask

  task clear_deskew_offsets();
    for (int s = 0; s < SITES; s++)
      for (int r = 0; r < 12; r++)
        if (sites[s].deskew[r / 3][r % 3] != 0)
          site_write(s, r, 16'h0);
  endtask

  // Channels 0 to 3 alternate a pulse (A and B) and a strobe (C), so no channel and
  // edge is enabled in two vectors running
  function logic [47:0] edge_sweep_codes(int index, int address, bit drive_only);
    logic [47:0] codes;
    codes = '0;
    for (int c = 0; c < 4; c++)
      codes = set_code(codes, c, (index + c) % 2 == 0 ? CODE_P : drive_only ? CODE_D1 : strobe_code(index + c));
    for (int c = 4; c < 10; c++)
      codes = set_code(codes, c, drive_only ? drive_code(int'(rng.next())) : any_code());
    return identity_codes(address, codes);
  endfunction

  task check_exact_placement(string phase);
    for (int s = 0; s < SITES; s++) begin
      if (model_dropped[s] != 0)
        fail($sformatf("%s: the model dropped %0d edges at site %0d in a sequence meant to place all",
                       phase, model_dropped[s], s));
      if (dut_fires[s] != model_enabled[s])
        fail($sformatf("%s: site %0d fired %0d edges for %0d enabled, expected each exactly once (specification 3.3)",
                       phase, s, dut_fires[s], model_enabled[s]));
    end
    note($sformatf("%s: %0d enabled edges at site 0, %0d fired", phase, model_enabled[0], dut_fires[0]));
  endtask

  task test_edges();
    int          offsets [$];
    int          phase;
    int          period;
    int          choice;
    int          menu_period [7];
    step("setup");
    set_latencies(3, 16, 1, 8);

    // constant 128 over a wrap of the accumulator
    offsets = '{0, 127, 128, 200, 255};
    program_deskew_offsets(offsets);
    tset_program(0, make_tset(128, 0, 0, 0));
    tset_program(4, make_tset(128, 0, 0, 0));
    stream.tset_settle(bus.cycle + 1000);
    for (int n = 0; n < 600; n++)
      void'(pattern_add(edge_sweep_codes(n, pattern_next_address(), 0), n == 300 ? 20 : 4,
                        n == 599 ? OP_HALT : OP_NOP));
    run_playback("period 128, offsets 0 to 255");
    check_exact_placement("period 128");

    // alternating 136 and 120, fine phase 0 and 8
    offsets = '{0, 120, 127, 128, 200, 247};
    program_deskew_offsets(offsets);
    tset_program(5, make_tset(136, 0, 0, 0));
    tset_program(6, make_tset(120, 0, 0, 0));
    stream.tset_settle(bus.cycle + 1000);
    for (int n = 0; n < 520; n++)
      void'(pattern_add(edge_sweep_codes(n, pattern_next_address(), 0), n % 2 == 0 ? 5 : 6,
                        n == 519 ? OP_HALT : OP_NOP));
    run_playback("periods 136 and 120");
    check_exact_placement("periods 136 and 120");

    // alternating 255 and 1, fine phase 0 and 127
    offsets = '{0, 1, 64, 127, 128};
    program_deskew_offsets(offsets);
    tset_program(2, make_tset(255, 0, 0, 0));
    tset_program(3, make_tset(1, 0, 0, 0));
    stream.tset_settle(bus.cycle + 1000);
    for (int n = 0; n < 520; n++)
      void'(pattern_add(edge_sweep_codes(n, pattern_next_address(), 0), n % 2 == 0 ? 2 : 3,
                        n == 519 ? OP_HALT : OP_NOP));
    run_playback("periods 255 and 1");
    check_exact_placement("periods 255 and 1");

    // random legal walk, acc[6:0] + period within 128 to 255
    offsets     = '{0, 50, 100, 127, 128};
    menu_period = '{1, 64, 100, 128, 160, 200, 255};
    program_deskew_offsets(offsets);
    for (int t = 0; t < 7; t++)
      tset_program(1 + t, make_tset(menu_period[t], 0, 0, 0));
    stream.tset_settle(bus.cycle + 1000);
    phase = 0;
    for (int n = 0; n < 520; n++) begin
      do
        choice = rng.range(0, 6);
      while (phase + menu_period[choice] < 128 || phase + menu_period[choice] > 255);
      void'(pattern_add(edge_sweep_codes(n, pattern_next_address(), 0), 1 + choice,
                        n == 519 ? OP_HALT : OP_NOP));
      phase = (phase + menu_period[choice]) % 128;
    end
    run_playback("random legal period walk");
    check_exact_placement("random legal period walk");

    // collision at site 1 and an edge beyond the next slot at site 2
    clear_deskew_offsets();
    site_write(1, 0, 16'd100);
    site_write(2, 3 * 1 + 1, 16'd300);
    tset_program(5, make_tset(178, 0, 0, 0));
    tset_program(6, make_tset(78, 0, 0, 0));
    tset_program(4, make_tset(128, 0, 0, 0));
    stream.tset_settle(bus.cycle + 1000);
    for (int n = 0; n < 40; n++)
      void'(pattern_add(set_code(set_code(edge_sweep_codes(n, pattern_next_address(), 1), 0, CODE_P), 1, CODE_P),
                        n == 10 ? 5 : n == 11 ? 6 : 4, n == 39 ? OP_HALT : OP_NOP));
    run_playback("collision and an edge beyond the next slot");
    if (!sites[1].overrun_events || !sites[2].overrun_events || sites[0].overrun_events || sites[3].overrun_events)
      fail("model: the collision case should overrun sites 1 and 2 only");

    // illegal constant period 130
    site_write(1, 0, 16'd0);
    site_write(2, 3 * 1 + 1, 16'd0);
    tset_program(7, make_tset(130, 10, 50, 90));
    stream.tset_settle(bus.cycle + 1000);
    for (int s = 0; s < SITES; s++)
      sites[s].overrun_events = 0;
    for (int n = 0; n < 100; n++)
      void'(pattern_add(edge_sweep_codes(n, pattern_next_address(), 1), 7, n == 99 ? OP_HALT : OP_NOP));
    run_playback("illegal constant period 130");
    for (int s = 0; s < SITES; s++)
      if (sites[s].overrun_events == 0)
        fail("model: a constant period of 130 should overrun every site");

    // Every edge sits at offset 0 here, so that only the slot check can set overrun.
    tset_program(1, make_tset(0, 0, 0, 0));
    tset_program(2, make_tset(256, 0, 0, 0));
    tset_program(3, make_tset(300, 0, 0, 0));
    tset_program(4, make_tset(128, 0, 0, 0));
    stream.tset_settle(bus.cycle + 1000);
    for (int s = 0; s < SITES; s++)
      sites[s].overrun_events = 0;
    for (int n = 0; n < 120; n++)
      void'(pattern_add(random_codes(), n % 30 == 10 ? 1 + n / 30 % 3 : 4, n == 119 ? OP_HALT : OP_NOP));
    run_playback("illegal periods, every edge in its own slot");
    for (int s = 0; s < SITES; s++)
      if (model_dropped[s] != 0 || sites[s].overrun_events == 0)
        fail($sformatf("model: site %0d should overrun through the slot check alone", s));

    test_wide_deskew();
  endtask

  // ==========================================================================
  // Deskew and edges over the whole 16-bit range
  // ==========================================================================

  function logic [47:0] random_codes();
    logic [47:0] codes;
    codes = '0;
    for (int c = 0; c < CHANNELS; c++)
      codes = set_code(codes, c, any_code());
    return codes;
  endfunction

  // Kind 0 puts the offset in the own or the next slot, kind 1 in the next slot or beyond,
  // and kind 2 below zero, so that the offset wraps past 65,535.
  function logic [15:0] deskew_target(int kind);
    case (kind)
      0:       return 16'(rng.range(0, 63));
      1:       return 16'(rng.range(128, 191));
      default: return 16'(rng.range(-128, -65));
    endcase
  endfunction

  // Every timing set holds the base of each edge plus 0 to 127, so that a deskew of
  // target - base puts the offset near its target.
  task program_wide_deskew(int round, logic [15:0] base [EDGES]);
    logic [15:0] value;
    for (int s = 0; s < SITES; s++)
      for (int c = 0; c < CHANNELS; c++)
        for (int e = 0; e < EDGES; e++) begin
          if (rng.chance(10))
            value = 16'(rng.next());
          else
            value = deskew_target((c + e + s + round) % 3) - base[e];
          site_write(s, 3 * c + e, value);
        end
  endtask

  task check_all_deskew(string when);
    for (int s = 0; s < SITES; s++)
      for (int r = 0; r < 3 * CHANNELS; r++)
        reg_expect(site_cfg_address(s, r), expected_register(site_cfg_address(s, r)),
                   $sformatf("site %0d DESKEW %0d %s", s, r, when), "interface specification 4");
  endtask

  // The log is disabled while every channel takes random codes, because a dropped strobe
  // leaves its compare undefined.
  task test_wide_deskew();
    logic [15:0] base [EDGES];
    int          period [TIMING_SETS];
    int          phase;
    int          choice;
    int          select;
    configure(4'hF, 0);
    set_latencies(7, 2, 16, 11);
    for (int round = 0; round < 3; round++) begin
      for (int e = 0; e < EDGES; e++)
        case (round)
          0:       base[e] = 16'(rng.range(256, 32767));
          1:       base[e] = 16'(rng.range(33024, 65279));
          default: base[e] = 16'(rng.next());
        endcase
      for (int t = 0; t < TIMING_SETS; t++) begin
        period[t] = t == 0 ? 128 : rng.range(1, 255);
        tset_program(t, make_tset(period[t], base[0] + 16'(rng.range(0, 127)), base[1] + 16'(rng.range(0, 127)),
                                  base[2] + 16'(rng.range(0, 127))));
      end
      stream.tset_settle(bus.cycle + 1000);
      program_wide_deskew(round, base);
      check_all_deskew($sformatf("in round %0d", round));

      // Legal period walk. Set 0 holds period 128, which fits every phase.
      phase = 0;
      for (int n = 0; n < 400; n++) begin
        do
          choice = rng.range(0, TIMING_SETS - 1);
        while (choice != 0 && (phase + period[choice] < 128 || phase + period[choice] > 255));
        select = choice == 0 && rng.chance(25) ? rng.range(TIMING_SETS, 31) : choice;
        void'(pattern_add(random_codes(), select, n == 399 ? OP_HALT : OP_NOP));
        phase = (phase + period[choice]) % 128;
      end
      run_playback($sformatf("deskew over the full range, round %0d", round));
      note($sformatf("round %0d: %0d enabled edges at site 0, %0d dropped, %0d fired", round, model_enabled[0],
                     model_dropped[0], dut_fires[0]));
    end
    configure(4'hF, 1);
  endtask

  // ==========================================================================
  // Compare latency 1 and 16 with injected fails
  // ==========================================================================

  // Channels 0 and 1 alternate H and L (0 carried, 1 not), 2 alternates V and Z
  // (carried), 3 takes random strobes (own slot)
  function logic [47:0] compare_codes(int index, int address);
    logic [47:0] codes;
    codes = '0;
    codes = set_code(codes, 0, index % 2 == 0 ? CODE_H : CODE_L);
    codes = set_code(codes, 1, index % 2 == 0 ? CODE_L : CODE_H);
    codes = set_code(codes, 2, index % 2 == 0 ? CODE_V : CODE_Z);
    codes = set_code(codes, 3, strobe_code(int'(rng.next())));
    for (int c = 4; c < 10; c++)
      codes = set_code(codes, c, any_code());
    return identity_codes(address, codes);
  endfunction

  function void add_compare_block(int count, int fail_every, logic [3:0] sites_allowed);
    int          address;
    logic [3:0]  site_mask;
    logic [15:0] channels;
    for (int n = 0; n < count; n++) begin
      address = pattern_add(compare_codes(n, pattern_next_address()), 0);
      if (fail_every > 0 && n % fail_every == 3) begin
        do
          site_mask = 4'(rng.next()) & sites_allowed;
        while (site_mask == 0 || $countones(site_mask) > 2);
        channels = 16'(rng.next()) & 16'h03FF;
        if (channels == 0)
          channels = 16'h0001;
        plan_fail(address, site_mask, channels);
      end
    end
  endfunction

  // One site fails on each vector, in turn, so that the merge takes every record
  function void add_rotating_fails(int per_site);
    add_plain(2);
    for (int n = 0; n < SITES * per_site; n++)
      plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'b0001 << (n % SITES), random_channels());
    add_plain(2);
    void'(add_halt());
  endfunction

  // A lone fail at site 3 leaves the round robin at site 3 before every site fails at once
  function void add_fail_burst(int vectors, int repeat_count = 0);
    add_plain(2);
    plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0), 4'b1000, 16'h0001);
    add_plain(12);
    for (int n = 0; n < vectors; n++)
      plan_fail(pattern_add(strobe_codes(pattern_next_address()), 0, OP_NOP, repeat_count), 4'hF, random_channels());
    add_plain(4);
    void'(add_halt());
  endfunction

  // The log is left unread, so the merge model gives the site drops and log losses exactly.
  task play_counted(string name, output int unsigned dropped [SITES], input int limit = 60_000);
    logic [63:0] taken [$];
    int          logged;
    step(name);
    link_wait_idle(8, 20_000, 1);
    clear_statistics();
    control(CONTROL_START);
    wait_playback(limit);
    merge_fail_records(stream.fail_events, 3, taken, dropped);
    logged = taken.size() > LOG_RECORDS ? LOG_RECORDS : taken.size();
    reg_expect(REG_ISSUED, stream.issued, "ISSUED", "specification 5.2");
    reg_expect(REG_LOG_LEVEL, logged, "LOG_LEVEL", "specification 5.6");
    reg_expect(REG_LOG_DROPPED, taken.size() - logged, "LOG_DROPPED", "specification 5.6");
    for (int s = 0; s < SITES; s++) begin
      reg_expect(REG_FAIL_COUNT + 16'(s), stream.fail_count[s], $sformatf("FAIL_COUNT site %0d", s), "specification 5.6");
      reg_expect(REG_DROPPED + 16'(s), dropped[s], $sformatf("DROPPED site %0d", s), "specification 5.6");
    end
    control(CONTROL_CLEAR_LOG);
  endtask

  task test_compare();
    int unsigned dropped [SITES];
    int first;
    step("setup");
    program_default_sets();
    for (int s = 0; s < SITES; s++) begin
      site_write(s, 3 * 0 + 2, 16'd60);
      site_write(s, 3 * 2 + 2, 16'd155);
      site_write(s, 3 * 3 + 2, 16'd27);
    end

    for (int config_index = 0; config_index < 2; config_index++) begin
      if (config_index == 0)
        set_latencies(1, 16, 1, 16);
      else
        set_latencies(16, 1, 16, 1);
      add_plain(4);
      add_compare_block(80, 6, 4'hF);
      first = add_match_loop(3, 0);
      set_ready_all(first, 7);
      add_compare_block(80, 6, 4'hF);
      void'(add_halt());
      run_playback($sformatf("injected fails, latencies %s", config_index == 0 ? "1 16 1 16" : "16 1 16 1"));
      check_site_fail_masks();
    end

    step("fail limit");
    control(CONTROL_CLEAR_COUNTS);
    reg_write(REG_FAIL_LIMIT, 3);
    add_plain(2);
    for (int n = 0; n < 8; n++) begin
      plan_fail(pattern_add(compare_codes(n, pattern_next_address()), 0), 4'b0010, 16'h0003);
      add_plain(5);
    end
    first = add_match_loop(2, 0);
    set_ready(first, 0, 4);
    set_ready(first, 1, -1);
    set_ready(first, 2, 6);
    set_ready(first, 3, 2);
    add_compare_block(30, 6, 4'b1101);
    void'(add_halt());
    run_playback("fail limit 3 at site 1");

    // START clears the mask but not the count, so one more fail is logged
    add_plain(2);
    for (int n = 0; n < 4; n++) begin
      plan_fail(pattern_add(compare_codes(n, pattern_next_address()), 0), 4'b0010, 16'h0003);
      add_plain(5);
    end
    void'(add_halt());
    run_playback("fail limit 3 at site 1, count already at the limit");
    reg_write(REG_FAIL_LIMIT, 0);

    step("site enable");
    configure(4'b1011, 1);
    add_plain(2);
    add_compare_block(40, 4, 4'hF);
    first = add_match_loop(3, 0);
    set_ready(first, 0, 3);
    set_ready(first, 1, 5);
    set_ready(first, 2, -1);
    set_ready(first, 3, 1);
    void'(add_halt());
    run_playback("site 2 disabled");

    step("log disabled");
    configure(4'hF, 0);
    add_plain(2);
    add_compare_block(40, 4, 4'hF);
    void'(add_halt());
    run_playback("log enable clear");
    configure(4'hF, 1);

    step("clear counts");
    add_compare_block(24, 4, 4'hF);
    void'(add_halt());
    run_playback("fails before clear counts", 60_000, 0);
    control(CONTROL_CLEAR_COUNTS);
    for (int s = 0; s < SITES; s++) begin
      reg_expect(REG_FAIL_COUNT + 16'(s), 0, $sformatf("FAIL_COUNT site %0d after CLEAR_COUNTS", s), "interface specification 5.2");
      reg_expect(REG_DROPPED + 16'(s), 0, $sformatf("DROPPED site %0d after CLEAR_COUNTS", s), "interface specification 5.2");
    end
    control(CONTROL_CLEAR_LOG);
    reg_expect(REG_LOG_LEVEL, 0, "LOG_LEVEL after CLEAR_LOG", "interface specification 5.2");

    step("fail counts past 512");
    add_rotating_fails(256);
    play_counted("256 fails at each site", dropped);
    add_rotating_fails(384);
    play_counted("640 fails at each site", dropped);
    for (int s = 0; s < SITES; s++)
      if (stream.fail_count[s] != 640)
        fail($sformatf("bench: site %0d counted %0d fails, 640 planned", s, stream.fail_count[s]));

    // Both counters hold values when CLEAR_COUNTS is written, so that state the clear
    // leaves behind shows in the counts after it.
    step("drops after clear counts");
    add_fail_burst(40);
    play_counted("drops before CLEAR_COUNTS", dropped);
    control(CONTROL_CLEAR_COUNTS);
    for (int s = 0; s < SITES; s++) begin
      reg_expect(REG_FAIL_COUNT + 16'(s), 0, $sformatf("FAIL_COUNT site %0d after CLEAR_COUNTS", s), "interface specification 5.2");
      reg_expect(REG_DROPPED + 16'(s), 0, $sformatf("DROPPED site %0d after CLEAR_COUNTS", s), "interface specification 5.2");
    end

    // Each burst vector is issued 256 times, so that every site drops more than 65,536
    // records after the clear and DROPPED carries into its third byte.
    add_fail_burst(352, 255);
    play_counted("drops after CLEAR_COUNTS", dropped, 120_000);
    for (int s = 0; s < SITES; s++)
      if (dropped[s] <= 65_536)
        fail($sformatf("bench: only %0d records dropped at site %0d", dropped[s], s));
    note($sformatf("%0d fails at each site, %0d %0d %0d %0d dropped at the FIFOs", stream.fail_count[0], dropped[0],
                   dropped[1], dropped[2], dropped[3]));
  endtask

  // ==========================================================================
  // Fails located from the log and registers alone
  // ==========================================================================

  // The host's view of ISSUED and the log, with every fail located through the loop
  // records
  task locate_from_log(int first_address, int loops_expected);
    int unsigned   counts [$];
    int            addresses [$];
    logic [63:0]   loop_records [$];
    logic [63:0]   fail_records [$];
    int            address;
    logic [19:0]   plan;
    logic [31:0]   issued;
    reg_expect(REG_STATUS, expected_status(0, 1), "STATUS after HALT", "interface specification 5.1");
    reg_read(REG_ISSUED, issued);
    check_value("ISSUED", issued, stream.issued, "specification 5.2");
    log_seen.delete();
    read_log(stream.records.size());
    compare_records(log_seen, stream.records);
    stream.records.delete();
    foreach (log_seen[i])
      if (log_seen[i][63:62] == 2'b10)
        loop_records.push_back(log_seen[i]);
      else if (log_seen[i][63:62] == 2'b01) begin
        fail_records.push_back(log_seen[i]);
        counts.push_back(log_seen[i][31:0]);
      end
    if (loop_records.size() != loops_expected)
      fail($sformatf("locate: %0d loop records, expected %0d (specification 5.3)", loop_records.size(), loops_expected));
    counts.sort();
    host_locate(stream.pattern, first_address, loop_records, counts, addresses);

    // every fail record lands on a vector that the device failed at that site
    foreach (fail_records[i]) begin
      address = -1;
      foreach (counts[j])
        if (counts[j] == fail_records[i][31:0])
          address = addresses[j];
      plan = fail_plan.exists(address) ? fail_plan[address] : '0;
      if (address < 0 || !plan[16 + int'(fail_records[i][61:60])] || (fail_records[i][47:32] & ~plan[15:0]) != 0)
        fail($sformatf("locate: %s maps to address %0d, where no such fail was injected (specification 5.6)",
                       describe_record(fail_records[i]), address));
    end
    foreach (loop_records[i])
      note($sformatf("loop %0d: %s", i, describe_record(loop_records[i])));
    note($sformatf("located %0d fail records through %0d loop records", fail_records.size(), loop_records.size()));
  endtask

  task locate_scenario(int round);
    int loops [2];
    int first_address;
    int address;
    step($sformatf("locate round %0d", round));
    set_latencies(rng.range(1, 16), rng.range(1, 16), rng.range(1, 16), rng.range(1, 16));
    write_timeout(0);
    first_address = pattern_next_address();

    add_plain(rng.range(2, 5));
    add_compare_block(12, 4, 4'hF);
    void'(pattern_add(plain_codes(pattern_next_address()), 1, OP_NOP, rng.range(1, 5)));
    void'(add_counted_loop(rng.range(2, 4), rng.range(1, 4), 2));
    for (int l = 0; l < 2; l++) begin
      loops[l] = add_match_loop(rng.range(1, 12), rng.range(0, 3));
      for (int s = 0; s < SITES; s++)
        set_ready(loops[l], s, rng.range(0, 40));
      add_plain(rng.range(0, 3));
      address = pattern_add(plain_codes(pattern_next_address()), 0, OP_NOP, rng.range(0, 3));
      plan_fail(address, 4'(rng.range(1, 15)), 16'h03FF);
    end
    add_compare_block(40, 5, 4'hF);
    void'(add_counted_loop(3, 2, 1));
    add_compare_block(20, 4, 4'hF);
    void'(add_halt());

    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    wait_playback();
    locate_from_log(first_address, 2);
  endtask

  task test_locate();
    program_default_sets();
    for (int round = 0; round < 5; round++)
      locate_scenario(round);

    // the log read rules, which also run alone
    test_log_clear_pair();
    test_log_read_take();
  endtask

  // ==========================================================================
  // Timing sets rewritten while vectors select them
  // ==========================================================================

  // Every vector enables A, B and C, so a torn set shows at the pins
  function logic [47:0] tset_codes(int address);
    logic [47:0] codes;
    codes = '0;
    codes = set_code(codes, 0, CODE_P);
    codes = set_code(codes, 1, CODE_H);
    codes = set_code(codes, 2, CODE_D1);
    codes = set_code(codes, 3, CODE_D0);
    codes = set_code(codes, 4, CODE_V);
    for (int c = 5; c < 10; c++)
      codes = set_code(codes, c, any_code());
    return identity_codes(address, codes);
  endfunction

  task rewrite_while_playing(int index, tset_t value, string what);
    longint requested;
    tset_program(index, value);
    requested = last_req_cycle;
    note($sformatf("%s: set %0d written (high word requested in cycle %0d, acknowledged in cycle %0d)", what,
                   index, requested, last_ack_cycle));
  endtask

  task test_tsets();
    int          first;
    int          rewritten [2];
    longint      rewrite_cycle;
    logic [31:0] data;
    step("setup");
    program_default_sets();
    set_latencies(4, 4, 4, 4);
    tset_program(3, make_tset(128, 10, 40, 70));
    tset_program(4, make_tset(128, 5, 45, 85));
    tset_program(5, make_tset(128, 30, 80, 20));
    stream.tset_settle(bus.cycle + 1000);

    step("rewrites during a stream");
    for (int n = 0; n < 400; n++)
      void'(pattern_add(tset_codes(pattern_next_address()), 3, n == 399 ? OP_HALT : OP_NOP));
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    core_cycles(30);
    rewrite_while_playing(3, make_tset(128, 20, 60, 110), "stream");
    core_cycles(10);
    rewrite_while_playing(3, make_tset(128, 2, 90, 120), "stream");
    rewrite_while_playing(3, make_tset(128, 64, 1, 33), "stream");
    wait_playback();
    check_playback();
    if (stream.tset_switch_cycle[3] < 0)
      fail("stream: set 3 never switched to its new contents at the pins (specification 3.1)");

    step("deskew rewrites during a stream");
    for (int n = 0; n < 300; n++)
      void'(pattern_add(tset_codes(pattern_next_address()), 3, n == 299 ? OP_HALT : OP_NOP));
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    core_cycles(40);
    site_write(1, 3 * 0 + 0, 16'd37);
    core_cycles(10);
    site_write(2, 3 * 1 + 2, 16'd60);
    site_write(0, 3 * 2 + 0, 16'd90);
    wait_playback();
    check_playback();
    for (int s = 0; s < 3; s++)
      if (sites[s].pend_valid)
        fail($sformatf("bench: the deskew rewrite of site %0d was never settled", s));
    site_write(1, 3 * 0 + 0, 16'd0);
    site_write(2, 3 * 1 + 2, 16'd0);
    site_write(0, 3 * 2 + 0, 16'd0);

    step("rewrites during a match loop");
    add_plain(3, 4);
    first = add_match_loop(4, 4, 5);
    set_ready_all(first, 260);
    add_plain(8, 5);
    void'(add_halt(5));
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    while (!stream.loop_active)
      @(posedge bus.core_clk);
    core_cycles(20);
    rewrite_while_playing(5, make_tset(128, 50, 100, 10), "loop");
    rewrite_while_playing(4, make_tset(128, 15, 55, 95), "loop");
    if (!stream.loop_active)
      fail("bench: the match loop ended before the rewrites were acknowledged");
    wait_playback();
    check_playback();

    step("staging and unused sets");
    tset_program(6, make_tset(128, 11, 22, 33));
    reg_write(REG_TSET + 16'(2 * 6), {16'd70, 16'd128});
    reg_expect(REG_TSET + 16'(2 * 6), expected_register(REG_TSET + 16'(2 * 6)), "set 6 low word after a staged write",
               "interface specification 5.3");
    reg_write(REG_TSET + 16'(2 * 7 + 1), {16'd110, 16'd90});
    stream.tset_settle(bus.cycle + 1000);
    check_value("set 7 period from the staged word", stream.tsets[7].period, 128, "bench");
    for (int r = 12; r < 16; r++)
      reg_expect(REG_TSET + 16'(r), expected_register(REG_TSET + 16'(r)),
                 $sformatf("TSET word %0d", r), "interface specification 5.3");
    reg_write(REG_TSET + 16'(2 * 20), 32'h1234_5678);
    reg_write(REG_TSET + 16'(2 * 20 + 1), 32'h9ABC_DEF0);
    reg_expect(REG_TSET + 16'(2 * 20), 0, "TSET_LOW of set 20", "interface specification 5.3");
    reg_expect(REG_TSET + 16'(2 * 20 + 1), 0, "TSET_HIGH of set 20", "interface specification 5.3");
    stream.tset_settle(bus.cycle + 1000);
    tset_program(12, make_tset(128, 3, 33, 66));
    for (int n = 0; n < 40; n++)
      void'(pattern_add(tset_codes(pattern_next_address()), n % 4 == 0 ? 7 : n % 4 == 1 ? 20 : n % 4 == 2 ? 6 : 12,
                        n == 39 ? OP_HALT : OP_NOP));
    run_playback("sets 6, 7, 12 and select 20");

    // Set 0 differs from every upper set, so that a select of 16 or more that reached set
    // select - 16 or select - 8 shows at the pins.
    step("sets 8 to 15 and selects past the table");
    for (int t = 8; t < TIMING_SETS; t++)
      tset_program(t, make_tset(128, 4 * t, 40 + 3 * t, 70 + 2 * t));
    stream.tset_settle(bus.cycle + 1000);
    for (int r = 16; r < 2 * TIMING_SETS + 4; r++)
      reg_expect(REG_TSET + 16'(r), expected_register(REG_TSET + 16'(r)), $sformatf("TSET word %0d", r),
                 "interface specification 5.3");
    for (int n = 0; n < 300; n++)
      void'(pattern_add(tset_codes(pattern_next_address()), n % 2 == 0 ? 8 + (n / 2) % 8 : 16 + (n / 2) % 16,
                        n == 299 ? OP_HALT : OP_NOP));
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    core_cycles(40);
    rewrite_cycle = bus.cycle;
    rewritten     = '{14, 9};
    rewrite_while_playing(14, make_tset(128, 25, 75, 115), "upper sets");
    rewrite_while_playing(9, make_tset(128, 60, 5, 45), "upper sets");
    wait_playback();
    check_playback();
    foreach (rewritten[i])
      if (rewritten[i] < TIMING_SETS && stream.tset_switch_cycle[rewritten[i]] < rewrite_cycle)
        fail($sformatf("upper sets: set %0d never switched to its new contents at the pins (specification 3.1)",
                       rewritten[i]));
  endtask

  // ==========================================================================
  // Random patterns
  // ==========================================================================

  task test_random();
    int first;
    int kind;
    step("setup");
    for (int t = 0; t < TIMING_SETS; t++)
      tset_program(t, make_tset(128, rng.range(0, 100), rng.range(0, 127), 90));
    stream.tset_settle(bus.cycle + 1000);
    for (int s = 0; s < SITES; s++)
      for (int r = 0; r < 12; r++)
        site_write(s, rng.range(0, 47), 16'(rng.range(0, 150)));
    for (int s = 0; s < SITES; s++)
      for (int c = 0; c < CHANNELS; c++)
        if (sites[s].deskew[c][2] > 16'd37)
          site_write(s, 3 * c + 2, 16'd37);

    link_gap_percent = 20;
    for (int round = 0; round < 6; round++) begin
      set_latencies(rng.range(1, 16), rng.range(1, 16), rng.range(1, 16), rng.range(1, 16));
      write_timeout(round % 3 == 1 ? 90 : 0);
      add_plain(3);
      for (int block = 0; block < 8; block++) begin
        kind = rng.range(0, 4);
        case (kind)
          0: add_compare_block(rng.range(4, 20), 5, 4'hF);
          1: void'(add_counted_loop(rng.range(2, 6), rng.range(1, 5), rng.range(0, 31)));
          2: begin
            first = add_match_loop(rng.range(1, 9), rng.range(0, 31));
            for (int s = 0; s < SITES; s++)
              set_ready(first, s, round % 3 == 1 && rng.chance(30) ? -1 : rng.range(0, 30));
          end
          3: void'(pattern_add(plain_codes(pattern_next_address()), rng.range(0, 31), OP_NOP, rng.range(1, 6)));
          default: void'(pattern_add(plain_codes(pattern_next_address()), rng.range(0, 31), OP_RESERVED,
                                     rng.range(0, 2)));
        endcase
      end
      add_plain(2);
      void'(add_halt());
      run_playback($sformatf("random round %0d", round));
    end
  endtask

  // ==========================================================================
  // Long run, with tags wrapping and counts past 2^20
  // ==========================================================================

  task test_long();
    int first;
    int second;
    watchdog_cycles = 1_500_000;
    ack_limit       = 2000;
    step("setup");
    program_default_sets();
    set_latencies(16, 1, 7, 12);
    write_timeout(600_000);
    add_plain(3);
    add_compare_block(20, 4, 4'hF);
    first = add_match_loop(1, 0);
    set_ready_all(first, TAG_HALF + 70_000);
    add_compare_block(40, 4, 4'hF);
    second = add_match_loop(1, 1);
    set_ready_all(second, -1);
    add_compare_block(40, 4, 4'hF);
    void'(add_halt());
    step("match after 2^19 cycles, then a timeout of 600,000");
    link_wait_idle();
    clear_statistics();
    control(CONTROL_START);
    wait_playback(1_400_000);
    locate_from_log(0, 2);
    if (stream.issued <= 32'd1_048_576)
      fail($sformatf("long: only %0d vectors issued, expected more than 2^20", stream.issued));
  endtask
