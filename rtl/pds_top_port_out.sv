// Output port register: the pins are driven by the main register, and a skid register takes the ready pin's delay
module pds_top_port_out #(
  parameter int WIDTH = 8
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

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             main_free;

  assign in_ready = !skid_valid;
  assign in_fire = in_valid & in_ready;
  assign main_free = !out_valid | out_ready;

  // valid
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | in_fire;
        skid_valid <= 1'b0;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // payload, each register's source chosen by one AND-OR level
  logic take_skid;
  logic take_input;
  logic load_skid;

  assign take_skid = main_free & skid_valid;
  assign take_input = main_free & !skid_valid;
  assign load_skid = !main_free & in_fire;

  always_ff @(posedge clk) begin
    out_data <= (out_data & {WIDTH{!main_free}}) | (skid_data & {WIDTH{take_skid}}) | (in_data & {WIDTH{take_input}});
    skid_data <= (skid_data & {WIDTH{!load_skid}}) | (in_data & {WIDTH{load_skid}});
  end

endmodule
