// Timer sweep: one check every SWEEP_INTERVAL cycles, one tick per pass over 256 connections
module pds_slice_timer
  import pds_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [15:0]             interval,
  input  logic [11:0]             rto,
  input  logic                    take,
  output logic                    pending,
  output logic [7:0]              conn,
  output logic [TICK_W-1:0] tick,
  output logic [TICK_W-1:0] deadline_now
);

  logic [15:0] wait_count;
  logic        due;
  logic        wrapped;

  // The count holds at its end while a check is still waiting, so the pace
  // recovers after a busy stretch instead of losing the period.
  assign due = interval != 16'd0 && wait_count >= interval - 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      pending <= 1'b0;
      conn <= '0;
      wrapped <= 1'b0;
      tick <= '0;
    end else begin
      if (interval == 16'd0) begin
        wait_count <= '0;
      end else if (!due) begin
        wait_count <= wait_count + 16'd1;
      end else if (!pending || take) begin
        wait_count <= '0;
      end
      if (due && (!pending || take)) begin
        pending <= 1'b1;
      end else if (take) begin
        pending <= 1'b0;
      end
      // The tick steps a cycle after the last connection's check is taken,
      // so that check still sees the pass it belongs to in M1.
      if (take) begin
        conn <= conn + 8'd1;
      end
      wrapped <= take && conn == 8'hFF;
      if (wrapped) begin
        tick <= tick + 1'b1;
      end
    end
  end

  assign deadline_now = tick + TICK_W'(rto);

endmodule
