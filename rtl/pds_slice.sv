// Connection slice: 256 connections, one op every two cycles through ARB, M1, M2 and WB.
// Every access to a connection's state goes through the one pipeline: ARB reads all
// four macros on an even cycle, M1 and M2 compute the new state, and WB writes all
// four back on the odd cycle after. An op that follows one on the same connection
// takes its state from the write-back register instead of the macros.
module pds_slice
  import pds_pkg::*;
#(
  parameter int PSN_WINDOW = 160
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // test_mode and scan_in only reach logic once the chains are stitched.
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]   scan_out,

  // transmit events
  input  logic         tx_evt_valid,
  output logic         tx_evt_ready,
  input  logic [93:0]  tx_evt_data,

  // ACK/NACK events
  input  logic         ack_evt_valid,
  output logic         ack_evt_ready,
  input  logic [125:0] ack_evt_data,

  // retransmit requests and window updates
  output logic         rtx_req_valid,
  input  logic         rtx_req_ready,
  output logic [61:0]  rtx_req_data,

  // completions
  output logic         cpl_valid,
  input  logic         cpl_ready,
  output logic [61:0]  cpl_data,

  // path reports
  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [32:0]  rpt_data,

  // unreachable notices
  input  logic         unreach_valid,
  input  logic [7:0]   unreach_conn,
  input  logic [1:0]   unreach_epoch,

  // configuration bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  // Scan chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = 4'd0;

  // clear sweep and cycle phase

  // After reset every macro word is written with zero, one address a cycle,
  // because the macros power up with any content. The event ports stay not
  // ready until the sweep has ended.
  logic       clear_done;
  logic [7:0] clear_addr;
  logic       phase;
  logic       slot;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      clear_addr <= '0;
      phase <= 1'b0;
    end else begin
      phase <= !phase;
      if (!clear_done) begin
        clear_addr <= clear_addr + 8'd1;
        clear_done <= clear_addr == 8'hFF;
      end
    end
  end

  assign slot = clear_done && !phase;

  // ingress

  logic             tx_bad;
  logic             tx_pop;
  logic [TXQ_W-1:0] tx_head;
  logic [2:0]       tx_used;
  logic             tx_push;

  assign tx_bad = (|tx_evt_data[SLICE_TX_W-1:TXQ_BAD]) || (tx_evt_data[TXQ_OPEN] && !tx_evt_data[TXQ_FIRST]);
  assign tx_push = tx_evt_valid && tx_evt_ready;

  pds_slice_fifo #(
    .WIDTH (TXQ_W),
    .DEPTH (4)
  ) u_tx_fifo (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (tx_push),
    .push_data ({tx_bad, tx_evt_data[TXQ_BAD-1:0]}),
    .pop       (tx_pop),
    .head      (tx_head),
    .used      (tx_used)
  );

  logic              ack_bad;
  logic              ack_pop;
  logic [ACKQ_W-1:0] ack_head;
  logic [2:0]        ack_used;
  logic              ack_push;

  assign ack_bad = (|ack_evt_data[SLICE_ACK_W-1:ACKQ_BAD]) || (&ack_evt_data[ACKQ_KIND_LO +: 2]);
  assign ack_push = ack_evt_valid && ack_evt_ready;

  pds_slice_fifo #(
    .WIDTH (ACKQ_W),
    .DEPTH (4)
  ) u_ack_fifo (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (ack_push),
    .push_data ({ack_bad, ack_evt_data[ACKQ_BAD-1:0]}),
    .pop       (ack_pop),
    .head      (ack_head),
    .used      (ack_used)
  );

  // Ready comes from a register, set from the FIFO fill after this cycle.
  logic [2:0] tx_fill;
  logic [2:0] ack_fill;

  assign tx_fill = tx_used + 3'(tx_push) - 3'(tx_pop);
  assign ack_fill = ack_used + 3'(ack_push) - 3'(ack_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tx_evt_ready <= 1'b0;
      ack_evt_ready <= 1'b0;
    end else begin
      tx_evt_ready <= clear_done && tx_fill != 3'd4;
      ack_evt_ready <= clear_done && ack_fill != 3'd4;
    end
  end

  // maintenance sources and settings

  logic [15:0] sweep_interval;
  logic [11:0] rto;
  logic        timer_pending;
  logic [7:0]  timer_conn;
  logic        timer_take;
  logic [TICK_W-1:0] tick;
  logic [TICK_W-1:0] deadline_now;

  pds_slice_timer u_timer (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .interval     (sweep_interval),
    .rto          (rto),
    .take         (timer_take),
    .pending      (timer_pending),
    .conn         (timer_conn),
    .tick         (tick),
    .deadline_now (deadline_now)
  );

  logic       walk_valid;
  logic [7:0] walk_conn;
  logic [1:0] walk_epoch;
  logic       walk_take;

  pds_slice_pending u_pending (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .notice_valid (unreach_valid),
    .notice_conn  (unreach_conn),
    .notice_epoch (unreach_epoch),
    .take         (walk_take),
    .walk_valid   (walk_valid),
    .walk_conn    (walk_conn),
    .walk_epoch   (walk_epoch)
  );

  // ARB

  logic [2:0] cpl_used;
  logic [2:0] rtx_used;
  logic [1:0] rpt_used;
  logic       scan_busy;
  logic       grant;
  logic [7:0] read_conn;

  logic        op_valid;
  logic [1:0]  op_kind;
  logic [7:0]  op_conn;
  logic [31:0] op_psn;
  logic [63:0] op_sack;
  logic [15:0] op_aux;
  logic        op_first;
  logic        op_last;
  logic        op_open;
  logic        op_nack;
  logic        op_bad;
  logic [3:0]  op_fwd;
  logic [8:0]  op_shift;
  logic [RES_W-1:0] op_reserve;

  logic                  m2_valid;
  logic [1:0]            m2_kind;
  logic [7:0]            m2_conn;
  logic [CTX_USED_W-1:0] m2_ctx;
  logic [PSN_WINDOW-1:0] m2_bitmap;
  logic [63:0]           m2_tracker;
  logic [63:0]           m2_offset;
  logic [7:0]            m2_done;
  logic [7:0]            m2_movable;
  logic [7:0]            m2_refused;
  logic                  m2_ack;
  logic                  m2_closed;
  logic                  m2_nack;
  logic [$clog2(PSN_WINDOW)-1:0] m2_nack_offset;
  logic [31:0]           m2_psn;
  logic [15:0]           m2_entropy;
  logic                  m2_fire;
  logic [2:0]            m2_drop;
  logic                  m2_event;
  logic [2:0]            m2_write;
  logic                  m2_window;
  logic [RES_W-1:0]      m2_reserve;

  logic                   wb_valid;
  logic [7:0]             wb_conn;
  logic [CTX_USED_W-1:0]  wb_ctx;
  logic [PSN_WINDOW-1:0]  wb_bitmap;
  logic [63:0]            wb_tracker;
  logic [2:0]             wb_write;
  logic                   wb_cpl_push;
  logic [CPLR_W-1:0]      wb_cpl;
  logic                   wb_rtx_push;
  logic [RTXE_W-1:0]      wb_rtx;
  logic                   wb_rpt_push;
  logic [SLICE_RPT_W-1:0] wb_rpt;
  logic [2:0]             wb_drop;
  logic                   wb_event;
  logic [RES_W-1:0]       wb_reserve;

  pds_slice_arb u_arb (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .slot          (slot),
    .tx_head       (tx_head),
    .tx_used       (tx_used),
    .ack_head      (ack_head),
    .ack_used      (ack_used),
    .walk_valid    (walk_valid),
    .walk_conn     (walk_conn),
    .walk_epoch    (walk_epoch),
    .timer_pending (timer_pending),
    .timer_conn    (timer_conn),
    .cpl_used      (cpl_used),
    .rtx_used      (rtx_used),
    .rpt_used      (rpt_used),
    .scan_busy     (scan_busy),
    .m2_valid      (m2_valid),
    .m2_conn       (m2_conn),
    .m2_fire       (m2_fire),
    .m2_write      (m2_write),
    .m2_window     (m2_window),
    .wb_valid      (wb_valid),
    .wb_reserve    (wb_reserve),
    .grant         (grant),
    .tx_pop        (tx_pop),
    .ack_pop       (ack_pop),
    .walk_take     (walk_take),
    .timer_take    (timer_take),
    .read_conn     (read_conn),
    .op_valid      (op_valid),
    .op_kind       (op_kind),
    .op_conn       (op_conn),
    .op_psn        (op_psn),
    .op_sack       (op_sack),
    .op_aux        (op_aux),
    .op_first      (op_first),
    .op_last       (op_last),
    .op_open       (op_open),
    .op_nack       (op_nack),
    .op_bad        (op_bad),
    .op_fwd        (op_fwd),
    .op_shift      (op_shift),
    .op_reserve    (op_reserve)
  );

  // macros: reads on even cycles, writes on odd cycles, every cycle while clearing

  logic [7:0]   ram_addr;
  logic         ram_write;
  logic [127:0] ctx_wdata;
  // verilator lint_off UNUSEDSIGNAL
  // Context bits from CTX_USED_W up are spare and always written as zero.
  logic [127:0] ctx_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [255:0] bitmap_wdata;
  // verilator lint_off UNUSEDSIGNAL
  // u_bitmap_lo_ram holds offsets 0 to 127 and u_bitmap_hi_ram offsets 128 up to
  // PSN_WINDOW - 1; its bits from PSN_WINDOW up are written as zero and never read.
  logic [255:0] bitmap_rdata;
  // verilator lint_on UNUSEDSIGNAL
  logic [63:0]  tracker_wdata;
  logic [63:0]  tracker_rdata;
  logic         ctx_ce;
  logic         bitmap_ce;
  logic         tracker_ce;

  assign ram_addr = !clear_done ? clear_addr : phase ? wb_conn : read_conn;
  assign ram_write = !clear_done || phase;
  assign ctx_ce = !clear_done || grant || (wb_valid && wb_write[0]);
  assign bitmap_ce = !clear_done || grant || (wb_valid && wb_write[1]);
  assign tracker_ce = !clear_done || grant || (wb_valid && wb_write[2]);
  assign ctx_wdata = clear_done ? 128'(wb_ctx) : 128'd0;
  assign bitmap_wdata = clear_done ? 256'(wb_bitmap) : 256'd0;
  assign tracker_wdata = clear_done ? wb_tracker : 64'd0;

  pds_sram_256x128 u_ctx_ram (
    .clk   (core_clk),
    .ce    (ctx_ce),
    .we    (ram_write),
    .addr  (ram_addr),
    .wdata (ctx_wdata),
    .rdata (ctx_rdata)
  );

  pds_sram_256x128 u_bitmap_lo_ram (
    .clk   (core_clk),
    .ce    (bitmap_ce),
    .we    (ram_write),
    .addr  (ram_addr),
    .wdata (bitmap_wdata[127:0]),
    .rdata (bitmap_rdata[127:0])
  );

  pds_sram_256x128 u_bitmap_hi_ram (
    .clk   (core_clk),
    .ce    (bitmap_ce),
    .we    (ram_write),
    .addr  (ram_addr),
    .wdata (bitmap_wdata[255:128]),
    .rdata (bitmap_rdata[255:128])
  );

  pds_sram_256x64 u_tracker_ram (
    .clk   (core_clk),
    .ce    (tracker_ce),
    .we    (ram_write),
    .addr  (ram_addr),
    .wdata (tracker_wdata),
    .rdata (tracker_rdata)
  );

  // An op that follows one on the same connection takes a memory from the
  // macro only when that op does not write it, so the two copies must agree.
  // An ACK dropped past next leaves a context and bitmap that are never used.
  always_ff @(posedge core_clk) begin
    if (rst_n && op_valid && wb_valid && wb_conn == op_conn) begin
      assert (op_fwd[0] || wb_drop == DROP_IS_ACK || ctx_rdata[CTX_USED_W-1:0] == wb_ctx);
      assert (op_fwd[3] || wb_drop == DROP_IS_ACK || ctx_rdata[CTX_COUNT_LO+8:0] == wb_ctx[CTX_COUNT_LO+8:0]);
      assert (op_fwd[1] || wb_drop == DROP_IS_ACK || bitmap_rdata[PSN_WINDOW-1:0] == wb_bitmap);
      assert (op_fwd[2] || tracker_rdata == wb_tracker);
    end
  end

  // M1 and M2

  pds_slice_m1 #(
    .PSN_WINDOW (PSN_WINDOW)
  ) u_m1 (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .op_valid       (op_valid),
    .op_kind        (op_kind),
    .op_conn        (op_conn),
    .op_psn         (op_psn),
    .op_sack        (op_sack),
    .op_aux         (op_aux),
    .op_first       (op_first),
    .op_last        (op_last),
    .op_open        (op_open),
    .op_nack        (op_nack),
    .op_bad         (op_bad),
    .op_fwd         (op_fwd),
    .op_shift       (op_shift),
    .op_reserve     (op_reserve),
    .ram_ctx        (ctx_rdata[CTX_USED_W-1:0]),
    .ram_bitmap     (bitmap_rdata[PSN_WINDOW-1:0]),
    .ram_tracker    (tracker_rdata),
    .wb_ctx         (wb_ctx),
    .wb_bitmap      (wb_bitmap),
    .wb_tracker     (wb_tracker),
    .deadline_now   (deadline_now),
    .tick           (tick),
    .m2_valid       (m2_valid),
    .m2_kind        (m2_kind),
    .m2_conn        (m2_conn),
    .m2_ctx         (m2_ctx),
    .m2_bitmap      (m2_bitmap),
    .m2_tracker     (m2_tracker),
    .m2_offset      (m2_offset),
    .m2_done        (m2_done),
    .m2_movable     (m2_movable),
    .m2_refused     (m2_refused),
    .m2_ack         (m2_ack),
    .m2_closed      (m2_closed),
    .m2_nack        (m2_nack),
    .m2_nack_offset (m2_nack_offset),
    .m2_psn         (m2_psn),
    .m2_entropy     (m2_entropy),
    .m2_fire        (m2_fire),
    .m2_drop        (m2_drop),
    .m2_event       (m2_event),
    .m2_write       (m2_write),
    .m2_window      (m2_window),
    .m2_reserve     (m2_reserve)
  );

  pds_slice_m2 #(
    .PSN_WINDOW (PSN_WINDOW)
  ) u_m2 (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .m2_valid       (m2_valid),
    .m2_kind        (m2_kind),
    .m2_conn        (m2_conn),
    .m2_ctx         (m2_ctx),
    .m2_bitmap      (m2_bitmap),
    .m2_tracker     (m2_tracker),
    .m2_offset      (m2_offset),
    .m2_done        (m2_done),
    .m2_movable     (m2_movable),
    .m2_refused     (m2_refused),
    .m2_ack         (m2_ack),
    .m2_closed      (m2_closed),
    .m2_nack        (m2_nack),
    .m2_nack_offset (m2_nack_offset),
    .m2_psn         (m2_psn),
    .m2_entropy     (m2_entropy),
    .m2_fire        (m2_fire),
    .m2_drop        (m2_drop),
    .m2_event       (m2_event),
    .m2_write       (m2_write),
    .m2_reserve     (m2_reserve),
    .deadline_now   (deadline_now),
    .wb_valid       (wb_valid),
    .wb_conn        (wb_conn),
    .wb_ctx         (wb_ctx),
    .wb_bitmap      (wb_bitmap),
    .wb_tracker     (wb_tracker),
    .wb_write       (wb_write),
    .wb_cpl_push    (wb_cpl_push),
    .wb_cpl         (wb_cpl),
    .wb_rtx_push    (wb_rtx_push),
    .wb_rtx         (wb_rtx),
    .wb_rpt_push    (wb_rpt_push),
    .wb_rpt         (wb_rpt),
    .wb_drop        (wb_drop),
    .wb_event       (wb_event),
    .wb_reserve     (wb_reserve)
  );

  // output queues

  pds_slice_cplq u_cplq (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (wb_valid && wb_cpl_push),
    .push_data (wb_cpl),
    .used      (cpl_used),
    .cpl_valid (cpl_valid),
    .cpl_ready (cpl_ready),
    .cpl_data  (cpl_data)
  );

  pds_slice_rtxq #(
    .PSN_WINDOW (PSN_WINDOW)
  ) u_rtxq (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (wb_valid && wb_rtx_push),
    .push_data   (wb_rtx),
    .push_bitmap (wb_bitmap),
    .push_count  (wb_ctx[CTX_COUNT_LO +: 9]),
    .used        (rtx_used),
    .scan_busy   (scan_busy),
    .rtx_valid   (rtx_req_valid),
    .rtx_ready   (rtx_req_ready),
    .rtx_data    (rtx_req_data)
  );

  pds_slice_outq #(
    .WIDTH (SLICE_RPT_W),
    .DEPTH (RPT_ENTRIES)
  ) u_rptq (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (wb_valid && wb_rpt_push),
    .push_data (wb_rpt),
    .used      (rpt_used),
    .out_valid (rpt_valid),
    .out_ready (rpt_ready),
    .out_data  (rpt_data)
  );

  // registers and counters

  pds_slice_regs u_regs (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rdata      (cfg_rdata),
    .sweep_interval (sweep_interval),
    .rto            (rto),
    .served         (wb_valid && wb_event),
    .drop           (wb_valid ? wb_drop : DROP_NONE),
    .cpl_sent       (cpl_valid && cpl_ready),
    .rtx_sent       (rtx_req_valid && rtx_req_ready && rtx_req_data[RTX_KIND_LO - 2 +: 2] != RTX_KIND_WINDOW)
  );

endmodule
