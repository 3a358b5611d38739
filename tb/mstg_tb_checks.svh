// ----------------------------------------------------------------------------
// mstg_tb_checks.svh: playback, register and log checks
// ----------------------------------------------------------------------------

  // Results of the last vector reach the log within this many cycles of the pins
  localparam int DRAIN_CYCLES = 64;

  bit          check_overrun = 1;
  bit          blind_exit = 0;
  logic [63:0] log_seen [$];

  // ==========================================================================
  // Bench start
  // ==========================================================================

  task bench_init();
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 12.0;
    rng       = new(seed);
    noise_rng = new(seed * 7 + 3);
    stream    = new();
    for (int s = 0; s < SITES; s++) begin
      sites[s]       = new();
      last_masked[s] = -1000;
    end
    for (int i = 0; i < RING; i++)
      issue_ring_cycle[i] = -1;
    bus.core_rst_n     = 1'b0;
    bus.reg_rst_n      = 1'b0;
    bus.pl_valid       = 1'b0;
    bus.pl_data        = '0;
    bus.rp_req         = 1'b0;
    bus.rp_we          = 1'b0;
    bus.rp_addr        = '0;
    bus.rp_wdata       = '0;
    bus.cmp_ret_s0     = '0;
    bus.cmp_ret_s1     = '0;
    bus.cmp_ret_s2     = '0;
    bus.cmp_ret_s3     = '0;
    bus.scan_en        = 1'b0;
    bus.test_mode      = 1'b0;
    bus.scan_in        = '0;
    reset_assert_cycle = 0;
    observe_enable     = 1;
    core_cycles(10);
    @(posedge bus.core_clk);
    #1;
    bus.core_rst_n = 1'b1;
    @(posedge bus.reg_clk);
    #1;
    bus.reg_rst_n = 1'b1;
    core_cycles(8);
    power_on_done = 1;
    clear_statistics();
  endtask

  // Model side of a core reset, which empties the buffer and log and clears the
  // sets, site configuration and counters
  function void model_core_reset();
    stream.core_reset();
    foreach (link_queue[i])
      stream.pattern.push_back(link_queue[i]);
    for (int s = 0; s < SITES; s++) begin
      sites[s].core_reset();
      last_masked[s] = -1000;
    end
    staged_low         = '0;
    reset_assert_cycle = bus.cycle;
    fail_plan.delete();
    ready_table.delete();
  endfunction

  // ==========================================================================
  // Playback
  // ==========================================================================

  function void clear_statistics();
    for (int s = 0; s < SITES; s++) begin
      model_enabled[s] = 0;
      model_dropped[s] = 0;
      dut_fires[s]     = 0;
    end
    undefined_results  = 0;
    for (int s = 0; s < SITES; s++)
      masked_zero_cycles[s] = 0;
    blind_exit         = 0;
  endfunction

  task wait_playback(int limit = 60_000);
    int waited;
    waited = 0;
    while (!(stream.done && stream.mode == MODE_STOPPED) && waited < limit) begin
      core_cycles(16);
      waited += 16;
    end
    if (!stream.done)
      fail($sformatf("playback did not reach its HALT vector at the pins within %0d cycles (specification 5.2)", limit));
    core_cycles(DRAIN_CYCLES);
  endtask

  task run_playback(string name, int limit = 60_000, bit read_log = 1);
    step(name);
    link_wait_idle(8, 20_000, 1);
    clear_statistics();
    control(CONTROL_START);
    wait_playback(limit);
    check_playback(read_log);
  endtask

  function string describe_record(logic [63:0] record);
    case (record[63:62])
      2'b01:   return $sformatf("fail record site %0d mask 0x%04h count %0d", record[61:60], record[47:32],
                                record[31:0]);
      2'b10:   return $sformatf("loop record cause %0d mask 0x%0h iterations %0d post-loop count %0d",
                                record[61:60], record[59:56], record[55:32], record[31:0]);
      2'b00:   return $sformatf("empty record 0x%016h", record);
      default: return $sformatf("record of unknown type 0x%016h", record);
    endcase
  endfunction

  // Loop records keep their order, and so do the fail records of each site
  function void compare_records(logic [63:0] seen [$], logic [63:0] expected [$]);
    bit taken [];
    int match;
    taken = new[expected.size()];
    foreach (seen[i]) begin
      match = -1;
      foreach (expected[j])
        if (match < 0 && !taken[j] && expected[j][63:62] == seen[i][63:62]
            && (seen[i][63:62] != 2'b01 || expected[j][61:60] == seen[i][61:60]))
          match = j;
      if (match < 0) begin
        fail($sformatf("log record %0d: %s was not expected (specification 5.6)", i, describe_record(seen[i])));
        continue;
      end
      taken[match] = 1;
      if (seen[i] !== expected[match]) begin
        if (blind_exit && seen[i][63:62] == 2'b10 && expected[match][61:60] == 2'(CAUSE_NO_SITE)
            && seen[i][63:56] == expected[match][63:56])
          note($sformatf("loop record %s accepted on cause and mask alone: no site showed the exit",
                         describe_record(seen[i])));
        else
          fail($sformatf("log record %0d: expected %s, seen %s (specification 5.6)", i, describe_record(expected[match]),
                         describe_record(seen[i])));
      end
    end
    foreach (expected[j])
      if (!taken[j])
        fail($sformatf("log: expected %s, not in the log (specification 5.6)", describe_record(expected[j])));
  endfunction

  // Reads every record in the log into log_seen
  task read_log(int count);
    logic [31:0] low;
    logic [31:0] high;
    for (int i = 0; i < count; i++) begin
      reg_read(REG_LOG_LOW, low);
      reg_read(REG_LOG_HIGH, high);
      log_seen.push_back({high, low});
    end
  endtask

  task check_log();
    logic [31:0] level;
    int          expected_level;
    expected_level = stream.records.size() > 256 ? 256 : stream.records.size();
    reg_read(REG_LOG_LEVEL, level);
    if (level != expected_level)
      fail($sformatf("LOG_LEVEL: expected %0d, seen %0d (interface specification 5, specification 5.6)", expected_level, level));
    log_seen.delete();
    read_log(level > 256 ? 256 : int'(level));
    compare_records(log_seen, stream.records);
    stream.records.delete();
    reg_expect(REG_LOG_LEVEL, 0, "LOG_LEVEL after reading the log", "interface specification 5.4");
  endtask

  function logic [31:0] expected_status(bit running, bit done);
    logic [31:0] status;
    status = '0;
    status[STATUS_RUNNING]  = running;
    status[STATUS_DONE]     = done;
    status[STATUS_UNDERRUN] = stream.underrun;
    status[7:4]             = stream.site_mask();
    status[STATUS_LOG_FULL] = stream.records.size() >= 256;
    return status;
  endfunction

  task check_playback(bit read_log = 1);
    logic [31:0] data;
    reg_expect(REG_STATUS, expected_status(0, 1), "STATUS after HALT", "interface specification 5.1");
    if (blind_exit)
      reg_read(REG_ISSUED, data);
    else
      reg_expect(REG_ISSUED, stream.issued, "ISSUED", "specification 5.2");
    for (int s = 0; s < SITES; s++) begin
      reg_expect(REG_FAIL_COUNT + 16'(s), stream.fail_count[s], $sformatf("FAIL_COUNT site %0d", s), "specification 5.4, 5.6");
      reg_expect(REG_DROPPED + 16'(s), 0, $sformatf("DROPPED site %0d", s), "specification 5.6");
    end
    reg_expect(REG_LOG_DROPPED, 0, "LOG_DROPPED", "specification 5.6");
    if (read_log)
      check_log();
    if (check_overrun)
      check_site_status();
    if (undefined_results > 0)
      note($sformatf("%0d compares had a dropped strobe and were not predicted", undefined_results));
    for (int s = 0; s < SITES; s++)
      if (masked_zero_cycles[s] > 0)
        note($sformatf("site %0d drove all-zero codes in %0d cycles while masked", s, masked_zero_cycles[s]));
  endtask

  task check_site_status();
    for (int s = 0; s < SITES; s++) begin
      reg_expect(site_cfg_address(s, CFG_STATUS), {31'h0, sites[s].overrun},
                 $sformatf("site %0d STATUS overrun", s), "specification 3.2, 3.3, interface specification 4");
      if (sites[s].overrun) begin
        site_write(s, CFG_STATUS, 16'h0001);
        reg_expect(site_cfg_address(s, CFG_STATUS), 0, $sformatf("site %0d STATUS after write 1", s),
                   "interface specification 4");
      end
    end
  endtask

  task check_site_fail_masks();
    for (int s = 0; s < SITES; s++) begin
      reg_expect(site_cfg_address(s, CFG_FAIL_MASK), {16'h0, stream.site_fail_mask[s]},
                 $sformatf("site %0d FAIL_MASK", s), "interface specification 4");
      site_write(s, CFG_FAIL_MASK, 16'h0);
      reg_expect(site_cfg_address(s, CFG_FAIL_MASK), 0, $sformatf("site %0d FAIL_MASK after a write", s),
                 "interface specification 4");
    end
  endtask

  // ==========================================================================
  // Figures
  // ==========================================================================

  function void print_figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endfunction
