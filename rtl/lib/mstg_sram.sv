// ----------------------------------------------------------------------------
// mstg_sram.sv: dual-port 32-bit SRAM macro, registered read data
// ----------------------------------------------------------------------------

module mstg_sram #(
  parameter int ADDR_BITS = 9
) (
  input  logic        clk,
  input  logic        rst_n,

  // port 0: read and write
  input  logic        p0_enable,
  input  logic        p0_write,
  input  logic [ADDR_BITS-1:0] p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  // port 1: read only
  input  logic        p1_enable,
  input  logic [ADDR_BITS-1:0] p1_addr,
  output logic [31:0] p1_rdata
);

  logic [31:0] p0_dout;
  logic [31:0] p1_dout;
  logic        p0_reading;
  logic        p1_reading;

  // kit macro by depth
  if (ADDR_BITS == 9) begin : g_512
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
      .clk0   (clk),
      .csb0   (~p0_enable),
      .web0   (~p0_write),
      .wmask0 (4'hf),
      .addr0  (p0_addr),
      .din0   (p0_wdata),
      .dout0  (p0_dout),
      .clk1   (clk),
      .csb1   (~p1_enable),
      .addr1  (p1_addr),
      .dout1  (p1_dout)
    );
  end else begin : g_256
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
      .clk0   (clk),
      .csb0   (~p0_enable),
      .web0   (~p0_write),
      .wmask0 (4'hf),
      .addr0  (p0_addr),
      .din0   (p0_wdata),
      .dout0  (p0_dout),
      .clk1   (clk),
      .csb1   (~p1_enable),
      .addr1  (p1_addr),
      .dout1  (p1_dout)
    );
  end

  // read data register
  // The macro drives its output after the falling edge and only for a cycle, so it is
  // captured on the next rising edge and only after a read.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_reading <= 1'b0;
      p1_reading <= 1'b0;
    end else begin
      p0_reading <= p0_enable & ~p0_write;
      p1_reading <= p1_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (p0_reading) begin
      p0_rdata <= p0_dout;
    end
    if (p1_reading) begin
      p1_rdata <= p1_dout;
    end
  end

endmodule
