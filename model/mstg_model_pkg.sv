// ----------------------------------------------------------------------------
// mstg_model_pkg.sv: reference model of playback, edges and results
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package mstg_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SITES         = 4;
  localparam int CHANNELS      = 16;
  localparam int EDGES         = 3;
  localparam int TIMING_SETS   = 16;
  localparam int TAG_MODULUS   = 1 << 20;
  localparam int TAG_HALF      = 1 << 19;
  localparam int FILTER_CYCLES = 64;
  localparam int FIFO_RECORDS  = 4;
  localparam int LOG_RECORDS   = 256;

  // Cycles from a match return at cmp_ret to the post-loop vector's edge codes
  localparam int MATCH_TO_PINS = 13;

  // Cycles from the central broadcast register (M6) to the vernier pins
  localparam int M6_TO_PINS    = 6;

  // ==========================================================================
  // Codes and opcodes
  // ==========================================================================

  localparam logic [2:0] CODE_D0 = 3'd0;
  localparam logic [2:0] CODE_D1 = 3'd1;
  localparam logic [2:0] CODE_L  = 3'd2;
  localparam logic [2:0] CODE_H  = 3'd3;
  localparam logic [2:0] CODE_X  = 3'd4;
  localparam logic [2:0] CODE_P  = 3'd5;
  localparam logic [2:0] CODE_Z  = 3'd6;
  localparam logic [2:0] CODE_V  = 3'd7;

  localparam logic [2:0] OP_NOP      = 3'd0;
  localparam logic [2:0] OP_LOOP     = 3'd1;
  localparam logic [2:0] OP_ENDL     = 3'd2;
  localparam logic [2:0] OP_MLOOP    = 3'd3;
  localparam logic [2:0] OP_ENDM     = 3'd4;
  localparam logic [2:0] OP_MONE     = 3'd5;
  localparam logic [2:0] OP_HALT     = 3'd6;
  localparam logic [2:0] OP_RESERVED = 3'd7;

  localparam int CAUSE_MATCH   = 0;
  localparam int CAUSE_TIMEOUT = 1;
  localparam int CAUSE_NO_SITE = 2;

  // Edge enables as {C, B, A}
  function automatic logic [2:0] code_edges(logic [2:0] code);
    case (code)
      CODE_D0: return 3'b010;
      CODE_D1: return 3'b001;
      CODE_X:  return 3'b000;
      CODE_P:  return 3'b011;
      default: return 3'b100;
    endcase
  endfunction

  function automatic bit is_strobe(logic [2:0] code);
    logic [2:0] enables;
    enables = code_edges(code);
    return enables[2];
  endfunction

  // The return is {low, high}, as cmp_ret[2c+1:2c]
  function automatic bit strobe_passes(logic [2:0] code, logic [1:0] ret);
    case (code)
      CODE_L:  return ret == 2'b10;
      CODE_H:  return ret == 2'b01;
      CODE_Z:  return ret == 2'b00;
      CODE_V:  return ret == 2'b01 || ret == 2'b10;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [63:0] make_vector(logic [47:0] codes, int select, logic [2:0] opcode,
                                              int repeat_count);
    return {8'(repeat_count), opcode, 5'(select), codes};
  endfunction

  function automatic logic [2:0] opcode_of(logic [63:0] vector);
    return vector[55:53];
  endfunction

  function automatic int repeat_of(logic [63:0] vector);
    return int'(vector[63:56]);
  endfunction

  function automatic int select_of(logic [63:0] vector);
    return int'(vector[52:48]);
  endfunction

  function automatic logic [2:0] channel_code(logic [47:0] codes, int channel);
    return codes[3*channel +: 3];
  endfunction

  function automatic logic [47:0] set_code(logic [47:0] codes, int channel, logic [2:0] code);
    logic [47:0] result;
    result = codes;
    result[3*channel +: 3] = code;
    return result;
  endfunction

  // ==========================================================================
  // Timing sets and records
  // ==========================================================================

  typedef struct packed {
    logic [15:0] period;
    logic [15:0] edge_a;
    logic [15:0] edge_b;
    logic [15:0] edge_c;
  } tset_t;

  function automatic tset_t make_tset(int period, int edge_a, int edge_b, int edge_c);
    tset_t set;
    set.period = 16'(period);
    set.edge_a = 16'(edge_a);
    set.edge_b = 16'(edge_b);
    set.edge_c = 16'(edge_c);
    return set;
  endfunction

  function automatic logic [15:0] tset_edge(tset_t set, int edge_index);
    case (edge_index)
      0:       return set.edge_a;
      1:       return set.edge_b;
      default: return set.edge_c;
    endcase
  endfunction

  function automatic logic [63:0] fail_record(int site, logic [15:0] mask, int unsigned count);
    return {2'b01, 2'(site), 4'b0, 8'b0, mask, count};
  endfunction

  function automatic logic [63:0] loop_record(int cause, logic [3:0] mask, int unsigned iterations,
                                              int unsigned post_count);
    logic [23:0] passes;
    passes = 24'(iterations);
    return {2'b10, 2'(cause), mask, passes[23:16], passes[15:0], post_count};
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // xorshift32, so that runs repeat independently of the simulator's seeding
  class prng;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0)
        state = 32'h2545_F491;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // ==========================================================================
  // Issued vector as the sites see it
  // ==========================================================================

  typedef struct {
    bit          valid;
    bit          restart;
    bit          window;
    bit          log;
    logic [47:0] codes;
    tset_t       tset;
    int          tset_index;
    bit          tset_new;
    int unsigned count;
    int          address;
    int          loop_id;
    int          loop_start;
    int unsigned loop_index;
  } issue_t;

  function automatic issue_t idle_issue();
    issue_t issue;
    issue.valid      = 0;
    issue.restart    = 0;
    issue.window     = 0;
    issue.log        = 0;
    issue.codes      = '0;
    issue.tset       = '0;
    issue.tset_index = 0;
    issue.tset_new   = 0;
    issue.count      = 0;
    issue.address    = -1;
    issue.loop_id    = -1;
    issue.loop_start = -1;
    issue.loop_index = 0;
    return issue;
  endfunction

  // ==========================================================================
  // Site edge pipeline at the vernier pins
  // ==========================================================================

  // Channel c and edge e sit at index 3c + e, so their code is bits [8i+7:8i]
  class site_model;
    logic [15:0]  deskew [CHANNELS][EDGES];
    int           latency;
    logic [15:0]  acc_next;
    logic [8:0]   slot_prev;
    logic [47:0]  carry_fire;
    logic [6:0]   carry_fine [48];
    bit           overrun;
    int           overrun_events;

    // a deskew rewrite during playback, which vectors may see from pins cycle
    // pend_from and must see from pend_until; evaluate() takes the new value
    // only with use_pending
    bit           pend_valid;
    int           pend_index;
    logic [15:0]  pend_value;
    longint       pend_from;
    longint       pend_until;
    bit           use_pending;

    // one code cycle as evaluate() found it, applied by commit()
    logic [383:0] step_codes;
    logic [15:0]  step_acc_next;
    logic [8:0]   step_slot;
    bit           step_overrun;
    logic [47:0]  step_carry_fire;
    logic [6:0]   step_carry_fine [48];
    logic [15:0]  step_strobe_own;
    logic [15:0]  step_strobe_carried;
    logic [15:0]  step_strobe_lost;
    int           step_enabled;
    int           step_dropped;

    function new();
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < CHANNELS; c++)
        for (int e = 0; e < EDGES; e++)
          deskew[c][e] = '0;
      for (int i = 0; i < 48; i++)
        carry_fine[i] = '0;
      carry_fire     = '0;
      pend_valid     = 0;
      use_pending    = 0;
      latency        = 1;
      acc_next       = '0;
      slot_prev      = '0;
      overrun        = 0;
      overrun_events = 0;
    endfunction

    function bit has_carry();
      return carry_fire != 0;
    endfunction

    function void deskew_rewrite(int index, logic [15:0] value, longint from_cycle);
      pend_valid = 1;
      pend_index = index;
      pend_value = value;
      pend_from  = from_cycle;
      pend_until = 64'sh7FFF_FFFF_FFFF_FFFF;
    endfunction

    // The new value is either forced, because the write is certainly seen, or
    // one that the observer may try
    function bit deskew_settle(longint cycle);
      if (pend_valid && cycle >= pend_until) begin
        deskew[pend_index / 3][pend_index % 3] = pend_value;
        pend_valid = 0;
      end
      return pend_valid && cycle >= pend_from;
    endfunction

    // Edge codes of the code cycle that holds the issue at the pins
    function void evaluate(issue_t issue);
      logic [2:0]  enables;
      logic [15:0] acc;
      logic [15:0] offset;
      logic [15:0] edge_time;
      logic [8:0]  distance;
      int          index;
      step_codes          = '0;
      step_overrun        = 0;
      step_carry_fire     = '0;
      step_strobe_own     = '0;
      step_strobe_carried = '0;
      step_strobe_lost    = '0;
      step_enabled        = 0;
      step_dropped        = 0;

      // carried edges of the previous code cycle
      if (carry_fire != 0)
        for (int i = 0; i < 48; i++)
          if (carry_fire[i]) begin
            step_codes[8*i +: 8] = {1'b1, carry_fine[i]};
            if (i % 3 == 2)
              step_strobe_carried[i / 3] = 1'b1;
          end

      if (!issue.valid) begin
        step_acc_next = acc_next + 16'd128;
        step_slot     = acc_next[15:7];
        return;
      end

      // accumulator and slot
      acc = issue.restart ? 16'h0000 : acc_next;
      if (!issue.restart && acc[15:7] != 9'(slot_prev + 9'd1))
        step_overrun = 1;
      step_acc_next = acc + issue.tset.period;
      step_slot     = acc[15:7];

      // own edges
      for (int c = 0; c < CHANNELS; c++) begin
        enables = code_edges(issue.codes[3*c +: 3]);
        if (enables != 0)
          for (int e = 0; e < EDGES; e++)
            if (enables[e]) begin
              index = 3 * c + e;
              step_enabled++;
              offset    = tset_edge(issue.tset, e)
                          + (use_pending && pend_valid && index == pend_index ? pend_value : deskew[c][e]);
              edge_time = acc + offset;
              distance  = edge_time[15:7] - acc[15:7];
              if (distance == 9'd0) begin
                if (carry_fire[index]) begin
                  step_overrun = 1;
                  step_dropped++;
                  if (e == 2)
                    step_strobe_lost[c] = 1'b1;
                end else begin
                  step_codes[8*index +: 8] = {1'b1, edge_time[6:0]};
                  if (e == 2)
                    step_strobe_own[c] = 1'b1;
                end
              end else if (distance == 9'd1) begin
                step_carry_fire[index] = 1'b1;
                step_carry_fine[index] = edge_time[6:0];
              end else begin
                step_overrun = 1;
                step_dropped++;
                if (e == 2)
                  step_strobe_lost[c] = 1'b1;
              end
            end
      end
    endfunction

    function void commit();
      acc_next   = step_acc_next;
      slot_prev  = step_slot;
      carry_fire = step_carry_fire;
      if (step_carry_fire != 0)
        for (int i = 0; i < 48; i++)
          carry_fine[i] = step_carry_fine[i];
      if (step_overrun) begin
        overrun = 1;
        overrun_events++;
      end
      if (use_pending && pend_valid) begin
        deskew[pend_index / 3][pend_index % 3] = pend_value;
        pend_valid = 0;
      end
      use_pending = 0;
    endfunction

    // Core reset clears the pipeline and the configuration
    function void core_reset();
      reset();
    endfunction
  endclass

  // ==========================================================================
  // Sequencer, match loops, masks and log
  // ==========================================================================

  typedef enum int {MODE_STOPPED, MODE_AWAIT, MODE_RUNNING} stream_mode_t;
  typedef enum int {ACT_IDLE, ACT_ISSUE, ACT_EXIT, ACT_STOP} action_t;

  typedef struct {
    action_t action;
    issue_t  issue;
    int      cause;
  } candidate_t;

  // A fail record as its site reports it, with the cycle of its own-slot returns
  typedef struct {
    longint      cycle;
    int          site;
    logic [63:0] record;
  } fail_event_t;

  class stream_model;

    // pattern in link order since the last core reset
    logic [63:0]  pattern [$];
    int           next_unplayed;

    stream_mode_t mode;
    bit           aborting;
    bit           allow_gaps;
    int           pc;
    int           repeat_done;
    int unsigned  issued;
    bit           restart_next;
    bit           done;
    bit           underrun;

    // counted loop
    bit           counted_active;
    int           counted_start;
    int           counted_end;
    int           counted_passes;
    int           counted_pass;

    // match loop
    bit           loop_active;
    int           loop_start;
    int           loop_end;
    int           loop_id;
    int           next_loop_id;
    int unsigned  loop_passes;
    int unsigned  loop_index;
    int unsigned  loop_first_count;
    longint       loop_start_cycle;
    bit           loop_matched     [SITES];
    longint       loop_match_cycle [SITES];
    longint       loop_exit_cycle;
    int           loop_exit_cause;
    bit           loop_uncertain;
    longint       loop_uncertain_until;
    int           loop_uncertain_cause;

    // configuration
    bit           log_enable;
    logic [3:0]   site_enable;
    logic [3:0]   timeout_mask;
    logic [3:0]   limit_mask;
    int unsigned  match_timeout;
    int unsigned  fail_limit;

    // timing sets, with at most one rewrite pending per set
    tset_t        tsets      [TIMING_SETS];
    bit           pend_valid [TIMING_SETS];
    tset_t        pend_value [TIMING_SETS];
    longint       pend_from  [TIMING_SETS];
    longint       pend_until [TIMING_SETS];
    longint       tset_switch_cycle [TIMING_SETS];

    // results
    int unsigned  fail_count [SITES];
    logic [15:0]  site_fail_mask [SITES];
    logic [63:0]  records [$];
    fail_event_t  fail_events [$];
    longint       last_fail_cycle;

    // START waits for the previous pattern's results, and clears the masks when it is taken
    bit           start_pending;

    // a LOG_LOW read that returned 0, which the next LOG_HIGH read must answer with 0
    bit           log_low_empty;

    function new();
      core_reset();
      next_loop_id = 0;
    endfunction

    function void core_reset();
      pattern.delete();
      records.delete();
      fail_events.delete();
      next_unplayed    = 0;
      mode             = MODE_STOPPED;
      aborting         = 0;
      allow_gaps       = 0;
      pc               = 0;
      repeat_done      = 0;
      issued           = 0;
      restart_next     = 0;
      done             = 0;
      underrun         = 0;
      counted_active   = 0;
      loop_active      = 0;
      loop_exit_cycle  = -1;
      loop_uncertain   = 0;
      log_enable       = 1;
      site_enable      = 4'hF;
      timeout_mask     = '0;
      limit_mask       = '0;
      match_timeout    = 0;
      fail_limit       = 0;
      last_fail_cycle  = -1;
      start_pending    = 0;
      log_low_empty    = 0;
      for (int t = 0; t < TIMING_SETS; t++) begin
        tsets[t]             = '0;
        pend_valid[t]        = 0;
        pend_value[t]        = '0;
        pend_from[t]         = 0;
        pend_until[t]        = 0;
        tset_switch_cycle[t] = -1;
      end
      for (int s = 0; s < SITES; s++) begin
        fail_count[s]       = 0;
        site_fail_mask[s]   = '0;
        loop_matched[s]     = 0;
        loop_match_cycle[s] = -1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Host commands
    // ------------------------------------------------------------------------

    // ISSUED and DONE read as cleared at once. The masks stay until the first vector, since the
    // design takes START only once every result of the previous pattern has been counted.
    function void start(longint cycle);
      if (mode != MODE_STOPPED)
        return;
      mode           = MODE_AWAIT;
      pc             = next_unplayed;
      repeat_done    = 0;
      issued         = 0;
      restart_next   = 1;
      done           = 0;
      counted_active = 0;
      loop_active    = 0;
      start_pending  = 1;
    endfunction

    function void start_taken();
      if (!start_pending)
        return;
      start_pending = 0;
      timeout_mask  = '0;
      limit_mask    = '0;
      fail_events.delete();
    endfunction

    // CONTROL write: a START with ABORT in the same write is ignored
    function void control(bit start_bit, bit abort_bit, longint cycle);
      if (start_bit && !abort_bit)
        start(cycle);
      if (abort_bit)
        abort();
    endfunction

    function void abort();
      aborting = 1;
      if (mode == MODE_STOPPED)
        abort_stopped();
    endfunction

    // An ABORT that finds playback stopped, or that meets the HALT, empties the buffer and keeps
    // ISSUED and DONE
    function void abort_stopped();
      aborting      = 0;
      loop_active   = 0;
      next_unplayed = pattern.size();
    endfunction

    function void clear_counts();
      for (int s = 0; s < SITES; s++)
        fail_count[s] = 0;
    endfunction

    function void clear_log();
      records.delete();
      log_low_empty = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Log reads
    // ------------------------------------------------------------------------

    // A LOG_LOW read of 0 found the log empty unless a record with a zero low word waits
    function bit log_zero_low_record(logic [31:0] high);
      foreach (records[i])
        if (records[i][31:0] == 32'h0 && records[i][63:32] == high)
          return 1;
      return 0;
    endfunction

    // Returns 0 where a LOG_HIGH read breaks the rule of an empty LOG_LOW read before it
    function bit log_read(bit high, logic [31:0] data);
      bit allowed;
      allowed = 1;
      if (high && log_low_empty && data != 0 && !log_zero_low_record(data))
        allowed = 0;
      log_low_empty = !high && data == 0;
      return allowed;
    endfunction

    // LOG_HIGH answer: 0 after a LOG_LOW read of an empty log, else the oldest record's high word
    function logic [31:0] log_high_word();
      if (log_low_empty || records.size() == 0)
        return '0;
      return records[0][63:32];
    endfunction

    function logic [3:0] site_mask();
      return ~site_enable | timeout_mask | limit_mask;
    endfunction

    function bit site_masked(int site);
      logic [3:0] mask;
      mask = site_mask();
      return mask[site];
    endfunction

    function int find_end(int from, logic [2:0] opcode);
      for (int a = from + 1; a < pattern.size(); a++)
        if (opcode_of(pattern[a]) == opcode)
          return a;
      return pattern.size() - 1;
    endfunction

    // ------------------------------------------------------------------------
    // Timing-set rewrites
    // ------------------------------------------------------------------------

    // A rewrite may be seen from pins cycle from_cycle and must be seen from until_cycle
    function void tset_rewrite(int index, tset_t value, longint from_cycle, longint until_cycle);
      if (index >= TIMING_SETS)
        return;
      pend_valid[index] = 1;
      pend_value[index] = value;
      pend_from[index]  = from_cycle;
      pend_until[index] = until_cycle;
    endfunction

    function void tset_rewrite_until(int index, longint until_cycle);
      if (index < TIMING_SETS && pend_valid[index])
        pend_until[index] = until_cycle;
    endfunction

    function void tset_settle(longint cycle);
      for (int t = 0; t < TIMING_SETS; t++)
        if (pend_valid[t] && cycle >= pend_until[t]) begin
          tsets[t]             = pend_value[t];
          pend_valid[t]        = 0;
          tset_switch_cycle[t] = cycle;
        end
    endfunction

    // Host write while playback is stopped
    function void tset_write(int index, tset_t value);
      if (index < TIMING_SETS) begin
        tsets[index]      = value;
        pend_valid[index] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Next issue
    // ------------------------------------------------------------------------

    function issue_t make_issue(int address, bit window, int id, int start_address,
                                int unsigned index);
      issue_t      issue;
      logic [63:0] vector;
      int          select;
      vector           = pattern[address];
      select           = select_of(vector);
      issue            = idle_issue();
      issue.valid      = 1;
      issue.restart    = restart_next;
      issue.window     = window;
      issue.log        = window ? 1'b0 : log_enable;
      issue.codes      = vector[47:0];
      issue.tset_index = select >= TIMING_SETS ? 0 : select;
      issue.tset       = tsets[issue.tset_index];
      issue.count      = issued;
      issue.address    = address;
      issue.loop_id    = window ? id : -1;
      issue.loop_start = window ? start_address : -1;
      issue.loop_index = index;
      return issue;
    endfunction

    function bit next_issue(output issue_t issue);
      logic [2:0] opcode;
      issue = idle_issue();
      if (mode == MODE_STOPPED || done || pc >= pattern.size())
        return 0;
      opcode = opcode_of(pattern[pc]);
      if (loop_active)
        issue = make_issue(pc, 1, loop_id, loop_start, loop_index);
      else if (opcode == OP_MLOOP || opcode == OP_MONE)
        issue = make_issue(pc, 1, next_loop_id, pc, 0);
      else
        issue = make_issue(pc, 0, -1, -1, 0);
      return 1;
    endfunction

    function issue_t post_loop_issue();
      return make_issue(loop_end + 1, 0, -1, -1, 0);
    endfunction

    function void push_tset_variants(action_t action, issue_t issue, int cause, longint cycle,
                                     ref candidate_t list [$]);
      candidate_t candidate;
      int         index;
      index            = issue.tset_index;
      candidate.action = action;
      candidate.cause  = cause;
      candidate.issue  = issue;
      if (!pend_valid[index] || cycle < pend_from[index]) begin
        list.push_back(candidate);
        return;
      end
      if (cycle < pend_until[index])
        list.push_back(candidate);
      candidate.issue.tset     = pend_value[index];
      candidate.issue.tset_new = 1;
      list.push_back(candidate);
    endfunction

    // Broadcast words that the sites may hold in this pins cycle, the expected one first
    function void candidates(longint cycle, ref candidate_t list [$]);
      candidate_t idle;
      issue_t     issue;
      bit         have_next;
      list.delete();
      idle.action = ACT_IDLE;
      idle.issue  = idle_issue();
      idle.cause  = 0;
      tset_settle(cycle);
      case (mode)
        MODE_STOPPED: list.push_back(idle);
        MODE_AWAIT: begin
          list.push_back(idle);
          if (next_issue(issue))
            push_tset_variants(ACT_ISSUE, issue, 0, cycle, list);
        end
        default: begin
          if (loop_active && loop_exit_cycle == cycle) begin
            push_tset_variants(ACT_EXIT, post_loop_issue(), loop_exit_cause, cycle, list);
          end else if (loop_active && loop_uncertain && cycle >= loop_uncertain_until) begin
            push_tset_variants(ACT_EXIT, post_loop_issue(), loop_uncertain_cause, cycle, list);
          end else begin
            have_next = next_issue(issue);
            if (have_next)
              push_tset_variants(ACT_ISSUE, issue, 0, cycle, list);
            else
              list.push_back(idle);
            if (loop_active && loop_uncertain && cycle <= loop_uncertain_until)
              push_tset_variants(ACT_EXIT, post_loop_issue(), loop_uncertain_cause, cycle, list);
            if (have_next && allow_gaps)
              list.push_back(idle);
          end
          if (aborting) begin
            idle.action = ACT_STOP;
            list.push_back(idle);
          end
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Commit
    // ------------------------------------------------------------------------

    function void start_loop(int start_address, int end_address, longint cycle);
      loop_active          = 1;
      loop_start           = start_address;
      loop_end             = end_address;
      loop_id              = next_loop_id;
      next_loop_id         = next_loop_id + 1;
      loop_passes          = 0;
      loop_index           = 0;
      loop_first_count     = issued;
      loop_start_cycle     = cycle;
      loop_exit_cycle      = -1;
      loop_exit_cause      = CAUSE_MATCH;
      loop_uncertain       = 0;
      for (int s = 0; s < SITES; s++) begin
        loop_matched[s]     = 0;
        loop_match_cycle[s] = -1;
      end
      if (match_timeout != 0) begin
        loop_exit_cycle = cycle + longint'(match_timeout);
        loop_exit_cause = CAUSE_TIMEOUT;
      end
      update_exit();
    endfunction

    function void update_exit();
      logic [3:0] required;
      bit         all_matched;
      longint     latest;
      longint     exit_cycle;
      if (!loop_active)
        return;
      required = ~site_mask();
      if (required == 0) begin
        // the exit waits for the post-loop queue, full within 11 cycles of the start
        loop_uncertain       = 1;
        loop_uncertain_until = loop_start_cycle + 13;
        loop_uncertain_cause = CAUSE_NO_SITE;
        return;
      end
      all_matched = 1;
      latest      = -1;
      for (int s = 0; s < SITES; s++)
        if (required[s]) begin
          if (!loop_matched[s])
            all_matched = 0;
          else if (loop_match_cycle[s] > latest)
            latest = loop_match_cycle[s];
        end
      if (!all_matched)
        return;
      // a match decided in the cycle of the timeout wins over it
      exit_cycle = latest + MATCH_TO_PINS;
      if (loop_exit_cycle < 0 || exit_cycle <= loop_exit_cycle) begin
        loop_exit_cycle = exit_cycle;
        loop_exit_cause = CAUSE_MATCH;
      end
    endfunction

    // A site counts as matched at a timeout only if its match decision came first
    function void exit_loop(int cause, longint cycle);
      logic [3:0] required;
      required = ~site_mask();
      if (cause == CAUSE_TIMEOUT)
        for (int s = 0; s < SITES; s++)
          if (required[s] && !(loop_matched[s] && loop_match_cycle[s] + MATCH_TO_PINS <= cycle))
            timeout_mask[s] = 1;
      records.push_back(loop_record(cause, site_mask(), loop_passes, issued));
      loop_active     = 0;
      loop_uncertain  = 0;
      loop_exit_cycle = -1;
      pc              = loop_end + 1;
      repeat_done     = 0;
    endfunction

    function void advance(longint cycle);
      logic [63:0] vector;
      logic [2:0]  opcode;
      vector       = pattern[pc];
      opcode       = opcode_of(vector);
      restart_next = 0;
      if (mode == MODE_AWAIT) begin
        mode = MODE_RUNNING;
        start_taken();
      end
      case (opcode)
        OP_LOOP: begin
          if (!counted_active) begin
            counted_active = 1;
            counted_start  = pc;
            counted_end    = find_end(pc, OP_ENDL);
            counted_passes = repeat_of(pattern[counted_end]) + 1;
            counted_pass   = 0;
          end
          if (loop_active)
            loop_index++;
          pc++;
        end
        OP_ENDL: begin
          if (loop_active)
            loop_index++;
          counted_pass++;
          if (counted_active && counted_pass < counted_passes) begin
            pc = counted_start;
          end else begin
            counted_active = 0;
            pc++;
          end
        end
        OP_MLOOP: begin
          if (!loop_active)
            start_loop(pc, find_end(pc, OP_ENDM), cycle);
          loop_passes++;
          loop_index++;
          pc++;
        end
        OP_ENDM: begin
          if (loop_active) begin
            loop_index++;
            pc = loop_start;
          end else
            pc++;
        end
        OP_MONE: begin
          if (!loop_active)
            start_loop(pc, pc, cycle);
          loop_passes++;
          loop_index++;
        end
        OP_HALT: begin
          done = 1;
          mode = MODE_STOPPED;
          pc++;
        end
        default: begin
          if (loop_active)
            loop_index++;
          repeat_done++;
          if (repeat_done > repeat_of(vector)) begin
            repeat_done = 0;
            pc++;
          end
        end
      endcase
      issued++;
      if (pc > next_unplayed)
        next_unplayed = pc;
    endfunction

    function void commit(candidate_t candidate, longint cycle);
      case (candidate.action)
        ACT_IDLE: begin
          if (mode == MODE_RUNNING && !done)
            underrun = 1;
        end
        ACT_ISSUE, ACT_EXIT: begin
          if (candidate.issue.tset_new) begin
            tsets[candidate.issue.tset_index]      = pend_value[candidate.issue.tset_index];
            pend_valid[candidate.issue.tset_index] = 0;
            tset_switch_cycle[candidate.issue.tset_index] = cycle;
          end
          if (candidate.action == ACT_EXIT)
            exit_loop(candidate.cause, cycle);
          advance(cycle);
          if (aborting && mode == MODE_STOPPED)
            abort_stopped();
        end
        ACT_STOP: begin
          mode          = MODE_STOPPED;
          aborting      = 0;
          loop_active   = 0;
          next_unplayed = pattern.size();
        end
      endcase
    endfunction

    // A loop exit that a mismatch showed to be late may come in any later cycle
    function void loosen_exit(longint cycle);
      if (!loop_active)
        return;
      loop_uncertain       = 1;
      loop_uncertain_until = cycle + 64;
      loop_uncertain_cause = loop_exit_cause;
      loop_exit_cycle      = -1;
    endfunction

    // ------------------------------------------------------------------------
    // Results of one compared vector at one site
    // ------------------------------------------------------------------------

    // match_cycle is the cycle of the vector's own-slot returns at cmp_ret
    function void report_result(int site, issue_t issue, logic [15:0] fail_mask,
                                longint match_cycle);
      int unsigned distance;
      longint      age;
      bit          older;
      if (issue.window && fail_mask == 0 && loop_active && !site_masked(site)
          && !loop_matched[site]) begin
        distance = (issue.count - loop_first_count) % TAG_MODULUS;
        older    = distance >= TAG_HALF;
        age      = (match_cycle + 6) - (loop_start_cycle - M6_TO_PINS);
        if (!(older && age < FILTER_CYCLES)) begin
          loop_matched[site]     = 1;
          loop_match_cycle[site] = match_cycle;
          update_exit();
        end
      end
      if (issue.log && site_enable[site])
        site_fail_mask[site] |= fail_mask;
      if (issue.log && fail_mask != 0 && !site_masked(site)) begin
        fail_count[site]++;
        last_fail_cycle = match_cycle;
        records.push_back(fail_record(site, fail_mask, issue.count));
        fail_events.push_back('{match_cycle, site, fail_record(site, fail_mask, issue.count)});
        // a count already past the limit, which START leaves, masks again at the next fail
        if (fail_limit != 0 && fail_count[site] >= fail_limit) begin
          limit_mask[site] = 1;
          update_exit();
        end
      end
    endfunction
  endclass

  // ==========================================================================
  // Fail merge, with at most one log read
  // ==========================================================================

  // Fail records in the order the merge takes them, and the records lost at each site's
  // FIFO. A record enters its FIFO in the cycle after its capture and can be taken from
  // the next cycle on. One record is taken per cycle, round robin from the site after
  // last_site. A record that arrives in the cycle of a pop still finds a full FIFO full.
  // A log read in read_cycle (in the cycles of events) holds back the record taken in the
  // cycle before, and with it the take of read_cycle; a formatter left empty takes as usual.
  function automatic void merge_fail_records(fail_event_t events [$], int last_site,
                                             ref logic [63:0] taken [$], ref int unsigned dropped [SITES],
                                             input longint read_cycle = -1);
    logic [63:0] fifo [SITES][$];
    bit          full [SITES];
    bit          waiting;
    bit          holding;
    int          next;
    int          pick;
    int          site;
    longint      cycle;
    taken.delete();
    holding = 0;
    for (int s = 0; s < SITES; s++)
      dropped[s] = 0;
    if (events.size() == 0)
      return;
    cycle = events[0].cycle;
    next  = 0;
    do begin
      for (int s = 0; s < SITES; s++)
        full[s] = fifo[s].size() >= FIFO_RECORDS;

      // one record taken
      pick = -1;
      if (!(holding && cycle == read_cycle))
        for (int step = 1; step <= SITES; step++)
          if (pick < 0 && fifo[(last_site + step) % SITES].size() > 0)
            pick = (last_site + step) % SITES;
      holding = pick >= 0;
      if (pick >= 0) begin
        taken.push_back(fifo[pick].pop_front());
        last_site = pick;
      end

      // arrivals
      while (next < events.size() && events[next].cycle <= cycle) begin
        site = events[next].site;
        if (full[site])
          dropped[site]++;
        else
          fifo[site].push_back(events[next].record);
        next++;
      end

      waiting = next < events.size();
      for (int s = 0; s < SITES; s++)
        if (fifo[s].size() > 0)
          waiting = 1;
      cycle++;
    end while (waiting);
  endfunction

  // ==========================================================================
  // Host replay, from issued count to pattern address with loop records alone
  // ==========================================================================

  // Replays the control flow, ending each match loop where its loop record says the
  // post-loop vector was issued. Returns the address of every count in counts (sorted).
  function automatic void host_locate(logic [63:0] pattern [$], int first, logic [63:0] loop_records [$],
                                      int unsigned counts [$], ref int addresses [$]);
    stream_model replay;
    issue_t      issue;
    int          next_record;
    int          next_count;
    replay = new();
    foreach (pattern[i])
      replay.pattern.push_back(pattern[i]);
    replay.next_unplayed = first;
    replay.start(0);
    addresses.delete();
    next_record = 0;
    next_count  = 0;
    while (next_count < counts.size()) begin
      if (!replay.next_issue(issue))
        break;
      if (replay.loop_active && next_record < loop_records.size()
          && replay.issued == loop_records[next_record][31:0]) begin
        replay.exit_loop(int'(loop_records[next_record][61:60]), 0);
        next_record++;
        void'(replay.next_issue(issue));
      end
      while (next_count < counts.size() && counts[next_count] == replay.issued) begin
        addresses.push_back(issue.address);
        next_count++;
      end
      replay.advance(0);
      if (replay.done)
        break;
    end
    while (addresses.size() < counts.size())
      addresses.push_back(-1);
  endfunction

endpackage
