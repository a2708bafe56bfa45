// Core reset distribution and the event ports' ready condition
module pds_top_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       test_mode,
  input  logic [3:0] slice_tx_ready,
  output logic       rst_n,
  output logic       port_rst_n,
  output logic       ports_ready
);

  logic       sync_rst_n;
  logic       stage_rst_n;
  logic [3:0] swept;

  pds_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (sync_rst_n)
  );

  // The port registers take the synchronizer's output itself, so ready and
  // valid fall at the first clock edge of a reset, two edges before the
  // partitions see it.
  assign port_rst_n = sync_rst_n;

  // two registered stages to the partitions
  always_ff @(posedge core_clk) begin
    stage_rst_n <= sync_rst_n;
    rst_n <= stage_rst_n;
  end

  // A slice raises tx_evt_ready once its clear sweep has ended.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      swept <= 4'd0;
    end else begin
      swept <= swept | slice_tx_ready;
    end
  end

  assign ports_ready = &swept;

endmodule
