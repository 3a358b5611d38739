// ----------------------------------------------------------------------------
// mstg_tset_table.sv: timing-set table with whole-set loads
// ----------------------------------------------------------------------------

module mstg_tset_table #(
  parameter int TIMING_SETS = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register access
  input  logic        write_low,
  input  logic        write_high,
  input  logic [4:0]  index,
  input  logic        read_high,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,

  // broadcast lookup
  input  logic [4:0]  lookup_select,
  output logic [63:0] lookup_set
);

  logic [TIMING_SETS-1:0][63:0] timing_set;
  logic [TIMING_SETS-1:0]       set_selected;
  logic                         index_valid;
  logic [4:0]                   lookup_index;
  logic [63:0]                  read_set;
  logic [31:0]                  staged_word;

  assign index_valid = index < 5'(TIMING_SETS);

  // staged first word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_word <= 32'd0;
    end else if (write_low && index_valid) begin
      staged_word <= wdata;
    end
  end

  // set select
  // The register file holds an access's index from IDLE until the next IDLE. Each set registers
  // whether the index names it, so that the wide read-back and the set's load start from a
  // register of their own rather than from the index's fanout across the table. The register
  // file spends a SELECT cycle on this before its LOOKUP cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_selected <= '0;
    end else begin
      for (int t = 0; t < TIMING_SETS; t++) begin
        set_selected[t] <= index == 5'(t);
      end
    end
  end

  // set registers
  // Each set is clocked only when it loads, and throughout reset. The load is registered, so a
  // TSET_HIGH write changes its set one cycle after the write strobe; the write data hold until
  // the register file's next access.
  for (genvar t = 0; t < TIMING_SETS; t++) begin : g_set
    logic        load;
    logic        gate_enable;
    logic        set_clk;
    logic [63:0] contents;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        load <= 1'b0;
      end else begin
        load <= write_high && set_selected[t];
      end
    end

    assign gate_enable = load || !rst_n;

    mstg_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk or negedge rst_n) begin
      if (!rst_n) begin
        contents <= 64'd0;
      end else begin
        contents <= {wdata, staged_word};
      end
    end

    assign timing_set[t] = contents;
  end

  // lookup and read-back
  // Both are written as AND-OR over decoded selects, which maps to fewer cells than an indexed
  // multiplexer tree. A read-back index past the table selects no set and reads 0. The
  // read-back word is registered from the registered set select, so the register file waits
  // a SELECT and a LOOKUP cycle for it.
  assign lookup_index = lookup_select < 5'(TIMING_SETS) ? lookup_select : 5'd0;

  always_comb begin
    lookup_set = 64'd0;
    read_set   = 64'd0;
    for (int t = 0; t < TIMING_SETS; t++) begin
      lookup_set = lookup_set | (timing_set[t] & {64{lookup_index == 5'(t)}});
      read_set   = read_set | (timing_set[t] & {64{set_selected[t]}});
    end
  end

  // read-back register
  always_ff @(posedge clk) begin
    rdata <= read_high ? read_set[63:32] : read_set[31:0];
  end

endmodule
