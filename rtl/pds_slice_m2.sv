// Slice M2 stage: the base advance and everything that follows from it. The first zero
// of the merged bitmap gives the advance, the bitmap shifts down by that much, and the
// leading tracker entries that are done complete as one run. NACK retransmits, timer
// runs, window updates and path reports are chosen here, and the registered result is
// written back and forwarded to M1.
module pds_slice_m2
  import pds_pkg::*;
#(
  parameter int PSN_WINDOW = 256
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // M2 register
  input  logic                  m2_valid,
  input  logic [1:0]            m2_kind,
  input  logic [7:0]            m2_conn,
  input  logic [CTX_USED_W-1:0] m2_ctx,
  input  logic [PSN_WINDOW-1:0] m2_bitmap,
  input  logic [63:0]           m2_tracker,
  input  logic [63:0]           m2_offset,
  input  logic [7:0]            m2_done,
  input  logic [7:0]            m2_movable,
  input  logic [7:0]            m2_refused,
  input  logic                  m2_ack,
  input  logic                  m2_closed,
  input  logic                  m2_nack,
  input  logic [$clog2(PSN_WINDOW)-1:0] m2_nack_offset,
  input  logic [31:0]           m2_psn,
  input  logic [15:0]           m2_entropy,
  input  logic                  m2_fire,
  input  logic [2:0]            m2_drop,
  input  logic                  m2_event,
  input  logic [2:0]            m2_write,
  input  logic [RES_W-1:0]      m2_reserve,

  input  logic [TICK_W-1:0]     deadline_now,

  // write-back register
  output logic                  wb_valid,
  output logic [7:0]            wb_conn,
  output logic [CTX_USED_W-1:0] wb_ctx,
  output logic [PSN_WINDOW-1:0] wb_bitmap,
  output logic [63:0]           wb_tracker,
  output logic [2:0]            wb_write,
  output logic                  wb_cpl_push,
  output logic [CPLR_W-1:0]     wb_cpl,
  output logic                  wb_rtx_push,
  output logic [RTXE_W-1:0]     wb_rtx,
  output logic                  wb_rpt_push,
  output logic [SLICE_RPT_W-1:0] wb_rpt,
  output logic [2:0]            wb_drop,
  output logic                  wb_event,
  output logic [RES_W-1:0]      wb_reserve
);

  localparam int ADVANCE_W = $clog2(PSN_WINDOW + 1);

  logic [31:0] base;
  logic [8:0]  count;
  logic [3:0]  retry;
  logic [11:0] peer;
  logic [11:0] seq;
  logic [1:0]  epoch;
  logic [2:0]  head;
  logic [3:0]  wr_count;

  assign base = m2_ctx[CTX_BASE_LO +: 32];
  assign count = m2_ctx[CTX_COUNT_LO +: 9];
  assign retry = m2_ctx[CTX_RETRY_LO +: 4];
  assign peer = m2_ctx[CTX_PEER_LO +: 12];
  assign seq = m2_ctx[CTX_SEQ_LO +: 12];
  assign epoch = m2_ctx[CTX_EPOCH_LO +: 2];
  assign head = m2_ctx[CTX_HEAD_LO +: 3];
  assign wr_count = m2_ctx[CTX_WR_COUNT_LO +: 4];

  // base advance
  logic [ADVANCE_W-1:0] first_zero;
  logic [8:0]           advance;

  pds_slice_ffz #(
    .WIDTH (PSN_WINDOW)
  ) u_first_zero (
    .bits     (m2_bitmap),
    .position (first_zero)
  );

  assign advance = 9'(first_zero);

  // Bits past next are clear, so the first zero never lies past next, and the
  // bitmap's bit 0 is clear after every op. Only an ACK can therefore move the
  // base, and the shift needs no gating by op kind.
  logic [PSN_WINDOW-1:0] shifted;

  always_comb begin
    shifted = m2_bitmap;
    for (int k = ADVANCE_W - 1; k >= 0; k--) begin
      if (advance[k]) begin
        shifted = shifted >> (1 << k);
      end
    end
  end

  logic [31:0] base_new;
  logic        moved;
  logic        window_update;

  assign base_new = base + 32'(advance);
  assign moved = m2_ack && advance != 9'd0;
  assign window_update = moved && base_new[31:5] != base[31:5];

  // completions: the leading entries that are done, or that the advance passes
  logic [7:0] finished;
  logic [3:0] run_length;

  always_comb begin
    for (int i = 0; i < TRK_ENTRIES; i++) begin
      finished[i] = m2_done[i] || (m2_movable[i] && {1'b0, m2_offset[8*i +: 8]} < advance);
    end
  end

  pds_slice_ffz #(
    .WIDTH (TRK_ENTRIES)
  ) u_run (
    .bits     (finished),
    .position (run_length)
  );

  logic [3:0] cpl_count;
  logic       walk;

  assign walk = m2_kind == OP_WALK;
  assign cpl_count = m2_closed ? 4'd1 : run_length;

  logic [CPLR_W-1:0] cpl;

  always_comb begin
    cpl = '0;
    cpl[CPL_CONN_LO +: 8] = m2_conn;
    cpl[CPL_SEQ_LO - 2 +: 12] = seq;
    if (m2_closed) begin
      cpl[CPL_STATUS_LO - 2 +: 2] = CPL_CLOSED;
    end else if (walk) begin
      cpl[CPL_STATUS_LO - 2 +: 2] = CPL_UNREACHABLE;
    end else begin
      cpl[CPL_STATUS_LO - 2 +: 2] = CPL_OK;
    end
    cpl[CPL_PEER_LO - 2 +: 12] = peer;
    cpl[CPLR_LAST_LO +: 3] = 3'(cpl_count - 4'd1);
    cpl[CPLR_REFUSED_LO +: 8] = m2_closed ? 8'd0 : m2_refused;
  end

  // NACK: the PSN must still be missing
  logic nack_send;

  assign nack_send = m2_nack && !m2_bitmap[m2_nack_offset];

  logic [RTXE_W-1:0] rtx;

  always_comb begin
    rtx = '0;
    rtx[RTX_CONN_LO +: 8] = m2_conn;
    if (window_update) begin
      rtx[RTX_PSN_LO - 2 +: 32] = base_new;
      rtx[RTX_KIND_LO - 2 +: 2] = RTX_KIND_WINDOW;
    end else if (m2_nack) begin
      rtx[RTX_PSN_LO - 2 +: 32] = m2_psn;
      rtx[RTX_KIND_LO - 2 +: 2] = RTX_KIND_NACK;
    end else begin
      rtx[RTX_PSN_LO - 2 +: 32] = base;
      rtx[RTX_KIND_LO - 2 +: 2] = RTX_KIND_TIMEOUT;
    end
    rtx[RTXE_RUN] = m2_fire;
  end

  logic [SLICE_RPT_W-1:0] rpt;

  always_comb begin
    rpt = '0;
    rpt[RPT_CONN_LO +: 8] = m2_conn;
    rpt[RPT_EPOCH_LO - 2 +: 2] = epoch;
    if (m2_fire) begin
      rpt[RPT_KIND_LO - 2 +: 3] = RPT_KIND_TIMEOUT;
      rpt[RPT_RETRY_LO - 2 +: 4] = retry;
    end else begin
      rpt[RPT_KIND_LO - 2 +: 3] = RPT_KIND_NACK;
      rpt[RPT_ENT_LO - 2 +: 16] = m2_entropy;
    end
  end

  // new context
  logic [CTX_USED_W-1:0] ctx_new;

  always_comb begin
    ctx_new = m2_ctx;
    ctx_new[CTX_BASE_LO +: 32] = base_new;
    ctx_new[CTX_COUNT_LO +: 9] = count - advance;
    ctx_new[CTX_SEQ_LO +: 12] = seq + 12'(cpl_count);
    ctx_new[CTX_HEAD_LO +: 3] = head + 3'(run_length);
    ctx_new[CTX_WR_COUNT_LO +: 4] = wr_count - run_length;
    if (moved) begin
      ctx_new[CTX_RETRY_LO +: 4] = 4'd0;
      ctx_new[CTX_DEADLINE_LO +: TICK_W] = deadline_now;
    end
  end

  // write-back register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= m2_valid;
    end
  end

  logic wb_clk;

  pds_clock_gate u_wb_gate (
    .clk         (clk),
    .enable      (m2_valid),
    .test_enable (scan_en),
    .gclk        (wb_clk)
  );

  always_ff @(posedge wb_clk) begin
    wb_conn <= m2_conn;
    wb_ctx <= ctx_new;
    wb_bitmap <= shifted;
    wb_tracker <= m2_tracker;
    wb_write <= m2_write;
    wb_cpl_push <= cpl_count != 4'd0;
    wb_cpl <= cpl;
    wb_rtx_push <= window_update || nack_send || m2_fire;
    wb_rtx <= rtx;
    wb_rpt_push <= nack_send || m2_fire;
    wb_rpt <= rpt;
    wb_drop <= m2_nack && !nack_send ? DROP_IS_ACK : m2_drop;
    wb_event <= m2_event;
    wb_reserve <= m2_reserve;
  end

endmodule
