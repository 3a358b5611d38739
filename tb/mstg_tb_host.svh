// ----------------------------------------------------------------------------
// mstg_tb_host.svh: pattern link and register port of the host
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CONTROL       = 16'h0001;
  localparam logic [15:0] REG_STATUS        = 16'h0002;
  localparam logic [15:0] REG_CONFIG        = 16'h0003;
  localparam logic [15:0] REG_MATCH_TIMEOUT = 16'h0004;
  localparam logic [15:0] REG_FAIL_LIMIT    = 16'h0005;
  localparam logic [15:0] REG_BUFFER_LEVEL  = 16'h0006;
  localparam logic [15:0] REG_ISSUED        = 16'h0007;
  localparam logic [15:0] REG_FAIL_COUNT    = 16'h0008;
  localparam logic [15:0] REG_DROPPED       = 16'h000C;
  localparam logic [15:0] REG_LOG_LEVEL     = 16'h0010;
  localparam logic [15:0] REG_LOG_DROPPED   = 16'h0011;
  localparam logic [15:0] REG_LOG_LOW       = 16'h0012;
  localparam logic [15:0] REG_LOG_HIGH      = 16'h0013;
  localparam logic [15:0] REG_TSET          = 16'h0100;
  localparam logic [15:0] REG_SITE_CFG      = 16'h1000;

  localparam logic [31:0] ID_VALUE          = 32'h4D53_0001;

  localparam int CFG_CMP_LATENCY = 48;
  localparam int CFG_STATUS      = 49;
  localparam int CFG_FAIL_MASK   = 50;

  localparam int STATUS_RUNNING       = 0;
  localparam int STATUS_DONE          = 1;
  localparam int STATUS_UNDERRUN      = 2;
  localparam int STATUS_PATTERN_ERROR = 3;
  localparam int STATUS_LOG_FULL      = 8;
  localparam int STATUS_IN_MATCH_LOOP = 9;

  localparam logic [31:0] CONTROL_START        = 32'h1;
  localparam logic [31:0] CONTROL_ABORT        = 32'h2;
  localparam logic [31:0] CONTROL_CLEAR_LOG    = 32'h4;
  localparam logic [31:0] CONTROL_CLEAR_COUNTS = 32'h8;

  function logic [15:0] site_cfg_address(int site, int register);
    return REG_SITE_CFG + 16'(64 * site + register);
  endfunction

  // ==========================================================================
  // Model instances
  // ==========================================================================

  stream_model stream;
  site_model   sites [SITES];
  prng         rng;
  prng         noise_rng;
  int unsigned seed = 0;

  // ==========================================================================
  // Pattern link
  // ==========================================================================

  logic [63:0] link_queue [$];
  int          link_gap_percent = 0;
  longint      link_transfers = 0;
  longint      link_last_transfer = 0;

  bit link_pending = 0;

  // Called at each falling edge. The transfer seen one cycle ago happened at the
  // rising edge between, and the next vector is driven for the coming edge.
  function void link_cycle();
    if (link_pending && bus.core_rst_n) begin
      void'(link_queue.pop_front());
      link_transfers++;
      link_last_transfer = bus.cycle;
    end
    if (link_queue.size() > 0
        && !(link_gap_percent > 0 && noise_rng.chance(link_gap_percent))) begin
      bus.pl_valid = 1'b1;
      bus.pl_data  = link_queue[0];
    end else begin
      bus.pl_valid = 1'b0;
      bus.pl_data  = {noise_rng.next(), noise_rng.next()};
    end
    link_pending = bus.pl_valid && bus.pl_ready === 1'b1 && bus.core_rst_n;
  endfunction

  // Adds a vector to the pattern, sends it and returns its pattern address
  function int pattern_add(logic [47:0] codes, int select, logic [2:0] opcode = OP_NOP,
                           int repeat_count = 0);
    logic [63:0] vector;
    vector = make_vector(codes, select, opcode, repeat_count);
    stream.pattern.push_back(vector);
    link_queue.push_back(vector);
    return stream.pattern.size() - 1;
  endfunction

  function int pattern_next_address();
    return stream.pattern.size();
  endfunction

  // Drive codes on channels 10 to 15 that tell vectors apart at the pins
  function logic [47:0] identity_codes(int address, logic [47:0] codes);
    logic [2:0]  digit_code [4];
    logic [47:0] result;
    digit_code[0] = CODE_D0;
    digit_code[1] = CODE_D1;
    digit_code[2] = CODE_X;
    digit_code[3] = CODE_P;
    result = set_code(codes, 10, CODE_P);
    for (int d = 0; d < 5; d++)
      result = set_code(result, 11 + d, digit_code[(address >> (2 * d)) & 3]);
    return result;
  endfunction

  // Waits until every queued vector is accepted, or, with stall_ok, until the link
  // has stalled (buffer or loop descriptors full, which playback will free)
  task link_wait_idle(int settle = 8, int limit = 20_000, bit stall_ok = 0);
    int     waited;
    longint transfers;
    int     still;
    waited = 0;
    still  = 0;
    while (link_queue.size() > 0 && waited < limit && !(stall_ok && still >= 200)) begin
      transfers = link_transfers;
      core_cycles(8);
      waited += 8;
      still = link_transfers == transfers ? still + 8 : 0;
    end
    if (link_queue.size() > 0 && !(stall_ok && still >= 200))
      fail($sformatf("pattern link: %0d vectors still not accepted after %0d cycles (interface specification 1.1)",
                     link_queue.size(), limit));
    core_cycles(settle);
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================

  typedef enum int {ACCESS_DONE, ACCESS_DROPPED, ACCESS_TIMEOUT} access_result_t;

  int          reg_reset_epoch = 0;
  longint      start_request_cycle = -1;
  longint      last_req_cycle = 0;
  longint      last_ack_cycle = 0;
  logic [31:0] staged_low = '0;
  int          ack_limit = 600;

  task reg_access(input bit we, input logic [15:0] address, input logic [31:0] wdata,
                  output logic [31:0] rdata, output access_result_t result,
                  input bit raise_now = 0);
    int epoch;
    int waited;
    rdata  = '0;
    result = ACCESS_DONE;
    if (!raise_now) begin
      @(posedge bus.reg_clk);
      #1;
    end
    waited = 0;
    while (bus.rp_ack && waited < 50) begin
      @(posedge bus.reg_clk);
      #1;
      waited++;
    end
    epoch          = reg_reset_epoch;
    bus.rp_we          = we;
    bus.rp_addr        = address;
    bus.rp_wdata       = wdata;
    bus.rp_req         = 1'b1;
    last_req_cycle = bus.cycle;
    on_request(we, address, wdata);

    waited = 0;
    forever begin
      @(negedge bus.reg_clk);
      if (reg_reset_epoch != epoch) begin
        result = ACCESS_DROPPED;
        return;
      end
      if (bus.rp_ack)
        break;
      waited++;
      if (waited > ack_limit) begin
        fail($sformatf("register port: no acknowledge within %0d reg_clk cycles for %s of 0x%04h (interface specification 1.2)",
                       ack_limit, we ? "write" : "read", address));
        bus.rp_req = 1'b0;
        result = ACCESS_TIMEOUT;
        return;
      end
    end
    rdata          = bus.rp_rdata;
    last_ack_cycle = bus.cycle;
    if (we && rdata != 0)
      fail($sformatf("register port: rp_rdata 0x%08h after a write of 0x%04h, expected 0 (interface specification 1.2)",
                     rdata, address));
    on_complete(we, address, wdata, rdata);

    // return to zero
    @(posedge bus.reg_clk);
    #1;
    if (reg_reset_epoch != epoch) begin
      result = ACCESS_DROPPED;
      return;
    end
    bus.rp_req = 1'b0;
    @(posedge bus.reg_clk);
    @(negedge bus.reg_clk);
    if (bus.rp_ack && reg_reset_epoch == epoch && bus.reg_rst_n)
      fail($sformatf("register port: rp_ack still high in the cycle after rp_req fell (0x%04h, interface specification 1.2)",
                     address));
    waited = 0;
    while (bus.rp_ack && waited < 20) begin
      @(negedge bus.reg_clk);
      waited++;
    end
  endtask

  task reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0]    rdata;
    access_result_t result;
    reg_access(1'b1, address, data, rdata, result);
  endtask

  task reg_read(logic [15:0] address, output logic [31:0] data);
    access_result_t result;
    reg_access(1'b0, address, '0, data, result);
  endtask

  task reg_expect(logic [15:0] address, logic [31:0] expected, string what, string section);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (0x%04h): expected 0x%08h, seen 0x%08h (%s)", what, address, expected, data,
                     section));
  endtask

  task site_write(int site, int register, logic [15:0] data);
    reg_write(site_cfg_address(site, register), {16'h0, data});
  endtask

  task tset_program(int index, tset_t value);
    reg_write(REG_TSET + 16'(2 * index), {value.edge_a, value.period});
    reg_write(REG_TSET + 16'(2 * index + 1), {value.edge_c, value.edge_b});
  endtask

  task set_latency(int site, int latency);
    site_write(site, CFG_CMP_LATENCY, 16'(latency - 1));
  endtask

  // ==========================================================================
  // Model side effects of accesses
  // ==========================================================================

  function void on_request(bit we, logic [15:0] address, logic [31:0] wdata);
    int index;
    int site;
    int register;
    if (!we)
      return;

    // a vector reaches the pins two cycles after S3, where it first sees a new deskew
    if (address >= REG_SITE_CFG && address < REG_SITE_CFG + 16'(64 * SITES) && stream.mode != MODE_STOPPED) begin
      site     = int'(address - REG_SITE_CFG) / 64;
      register = int'(address - REG_SITE_CFG) % 64;
      if (register < 48)
        sites[site].deskew_rewrite(register, wdata[15:0], bus.cycle + 5);
    end
    if (address == REG_CONTROL) begin
      if (wdata[0] && !wdata[1])
        start_request_cycle = bus.cycle;
      stream.control(wdata[0], wdata[1], bus.cycle);
    end
    if (address >= REG_TSET && address < REG_TSET + 16'(2 * TIMING_SETS) && address[0]) begin
      index = int'(address - REG_TSET) / 2;
      stream.tset_rewrite(index, tset_t'({staged_low[15:0], staged_low[31:16], wdata[15:0], wdata[31:16]}),
                          bus.cycle + M6_TO_PINS, 64'sh7FFF_FFFF_FFFF_FFFF);
    end
  endfunction

  function void on_complete(bit we, logic [15:0] address, logic [31:0] wdata,
                            logic [31:0] rdata);
    int site;
    int register;
    int index;
    if (!we) begin
      if (address == REG_LOG_LOW || address == REG_LOG_HIGH)
        if (!stream.log_read(address == REG_LOG_HIGH, rdata))
          fail($sformatf("LOG_HIGH read 0x%08h after a LOG_LOW read of an empty log, expected 0 with no record removed (interface specification 5.4)",
                         rdata));
      return;
    end
    case (address)
      REG_CONTROL: begin
        if (wdata[2])
          stream.clear_log();
        if (wdata[3])
          stream.clear_counts();
      end
      REG_STATUS:
        if (wdata[STATUS_UNDERRUN])
          stream.underrun = 0;
      REG_CONFIG: begin
        stream.site_enable = wdata[3:0];
        stream.log_enable  = wdata[4];
      end
      REG_MATCH_TIMEOUT: stream.match_timeout = wdata[23:0];
      REG_FAIL_LIMIT:    stream.fail_limit    = wdata[15:0];
      default: ;
    endcase
    if (address >= REG_TSET && address < REG_TSET + 16'(2 * TIMING_SETS)) begin
      index = int'(address - REG_TSET) / 2;
      if (!address[0])
        staged_low = wdata;
      else
        stream.tset_rewrite_until(index, bus.cycle + M6_TO_PINS);
    end
    if (address >= REG_SITE_CFG && address < REG_SITE_CFG + 16'(64 * SITES)) begin
      site     = int'(address - REG_SITE_CFG) / 64;
      register = int'(address - REG_SITE_CFG) % 64;
      if (register < 48 && sites[site].pend_valid && sites[site].pend_index == register)
        sites[site].pend_until = bus.cycle + 5;
      else if (register < 48)
        sites[site].deskew[register / 3][register % 3] = wdata[15:0];
      else if (register == CFG_CMP_LATENCY)
        sites[site].latency = int'(wdata[3:0]) + 1;
      else if (register == CFG_STATUS && wdata[0])
        sites[site].overrun = 0;
      else if (register == CFG_FAIL_MASK)
        stream.site_fail_mask[site] = '0;
    end
  endfunction

  // Expected read value of a register that the host controls, from the model
  function logic [31:0] expected_register(logic [15:0] address);
    int site;
    int register;
    int index;
    case (address)
      REG_ID:            return ID_VALUE;
      REG_CONFIG:        return {27'h0, stream.log_enable, stream.site_enable};
      REG_MATCH_TIMEOUT: return {8'h0, 24'(stream.match_timeout)};
      REG_FAIL_LIMIT:    return {16'h0, 16'(stream.fail_limit)};
      default: ;
    endcase
    if (address >= REG_TSET && address < REG_TSET + 16'(2 * TIMING_SETS)) begin
      index = int'(address - REG_TSET) / 2;
      if (!address[0])
        return {stream.tsets[index].edge_a, stream.tsets[index].period};
      return {stream.tsets[index].edge_c, stream.tsets[index].edge_b};
    end
    if (address >= REG_SITE_CFG && address < REG_SITE_CFG + 16'(64 * SITES)) begin
      site     = int'(address - REG_SITE_CFG) / 64;
      register = int'(address - REG_SITE_CFG) % 64;
      if (register < 48)
        return {16'h0, sites[site].deskew[register / 3][register % 3]};
      if (register == CFG_CMP_LATENCY)
        return 32'(sites[site].latency - 1);
      if (register == CFG_STATUS)
        return {31'h0, sites[site].overrun};
      if (register == CFG_FAIL_MASK)
        return {16'h0, stream.site_fail_mask[site]};
    end
    return '0;
  endfunction

  // ==========================================================================
  // Playback commands
  // ==========================================================================

  task control(logic [31:0] bits);
    reg_write(REG_CONTROL, bits);
  endtask

  task configure(logic [3:0] site_enable, bit log_enable);
    reg_write(REG_CONFIG, {27'h0, log_enable, site_enable});
  endtask
