// Unreachable notices: a pending bit and open count per connection, lowest pending first
module pds_slice_pending (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       notice_valid,
  input  logic [7:0] notice_conn,
  input  logic [1:0] notice_epoch,
  input  logic       take,
  output logic       walk_valid,
  output logic [7:0] walk_conn,
  output logic [1:0] walk_epoch
);

  // port register
  logic       notice_seen;
  logic [7:0] notice_at;
  logic [1:0] notice_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_seen <= 1'b0;
    end else begin
      notice_seen <= notice_valid;
    end
    notice_at <= notice_conn;
    notice_count <= notice_epoch;
  end

  // one-hot decodes of the notice and of the connection being walked, each
  // built from two 16-way decodes
  logic [15:0]  notice_high;
  logic [15:0]  notice_low;
  logic [15:0]  walk_high;
  logic [15:0]  walk_low;
  logic [255:0] notice_hit;
  logic [255:0] walk_hit;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      notice_high[i] = notice_seen && notice_at[7:4] == 4'(i);
      notice_low[i] = notice_at[3:0] == 4'(i);
      walk_high[i] = take && walk_conn[7:4] == 4'(i);
      walk_low[i] = walk_conn[3:0] == 4'(i);
    end
    for (int i = 0; i < 256; i++) begin
      notice_hit[i] = notice_high[i/16] && notice_low[i%16];
      walk_hit[i] = walk_high[i/16] && walk_low[i%16];
    end
  end

  // A later notice replaces the open count of an earlier one still pending.
  // Notices for one connection come in the order of its reports, so the
  // latest count is the one that can still match.
  logic [255:0]   pending;
  logic [1:0]     pending_epoch [256];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= notice_hit | (pending & ~walk_hit);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (notice_hit[i]) begin
        pending_epoch[i] <= notice_count;
      end
    end
  end

  // lowest pending connection, registered; the arbiter grants at most every
  // other cycle, so a taken bit is gone from it before the next grant
  logic [8:0] lowest;

  pds_slice_ffz #(
    .WIDTH (256)
  ) u_lowest (
    .bits     (~pending),
    .position (lowest)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= !lowest[8];
    end
    walk_conn <= lowest[7:0];
  end

  assign walk_epoch = pending_epoch[walk_conn];

endmodule
