// Failure-table bank: one 256x64 macro read, updated and written back by a four-stage pipeline.
//
// An op is issued in a read slot (every other cycle) and passes ISSUE, M1, M2 and WB, so its write
// lands in the cycle between two read slots. The next op in this bank reads one cycle before that
// write, and M1 takes the word from the WB register instead of the macro when the words match.
// Aging ops win the slot over reports, and the clean-value generator only gets slots nobody else wants.
module pds_pathmon_bank (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         slot,
  input  logic         clear,
  input  logic [7:0]   clear_addr,
  input  logic [7:0]   blacklist_threshold,
  input  logic [5:0]   blacklist_age,

  // NACK reports, key = {field, word}
  input  logic         report_push,
  input  logic [9:0]   report_key,
  output logic         report_room,

  // aging and generator requests, valid in a slot
  input  logic         aging_req,
  input  logic [7:0]   aging_word,
  input  logic         gen_req,
  input  logic [7:0]   gen_word,

  // generator read result in M2
  output logic         gen_valid,
  output logic [7:0]   gen_word_m2,
  output logic [3:0]   gen_clean,

  // write-back results
  output logic         blacklist_valid,
  output logic [9:0]   blacklist_key,
  output logic [2:0]   release_count,

  // macro port
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [63:0]  ram_wdata,
  input  logic [63:0]  ram_rdata
);

  // report queue
  logic [1:0]  queue_count;
  logic [9:0]  queue_head;
  logic [9:0]  queue_tail;

  // issue
  logic        issue_report;
  logic        issue_gen;
  logic        issue_any;
  logic [7:0]  issue_word;

  // M1
  logic        m1_report;
  logic        m1_aging;
  logic        m1_gen;
  logic [7:0]  m1_word;
  logic [1:0]  m1_field;
  logic        m1_forward;

  // M2
  logic        m2_report;
  logic        m2_aging;
  logic        m2_gen;
  logic        m2_write;
  logic [7:0]  m2_word;
  logic [1:0]  m2_field;
  logic [63:0] m2_data;

  // WB
  logic        wb_write;
  logic [7:0]  wb_word;
  logic [1:0]  wb_field;
  logic [63:0] wb_data;
  logic        wb_blacklist;
  logic [2:0]  wb_release;

  // M2 results
  logic [63:0] aged_data;
  logic [2:0]  aged_release;
  logic [63:0] report_data;
  logic        report_blacklist;
  logic [6:0]  field_count;
  logic        field_blacklisted;
  logic [5:0]  field_age;
  logic [6:0]  age_step;
  logic [7:0]  selected_count;
  logic        selected_blacklisted;
  logic [5:0]  selected_age;
  logic [7:0]  count_step;
  logic        reached;

  // report queue
  assign report_room = queue_count != 2'd2;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, report_push} - {1'b0, issue_report};
    end
  end

  always_ff @(posedge core_clk) begin
    if (issue_report) begin
      queue_head <= (queue_count == 2'd2) ? queue_tail : report_key;
    end else if (report_push && queue_count == 2'd0) begin
      queue_head <= report_key;
    end
    if (report_push && queue_count == 2'd1 && !issue_report) begin
      queue_tail <= report_key;
    end
  end

  // slot arbitration
  assign issue_report = slot && !aging_req && queue_count != 2'd0;
  assign issue_gen = gen_req && !aging_req && queue_count == 2'd0;
  assign issue_any = aging_req || issue_report || issue_gen;

  always_comb begin
    if (aging_req) begin
      issue_word = aging_word;
    end else if (issue_report) begin
      issue_word = queue_head[7:0];
    end else begin
      issue_word = gen_word;
    end
  end

  // ISSUE to M1
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      m1_report <= 1'b0;
      m1_aging <= 1'b0;
      m1_gen <= 1'b0;
    end else begin
      m1_report <= issue_report;
      m1_aging <= aging_req;
      m1_gen <= issue_gen;
    end
  end

  // The op now in M2 writes one cycle after this op reads, so its result is forwarded.
  always_ff @(posedge core_clk) begin
    m1_word <= issue_word;
    m1_field <= queue_head[9:8];
    m1_forward <= m2_write && m2_word == issue_word;
  end

  // M1 to M2
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      m2_report <= 1'b0;
      m2_aging <= 1'b0;
      m2_gen <= 1'b0;
    end else begin
      m2_report <= m1_report;
      m2_aging <= m1_aging;
      m2_gen <= m1_gen;
    end
  end

  always_ff @(posedge core_clk) begin
    m2_word <= m1_word;
    m2_field <= m1_field;
    m2_data <= m1_forward ? wb_data : ram_rdata;
  end

  assign m2_write = m2_report || m2_aging;

  // aging step on all four fields
  always_comb begin
    aged_data = '0;
    aged_release = 3'd0;
    for (int f = 0; f < 4; f++) begin
      field_count = m2_data[16*f+1 +: 7];
      field_blacklisted = m2_data[16*f+8];
      field_age = m2_data[16*f+10 +: 6];
      age_step = {1'b0, field_age} + 7'd1;
      if (field_blacklisted && age_step >= {1'b0, blacklist_age}) begin
        aged_release = aged_release + 3'd1;
      end else if (field_blacklisted) begin
        aged_data[16*f +: 16] = {age_step[5:0], 2'b01, 1'b0, field_count};
      end else begin
        aged_data[16*f +: 16] = {8'd0, 1'b0, field_count};
      end
    end
  end

  // Age stays 0 while a value is clean, so a newly blacklisted value keeps its age field as read.
  // Each field position is compared as a constant. Yosys turns a part-select
  // written at a variable offset into a shift by a negative amount, and its
  // Verilog output of that shift reads as zero in Verilator.
  always_comb begin
    selected_count = '0;
    selected_blacklisted = 1'b0;
    selected_age = '0;
    for (int f = 0; f < 4; f++) begin
      if (m2_field == 2'(f)) begin
        selected_count = m2_data[16*f +: 8];
        selected_blacklisted = m2_data[16*f+8];
        selected_age = m2_data[16*f+10 +: 6];
      end
    end
    count_step = (selected_count == 8'hFF) ? 8'hFF : selected_count + 8'd1;
    reached = count_step >= blacklist_threshold;
    report_blacklist = reached && !selected_blacklisted;
    report_data = m2_data;
    for (int f = 0; f < 4; f++) begin
      if (m2_field == 2'(f)) begin
        report_data[16*f +: 16] = {selected_age, 1'b0, selected_blacklisted || reached, count_step};
      end
    end
  end

  // M2 to WB
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      wb_write <= 1'b0;
      wb_blacklist <= 1'b0;
      wb_release <= 3'd0;
    end else begin
      wb_write <= m2_write;
      wb_blacklist <= m2_report && report_blacklist;
      wb_release <= m2_aging ? aged_release : 3'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    wb_word <= m2_word;
    wb_field <= m2_field;
    wb_data <= m2_aging ? aged_data : report_data;
  end

  // outputs
  assign gen_valid = m2_gen;
  assign gen_word_m2 = m2_word;

  always_comb begin
    for (int f = 0; f < 4; f++) begin
      gen_clean[f] = !m2_data[16*f+8];
    end
  end

  assign blacklist_valid = wb_blacklist;
  assign blacklist_key = {wb_field, wb_word};
  assign release_count = wb_release;

  // macro port
  assign ram_ce = clear || issue_any || wb_write;
  assign ram_we = clear || wb_write;
  assign ram_addr = clear ? clear_addr : (wb_write ? wb_word : issue_word);
  assign ram_wdata = clear ? 64'd0 : wb_data;

  // Reads only go out in slots and writes only in the cycle after, so the two never meet.
  always_ff @(posedge core_clk) begin
    if (rst_n) begin
      assert (!(issue_any && wb_write));
    end
  end

endmodule
