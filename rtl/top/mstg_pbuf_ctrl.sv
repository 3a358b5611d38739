// ----------------------------------------------------------------------------
// mstg_pbuf_ctrl.sv: pattern buffer, two interleaved SRAM banks
// ----------------------------------------------------------------------------

module mstg_pbuf_ctrl (
  input  logic        core_clk,
  input  logic        rst_n,

  // link writes, port 0
  input  logic        write_valid,
  input  logic [9:0]  write_addr,
  input  logic [63:0] write_data,

  // sequencer reads, port 1
  input  logic        main_read_valid,
  input  logic [9:0]  main_read_addr,
  input  logic        fill_read_valid,
  input  logic [9:0]  fill_read_addr,
  output logic [63:0] main_rdata,
  output logic [55:0] fill_rdata
);

  // ==========================================================================
  // Write pipeline
  // ==========================================================================

  // This register sits beside the macros' port-0 pins, far from the receiver.
  logic [1:0]  write_bank_q;
  logic [8:0]  write_row_q;
  logic [63:0] write_data_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank_q <= '0;
      write_row_q  <= '0;
      write_data_q <= '0;
    end else begin
      write_bank_q <= {write_valid & write_addr[0], write_valid & ~write_addr[0]};
      write_row_q  <= write_addr[9:1];
      write_data_q <= write_data;
    end
  end

  // ==========================================================================
  // Read routing
  // ==========================================================================

  // The sequencer never sends both reads to one bank.
  logic [1:0]  main_hit;
  logic [1:0]  fill_hit;
  logic [1:0]  read_enable;
  logic [8:0]  read_row [2];
  logic [1:0]  main_bank_q;
  logic [1:0]  fill_bank_q;
  logic [63:0] bank_rdata [2];

  assign main_hit = {main_read_valid & main_read_addr[0], main_read_valid & ~main_read_addr[0]};
  assign fill_hit = {fill_read_valid & fill_read_addr[0], fill_read_valid & ~fill_read_addr[0]};

  for (genvar b = 0; b < 2; b++) begin : g_route
    assign read_enable[b] = main_hit[b] | fill_hit[b];
    assign read_row[b]    = main_hit[b] ? main_read_addr[9:1] : fill_read_addr[9:1];
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      main_bank_q <= '0;
      fill_bank_q <= '0;
    end else begin
      main_bank_q <= {main_bank_q[0], main_read_addr[0]};
      fill_bank_q <= {fill_bank_q[0], fill_read_addr[0]};
    end
  end

  assign main_rdata = bank_rdata[main_bank_q[1]];
  assign fill_rdata = bank_rdata[fill_bank_q[1]][55:0];

  // ==========================================================================
  // Banks
  // ==========================================================================

  // Bank b holds the vectors whose address has bit 0 equal to b, low word and high word
  // in separate macros.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [31:0] port0_low_unused;
    logic [31:0] port0_high_unused;

    mstg_sram #(
      .ADDR_BITS (9)
    ) u_low (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .p0_enable (write_bank_q[b]),
      .p0_write  (1'b1),
      .p0_addr   (write_row_q),
      .p0_wdata  (write_data_q[31:0]),
      .p0_rdata  (port0_low_unused),
      .p1_enable (read_enable[b]),
      .p1_addr   (read_row[b]),
      .p1_rdata  (bank_rdata[b][31:0])
    );

    mstg_sram #(
      .ADDR_BITS (9)
    ) u_high (
      .clk       (core_clk),
      .rst_n     (rst_n),
      .p0_enable (write_bank_q[b]),
      .p0_write  (1'b1),
      .p0_addr   (write_row_q),
      .p0_wdata  (write_data_q[63:32]),
      .p0_rdata  (port0_high_unused),
      .p1_enable (read_enable[b]),
      .p1_addr   (read_row[b]),
      .p1_rdata  (bank_rdata[b][63:32])
    );
  end

endmodule
