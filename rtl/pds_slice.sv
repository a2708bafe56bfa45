// Connection slice: 256 connections, one op every two cycles through ARB, M1, M2 and WB.
module pds_slice #(
  parameter int PSN_WINDOW = 256
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // transmit events
  input  logic         tx_evt_valid,
  output logic         tx_evt_ready,
  input  logic [93:0]  tx_evt_data,

  // ACK/NACK events
  input  logic         ack_evt_valid,
  output logic         ack_evt_ready,
  input  logic [125:0] ack_evt_data,

  // retransmit requests and window updates
  output logic         rtx_req_valid,
  input  logic         rtx_req_ready,
  output logic [61:0]  rtx_req_data,

  // completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [61:0]  cpl_data,

  // path reports
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [32:0]  rpt_data,

  // unreachable notices
  input  logic         unreach_valid,
  input  logic [7:0]   unreach_conn,
  input  logic [1:0]   unreach_epoch,

  // configuration bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

endmodule
