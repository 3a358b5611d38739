// ----------------------------------------------------------------------------
// scan_shift_tb.sv: scan shift flush of every chain
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 21;
`else
  localparam int CHAINS = 4;
`endif

  // Periods differ, so that a chain mixing the domains fails.
  localparam real CORE_PERIOD = 40.0;
  localparam real REG_PERIOD  = 46.0;
  localparam int  MARGIN      = 256;
  localparam int  MAX_CYCLES  = 8192;

  logic              core_clk  = 1'b0;
  logic              reg_clk   = 1'b0;
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design
  // ==========================================================================

`ifdef SCAN_TOP
  mstg_top dut (
    .core_clk   (core_clk),
    .reg_clk    (reg_clk),
    .core_rst_n (1'b1),
    .reg_rst_n  (1'b1),
    .cmp_ret_s0 (32'd0),
    .cmp_ret_s1 (32'd0),
    .cmp_ret_s2 (32'd0),
    .cmp_ret_s3 (32'd0),
    .pl_valid   (1'b0),
    .pl_data    (64'd0),
    .rp_req     (1'b0),
    .rp_we      (1'b0),
    .rp_addr    (16'd0),
    .rp_wdata   (32'd0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  // rst_n is held asserted: test mode must override it.
  mstg_site dut (
    .core_clk   (core_clk),
    .rst_n      (1'b0),
    .site_en    (1'b0),
    .bcast      (136'd0),
    .cfg_valid  (1'b0),
    .cfg_we     (1'b0),
    .cfg_addr   (6'd0),
    .cfg_wdata  (16'd0),
    .cmp_ret    (32'd0),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int    length [CHAINS];
  bit    on_reg [CHAINS];
  bit    listed [CHAINS];
  string file_name;

  initial begin
    int    file;
    int    index;
    int    bits;
    string line;
    string in_port;
    string out_port;
    string clock_name;

    if (!$value$plusargs("chains=%s", file_name)) begin
      $display("SCAN ERROR: no +chains=FILE");
      $finish;
    end
    file = $fopen(file_name, "r");
    if (file == 0) begin
      $display("SCAN ERROR: cannot open %s", file_name);
      $finish;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "%d %d %s %s %s", index, bits, in_port, out_port, clock_name) != 5
          || index < 0 || index >= CHAINS || bits < 1) begin
        $display("SCAN ERROR: unreadable line in %s: %s", file_name, line);
        $finish;
      end
      length[index] = bits;
      listed[index] = 1'b1;
      on_reg[index] = clock_name == "reg_clk";
      if (clock_name != "core_clk" && clock_name != "reg_clk") begin
        $display("SCAN ERROR: chain %0d on unknown clock %s", index, clock_name);
        $finish;
      end
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("SCAN ERROR: chain %0d missing from %s", chain, file_name);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own xorshift stream, driven after the falling edge of
  // its clock; its output is read there too, before the next rising edge.
  bit sent     [CHAINS][MAX_CYCLES + 1];
  bit received [CHAINS][MAX_CYCLES];
  int read     [CHAINS];
  int cycles   [2];
  int target   [2];
  bit done     [2];
  bit [31:0] state [CHAINS];

  function automatic bit next_bit(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  task automatic shift(bit domain);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_reg[chain] == domain) begin
        received[chain][read[chain]] = scan_out[chain];
        read[chain]++;
        scan_in[chain] = next_bit(chain);
        sent[chain][read[chain]] = scan_in[chain];
      end
    end
    cycles[domain]++;
    if (cycles[domain] >= target[domain]) done[domain] = 1'b1;
  endtask

  initial begin
    #1;
    for (int domain = 0; domain < 2; domain++) begin
      target[domain] = MARGIN;
      done[domain] = 1'b1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      target[on_reg[chain]] = (length[chain] + MARGIN > target[on_reg[chain]]) ? length[chain] + MARGIN
                                                                             : target[on_reg[chain]];
      done[on_reg[chain]] = 1'b0;
    end
    for (int domain = 0; domain < 2; domain++) begin
      if (target[domain] > MAX_CYCLES) begin
        $display("SCAN ERROR: %0d cycles needed, the bench holds %0d", target[domain], MAX_CYCLES);
        $finish;
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = next_bit(chain);
      sent[chain][0] = scan_in[chain];
    end
  end

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(REG_PERIOD / 2)  reg_clk  = ~reg_clk;

  always @(negedge core_clk) if (!done[0]) shift(1'b0);
  always @(negedge reg_clk)  if (!done[1]) shift(1'b1);

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // received[k] is read after rising edge k + 1, when the last of a chain's
  // flops holds sent[k + 1 - flops].
  function automatic int errors_at(int chain, int flops);
    int count = 0;
    for (int k = flops - 1; k < read[chain]; k++) begin
      if (received[chain][k] != sent[chain][k + 1 - flops]) count++;
    end
    return count;
  endfunction

  initial begin
    int failed;
    int compared;
    int errors;
    int found;
    #2;
    wait (done[0] && done[1]);
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared = read[chain] + 1 - length[chain];
      errors   = errors_at(chain, length[chain]);
      if (compared < MARGIN) begin
        $display("FAIL chain %0d: %0d bits compared, too few", chain, compared);
        failed++;
      end else if (errors == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits compared", chain, length[chain], compared);
      end else begin
        found = -1;
        for (int flops = 1; flops < read[chain] - MARGIN / 2 && found < 0; flops++) begin
          if (errors_at(chain, flops) == 0) found = flops;
        end
        if (found > 0) begin
          $display("FAIL chain %0d: %0d of %0d bits wrong, shifts as %0d flops for %0d", chain, errors, compared,
                   found, length[chain]);
        end else begin
          $display("FAIL chain %0d: %0d of %0d bits wrong, no shift length matches", chain, errors, compared);
        end
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, %0d core_clk and %0d reg_clk cycles", CHAINS, cycles[0], cycles[1]);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
