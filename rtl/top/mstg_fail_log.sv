// ----------------------------------------------------------------------------
// mstg_fail_log.sv: 256-record fail log in two SRAM macros
// ----------------------------------------------------------------------------

module mstg_fail_log (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // record from the merge
  input  logic        record_valid,
  input  logic [63:0] record,
  output logic        record_accept,

  // register reads
  input  logic        read_request,
  input  logic        read_high,
  output logic        read_done,
  output logic [31:0] read_data,

  // status
  output logic [8:0]  level,
  output logic        full,
  output logic [31:0] dropped
);

  logic        empty;
  logic        low_found_empty;
  logic        high_empty;
  logic        write_now;
  logic        drop_now;
  logic        pop_now;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;

  logic        port_enable_low;
  logic        port_enable_high;
  logic        port_write;
  logic [7:0]  port_address;
  logic [31:0] port_wdata_low;
  logic [31:0] port_wdata_high;

  logic [3:0]  read_stage;
  logic [31:0] read_word;
  logic        reply_high;
  logic        reply_empty;
  logic [31:0] rdata_low;
  logic [31:0] rdata_high;
  logic [31:0] unused_p1_low;
  logic [31:0] unused_p1_high;

  // --------------------------------------------------------------------------
  // Port 0 arbitration
  // --------------------------------------------------------------------------

  // A register read takes the port, and the record waits for the next cycle. A LOG_HIGH read
  // that follows a LOG_LOW read of an empty log finds the log empty too, so that it neither
  // returns nor removes a record whose low word the host did not get.
  assign empty         = level == 9'd0;
  assign full          = level == 9'd256;
  assign high_empty    = empty || low_found_empty;
  assign record_accept = !read_request;
  assign write_now     = record_valid && !read_request && !full;
  assign drop_now      = record_valid && !read_request && full;
  assign pop_now       = read_request && read_high && !high_empty;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable_low  <= 1'b0;
      port_enable_high <= 1'b0;
      port_write       <= 1'b0;
      port_address     <= 8'd0;
      port_wdata_low   <= 32'd0;
      port_wdata_high  <= 32'd0;
    end else begin
      port_enable_low  <= write_now || (read_request && !read_high && !empty);
      port_enable_high <= write_now || pop_now;
      port_write       <= write_now;
      port_address     <= read_request ? read_pointer : write_pointer;
      port_wdata_low   <= record[31:0];
      port_wdata_high  <= record[63:32];
    end
  end

  // --------------------------------------------------------------------------
  // Pointers and counts
  // --------------------------------------------------------------------------

  // Set by a LOG_LOW read of an empty log, and cleared by the next log read of either word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_found_empty <= 1'b0;
    end else if (clear) begin
      low_found_empty <= 1'b0;
    end else if (read_request) begin
      low_found_empty <= !read_high && empty;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      level         <= 9'd0;
    end else if (clear) begin
      write_pointer <= 8'd0;
      read_pointer  <= 8'd0;
      level         <= 9'd0;
    end else begin
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
        level         <= level + 9'd1;
      end
      if (pop_now) begin
        read_pointer <= read_pointer + 8'd1;
        level        <= level - 9'd1;
      end
    end
  end

  mstg_counter u_dropped (
    .clk    (clk),
    .rst_n  (rst_n),
    .clear  (clear),
    .enable (drop_now),
    .count  (dropped)
  );

  // --------------------------------------------------------------------------
  // Read reply
  // --------------------------------------------------------------------------

  // The macro data of a read issued in cycle t is valid in cycle t + 3. It is
  // selected and registered beside the macros and handed over a cycle later,
  // so that only a register-to-register wire crosses to the register file
  // (the unregistered select missed setup by 3.8 ns in the first full pass).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage  <= 4'b0000;
      reply_high  <= 1'b0;
      reply_empty <= 1'b0;
    end else begin
      read_stage <= {read_stage[2:0], read_request};
      if (read_request) begin
        reply_high  <= read_high;
        reply_empty <= read_high ? high_empty : empty;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      read_word <= reply_empty ? 32'd0 : reply_high ? rdata_high : rdata_low;
    end
  end

  assign read_done = read_stage[3];
  assign read_data = read_word;

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  mstg_sram #(
    .ADDR_BITS (8)
  ) u_log_low (
    .clk       (clk),
    .rst_n     (rst_n),
    .p0_enable (port_enable_low),
    .p0_write  (port_write),
    .p0_addr   (port_address),
    .p0_wdata  (port_wdata_low),
    .p0_rdata  (rdata_low),
    .p1_enable (1'b0),
    .p1_addr   (8'd0),
    .p1_rdata  (unused_p1_low)
  );

  mstg_sram #(
    .ADDR_BITS (8)
  ) u_log_high (
    .clk       (clk),
    .rst_n     (rst_n),
    .p0_enable (port_enable_high),
    .p0_write  (port_write),
    .p0_addr   (port_address),
    .p0_wdata  (port_wdata_high),
    .p0_rdata  (rdata_high),
    .p1_enable (1'b0),
    .p1_addr   (8'd0),
    .p1_rdata  (unused_p1_high)
  );

endmodule
