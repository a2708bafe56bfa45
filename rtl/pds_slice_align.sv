// SACK alignment: places the 64 SACK bits into the window at a signed offset
module pds_slice_align #(
  parameter int WIDTH = 256
) (
  input  logic [63:0]      sack,
  input  logic [8:0]       position,
  input  logic [8:0]       base,
  output logic [WIDTH-1:0] aligned
);

  // With shift = position - base, the result is aligned[j] = sack[j + 63 - shift],
  // so shift 63 puts SACK bit 0 on window bit 0 and shifts below 63 handle
  // stale ACKs. The fine stage moves by shift[5:0] into 127 bits. The coarse
  // stage then picks one of at most three 64-bit steps per output bit. Its
  // select is decoded for both values of the borrow out of the low six bits,
  // and the borrow only chooses between the two decodes.
  localparam int STEPS = (WIDTH + 62) / 64 + 1;

  logic [6:0]       low;
  logic [5:0]       shift_low;
  logic             borrow;
  logic [2:0]       high;
  logic [2:0]       high_borrowed;
  logic [126:0]     fine;
  logic [STEPS-1:0] step;

  assign low = {1'b0, position[5:0]} - {1'b0, base[5:0]};
  assign shift_low = low[5:0];
  assign borrow = low[6];
  assign high = position[8:6] - base[8:6];
  assign high_borrowed = high - 3'd1;
  assign fine = {63'b0, sack} << shift_low;

  for (genvar q = 0; q < STEPS; q++) begin : g_decode
    assign step[q] = borrow ? high_borrowed == 3'(q) : high == 3'(q);
  end

  for (genvar j = 0; j < WIDTH; j++) begin : g_bit
    logic [STEPS-1:0] term;
    for (genvar q = 0; q < STEPS; q++) begin : g_step
      if (j + 63 - 64 * q >= 0 && j + 63 - 64 * q <= 126) begin : g_reach
        assign term[q] = step[q] & fine[j + 63 - 64 * q];
      end else begin : g_none
        assign term[q] = 1'b0;
      end
    end
    assign aligned[j] = |term;
  end

endmodule
