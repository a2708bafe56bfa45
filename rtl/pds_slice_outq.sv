// Output queue with a registered output: a push goes straight to the output when the queue is empty
module pds_slice_outq #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic [$clog2(DEPTH):0] used,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [WIDTH-1:0]       out_data
);

  logic [WIDTH-1:0] head;
  logic             head_valid;
  logic             out_free;
  logic             bypass;
  logic             pop;

  assign head_valid = used != '0;
  assign out_free = !out_valid || out_ready;
  assign bypass = push && !head_valid && out_free;
  assign pop = head_valid && out_free;

  pds_slice_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push && !bypass),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .used      (used)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (bypass || pop) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  logic out_clk;

  pds_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (bypass || pop),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= head_valid ? head : push_data;
  end

endmodule
