// Unreachable notice router: each notice goes to the slice that owns its connection
module pds_top_notice (
  input  logic            unreach_valid,
  input  logic [9:0]      unreach_conn,
  input  logic [1:0]      unreach_epoch,

  output logic [3:0]      slice_valid,
  output logic [7:0]      slice_conn,
  output logic [1:0]      slice_epoch
);

  for (genvar s = 0; s < 4; s++) begin : g_slice
    assign slice_valid[s] = unreach_valid && (unreach_conn[9:8] == 2'(s));
  end

  assign slice_conn = unreach_conn[7:0];
  assign slice_epoch = unreach_epoch;

endmodule
