// Pickerel-PDS top: port registers, event hub, output merges, the report stage, AHB-Lite registers and the configuration bus.
module pds_top
  import pds_pkg::*;
(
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


  // carried widths: reserved bits folded to one, zero upper bits of results dropped
  localparam int TX_HEAD_W   = TX_RSVD_LO + 1;
  localparam int ACK_HEAD_W  = ACK_RSVD_LO + 1;
  localparam int RTX_FIELD_W = RTX_KIND_LO + 2;
  localparam int CPL_FIELD_W = CPL_PEER_LO + PEER_W;

  // core reset and port readiness
  logic       rst_n;
  logic       port_rst_n;
  logic       ports_ready;
  logic [3:0] slice_tx_ready;

  pds_top_reset u_reset (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .slice_tx_ready (slice_tx_ready),
    .rst_n          (rst_n),
    .port_rst_n     (port_rst_n),
    .ports_ready    (ports_ready)
  );

  // The handshake pins are also gated by the port reset, which a core reset
  // clears at once. The port registers themselves clear one edge later, and
  // from a random power-up state they would show for that edge.
  logic tx_port_ready;
  logic ack_port_ready;
  logic rtx_port_valid;
  logic cpl_port_valid;
  logic ent_port_valid;

  assign tx_evt_ready = tx_port_ready && port_rst_n;
  assign ack_evt_ready = ack_port_ready && port_rst_n;
  assign rtx_req_valid = rtx_port_valid && port_rst_n;
  assign cpl_valid = cpl_port_valid && port_rst_n;
  assign ent_valid = ent_port_valid && port_rst_n;

  // Reserved bits reach a slice only as their OR, in the lowest reserved
  // position, because the slice does nothing with them but drop the event.
  logic         tx_head_valid;
  logic         tx_head_ready;
  logic [TX_HEAD_W-1:0]  tx_head_data;
  logic         ack_head_valid;
  logic         ack_head_ready;
  logic [ACK_HEAD_W-1:0] ack_head_data;

  pds_top_port_in #(
    .WIDTH (TX_HEAD_W)
  ) u_tx_port (
    .clk       (core_clk),
    .rst_n     (port_rst_n),
    .enable    (ports_ready),
    .in_valid  (tx_evt_valid),
    .in_ready  (tx_port_ready),
    .in_data   ({|tx_evt_data[TX_W-1:TX_RSVD_LO], tx_evt_data[TX_RSVD_LO-1:0]}),
    .out_valid (tx_head_valid),
    .out_ready (tx_head_ready),
    .out_data  (tx_head_data)
  );

  pds_top_port_in #(
    .WIDTH (ACK_HEAD_W)
  ) u_ack_port (
    .clk       (core_clk),
    .rst_n     (port_rst_n),
    .enable    (ports_ready),
    .in_valid  (ack_evt_valid),
    .in_ready  (ack_port_ready),
    .in_data   ({|ack_evt_data[ACK_W-1:ACK_RSVD_LO], ack_evt_data[ACK_RSVD_LO-1:0]}),
    .out_valid (ack_head_valid),
    .out_ready (ack_head_ready),
    .out_data  (ack_head_data)
  );

  // event hub
  logic [3:0]         slice_tx_valid;
  logic [3:0][TX_HEAD_W-3:0]  slice_tx_data;
  logic [3:0]         slice_ack_valid;
  logic [3:0]         slice_ack_ready;
  logic [3:0][ACK_HEAD_W-3:0] slice_ack_data;

  pds_top_hub #(
    .WIDTH (TX_HEAD_W)
  ) u_tx_hub (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_valid  (tx_head_valid),
    .head_ready  (tx_head_ready),
    .head_data   (tx_head_data),
    .slice_valid (slice_tx_valid),
    .slice_ready (slice_tx_ready),
    .slice_data  (slice_tx_data)
  );

  pds_top_hub #(
    .WIDTH (ACK_HEAD_W)
  ) u_ack_hub (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .head_valid  (ack_head_valid),
    .head_ready  (ack_head_ready),
    .head_data   (ack_head_data),
    .slice_valid (slice_ack_valid),
    .slice_ready (slice_ack_ready),
    .slice_data  (slice_ack_data)
  );

  // slices
  logic [3:0]         slice_rtx_valid;
  logic [3:0]         slice_rtx_ready;
  logic [3:0][SLICE_RTX_W-1:0] slice_rtx_data;
  logic [3:0]         slice_cpl_valid;
  logic [3:0]         slice_cpl_ready;
  logic [3:0][SLICE_CPL_W-1:0] slice_cpl_data;
  logic [3:0]         slice_rpt_valid;
  logic [3:0]         slice_rpt_ready;
  logic [3:0][SLICE_RPT_W-1:0] slice_rpt_data;
  logic [3:0]         slice_unreach_valid;
  logic [7:0]         slice_unreach_conn;
  logic [1:0]         slice_unreach_epoch;
  logic [4:0]         cfg_valid;
  logic               cfg_write;
  logic [7:0]         cfg_addr;
  logic [31:0]        cfg_wdata;
  logic [4:0]         cfg_rvalid;
  logic [4:0][31:0]   cfg_rdata;

  pds_slice u_slice0 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0]),
    .tx_evt_valid  (slice_tx_valid[0]),
    .tx_evt_ready  (slice_tx_ready[0]),
    .tx_evt_data   ({(SLICE_TX_W - TX_HEAD_W + 2)'(0), slice_tx_data[0]}),
    .ack_evt_valid (slice_ack_valid[0]),
    .ack_evt_ready (slice_ack_ready[0]),
    .ack_evt_data  ({(SLICE_ACK_W - ACK_HEAD_W + 2)'(0), slice_ack_data[0]}),
    .rtx_req_valid (slice_rtx_valid[0]),
    .rtx_req_ready (slice_rtx_ready[0]),
    .rtx_req_data  (slice_rtx_data[0]),
    .cpl_valid     (slice_cpl_valid[0]),
    .cpl_ready     (slice_cpl_ready[0]),
    .cpl_data      (slice_cpl_data[0]),
    .rpt_valid     (slice_rpt_valid[0]),
    .rpt_ready     (slice_rpt_ready[0]),
    .rpt_data      (slice_rpt_data[0]),
    .unreach_valid (slice_unreach_valid[0]),
    .unreach_conn  (slice_unreach_conn),
    .unreach_epoch (slice_unreach_epoch),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[1]),
    .cfg_rdata     (cfg_rdata[1])
  );

  pds_slice u_slice1 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4]),
    .tx_evt_valid  (slice_tx_valid[1]),
    .tx_evt_ready  (slice_tx_ready[1]),
    .tx_evt_data   ({(SLICE_TX_W - TX_HEAD_W + 2)'(0), slice_tx_data[1]}),
    .ack_evt_valid (slice_ack_valid[1]),
    .ack_evt_ready (slice_ack_ready[1]),
    .ack_evt_data  ({(SLICE_ACK_W - ACK_HEAD_W + 2)'(0), slice_ack_data[1]}),
    .rtx_req_valid (slice_rtx_valid[1]),
    .rtx_req_ready (slice_rtx_ready[1]),
    .rtx_req_data  (slice_rtx_data[1]),
    .cpl_valid     (slice_cpl_valid[1]),
    .cpl_ready     (slice_cpl_ready[1]),
    .cpl_data      (slice_cpl_data[1]),
    .rpt_valid     (slice_rpt_valid[1]),
    .rpt_ready     (slice_rpt_ready[1]),
    .rpt_data      (slice_rpt_data[1]),
    .unreach_valid (slice_unreach_valid[1]),
    .unreach_conn  (slice_unreach_conn),
    .unreach_epoch (slice_unreach_epoch),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[2]),
    .cfg_rdata     (cfg_rdata[2])
  );

  pds_slice u_slice2 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8]),
    .tx_evt_valid  (slice_tx_valid[2]),
    .tx_evt_ready  (slice_tx_ready[2]),
    .tx_evt_data   ({(SLICE_TX_W - TX_HEAD_W + 2)'(0), slice_tx_data[2]}),
    .ack_evt_valid (slice_ack_valid[2]),
    .ack_evt_ready (slice_ack_ready[2]),
    .ack_evt_data  ({(SLICE_ACK_W - ACK_HEAD_W + 2)'(0), slice_ack_data[2]}),
    .rtx_req_valid (slice_rtx_valid[2]),
    .rtx_req_ready (slice_rtx_ready[2]),
    .rtx_req_data  (slice_rtx_data[2]),
    .cpl_valid     (slice_cpl_valid[2]),
    .cpl_ready     (slice_cpl_ready[2]),
    .cpl_data      (slice_cpl_data[2]),
    .rpt_valid     (slice_rpt_valid[2]),
    .rpt_ready     (slice_rpt_ready[2]),
    .rpt_data      (slice_rpt_data[2]),
    .unreach_valid (slice_unreach_valid[2]),
    .unreach_conn  (slice_unreach_conn),
    .unreach_epoch (slice_unreach_epoch),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[3]),
    .cfg_rdata     (cfg_rdata[3])
  );

  pds_slice u_slice3 (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12]),
    .tx_evt_valid  (slice_tx_valid[3]),
    .tx_evt_ready  (slice_tx_ready[3]),
    .tx_evt_data   ({(SLICE_TX_W - TX_HEAD_W + 2)'(0), slice_tx_data[3]}),
    .ack_evt_valid (slice_ack_valid[3]),
    .ack_evt_ready (slice_ack_ready[3]),
    .ack_evt_data  ({(SLICE_ACK_W - ACK_HEAD_W + 2)'(0), slice_ack_data[3]}),
    .rtx_req_valid (slice_rtx_valid[3]),
    .rtx_req_ready (slice_rtx_ready[3]),
    .rtx_req_data  (slice_rtx_data[3]),
    .cpl_valid     (slice_cpl_valid[3]),
    .cpl_ready     (slice_cpl_ready[3]),
    .cpl_data      (slice_cpl_data[3]),
    .rpt_valid     (slice_rpt_valid[3]),
    .rpt_ready     (slice_rpt_ready[3]),
    .rpt_data      (slice_rpt_data[3]),
    .unreach_valid (slice_unreach_valid[3]),
    .unreach_conn  (slice_unreach_conn),
    .unreach_epoch (slice_unreach_epoch),
    .cfg_valid     (cfg_valid[4]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[4]),
    .cfg_rdata     (cfg_rdata[4])
  );

  // path monitor
  logic        rpt_valid;
  logic        rpt_ready;
  logic [RPT_W-1:0] rpt_data;
  logic        unreach_valid;
  logic [9:0]  unreach_conn;
  logic [1:0]  unreach_epoch;
  logic        pathmon_ent_valid;
  logic        pathmon_ent_ready;
  logic [ENT_W-1:0] pathmon_ent_data;

  pds_pathmon u_pathmon (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:16]),
    .scan_out      (scan_out[19:16]),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .unreach_valid (unreach_valid),
    .unreach_conn  (unreach_conn),
    .unreach_epoch (unreach_epoch),
    .ent_valid     (pathmon_ent_valid),
    .ent_ready     (pathmon_ent_ready),
    .ent_data      (pathmon_ent_data),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[0]),
    .cfg_rdata     (cfg_rdata[0])
  );

  pds_top_notice u_notice (
    .unreach_valid (unreach_valid),
    .unreach_conn  (unreach_conn),
    .unreach_epoch (unreach_epoch),
    .slice_valid   (slice_unreach_valid),
    .slice_conn    (slice_unreach_conn),
    .slice_epoch   (slice_unreach_epoch)
  );

  // output merges
  logic [3:0][RTX_FIELD_W-3:0] slice_rtx_fields;
  logic [3:0][CPL_FIELD_W-3:0] slice_cpl_fields;
  logic             rtx_merged_valid;
  logic             rtx_merged_ready;
  logic [RTX_FIELD_W-1:0] rtx_merged_data;
  logic             cpl_merged_valid;
  logic             cpl_merged_ready;
  logic [CPL_FIELD_W-1:0] cpl_merged_data;
  logic [RTX_FIELD_W-1:0] rtx_port_data;
  logic [CPL_FIELD_W-1:0] cpl_port_data;

  // The zero upper bits of retransmit requests and completions are not carried.
  for (genvar s = 0; s < 4; s++) begin : g_fields
    assign slice_rtx_fields[s] = slice_rtx_data[s][RTX_FIELD_W-3:0];
    assign slice_cpl_fields[s] = slice_cpl_data[s][CPL_FIELD_W-3:0];
  end

  pds_top_merge #(
    .WIDTH (RTX_FIELD_W - 2)
  ) u_rtx_merge (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .slice_valid (slice_rtx_valid),
    .slice_ready (slice_rtx_ready),
    .slice_data  (slice_rtx_fields),
    .out_valid   (rtx_merged_valid),
    .out_ready   (rtx_merged_ready),
    .out_data    (rtx_merged_data)
  );

  pds_top_merge #(
    .WIDTH (CPL_FIELD_W - 2)
  ) u_cpl_merge (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .slice_valid (slice_cpl_valid),
    .slice_ready (slice_cpl_ready),
    .slice_data  (slice_cpl_fields),
    .out_valid   (cpl_merged_valid),
    .out_ready   (cpl_merged_ready),
    .out_data    (cpl_merged_data)
  );

  // Reports cross from the slices to the path monitor in the west column, so
  // the merged report is registered at the path monitor's east edge. The stage
  // needs its skid entry because the intake holds only two reports and its ready
  // would reach the merge a cycle late.
  logic             rpt_merged_valid;
  logic             rpt_merged_ready;
  logic [RPT_W-1:0] rpt_merged_data;

  pds_top_merge #(
    .WIDTH (SLICE_RPT_W)
  ) u_rpt_merge (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .slice_valid (slice_rpt_valid),
    .slice_ready (slice_rpt_ready),
    .slice_data  (slice_rpt_data),
    .out_valid   (rpt_merged_valid),
    .out_ready   (rpt_merged_ready),
    .out_data    (rpt_merged_data)
  );

  pds_top_skid #(
    .WIDTH (RPT_W)
  ) u_rpt_stage (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .in_valid  (rpt_merged_valid),
    .in_ready  (rpt_merged_ready),
    .in_data   (rpt_merged_data),
    .out_valid (rpt_valid),
    .out_ready (rpt_ready),
    .out_data  (rpt_data)
  );

  // output port registers
  pds_top_port_out #(
    .WIDTH (RTX_FIELD_W)
  ) u_rtx_port (
    .clk       (core_clk),
    .rst_n     (port_rst_n),
    .in_valid  (rtx_merged_valid),
    .in_ready  (rtx_merged_ready),
    .in_data   (rtx_merged_data),
    .out_valid (rtx_port_valid),
    .out_ready (rtx_req_ready),
    .out_data  (rtx_port_data)
  );

  pds_top_port_out #(
    .WIDTH (CPL_FIELD_W)
  ) u_cpl_port (
    .clk       (core_clk),
    .rst_n     (port_rst_n),
    .in_valid  (cpl_merged_valid),
    .in_ready  (cpl_merged_ready),
    .in_data   (cpl_merged_data),
    .out_valid (cpl_port_valid),
    .out_ready (cpl_ready),
    .out_data  (cpl_port_data)
  );

  assign rtx_req_data = {(RTX_W - RTX_FIELD_W)'(0), rtx_port_data};
  assign cpl_data = {(CPL_W - CPL_FIELD_W)'(0), cpl_port_data};

  pds_top_ent_out #(
    .WIDTH (ENT_W)
  ) u_ent_port (
    .clk       (core_clk),
    .rst_n     (port_rst_n),
    .in_valid  (pathmon_ent_valid),
    .in_ready  (pathmon_ent_ready),
    .in_data   (pathmon_ent_data),
    .out_valid (ent_port_valid),
    .out_ready (ent_ready),
    .out_data  (ent_data)
  );

  // AHB-Lite and the configuration bus
  logic        cross_req;
  logic [10:0] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic [1:0]  core_state;
  logic [31:0] core_rdata;

  pds_top_ahb u_ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .core_rst_n    (core_rst_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .cross_req     (cross_req),
    .cross_addr    (cross_addr),
    .cross_write   (cross_write),
    .cross_wdata   (cross_wdata),
    .core_state    (core_state),
    .core_rdata    (core_rdata)
  );

  pds_top_cfg u_cfg (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .ports_ready (ports_ready),
    .cross_req   (cross_req),
    .cross_addr  (cross_addr),
    .cross_write (cross_write),
    .cross_wdata (cross_wdata),
    .core_state  (core_state),
    .core_rdata  (core_rdata),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata)
  );

  // The top's own chains (three on core_clk, one on hclk) are stitched after placement.
  assign scan_out[23:20] = 4'd0;

endmodule
