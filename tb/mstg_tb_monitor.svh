// ----------------------------------------------------------------------------
// mstg_tb_monitor.svh: edge-code observer, device model, port checks
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Histories, indexed by pins cycle modulo RING
  // ==========================================================================

  localparam int RING = 64;

  issue_t      issue_ring       [RING];
  longint      issue_ring_cycle [RING];
  logic [15:0] own_ring         [SITES][RING];
  logic [15:0] carried_ring     [SITES][RING];
  logic [15:0] dut_strobe_ring  [SITES][RING];
  logic [1:0]  resp_ring        [SITES][RING][CHANNELS];
  logic [15:0] resp_valid_ring  [SITES][RING];
  logic [15:0] lost_ring        [SITES][RING];

  // ==========================================================================
  // Observer state and statistics
  // ==========================================================================

  bit          observe_enable = 0;
  bit          power_on_done = 0;
  longint      reset_assert_cycle = -100;
  longint      last_masked [SITES];
  int          undefined_results = 0;
  int          masked_zero_cycles [SITES];

  bit          measuring = 0;
  longint      measure_cycles = 0;
  longint      measure_vectors = 0;
  longint      measure_fires = 0;
  longint      measure_links = 0;
  longint      measure_first = -1;
  longint      measure_last = 0;

  longint      model_enabled [SITES];
  longint      model_dropped [SITES];
  longint      dut_fires     [SITES];

  // Window vectors fail before their loop's ready index, and other vectors fail
  // where fail_plan names the address, site and channels.
  int          ready_table [int];
  logic [19:0] fail_plan   [int];

  function void set_ready(int loop_address, int site, int index);
    ready_table[loop_address * SITES + site] = index;
  endfunction

  function void set_ready_all(int loop_address, int index);
    for (int s = 0; s < SITES; s++)
      set_ready(loop_address, s, index);
  endfunction

  function void plan_fail(int address, logic [3:0] site_mask, logic [15:0] channel_mask);
    fail_plan[address] = {site_mask, channel_mask};
  endfunction

  function int first_strobe(logic [47:0] codes);
    for (int c = 0; c < CHANNELS; c++)
      if (is_strobe(channel_code(codes, c)))
        return c;
    return -1;
  endfunction

  function bit device_fails(int site, int channel, issue_t issue);
    int          key;
    int          ready;
    logic [19:0] plan;
    if (issue.window) begin
      key   = issue.loop_start * SITES + site;
      ready = ready_table.exists(key) ? ready_table[key] : 0;
      if (ready < 0 || issue.loop_index < 32'(ready))
        return channel == first_strobe(issue.codes);
      return 0;
    end
    if (!fail_plan.exists(issue.address))
      return 0;
    plan = fail_plan[issue.address];
    return plan[16 + site] && plan[channel];
  endfunction

  function logic [1:0] pass_value(logic [2:0] code);
    case (code)
      CODE_L:  return 2'b10;
      CODE_H:  return 2'b01;
      CODE_Z:  return 2'b00;
      default: return noise_rng.chance(50) ? 2'b01 : 2'b10;
    endcase
  endfunction

  function logic [1:0] fail_value(logic [2:0] code);
    logic [1:0] value;
    do
      value = 2'(noise_rng.next());
    while (strobe_passes(code, value));
    return value;
  endfunction

  // ==========================================================================
  // Observer
  // ==========================================================================

  function bit site_permissive(int site, longint k);
    if (!stream.site_enable[site])
      return 1;
    if (k - last_masked[site] <= 24)
      return 1;
    if (stream.loop_active && stream.loop_exit_cause == CAUSE_TIMEOUT && stream.loop_exit_cycle >= 0
        && stream.loop_exit_cycle - k <= 12 && !stream.loop_matched[site])
      return 1;
    return 0;
  endfunction

  // A masked site may drive all-zero codes. The specification does not say whether
  // site_en follows the masks, so both readings are accepted there.
  function bit site_matches(int site, longint k);
    return bus.edge_code[site] === sites[site].step_codes
           || (bus.edge_code[site] === '0 && site_permissive(site, k));
  endfunction

  // A site with a deskew rewrite in flight may show the old or the new value
  function bit evaluate_all(issue_t issue, longint k);
    bit all_match;
    all_match = 1;
    for (int s = 0; s < SITES; s++) begin
      sites[s].use_pending = 0;
      sites[s].evaluate(issue);
      if (!site_matches(s, k) && sites[s].deskew_settle(k)) begin
        sites[s].use_pending = 1;
        sites[s].evaluate(issue);
        if (!site_matches(s, k))
          sites[s].use_pending = 0;
      end
      if (!site_matches(s, k))
        all_match = 0;
    end
    return all_match;
  endfunction

  function string describe_issue(issue_t issue);
    if (!issue.valid)
      return "no vector";
    return $sformatf("vector at address %0d, count %0d%s", issue.address, issue.count,
                     issue.window ? $sformatf(", loop index %0d", issue.loop_index) : "");
  endfunction

  function string describe_candidate(candidate_t candidate);
    case (candidate.action)
      ACT_IDLE:  return "no vector";
      ACT_STOP:  return "playback stopped";
      ACT_EXIT:  return $sformatf("post-loop %s", describe_issue(candidate.issue));
      default:   return describe_issue(candidate.issue);
    endcase
  endfunction

  // Sites must hold the evaluation of the expected word
  function void report_edges(longint k, int limit);
    int reported;
    reported = 0;
    for (int s = 0; s < SITES; s++)
      for (int i = 0; i < 48; i++)
        if (bus.edge_code[s][8*i +: 8] !== sites[s].step_codes[8*i +: 8] && reported < limit) begin
          reported++;
          fail($sformatf("  site %0d channel %0d edge %s: expected 0x%02h, seen 0x%02h", s, i / 3,
                         i % 3 == 0 ? "A" : i % 3 == 1 ? "B" : "C", sites[s].step_codes[8*i +: 8],
                         bus.edge_code[s][8*i +: 8]));
        end
  endfunction

  task observe_cycle();
    candidate_t list [$];
    candidate_t alternatives [$];
    candidate_t chosen;
    issue_t     next;
    int         found;
    bit         mismatch;
    bit         blind;
    bit         carries;
    longint     k;
    k = bus.cycle;
    mismatch = 0;

    // codes in reset are judged from the second edge after assertion
    if (!bus.core_rst_n || k <= reset_assert_cycle + 2) begin
      if (k >= reset_assert_cycle + 2 && power_on_done)
        for (int s = 0; s < SITES; s++)
          if (bus.edge_code[s] !== '0)
            fail($sformatf("site %0d edge codes 0x%0h during core reset, expected zero (interface specification 6.1)",
                           s, bus.edge_code[s]));
      for (int s = 0; s < SITES; s++)
        sites[s].evaluate(idle_issue());
      record_cycle(idle_issue(), k, 1, 0);
      return;
    end

    // stopped with nothing carried
    carries = 0;
    for (int s = 0; s < SITES; s++)
      if (sites[s].has_carry())
        carries = 1;
    if (stream.mode == MODE_STOPPED && !stream.aborting && !carries) begin
      stream.tset_settle(k);
      for (int s = 0; s < SITES; s++)
        void'(sites[s].deskew_settle(k));
      for (int s = 0; s < SITES; s++)
        if (bus.edge_code[s] !== '0) begin
          fail($sformatf("site %0d edge codes 0x%0h with playback stopped, expected zero (specification 5.2)",
                         s, bus.edge_code[s]));
          break;
        end
      for (int s = 0; s < SITES; s++) begin
        sites[s].evaluate(idle_issue());
        sites[s].commit();
      end
      record_cycle(idle_issue(), k, 0, 1);
      return;
    end

    for (int s = 0; s < SITES; s++)
      void'(sites[s].deskew_settle(k));
    stream.candidates(k, list);
    found = -1;
    foreach (list[i])
      if (found < 0 && evaluate_all(list[i].issue, k))
        found = i;

    if (found >= 0) begin
      chosen = list[found];
    end else begin
      // name the slip, then follow the design so that later checks stay meaningful
      alternatives.delete();
      if (list[0].action != ACT_IDLE) begin
        chosen.action = ACT_IDLE;
        chosen.issue  = idle_issue();
        chosen.cause  = 0;
        alternatives.push_back(chosen);
      end
      if (list[0].action == ACT_EXIT && stream.next_issue(next)) begin
        chosen.action = ACT_ISSUE;
        chosen.issue  = next;
        alternatives.push_back(chosen);
      end
      if (list[0].action == ACT_ISSUE && stream.loop_active) begin
        chosen.action = ACT_EXIT;
        chosen.issue  = stream.post_loop_issue();
        chosen.cause  = CAUSE_MATCH;
        alternatives.push_back(chosen);
      end
      mismatch = 1;
      foreach (alternatives[i])
        if (found < 0 && evaluate_all(alternatives[i].issue, k))
          found = i;
      if (found >= 0) begin
        chosen = alternatives[found];
        fail($sformatf("edge codes: expected %s at the pins, the design shows %s (%s)",
                       describe_candidate(list[0]), describe_candidate(chosen),
                       list[0].action == ACT_EXIT || chosen.action == ACT_EXIT ? "specification 4.3, 5.3" : "specification 4.1, 5.2"));
        if (list[0].action == ACT_EXIT && chosen.action == ACT_ISSUE)
          stream.loosen_exit(k + 1);
      end else begin
        chosen = list[0];
        void'(evaluate_all(chosen.issue, k));
        fail($sformatf("edge codes of %s do not match the model (specification 3.3)", describe_candidate(list[0])));
        report_edges(k, 6);
      end
    end

    if (stream.loop_active && stream.loop_uncertain && stream.loop_uncertain_cause == CAUSE_NO_SITE) begin
      blind = 1;
      for (int s = 0; s < SITES; s++)
        if (!(site_permissive(s, k) && bus.edge_code[s] === '0))
          blind = 0;
      if (blind)
        blind_exit = 1;
    end

    record_cycle(chosen.issue, k, 0, !mismatch);
    for (int s = 0; s < SITES; s++)
      sites[s].commit();
    stream.commit(chosen, k);
    for (int s = 0; s < SITES; s++)
      if (stream.site_masked(s))
        last_masked[s] = k;
  endtask

  localparam logic [383:0] FIRE_BITS = {48{8'h80}};

  // Sites hold the evaluation of this cycle's word
  function void record_cycle(issue_t issue, longint k, bit in_reset, bit verified);
    int          slot;
    int          fires;
    logic [15:0] strobes;
    slot = int'(k % RING);
    issue_ring[slot]       = issue;
    issue_ring_cycle[slot] = k;
    for (int s = 0; s < SITES; s++) begin
      for (int c = 0; c < CHANNELS; c++)
        strobes[c] = bus.edge_code[s][24*c + 23];
      dut_strobe_ring[s][slot] = strobes;
      own_ring[s][slot]        = in_reset ? 16'h0 : sites[s].step_strobe_own;
      carried_ring[s][slot]    = in_reset ? 16'h0 : sites[s].step_strobe_carried;
      lost_ring[s][slot]       = in_reset ? 16'h0 : sites[s].step_strobe_lost;
      resp_valid_ring[s][slot] = '0;
      if (!in_reset && bus.edge_code[s] === '0 && sites[s].step_codes != '0)
        masked_zero_cycles[s]++;
      fires = $countones(bus.edge_code[s] & FIRE_BITS);
      dut_fires[s] += fires;
      if (measuring && (issue.valid || (measure_first >= 0 && stream.mode == MODE_RUNNING)))
        measure_fires += fires;
      if (!in_reset) begin
        model_enabled[s] += sites[s].step_enabled;
        model_dropped[s] += sites[s].step_dropped;
      end
    end

    // The workload window runs from the first vector to HALT at the pins, and a
    // vector counts only if every code matched.
    if (measuring && (issue.valid || (measure_first >= 0 && stream.mode == MODE_RUNNING))) begin
      if (measure_first < 0) begin
        measure_first = k;
        measure_links = link_transfers;
      end
      measure_last = k;
      measure_cycles++;
      if (issue.valid && verified)
        measure_vectors++;
      if (issue.valid && opcode_of(stream.pattern[issue.address]) == OP_HALT)
        measuring = 0;
    end
  endfunction

  // ==========================================================================
  // Device model
  // ==========================================================================

  logic [31:0] device_return [SITES];

  task device_cycle();
    longint      k;
    longint      fired;
    longint      owner;
    longint      vector_cycle;
    int          latency;
    int          slot;
    int          owner_slot;
    logic [1:0]  value;
    logic [2:0]  code;
    logic [15:0] strobes;
    k = bus.cycle;
    for (int s = 0; s < SITES; s++) begin
      latency = sites[s].latency;
      fired   = k - latency;
      slot    = int'(fired % RING);
      device_return[s] = noise_rng.next();
      strobes = fired >= 0 && issue_ring_cycle[slot] == fired ? dut_strobe_ring[s][slot] : 16'h0;
      if (strobes != 0)
        for (int c = 0; c < CHANNELS; c++)
          if (strobes[c] && (own_ring[s][slot][c] || carried_ring[s][slot][c])) begin
            owner      = own_ring[s][slot][c] ? fired : fired - 1;
            owner_slot = int'(owner % RING);
            if (owner > reset_assert_cycle && issue_ring_cycle[owner_slot] == owner
                && issue_ring[owner_slot].valid) begin
              code  = channel_code(issue_ring[owner_slot].codes, c);
              value = device_fails(s, c, issue_ring[owner_slot]) ? fail_value(code) : pass_value(code);
              resp_ring[s][owner_slot][c]       = value;
              resp_valid_ring[s][owner_slot][c] = 1'b1;
              device_return[s][2*c +: 2]        = value;
            end
          end

      // the vector whose carried strobes fired one cycle after its own has all returns now
      vector_cycle = k - latency - 1;
      slot         = int'(vector_cycle % RING);
      if (vector_cycle > reset_assert_cycle && issue_ring_cycle[slot] == vector_cycle && issue_ring[slot].valid)
        finish_compare(s, vector_cycle, latency);
    end
    bus.cmp_ret_s0 = device_return[0];
    bus.cmp_ret_s1 = device_return[1];
    bus.cmp_ret_s2 = device_return[2];
    bus.cmp_ret_s3 = device_return[3];
  endtask

  function void finish_compare(int site, longint vector_cycle, int latency);
    issue_t      issue;
    logic [15:0] fail_mask;
    logic [2:0]  code;
    bit          undefined;
    int          slot;
    slot      = int'(vector_cycle % RING);
    issue     = issue_ring[slot];
    fail_mask = '0;
    undefined = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      code = channel_code(issue.codes, c);
      if (is_strobe(code)) begin
        if (lost_ring[site][slot][c] || !resp_valid_ring[site][slot][c])
          undefined = 1;
        else if (!strobe_passes(code, resp_ring[site][slot][c]))
          fail_mask[c] = 1'b1;
      end
    end
    if (undefined) begin
      if (!stream.site_masked(site))
        undefined_results++;
      return;
    end
    stream.report_result(site, issue, fail_mask, vector_cycle + latency);
  endfunction

  // ==========================================================================
  // Cycle processes, called by the bench module
  // ==========================================================================

  int      posedges_since_release = 0;
  bit      rp_ack_previous = 0;
  realtime ack_rise_time = -1.0;
  realtime core_edge_time = 0.0;

  function void on_core_posedge();
    watchdog();
    core_edge_time = $realtime;
    if (!bus.core_rst_n)
      posedges_since_release = 0;
    else if (posedges_since_release < 1000)
      posedges_since_release++;
  endfunction

  // pattern link ready is a register output, low in reset and two cycles after it
  task on_core_negedge();
    if (!observe_enable)
      return;
    observe_cycle();
    device_cycle();
    link_cycle();
    if (power_on_done && bus.pl_ready === 1'b1 && (!bus.core_rst_n || posedges_since_release < 2))
      fail($sformatf("pl_ready high %s (interface specification 1.1)",
                     !bus.core_rst_n ? "during core reset" : "within two cycles after core reset"));
    if (bus.core_rst_n && bus.pl_ready !== 1'b0 && bus.pl_ready !== 1'b1 && posedges_since_release > 4)
      fail("pl_ready unknown after reset");
  endtask

  // A core reset withdraws the core's acknowledge level, but the port's acknowledge synchronizer
  // has no reset: an acknowledge that it sampled before the reset still completes its access,
  // on the first or second reg_clk edge after core_rst_n falls. Any other acknowledge crosses
  // the synchronizer's two stages and the rp_ack register after the core reset ends, so it
  // rises on the third reg_clk edge after core_rst_n rises at the earliest.
  localparam int CARRIED_ACK_EDGES = 2;
  localparam int FIRST_ACK_EDGE    = 3;

  // Resets as they stood at the last rising edge of reg_clk, where rp_ack changes
  bit      core_reset_at_edge = 0;
  bit      reg_reset_at_edge = 0;
  int      reg_edges_after_core_release = 0;
  int      reg_edges_after_core_assert = 1000;
  int      ack_rise_edge = -1;
  bit      ack_carried = 0;
  longint  ack_rises = 0;
  realtime reg_rise_time = -1.0;

  function void on_reg_posedge();
    reg_rise_time      = $realtime;
    core_reset_at_edge = !bus.core_rst_n;
    reg_reset_at_edge  = !bus.reg_rst_n;
    if (!bus.core_rst_n)
      reg_edges_after_core_release = 0;
    else if (reg_edges_after_core_release < 1000)
      reg_edges_after_core_release++;
    if (reg_edges_after_core_assert < 1000)
      reg_edges_after_core_assert++;
  endfunction

  // reg_clk-domain registers of the port take every change at a rising edge of reg_clk,
  // a register reset aside
  function void reg_port_changed(string name);
    if (!power_on_done || bus.reg_rst_n !== 1'b1 || bus.test_mode === 1'b1)
      return;
    if ($realtime != reg_rise_time)
      fail($sformatf("%s changed at %0.3f ns, between reg_clk rising edges (the last at %0.3f ns): a core reset reached the reg_clk domain without an edge (interface specification 6)",
                     name, $realtime, reg_rise_time));
  endfunction

  function void on_reg_negedge();
    if (bus.rp_ack === 1'b1 && !rp_ack_previous) begin
      ack_rise_time      = $realtime - REG_PERIOD_NS / 2.0;
      ack_rise_edge      = reg_edges_after_core_release;
      ack_carried        = reg_edges_after_core_assert >= 1 && reg_edges_after_core_assert <= CARRIED_ACK_EDGES;
      ack_rises++;
    end
    if (observe_enable && power_on_done) begin
      if (bus.rp_ack === 1'b1 && !rp_ack_previous && reg_reset_at_edge)
        fail("rp_ack raised while the register port is in reset (interface specification 1.2, 7)");
      else if (bus.rp_ack === 1'b1 && !rp_ack_previous && core_reset_at_edge && !ack_carried)
        fail($sformatf("rp_ack raised while the core is in reset, on reg_clk rising edge %0d after core_rst_n fell, where only an acknowledge sampled before the reset may complete, by edge %0d (interface specification 1.2, 7)",
                       reg_edges_after_core_assert, CARRIED_ACK_EDGES));
      else if (bus.rp_ack === 1'b1 && !rp_ack_previous && bus.test_mode === 1'b0 && !ack_carried
               && reg_edges_after_core_release < FIRST_ACK_EDGE)
        fail($sformatf("rp_ack raised on reg_clk rising edge %0d after core_rst_n rose, expected edge %0d at the earliest: an acknowledge after the reset crosses two synchronizer stages and the rp_ack register (interface specification 6)",
                       reg_edges_after_core_release, FIRST_ACK_EDGE));
      if (bus.rp_ack === 1'b1 && !rp_ack_previous && !bus.rp_req)
        fail("rp_ack raised without a request (interface specification 1.2)");
      if (bus.rp_ack === 1'b1 && !bus.reg_rst_n)
        fail("rp_ack high during register reset (interface specification 6.2)");
    end
    rp_ack_previous = bus.rp_ack === 1'b1;
  endfunction
