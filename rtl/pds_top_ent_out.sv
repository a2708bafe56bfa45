// Entropy output register: one stage, so a value leaves the path monitor only when it is presented
module pds_top_ent_out #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // A skid register would hold a value that the path monitor can no longer
  // withdraw when it is blacklisted, so the ready pin passes straight to the
  // path monitor's own edge register instead.
  assign in_ready = !out_valid | out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (in_ready) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      out_data <= in_data;
    end
  end

endmodule
