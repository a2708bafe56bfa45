// Pickerel-PDS reference model and scoreboard, driven by the transfers seen at the ports
package pds_tb_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONNS = 1024;
  localparam int VALUES = 4096;
  localparam int RING = 1024;
  localparam int WINDOW = pds_tb_sizes_pkg::PSN_WINDOW;
  localparam int NEVER = 32'h7fff_ffff;

  // An event transferred this many cycles ago has been served by its slice. The
  // interface promises 64 cycles for transmits while a slice keeps up.
  localparam int SERVED_AFTER = 128;

  // A walk with nothing to complete is taken as done after this many cycles
  localparam int WALK_SETTLE = 300;

  // counters of a slice, in register order
  localparam int EVT_COUNT    = 0;
  localparam int DROP_FORMAT  = 1;
  localparam int DROP_CLOSED  = 2;
  localparam int DROP_REFUSED = 3;
  localparam int DROP_ACK     = 4;
  localparam int LOST_WR      = 5;
  localparam int CPL_COUNT    = 6;
  localparam int RTX_COUNT    = 7;

  // register defaults
  localparam int DEF_THRESHOLD  = 8;
  localparam int DEF_MIN_CLEAN  = 64;
  localparam int DEF_RETRY      = 7;
  localparam int DEF_AGING      = 64;
  localparam int DEF_AGE        = 16;
  localparam int DEF_SWEEP      = 13;
  localparam int DEF_RTO        = 2;
  localparam logic [31:0] ID_VALUE = 32'h5044_5331;

  typedef struct {
    bit [11:0] seq;
    bit [31:0] last;
    bit        ended;
    bit        refused;
    bit        refused_first;
    int        first_time;
  } work_t;

  typedef struct {
    int        time_of;
    bit [31:0] base_of;
  } base_step_t;

  // A NACK that met a walk still in flight: taken or dropped, seen by its request
  typedef struct {
    bit [63:0] request;
    int        slice;
    bit        notice;
    bit        reopened;
  } maybe_nack_t;

  // a - b as a signed PSN distance
  function automatic int psn_diff(bit [31:0] a, bit [31:0] b);
    return int'(a - b);
  endfunction

  function automatic bit psn_before(bit [31:0] a, bit [31:0] b);
    return psn_diff(b, a) > 0;
  endfunction

  function automatic bit [63:0] cpl_word(bit [9:0] conn, bit [11:0] seq, bit [1:0] status, bit [11:0] peer);
    return {28'd0, peer, status, seq, conn};
  endfunction

  function automatic bit [63:0] rtx_word(bit [9:0] conn, bit [31:0] psn, bit [1:0] kind);
    return {20'd0, kind, psn, conn};
  endfunction

  class pds_model;

    // configuration
    int unsigned threshold;
    int unsigned min_clean;
    int unsigned retry_limit;
    int unsigned aging_interval;
    int unsigned blacklist_age;
    int unsigned sweep_interval[4];
    int unsigned rto[4];
    bit [31:0]   scratch;

    // counters as the lowest and highest value the order of service allows
    int count_lo[4][8];
    int count_hi[4][8];
    int notice_lo;
    int notice_hi;
    int report_lo;
    int report_hi;

    // connection state
    bit         is_open[CONNS];
    bit [1:0]   epoch[CONNS];
    bit [11:0]  peer[CONNS];
    bit [11:0]  seq_next[CONNS];
    bit [31:0]  base[CONNS];
    bit [31:0]  next[CONNS];
    int         retry[CONNS];
    bit         in_progress[CONNS];
    bit         latest_refused[CONNS];
    work_t      tracker[CONNS][$];
    base_step_t base_steps[CONNS][$];
    int         restart_time[CONNS];

    // per PSN: transfer time of its transmit, and time it was marked received
    int record_time[CONNS][RING];
    int mark_time[CONNS][RING];

    // walks
    bit walk_open[CONNS];
    bit walk_had_cpl[CONNS];
    int walk_held[CONNS];
    bit alt_closed[CONNS];
    int close_time[CONNS];
    int walks;

    // timer retransmits of the current expiry
    bit [31:0] run_psn[CONNS][$];
    int        run_mark[CONNS];
    int        expiries;
    int        expiry_time[CONNS][$];

    // path monitor
    int  fail_upper[VALUES];
    int  fail_lower[VALUES];
    bit  halved[VALUES];
    int  last_report[VALUES];
    bit  black_maybe[VALUES];
    bit  black_sure[VALUES];
    int  black_time[VALUES];
    int  maybe_count;
    int  sure_count;
    bit  aging_known;
    int  aging_off_time;
    int  reset_time;

    // expected outputs, per connection in order
    bit [63:0]   want_cpl[CONNS][$];
    bit          want_either[CONNS][$];
    bit [63:0]   want_rtx[CONNS][$];
    maybe_nack_t maybe_nacks[$];

    // statistics
    int cpl_checked;
    int rtx_checked;
    int timer_checked;
    int ent_checked;
    int nack_taken;
    int either_walked;
    int either_closed;

    // Cycles an ACK may wait at the ports and in the ingress before its op. The
    // order of a timer check and an ACK is free, and only while the slice keeps
    // up is an ACK served within a bound.
    int ack_delay;

    string errors[$];

    function new();
      reset(0);
    endfunction

    function void fail(string text);
      errors.push_back(text);
    endfunction

    function void reset(int now);
      threshold      = DEF_THRESHOLD;
      min_clean      = DEF_MIN_CLEAN;
      retry_limit    = DEF_RETRY;
      aging_interval = DEF_AGING;
      blacklist_age  = DEF_AGE;
      scratch        = 0;
      for (int s = 0; s < 4; s++) begin
        sweep_interval[s] = DEF_SWEEP;
        rto[s]            = DEF_RTO;
        for (int k = 0; k < 8; k++) begin
          count_lo[s][k] = 0;
          count_hi[s][k] = 0;
        end
      end
      notice_lo = 0;
      notice_hi = 0;
      report_lo = 0;
      report_hi = 0;

      for (int c = 0; c < CONNS; c++) begin
        is_open[c]        = 0;
        epoch[c]          = 0;
        peer[c]           = 0;
        seq_next[c]       = 0;
        base[c]           = 0;
        next[c]           = 0;
        retry[c]          = 0;
        in_progress[c]    = 0;
        latest_refused[c] = 0;
        restart_time[c]   = now;
        walk_open[c]      = 0;
        walk_had_cpl[c]   = 0;
        walk_held[c]      = 0;
        alt_closed[c]     = 0;
        close_time[c]     = 0;
        run_mark[c]       = 0;
        tracker[c].delete();
        base_steps[c].delete();
        run_psn[c].delete();
        expiry_time[c].delete();
        want_cpl[c].delete();
        want_either[c].delete();
        want_rtx[c].delete();
        for (int i = 0; i < RING; i++) begin
          record_time[c][i] = NEVER;
          mark_time[c][i]   = NEVER;
        end
      end
      maybe_nacks.delete();

      for (int v = 0; v < VALUES; v++) begin
        fail_upper[v]  = 0;
        fail_lower[v]  = 0;
        halved[v]      = 0;
        last_report[v] = now;
        black_maybe[v] = 0;
        black_sure[v]  = 0;
        black_time[v]  = 0;
      end
      maybe_count    = 0;
      sure_count     = 0;
      aging_known    = 1;
      aging_off_time = -1;
      reset_time     = now;
    endfunction

    // counters
    function void count(int slice, int which);
      count_lo[slice][which]++;
      count_hi[slice][which]++;
    endfunction

    function void count_maybe(int slice, int which);
      count_hi[slice][which]++;
    endfunction

    // bitmap
    function bit is_marked(int conn, bit [31:0] psn);
      return mark_time[conn][psn % RING] != NEVER;
    endfunction

    function void mark(int conn, bit [31:0] psn, int now);
      if (mark_time[conn][psn % RING] == NEVER) begin
        mark_time[conn][psn % RING] = now;
      end
    endfunction

    // base that every slice has applied: ACKs older than SERVED_AFTER cycles
    function bit [31:0] base_served(int conn, int now);
      while (base_steps[conn].size() > 1 && base_steps[conn][1].time_of <= now - SERVED_AFTER) begin
        void'(base_steps[conn].pop_front());
      end
      if (base_steps[conn].size() == 0) begin
        return base[conn];
      end
      return base_steps[conn][0].base_of;
    endfunction

    // work requests that the tracker may still hold
    function int work_held(int conn);
      return tracker[conn].size() + want_cpl[conn].size();
    endfunction

    function void emit_cpl(int conn, bit [11:0] seq, bit [1:0] status);
      want_cpl[conn].push_back(cpl_word(conn[9:0], seq, status, peer[conn]));
      want_either[conn].push_back(0);
      count(conn / 256, CPL_COUNT);
    endfunction

    // A first packet that meets a walk in flight: recorded and walked (status 2),
    // or dropped as closed (status 3), with the same sequence either way
    function void emit_either(int conn, bit [11:0] seq);
      want_cpl[conn].push_back(cpl_word(conn[9:0], seq, 2, peer[conn]));
      want_either[conn].push_back(1);
      count(conn / 256, CPL_COUNT);
      count_maybe(conn / 256, DROP_CLOSED);
    endfunction

    function void emit_rtx(int conn, bit [31:0] psn, bit [1:0] kind);
      want_rtx[conn].push_back(rtx_word(conn[9:0], psn, kind));
      if (kind != 2) begin
        count(conn / 256, RTX_COUNT);
      end
    endfunction

    // completions in order, as far as the base allows
    function void complete(int conn);
      while (tracker[conn].size() > 0) begin
        work_t work;
        bit [1:0] status;
        work = tracker[conn][0];
        if (work.refused_first) begin
          status = 1;
        end else if (work.ended && psn_before(work.last, base[conn])) begin
          status = work.refused ? 2'd1 : 2'd0;
        end else begin
          break;
        end
        emit_cpl(conn, work.seq, status);
        void'(tracker[conn].pop_front());
      end
    endfunction

    function void settle(int conn, int now);
      if (walk_open[conn] && want_cpl[conn].size() == 0) begin
        if (walk_had_cpl[conn] || now - close_time[conn] > WALK_SETTLE) begin
          walk_open[conn] = 0;
        end
      end
    endfunction

    // transmit event
    function void tx_event(bit [95:0] data, int now);
      int        conn;
      int        slice;
      bit [31:0] psn;
      bit        first;
      bit        last;
      bit        opens;
      bit        refuse;

      conn  = data[9:0];
      slice = conn / 256;
      psn   = data[41:10];
      first = data[42];
      last  = data[43];
      opens = data[44];
      count(slice, EVT_COUNT);

      // format
      if (data[95:57] != 0 || (opens && !first)) begin
        count(slice, DROP_FORMAT);
        return;
      end
      settle(conn, now);

      // open
      if (opens && !is_open[conn]) begin
        if (walk_open[conn]) begin
          fail($sformatf("bench: open of connection %0d while its walk may still be in flight", conn));
        end
        foreach (maybe_nacks[i]) begin
          if (maybe_nacks[i].request[9:0] == conn && !maybe_nacks[i].reopened) begin
            maybe_nacks[i].reopened = 1;
            count_maybe(slice, DROP_ACK);
          end
        end
        is_open[conn]        = 1;
        alt_closed[conn]     = 0;
        epoch[conn]          = epoch[conn] + 1;
        peer[conn]           = data[56:45];
        seq_next[conn]       = 0;
        base[conn]           = psn;
        next[conn]           = psn;
        retry[conn]          = 0;
        in_progress[conn]    = 0;
        latest_refused[conn] = 0;
        restart_time[conn]   = now;
        tracker[conn].delete();
        run_psn[conn].delete();
        base_steps[conn].delete();
        base_steps[conn].push_back('{time_of: now, base_of: psn});
      end else if (opens) begin
        count(slice, DROP_FORMAT);
        return;
      end

      // closed
      if (!is_open[conn]) begin
        if (walk_open[conn]) begin
          // Either recorded before the walk or dropped after it
          if (first) begin
            if (psn != next[conn] || walk_held[conn] >= 7 || in_progress[conn]) begin
              fail($sformatf("bench: first packet for connection %0d behind its walk would not be recorded", conn));
            end
            emit_either(conn, seq_next[conn]);
            seq_next[conn]  = seq_next[conn] + 1;
            walk_held[conn] = walk_held[conn] + 1;
          end else begin
            count_maybe(slice, DROP_CLOSED);
          end
          if (psn == next[conn]) begin
            next[conn] = psn + 1;
          end
          return;
        end
        count(slice, DROP_CLOSED);
        if (first) begin
          emit_cpl(conn, seq_next[conn], 3);
          seq_next[conn] = seq_next[conn] + 1;
        end
        return;
      end

      if (!first && latest_refused[conn]) begin
        count(slice, DROP_REFUSED);
        return;
      end
      if (!first && !in_progress[conn]) begin
        count(slice, DROP_FORMAT);
        return;
      end
      if (first && in_progress[conn]) begin
        fail($sformatf("bench: first packet for connection %0d while a work request is in progress", conn));
      end

      // refusal
      refuse = psn != next[conn] || (psn - base[conn]) >= WINDOW || (first && tracker[conn].size() >= 7);
      if (refuse) begin
        if (first) begin
          if (tracker[conn].size() >= 8) begin
            count(slice, LOST_WR);
            return;
          end
          count(slice, DROP_REFUSED);
          tracker[conn].push_back('{seq: seq_next[conn], last: 0, ended: 1, refused: 1, refused_first: 1, first_time: now});
          seq_next[conn] = seq_next[conn] + 1;
        end else begin
          count(slice, DROP_REFUSED);
          tracker[conn][$].ended   = 1;
          tracker[conn][$].refused = 1;
          tracker[conn][$].last    = next[conn] - 1;
        end
        latest_refused[conn] = 1;
        in_progress[conn]    = 0;
        complete(conn);
        return;
      end

      // record
      if (next[conn] == base[conn]) begin
        restart_time[conn] = now;
      end
      record_time[conn][psn % RING] = now;
      mark_time[conn][psn % RING]   = NEVER;
      next[conn] = psn + 1;
      if (first) begin
        tracker[conn].push_back('{seq: seq_next[conn], last: 0, ended: 0, refused: 0, refused_first: 0, first_time: now});
        seq_next[conn]       = seq_next[conn] + 1;
        in_progress[conn]    = 1;
        latest_refused[conn] = 0;
      end
      if (last) begin
        tracker[conn][$].ended = 1;
        tracker[conn][$].last  = psn;
        in_progress[conn]      = 0;
      end
    endfunction

    function bit nack_valid(int conn, bit [31:0] psn);
      return psn_diff(psn, base[conn]) >= 0 && psn_diff(next[conn], psn) > 0 && !is_marked(conn, psn);
    endfunction

    // ACK/NACK event
    function void ack_event(bit [127:0] data, int now);
      int        conn;
      int        slice;
      bit [1:0]  kind;
      bit [31:0] psn;
      bit [15:0] entropy;
      bit [63:0] sack;
      bit [31:0] old_base;
      bit [31:0] new_base;
      bit [31:0] limit;

      conn    = data[9:0];
      slice   = conn / 256;
      kind    = data[11:10];
      psn     = data[43:12];
      entropy = data[59:44];
      sack    = data[123:60];
      count(slice, EVT_COUNT);

      if (data[127:124] != 0 || kind == 3) begin
        count(slice, DROP_FORMAT);
        return;
      end
      settle(conn, now);

      if (walk_open[conn]) begin
        // A NACK met by a walk in flight is either taken against the state the walk closed, or dropped as closed
        if (kind == 0) begin
          fail($sformatf("bench: ACK for connection %0d while its walk may still be in flight", conn));
          return;
        end
        if (nack_valid(conn, psn)) begin
          maybe_nack_t maybe;
          maybe.request = rtx_word(conn[9:0], psn, 1);
          maybe.slice   = slice;
          maybe.notice   = notice_on_nack();
          maybe.reopened = 0;
          maybe_nacks.push_back(maybe);
          count_maybe(slice, RTX_COUNT);
          count_maybe(slice, DROP_CLOSED);
          report_hi++;
          if (maybe.notice) begin
            notice_hi++;
          end
          fail_upper[entropy[11:0]]++;
          if (!black_maybe[entropy[11:0]] && fail_upper[entropy[11:0]] >= threshold) begin
            black_maybe[entropy[11:0]] = 1;
            maybe_count++;
          end
        end else begin
          count_maybe(slice, DROP_ACK);
          count_maybe(slice, DROP_CLOSED);
        end
        return;
      end

      if (!is_open[conn]) begin
        count(slice, DROP_CLOSED);
        return;
      end

      // NACK
      if (kind != 0) begin
        if (nack_valid(conn, psn)) begin
          emit_rtx(conn, psn, 1);
          nack_report(conn, entropy, now);
        end else begin
          count(slice, DROP_ACK);
        end
        return;
      end

      // ACK
      old_base = base[conn];
      limit    = next[conn];
      if (psn_diff(psn, limit) > 0) begin
        count(slice, DROP_ACK);
        return;
      end
      if (psn_diff(old_base, psn) > 0) begin
        for (int i = 0; i < 64; i++) begin
          if (sack[i]) begin
            bit [31:0] p;
            p = psn + 1 + i;
            if (psn_diff(p, old_base) >= 0 && psn_diff(limit, p) > 0) begin
              mark(conn, p, now);
            end
          end
        end
      end else begin
        for (bit [31:0] p = old_base; p != psn; p++) begin
          mark(conn, p, now);
        end
        for (int i = 0; i < 64; i++) begin
          if (sack[i]) begin
            bit [31:0] p;
            p = psn + 1 + i;
            if (psn_diff(limit, p) > 0) begin
              mark(conn, p, now);
            end
          end
        end
      end

      new_base = old_base;
      while (new_base != limit && is_marked(conn, new_base)) begin
        new_base++;
      end
      if (new_base != old_base) begin
        base[conn]         = new_base;
        retry[conn]        = 0;
        restart_time[conn] = now;
        base_steps[conn].push_back('{time_of: now, base_of: new_base});
        if (old_base[31:5] != new_base[31:5]) begin
          emit_rtx(conn, new_base, 2);
        end
      end
      complete(conn);
    endfunction

    // path monitor
    function int clean_upper();
      return VALUES - sure_count;
    endfunction

    function int clean_lower();
      return VALUES - maybe_count;
    endfunction

    function bit notice_on_nack();
      if (clean_upper() < min_clean) begin
        return 1;
      end
      if (clean_lower() >= min_clean) begin
        return 0;
      end
      fail("bench: clean value count too close to MIN_CLEAN to tell whether a NACK makes a notice");
      return 0;
    endfunction

    function void nack_report(int conn, bit [15:0] entropy, int now);
      int index;
      bit notice;
      bit may_halve;

      index  = entropy[11:0];
      notice = notice_on_nack();
      report_lo++;
      report_hi++;

      if (fail_upper[index] < 255) begin
        fail_upper[index]++;
      end
      if (!black_maybe[index] && fail_upper[index] >= threshold) begin
        black_maybe[index] = 1;
        maybe_count++;
      end

      // Lower bound: aging may halve the count once, at the worst moment
      may_halve = !halved[index] && (aging_interval != 0 || aging_off_time > last_report[index]);
      if (!black_sure[index]) begin
        if (may_halve && fail_lower[index] + 1 >= threshold) begin
          fail_lower[index] = fail_lower[index] / 2;
          halved[index]     = 1;
        end
        if (fail_lower[index] < 255) begin
          fail_lower[index]++;
        end
        if (fail_lower[index] >= threshold) begin
          black_sure[index] = 1;
          black_time[index] = now;
          sure_count++;
        end
      end
      last_report[index] = now;

      if (notice) begin
        notice_lo++;
        notice_hi++;
        walk(conn, epoch[conn], now);
      end
    endfunction

    function void timer_report(int conn, int now);
      report_lo++;
      report_hi++;
      if (retry[conn] < 15) begin
        retry[conn]++;
      end
      if (retry[conn] >= retry_limit) begin
        notice_lo++;
        notice_hi++;
        walk(conn, epoch[conn], now);
      end
    endfunction

    // unreachable walk
    function void walk(int conn, bit [1:0] with_epoch, int now);
      if (!is_open[conn] || epoch[conn] != with_epoch) begin
        return;
      end
      walk_had_cpl[conn] = tracker[conn].size() > 0;
      walk_held[conn]    = tracker[conn].size();
      foreach (tracker[conn][i]) begin
        if (tracker[conn][i].first_time > now - SERVED_AFTER) begin
          if (tracker[conn][i].refused) begin
            fail($sformatf("bench: refused work request of connection %0d started too close to its walk", conn));
          end
          emit_either(conn, tracker[conn][i].seq);
        end else begin
          emit_cpl(conn, tracker[conn][i].seq, tracker[conn][i].refused ? 2'd1 : 2'd2);
        end
      end

      // Packets of the open work request that may still wait behind the walk
      for (bit [31:0] p = base[conn]; p != next[conn]; p++) begin
        if (record_time[conn][p % RING] > now - SERVED_AFTER) begin
          count_maybe(conn / 256, DROP_CLOSED);
        end
      end

      is_open[conn]        = 0;
      in_progress[conn]    = 0;
      latest_refused[conn] = 0;
      tracker[conn].delete();
      run_psn[conn].delete();
      walk_open[conn]  = 1;
      close_time[conn] = now;
      walks++;
    endfunction

    // completion seen at cpl_data
    function void cpl_seen(bit [63:0] data, int now);
      int conn;
      conn = data[9:0];
      cpl_checked++;
      if (data[63:36] != 0) begin
        fail($sformatf("completion %h has nonzero bits 63:36", data));
      end
      if (want_cpl[conn].size() == 0) begin
        fail($sformatf("unexpected completion %h (conn %0d seq %0d status %0d peer %0d)", data, conn, data[21:10],
                       data[23:22], data[35:24]));
        return;
      end
      if (want_either[conn][0]) begin
        bit [63:0] closed;
        closed        = want_cpl[conn][0];
        closed[23:22] = 3;
        if (data == closed) begin
          alt_closed[conn] = 1;
          count_lo[conn / 256][DROP_CLOSED]++;
          either_closed++;
        end else if (data == want_cpl[conn][0] && !alt_closed[conn]) begin
          count_hi[conn / 256][DROP_CLOSED]--;
          either_walked++;
        end else begin
          fail($sformatf("completion mismatch on conn %0d: expected seq %0d status 2%s peer %0d, got seq %0d status %0d peer %0d",
                         conn, want_cpl[conn][0][21:10], alt_closed[conn] ? "" : " or 3", want_cpl[conn][0][35:24],
                         data[21:10], data[23:22], data[35:24]));
        end
      end else if (data != want_cpl[conn][0]) begin
        fail($sformatf("completion mismatch on conn %0d: expected seq %0d status %0d peer %0d, got seq %0d status %0d peer %0d",
                       conn, want_cpl[conn][0][21:10], want_cpl[conn][0][23:22], want_cpl[conn][0][35:24],
                       data[21:10], data[23:22], data[35:24]));
      end
      void'(want_cpl[conn].pop_front());
      void'(want_either[conn].pop_front());
      settle(conn, now);
    endfunction

    // retransmit request or window update seen at rtx_req_data
    //   slack: cycles between the op and this output, at most
    //   ready_cycles: cycles so far with rtx_req_ready high
    function void rtx_seen(bit [63:0] data, int now, int slack, int ready_cycles);
      int        conn;
      bit [31:0] psn;
      bit [1:0]  kind;

      conn = data[9:0];
      psn  = data[41:10];
      kind = data[43:42];
      rtx_checked++;
      if (data[63:44] != 0) begin
        fail($sformatf("retransmit request %h has nonzero bits 63:44", data));
      end
      if (kind == 3) begin
        fail($sformatf("retransmit request %h has kind 3, which this revision never makes", data));
        return;
      end
      if (kind == 0) begin
        timer_seen(conn, psn, now, slack, ready_cycles);
        return;
      end
      if (want_rtx[conn].size() > 0 && want_rtx[conn][0] == data) begin
        void'(want_rtx[conn].pop_front());
        return;
      end
      foreach (maybe_nacks[i]) begin
        if (maybe_nacks[i].request == data) begin
          take_maybe_nack(i);
          return;
        end
      end
      if (want_rtx[conn].size() == 0) begin
        fail($sformatf("unexpected retransmit request conn %0d psn %h kind %0d", conn, psn, kind));
      end else begin
        fail($sformatf("retransmit mismatch on conn %0d: expected psn %h kind %0d, got psn %h kind %0d", conn,
                       want_rtx[conn][0][41:10], want_rtx[conn][0][43:42], psn, kind));
      end
    endfunction

    function bit has_maybe_nack(int conn);
      foreach (maybe_nacks[i]) begin
        if (maybe_nacks[i].request[9:0] == conn && !maybe_nacks[i].reopened) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function void take_maybe_nack(int i);
      int slice;
      slice = maybe_nacks[i].slice;
      count_lo[slice][RTX_COUNT]++;
      count_hi[slice][DROP_CLOSED]--;
      if (maybe_nacks[i].reopened) begin
        count_hi[slice][DROP_ACK]--;
      end
      report_lo++;
      if (maybe_nacks[i].notice) begin
        notice_lo++;
      end
      nack_taken++;
      maybe_nacks.delete(i);
    endfunction

    // At the end, a NACK whose request never came was dropped as closed, or as
    // outside the window of a new opening that overtook it
    function void drop_maybe_nacks();
      foreach (maybe_nacks[i]) begin
        int slice;
        slice = maybe_nacks[i].slice;
        count_hi[slice][RTX_COUNT]--;
        if (!maybe_nacks[i].reopened) begin
          count_lo[slice][DROP_CLOSED]++;
        end
        report_hi--;
        if (maybe_nacks[i].notice) begin
          notice_hi--;
        end
      end
      maybe_nacks.delete();
    endfunction

    // Timer retransmit: an outstanding PSN not acknowledged when the check ran,
    // the oldest first and at most 8 for one expiry
    function void timer_seen(int conn, bit [31:0] psn, int now, int slack, int ready_cycles);
      bit new_run;
      int distance;
      int index;

      timer_checked++;
      count(conn / 256, RTX_COUNT);
      new_run = run_psn[conn].size() == 0 || ready_cycles - run_mark[conn] > 40 || !psn_before(run_psn[conn][$], psn);
      if (new_run) begin
        run_psn[conn].delete();
        expiries++;
        expiry_time[conn].push_back(now);
        if (is_open[conn]) begin
          timer_report(conn, now);
        end
      end
      run_psn[conn].push_back(psn);
      run_mark[conn] = ready_cycles;
      if (run_psn[conn].size() > 8) begin
        fail($sformatf("timer expiry of conn %0d retransmitted more than 8 PSNs", conn));
      end

      // outstanding when the check ran
      if (!is_open[conn] && now - close_time[conn] > slack) begin
        fail($sformatf("timer retransmit of psn %h for conn %0d, closed at cycle %0d", psn, conn, close_time[conn]));
        return;
      end
      distance = psn_diff(next[conn], psn);
      index    = psn % RING;
      if (distance <= 0 || distance > RING || record_time[conn][index] >= now) begin
        fail($sformatf("timer retransmit of psn %h for conn %0d, never recorded (next %h)", psn, conn, next[conn]));
        return;
      end
      if (mark_time[conn][index] != NEVER && mark_time[conn][index] + ack_delay <= now - slack) begin
        fail($sformatf("timer retransmit of psn %h for conn %0d, acknowledged at cycle %0d", psn, conn,
                       mark_time[conn][index]));
        return;
      end

      // oldest first: every older PSN surely outstanding at the check came out before it
      if (!is_open[conn]) begin
        return;
      end
      if (psn_diff(psn, base[conn]) > RING) begin
        return;
      end
      for (bit [31:0] q = base[conn]; psn_before(q, psn); q++) begin
        int older;
        bit listed;
        older = q % RING;
        if (mark_time[conn][older] > now && record_time[conn][older] < now - slack) begin
          listed = 0;
          foreach (run_psn[conn][i]) begin
            if (run_psn[conn][i] == q) begin
              listed = 1;
            end
          end
          if (!listed) begin
            fail($sformatf("timer retransmit of psn %h for conn %0d skipped the older outstanding psn %h", psn, conn, q));
            return;
          end
        end
      end
    endfunction

    // entropy value first presented at ent_data
    function void ent_presented(bit [15:0] value, int now);
      int index;
      index = value[11:0];
      ent_checked++;
      if (aging_known && aging_interval != 0 && now - reset_time >= 1024 * aging_interval) begin
        aging_known = 0;
      end
      if (aging_known && black_sure[index] && now - black_time[index] > 40) begin
        fail($sformatf("entropy value %h presented %0d cycles after its blacklisting NACK", value,
                       now - black_time[index]));
      end
    endfunction

    // configuration writes that took effect
    function void reg_write(bit [31:0] address, bit [31:0] value, int now);
      int block;
      int word;
      block = address[12:10];
      word  = address[9:2];
      case (block)
        0: if (word == 1) scratch = value;
        1: case (word)
          0: threshold = value[7:0];
          1: min_clean = value[12:0];
          2: retry_limit = value[3:0];
          3: begin
            if (value[15:0] == 0 && aging_interval != 0) begin
              aging_off_time = now;
            end
            // Aging that starts again may find values already old enough to release
            if (value[15:0] != 0 && (value[15:0] != DEF_AGING || aging_interval == 0)) begin
              aging_known = 0;
            end
            aging_interval = value[15:0];
          end
          4: blacklist_age = value[5:0];
          default: ;
        endcase
        2, 3, 4, 5: case (word)
          0: sweep_interval[block - 2] = value[15:0];
          1: rto[block - 2] = value[11:0];
          default: ;
        endcase
        default: ;
      endcase
    endfunction

    // Expected read value: [low, high] modulo 2^16 for counters, low == high otherwise.
    // Returns 0 when the access must end with ERROR.
    function bit reg_read(bit [31:0] address, bit ports_ready, output bit [31:0] low, output bit [31:0] high);
      int block;
      int word;
      block = address[12:10];
      word  = address[9:2];
      low   = 0;
      high  = 0;
      case (block)
        0: case (word)
          0: low = ID_VALUE;
          1: low = scratch;
          2: low = {31'd0, ports_ready};
          default: ;
        endcase
        1: case (word)
          0: low = threshold;
          1: low = min_clean;
          2: low = retry_limit;
          3: low = aging_interval;
          4: low = blacklist_age;
          8'h10: begin
            low  = clean_lower();
            high = aging_known ? clean_upper() : VALUES;
            return 1;
          end
          8'h11: begin
            low  = notice_lo;
            high = notice_hi;
            return 1;
          end
          8'h12: begin
            low  = report_lo;
            high = report_hi;
            return 1;
          end
          default: ;
        endcase
        2, 3, 4, 5: case (word)
          0: low = sweep_interval[block - 2];
          1: low = rto[block - 2];
          8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17: begin
            low  = count_lo[block - 2][word - 8'h10];
            high = count_hi[block - 2][word - 8'h10];
            return 1;
          end
          default: ;
        endcase
        default: return 0;
      endcase
      high = low;
      return 1;
    endfunction

    // every expected output has been seen
    function int outstanding();
      int total;
      total = 0;
      for (int c = 0; c < CONNS; c++) begin
        total += want_cpl[c].size() + want_rtx[c].size();
      end
      return total;
    endfunction

    function void report_outstanding(int most);
      int shown;
      shown = 0;
      for (int c = 0; c < CONNS && shown < most; c++) begin
        if (want_cpl[c].size() > 0) begin
          fail($sformatf("missing completion conn %0d seq %0d status %0d (%0d outstanding on it)", c,
                         want_cpl[c][0][21:10], want_cpl[c][0][23:22], want_cpl[c].size()));
          shown++;
        end
        if (want_rtx[c].size() > 0) begin
          fail($sformatf("missing retransmit request conn %0d psn %h kind %0d (%0d outstanding on it)", c,
                         want_rtx[c][0][41:10], want_rtx[c][0][43:42], want_rtx[c].size()));
          shown++;
        end
      end
    endfunction

  endclass

endpackage
