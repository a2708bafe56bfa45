// Slice M1 stage: takes the connection's state from the macros, or from the previous
// op's result when both ops name the same connection, and makes every decision that
// needs it. A transmit goes through the rule chain and updates the tracker. An ACK is
// checked against base and next modulo 2^32, and its SACK bits and cumulative ACK are
// merged into the bitmap, while timer checks, NACK range checks and walks are decided.
module pds_slice_m1
  import pds_pkg::*;
#(
  parameter int PSN_WINDOW = 256
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // op register
  input  logic                  op_valid,
  input  logic [1:0]            op_kind,
  input  logic [7:0]            op_conn,
  input  logic [31:0]           op_psn,
  input  logic [63:0]           op_sack,
  input  logic [15:0]           op_aux,
  input  logic                  op_first,
  input  logic                  op_last,
  input  logic                  op_open,
  input  logic                  op_nack,
  input  logic                  op_bad,
  input  logic [3:0]            op_fwd,
  input  logic [8:0]            op_shift,
  input  logic [RES_W-1:0]      op_reserve,

  // state as read, and as the previous op writes it back
  input  logic [CTX_USED_W-1:0] ram_ctx,
  input  logic [PSN_WINDOW-1:0] ram_bitmap,
  input  logic [63:0]           ram_tracker,
  input  logic [CTX_USED_W-1:0] wb_ctx,
  input  logic [PSN_WINDOW-1:0] wb_bitmap,
  input  logic [63:0]           wb_tracker,

  // timer
  input  logic [TICK_W-1:0]     deadline_now,
  input  logic [TICK_W-1:0]     tick,

  // M2 register
  output logic                  m2_valid,
  output logic [1:0]            m2_kind,
  output logic [7:0]            m2_conn,
  output logic [CTX_USED_W-1:0] m2_ctx,
  output logic [PSN_WINDOW-1:0] m2_bitmap,
  output logic [63:0]           m2_tracker,
  output logic [63:0]           m2_offset,
  output logic [7:0]            m2_done,
  output logic [7:0]            m2_movable,
  output logic [7:0]            m2_refused,
  output logic                  m2_ack,
  output logic                  m2_closed,
  output logic                  m2_nack,
  output logic [$clog2(PSN_WINDOW)-1:0] m2_nack_offset,
  output logic [31:0]           m2_psn,
  output logic [15:0]           m2_entropy,
  output logic                  m2_fire,
  output logic [2:0]            m2_drop,
  output logic                  m2_event,
  output logic [2:0]            m2_write,
  output logic                  m2_window,
  output logic [RES_W-1:0]      m2_reserve
);

  localparam logic [8:0] WINDOW = 9'(PSN_WINDOW);
  localparam int NACK_W = $clog2(PSN_WINDOW);

  // connection state
  logic [CTX_USED_W-1:0] ctx;
  logic [PSN_WINDOW-1:0] bitmap;
  logic [63:0]           tracker;

  // Each memory is forwarded only when the op ahead writes it. Otherwise the
  // macro already holds what that op saw, and the select of the critical
  // context mux drives fewer loads. Base and count, where the deepest logic
  // starts, have a select of their own that is set only when the op ahead
  // changes them.
  always_comb begin
    ctx = op_fwd[0] ? wb_ctx : ram_ctx;
    ctx[CTX_COUNT_LO+8:0] = op_fwd[3] ? wb_ctx[CTX_COUNT_LO+8:0] : ram_ctx[CTX_COUNT_LO+8:0];
  end

  assign bitmap = op_fwd[1] ? wb_bitmap : ram_bitmap;
  assign tracker = op_fwd[2] ? wb_tracker : ram_tracker;

  logic [31:0] base;
  logic [8:0]  count;
  logic [3:0]  retry;
  logic [TICK_W-1:0] deadline;
  logic        is_open;
  logic [1:0]  epoch;
  logic [2:0]  head;
  logic [3:0]  wr_count;
  logic [7:0]  refused;
  logic        wr_open;
  logic        wr_refused;

  assign base = ctx[CTX_BASE_LO +: 32];
  assign count = ctx[CTX_COUNT_LO +: 9];
  assign retry = ctx[CTX_RETRY_LO +: 4];
  assign deadline = ctx[CTX_DEADLINE_LO +: TICK_W];
  assign is_open = ctx[CTX_OPEN];
  assign epoch = ctx[CTX_EPOCH_LO +: 2];
  assign head = ctx[CTX_HEAD_LO +: 3];
  assign wr_count = ctx[CTX_WR_COUNT_LO +: 4];
  assign refused = ctx[CTX_REFUSED_LO +: 8];
  assign wr_open = ctx[CTX_WR_OPEN];
  assign wr_refused = ctx[CTX_WR_REFUSED];

  logic is_tx;
  logic is_ack;
  logic is_timer;
  logic is_walk;

  assign is_tx = op_kind == OP_TX;
  assign is_ack = op_kind == OP_ACK;
  assign is_timer = op_kind == OP_TIMER;
  assign is_walk = op_kind == OP_WALK;

  // transmit

  // An open on a closed connection starts from a fresh state and goes on as the
  // first packet of a work request.
  logic opening;

  assign opening = is_tx && !op_bad && op_open && !is_open;

  logic [31:0] tx_base;
  logic [8:0]  tx_count;
  logic [2:0]  tx_head;
  logic [3:0]  tx_wr_count;
  logic        tx_wr_open;
  logic        tx_wr_refused;

  assign tx_base = opening ? op_psn : base;
  assign tx_count = opening ? 9'd0 : count;
  assign tx_head = opening ? 3'd0 : head;
  assign tx_wr_count = opening ? 4'd0 : wr_count;
  assign tx_wr_open = !opening && wr_open;
  assign tx_wr_refused = !opening && wr_refused;

  // psn == base + count, checked without a carry chain: with the sum equal to
  // psn, the carry into each bit is the XOR of the three operand bits, and the
  // carry out of it then follows from that bit alone. An opening op always
  // matches, since it starts at its own PSN.
  logic [31:0] sum_carry;
  logic [30:0] carry_out;
  logic        psn_match;
  logic        refuse_check;

  assign sum_carry = base ^ 32'(count) ^ op_psn;
  assign carry_out = (base[30:0] & 31'(count)) | ((base[30:0] | 31'(count)) & ~op_psn[30:0]);
  assign psn_match = sum_carry == {carry_out, 1'b0};
  assign refuse_check = !opening && (!psn_match || count >= WINDOW
                                     || (op_first && (wr_count >= 4'(WR_LIMIT) || wr_open)));

  // rule chain
  logic [2:0] tx_drop;
  logic       tx_closed;
  logic       tx_refuse;
  logic       tx_record;

  always_comb begin
    tx_drop = DROP_NONE;
    tx_closed = 1'b0;
    tx_refuse = 1'b0;
    tx_record = 1'b0;
    if (!is_tx) begin
      tx_drop = DROP_NONE;
    end else if (op_bad || (op_open && is_open)) begin
      tx_drop = DROP_IS_FORMAT;
    end else if (!is_open && !opening) begin
      tx_drop = DROP_IS_CLOSED;
      tx_closed = op_first;
    end else if (!op_first && tx_wr_refused) begin
      tx_drop = DROP_IS_REFUSED;
    end else if (!op_first && !tx_wr_open) begin
      tx_drop = DROP_IS_FORMAT;
    end else if (op_first && tx_wr_count == 4'(TRK_ENTRIES)) begin
      tx_drop = DROP_IS_LOST;
    end else if (refuse_check) begin
      tx_drop = DROP_IS_REFUSED;
      tx_refuse = 1'b1;
    end else begin
      tx_record = 1'b1;
    end
  end

  // Tracker entries hold the low 8 bits of each work request's last PSN. A
  // refusal ends the request at the last recorded PSN (next - 1), which for a
  // request refused at its first packet makes it complete together with the
  // request before it.
  logic [2:0] latest;
  logic [2:0] tail;
  logic       write_latest;
  logic       write_tail;
  logic       allocate;
  logic [7:0] next_low;
  logic [7:0] last_low;

  assign latest = tx_head + 3'(tx_wr_count) - 3'd1;
  assign tail = tx_head + 3'(tx_wr_count);
  assign allocate = op_first && (tx_refuse || tx_record);
  assign write_tail = allocate && (tx_refuse || op_last);
  assign write_latest = (tx_refuse && (!op_first || tx_wr_open)) || (tx_record && !op_first && op_last);
  assign next_low = tx_base[7:0] + tx_count[7:0];
  assign last_low = tx_refuse ? next_low - 8'd1 : next_low;

  logic [7:0] entry_write;
  logic [63:0] tx_tracker;
  logic [7:0]  tx_refused;

  always_comb begin
    for (int k = 0; k < TRK_ENTRIES; k++) begin
      entry_write[k] = (write_tail && tail == 3'(k)) || (write_latest && latest == 3'(k));
      tx_tracker[8*k +: 8] = entry_write[k] ? last_low : tracker[8*k +: 8];
      tx_refused[k] = refused[k];
      if (allocate && tail == 3'(k)) begin
        tx_refused[k] = tx_refuse;
      end else if (tx_refuse && !op_first && latest == 3'(k)) begin
        tx_refused[k] = 1'b1;
      end
    end
  end

  logic [8:0]  tx_count_new;
  logic [3:0]  tx_wr_count_new;
  logic        tx_wr_open_new;
  logic        tx_wr_refused_new;
  logic        tx_restart;

  assign tx_count_new = tx_count + 9'(tx_record);
  assign tx_wr_count_new = tx_wr_count + 4'(allocate);
  assign tx_wr_open_new = tx_record ? !op_last : tx_wr_open && !tx_refuse;
  assign tx_wr_refused_new = tx_refuse || (tx_wr_refused && !(tx_record && op_first));
  assign tx_restart = opening || (tx_record && tx_count == 9'd0);

  // ACK and NACK

  logic        event_ok;
  logic        ack_ok;
  logic        nack_ok;

  assign event_ok = is_ack && !op_bad && is_open;
  assign ack_ok = event_ok && !op_nack;
  assign nack_ok = event_ok && op_nack;

  // Offset c - b of the event's PSN from the base. The bitmap masks only need
  // to know whether it lies in 0 to 511, in -512 to -1, or 2^31 above either,
  // so the upper 23 bits are compared with a few fixed values without a carry
  // chain, choosing by the borrow out of the low 9 bits. The full difference
  // is kept for the sign, which only decides drops and completions.
  logic [9:0]  low_offset;
  logic [8:0]  offset_low;
  logic        borrow;
  logic [22:0] psn_high;
  logic [22:0] base_high;
  logic [22:0] psn_high_flip;
  logic        high_equal;
  logic        high_plus_one;
  logic        high_minus_one;
  logic        flip_equal;
  logic        flip_plus_one;
  logic        in_window;
  logic        below_window;
  logic        far_window;
  logic        behind;
  logic        after_next;
  logic        cumulative;
  logic        sack_on;

  assign low_offset = {1'b0, op_psn[8:0]} - {1'b0, base[8:0]};
  assign offset_low = low_offset[8:0];
  assign borrow = low_offset[9];
  assign psn_high = op_psn[31:9];
  assign base_high = base[31:9];
  assign psn_high_flip = psn_high ^ 23'h400000;

  // x == y + 1 holds exactly when x ^ y equals ((y & ~x) << 1) | 1.
  assign high_equal = psn_high == base_high;
  assign high_plus_one = (psn_high ^ base_high) == {base_high[21:0] & ~psn_high[21:0], 1'b1};
  assign high_minus_one = (psn_high ^ base_high) == {psn_high[21:0] & ~base_high[21:0], 1'b1};
  assign flip_equal = psn_high_flip == base_high;
  assign flip_plus_one = (psn_high_flip ^ base_high) == {base_high[21:0] & ~psn_high_flip[21:0], 1'b1};

  assign in_window = borrow ? high_plus_one : high_equal;
  assign below_window = borrow ? high_equal : high_minus_one;
  assign far_window = borrow ? flip_plus_one : flip_equal;
  assign behind = (op_psn - base) > 32'h7FFF_FFFF;

  // The low offset is compared with count without first forming it: the sum
  // count + b - c + 512 is reduced to two vectors and added once, and its top
  // bits give both compares, shifted by 512 where the low subtraction borrows.
  logic [8:0]  sum_bits;
  logic [8:0]  carry_bits;
  logic [10:0] reach;
  logic [10:0] reach_short;
  logic        up_to_count;
  logic        below_count;

  assign sum_bits = count ^ base[8:0] ^ ~op_psn[8:0];
  assign carry_bits = (count & base[8:0]) | ((count | base[8:0]) & ~op_psn[8:0]);
  assign reach = 11'(sum_bits) + {1'b0, carry_bits, 1'b1};
  assign reach_short = 11'(sum_bits) + {1'b0, carry_bits, 1'b0};
  assign up_to_count = borrow ? reach >= 11'd1024 : reach >= 11'd512;
  assign below_count = borrow ? reach_short >= 11'd1024 : reach_short >= 11'd512;

  // c - n > 0 taken as signed: with c - b non-negative it is c - b > count,
  // and with c - b negative only c - b < -2^31 + count wraps.
  assign after_next = behind ? far_window && below_count : !(in_window && up_to_count);

  // The bitmap merge does not wait for the compare with count. An ACK past
  // next is dropped and writes nothing, and an op ahead is forwarded only what
  // it writes, so the marks it makes in M1 and the base M2 derives from them
  // never reach a macro or another op.
  assign cumulative = ack_ok && in_window;
  assign sack_on = cumulative || (ack_ok && below_window && &offset_low[8:6]);

  logic [PSN_WINDOW-1:0] sack_bits;
  logic [PSN_WINDOW-1:0] below_next;
  logic [PSN_WINDOW-1:0] below_ack;

  pds_slice_align #(
    .WIDTH (PSN_WINDOW)
  ) u_align (
    .sack     (op_sack),
    .position (op_shift),
    .base     (base[8:0]),
    .aligned  (sack_bits)
  );

  pds_slice_therm #(
    .WIDTH (PSN_WINDOW)
  ) u_below_next (
    .limit (count),
    .mask  (below_next)
  );

  pds_slice_therm #(
    .WIDTH (PSN_WINDOW)
  ) u_below_ack (
    .limit (offset_low),
    .mask  (below_ack)
  );

  logic [PSN_WINDOW-1:0] merged;

  assign merged = (bitmap & {PSN_WINDOW{!opening}})
                  | (below_ack & {PSN_WINDOW{cumulative}})
                  | (sack_bits & below_next & {PSN_WINDOW{sack_on}});

  logic nack_in_range;

  assign nack_in_range = in_window && below_count;

  // timer check and walk

  logic [TICK_W-1:0] overdue;
  logic              expired;
  logic              fire;
  logic              walk_match;

  // The deadline is reached when tick - deadline, modulo 4096, is below 2048.
  assign overdue = tick - deadline;
  assign expired = !overdue[TICK_W-1];
  assign fire = is_timer && is_open && count != 9'd0 && expired;
  assign walk_match = is_walk && is_open && epoch == op_aux[1:0];

  // completion candidates, in the order of the work requests

  // M2 completes the leading entries that are done. An entry is done now when
  // its last PSN is outside base to next - 1, and movable when M2's base advance
  // passes it. The newest entry never completes while its request is still open.
  // Only a refusal, an ACK or a walk retires entries. None of them records a
  // packet, so the candidates are worked out from the state as read, and the
  // slow retire decision gates them last. A refusal rewrites the last PSN of
  // the entry it ends (next - 1), so that entry is done only with nothing
  // outstanding.
  logic retire;

  assign retire = (is_tx && tx_refuse) || (ack_ok && !after_next) || walk_match;

  logic [63:0] order_offset;
  logic [7:0]  order_done;
  logic [7:0]  order_movable;
  logic [7:0]  order_refused;

  // distances are taken per physical entry, so the rotation by head only
  // selects finished results
  logic [63:0] entry_distance;
  logic [7:0]  entry_outside;

  always_comb begin
    for (int k = 0; k < TRK_ENTRIES; k++) begin
      entry_distance[8*k +: 8] = tracker[8*k +: 8] - base[7:0];
      entry_outside[k] = {1'b0, entry_distance[8*k +: 8]} >= count;
    end
  end

  always_comb begin
    for (int i = 0; i < TRK_ENTRIES; i++) begin
      logic [2:0] k;
      logic       held;
      logic       rewritten;
      logic       done;
      k = head + 3'(i);
      if (is_tx) begin
        held = 4'(i) < wr_count + 4'(op_first);
        rewritten = (op_first && 4'(i) == wr_count) || ((!op_first || wr_open) && 4'(i) == wr_count - 4'd1);
      end else begin
        held = 4'(i) < wr_count && !(wr_open && 4'(i) == wr_count - 4'd1);
        rewritten = 1'b0;
      end
      done = held && (rewritten ? count == 9'd0 : entry_outside[k]);
      order_offset[8*i +: 8] = entry_distance[8*k +: 8];
      order_refused[i] = tx_refused[k];
      order_movable[i] = retire && held;
      if (is_walk) begin
        order_done[i] = walk_match && 4'(i) < wr_count;
      end else begin
        order_done[i] = retire && done;
      end
    end
  end

  // new context

  logic [CTX_USED_W-1:0] ctx_new;

  always_comb begin
    ctx_new = ctx;
    ctx_new[CTX_BASE_LO +: 32] = tx_base;
    ctx_new[CTX_COUNT_LO +: 9] = tx_count_new;
    ctx_new[CTX_HEAD_LO +: 3] = tx_head;
    ctx_new[CTX_WR_COUNT_LO +: 4] = tx_wr_count_new;
    ctx_new[CTX_REFUSED_LO +: 8] = tx_refused;
    ctx_new[CTX_WR_OPEN] = tx_wr_open_new;
    ctx_new[CTX_WR_REFUSED] = tx_wr_refused_new;
    if (tx_restart) begin
      ctx_new[CTX_DEADLINE_LO +: TICK_W] = deadline_now;
    end
    if (opening) begin
      ctx_new[CTX_RETRY_LO +: 4] = 4'd0;
      ctx_new[CTX_PEER_LO +: 12] = op_aux[11:0];
      ctx_new[CTX_SEQ_LO +: 12] = 12'd0;
      ctx_new[CTX_OPEN] = 1'b1;
      ctx_new[CTX_EPOCH_LO +: 2] = epoch + 2'd1;
    end
    if (fire) begin
      ctx_new[CTX_RETRY_LO +: 4] = retry == 4'd15 ? retry : retry + 4'd1;
      ctx_new[CTX_DEADLINE_LO +: TICK_W] = deadline_now;
    end
    if (walk_match) begin
      ctx_new[CTX_OPEN] = 1'b0;
      ctx_new[CTX_WR_OPEN] = 1'b0;
      ctx_new[CTX_WR_REFUSED] = 1'b0;
    end
  end

  // drops, writes
  logic [2:0] drop;
  logic [2:0] write;

  always_comb begin
    drop = DROP_NONE;
    if (is_tx) begin
      drop = tx_drop;
    end else if (is_ack) begin
      if (op_bad) begin
        drop = DROP_IS_FORMAT;
      end else if (!is_open) begin
        drop = DROP_IS_CLOSED;
      end else if (!op_nack && after_next) begin
        drop = DROP_IS_ACK;
      end
    end
  end

  // write[0] context, write[1] bitmap, write[2] tracker
  assign write[0] = opening || tx_closed || tx_refuse || tx_record
                    || (ack_ok && !after_next) || fire || walk_match;
  assign write[1] = opening || (ack_ok && !after_next);
  assign write[2] = |entry_write;

  // M2 register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m2_valid <= 1'b0;
    end else begin
      m2_valid <= op_valid;
    end
  end

  logic m2_clk;

  pds_clock_gate u_m2_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gclk        (m2_clk)
  );

  always_ff @(posedge m2_clk) begin
    m2_kind <= op_kind;
    m2_conn <= op_conn;
    m2_ctx <= ctx_new;
    m2_bitmap <= merged;
    m2_tracker <= tx_tracker;
    m2_offset <= order_offset;
    m2_done <= order_done;
    m2_movable <= order_movable;
    m2_refused <= order_refused;
    m2_ack <= ack_ok && !after_next;
    m2_closed <= tx_closed;
    m2_nack <= nack_ok && nack_in_range;
    m2_nack_offset <= offset_low[NACK_W-1:0];
    m2_psn <= op_psn;
    m2_entropy <= op_aux;
    m2_fire <= fire;
    m2_drop <= nack_ok && !nack_in_range ? DROP_IS_ACK : drop;
    m2_event <= is_tx || is_ack;
    m2_write <= write;
    m2_window <= opening || tx_record || (ack_ok && !after_next);
    m2_reserve <= op_reserve;
  end

endmodule
