// ----------------------------------------------------------------------------
// mstg_bcast.sv: central broadcast register and site repeaters
// ----------------------------------------------------------------------------

module mstg_bcast (
  input  logic              clk,
  input  logic              rst_n,

  // issued vector and its timing set
  input  logic              iss_valid,
  input  logic              iss_restart,
  input  logic              iss_window,
  input  logic              iss_log,
  input  logic [47:0]       iss_codes,
  input  logic [19:0]       iss_tag,
  input  logic [63:0]       timing_set,

  // site ports
  output logic [3:0][135:0] site_bcast
);

  logic [63:0]  valid_set;
  logic [135:0] central;

  assign valid_set = iss_valid ? timing_set : 64'd0;

  // central register (M6)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      central <= 136'd0;
    end else begin
      central <= {iss_tag, valid_set, iss_codes, iss_log, iss_window, iss_restart, iss_valid};
    end
  end

  // site repeaters (M7)
  // The four repeaters hold the same data and would be merged into one register that drives
  // every site. The keep attribute on the process keeps the flip-flops apart, and the one on
  // the signal keeps their names for the netlist check.
  for (genvar site = 0; site < 4; site++) begin : g_repeater
    (* keep *) logic [135:0] repeater;

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        repeater <= 136'd0;
      end else begin
        repeater <= central;
      end
    end

    assign site_bcast[site] = repeater;
  end

endmodule
