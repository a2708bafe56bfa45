diff --git a/rtl/pds_pathmon.sv b/rtl/pds_pathmon.sv
index 536d8c8..fc56bb5 100644
--- a/rtl/pds_pathmon.sv
+++ b/rtl/pds_pathmon.sv
@@ -1,10 +1,10 @@
 // Path monitor: failure counts and blacklist for 4,096 entropy values, clean-value supply, unreachable notices.
 //
 // Value e is kept in bank e[1:0], word e[9:2], field e[11:10] of four 256x64 failure tables, each with its
-// own read-modify-write pipeline that takes NACK reports, aging steps and generator reads in alternate
-// cycles. Reports pass a two-entry intake queue, where notices are decided at once, so report intake never
-// waits on the notice or entropy outputs. The generator packs the clean values of each word it reads into a
-// 16-entry queue for ent_*, and a blacklist removes the value from that queue.
+// own read-modify-write pipeline that takes NACK and suspect reports, aging steps and generator reads in
+// alternate cycles. Reports pass a two-entry intake queue, where notices are decided at once, so report intake
+// never waits on the notice or entropy outputs. The generator packs the clean values of each word it reads into
+// a 16-entry queue for ent_*, and a value that is blacklisted or marked suspect is removed from that queue.
 module pds_pathmon (
   input  logic         core_clk,
   input  logic         rst_n,
@@ -67,6 +67,7 @@ module pds_pathmon (
   logic [3:0]          head_retry;
   logic [1:0]          head_epoch;
   logic                head_nack;
+  logic                head_suspect;
   logic                head_timeout;
   logic                intake_pop;
   logic                notice;
@@ -94,16 +95,16 @@ module pds_pathmon (
   logic [3:0]          gen_valid;
   logic [3:0][7:0]     gen_word_m2;
   logic [3:0][3:0]     gen_clean;
-  logic [3:0]          blacklist_valid;
-  logic [3:0][9:0]     blacklist_key;
-  logic [3:0][2:0]     release_count;
+  logic [3:0]          drop_valid;
+  logic [3:0][9:0]     drop_key;
+  logic [3:0][2:0]     cleaned_count;
   logic [3:0]          ram_ce;
   logic [3:0]          ram_we;
   logic [3:0][7:0]     ram_addr;
   logic [3:0][63:0]    ram_wdata;
   logic [3:0][63:0]    ram_rdata;
-  logic [2:0]          blacklisted_now;
-  logic [4:0]          released_now;
+  logic [2:0]          dropped_now;
+  logic [4:0]          cleaned_now;
 
   logic                unused_inputs;
 
@@ -170,7 +171,9 @@ module pds_pathmon (
   assign head_entropy = intake_head[24:13];
   assign head_retry = intake_head[28:25];
   assign head_epoch = intake_head[30:29];
-  assign head_nack = head_kind == RPT_KIND_NACK;
+  // A suspect report counts as a NACK report everywhere, and also marks its value.
+  assign head_suspect = head_kind == RPT_KIND_SUSPECT;
+  assign head_nack = head_kind == RPT_KIND_NACK || head_suspect;
   assign head_timeout = head_kind == RPT_KIND_TIMEOUT;
 
   // A NACK leaves the intake only when its bank queue has room, and its notice is decided then.
@@ -253,6 +256,7 @@ module pds_pathmon (
       .blacklist_age       (blacklist_age),
       .report_push         (report_push[b]),
       .report_key          (head_entropy[11:2]),
+      .report_suspect      (head_suspect),
       .report_room         (report_room[b]),
       .aging_req           (aging_req[b]),
       .aging_word          (aging_ptr[9:2]),
@@ -261,9 +265,9 @@ module pds_pathmon (
       .gen_valid           (gen_valid[b]),
       .gen_word_m2         (gen_word_m2[b]),
       .gen_clean           (gen_clean[b]),
-      .blacklist_valid     (blacklist_valid[b]),
-      .blacklist_key       (blacklist_key[b]),
-      .release_count       (release_count[b]),
+      .drop_valid          (drop_valid[b]),
+      .drop_key            (drop_key[b]),
+      .cleaned_count       (cleaned_count[b]),
       .ram_ce              (ram_ce[b]),
       .ram_we              (ram_we[b]),
       .ram_addr            (ram_addr[b]),
@@ -337,20 +341,20 @@ module pds_pathmon (
     .push_count (push_count),
     .push_value (push_value),
     .room       (gen_room),
-    .drop_valid (blacklist_valid),
-    .drop_key   (blacklist_key),
+    .drop_valid (drop_valid),
+    .drop_key   (drop_key),
     .ent_valid  (ent_valid),
     .ent_ready  (ent_ready),
     .ent_data   (ent_data)
   );
 
-  // clean count
+  // Clean count: values with both flags clear
   always_comb begin
-    blacklisted_now = 3'd0;
-    released_now = 5'd0;
+    dropped_now = 3'd0;
+    cleaned_now = 5'd0;
     for (int b = 0; b < 4; b++) begin
-      blacklisted_now = blacklisted_now + {2'd0, blacklist_valid[b]};
-      released_now = released_now + {2'd0, release_count[b]};
+      dropped_now = dropped_now + {2'd0, drop_valid[b]};
+      cleaned_now = cleaned_now + {2'd0, cleaned_count[b]};
     end
   end
 
@@ -358,7 +362,7 @@ module pds_pathmon (
     if (!rst_n) begin
       clean_count <= 13'd4096;
     end else begin
-      clean_count <= clean_count + {8'd0, released_now} - {10'd0, blacklisted_now};
+      clean_count <= clean_count + {8'd0, cleaned_now} - {10'd0, dropped_now};
     end
   end
 
@@ -392,4 +396,36 @@ module pds_pathmon (
     .blacklist_age       (blacklist_age)
   );
 
+  // Icarus does not read concurrent assertions, so its four-state run leaves them out.
+`ifndef __ICARUS__
+  // Flags of every word as its bank last wrote it, two a field, for the check below. The
+  // clear sweep writes every word before the first push.
+  logic [3:0][1:0] written_flags [4][256];
+  logic            push_flagged;
+
+  always_ff @(posedge core_clk) begin
+    for (int b = 0; b < 4; b++) begin
+      if (ram_we[b]) begin
+        for (int f = 0; f < 4; f++) begin
+          written_flags[b][ram_addr[b]][f] <= ram_wdata[b][16*f+8 +: 2];
+        end
+      end
+    end
+  end
+
+  // A pushed value whose word has a flag set, as last written or as written back this cycle
+  always_comb begin
+    push_flagged = 1'b0;
+    for (int k = 0; k < 4; k++) begin
+      push_flagged = push_flagged || (3'(k) < push_count
+                     && (written_flags[push_value[k][1:0]][push_value[k][9:2]][push_value[k][11:10]] != 2'd0
+                         || (ram_we[push_value[k][1:0]] && ram_addr[push_value[k][1:0]] == push_value[k][9:2]
+                             && ram_wdata[push_value[k][1:0]][16*push_value[k][11:10]+8 +: 2] != 2'd0)));
+    end
+  end
+
+  // No value enters the clean-value queue with either flag set.
+  a_clean_push: assert property (@(posedge core_clk) disable iff (!rst_n) !push_flagged);
+`endif
+
 endmodule
diff --git a/rtl/pds_pathmon_bank.sv b/rtl/pds_pathmon_bank.sv
index 4eaa174..2c4fe8f 100644
--- a/rtl/pds_pathmon_bank.sv
+++ b/rtl/pds_pathmon_bank.sv
@@ -13,9 +13,10 @@ module pds_pathmon_bank (
   input  logic [7:0]   blacklist_threshold,
   input  logic [5:0]   blacklist_age,
 
-  // NACK reports, key = {field, word}
+  // NACK and suspect reports, key = {field, word}
   input  logic         report_push,
   input  logic [9:0]   report_key,
+  input  logic         report_suspect,
   output logic         report_room,
 
   // aging and generator requests, valid in a slot
@@ -29,10 +30,11 @@ module pds_pathmon_bank (
   output logic [7:0]   gen_word_m2,
   output logic [3:0]   gen_clean,
 
-  // write-back results
-  output logic         blacklist_valid,
-  output logic [9:0]   blacklist_key,
-  output logic [2:0]   release_count,
+  // write-back results: a value that an update takes out of the clean ones, and
+  // how many values an aging step makes clean
+  output logic         drop_valid,
+  output logic [9:0]   drop_key,
+  output logic [2:0]   cleaned_count,
 
   // macro port
   output logic         ram_ce,
@@ -44,8 +46,8 @@ module pds_pathmon_bank (
 
   // report queue
   logic [1:0]  queue_count;
-  logic [9:0]  queue_head;
-  logic [9:0]  queue_tail;
+  logic [10:0] queue_head;
+  logic [10:0] queue_tail;
 
   // issue
   logic        issue_report;
@@ -59,6 +61,7 @@ module pds_pathmon_bank (
   logic        m1_gen;
   logic [7:0]  m1_word;
   logic [1:0]  m1_field;
+  logic        m1_suspect;
   logic        m1_forward;
 
   // M2
@@ -68,6 +71,7 @@ module pds_pathmon_bank (
   logic        m2_write;
   logic [7:0]  m2_word;
   logic [1:0]  m2_field;
+  logic        m2_suspect;
   logic [63:0] m2_data;
 
   // WB
@@ -75,20 +79,22 @@ module pds_pathmon_bank (
   logic [7:0]  wb_word;
   logic [1:0]  wb_field;
   logic [63:0] wb_data;
-  logic        wb_blacklist;
-  logic [2:0]  wb_release;
+  logic        wb_drop;
+  logic [2:0]  wb_cleaned;
 
   // M2 results
   logic [63:0] aged_data;
-  logic [2:0]  aged_release;
+  logic [2:0]  aged_cleaned;
   logic [63:0] report_data;
-  logic        report_blacklist;
+  logic        report_drop;
   logic [6:0]  field_count;
   logic        field_blacklisted;
+  logic        field_suspect;
   logic [5:0]  field_age;
   logic [6:0]  age_step;
   logic [7:0]  selected_count;
   logic        selected_blacklisted;
+  logic        selected_suspect;
   logic [5:0]  selected_age;
   logic [7:0]  count_step;
   logic        reached;
@@ -106,12 +112,12 @@ module pds_pathmon_bank (
 
   always_ff @(posedge core_clk) begin
     if (issue_report) begin
-      queue_head <= (queue_count == 2'd2) ? queue_tail : report_key;
+      queue_head <= (queue_count == 2'd2) ? queue_tail : {report_suspect, report_key};
     end else if (report_push && queue_count == 2'd0) begin
-      queue_head <= report_key;
+      queue_head <= {report_suspect, report_key};
     end
     if (report_push && queue_count == 2'd1 && !issue_report) begin
-      queue_tail <= report_key;
+      queue_tail <= {report_suspect, report_key};
     end
   end
 
@@ -147,6 +153,7 @@ module pds_pathmon_bank (
   always_ff @(posedge core_clk) begin
     m1_word <= issue_word;
     m1_field <= queue_head[9:8];
+    m1_suspect <= queue_head[10];
     m1_forward <= m2_write && m2_word == issue_word;
   end
 
@@ -166,52 +173,61 @@ module pds_pathmon_bank (
   always_ff @(posedge core_clk) begin
     m2_word <= m1_word;
     m2_field <= m1_field;
+    m2_suspect <= m1_suspect;
     m2_data <= m1_forward ? wb_data : ram_rdata;
   end
 
   assign m2_write = m2_report || m2_aging;
 
-  // aging step on all four fields
+  // Aging step on all four fields. It clears every suspect flag and counts the
+  // fields that it makes clean: releases, and suspect values not blacklisted.
   always_comb begin
     aged_data = '0;
-    aged_release = 3'd0;
+    aged_cleaned = 3'd0;
     for (int f = 0; f < 4; f++) begin
       field_count = m2_data[16*f+1 +: 7];
       field_blacklisted = m2_data[16*f+8];
+      field_suspect = m2_data[16*f+9];
       field_age = m2_data[16*f+10 +: 6];
       age_step = {1'b0, field_age} + 7'd1;
       if (field_blacklisted && age_step >= {1'b0, blacklist_age}) begin
-        aged_release = aged_release + 3'd1;
+        aged_cleaned = aged_cleaned + 3'd1;
       end else if (field_blacklisted) begin
         aged_data[16*f +: 16] = {age_step[5:0], 2'b01, 1'b0, field_count};
       end else begin
         aged_data[16*f +: 16] = {8'd0, 1'b0, field_count};
+        aged_cleaned = aged_cleaned + 3'(field_suspect);
       end
     end
   end
 
-  // Age stays 0 while a value is clean, so a newly blacklisted value keeps its age field as read.
+  // Age stays 0 while a value is not blacklisted, so a newly blacklisted value keeps its age field as
+  // read. A suspect report sets the suspect flag, and a NACK report keeps it. The drop goes out only
+  // when the value was clean, so marking a blacklisted value or blacklisting a suspect one changes
+  // neither the clean count nor the clean-value queue.
   // Each field position is compared as a constant. Yosys turns a part-select
   // written at a variable offset into a shift by a negative amount, and its
   // Verilog output of that shift reads as zero in Verilator.
   always_comb begin
     selected_count = '0;
     selected_blacklisted = 1'b0;
+    selected_suspect = 1'b0;
     selected_age = '0;
     for (int f = 0; f < 4; f++) begin
       if (m2_field == 2'(f)) begin
         selected_count = m2_data[16*f +: 8];
         selected_blacklisted = m2_data[16*f+8];
+        selected_suspect = m2_data[16*f+9];
         selected_age = m2_data[16*f+10 +: 6];
       end
     end
     count_step = (selected_count == 8'hFF) ? 8'hFF : selected_count + 8'd1;
     reached = count_step >= blacklist_threshold;
-    report_blacklist = reached && !selected_blacklisted;
+    report_drop = !selected_blacklisted && !selected_suspect && (reached || m2_suspect);
     report_data = m2_data;
     for (int f = 0; f < 4; f++) begin
       if (m2_field == 2'(f)) begin
-        report_data[16*f +: 16] = {selected_age, 1'b0, selected_blacklisted || reached, count_step};
+        report_data[16*f +: 16] = {selected_age, selected_suspect || m2_suspect, selected_blacklisted || reached, count_step};
       end
     end
   end
@@ -220,12 +236,12 @@ module pds_pathmon_bank (
   always_ff @(posedge core_clk) begin
     if (!rst_n) begin
       wb_write <= 1'b0;
-      wb_blacklist <= 1'b0;
-      wb_release <= 3'd0;
+      wb_drop <= 1'b0;
+      wb_cleaned <= 3'd0;
     end else begin
       wb_write <= m2_write;
-      wb_blacklist <= m2_report && report_blacklist;
-      wb_release <= m2_aging ? aged_release : 3'd0;
+      wb_drop <= m2_report && report_drop;
+      wb_cleaned <= m2_aging ? aged_cleaned : 3'd0;
     end
   end
 
@@ -235,19 +251,20 @@ module pds_pathmon_bank (
     wb_data <= m2_aging ? aged_data : report_data;
   end
 
-  // outputs
+  // Outputs. The generator judges its values on m2_data, the word as M1 forwarded it, so a read in
+  // the slot after an update's read sees that update's flags.
   assign gen_valid = m2_gen;
   assign gen_word_m2 = m2_word;
 
   always_comb begin
     for (int f = 0; f < 4; f++) begin
-      gen_clean[f] = !m2_data[16*f+8];
+      gen_clean[f] = !m2_data[16*f+8] && !m2_data[16*f+9];
     end
   end
 
-  assign blacklist_valid = wb_blacklist;
-  assign blacklist_key = {wb_field, wb_word};
-  assign release_count = wb_release;
+  assign drop_valid = wb_drop;
+  assign drop_key = {wb_field, wb_word};
+  assign cleaned_count = wb_cleaned;
 
   // macro port
   assign ram_ce = clear || issue_any || wb_write;
diff --git a/rtl/pds_pathmon_fifo.sv b/rtl/pds_pathmon_fifo.sv
index 455f19a..ea8fe14 100644
--- a/rtl/pds_pathmon_fifo.sv
+++ b/rtl/pds_pathmon_fifo.sv
@@ -1,9 +1,9 @@
 // Clean-value queue and the ent_* output register.
 //
 // The generator writes up to four packed values at the tail in one cycle, and the head moves into
-// the output register whenever it is empty or being taken. A blacklist from any bank clears the
-// matching entry's flag, and an entry without its flag is dropped at the head instead of presented.
-// A blacklisted value in the output register is withdrawn as well.
+// the output register whenever it is empty or being taken. A value that any bank blacklists or marks
+// suspect clears the matching entry's flag, and an entry without its flag is dropped at the head instead
+// of presented. Such a value in the output register is withdrawn as well.
 module pds_pathmon_fifo (
   input  logic             core_clk,
   input  logic             rst_n,
@@ -13,7 +13,7 @@ module pds_pathmon_fifo (
   input  logic [3:0][11:0] push_value,
   output logic             room,
 
-  // blacklists from the banks, key = {field, word}
+  // values blacklisted or marked suspect by the banks, key = {field, word}
   input  logic [3:0]       drop_valid,
   input  logic [3:0][9:0]  drop_key,
 
@@ -39,7 +39,7 @@ module pds_pathmon_fifo (
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
     logic [3:0] offset;
 
-    // blacklist match against the entry's own bank
+    // drop match against the entry's own bank
     assign drop_hit[i] = drop_valid[value[i][1:0]] && value[i][11:2] == drop_key[value[i][1:0]];
 
     // tail write
@@ -89,7 +89,7 @@ module pds_pathmon_fifo (
   // output register
 
   // The top holds the presented value in its own port register, so a value
-  // waiting here has not been handed out yet. A blacklist withdraws it, and
+  // waiting here has not been handed out yet. A drop withdraws it, and
   // the serial number counts transfers only, so a withdrawn value takes none.
   logic [11:0] out_value;
   logic        out_hit;
diff --git a/rtl/pds_pkg.sv b/rtl/pds_pkg.sv
index ec876fd..57c3ed9 100644
--- a/rtl/pds_pkg.sv
+++ b/rtl/pds_pkg.sv
@@ -92,7 +92,7 @@ package pds_pkg;
   localparam int TRK_ENTRIES = 8;
   localparam int WR_LIMIT    = 7;
 
-  // context word (u_ctx_ram), bits 127:101 spare
+  // context word (u_ctx_ram), bits 127:105 spare
   localparam int CTX_BASE_LO     = 0;
   localparam int CTX_COUNT_LO    = 32;
   localparam int CTX_RETRY_LO    = 41;
@@ -106,7 +106,8 @@ package pds_pkg;
   localparam int CTX_REFUSED_LO  = 91;
   localparam int CTX_WR_OPEN     = 99;
   localparam int CTX_WR_REFUSED  = 100;
-  localparam int CTX_USED_W      = 101;
+  localparam int CTX_NACKS_LO    = 101;
+  localparam int CTX_USED_W      = 105;
 
   // transmit ingress entry: the slice payload up to the peer, then the format flag
   localparam int TXQ_CONN_LO = 0;
@@ -137,7 +138,8 @@ package pds_pkg;
   localparam int RES_CPL  = 0;
   localparam int RES_RTX  = 1;
   localparam int RES_RPT  = 2;
-  localparam int RES_W    = 3;
+  localparam int RES_FAST = 3;
+  localparam int RES_W    = 4;
 
   // drop counters
   localparam logic [2:0] DROP_NONE       = 3'd0;
@@ -148,9 +150,16 @@ package pds_pkg;
   localparam logic [2:0] DROP_IS_LOST    = 3'd5;
 
   // output queues, in entries
-  localparam int CPL_RUNS    = 4;
-  localparam int RTX_ENTRIES = 4;
-  localparam int RPT_ENTRIES = 2;
+  localparam int CPL_RUNS     = 4;
+  localparam int RTX_ENTRIES  = 4;
+  localparam int RPT_ENTRIES  = 2;
+  localparam int FAST_ENTRIES = 16;
+
+  // fast requests that may leave in a row while the retransmit queue waits
+  localparam int FAST_RUN_MAX = 16;
+
+  // fast-retransmit entry: conn[7:0] and the PSN, since the kind is always fast
+  localparam int FASTE_W = 40;
 
   // completion run: the first completion in slice layout, then the run length and refused flags
   localparam int CPLR_LAST_LO    = 34;
@@ -164,6 +173,7 @@ package pds_pkg;
   // slice registers, by word address
   localparam logic [7:0] REG_SWEEP_INTERVAL = 8'h00;
   localparam logic [7:0] REG_RTO            = 8'h01;
+  localparam logic [7:0] REG_NACK_THRESHOLD = 8'h02;
   localparam logic [7:0] REG_EVT_COUNT      = 8'h10;
   localparam logic [7:0] REG_DROP_FORMAT    = 8'h11;
   localparam logic [7:0] REG_DROP_CLOSED    = 8'h12;
@@ -172,5 +182,6 @@ package pds_pkg;
   localparam logic [7:0] REG_LOST_WR        = 8'h15;
   localparam logic [7:0] REG_CPL_COUNT      = 8'h16;
   localparam logic [7:0] REG_RTX_COUNT      = 8'h17;
+  localparam logic [7:0] REG_SUSPECT_COUNT  = 8'h18;
 
 endpackage
diff --git a/rtl/pds_slice.sv b/rtl/pds_slice.sv
index de39788..b9ec0de 100644
--- a/rtl/pds_slice.sv
+++ b/rtl/pds_slice.sv
@@ -155,6 +155,7 @@ module pds_slice
 
   logic [15:0] sweep_interval;
   logic [11:0] rto;
+  logic [3:0]  nack_threshold;
   logic        timer_pending;
   logic [7:0]  timer_conn;
   logic        timer_take;
@@ -195,6 +196,7 @@ module pds_slice
   logic [2:0] cpl_used;
   logic [2:0] rtx_used;
   logic [1:0] rpt_used;
+  logic [4:0] fast_used;
   logic       scan_busy;
   logic       grant;
   logic [7:0] read_conn;
@@ -230,6 +232,8 @@ module pds_slice
   logic [$clog2(PSN_WINDOW)-1:0] m2_nack_offset;
   logic [31:0]           m2_psn;
   logic [15:0]           m2_entropy;
+  logic [3:0]            m2_nacks;
+  logic                  m2_suspect;
   logic                  m2_fire;
   logic [2:0]            m2_drop;
   logic                  m2_event;
@@ -247,6 +251,7 @@ module pds_slice
   logic [CPLR_W-1:0]      wb_cpl;
   logic                   wb_rtx_push;
   logic [RTXE_W-1:0]      wb_rtx;
+  logic                   wb_fast_push;
   logic                   wb_rpt_push;
   logic [SLICE_RPT_W-1:0] wb_rpt;
   logic [2:0]             wb_drop;
@@ -270,6 +275,7 @@ module pds_slice
     .cpl_used      (cpl_used),
     .rtx_used      (rtx_used),
     .rpt_used      (rpt_used),
+    .fast_used     (fast_used),
     .scan_busy     (scan_busy),
     .m2_valid      (m2_valid),
     .m2_conn       (m2_conn),
@@ -408,6 +414,7 @@ module pds_slice
     .wb_tracker     (wb_tracker),
     .deadline_now   (deadline_now),
     .tick           (tick),
+    .nack_threshold (nack_threshold),
     .m2_valid       (m2_valid),
     .m2_kind        (m2_kind),
     .m2_conn        (m2_conn),
@@ -424,6 +431,8 @@ module pds_slice
     .m2_nack_offset (m2_nack_offset),
     .m2_psn         (m2_psn),
     .m2_entropy     (m2_entropy),
+    .m2_nacks       (m2_nacks),
+    .m2_suspect     (m2_suspect),
     .m2_fire        (m2_fire),
     .m2_drop        (m2_drop),
     .m2_event       (m2_event),
@@ -454,6 +463,8 @@ module pds_slice
     .m2_nack_offset (m2_nack_offset),
     .m2_psn         (m2_psn),
     .m2_entropy     (m2_entropy),
+    .m2_nacks       (m2_nacks),
+    .m2_suspect     (m2_suspect),
     .m2_fire        (m2_fire),
     .m2_drop        (m2_drop),
     .m2_event       (m2_event),
@@ -470,6 +481,7 @@ module pds_slice
     .wb_cpl         (wb_cpl),
     .wb_rtx_push    (wb_rtx_push),
     .wb_rtx         (wb_rtx),
+    .wb_fast_push   (wb_fast_push),
     .wb_rpt_push    (wb_rpt_push),
     .wb_rpt         (wb_rpt),
     .wb_drop        (wb_drop),
@@ -494,18 +506,21 @@ module pds_slice
   pds_slice_rtxq #(
     .PSN_WINDOW (PSN_WINDOW)
   ) u_rtxq (
-    .clk         (core_clk),
-    .rst_n       (rst_n),
-    .scan_en     (scan_en),
-    .push        (wb_valid && wb_rtx_push),
-    .push_data   (wb_rtx),
-    .push_bitmap (wb_bitmap),
-    .push_count  (wb_ctx[CTX_COUNT_LO +: 9]),
-    .used        (rtx_used),
-    .scan_busy   (scan_busy),
-    .rtx_valid   (rtx_req_valid),
-    .rtx_ready   (rtx_req_ready),
-    .rtx_data    (rtx_req_data)
+    .clk            (core_clk),
+    .rst_n          (rst_n),
+    .scan_en        (scan_en),
+    .push           (wb_valid && wb_rtx_push),
+    .push_data      (wb_rtx),
+    .push_bitmap    (wb_bitmap),
+    .push_count     (wb_ctx[CTX_COUNT_LO +: 9]),
+    .used           (rtx_used),
+    .scan_busy      (scan_busy),
+    .fast_push      (wb_valid && wb_fast_push),
+    .fast_push_data (wb_rtx[FASTE_W-1:0]),
+    .fast_used      (fast_used),
+    .rtx_valid      (rtx_req_valid),
+    .rtx_ready      (rtx_req_ready),
+    .rtx_data       (rtx_req_data)
   );
 
   pds_slice_outq #(
@@ -536,10 +551,12 @@ module pds_slice
     .cfg_rdata      (cfg_rdata),
     .sweep_interval (sweep_interval),
     .rto            (rto),
+    .nack_threshold (nack_threshold),
     .served         (wb_valid && wb_event),
     .drop           (wb_valid ? wb_drop : DROP_NONE),
     .cpl_sent       (cpl_valid && cpl_ready),
-    .rtx_sent       (rtx_req_valid && rtx_req_ready && rtx_req_data[RTX_KIND_LO - 2 +: 2] != RTX_KIND_WINDOW)
+    .rtx_sent       (rtx_req_valid && rtx_req_ready && rtx_req_data[RTX_KIND_LO - 2 +: 2] != RTX_KIND_WINDOW),
+    .suspect_sent   (rpt_valid && rpt_ready && rpt_data[RPT_KIND_LO - 2 +: 3] == RPT_KIND_SUSPECT)
   );
 
 endmodule
diff --git a/rtl/pds_slice_arb.sv b/rtl/pds_slice_arb.sv
index ee780f0..9da635a 100644
--- a/rtl/pds_slice_arb.sv
+++ b/rtl/pds_slice_arb.sv
@@ -29,6 +29,7 @@ module pds_slice_arb
   input  logic [2:0]          cpl_used,
   input  logic [2:0]          rtx_used,
   input  logic [1:0]          rpt_used,
+  input  logic [4:0]          fast_used,
   input  logic                scan_busy,
 
   // ops further down
@@ -71,18 +72,22 @@ module pds_slice_arb
   logic [1:0] held_cpl;
   logic [1:0] held_rtx;
   logic [1:0] held_rpt;
+  logic [1:0] held_fast;
 
   // room left after what ops in flight may write
   logic cpl_room;
   logic rtx_room;
   logic rpt_room;
+  logic fast_room;
 
   assign cpl_room = 32'(cpl_used) + 32'(held_cpl) < CPL_RUNS;
   assign rtx_room = 32'(rtx_used) + 32'(held_rtx) < RTX_ENTRIES;
   assign rpt_room = 32'(rpt_used) + 32'(held_rpt) < RPT_ENTRIES;
+  assign fast_room = 32'(fast_used) + 32'(held_fast) < FAST_ENTRIES;
 
   // candidates
   logic ack_is_nack;
+  logic ack_is_trimmed;
   logic tx_want;
   logic ack_want;
   logic walk_want;
@@ -91,8 +96,19 @@ module pds_slice_arb
   logic event_want;
 
   assign ack_is_nack = ack_head[ACKQ_KIND_LO] ^ ack_head[ACKQ_KIND_LO+1];
+  assign ack_is_trimmed = ack_head[ACKQ_KIND_LO +: 2] == ACK_KIND_TRIMMED;
   assign tx_want = tx_used != 3'd0 && cpl_room;
-  assign ack_want = ack_used != 3'd0 && rtx_room && (ack_is_nack ? rpt_room : cpl_room);
+
+  // A trimmed NACK needs room in the fast queue instead of the retransmit
+  // queue. Without it, it waits at the head of its FIFO while transmits go on.
+  always_comb begin
+    if (ack_is_trimmed) begin
+      ack_want = ack_used != 3'd0 && fast_room && rpt_room;
+    end else begin
+      ack_want = ack_used != 3'd0 && rtx_room && (ack_is_nack ? rpt_room : cpl_room);
+    end
+  end
+
   assign walk_want = walk_valid && cpl_room;
   // The scanner holds one timer run. A run pushed by the op now in M2 is the
   // only one that scan_busy does not show yet, and M2 already knows whether
@@ -144,7 +160,8 @@ module pds_slice_arb
     if (pick_tx || pick_walk) begin
       reserve[RES_CPL] = 1'b1;
     end else if (pick_ack) begin
-      reserve[RES_RTX] = 1'b1;
+      reserve[RES_RTX] = !ack_is_trimmed;
+      reserve[RES_FAST] = ack_is_trimmed;
       reserve[RES_CPL] = !ack_is_nack;
       reserve[RES_RPT] = ack_is_nack;
     end else begin
@@ -169,6 +186,7 @@ module pds_slice_arb
       held_cpl <= '0;
       held_rtx <= '0;
       held_rpt <= '0;
+      held_fast <= '0;
       op_valid <= 1'b0;
     end else begin
       if (slot) begin
@@ -187,6 +205,7 @@ module pds_slice_arb
       held_cpl <= held_cpl + 2'(reserve[RES_CPL]) - 2'(release_room[RES_CPL]);
       held_rtx <= held_rtx + 2'(reserve[RES_RTX]) - 2'(release_room[RES_RTX]);
       held_rpt <= held_rpt + 2'(reserve[RES_RPT]) - 2'(release_room[RES_RPT]);
+      held_fast <= held_fast + 2'(reserve[RES_FAST]) - 2'(release_room[RES_FAST]);
       op_valid <= grant;
     end
   end
diff --git a/rtl/pds_slice_m1.sv b/rtl/pds_slice_m1.sv
index b6495f9..e841e84 100644
--- a/rtl/pds_slice_m1.sv
+++ b/rtl/pds_slice_m1.sv
@@ -2,7 +2,8 @@
 // op's result when both ops name the same connection, and makes every decision that
 // needs it. A transmit goes through the rule chain and updates the tracker. An ACK is
 // checked against base and next modulo 2^32, and its SACK bits and cumulative ACK are
-// merged into the bitmap, while timer checks, NACK range checks and walks are decided.
+// merged into the bitmap, while timer checks, walks and the range check and count of a
+// NACK are decided.
 module pds_slice_m1
   import pds_pkg::*;
 #(
@@ -40,6 +41,9 @@ module pds_slice_m1
   input  logic [TICK_W-1:0]     deadline_now,
   input  logic [TICK_W-1:0]     tick,
 
+  // NACK count that marks a value suspect
+  input  logic [3:0]            nack_threshold,
+
   // M2 register
   output logic                  m2_valid,
   output logic [1:0]            m2_kind,
@@ -57,6 +61,8 @@ module pds_slice_m1
   output logic [$clog2(PSN_WINDOW)-1:0] m2_nack_offset,
   output logic [31:0]           m2_psn,
   output logic [15:0]           m2_entropy,
+  output logic [3:0]            m2_nacks,
+  output logic                  m2_suspect,
   output logic                  m2_fire,
   output logic [2:0]            m2_drop,
   output logic                  m2_event,
@@ -97,6 +103,7 @@ module pds_slice_m1
   logic [7:0]  refused;
   logic        wr_open;
   logic        wr_refused;
+  logic [3:0]  nacks;
 
   assign base = ctx[CTX_BASE_LO +: 32];
   assign count = ctx[CTX_COUNT_LO +: 9];
@@ -109,6 +116,7 @@ module pds_slice_m1
   assign refused = ctx[CTX_REFUSED_LO +: 8];
   assign wr_open = ctx[CTX_WR_OPEN];
   assign wr_refused = ctx[CTX_WR_REFUSED];
+  assign nacks = ctx[CTX_NACKS_LO +: 4];
 
   logic is_tx;
   logic is_ack;
@@ -356,6 +364,14 @@ module pds_slice_m1
 
   assign nack_in_range = in_window && below_count;
 
+  // NACK count and suspect decision. M2 keeps the new count only when the
+  // NACK's PSN turns out to be still missing.
+  logic [3:0] nacks_next;
+  logic       suspect;
+
+  assign nacks_next = nacks == 4'd15 ? nacks : nacks + 4'd1;
+  assign suspect = nack_threshold != 4'd0 && nacks_next >= nack_threshold;
+
   // timer check and walk
 
   logic [TICK_W-1:0] overdue;
@@ -448,6 +464,7 @@ module pds_slice_m1
       ctx_new[CTX_SEQ_LO +: 12] = 12'd0;
       ctx_new[CTX_OPEN] = 1'b1;
       ctx_new[CTX_EPOCH_LO +: 2] = epoch + 2'd1;
+      ctx_new[CTX_NACKS_LO +: 4] = 4'd0;
     end
     if (fire) begin
       ctx_new[CTX_RETRY_LO +: 4] = retry == 4'd15 ? retry : retry + 4'd1;
@@ -480,8 +497,8 @@ module pds_slice_m1
   end
 
   // write[0] context, write[1] bitmap, write[2] tracker
-  assign write[0] = opening || tx_closed || tx_refuse || tx_record
-                    || (ack_ok && !after_next) || fire || walk_match;
+  assign write[0] = opening || tx_closed || tx_refuse || tx_record || (ack_ok && !after_next)
+                    || (nack_ok && nack_in_range) || fire || walk_match;
   assign write[1] = opening || (ack_ok && !after_next);
   assign write[2] = |entry_write;
 
@@ -520,6 +537,8 @@ module pds_slice_m1
     m2_nack_offset <= offset_low[NACK_W-1:0];
     m2_psn <= op_psn;
     m2_entropy <= op_aux;
+    m2_nacks <= suspect ? 4'd0 : nacks_next;
+    m2_suspect <= suspect;
     m2_fire <= fire;
     m2_drop <= nack_ok && !nack_in_range ? DROP_IS_ACK : drop;
     m2_event <= is_tx || is_ack;
diff --git a/rtl/pds_slice_m2.sv b/rtl/pds_slice_m2.sv
index 6686a66..28f562b 100644
--- a/rtl/pds_slice_m2.sv
+++ b/rtl/pds_slice_m2.sv
@@ -1,8 +1,8 @@
 // Slice M2 stage: the base advance and everything that follows from it. The first zero
 // of the merged bitmap gives the advance, the bitmap shifts down by that much, and the
-// leading tracker entries that are done complete as one run. NACK retransmits, timer
-// runs, window updates and path reports are chosen here, and the registered result is
-// written back and forwarded to M1.
+// leading tracker entries that are done complete as one run. NACK and fast retransmits,
+// timer runs, window updates and path reports are chosen here, and the registered
+// result is written back and forwarded to M1.
 module pds_slice_m2
   import pds_pkg::*;
 #(
@@ -29,6 +29,8 @@ module pds_slice_m2
   input  logic [$clog2(PSN_WINDOW)-1:0] m2_nack_offset,
   input  logic [31:0]           m2_psn,
   input  logic [15:0]           m2_entropy,
+  input  logic [3:0]            m2_nacks,
+  input  logic                  m2_suspect,
   input  logic                  m2_fire,
   input  logic [2:0]            m2_drop,
   input  logic                  m2_event,
@@ -48,6 +50,7 @@ module pds_slice_m2
   output logic [CPLR_W-1:0]     wb_cpl,
   output logic                  wb_rtx_push,
   output logic [RTXE_W-1:0]     wb_rtx,
+  output logic                  wb_fast_push,
   output logic                  wb_rpt_push,
   output logic [SLICE_RPT_W-1:0] wb_rpt,
   output logic [2:0]            wb_drop,
@@ -151,10 +154,13 @@ module pds_slice_m2
     cpl[CPLR_REFUSED_LO +: 8] = m2_closed ? 8'd0 : m2_refused;
   end
 
-  // NACK: the PSN must still be missing
+  // NACK: the PSN must still be missing. A trimmed NACK is the op that holds
+  // room in the fast queue, and its request goes there.
   logic nack_send;
+  logic fast;
 
   assign nack_send = m2_nack && !m2_bitmap[m2_nack_offset];
+  assign fast = m2_reserve[RES_FAST];
 
   logic [RTXE_W-1:0] rtx;
 
@@ -184,7 +190,7 @@ module pds_slice_m2
       rpt[RPT_KIND_LO - 2 +: 3] = RPT_KIND_TIMEOUT;
       rpt[RPT_RETRY_LO - 2 +: 4] = retry;
     end else begin
-      rpt[RPT_KIND_LO - 2 +: 3] = RPT_KIND_NACK;
+      rpt[RPT_KIND_LO - 2 +: 3] = m2_suspect ? RPT_KIND_SUSPECT : RPT_KIND_NACK;
       rpt[RPT_ENT_LO - 2 +: 16] = m2_entropy;
     end
   end
@@ -199,8 +205,12 @@ module pds_slice_m2
     ctx_new[CTX_SEQ_LO +: 12] = seq + 12'(cpl_count);
     ctx_new[CTX_HEAD_LO +: 3] = head + 3'(run_length);
     ctx_new[CTX_WR_COUNT_LO +: 4] = wr_count - run_length;
+    if (nack_send) begin
+      ctx_new[CTX_NACKS_LO +: 4] = m2_nacks;
+    end
     if (moved) begin
       ctx_new[CTX_RETRY_LO +: 4] = 4'd0;
+      ctx_new[CTX_NACKS_LO +: 4] = 4'd0;
       ctx_new[CTX_DEADLINE_LO +: TICK_W] = deadline_now;
     end
   end
@@ -231,8 +241,9 @@ module pds_slice_m2
     wb_write <= m2_write;
     wb_cpl_push <= cpl_count != 4'd0;
     wb_cpl <= cpl;
-    wb_rtx_push <= window_update || nack_send || m2_fire;
+    wb_rtx_push <= window_update || (nack_send && !fast) || m2_fire;
     wb_rtx <= rtx;
+    wb_fast_push <= nack_send && fast;
     wb_rpt_push <= nack_send || m2_fire;
     wb_rpt <= rpt;
     wb_drop <= m2_nack && !nack_send ? DROP_IS_ACK : m2_drop;
diff --git a/rtl/pds_slice_regs.sv b/rtl/pds_slice_regs.sv
index 5576686..7a1aa08 100644
--- a/rtl/pds_slice_regs.sv
+++ b/rtl/pds_slice_regs.sv
@@ -19,12 +19,14 @@ module pds_slice_regs
   // settings
   output logic [15:0] sweep_interval,
   output logic [11:0] rto,
+  output logic [3:0]  nack_threshold,
 
   // events to count
   input  logic        served,
   input  logic [2:0]  drop,
   input  logic        cpl_sent,
-  input  logic        rtx_sent
+  input  logic        rtx_sent,
+  input  logic        suspect_sent
 );
 
   // port register
@@ -48,14 +50,17 @@ module pds_slice_regs
   // the ready inputs see one flop and not a 16-bit incrementer.
   logic cpl_seen;
   logic rtx_seen;
+  logic suspect_seen;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cpl_seen <= 1'b0;
       rtx_seen <= 1'b0;
+      suspect_seen <= 1'b0;
     end else begin
       cpl_seen <= cpl_sent;
       rtx_seen <= rtx_sent;
+      suspect_seen <= suspect_sent;
     end
   end
 
@@ -68,6 +73,7 @@ module pds_slice_regs
   logic [15:0] lost_wr;
   logic [15:0] cpl_count;
   logic [15:0] rtx_count;
+  logic [15:0] suspect_count;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -79,6 +85,7 @@ module pds_slice_regs
       lost_wr <= '0;
       cpl_count <= '0;
       rtx_count <= '0;
+      suspect_count <= '0;
     end else begin
       if (served) begin
         evt_count <= evt_count + 16'd1;
@@ -104,6 +111,9 @@ module pds_slice_regs
       if (rtx_seen) begin
         rtx_count <= rtx_count + 16'd1;
       end
+      if (suspect_seen) begin
+        suspect_count <= suspect_count + 16'd1;
+      end
     end
   end
 
@@ -112,6 +122,7 @@ module pds_slice_regs
     if (!rst_n) begin
       sweep_interval <= 16'd13;
       rto <= 12'd2;
+      nack_threshold <= 4'd0;
     end else if (request && request_write) begin
       if (request_addr == REG_SWEEP_INTERVAL) begin
         sweep_interval <= request_data[15:0];
@@ -119,6 +130,9 @@ module pds_slice_regs
       if (request_addr == REG_RTO) begin
         rto <= request_data[11:0];
       end
+      if (request_addr == REG_NACK_THRESHOLD) begin
+        nack_threshold <= request_data[3:0];
+      end
     end
   end
 
@@ -129,6 +143,7 @@ module pds_slice_regs
     case (request_addr)
       REG_SWEEP_INTERVAL: read_data = {16'd0, sweep_interval};
       REG_RTO:            read_data = {20'd0, rto};
+      REG_NACK_THRESHOLD: read_data = {28'd0, nack_threshold};
       REG_EVT_COUNT:      read_data = {16'd0, evt_count};
       REG_DROP_FORMAT:    read_data = {16'd0, drop_format};
       REG_DROP_CLOSED:    read_data = {16'd0, drop_closed};
@@ -137,6 +152,7 @@ module pds_slice_regs
       REG_LOST_WR:        read_data = {16'd0, lost_wr};
       REG_CPL_COUNT:      read_data = {16'd0, cpl_count};
       REG_RTX_COUNT:      read_data = {16'd0, rtx_count};
+      REG_SUSPECT_COUNT:  read_data = {16'd0, suspect_count};
       default:            read_data = 32'd0;
     endcase
   end
diff --git a/rtl/pds_slice_rtxq.sv b/rtl/pds_slice_rtxq.sv
index f470ccc..9da6269 100644
--- a/rtl/pds_slice_rtxq.sv
+++ b/rtl/pds_slice_rtxq.sv
@@ -1,8 +1,10 @@
-// Retransmit queue with the timer-run scanner. A timer expiry pushes one run entry and
-// loads the scanner with the bitmap as its op saw it. At the head, the scanner sends the
-// first 8 PSNs that are not received, oldest first, one a cycle, 32 bits at a time.
-// Single requests go straight to the output when the queue is empty, which keeps the
-// NACK-to-retransmit path short.
+// Retransmit queue with the timer-run scanner, and the fast-retransmit queue of trimmed
+// NACKs. A timer expiry pushes one run entry and loads the scanner with the bitmap as its
+// op saw it, and at the head the scanner sends the first 8 PSNs that are not received,
+// oldest first, one a cycle, 32 bits at a time. The fast queue's head takes the output
+// first, unless 16 fast requests have left in a row while the retransmit queue held an
+// entry. Single requests go straight to the output when both queues are empty, which
+// keeps the NACK-to-retransmit path short.
 module pds_slice_rtxq
   import pds_pkg::*;
 #(
@@ -17,6 +19,9 @@ module pds_slice_rtxq
   input  logic [8:0]             push_count,
   output logic [2:0]             used,
   output logic                   scan_busy,
+  input  logic                   fast_push,
+  input  logic [FASTE_W-1:0]     fast_push_data,
+  output logic [4:0]             fast_used,
   output logic                   rtx_valid,
   input  logic                   rtx_ready,
   output logic [SLICE_RTX_W-1:0] rtx_data
@@ -29,11 +34,72 @@ module pds_slice_rtxq
   logic              load_run;
   logic              bypass;
 
+  // fast queue state
+  logic [FAST_ENTRIES-1:0] fast_write_at;
+  logic [FAST_ENTRIES-1:0] fast_read_at;
+  logic [FASTE_W-1:0]      fast_entry [FAST_ENTRIES];
+  logic                    fast_store;
+  logic                    fast_valid;
+  logic [4:0]              fast_run;
+  logic                    fast_turn;
+  logic                    fast_load;
+  logic                    fast_bypass;
+  logic                    rtx_free;
+
   assign head_valid = used != 3'd0;
   assign head_run = head[RTXE_RUN];
   assign out_free = !rtx_valid || rtx_ready;
   assign load_run = push && push_data[RTXE_RUN];
-  assign bypass = push && !push_data[RTXE_RUN] && !head_valid && out_free;
+  assign bypass = push && !push_data[RTXE_RUN] && !head_valid && !fast_valid && out_free;
+
+  // output choice
+  assign fast_valid = fast_used != 5'd0;
+  assign fast_turn = fast_valid && (!head_valid || fast_run != 5'(FAST_RUN_MAX));
+  assign fast_load = fast_turn && out_free;
+  assign fast_bypass = fast_push && !fast_valid && !head_valid && out_free;
+  assign rtx_free = out_free && !fast_turn;
+  assign fast_store = fast_push && !fast_bypass;
+
+  // Fast entries are loaded from WB's request by their own gates, so they need no
+  // enable multiplexer. The pointers are one-hot and the read is part of the output
+  // register's source choice below.
+  for (genvar i = 0; i < FAST_ENTRIES; i++) begin : g_fast
+    logic               entry_clk;
+    logic [FASTE_W-1:0] data;
+
+    pds_clock_gate u_gate (
+      .clk         (clk),
+      .enable      (fast_store && fast_write_at[i]),
+      .test_enable (scan_en),
+      .gclk        (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      data <= fast_push_data;
+    end
+
+    assign fast_entry[i] = data;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fast_write_at <= FAST_ENTRIES'(1);
+      fast_read_at <= FAST_ENTRIES'(1);
+      fast_used <= '0;
+    end else begin
+      if (fast_store) begin
+        fast_write_at <= {fast_write_at[FAST_ENTRIES-2:0], fast_write_at[FAST_ENTRIES-1]};
+      end
+      if (fast_load) begin
+        fast_read_at <= {fast_read_at[FAST_ENTRIES-2:0], fast_read_at[FAST_ENTRIES-1]};
+      end
+      if (fast_store && !fast_load) begin
+        fast_used <= fast_used + 5'd1;
+      end else if (fast_load && !fast_store) begin
+        fast_used <= fast_used - 5'd1;
+      end
+    end
+  end
 
   // scanner state
   logic [PSN_WINDOW-1:0] scan_bits;
@@ -70,12 +136,12 @@ module pds_slice_rtxq
   assign found = !zero_at[5];
   assign finished = scan_sent == 4'd8 || scan_left == 9'd0;
   assign serve_run = head_valid && head_run;
-  assign emit = serve_run && !finished && found && out_free;
+  assign emit = serve_run && !finished && found && rtx_free;
   assign step = serve_run && !finished && !found;
 
   logic pop;
 
-  assign pop = head_valid && (head_run ? finished : out_free);
+  assign pop = head_valid && (head_run ? finished : rtx_free);
 
   pds_slice_fifo #(
     .WIDTH (RTXE_W),
@@ -133,17 +199,45 @@ module pds_slice_rtxq
   // output register
   logic        load_out;
   logic [41:0] next_out;
+  logic [41:0] run_out;
+  logic        take_fast_push;
+  logic        take_push;
+  logic        take_run;
+  logic        take_head;
 
-  assign load_out = bypass || emit || (head_valid && !head_run && out_free);
+  assign load_out = bypass || fast_bypass || fast_load || emit || (head_valid && !head_run && rtx_free);
 
   always_comb begin
-    if (!head_valid) begin
-      next_out = push_data[41:0];
-    end else if (head_run) begin
-      next_out = head[41:0];
-      next_out[RTX_PSN_LO - 2 +: 32] = scan_psn + 32'(zero_at[4:0]);
-    end else begin
-      next_out = head[41:0];
+    run_out = head[41:0];
+    run_out[RTX_PSN_LO - 2 +: 32] = scan_psn + 32'(zero_at[4:0]);
+  end
+
+  // Source choice, one AND-OR level over the fast entries and the other sources
+  assign take_fast_push = !fast_valid && !head_valid && fast_push;
+  assign take_push = !fast_valid && !head_valid && !fast_push;
+  assign take_run = !fast_turn && head_valid && head_run;
+  assign take_head = !fast_turn && head_valid && !head_run;
+
+  always_comb begin
+    next_out = ({42{take_fast_push}} & {RTX_KIND_FAST, fast_push_data})
+             | ({42{take_push}} & push_data[41:0])
+             | ({42{take_run}} & run_out)
+             | ({42{take_head}} & head[41:0]);
+    for (int i = 0; i < FAST_ENTRIES; i++) begin
+      next_out = next_out | ({42{fast_turn && fast_read_at[i]}} & {RTX_KIND_FAST, fast_entry[i]});
+    end
+  end
+
+  // Fast requests in a row while the retransmit queue holds an entry. A timer run
+  // keeps its entry at the head until the scanner finishes, so a part-sent run
+  // counts. The count starts again whenever that queue sends or is empty.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      fast_run <= '0;
+    end else if (fast_load) begin
+      fast_run <= head_valid ? fast_run + 5'd1 : 5'd0;
+    end else if (!head_valid || load_out) begin
+      fast_run <= '0;
     end
   end
 
diff --git a/rtl/pds_top_cfg.sv b/rtl/pds_top_cfg.sv
index 654b3da..76f3775 100644
--- a/rtl/pds_top_cfg.sv
+++ b/rtl/pds_top_cfg.sv
@@ -28,7 +28,7 @@ module pds_top_cfg (
   localparam logic [1:0] CORE_RESET_ACK = 2'b11;
   localparam logic [1:0] CORE_RESET     = 2'b10;
 
-  localparam logic [31:0] ID_VALUE = 32'h5044_5331;
+  localparam logic [31:0] ID_VALUE = 32'h5044_5332;
 
   localparam logic [7:0] ADDR_ID      = 8'h00;
   localparam logic [7:0] ADDR_SCRATCH = 8'h01;
