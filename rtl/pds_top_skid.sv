// Register stage on a valid/ready path: a main and a skid register, with ready from a flip-flop
module pds_top_skid #(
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
  logic             out_fire;
  logic             main_free;
  logic             skid_next;

  assign in_fire = in_valid & in_ready;
  assign out_fire = out_valid & out_ready;
  assign main_free = !out_valid | out_ready;
  assign skid_next = main_free ? 1'b0 : (skid_valid | in_fire);

  // valid and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= skid_next;
      in_ready <= !skid_next;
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

  // Icarus does not read concurrent assertions, so its four-state run leaves them out.
`ifndef __ICARUS__
  // The number held moves only by the transfers in and out, so none is lost or
  // sent twice, and a transfer taken with both registers full shows as a miscount.
  a_count: assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> 32'(out_valid) + 32'(skid_valid) ==
                     32'($past(out_valid)) + 32'($past(skid_valid)) + 32'($past(in_fire)) - 32'($past(out_fire)));

  // a stalled output holds
  a_hold: assert property (@(posedge clk) disable iff (!rst_n)
    out_valid && !out_ready |=> out_valid && $stable(out_data));

  // in order, the skid entry first
  a_order: assert property (@(posedge clk) disable iff (!rst_n)
    out_fire && skid_valid |=> out_valid && out_data == $past(skid_data));

  a_direct: assert property (@(posedge clk) disable iff (!rst_n)
    in_fire && main_free && !skid_valid |=> out_valid && out_data == $past(in_data));

  a_skid: assert property (@(posedge clk) disable iff (!rst_n)
    in_fire && !main_free |=> skid_valid && skid_data == $past(in_data));
`endif

endmodule
