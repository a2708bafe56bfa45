// Slot and queue counters for the workload's measured window, bound into the design by throughput_seeds.py --probe

// per slice: what each slot was used for, and why no event was granted
module pds_throughput_slice_probe (
  input logic       clk,
  input logic       slot,
  input logic       grant,
  input logic       event_grant,
  input logic       event_want,
  input logic [2:0] tx_used,
  input logic [2:0] ack_used,
  input logic       hub_tx_valid,
  input logic       hub_ack_valid
);
  int  slots;
  int  events;
  int  displaced;
  int  free_maintenance;
  int  idle;
  int  starved;
  int  arriving;
  int  blocked;
  int  tx_dry;
  int  ack_dry;
  bit  was_measuring;

  always @(posedge clk) begin
    if ($root.pds_tb.measuring) begin
      was_measuring = 1;
      tx_dry += int'(!hub_tx_valid && tx_used == 0);
      ack_dry += int'(!hub_ack_valid && ack_used == 0);
      if (slot) begin
        slots++;
        if (event_grant) begin
          events++;
        end else if (grant && event_want) begin
          displaced++;
        end else begin
          free_maintenance += int'(grant);
          idle += int'(!grant);

          // no event granted: nothing anywhere, one on its way, or held back by output room
          if (tx_used != 0 || ack_used != 0) begin
            blocked++;
          end else if (hub_tx_valid || hub_ack_valid) begin
            arriving++;
          end else begin
            starved++;
          end
        end
      end
    end else if (was_measuring) begin
      was_measuring = 0;
      $display("PROBE %m slots %0d events %0d maintenance %0d %0d idle %0d lost_starved %0d lost_arriving %0d lost_blocked %0d dry_cycles %0d %0d",
               slots, events, displaced, free_maintenance, idle, starved, arriving, blocked, tx_dry, ack_dry);
    end
  end
endmodule

// per event port: while a slice's hub queue and ingress FIFO are both empty,
// what the port's head register is doing
module pds_throughput_port_probe (
  input logic            clk,
  input logic            pin_valid,
  input logic            head_valid,
  input logic            head_ready,
  input logic [3:0]      hub_valid,
  input logic [3:0][2:0] used
);
  int  waiting[4];
  int  serving[4];
  int  source_idle[4];
  int  port_busy[4];
  bit  was_measuring;
  string name = $sformatf("%m");

  always @(posedge clk) begin
    if ($root.pds_tb.measuring) begin
      was_measuring = 1;
      for (int s = 0; s < 4; s++) begin
        if (!hub_valid[s] && used[s] == 0) begin
          if (head_valid && !head_ready) begin
            waiting[s]++;
          end else if (head_valid) begin
            serving[s]++;
          end else if (!pin_valid) begin
            source_idle[s]++;
          end else begin
            port_busy[s]++;
          end
        end
      end
    end else if (was_measuring) begin
      was_measuring = 0;
      for (int s = 0; s < 4; s++) begin
        $display("PROBE %s slice %0d dry_cycles head_waiting %0d head_serving_other %0d source_idle %0d port_register_busy %0d",
                 name, s, waiting[s], serving[s], source_idle[s], port_busy[s]);
      end
    end
  end
endmodule

bind pds_slice pds_throughput_slice_probe u_throughput_probe (
  .clk           (core_clk),
  .slot          (slot),
  .grant         (grant),
  .event_grant   (tx_pop || ack_pop),
  .event_want    (u_arb.event_want),
  .tx_used       (tx_used),
  .ack_used      (ack_used),
  .hub_tx_valid  (tx_evt_valid),
  .hub_ack_valid (ack_evt_valid)
);

bind pds_top pds_throughput_port_probe u_tx_probe (
  .clk        (core_clk),
  .pin_valid  (tx_evt_valid),
  .head_valid (tx_head_valid),
  .head_ready (tx_head_ready),
  .hub_valid  (slice_tx_valid),
  .used       ({u_slice3.tx_used, u_slice2.tx_used, u_slice1.tx_used, u_slice0.tx_used})
);

bind pds_top pds_throughput_port_probe u_ack_probe (
  .clk        (core_clk),
  .pin_valid  (ack_evt_valid),
  .head_valid (ack_head_valid),
  .head_ready (ack_head_ready),
  .hub_valid  (slice_ack_valid),
  .used       ({u_slice3.ack_used, u_slice2.ack_used, u_slice1.ack_used, u_slice0.ack_used})
);
