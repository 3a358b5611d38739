// ----------------------------------------------------------------------------
// mstg_site_cfg.sv: site configuration slave and status
// ----------------------------------------------------------------------------

module mstg_site_cfg (
  input  logic         core_clk,
  input  logic         rst_n,

  // configuration port
  input  logic         cfg_valid,
  input  logic         cfg_we,
  input  logic [5:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic [15:0]  cfg_rdata,

  // deskew access to the columns
  output logic [15:0]  deskew_select,
  output logic         deskew_write,
  output logic [2:0]   deskew_edge,
  output logic [15:0]  write_data,
  input  logic [255:0] deskew_read,

  output logic [3:0]   cmp_latency,
  output logic [15:0][3:0] column_latency,

  // status sources
  input  logic         slot_overrun,
  input  logic [15:0]  edge_overrun,

  output logic         fail_mask_clear,
  input  logic [15:0]  fail_mask_sticky
);

  localparam logic [5:0] ADDR_CMP_LATENCY = 6'd48;
  localparam logic [5:0] ADDR_STATUS      = 6'd49;
  localparam logic [5:0] ADDR_FAIL_MASK   = 6'd50;

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic        request_valid;
  logic        request_write;
  logic [5:0]  request_addr;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      write_data    <= '0;
    end else begin
      request_valid <= cfg_valid;
      request_write <= cfg_we;
      request_addr  <= cfg_addr;
      write_data    <= cfg_wdata;
    end
  end

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic write_request;
  logic read_request;

  assign write_request = request_valid && request_write;
  assign read_request  = request_valid && !request_write;

  // DESKEW of channel c and edge e is at address 3c + e
  always_comb begin
    deskew_select = '0;
    deskew_edge   = '0;
    for (int c = 0; c < 16; c++) begin
      for (int e = 0; e < 3; e++) begin
        if (request_addr == 6'(3*c + e)) begin
          deskew_select[c] = 1'b1;
          deskew_edge[e]   = 1'b1;
        end
      end
    end
  end

  assign deskew_write = write_request;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic status_overrun;
  logic overrun_clear;
  logic overrun_event;

  assign overrun_clear   = write_request && (request_addr == ADDR_STATUS) && write_data[0];
  assign overrun_event   = slot_overrun || (|edge_overrun);
  assign fail_mask_clear = write_request && (request_addr == ADDR_FAIL_MASK);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cmp_latency <= '0;
    end else if (write_request && (request_addr == ADDR_CMP_LATENCY)) begin
      cmp_latency <= write_data[3:0];
    end
  end

  // Each column's expect line reads its own copy of the compare latency. The
  // copies load with the register and are kept apart, since one merged
  // register would drive every column's tap multiplexer across the site.
  for (genvar c = 0; c < 16; c++) begin : g_latency
    (* keep *) logic [3:0] copy;

    (* keep *) always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        copy <= '0;
      end else if (write_request && (request_addr == ADDR_CMP_LATENCY)) begin
        copy <= write_data[3:0];
      end
    end

    assign column_latency[c] = copy;
  end

  // An overrun in the cycle of a clear sets the flag again.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_overrun <= 1'b0;
    end else begin
      status_overrun <= (status_overrun && !overrun_clear) || overrun_event;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [15:0] deskew_data;
  logic [15:0] read_data;

  // columns drive zero unless selected
  always_comb begin
    deskew_data = '0;
    for (int c = 0; c < 16; c++) begin
      deskew_data = deskew_data | deskew_read[16*c +: 16];
    end
  end

  always_comb begin
    case (request_addr)
      ADDR_CMP_LATENCY: read_data = {12'h000, cmp_latency};
      ADDR_STATUS:      read_data = {15'h0000, status_overrun};
      ADDR_FAIL_MASK:   read_data = fail_mask_sticky;
      default:          read_data = deskew_data;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (read_request) begin
      cfg_rdata <= read_data;
    end
  end

endmodule
