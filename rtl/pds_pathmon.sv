// Path monitor: failure counts and blacklist for 4,096 entropy values, clean-value supply, unreachable notices.
//
// Value e is kept in bank e[1:0], word e[9:2], field e[11:10] of four 256x64 failure tables, each with its
// own read-modify-write pipeline that takes NACK reports, aging steps and generator reads in alternate
// cycles. Reports pass a two-entry intake queue, where notices are decided at once, so report intake never
// waits on the notice or entropy outputs. The generator packs the clean values of each word it reads into a
// 16-entry queue for ent_*, and a blacklist removes the value from that queue.
module pds_pathmon (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // path reports from the slices
  input  logic         rpt_valid,
  output logic         rpt_ready,
  input  logic [34:0]  rpt_data,

  // unreachable notices
  output logic         unreach_valid,
  output logic [9:0]   unreach_conn,
  output logic [1:0]   unreach_epoch,

  // clean entropy values
  output logic         ent_valid,
  input  logic         ent_ready,
  output logic [15:0]  ent_data,

  // configuration bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  import pds_pkg::*;

  // settings and status
  logic [7:0]          blacklist_threshold;
  logic [12:0]         min_clean;
  logic [3:0]          retry_limit;
  logic [15:0]         aging_interval;
  logic [5:0]          blacklist_age;
  logic [12:0]         clean_count;

  // clear sweep and read slots
  logic                clear_active;
  logic [7:0]          clear_addr;
  logic                phase;
  logic                slot;

  // report intake
  logic                report_taken;
  logic                report_counted;
  logic [1:0]          intake_count;
  logic [1:0]          intake_count_next;
  logic [30:0]         intake_head;
  logic [30:0]         intake_tail;
  logic [30:0]         intake_in;
  logic [9:0]          head_conn;
  logic [2:0]          head_kind;
  logic [11:0]         head_entropy;
  logic [3:0]          head_retry;
  logic [1:0]          head_epoch;
  logic                head_nack;
  logic                head_timeout;
  logic                intake_pop;
  logic                notice;

  // aging sweep
  logic [15:0]         aging_timer;
  logic                aging_pending;
  logic [9:0]          aging_ptr;

  // clean-value generator
  logic                gen_room;
  logic                gen_go;
  logic [9:0]          gen_ptr;
  logic [3:0]          gen_clean_sel;
  logic [7:0]          gen_word_sel;
  logic [1:0]          gen_bank_sel;
  logic [2:0]          push_count;
  logic [3:0][11:0]    push_value;

  // banks
  logic [3:0]          report_push;
  logic [3:0]          report_room;
  logic [3:0]          aging_req;
  logic [3:0]          gen_req;
  logic [3:0]          gen_valid;
  logic [3:0][7:0]     gen_word_m2;
  logic [3:0][3:0]     gen_clean;
  logic [3:0]          blacklist_valid;
  logic [3:0][9:0]     blacklist_key;
  logic [3:0][2:0]     release_count;
  logic [3:0]          ram_ce;
  logic [3:0]          ram_we;
  logic [3:0][7:0]     ram_addr;
  logic [3:0][63:0]    ram_wdata;
  logic [3:0][63:0]    ram_rdata;
  logic [2:0]          blacklisted_now;
  logic [4:0]          released_now;

  logic                unused_inputs;

  // scan is stitched after placement
  assign scan_out = 4'd0;
  assign unused_inputs = ^{scan_en, test_mode, scan_in, cfg_wdata[31:16], rpt_data[RPT_ENT_LO+15:RPT_ENT_LO+12]};

  // clear sweep
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_addr <= 8'd0;
    end else if (clear_active) begin
      clear_addr <= clear_addr + 8'd1;
      if (clear_addr == 8'hFF) begin
        clear_active <= 1'b0;
      end
    end
  end

  // Every bank reads in the same even cycles and writes back in the odd ones.
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear_active) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign slot = !clear_active && !phase;

  // report intake
  assign report_taken = rpt_valid && rpt_ready;
  assign intake_in = {rpt_data[RPT_EPOCH_LO +: 2],
                      rpt_data[RPT_RETRY_LO +: 4],
                      rpt_data[RPT_ENT_LO +: 12],
                      rpt_data[RPT_KIND_LO +: 3],
                      rpt_data[RPT_CONN_LO +: 10]};
  assign intake_count_next = intake_count + {1'b0, report_taken} - {1'b0, intake_pop};

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      intake_count <= 2'd0;
      rpt_ready <= 1'b0;
    end else begin
      intake_count <= intake_count_next;
      rpt_ready <= !clear_active && intake_count_next != 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (intake_pop) begin
      intake_head <= (intake_count == 2'd2) ? intake_tail : intake_in;
    end else if (report_taken && intake_count == 2'd0) begin
      intake_head <= intake_in;
    end
    if (report_taken && intake_count == 2'd1 && !intake_pop) begin
      intake_tail <= intake_in;
    end
  end

  assign head_conn = intake_head[9:0];
  assign head_kind = intake_head[12:10];
  assign head_entropy = intake_head[24:13];
  assign head_retry = intake_head[28:25];
  assign head_epoch = intake_head[30:29];
  assign head_nack = head_kind == RPT_KIND_NACK;
  assign head_timeout = head_kind == RPT_KIND_TIMEOUT;

  // A NACK leaves the intake only when its bank queue has room, and its notice is decided then.
  assign intake_pop = intake_count != 2'd0 && (!head_nack || report_room[head_entropy[1:0]]);
  assign notice = intake_pop && ((head_timeout && head_retry >= retry_limit) ||
                                 (head_nack && clean_count < min_clean));

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      report_push[b] = intake_pop && head_nack && head_entropy[1:0] == 2'(b);
    end
  end

  // unreachable notices
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      unreach_valid <= 1'b0;
      unreach_conn <= 10'd0;
      unreach_epoch <= 2'd0;
    end else begin
      unreach_valid <= notice;
      if (notice) begin
        unreach_conn <= head_conn;
        unreach_epoch <= head_epoch;
      end
    end
  end

  // aging sweep
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      aging_timer <= 16'd0;
      aging_pending <= 1'b0;
      aging_ptr <= 10'd0;
    end else begin
      if (slot && aging_pending) begin
        aging_pending <= 1'b0;
        aging_ptr <= aging_ptr + 10'd1;
      end
      if (clear_active || aging_interval == 16'd0) begin
        aging_timer <= 16'd0;
      end else if (aging_timer >= aging_interval - 16'd1) begin
        aging_timer <= 16'd0;
        aging_pending <= 1'b1;
      end else begin
        aging_timer <= aging_timer + 16'd1;
      end
    end
  end

  // The generator waits while an aging step holds its bank, because both pointers step through the
  // banks in turn and would otherwise stay in step at short intervals. A word whose bank is busy with
  // a report is skipped and read again on the next pass.
  assign gen_go = slot && gen_room && !(aging_pending && aging_ptr[1:0] == gen_ptr[1:0]);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      gen_ptr <= 10'd0;
    end else if (gen_go) begin
      gen_ptr <= gen_ptr + 10'd1;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      aging_req[b] = slot && aging_pending && aging_ptr[1:0] == 2'(b);
      gen_req[b] = gen_go && gen_ptr[1:0] == 2'(b);
    end
  end

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    pds_pathmon_bank u_bank (
      .core_clk            (core_clk),
      .rst_n               (rst_n),
      .slot                (slot),
      .clear               (clear_active),
      .clear_addr          (clear_addr),
      .blacklist_threshold (blacklist_threshold),
      .blacklist_age       (blacklist_age),
      .report_push         (report_push[b]),
      .report_key          (head_entropy[11:2]),
      .report_room         (report_room[b]),
      .aging_req           (aging_req[b]),
      .aging_word          (aging_ptr[9:2]),
      .gen_req             (gen_req[b]),
      .gen_word            (gen_ptr[9:2]),
      .gen_valid           (gen_valid[b]),
      .gen_word_m2         (gen_word_m2[b]),
      .gen_clean           (gen_clean[b]),
      .blacklist_valid     (blacklist_valid[b]),
      .blacklist_key       (blacklist_key[b]),
      .release_count       (release_count[b]),
      .ram_ce              (ram_ce[b]),
      .ram_we              (ram_we[b]),
      .ram_addr            (ram_addr[b]),
      .ram_wdata           (ram_wdata[b]),
      .ram_rdata           (ram_rdata[b])
    );
  end

  // failure tables
  pds_sram_256x64 u_fail_ram0 (
    .clk   (core_clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (ram_wdata[0]),
    .rdata (ram_rdata[0])
  );

  pds_sram_256x64 u_fail_ram1 (
    .clk   (core_clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (ram_wdata[1]),
    .rdata (ram_rdata[1])
  );

  pds_sram_256x64 u_fail_ram2 (
    .clk   (core_clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (ram_wdata[2]),
    .rdata (ram_rdata[2])
  );

  pds_sram_256x64 u_fail_ram3 (
    .clk   (core_clk),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_addr[3]),
    .wdata (ram_wdata[3]),
    .rdata (ram_rdata[3])
  );

  // Pack the clean values of the word in M2. Only one bank holds a generator read in any cycle.
  always_comb begin
    gen_clean_sel = 4'd0;
    gen_word_sel = 8'd0;
    gen_bank_sel = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (gen_valid[b]) begin
        gen_clean_sel = gen_clean_sel | gen_clean[b];
        gen_word_sel = gen_word_sel | gen_word_m2[b];
        gen_bank_sel = gen_bank_sel | 2'(b);
      end
    end
    push_count = 3'd0;
    push_value = '0;
    for (int f = 0; f < 4; f++) begin
      if (gen_clean_sel[f]) begin
        push_value[push_count[1:0]] = {2'(f), gen_word_sel, gen_bank_sel};
        push_count = push_count + 3'd1;
      end
    end
  end

  pds_pathmon_fifo u_fifo (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .push_count (push_count),
    .push_value (push_value),
    .room       (gen_room),
    .drop_valid (blacklist_valid),
    .drop_key   (blacklist_key),
    .ent_valid  (ent_valid),
    .ent_ready  (ent_ready),
    .ent_data   (ent_data)
  );

  // clean count
  always_comb begin
    blacklisted_now = 3'd0;
    released_now = 5'd0;
    for (int b = 0; b < 4; b++) begin
      blacklisted_now = blacklisted_now + {2'd0, blacklist_valid[b]};
      released_now = released_now + {2'd0, release_count[b]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      clean_count <= 13'd4096;
    end else begin
      clean_count <= clean_count + {8'd0, released_now} - {10'd0, blacklisted_now};
    end
  end

  // The report counter counts a registered copy of the transfer, so the
  // rpt_valid pin sees one gate and not a 16-bit incrementer.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      report_counted <= 1'b0;
    end else begin
      report_counted <= report_taken;
    end
  end

  // registers
  pds_pathmon_regs u_regs (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .cfg_valid           (cfg_valid),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata[15:0]),
    .cfg_rvalid          (cfg_rvalid),
    .cfg_rdata           (cfg_rdata),
    .clean_count         (clean_count),
    .report_taken        (report_counted),
    .notice_sent         (notice),
    .blacklist_threshold (blacklist_threshold),
    .min_clean           (min_clean),
    .retry_limit         (retry_limit),
    .aging_interval      (aging_interval),
    .blacklist_age       (blacklist_age)
  );

endmodule
