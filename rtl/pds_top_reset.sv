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

  // The port registers are held in reset from the synchronizer's output until
  // the partitions' reset has been released, so they leave reset only after
  // every state that they sample has been reset, even after a pulse that spans
  // no clock edge. Ready and valid still fall with the synchronizer's output.
  // The AND rises only with the last of the three, and at any other edge where
  // one of them rises another holds it low, so it does not glitch.
  assign port_rst_n = sync_rst_n & stage_rst_n & rst_n;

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
