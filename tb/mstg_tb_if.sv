// ----------------------------------------------------------------------------
// mstg_tb_if.sv: port signals of mstg_top for the testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

interface mstg_tb_if;

  logic         core_clk;
  logic         reg_clk;
  logic         core_rst_n;
  logic         reg_rst_n;
  logic [383:0] edge_code_s0;
  logic [383:0] edge_code_s1;
  logic [383:0] edge_code_s2;
  logic [383:0] edge_code_s3;
  logic [31:0]  cmp_ret_s0;
  logic [31:0]  cmp_ret_s1;
  logic [31:0]  cmp_ret_s2;
  logic [31:0]  cmp_ret_s3;
  logic         pl_valid;
  logic [63:0]  pl_data;
  logic         pl_ready;
  logic         rp_req;
  logic         rp_we;
  logic [15:0]  rp_addr;
  logic [31:0]  rp_wdata;
  logic         rp_ack;
  logic [31:0]  rp_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  // core cycles and register cycles, counted at each rising edge
  longint       cycle;
  longint       reg_cycle;

  logic [383:0] edge_code [4];
  assign edge_code[0] = edge_code_s0;
  assign edge_code[1] = edge_code_s1;
  assign edge_code[2] = edge_code_s2;
  assign edge_code[3] = edge_code_s3;

endinterface
