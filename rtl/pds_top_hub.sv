// Event dispatch for one port: a queue per slice, selected by conn[9:8], which is stripped on the way
module pds_top_hub #(
  parameter int WIDTH = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   head_valid,
  output logic                   head_ready,
  input  logic [WIDTH-1:0]       head_data,

  output logic [3:0]             slice_valid,
  input  logic [3:0]             slice_ready,
  output logic [3:0][WIDTH-3:0]  slice_data
);

  logic [1:0]       head_slice;
  logic [WIDTH-3:0] stripped;
  logic [3:0]       push_ready;

  assign head_slice = head_data[9:8];
  assign stripped = {head_data[WIDTH-1:10], head_data[7:0]};

  // A port stalls only on a full queue of its own event's slice.
  assign head_ready = push_ready[head_slice];

  for (genvar s = 0; s < 4; s++) begin : g_slice
    pds_top_queue #(
      .WIDTH (WIDTH - 2)
    ) u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push_valid (head_valid && (head_slice == 2'(s))),
      .push_ready (push_ready[s]),
      .push_data  (stripped),
      .out_valid  (slice_valid[s]),
      .out_ready  (slice_ready[s]),
      .out_data   (slice_data[s])
    );
  end

endmodule
