// Completion queue: one entry per op holds a run of up to 8 completions, sent one a cycle
module pds_slice_cplq
  import pds_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    push,
  input  logic [CPLR_W-1:0]       push_data,
  output logic [2:0]              used,
  output logic                    cpl_valid,
  input  logic                    cpl_ready,
  output logic [SLICE_CPL_W-1:0]  cpl_data
);

  logic [CPLR_W-1:0] head;
  logic              head_valid;
  logic              load;
  logic              pop;
  logic [2:0]        index;

  assign head_valid = used != 3'd0;
  assign load = head_valid && (!cpl_valid || cpl_ready);
  assign pop = load && index == head[CPLR_LAST_LO +: 3];

  pds_slice_fifo #(
    .WIDTH (CPLR_W),
    .DEPTH (CPL_RUNS)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_data),
    .pop       (pop),
    .head      (head),
    .used      (used)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid <= 1'b0;
      index <= '0;
    end else begin
      if (load) begin
        cpl_valid <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
      if (pop) begin
        index <= '0;
      end else if (load) begin
        index <= index + 3'd1;
      end
    end
  end

  // one completion of the run
  logic [33:0] completion;

  always_comb begin
    completion = head[33:0];
    completion[CPL_SEQ_LO - 2 +: 12] = head[CPL_SEQ_LO - 2 +: 12] + 12'(index);
    if (head[CPLR_REFUSED_LO + 32'(index)]) begin
      completion[CPL_STATUS_LO - 2 +: 2] = CPL_REFUSED;
    end
  end

  logic       out_clk;
  logic [33:0] out_data;

  pds_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= completion;
  end

  assign cpl_data = {28'd0, out_data};

endmodule
