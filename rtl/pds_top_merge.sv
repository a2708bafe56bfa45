// Round-robin merge of four slice outputs, inserting the slice number as conn[9:8]
module pds_top_merge #(
  parameter int WIDTH = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            slice_valid,
  output logic [3:0]            slice_ready,
  input  logic [3:0][WIDTH-1:0] slice_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH+1:0]      out_data
);

  logic [1:0]       priority_slice;
  logic [1:0]       grant_slice;
  logic [3:0]       grant;
  logic [WIDTH-1:0] granted_data;

  // first valid slice at or after the priority pointer
  always_comb begin
    grant_slice = priority_slice;
    for (int offset = 3; offset >= 0; offset--) begin
      if (slice_valid[2'(priority_slice + 2'(offset))]) begin
        grant_slice = 2'(priority_slice + 2'(offset));
      end
    end
  end

  always_comb begin
    grant = 4'd0;
    grant[grant_slice] = 1'b1;
  end

  always_comb begin
    granted_data = '0;
    for (int s = 0; s < 4; s++) begin
      granted_data = granted_data | (slice_data[s] & {WIDTH{grant[s]}});
    end
  end

  assign out_valid = |slice_valid;
  assign out_data = {granted_data[WIDTH-1:8], grant_slice, granted_data[7:0]};
  assign slice_ready = grant & {4{out_ready}};

  // A stalled grant keeps the pointer, so the presented payload holds until taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_slice <= 2'd0;
    end else if (out_valid) begin
      priority_slice <= grant_slice + {1'b0, out_ready};
    end
  end

endmodule
