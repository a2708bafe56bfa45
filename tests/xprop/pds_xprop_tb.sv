// Four-state reset check of pds_top in Icarus: every control output must be known once reset has acted
`timescale 1ns/1ps
module pds_xprop_tb;

  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 0;
  logic hresetn = 0;

  wire         tx_evt_ready;
  wire         ack_evt_ready;
  wire         rtx_req_valid;
  wire [63:0]  rtx_req_data;
  wire         ent_valid;
  wire [15:0]  ent_data;
  wire         cpl_valid;
  wire [63:0]  cpl_data;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire [23:0]  scan_out;

  pds_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tx_evt_valid  (1'b0),
    .tx_evt_ready  (tx_evt_ready),
    .tx_evt_data   (96'd0),
    .ack_evt_valid (1'b0),
    .ack_evt_ready (ack_evt_ready),
    .ack_evt_data  (128'd0),
    .rtx_req_valid (rtx_req_valid),
    .rtx_req_ready (1'b1),
    .rtx_req_data  (rtx_req_data),
    .ent_valid     (ent_valid),
    .ent_ready     (1'b0),
    .ent_data      (ent_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (1'b1),
    .cpl_data      (cpl_data),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (32'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hmastlock (1'b0),
    .ahb_hready    (1'b1),
    .ahb_hwdata    (32'd0),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  always #0.588 core_clk = !core_clk;
  always #1.25 hclk = !hclk;

  wire [6:0] control = {tx_evt_ready, ack_evt_ready, rtx_req_valid, ent_valid, cpl_valid, ahb_hreadyout, ahb_hresp};

  integer core_edges = 0;
  integer unknown = 0;
  logic   judging = 0;

  // Judging starts at the third core edge of reset and the second hclk edge, by which every
  // reset path (two synchronizer stages, the partitions' registered reset) has acted.
  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
    if (core_edges == 3) begin
      judging = 1;
    end
  end

  always @(negedge core_clk) begin
    if (judging && ^control === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5) begin
        $display("XPROP unknown control output at %0t ns: tx_evt_ready %b ack_evt_ready %b rtx_req_valid %b ent_valid %b cpl_valid %b ahb_hreadyout %b ahb_hresp %b",
                 $time, tx_evt_ready, ack_evt_ready, rtx_req_valid, ent_valid, cpl_valid, ahb_hreadyout, ahb_hresp);
      end
    end
  end

  initial begin
    #20;
    hresetn = 1;
    #10;
    core_rst_n = 1;
    #600;
    if (judging !== 1) begin
      $display("XPROP FAIL the core clock never ran");
    end else if (unknown != 0) begin
      $display("XPROP FAIL %0d samples with an unknown control output", unknown);
    end else if (tx_evt_ready !== 1'b1 || ent_valid !== 1'b1 || ahb_hreadyout !== 1'b1) begin
      $display("XPROP FAIL the block did not come out of reset: tx_evt_ready %b ent_valid %b ahb_hreadyout %b",
               tx_evt_ready, ent_valid, ahb_hreadyout);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
