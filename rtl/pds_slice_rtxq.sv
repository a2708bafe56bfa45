// Retransmit queue with the timer-run scanner. A timer expiry pushes one run entry and
// loads the scanner with the bitmap as its op saw it. At the head, the scanner sends the
// first 8 PSNs that are not received, oldest first, one a cycle, 32 bits at a time.
// Single requests go straight to the output when the queue is empty, which keeps the
// NACK-to-retransmit path short.
module pds_slice_rtxq
  import pds_pkg::*;
#(
  parameter int PSN_WINDOW = 256
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   push,
  input  logic [RTXE_W-1:0]      push_data,
  input  logic [PSN_WINDOW-1:0]  push_bitmap,
  input  logic [8:0]             push_count,
  output logic [2:0]             used,
  output logic                   scan_busy,
  output logic                   rtx_valid,
  input  logic                   rtx_ready,
  output logic [SLICE_RTX_W-1:0] rtx_data
);

  logic [RTXE_W-1:0] head;
  logic              head_valid;
  logic              head_run;
  logic              out_free;
  logic              load_run;
  logic              bypass;

  assign head_valid = used != 3'd0;
  assign head_run = head[RTXE_RUN];
  assign out_free = !rtx_valid || rtx_ready;
  assign load_run = push && push_data[RTXE_RUN];
  assign bypass = push && !push_data[RTXE_RUN] && !head_valid && out_free;

  // scanner state
  logic [PSN_WINDOW-1:0] scan_bits;
  logic [31:0]           scan_psn;
  logic [8:0]            scan_left;
  logic [31:0]           scan_taken;
  logic [3:0]            scan_sent;

  logic [31:0] beyond;
  logic [31:0] chunk;
  logic [5:0]  zero_at;
  logic        found;
  logic        finished;
  logic        serve_run;
  logic        emit;
  logic        step;

  pds_slice_therm #(
    .WIDTH (32)
  ) u_left (
    .limit (scan_left),
    .mask  (beyond)
  );

  assign chunk = scan_bits[31:0] | scan_taken | ~beyond;

  pds_slice_ffz #(
    .WIDTH (32)
  ) u_chunk (
    .bits     (chunk),
    .position (zero_at)
  );

  assign found = !zero_at[5];
  assign finished = scan_sent == 4'd8 || scan_left == 9'd0;
  assign serve_run = head_valid && head_run;
  assign emit = serve_run && !finished && found && out_free;
  assign step = serve_run && !finished && !found;

  logic pop;

  assign pop = head_valid && (head_run ? finished : out_free);

  pds_slice_fifo #(
    .WIDTH (RTXE_W),
    .DEPTH (RTX_ENTRIES)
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
      scan_busy <= 1'b0;
    end else if (load_run) begin
      scan_busy <= 1'b1;
    end else if (serve_run && finished) begin
      scan_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_run) begin
      scan_psn <= push_data[RTX_PSN_LO - 2 +: 32];
      scan_left <= push_count;
      scan_taken <= '0;
      scan_sent <= '0;
    end else if (emit) begin
      scan_taken[zero_at[4:0]] <= 1'b1;
      scan_sent <= scan_sent + 4'd1;
    end else if (step) begin
      scan_psn <= scan_psn + 32'd32;
      scan_left <= scan_left > 9'd32 ? scan_left - 9'd32 : 9'd0;
      scan_taken <= '0;
    end
  end

  logic bits_clk;

  pds_clock_gate u_bits_gate (
    .clk         (clk),
    .enable      (load_run || step),
    .test_enable (scan_en),
    .gclk        (bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    scan_bits <= load_run ? push_bitmap : scan_bits >> 32;
  end

  // output register
  logic        load_out;
  logic [41:0] next_out;

  assign load_out = bypass || emit || (head_valid && !head_run && out_free);

  always_comb begin
    if (!head_valid) begin
      next_out = push_data[41:0];
    end else if (head_run) begin
      next_out = head[41:0];
      next_out[RTX_PSN_LO - 2 +: 32] = scan_psn + 32'(zero_at[4:0]);
    end else begin
      next_out = head[41:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtx_valid <= 1'b0;
    end else if (load_out) begin
      rtx_valid <= 1'b1;
    end else if (rtx_ready) begin
      rtx_valid <= 1'b0;
    end
  end

  logic        out_clk;
  logic [41:0] out_data;

  pds_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load_out),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= next_out;
  end

  assign rtx_data = {20'd0, out_data};

endmodule
