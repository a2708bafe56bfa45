// Pickerel-PDS top: port registers, event hub, output merges, AHB-Lite registers and the configuration bus.
module pds_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // transmit events
  input  logic         tx_evt_valid,
  output logic         tx_evt_ready,
  input  logic [95:0]  tx_evt_data,

  // ACK/NACK events
  input  logic         ack_evt_valid,
  output logic         ack_evt_ready,
  input  logic [127:0] ack_evt_data,

  // retransmit requests and window updates
  output logic         rtx_req_valid,
  input  logic         rtx_req_ready,
  output logic [63:0]  rtx_req_data,

  // clean entropy values
  output logic         ent_valid,
  input  logic         ent_ready,
  output logic [15:0]  ent_data,

  // completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [63:0]  cpl_data,

  // AHB-Lite subordinate
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [23:0]  scan_in,
  output logic [23:0]  scan_out
);

endmodule
