// Random traffic for Pickerel-PDS: a transmit engine and a receiver per connection
package pds_tb_traffic_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  import pds_tb_model_pkg::*;

  localparam byte DELIVERED = 0;
  localparam byte LOST      = 1;
  localparam byte NACKED    = 2;

  // how the slice of the next event is chosen
  typedef enum {SPREAD_TURN, SPREAD_BALANCED, SPREAD_RANDOM} spread_t;

  class pds_traffic;
    pds_model model;

    // knobs
    int conns_per_slice;
    int loss_percent;
    int bad_percent;
    int odd_percent;
    int max_burst;
    int max_packets;
    int max_step;
    int window_use;
    int work_use;
    bit near_wrap;
    bit fill_acks;
    spread_t spread;
    bit tx_on;
    bit ack_on;

    // transmit engine
    bit        te_open[CONNS];
    bit [31:0] te_next[CONNS];
    int        te_left[CONNS];
    int        members[4][$];

    // receiver
    bit [31:0] rx_cum[CONNS];
    int        open_time[CONNS];
    int        sent_time[CONNS][RING];
    byte       loss[CONNS][RING];
    int        arrive_time[CONNS][RING];
    bit [31:0] lost_psn[CONNS][$];

    // port scheduling
    int tx_slice;
    int tx_conn;
    int tx_left;
    int ack_slice;
    int ack_conn;
    int ack_left;

    // events made for each slice at each port, and turns that found none
    int tx_given[4];
    int ack_given[4];
    int tx_missed[4];
    int ack_missed[4];

    // entropy values from ent_data, and the ones on a failing path
    bit [15:0] pool[$];
    bit [15:0] bad[$];
    int        bad_wanted;

    // statistics
    int opened;
    int acks_made;
    int nacks_made;
    int fillers_made;
    int odd_made;

    function new(pds_model handle);
      model           = handle;
      conns_per_slice = 32;
      loss_percent    = 3;
      bad_percent     = 40;
      odd_percent     = 0;
      max_burst       = 2;
      max_packets     = 4;
      max_step        = 3;
      window_use      = WINDOW * 5 / 8;
      work_use        = 5;
      near_wrap       = 1;
      fill_acks       = 1;
      spread          = SPREAD_TURN;
      tx_on           = 0;
      ack_on          = 0;
      bad_wanted      = 2;
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < CONNS; c++) begin
        te_open[c] = 0;
        te_next[c] = 0;
        te_left[c] = 0;
        rx_cum[c]  = 0;
        open_time[c] = NEVER;
        lost_psn[c].delete();
        for (int i = 0; i < RING; i++) begin
          sent_time[c][i]   = NEVER;
          loss[c][i]        = DELIVERED;
          arrive_time[c][i] = 0;
        end
      end
      tx_slice  = 0;
      tx_conn   = -1;
      tx_left   = 0;
      ack_slice = 2;
      ack_conn  = -1;
      ack_left  = 0;
      clear_given();
      pool.delete();
      bad.delete();
      choose_members();
    endfunction

    function void clear_given();
      for (int s = 0; s < 4; s++) begin
        tx_given[s]  = 0;
        ack_given[s] = 0;
      end
      clear_missed();
    endfunction

    function void clear_missed();
      for (int s = 0; s < 4; s++) begin
        tx_missed[s]  = 0;
        ack_missed[s] = 0;
      end
    endfunction

    // The slice after a burst. Balanced, it is the one given the fewest events
    // at both ports together, so that no slice falls behind while a port waits
    // on a full queue of another.
    function int next_slice(int current, int given[4], int other[4]);
      int chosen;
      if (spread == SPREAD_TURN) begin
        return (current + 1) % 4;
      end
      chosen = (current + 1) % 4;
      for (int k = 2; k <= 4; k++) begin
        int candidate;
        candidate = (current + k) % 4;
        if (given[candidate] + other[candidate] < given[chosen] + other[chosen]) begin
          chosen = candidate;
        end
      end
      return chosen;
    endfunction

    // Random spread: every event's slice is drawn with equal shares, and a run
    // to one connection goes on only while the draw repeats its slice.
    function int draw_slice(int current, ref int left);
      int drawn;
      drawn = $urandom % 4;
      if (drawn != current) begin
        left = 0;
      end
      return drawn;
    endfunction

    // connections in use, spread over each slice's entries
    function void choose_members();
      for (int s = 0; s < 4; s++) begin
        members[s].delete();
        for (int k = 0; k < conns_per_slice; k++) begin
          members[s].push_back(s * 256 + (k * 97 + 5 + s * 11) % 256);
        end
      end
    endfunction

    function bit [31:0] start_psn();
      case ($urandom % 4)
        0: return 32'hffff_ff00 + ($urandom % 200);
        1: return $urandom;
        2: return 32'h7fff_ff80 + ($urandom % 100);
        default: return $urandom % 65536;
      endcase
    endfunction

    // transmit port
    function bit tx_ready_for(int conn, int now);
      bit [31:0] settled;
      if (!te_open[conn]) begin
        return 0;
      end
      if (!model.is_open[conn]) begin
        return 0;
      end
      settled = model.base_served(conn, now);
      if (te_next[conn] - settled >= window_use) begin
        return 0;
      end
      if (te_left[conn] == 0 && model.work_held(conn) >= work_use) begin
        return 0;
      end
      return 1;
    endfunction

    function bit [95:0] tx_packet(int conn);
      bit [95:0] event_data;
      bit        first;
      bit        opens;
      bit [31:0] psn;

      opens = !te_open[conn];
      if (opens) begin
        te_open[conn] = 1;
        te_next[conn] = near_wrap ? start_psn() : $urandom;
        rx_cum[conn]  = te_next[conn];
        lost_psn[conn].delete();
        opened++;
      end
      first = te_left[conn] == 0;
      if (first) begin
        te_left[conn] = 1 + $urandom % max_packets;
      end
      psn = te_next[conn];
      te_next[conn] = psn + 1;
      te_left[conn] = te_left[conn] - 1;

      sent_time[conn][psn % RING] = NEVER;
      if (!opens && $urandom % 100 < loss_percent) begin
        loss[conn][psn % RING] = LOST;
        lost_psn[conn].push_back(psn);
      end else begin
        loss[conn][psn % RING] = DELIVERED;
      end

      event_data          = 0;
      event_data[9:0]     = conn;
      event_data[41:10]   = psn;
      event_data[42]      = first;
      event_data[43]      = te_left[conn] == 0;
      event_data[44]      = opens;
      event_data[56:45]   = opens ? 12'($urandom) : 12'd0;
      return event_data;
    endfunction

    function bit next_tx(int now, output bit [95:0] event_data);
      event_data = 0;
      if (!tx_on) begin
        return 0;
      end
      for (int attempt = 0; attempt < 4; attempt++) begin
        int conn;
        conn = -1;
        if (tx_left > 0 && tx_conn >= 0 && tx_ready_for(tx_conn, now)) begin
          conn = tx_conn;
        end else begin
          int start;
          start = $urandom % members[tx_slice].size();
          for (int k = 0; k < members[tx_slice].size() && conn < 0; k++) begin
            int candidate;
            candidate = members[tx_slice][(start + k) % members[tx_slice].size()];
            if (tx_ready_for(candidate, now)) begin
              conn = candidate;
            end
          end
          if (conn < 0 || $urandom % 8 == 0) begin
            for (int k = 0; k < members[tx_slice].size(); k++) begin
              int candidate;
              candidate = members[tx_slice][k];
              if (!te_open[candidate] && !model.is_open[candidate] && !model.walk_open[candidate]) begin
                conn = candidate;
                break;
              end
            end
          end
          if (conn >= 0) begin
            tx_conn = conn;
            tx_left = 1 + $urandom % max_burst;
          end
        end
        if (conn >= 0) begin
          event_data = tx_packet(conn);
          tx_given[tx_slice]++;
          tx_left--;
          if (spread == SPREAD_RANDOM) begin
            tx_slice = draw_slice(tx_slice, tx_left);
          end else if (tx_left == 0) begin
            tx_slice = next_slice(tx_slice, tx_given, ack_given);
          end
          return 1;
        end
        tx_missed[tx_slice]++;
        tx_slice = (tx_slice + 1) % 4;
        tx_left  = 0;
      end
      return 0;
    endfunction

    function void tx_transferred(bit [95:0] event_data, int now);
      int        conn;
      bit [31:0] psn;
      conn = event_data[9:0];
      psn  = event_data[41:10];
      if (te_open[conn]) begin
        sent_time[conn][psn % RING] = now;
      end
      if (event_data[44]) begin
        open_time[conn] = now;
      end
    endfunction

    // The ports are not ordered, so an ACK could overtake the transmit that opens its connection
    function bit opened_long_ago(int conn, int now);
      return te_open[conn] && model.is_open[conn] && open_time[conn] <= now - SERVED_AFTER;
    endfunction

    // receiver: a PSN can be acknowledged once its transmit has surely been served
    function bit delivered(int conn, bit [31:0] psn, int now);
      int index;
      index = psn % RING;
      if (sent_time[conn][index] == NEVER || sent_time[conn][index] > now - SERVED_AFTER) begin
        return 0;
      end
      if (loss[conn][index] == DELIVERED) begin
        return 1;
      end
      return loss[conn][index] == NACKED && arrive_time[conn][index] <= now;
    endfunction

    function bit [63:0] sack_from(int conn, bit [31:0] cumulative, int now);
      bit [63:0] sack;
      sack = 0;
      for (int i = 0; i < 64; i++) begin
        bit [31:0] p;
        p = cumulative + 1 + i;
        if (!psn_before(p, te_next[conn])) begin
          break;
        end
        sack[i] = delivered(conn, p, now);
      end
      return sack;
    endfunction

    function bit [15:0] echo_entropy();
      if (bad.size() > 0 && $urandom % 100 < bad_percent) begin
        return bad[$urandom % bad.size()];
      end
      if (pool.size() > 0) begin
        return pool[$urandom % pool.size()];
      end
      return $urandom;
    endfunction

    function bit [127:0] ack_word(int conn, bit [1:0] kind, bit [31:0] psn, bit [15:0] entropy, bit [63:0] sack);
      bit [127:0] word;
      word         = 0;
      word[9:0]    = conn;
      word[11:10]  = kind;
      word[43:12]  = psn;
      word[59:44]  = entropy;
      word[123:60] = sack;
      return word;
    endfunction

    // the ACK or NACK that does most for one connection, if any
    function bit ack_for(int conn, int now, output bit [127:0] word);
      bit [31:0] cumulative;
      word = 0;
      if (!te_open[conn] || !model.is_open[conn]) begin
        return 0;
      end

      // NACK the oldest lost PSN
      while (lost_psn[conn].size() > 0 && !psn_before(lost_psn[conn][0], te_next[conn])) begin
        void'(lost_psn[conn].pop_front());
      end
      if (lost_psn[conn].size() > 0) begin
        bit [31:0] psn;
        int        index;
        psn   = lost_psn[conn][0];
        index = psn % RING;
        if (sent_time[conn][index] != NEVER && sent_time[conn][index] <= now - SERVED_AFTER) begin
          void'(lost_psn[conn].pop_front());
          loss[conn][index]        = NACKED;
          arrive_time[conn][index] = now + 100 + $urandom % 300;
          word = ack_word(conn, 1, psn, echo_entropy(), 0);
          nacks_made++;
          return 1;
        end
      end

      // cumulative ACK a few PSNs on, with the SACK bits behind any hole
      cumulative = rx_cum[conn];
      for (int step = 0; step < max_step; step++) begin
        if (cumulative == te_next[conn] || !delivered(conn, cumulative, now)) begin
          break;
        end
        cumulative++;
      end
      if (cumulative != rx_cum[conn] || (cumulative != te_next[conn] && sack_from(conn, cumulative, now) != 0
                                         && $urandom % 4 == 0)) begin
        word = ack_word(conn, 0, cumulative, 0, sack_from(conn, cumulative, now));
        acks_made++;
        return 1;
      end
      return 0;
    endfunction

    // Events with a fixed outcome that take the less common paths. An ACK or NACK
    // beyond next stays beyond it whichever transmits the slice serves first.
    function bit [127:0] odd_ack(int conn, int now);
      bit [31:0] cumulative;
      cumulative = rx_cum[conn];
      odd_made++;
      case ($urandom % 4)
        0: return ack_word(conn, 0, cumulative - 1 - $urandom % 8, 0, sack_from(conn, cumulative, now) << 1);
        1: return ack_word(conn, 0, te_next[conn] + 300 + $urandom % 100, 0, 0);
        2: return ack_word(conn, 1, cumulative - 1 - $urandom % 4, echo_entropy(), 0);
        default: return ack_word(conn, 2, te_next[conn] + 300, echo_entropy(), 0);
      endcase
    endfunction

    function bit next_ack(int now, output bit [127:0] word);
      word = 0;
      if (!ack_on) begin
        return 0;
      end
      for (int attempt = 0; attempt < 4; attempt++) begin
        int conn;
        conn = -1;
        if (ack_left > 0 && ack_conn >= 0 && ack_for(ack_conn, now, word)) begin
          conn = ack_conn;
        end else begin
          int start;
          start = $urandom % members[ack_slice].size();
          for (int k = 0; k < members[ack_slice].size() && conn < 0; k++) begin
            int candidate;
            candidate = members[ack_slice][(start + k) % members[ack_slice].size()];
            if (ack_for(candidate, now, word)) begin
              conn = candidate;
            end
          end
          if (conn < 0 && fill_acks) begin
            for (int k = 0; k < members[ack_slice].size() && conn < 0; k++) begin
              int candidate;
              candidate = members[ack_slice][(start + k) % members[ack_slice].size()];
              if (opened_long_ago(candidate, now)) begin
                conn = candidate;
                word = ack_word(conn, 0, rx_cum[conn], 0, 0);
                fillers_made++;
              end
            end
          end
          if (conn >= 0) begin
            ack_conn = conn;
            ack_left = 1 + $urandom % max_burst;
          end
        end
        if (conn >= 0) begin
          if (odd_percent > 0 && $urandom % 100 < odd_percent && opened_long_ago(conn, now)) begin
            word = odd_ack(conn, now);
          end
          ack_given[ack_slice]++;
          ack_left--;
          if (spread == SPREAD_RANDOM) begin
            ack_slice = draw_slice(ack_slice, ack_left);
          end else if (ack_left == 0) begin
            ack_slice = next_slice(ack_slice, ack_given, tx_given);
          end
          return 1;
        end
        ack_missed[ack_slice]++;
        ack_slice = (ack_slice + 1) % 4;
        ack_left  = 0;
      end
      return 0;
    endfunction

    function void ack_transferred(bit [127:0] word, int now);
      int        conn;
      bit [31:0] psn;
      conn = word[9:0];
      psn  = word[43:12];
      if (word[11:10] == 0 && te_open[conn] && psn_before(rx_cum[conn], psn) && !psn_before(te_next[conn], psn)) begin
        rx_cum[conn] = psn;
      end
    endfunction

    function void ent_taken(bit [15:0] value);
      if (bad.size() < bad_wanted) begin
        bad.push_back(value);
        return;
      end
      pool.push_back(value);
      if (pool.size() > 64) begin
        void'(pool.pop_front());
      end
    endfunction

    // every connection has nothing outstanding
    function bit drained(int now);
      for (int s = 0; s < 4; s++) begin
        foreach (members[s][k]) begin
          int conn;
          conn = members[s][k];
          if (te_open[conn] && model.is_open[conn] && model.base[conn] != te_next[conn]) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

  endclass

endpackage
