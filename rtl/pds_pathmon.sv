// Path monitor: failure counts and blacklist for 4,096 entropy values, clean-value supply, unreachable notices.
module pds_pathmon (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // path reports from the slices
  input  logic         rpt_valid,
  output logic         rpt_ready,
  input  logic [34:0]  rpt_data,

  // unreachable notices
  output logic         unreach_valid,
  output logic [9:0]   unreach_conn,
  output logic [1:0]   unreach_epoch,

  // clean entropy values
  output logic         ent_valid,
  input  logic         ent_ready,
  output logic [15:0]  ent_data,

  // configuration bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

endmodule
