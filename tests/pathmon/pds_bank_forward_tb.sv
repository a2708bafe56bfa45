// Generator reads of a failure-table bank around a report to the same word
module pds_bank_forward_tb;

  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        slot = 1'b0;
  logic        report_push = 1'b0;
  logic [9:0]  report_key = '0;
  logic        report_room;
  logic        gen_req = 1'b0;
  logic [7:0]  gen_word = '0;
  logic        gen_valid;
  logic [7:0]  gen_word_m2;
  logic [3:0]  gen_clean;
  logic        blacklist_valid;
  logic [9:0]  blacklist_key;
  logic [2:0]  release_count;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  int cycle = 0;
  int errors = 0;
  int checked = 0;

  pds_pathmon_bank u_bank (
    .core_clk            (core_clk),
    .rst_n               (rst_n),
    .slot                (slot),
    .clear               (!rst_n),
    .clear_addr          (8'(cycle)),
    .blacklist_threshold (8'd1),
    .blacklist_age       (6'd16),
    .report_push         (report_push),
    .report_key          (report_key),
    .report_room         (report_room),
    .aging_req           (1'b0),
    .aging_word          (8'd0),
    .gen_req             (gen_req),
    .gen_word            (gen_word),
    .gen_valid           (gen_valid),
    .gen_word_m2         (gen_word_m2),
    .gen_clean           (gen_clean),
    .blacklist_valid     (blacklist_valid),
    .blacklist_key       (blacklist_key),
    .release_count       (release_count),
    .ram_ce              (ram_ce),
    .ram_we              (ram_we),
    .ram_addr            (ram_addr),
    .ram_wdata           (ram_wdata),
    .ram_rdata           (ram_rdata)
  );

  pds_sram_256x64 u_ram (
    .clk   (core_clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  always #1 core_clk = !core_clk;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // events of the word under trial, as the bank saw them
  logic [7:0] word;
  logic [1:0] field;
  int         report_issue;
  int         gen_issue;
  int         drop_cycle;
  int         gen_cycle;
  logic [3:0] seen;

  always @(posedge core_clk) begin
    if (u_bank.issue_report && u_bank.issue_word == word) begin
      report_issue <= cycle;
    end
    if (u_bank.issue_gen && u_bank.issue_word == word) begin
      gen_issue <= cycle;
    end
    if (blacklist_valid && blacklist_key == {field, word}) begin
      drop_cycle <= cycle;
    end
    if (gen_valid && gen_word_m2 == word) begin
      gen_cycle <= cycle;
      seen <= gen_clean;
    end
  end

  // One trial per offset of the generator's read from the report's read, in
  // slots. Slots are every other cycle, and a report pushed in a free cycle is
  // read in the next slot.
  task automatic trial(int offset);
    int report_at;
    int gen_at;

    word = 8'(16 + 8 * (offset + 4));
    field = 2'(offset + 4);
    report_issue = -1;
    gen_issue = -1;
    drop_cycle = -1;
    gen_cycle = -1;
    report_at = offset < 0 ? 1 : 0;
    gen_at = offset < 0 ? 0 : 1 + 2 * offset;

    for (int step = 0; step < 16; step++) begin
      @(negedge core_clk);
      slot = step % 2 == (offset < 0 ? 0 : 1);
      report_push = step == report_at;
      report_key = {field, word};
      gen_req = step == gen_at;
      gen_word = word;
    end
    report_push = 1'b0;
    gen_req = 1'b0;
    @(negedge core_clk);

    checked++;
    if (report_issue < 0 || gen_issue < 0 || drop_cycle < 0 || gen_cycle < 0) begin
      $display("offset %0d: report read %0d, generator read %0d, drop %0d, generator result %0d", offset,
               report_issue, gen_issue, drop_cycle, gen_cycle);
      errors++;
    end else if (gen_issue - report_issue != 2 * offset) begin
      $display("offset %0d: the generator read %0d cycles after the report", offset, gen_issue - report_issue);
      errors++;
    end else if (gen_issue > report_issue && seen[field]) begin
      $display("offset %0d: the generator read word %0d %0d cycles after the report's read and found value %0d clean",
               offset, word, gen_issue - report_issue, field);
      errors++;
    end else if (gen_issue < report_issue && gen_cycle >= drop_cycle) begin
      $display("offset %0d: the generator's values reached the queue at %0d, after the drop at %0d", offset,
               gen_cycle, drop_cycle);
      errors++;
    end
  endtask

  initial begin
    repeat (260) @(posedge core_clk);
    rst_n = 1'b1;
    for (int offset = -1; offset <= 2; offset++) begin
      if (offset != 0) begin
        trial(offset);
      end
    end
    if (errors == 0) begin
      $display("BANK FORWARD PASS: %0d trials", checked);
    end else begin
      $display("BANK FORWARD FAIL: %0d of %0d trials", errors, checked);
    end
    $finish;
  end

endmodule
