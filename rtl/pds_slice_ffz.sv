// Find-first-zero as a balanced tree: position of the lowest clear bit, or WIDTH when all are set
module pds_slice_ffz #(
  parameter int WIDTH = 256,
  parameter int POS_W = $clog2(WIDTH + 1)
) (
  input  logic [WIDTH-1:0] bits,
  output logic [POS_W-1:0] position
);

  localparam int LEVELS = $clog2(WIDTH);
  localparam int LEAVES = 1 << LEVELS;

  // Nodes are numbered as a heap (root 1, leaves LEAVES to 2*LEAVES-1). Each
  // holds "all set" and the index of the first zero below it. Padding bits read
  // as zero, so the tree never reports one unless every real bit is set.
  logic              node_set [1:2*LEAVES-1];
  logic [LEVELS-1:0] node_index [1:2*LEAVES-1];

  for (genvar i = 0; i < LEAVES; i++) begin : g_leaf
    if (i < WIDTH) begin : g_real
      assign node_set[LEAVES+i] = bits[i];
    end else begin : g_pad
      assign node_set[LEAVES+i] = 1'b0;
    end
    assign node_index[LEAVES+i] = '0;
  end

  for (genvar n = LEAVES - 1; n >= 1; n--) begin : g_node
    localparam int HEIGHT = LEVELS - $clog2(n + 1) + 1;
    logic low_set;
    assign low_set = node_set[2*n];
    assign node_set[n] = low_set && node_set[2*n+1];
    assign node_index[n] = (low_set ? node_index[2*n+1] : node_index[2*n]) | (LEVELS'(low_set) << (HEIGHT - 1));
  end

  assign position = node_set[1] ? POS_W'(WIDTH) : POS_W'(node_index[1]);

endmodule
