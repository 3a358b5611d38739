// ----------------------------------------------------------------------------
// reset_xcheck_site_tb.sv: unknown outputs of the site after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_site_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_HALF    = 6.0;

  // The top holds rst_n low for the 4 cycles of the shortest core reset and
  // for the 3 edges after its release, so the site sees it low at 7 edges.
  localparam int  RESET_EDGES  = 7;
  localparam int  IDLE_CYCLES  = 40;
  localparam int  CFG_WORDS    = 64;
  localparam real TIMEOUT_NS   = 20000.0;

  // output groups: 0 res_valid, 1 match, 2 fail_valid, 3 fail_mask,
  // 4 cfg_rdata, 5 + 3c + e edge code of channel c and edge e
  localparam int  CODE_FIRST   = 5;
  localparam int  GROUPS       = CODE_FIRST + 48;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         rst_n    = 1'b1;
  logic         site_en  = 1'b1;
  logic [135:0] bcast    = '0;
  logic         cfg_valid = 1'b0;
  logic         cfg_we    = 1'b0;
  logic [5:0]   cfg_addr  = '0;
  logic [15:0]  cfg_wdata = '0;
  logic [31:0]  cmp_ret   = '0;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;
  logic [3:0]   scan_in   = '0;

  logic [15:0]  cfg_rdata;
  logic         res_valid;
  logic         match;
  logic         fail_valid;
  logic [15:0]  fail_mask;
  logic [19:0]  res_tag;
  logic [383:0] edge_code;
  logic [3:0]   scan_out;

  mstg_site dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .site_en    (site_en),
    .bcast      (bcast),
    .cfg_valid  (cfg_valid),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .res_valid  (res_valid),
    .match      (match),
    .fail_valid (fail_valid),
    .fail_mask  (fail_mask),
    .res_tag    (res_tag),
    .edge_code  (edge_code),
    .cmp_ret    (cmp_ret),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;

  // ==========================================================================
  // Unknown output record
  // ==========================================================================

  string    group_name [GROUPS];
  realtime  first_seen [GROUPS];
  int       unknown_cycles [GROUPS];
  int       checked_cycles = 0;
  int       start_unknown = 0;
  int       errors = 0;

  function automatic string bits(input logic [31:0] value, input int width);
    string text = "";
    for (int i = width - 1; i >= 0; i--) begin
      text = {text, value[i] === 1'bx ? "x" : value[i] === 1'bz ? "z" : value[i] ? "1" : "0"};
    end
    return text;
  endfunction

  function automatic void note(input int group, input logic [31:0] value, input int width,
                               input string detail);
    if ($isunknown(value)) begin
      if (unknown_cycles[group] == 0) begin
        first_seen[group] = $realtime;
        $display("XCHECK unknown %-34s at %10.1f ns: %s%s", group_name[group], $realtime,
          bits(value, width), detail);
      end
      unknown_cycles[group]++;
    end
  endfunction

  initial begin
    group_name[0] = "res_valid";
    group_name[1] = "match";
    group_name[2] = "fail_valid";
    group_name[3] = "fail_mask";
    group_name[4] = "cfg_rdata";
    for (int c = 0; c < 16; c++) begin
      for (int e = 0; e < 3; e++) begin
        group_name[CODE_FIRST + 3*c + e] = $sformatf("edge_code[%0d:%0d] channel %0d edge %s",
          24*c + 8*e + 7, 24*c + 8*e, c, e == 0 ? "A" : e == 1 ? "B" : "C");
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      unknown_cycles[g] = 0;
    end
  end

  // ==========================================================================
  // Per-cycle check
  // ==========================================================================

  // Outputs are sampled at the falling edge, half a cycle after they change.
  logic check_results = 1'b0;

  // read address of the data on cfg_rdata, two cycles behind the request
  int requested_address = -1;
  int shown_address     = -1;

  always @(posedge core_clk) begin
    if (cfg_valid) begin
      requested_address <= cfg_addr;
    end
    shown_address <= requested_address;
  end

  always @(negedge core_clk) begin
    if (check_results) begin
      checked_cycles++;
      note(0, 32'(res_valid), 1, "");
      note(1, 32'(match), 1, "");
      note(2, 32'(fail_valid), 1, "");
      note(3, 32'(fail_mask), 16, "");
      for (int k = 0; k < 48; k++) begin
        note(CODE_FIRST + k, 32'(edge_code[8*k +: 8]), 8, "");
      end
    end
    if (shown_address >= 0) begin
      note(4, 32'(cfg_rdata), 16, $sformatf(" (read of address %0d)", shown_address));
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $display("XCHECK mstg_site: rst_n low for %0d edges, %0d idle cycles, %0d configuration reads",
      RESET_EDGES, IDLE_CYCLES, CFG_WORDS);

    // unknown start with the clock running
    repeat (3) @(negedge core_clk);
    start_unknown = $countbits({res_valid, match, fail_valid, fail_mask, edge_code}, 1'bx, 1'bz);
    $display("XCHECK before reset: %0d of %0d output bits unknown", start_unknown, 3 + 16 + 384);
    if (start_unknown == 0) begin
      $display("XCHECK the outputs are known before reset, so the start state is not unknown");
      errors++;
    end

    // reset
    rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    $display("XCHECK rst_n released at %0.1f ns", $realtime);
    check_results = 1'b1;

    // idle
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // read every configuration address
    for (int address = 0; address < CFG_WORDS; address++) begin
      cfg_valid = 1'b1;
      cfg_addr  = 6'(address);
      @(negedge core_clk);
      cfg_valid = 1'b0;
      @(negedge core_clk);
    end
    repeat (8) @(negedge core_clk);

    finish_run();
  end

  initial begin
    #(TIMEOUT_NS);
    $display("XCHECK time-out at %0.1f ns", $realtime);
    errors++;
    finish_run();
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  task automatic finish_run();
    int unknown_groups = 0;
    for (int g = 0; g < GROUPS; g++) begin
      if (unknown_cycles[g] > 0) begin
        unknown_groups++;
        $display("XCHECK summary %-34s unknown in %4d cycles from %10.1f ns",
          group_name[g], unknown_cycles[g], first_seen[g]);
      end
    end
    if (checked_cycles < IDLE_CYCLES) begin
      $display("XCHECK only %0d cycles were checked", checked_cycles);
      errors++;
    end
    $display("XCHECK mstg_site: %0d cycles, %0d output groups checked, %0d unknown",
      checked_cycles, GROUPS, unknown_groups);
    if (unknown_groups > 0 || errors > 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "unknown outputs after reset");
    end
    $display("XCHECK PASS");
    $finish;
  endtask

endmodule
