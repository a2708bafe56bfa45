// Slice arbiter (ARB stage): picks one op per even cycle and issues its read.
// Maintenance ops (timer checks and unreachable walks) earn one credit every five
// slots, up to eight, and take a slot when they have work and credit, or when no
// event wants it. Events alternate between the two ingress FIFOs. An op is granted
// only when every output queue it can write has room for it after the room already
// promised to ops in flight, and that promise is released when the op writes back.
module pds_slice_arb
  import pds_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                slot,

  // ingress FIFO heads
  input  logic [TXQ_W-1:0]    tx_head,
  input  logic [2:0]          tx_used,
  input  logic [ACKQ_W-1:0]   ack_head,
  input  logic [2:0]          ack_used,

  // maintenance work
  input  logic                walk_valid,
  input  logic [7:0]          walk_conn,
  input  logic [1:0]          walk_epoch,
  input  logic                timer_pending,
  input  logic [7:0]          timer_conn,

  // output queue state
  input  logic [2:0]          cpl_used,
  input  logic [2:0]          rtx_used,
  input  logic [1:0]          rpt_used,
  input  logic                scan_busy,

  // ops further down
  input  logic                m2_valid,
  input  logic [7:0]          m2_conn,
  input  logic                m2_fire,
  input  logic [2:0]          m2_write,
  input  logic                m2_window,
  input  logic                wb_valid,
  input  logic [RES_W-1:0]    wb_reserve,

  // grant and read
  output logic                grant,
  output logic                tx_pop,
  output logic                ack_pop,
  output logic                walk_take,
  output logic                timer_take,
  output logic [7:0]          read_conn,

  // op register (M1)
  output logic                op_valid,
  output logic [1:0]          op_kind,
  output logic [7:0]          op_conn,
  output logic [31:0]         op_psn,
  output logic [63:0]         op_sack,
  output logic [15:0]         op_aux,
  output logic                op_first,
  output logic                op_last,
  output logic                op_open,
  output logic                op_nack,
  output logic                op_bad,
  output logic [3:0]          op_fwd,
  output logic [8:0]          op_shift,
  output logic [RES_W-1:0]    op_reserve
);

  logic [2:0] slot_count;
  logic [3:0] credit;
  logic       ack_turn;
  logic [1:0] held_cpl;
  logic [1:0] held_rtx;
  logic [1:0] held_rpt;

  // room left after what ops in flight may write
  logic cpl_room;
  logic rtx_room;
  logic rpt_room;

  assign cpl_room = 32'(cpl_used) + 32'(held_cpl) < CPL_RUNS;
  assign rtx_room = 32'(rtx_used) + 32'(held_rtx) < RTX_ENTRIES;
  assign rpt_room = 32'(rpt_used) + 32'(held_rpt) < RPT_ENTRIES;

  // candidates
  logic ack_is_nack;
  logic tx_want;
  logic ack_want;
  logic walk_want;
  logic timer_want;
  logic maint_want;
  logic event_want;

  assign ack_is_nack = ack_head[ACKQ_KIND_LO] ^ ack_head[ACKQ_KIND_LO+1];
  assign tx_want = tx_used != 3'd0 && cpl_room;
  assign ack_want = ack_used != 3'd0 && rtx_room && (ack_is_nack ? rpt_room : cpl_room);
  assign walk_want = walk_valid && cpl_room;
  // The scanner holds one timer run. A run pushed by the op now in M2 is the
  // only one that scan_busy does not show yet, and M2 already knows whether
  // that op fires, so timer checks that find nothing can go back to back.
  assign timer_want = timer_pending && rtx_room && rpt_room && !scan_busy && !(m2_valid && m2_fire);
  assign maint_want = walk_want || timer_want;
  assign event_want = tx_want || ack_want;

  // choice
  logic pick_maint;
  logic pick_walk;
  logic pick_ack;
  logic pick_tx;
  logic spend;
  logic earn;

  assign pick_maint = maint_want && (credit != 4'd0 || !event_want);
  assign pick_walk = pick_maint && walk_want;
  assign pick_ack = !pick_maint && ack_want && (!tx_want || ack_turn);
  assign pick_tx = !pick_maint && tx_want && !pick_ack;
  assign grant = slot && (maint_want || event_want);

  assign tx_pop = grant && pick_tx;
  assign ack_pop = grant && pick_ack;
  assign walk_take = grant && pick_walk;
  assign timer_take = grant && pick_maint && !pick_walk;

  // A maintenance op only spends credit when it displaces an event.
  assign spend = grant && pick_maint && event_want;
  assign earn = slot && slot_count == 3'd4;

  always_comb begin
    if (pick_tx) begin
      read_conn = tx_head[TXQ_CONN_LO +: 8];
    end else if (pick_ack) begin
      read_conn = ack_head[ACKQ_CONN_LO +: 8];
    end else if (pick_walk) begin
      read_conn = walk_conn;
    end else begin
      read_conn = timer_conn;
    end
  end

  // room that the chosen op may use
  logic [RES_W-1:0] reserve;

  always_comb begin
    reserve = '0;
    if (pick_tx || pick_walk) begin
      reserve[RES_CPL] = 1'b1;
    end else if (pick_ack) begin
      reserve[RES_RTX] = 1'b1;
      reserve[RES_CPL] = !ack_is_nack;
      reserve[RES_RPT] = ack_is_nack;
    end else begin
      reserve[RES_RTX] = 1'b1;
      reserve[RES_RPT] = 1'b1;
    end
    if (!grant) begin
      reserve = '0;
    end
  end

  logic [RES_W-1:0] release_room;

  assign release_room = wb_valid ? wb_reserve : '0;

  // credit, turn and promised room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      credit <= '0;
      ack_turn <= 1'b0;
      held_cpl <= '0;
      held_rtx <= '0;
      held_rpt <= '0;
      op_valid <= 1'b0;
    end else begin
      if (slot) begin
        slot_count <= earn ? 3'd0 : slot_count + 3'd1;
      end
      if (earn && !spend && credit != 4'd8) begin
        credit <= credit + 4'd1;
      end else if (spend && !earn) begin
        credit <= credit - 4'd1;
      end
      if (tx_pop) begin
        ack_turn <= 1'b1;
      end else if (ack_pop) begin
        ack_turn <= 1'b0;
      end
      held_cpl <= held_cpl + 2'(reserve[RES_CPL]) - 2'(release_room[RES_CPL]);
      held_rtx <= held_rtx + 2'(reserve[RES_RTX]) - 2'(release_room[RES_RTX]);
      held_rpt <= held_rpt + 2'(reserve[RES_RPT]) - 2'(release_room[RES_RPT]);
      op_valid <= grant;
    end
  end

  // op register, loaded only on a grant
  logic op_clk;

  pds_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (grant),
    .test_enable (scan_en),
    .gclk        (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_kind <= pick_tx ? OP_TX : pick_ack ? OP_ACK : pick_walk ? OP_WALK : OP_TIMER;
    op_conn <= read_conn;
    op_psn <= pick_tx ? tx_head[TXQ_PSN_LO +: 32] : ack_head[ACKQ_PSN_LO +: 32];
    op_sack <= ack_head[ACKQ_SACK_LO +: 64];
    if (pick_tx) begin
      op_aux <= {4'd0, tx_head[TXQ_PEER_LO +: 12]};
    end else if (pick_ack) begin
      op_aux <= ack_head[ACKQ_ENT_LO +: 16];
    end else begin
      op_aux <= {14'd0, walk_epoch};
    end
    op_first <= tx_head[TXQ_FIRST];
    op_last <= tx_head[TXQ_LAST];
    op_open <= tx_head[TXQ_OPEN];
    op_nack <= ack_is_nack;
    op_bad <= pick_tx ? tx_head[TXQ_BAD] : ack_head[ACKQ_BAD];
    op_fwd <= {4{m2_valid && m2_conn == read_conn}} & {m2_window, m2_write};
    op_shift <= {ack_head[ACKQ_PSN_LO+6 +: 3] + 3'd1, ack_head[ACKQ_PSN_LO +: 6]};
    op_reserve <= reserve;
  end

endmodule
