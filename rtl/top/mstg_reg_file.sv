// ----------------------------------------------------------------------------
// mstg_reg_file.sv: top-level registers and address decode
// ----------------------------------------------------------------------------

module mstg_reg_file (
  input  logic             clk,
  input  logic             rst_n,

  // request from the register port
  input  logic             request_level,
  input  logic             request_write,
  input  logic [15:0]      request_address,
  input  logic [31:0]      request_wdata,
  output logic             acknowledge_level,
  output logic [31:0]      response_rdata,

  // current access
  output logic             access_write,
  output logic [5:0]       access_offset,
  output logic [31:0]      access_wdata,

  // control pulses
  output logic             ctl_start,
  output logic             ctl_abort,
  output logic             clear_log,
  output logic             clear_counts,
  output logic             clr_underrun,
  output logic             clr_pattern_error,

  // configuration
  output logic [3:0]       site_enable,
  output logic             log_enable,
  output logic [23:0]      match_timeout,
  output logic [15:0]      fail_limit,

  // playback status
  input  logic             st_running,
  input  logic             st_done,
  input  logic             st_underrun,
  input  logic             st_pattern_error,
  input  logic             st_in_match_loop,
  input  logic [3:0]       st_site_mask,
  input  logic [10:0]      buffer_level,
  input  logic [31:0]      issued_count,

  // fail merge and log
  input  logic [3:0][31:0] fail_count,
  input  logic [3:0][31:0] fail_dropped,
  input  logic [8:0]       log_level,
  input  logic [31:0]      log_dropped,
  input  logic             log_full,
  output logic             log_read,
  input  logic             log_read_done,
  input  logic [31:0]      log_rdata,

  // timing sets
  output logic             tset_write_low,
  output logic             tset_write_high,
  input  logic [31:0]      tset_rdata,

  // site configuration
  output logic [3:0]       cfg_request,
  input  logic [3:0]       cfg_done,
  input  logic [3:0][15:0] cfg_rdata
);

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [31:0] DESIGN_ID          = 32'h4D53_0001;

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL       = 16'h0001;
  localparam logic [15:0] ADDR_STATUS        = 16'h0002;
  localparam logic [15:0] ADDR_CONFIG        = 16'h0003;
  localparam logic [15:0] ADDR_MATCH_TIMEOUT = 16'h0004;
  localparam logic [15:0] ADDR_FAIL_LIMIT    = 16'h0005;
  localparam logic [15:0] ADDR_BUFFER_LEVEL  = 16'h0006;
  localparam logic [15:0] ADDR_ISSUED        = 16'h0007;
  localparam logic [15:0] ADDR_LOG_LEVEL     = 16'h0010;
  localparam logic [15:0] ADDR_LOG_DROPPED   = 16'h0011;

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    LOOKUP    = 3'd1,
    EXECUTE   = 3'd2,
    WAIT_READ = 3'd3,
    COMPLETE  = 3'd4,
    SELECT    = 3'd5
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        hit_fail_count;
  logic        hit_fail_dropped;
  logic        hit_log_word;
  logic        hit_tset;
  logic        hit_site;
  logic        slow_read;
  logic        read_arrived;
  logic        execute;
  logic        execute_write;
  logic [31:0] status_word;
  logic [31:0] read_value;
  logic [31:0] slow_rdata;
  logic [15:0] access_address;

  mstg_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request_level),
    .q     (request_seen)
  );

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  assign hit_fail_count   = access_address[15:2] == 14'h0002;
  assign hit_fail_dropped = access_address[15:2] == 14'h0003;
  assign hit_log_word     = access_address[15:1] == 15'h0009;
  assign hit_tset         = access_address[15:6] == 10'h004;
  assign hit_site         = access_address[15:8] == 8'h10;

  assign access_offset = access_address[5:0];
  assign slow_read     = !access_write && (hit_log_word || hit_site);
  assign execute       = state == EXECUTE;
  assign execute_write = execute && access_write;
  assign read_arrived  = state == WAIT_READ && (log_read_done || cfg_done != 4'd0);

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  assign status_word = {22'd0, st_in_match_loop, log_full, st_site_mask, st_pattern_error,
                        st_underrun, st_done, st_running};

  always_comb begin
    read_value = 32'd0;
    if (hit_fail_count) begin
      read_value = fail_count[access_address[1:0]];
    end
    if (hit_fail_dropped) begin
      read_value = fail_dropped[access_address[1:0]];
    end
    if (hit_tset) begin
      read_value = tset_rdata;
    end
    case (access_address)
      ADDR_ID:            read_value = DESIGN_ID;
      ADDR_STATUS:        read_value = status_word;
      ADDR_CONFIG:        read_value = {27'd0, log_enable, site_enable};
      ADDR_MATCH_TIMEOUT: read_value = {8'd0, match_timeout};
      ADDR_FAIL_LIMIT:    read_value = {16'd0, fail_limit};
      ADDR_BUFFER_LEVEL:  read_value = {21'd0, buffer_level};
      ADDR_ISSUED:        read_value = issued_count;
      ADDR_LOG_LEVEL:     read_value = {23'd0, log_level};
      ADDR_LOG_DROPPED:   read_value = log_dropped;
      default:            ;
    endcase
  end

  assign slow_rdata = hit_log_word ? log_rdata : {16'd0, cfg_rdata[access_address[7:6]]};

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state             <= IDLE;
      acknowledge_level <= 1'b0;
      access_write      <= 1'b0;
      access_address    <= 16'd0;
      access_wdata      <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_seen) begin
            access_write   <= request_write;
            access_address <= request_address;
            access_wdata   <= request_wdata;
            state          <= SELECT;
          end
        end
        // The timing-set table registers which set the access's index names.
        SELECT: begin
          state <= LOOKUP;
        end
        // The timing-set table registers its read-back word, which spends
        // this cycle crossing the core band.
        LOOKUP: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (slow_read) begin
            state <= WAIT_READ;
          end else begin
            acknowledge_level <= 1'b1;
            state             <= COMPLETE;
          end
        end
        WAIT_READ: begin
          if (read_arrived) begin
            acknowledge_level <= 1'b1;
            state             <= COMPLETE;
          end
        end
        COMPLETE: begin
          if (!request_seen) begin
            acknowledge_level <= 1'b0;
            state             <= IDLE;
          end
        end
      endcase
    end
  end

  // The address and direction of an access are taken in IDLE and hold until the next IDLE.
  // The response register loads from them in EXECUTE, after SELECT and LOOKUP, or later in
  // WAIT_READ, so the paths from them into the response register have at least two core
  // cycles (three through EXECUTE). The sign-off
  // constraints give those paths a multicycle of two, and these assertions hold them to it:
  // neither may have changed on the edge that began a cycle in which the response loads.
  a_access_stable_at_execute: assert property (@(posedge clk) disable iff (!rst_n)
    execute |-> $stable(access_address) && $stable(access_write));
  a_access_stable_at_read: assert property (@(posedge clk) disable iff (!rst_n)
    read_arrived |-> $stable(access_address) && $stable(access_write));

  // response data
  // Not reset: the register port samples it on an acknowledge that may be seen after a core
  // reset has begun, so it must stay stable through the reset.
  always_ff @(posedge clk) begin
    if (execute) begin
      response_rdata <= access_write ? 32'd0 : read_value;
    end
    if (read_arrived) begin
      response_rdata <= slow_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Registers and pulses
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_start         <= 1'b0;
      ctl_abort         <= 1'b0;
      clear_log         <= 1'b0;
      clear_counts      <= 1'b0;
      clr_underrun      <= 1'b0;
      clr_pattern_error <= 1'b0;
      tset_write_low    <= 1'b0;
      tset_write_high   <= 1'b0;
      log_read          <= 1'b0;
      cfg_request       <= 4'd0;
      site_enable       <= 4'hF;
      log_enable        <= 1'b1;
      match_timeout     <= 24'd0;
      fail_limit        <= 16'd0;
    end else begin
      ctl_start         <= execute_write && access_address == ADDR_CONTROL && access_wdata[0];
      ctl_abort         <= execute_write && access_address == ADDR_CONTROL && access_wdata[1];
      clear_log         <= execute_write && access_address == ADDR_CONTROL && access_wdata[2];
      clear_counts      <= execute_write && access_address == ADDR_CONTROL && access_wdata[3];
      clr_underrun      <= execute_write && access_address == ADDR_STATUS && access_wdata[2];
      clr_pattern_error <= execute_write && access_address == ADDR_STATUS && access_wdata[3];
      tset_write_low    <= execute_write && hit_tset && !access_address[0];
      tset_write_high   <= execute_write && hit_tset && access_address[0];
      log_read          <= execute && !access_write && hit_log_word;

      for (int site = 0; site < 4; site++) begin
        cfg_request[site] <= execute && hit_site && access_address[7:6] == 2'(site);
      end

      if (execute_write && access_address == ADDR_CONFIG) begin
        site_enable <= access_wdata[3:0];
        log_enable  <= access_wdata[4];
      end
      if (execute_write && access_address == ADDR_MATCH_TIMEOUT) begin
        match_timeout <= access_wdata[23:0];
      end
      if (execute_write && access_address == ADDR_FAIL_LIMIT) begin
        fail_limit <= access_wdata[15:0];
      end
    end
  end

endmodule
