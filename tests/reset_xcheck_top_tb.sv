// ----------------------------------------------------------------------------
// reset_xcheck_top_tb.sv: unknown outputs of the top after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_xcheck_top_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real CORE_HALF     = 6.0;
  localparam real REG_HALF      = 20.0;
  localparam real REG_OFFSET    = 7.0;

  // shortest resets, and the edges until each domain leaves them
  localparam int  CORE_RESET    = 4;
  localparam int  REG_RESET     = 4;
  localparam int  CORE_LATENCY  = 2;
  localparam int  SITE_LATENCY  = 3;
  localparam int  REG_LATENCY   = 2;

  localparam int  IDLE_CYCLES   = 40;
  localparam int  ACK_TIMEOUT   = 64;
  localparam real TIMEOUT_NS    = 400000.0;

  // output groups: 0 pl_ready, 1 rp_ack, 2 rp_rdata,
  // 3 + 48s + 3c + e edge code of site s, channel c and edge e
  localparam int  CODE_FIRST    = 3;
  localparam int  GROUPS        = CODE_FIRST + 4*48;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk   = 1'b0;
  logic         reg_clk    = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n  = 1'b1;
  logic [31:0]  cmp_ret_s0 = '0;
  logic [31:0]  cmp_ret_s1 = '0;
  logic [31:0]  cmp_ret_s2 = '0;
  logic [31:0]  cmp_ret_s3 = '0;
  logic         pl_valid   = 1'b0;
  logic [63:0]  pl_data    = '0;
  logic         rp_req     = 1'b0;
  logic         rp_we      = 1'b0;
  logic [15:0]  rp_addr    = '0;
  logic [31:0]  rp_wdata   = '0;
  logic         scan_en    = 1'b0;
  logic         test_mode  = 1'b0;
  logic [20:0]  scan_in    = '0;

  logic [383:0] edge_code [4];
  logic         pl_ready;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic [20:0]  scan_out;

  mstg_top dut (
    .core_clk     (core_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .reg_rst_n    (reg_rst_n),
    .edge_code_s0 (edge_code[0]),
    .edge_code_s1 (edge_code[1]),
    .edge_code_s2 (edge_code[2]),
    .edge_code_s3 (edge_code[3]),
    .cmp_ret_s0   (cmp_ret_s0),
    .cmp_ret_s1   (cmp_ret_s1),
    .cmp_ret_s2   (cmp_ret_s2),
    .cmp_ret_s3   (cmp_ret_s3),
    .pl_valid     (pl_valid),
    .pl_data      (pl_data),
    .pl_ready     (pl_ready),
    .rp_req       (rp_req),
    .rp_we        (rp_we),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_ack       (rp_ack),
    .rp_rdata     (rp_rdata),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // The register clock is offset so that no edge meets a core edge.
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #(REG_OFFSET);
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  // ==========================================================================
  // Unknown output record
  // ==========================================================================

  string    group_name [GROUPS];
  realtime  first_seen [GROUPS];
  int       unknown_cycles [GROUPS];
  int       core_checked = 0;
  int       reg_checked  = 0;
  int       reads_checked = 0;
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
        $display("XCHECK unknown %-42s at %10.1f ns: %s%s", group_name[group], $realtime,
          bits(value, width), detail);
      end
      unknown_cycles[group]++;
    end
  endfunction

  initial begin
    group_name[0] = "pl_ready";
    group_name[1] = "rp_ack";
    group_name[2] = "rp_rdata";
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 16; c++) begin
        for (int e = 0; e < 3; e++) begin
          group_name[CODE_FIRST + 48*s + 3*c + e] = $sformatf("edge_code_s%0d[%0d:%0d] channel %0d edge %s",
            s, 24*c + 8*e + 7, 24*c + 8*e, c, e == 0 ? "A" : e == 1 ? "B" : "C");
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      unknown_cycles[g] = 0;
    end
  end

  // ==========================================================================
  // Per-cycle checks
  // ==========================================================================

  // Outputs are sampled at the falling edge of their clock. Each window opens
  // once the domain's synchronizer, and for the edge codes the site reset
  // register, has released.
  int core_edges = -1;
  int reg_edges  = -1;

  always @(posedge core_clk) begin
    if (core_edges >= 0) begin
      core_edges++;
    end
  end

  always @(posedge reg_clk) begin
    if (reg_edges >= 0) begin
      reg_edges++;
    end
  end

  always @(negedge core_clk) begin
    if (core_edges >= CORE_LATENCY) begin
      core_checked++;
      note(0, 32'(pl_ready), 1, "");
    end
    if (core_edges >= SITE_LATENCY) begin
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 48; k++) begin
          note(CODE_FIRST + 48*s + k, 32'(edge_code[s][8*k +: 8]), 8, "");
        end
      end
    end
  end

  // rp_rdata is defined only while rp_ack is high.
  always @(negedge reg_clk) begin
    if (reg_edges >= REG_LATENCY) begin
      reg_checked++;
      note(1, 32'(rp_ack), 1, "");
      if (rp_ack === 1'b1) begin
        note(2, rp_rdata, 32, $sformatf(" (read of %04h)", rp_addr));
      end
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================

  task automatic read_register(input logic [15:0] address);
    int waited = 0;
    @(negedge reg_clk);
    rp_req  = 1'b1;
    rp_we   = 1'b0;
    rp_addr = address;
    while (rp_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (rp_ack !== 1'b1) begin
      $display("XCHECK no acknowledge for address %04h at %0.1f ns", address, $realtime);
      errors++;
    end else begin
      reads_checked++;
    end
    rp_req = 1'b0;
    waited = 0;
    while (rp_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    $display("XCHECK mstg_top: resets of %0d core and %0d register cycles, %0d idle cycles",
      CORE_RESET, REG_RESET, IDLE_CYCLES);

    // unknown start with both clocks running
    repeat (4) @(negedge core_clk);
    start_unknown = $countbits({pl_ready, rp_ack, edge_code[0], edge_code[1], edge_code[2], edge_code[3]},
                               1'bx, 1'bz);
    $display("XCHECK before reset: %0d of %0d output bits unknown", start_unknown, 2 + 4*384);
    if (start_unknown == 0) begin
      $display("XCHECK the outputs are known before reset, so the start state is not unknown");
      errors++;
    end

    // both resets together, each at its shortest length
    fork
      begin
        core_rst_n = 1'b0;
        #(CORE_RESET * 2 * CORE_HALF);
        core_rst_n = 1'b1;
        core_edges = 0;
        $display("XCHECK core_rst_n released at %0.1f ns", $realtime);
      end
      begin
        reg_rst_n = 1'b0;
        #(REG_RESET * 2 * REG_HALF);
        reg_rst_n = 1'b1;
        reg_edges = 0;
        $display("XCHECK reg_rst_n released at %0.1f ns", $realtime);
      end
    join

    // idle
    repeat (IDLE_CYCLES) @(negedge core_clk);

    // top registers, the timing-set addresses of 24 sets, every site word
    for (int address = 16'h0000; address <= 16'h0013; address++) begin
      read_register(16'(address));
    end
    for (int address = 16'h0100; address < 16'h0130; address++) begin
      read_register(16'(address));
    end
    for (int s = 0; s < 4; s++) begin
      for (int word = 0; word < 64; word++) begin
        read_register(16'h1000 + 16'(64*s + word));
      end
    end
    repeat (8) @(negedge reg_clk);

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
        $display("XCHECK summary %-42s unknown in %4d cycles from %10.1f ns",
          group_name[g], unknown_cycles[g], first_seen[g]);
      end
    end
    if (core_checked < IDLE_CYCLES || reg_checked == 0) begin
      $display("XCHECK only %0d core and %0d register cycles were checked", core_checked, reg_checked);
      errors++;
    end
    $display("XCHECK mstg_top: %0d core and %0d register cycles, %0d reads, %0d groups checked, %0d unknown",
      core_checked, reg_checked, reads_checked, GROUPS, unknown_groups);
    if (unknown_groups > 0 || errors > 0) begin
      $display("XCHECK FAIL");
      $fatal(1, "unknown outputs after reset");
    end
    $display("XCHECK PASS");
    $finish;
  endtask

endmodule
