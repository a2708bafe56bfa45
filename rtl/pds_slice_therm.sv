// Thermometer mask: bit j is set when j < limit
module pds_slice_therm #(
  parameter int WIDTH = 256
) (
  input  logic [8:0]       limit,
  output logic [WIDTH-1:0] mask
);

  // Split at 16: a coarse compare on limit[8:4] and a fine one on limit[3:0],
  // so every output bit is a single AND-OR of two small decodes.
  localparam int COARSE = (WIDTH + 15) / 16;

  logic [COARSE-1:0] coarse_above;
  logic [COARSE-1:0] coarse_equal;
  logic [15:0]       fine_above;

  always_comb begin
    for (int i = 0; i < COARSE; i++) begin
      coarse_above[i] = limit[8:4] > 5'(i);
      coarse_equal[i] = limit[8:4] == 5'(i);
    end
    for (int i = 0; i < 16; i++) begin
      fine_above[i] = limit[3:0] > 4'(i);
    end
  end

  for (genvar j = 0; j < WIDTH; j++) begin : g_bit
    assign mask[j] = coarse_above[j/16] || (coarse_equal[j/16] && fine_above[j%16]);
  end

endmodule
