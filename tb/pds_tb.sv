// Pickerel-PDS top-level self-checking testbench
module pds_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pds_tb_model_pkg::*;
  import pds_tb_traffic_pkg::*;

  // clocks and resets
  real  core_period = 1.176;
  real  hclk_period = 2.5;
  logic core_clk    = 0;
  logic hclk        = 0;
  logic core_rst_n  = 0;
  logic hresetn     = 0;

  // event ports
  logic         tx_evt_valid = 0;
  logic         tx_evt_ready;
  logic [95:0]  tx_evt_data = 0;
  logic         ack_evt_valid = 0;
  logic         ack_evt_ready;
  logic [127:0] ack_evt_data = 0;

  // result ports
  logic         rtx_req_valid;
  logic         rtx_req_ready = 0;
  logic [63:0]  rtx_req_data;
  logic         ent_valid;
  logic         ent_ready = 0;
  logic [15:0]  ent_data;
  logic         cpl_valid;
  logic         cpl_ready = 0;
  logic [63:0]  cpl_data;

  // AHB-Lite
  logic         ahb_hsel = 0;
  logic [31:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic         ahb_hwrite = 0;
  logic [2:0]   ahb_hsize = 0;
  logic [2:0]   ahb_hburst = 0;
  logic [3:0]   ahb_hprot = 0;
  logic         ahb_hmastlock = 0;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata = 0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  // scan, off in functional use
  logic [23:0]  scan_out;

  pds_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tx_evt_valid  (tx_evt_valid),
    .tx_evt_ready  (tx_evt_ready),
    .tx_evt_data   (tx_evt_data),
    .ack_evt_valid (ack_evt_valid),
    .ack_evt_ready (ack_evt_ready),
    .ack_evt_data  (ack_evt_data),
    .rtx_req_valid (rtx_req_valid),
    .rtx_req_ready (rtx_req_ready),
    .rtx_req_data  (rtx_req_data),
    .ent_valid     (ent_valid),
    .ent_ready     (ent_ready),
    .ent_data      (ent_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (24'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // run control
  // ---------------------------------------------------------------------------

  string test_name   = "workload";
  int    seed        = 1;
  int    max_errors  = 1;
  int    max_cycles  = 60000;
  int    cycle       = 0;
  int    error_count = 0;
  string first_error = "";
  bit    finished    = 0;
  bit    model_on    = 1;

  pds_model   model;
  pds_traffic traffic;

  // statistics
  int tx_sent      = 0;
  int ack_sent     = 0;
  int cpl_taken    = 0;
  int rtx_taken    = 0;
  int ent_taken    = 0;
  int ahb_done     = 0;
  int nack_latency = -1;

  function void note(string text);
    $display("NOTE cycle %0d: %s", cycle, text);
  endfunction

  function void summary();
    $display("SUMMARY test %s seed %0d: %0d cycles, %0d transmit and %0d ACK/NACK events, %0d completions, %0d retransmit requests, %0d entropy values, %0d AHB accesses",
             test_name, seed, cycle, tx_sent, ack_sent, cpl_taken, rtx_taken, ent_taken, ahb_done);
    if (model_on) begin
      $display("SUMMARY checked %0d completions, %0d retransmit requests and window updates (%0d from %0d timer expiries), %0d entropy presentations, %0d walks",
               model.cpl_checked, model.rtx_checked, model.timer_checked, model.expiries, model.ent_checked, model.walks);
    end
    $display("FIGURE cycles %0d", cycle);
  endfunction

  function void bench_fail(string reason);
    if (finished) begin
      return;
    end
    finished = 1;
    summary();
    $display("BENCH FAIL %s", reason);
    $finish;
  endfunction

  function void fail(string text);
    if (finished) begin
      return;
    end
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (first_error == "") begin
      first_error = text;
    end
    if (error_count >= max_errors) begin
      bench_fail(first_error);
    end
  endfunction

  function void check(bit condition, string text);
    if (!condition) begin
      fail(text);
    end
  endfunction

  function void poll_model();
    while (model.errors.size() > 0) begin
      fail(model.errors.pop_front());
    end
  endfunction

  function void bench_pass();
    poll_model();
    if (error_count > 0) begin
      bench_fail(first_error);
    end
    if (finished) begin
      return;
    end
    finished = 1;
    summary();
    $display("BENCH PASS");
    $finish;
  endfunction

  // one line per group of checks
  function void group_done(string name);
    poll_model();
    $display("CHECK %s: %s", name, error_count == 0 ? "pass" : "FAIL");
  endfunction

  // ---------------------------------------------------------------------------
  // clocks
  // ---------------------------------------------------------------------------

  // hclk starts 0.37 ns in, so the two clocks never keep a fixed phase
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 1.176;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.37;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // watchdog
  initial begin
    void'($value$plusargs("max_cycles=%d", max_cycles));
    forever begin
      @(posedge core_clk);
      if (cycle >= max_cycles) begin
        fail($sformatf("watchdog: run still going after %0d cycles", max_cycles));
        bench_fail("watchdog");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // core-domain monitor: resets, transfers, protocol, sources and sinks
  // ---------------------------------------------------------------------------

  int reset_edges   = 0;
  int since_release = 0;
  bit swept         = 0;
  int tx_first_ready  = -1;
  int ack_first_ready = -1;
  int sweep_cycles  = 0;
  int core_resets   = 0;

  // A core_rst_n pulse between two rising edges still resets the partitions,
  // because the synchronizer asserts at once. Its fall is noted here and the
  // reset begins at the next rising edge, as if released just before it.
  bit core_fell = 0;

  always @(negedge core_rst_n) begin
    core_fell = 1;
  end

  // sources
  bit [95:0]  tx_queue[$];
  bit [127:0] ack_queue[$];
  int         polite_percent = 30;
  int         gap_percent    = 0;
  bit         tx_resting     = 0;
  bit         ack_resting    = 0;
  int         tx_taken_at    = -1;
  int         ack_taken_at   = -1;
  int         tx_stalled     = 0;
  int         ack_stalled    = 0;

  // sinks
  int cpl_ready_percent = 100;
  int rtx_ready_percent = 100;
  int ent_ready_percent = 100;

  // output holds
  bit        cpl_waiting = 0;
  bit [63:0] cpl_held    = 0;
  bit        rtx_waiting = 0;
  bit [63:0] rtx_held    = 0;
  bit        ent_waiting = 0;
  bit [15:0] ent_held    = 0;
  bit        ent_any     = 0;
  bit [15:0] ent_last    = 0;
  int        rtx_idle_at = 0;
  int        rtx_ready_cycles = 0;

  // NACK latency probe
  bit        probe_armed = 0;
  int        probe_start = -1;
  bit [63:0] probe_want  = 0;

  // throughput window
  bit measuring       = 0;
  int measure_cycles  = 0;
  int slice_events[4] = '{0, 0, 0, 0};

  // base from the latest window update, per connection
  bit [31:0] window_base[int];

  // transfer cycles of the long work request's packets
  int        long_conn = -1;
  int        long_times[$];

  // order in which the path monitor hands out values, learned over one pass
  bit [11:0] ent_order[$];
  bit        ent_order_done = 0;

  // values handed out while recording
  bit        ent_recording = 0;
  bit [11:0] ent_record[$];

  // directed vectors
  bit        vector_mode = 0;
  bit [63:0] vector_cpl[$];
  bit [63:0] vector_rtx[$];

  // slice of every result taken while the merge order is watched
  bit order_watch = 0;
  int cpl_order[$];
  int rtx_order[$];

  // every completion taken while logging
  bit        cpl_logging = 0;
  bit [63:0] cpl_log[$];

  function void begin_core_reset();
    core_resets++;
    model.reset(cycle);
    traffic.reset();
    tx_queue.delete();
    ack_queue.delete();
    swept           = 0;
    tx_first_ready  = -1;
    ack_first_ready = -1;
    cpl_waiting = 0;
    rtx_waiting = 0;
    ent_waiting = 0;
    ent_any     = 0;
    probe_start = -1;
    window_base.delete();
    ent_order.delete();
    ent_order_done = 0;
  endfunction

  // ready and valid fall at the first rising edge with core_rst_n low
  function void check_reset_outputs();
    if (reset_edges >= 2) begin
      check(!tx_evt_ready && !ack_evt_ready, "event port ready during core reset");
      check(!rtx_req_valid && !cpl_valid && !ent_valid, "output valid during core reset");
    end
    if (core_rst_n && !swept) begin
      if (tx_evt_ready && tx_first_ready < 0) begin
        tx_first_ready = cycle;
      end
      if (ack_evt_ready && ack_first_ready < 0) begin
        ack_first_ready = cycle;
      end
      if (tx_evt_ready || ack_evt_ready) begin
        check(since_release >= 256, $sformatf("event port ready %0d cycles after core reset release, before a clear sweep could end",
                                              since_release));
      end
      if (tx_first_ready >= 0 && ack_first_ready >= 0) begin
        swept        = 1;
        sweep_cycles = since_release;
      end
      check(!ent_valid, "ent_valid before the clear sweep ended");
      check(!rtx_req_valid && !cpl_valid, "output valid before the clear sweep ended");
      check(since_release < 1000, "event ports still not ready 1000 cycles after core reset release");
    end
  endfunction

  function void tx_transfer(bit [95:0] data);
    tx_sent++;
    if (model_on) begin
      model.tx_event(data, cycle);
    end
    traffic.tx_transferred(data, cycle);
    if (measuring) begin
      slice_events[data[9:8]]++;
    end
    if (data[9:0] == long_conn) begin
      long_times.push_back(cycle);
    end
    tx_taken_at = cycle;
  endfunction

  function void ack_transfer(bit [127:0] data);
    ack_sent++;
    if (model_on) begin
      model.ack_event(data, cycle);
    end
    traffic.ack_transferred(data, cycle);
    if (measuring) begin
      slice_events[data[9:8]]++;
    end
    if (probe_armed && data[11:10] != 0) begin
      probe_armed = 0;
      probe_start = cycle;
      probe_want  = rtx_word(data[9:0], data[43:12], 1);
    end
    ack_taken_at = cycle;
  endfunction

  function void cpl_transfer(bit [63:0] data);
    cpl_taken++;
    if (order_watch) begin
      cpl_order.push_back(data[9:8]);
    end
    if (cpl_logging) begin
      cpl_log.push_back(data);
    end
    if (vector_mode) begin
      if (vector_cpl.size() == 0) begin
        fail($sformatf("completion %h beyond those expected", data));
      end else begin
        check(data == vector_cpl[0], $sformatf("completion %h, expected %h", data, vector_cpl[0]));
        void'(vector_cpl.pop_front());
      end
    end
    if (model_on) begin
      model.cpl_seen(data, cycle);
    end
  endfunction

  function void rtx_transfer(bit [63:0] data);
    rtx_taken++;
    if (order_watch) begin
      rtx_order.push_back(data[9:8]);
    end
    if (data[43:42] == 2) begin
      window_base[int'(data[9:0])] = data[41:10];
    end
    if (vector_mode) begin
      if (vector_rtx.size() == 0) begin
        fail($sformatf("retransmit request %h beyond those expected", data));
      end else begin
        check(data == vector_rtx[0], $sformatf("retransmit request %h, expected %h", data, vector_rtx[0]));
        void'(vector_rtx.pop_front());
      end
    end
    if (model_on) begin
      model.rtx_seen(data, cycle, 200 + cycle - rtx_idle_at, rtx_ready_cycles);
    end
  endfunction

  function void watch_outputs();
    // completions
    if (cpl_valid) begin
      if (cpl_waiting) begin
        check(cpl_data == cpl_held, $sformatf("cpl_data changed from %h to %h before its transfer", cpl_held, cpl_data));
      end
      if (cpl_ready) begin
        cpl_transfer(cpl_data);
        cpl_waiting = 0;
      end else begin
        cpl_waiting = 1;
        cpl_held    = cpl_data;
      end
    end else begin
      check(!cpl_waiting, "cpl_valid fell before its transfer");
      cpl_waiting = 0;
    end

    // retransmit requests
    if (!rtx_req_valid) begin
      rtx_idle_at = cycle;
    end
    if (rtx_req_ready) begin
      rtx_ready_cycles++;
    end
    if (rtx_req_valid) begin
      if (rtx_waiting) begin
        check(rtx_req_data == rtx_held, $sformatf("rtx_req_data changed from %h to %h before its transfer", rtx_held,
                                                 rtx_req_data));
      end
      if (probe_start >= 0 && rtx_req_data == probe_want) begin
        nack_latency = nack_latency > cycle - probe_start ? nack_latency : cycle - probe_start;
        check(cycle - probe_start <= 9, $sformatf("NACK-to-retransmit latency %0d cycles, above 9", cycle - probe_start));
        probe_start = -1;
      end
      if (rtx_req_ready) begin
        rtx_transfer(rtx_req_data);
        rtx_waiting = 0;
      end else begin
        rtx_waiting = 1;
        rtx_held    = rtx_req_data;
      end
    end else begin
      check(!rtx_waiting, "rtx_req_valid fell before its transfer");
      rtx_waiting = 0;
    end

    // entropy values
    if (ent_valid) begin
      if (ent_waiting) begin
        check(ent_data == ent_held, $sformatf("ent_data changed from %h to %h before its transfer", ent_held, ent_data));
      end else if (model_on) begin
        model.ent_presented(ent_data, cycle);
      end
      if (ent_ready) begin
        if (ent_any) begin
          check(ent_data[15:12] == 4'(ent_last[15:12] + 1),
                $sformatf("ent_data %h after %h: the upper digit must count the values handed out", ent_data, ent_last));
        end else begin
          check(ent_data[15:12] == 0, $sformatf("ent_data %h is the first value after a core reset: the upper digit must be 0",
                                                ent_data));
        end
        ent_any   = 1;
        ent_last  = ent_data;
        if (!ent_order_done) begin
          if (ent_order.size() > 0 && ent_order[0] == ent_data[11:0]) begin
            ent_order_done = 1;
          end else begin
            ent_order.push_back(ent_data[11:0]);
          end
        end
        if (ent_recording) begin
          ent_record.push_back(ent_data[11:0]);
        end
        ent_taken++;
        traffic.ent_taken(ent_data);
        ent_waiting = 0;
      end else begin
        ent_waiting = 1;
        ent_held    = ent_data;
      end
    end else begin
      check(!ent_waiting, "ent_valid fell before its transfer");
      ent_waiting = 0;
    end
  endfunction

  function bit present(int percent_polite, logic ready);
    return ready || ($urandom % 100) >= percent_polite;
  endfunction

  // After some transfers the source rests until it sees ready, so that its
  // next event can reach the port registers one cycle late against the
  // slices' two-cycle rhythm and wait an even number of cycles in the skid.
  function bit gap(bit done);
    if (!done || gap_percent == 0) begin
      return 0;
    end
    return ($urandom % 100) < gap_percent;
  endfunction

  function void drive_sources(bit tx_done, bit ack_done);
    bit [95:0]  tx_next;
    bit [127:0] ack_next;

    if (tx_evt_valid && !tx_done) begin
      tx_stalled++;
    end else if (gap(tx_done) || (tx_resting && !tx_evt_ready)) begin
      if (tx_resting && tx_queue.size() > 0) begin
        tx_stalled++;
      end
      tx_resting   = 1;
      tx_evt_valid <= 0;
    end else if (present(polite_percent, tx_evt_ready) && core_rst_n) begin
      tx_resting = 0;
      if (tx_queue.size() > 0) begin
        tx_evt_data  <= tx_queue.pop_front();
        tx_evt_valid <= 1;
      end else if (swept && traffic.next_tx(cycle, tx_next)) begin
        tx_evt_data  <= tx_next;
        tx_evt_valid <= 1;
      end else begin
        tx_evt_valid <= 0;
      end
    end else begin
      tx_evt_valid <= 0;
    end

    if (ack_evt_valid && !ack_done) begin
      ack_stalled++;
    end else if (gap(ack_done) || (ack_resting && !ack_evt_ready)) begin
      if (ack_resting && ack_queue.size() > 0) begin
        ack_stalled++;
      end
      ack_resting   = 1;
      ack_evt_valid <= 0;
    end else if (present(polite_percent, ack_evt_ready) && core_rst_n) begin
      ack_resting = 0;
      if (ack_queue.size() > 0) begin
        ack_evt_data  <= ack_queue.pop_front();
        ack_evt_valid <= 1;
      end else if (swept && traffic.next_ack(cycle, ack_next)) begin
        ack_evt_data  <= ack_next;
        ack_evt_valid <= 1;
      end else begin
        ack_evt_valid <= 0;
      end
    end else begin
      ack_evt_valid <= 0;
    end
  endfunction

  always @(posedge core_clk) begin
    bit tx_done;
    bit ack_done;

    cycle = cycle + 1;
    if ((!core_rst_n || core_fell) && reset_edges == 0) begin
      begin_core_reset();
      since_release = 0;
    end
    core_fell = 0;
    if (!core_rst_n) begin
      reset_edges++;
      since_release = 0;
    end else begin
      reset_edges = 0;
      since_release++;
    end
    check_reset_outputs();

    tx_done  = 0;
    ack_done = 0;
    if (core_rst_n && core_resets > 0) begin
      if (tx_evt_valid && tx_evt_ready) begin
        tx_transfer(tx_evt_data);
        tx_done = 1;
      end
      if (ack_evt_valid && ack_evt_ready) begin
        ack_transfer(ack_evt_data);
        ack_done = 1;
      end
      if (reset_edges == 0 && since_release > 1) begin
        watch_outputs();
      end
      if (measuring) begin
        measure_cycles++;
      end
    end

    // A core reset takes the event sources down with it
    if (!core_rst_n) begin
      tx_evt_valid  <= 0;
      ack_evt_valid <= 0;
    end else begin
      drive_sources(tx_done, ack_done);
    end

    cpl_ready     <= ($urandom % 100) < cpl_ready_percent;
    rtx_req_ready <= ($urandom % 100) < rtx_ready_percent;
    ent_ready     <= ($urandom % 100) < ent_ready_percent;

    if (model_on) begin
      poll_model();
    end
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite manager
  // ---------------------------------------------------------------------------

  typedef struct {
    bit        write;
    bit [31:0] address;
    bit [31:0] wdata;
    bit [2:0]  size;
    bit        sel;
    int        id;
  } ahb_req_t;

  typedef struct {
    bit        done;
    bit        error;
    bit        abandoned;
    bit        in_reset;
    bit [31:0] rdata;
    int        waits;
  } ahb_res_t;

  ahb_req_t ahb_queue[$];
  ahb_res_t ahb_results[int];
  int       ahb_next_id    = 0;
  bit       hreset_release = 0;
  int       hcycle         = 0;
  int       core_falls     = 0;

  // bus state: the address phase on the bus and the data phase under way
  bit       addr_valid   = 0;
  ahb_req_t addr_req;
  bit       data_valid   = 0;
  ahb_req_t data_req;
  bit       data_ours    = 0;
  logic     data_ours_q  = 0;
  bit       error_first  = 0;
  int       data_falls   = 0;
  bit       data_in_rst  = 0;
  int       data_waits   = 0;
  bit       idle_sel     = 0;

  // One subordinate: hready is its own hreadyout, except in the data phase of a
  // transfer addressed elsewhere, which another subordinate ends at once.
  assign ahb_hready = data_ours_q ? ahb_hreadyout : 1'b1;

  always @(negedge core_rst_n) begin
    core_falls++;
  end

  function void drive_address();
    if (ahb_queue.size() > 0) begin
      addr_req   = ahb_queue.pop_front();
      addr_valid = 1;
      ahb_hsel      <= addr_req.sel;
      ahb_htrans    <= 2'b10;
      ahb_haddr     <= addr_req.address;
      ahb_hwrite    <= addr_req.write;
      ahb_hsize     <= addr_req.size;
      ahb_hburst    <= 3'($urandom);
      ahb_hprot     <= 4'($urandom);
      ahb_hmastlock <= 1'($urandom);
    end else begin
      addr_valid = 0;
      idle_sel   = 1'($urandom);
      ahb_hsel   <= idle_sel;
      ahb_htrans <= 2'b00;
      ahb_haddr  <= {$urandom} & 32'h0000_1ffc;
      ahb_hwrite <= 1'($urandom);
      ahb_hsize  <= 3'd2;
    end
  endfunction

  function void abandon(ahb_req_t request);
    ahb_res_t result;
    result           = '{default: 0};
    result.done      = 1;
    result.abandoned = 1;
    ahb_results[request.id] = result;
  endfunction

  always @(posedge hclk) begin
    hcycle++;
    if (!hresetn) begin
      if (data_valid) begin
        abandon(data_req);
      end
      if (addr_valid) begin
        abandon(addr_req);
      end
      data_valid  = 0;
      addr_valid  = 0;
      data_ours   = 0;
      error_first = 0;
      data_ours_q <= 0;
      ahb_hsel    <= 0;
      ahb_htrans  <= 2'b00;
      if (hreset_release) begin
        hreset_release = 0;
        // The fabric's reset register changes after the edge, so the release
        // is driven off the edge to keep every flop of the design on one side of it.
        fork
          #0.3 hresetn = 1;
        join_none
        drive_address();
        data_ours_q <= 0;
      end
    end else if (ahb_hready) begin
      // the data phase ends
      if (data_valid && data_ours) begin
        ahb_res_t result;
        result          = '{default: 0};
        result.done     = 1;
        result.error    = ahb_hresp;
        result.rdata    = ahb_hrdata;
        result.in_reset = data_in_rst || core_falls != data_falls || !core_rst_n;
        result.waits    = data_waits;
        if (ahb_hresp && !error_first) begin
          fail($sformatf("AHB ERROR response to %h without its first cycle (hresp high, hreadyout low)", data_req.address));
        end
        ahb_results[data_req.id] = result;
        ahb_done++;
      end else if (data_valid) begin
        ahb_res_t result;
        result      = '{default: 0};
        result.done = 1;
        ahb_results[data_req.id] = result;
      end else if (data_ours) begin
        check(!ahb_hresp, "AHB ERROR response to an IDLE transfer");
      end

      // the address phase is taken
      data_valid  = addr_valid;
      data_req    = addr_req;
      data_ours   = addr_valid ? addr_req.sel : idle_sel;
      data_falls  = core_falls;
      data_in_rst = !core_rst_n;
      data_waits  = 0;
      error_first = 0;
      data_ours_q <= data_ours;
      if (addr_valid) begin
        ahb_hwdata <= addr_req.wdata;
      end else begin
        ahb_hwdata <= $urandom;
      end
      drive_address();
    end else begin
      // wait state
      data_waits++;
      if (!data_valid) begin
        fail("AHB wait state in the data phase of an IDLE transfer");
      end
      if (ahb_hresp) begin
        check(!error_first, "AHB hresp high with hreadyout low for two cycles");
        error_first = 1;
      end else begin
        check(!error_first, "AHB ERROR response dropped after its first cycle");
      end
    end
  end


  // ---------------------------------------------------------------------------
  // stimulus helpers
  // ---------------------------------------------------------------------------

  // register addresses
  localparam bit [31:0] A_ID        = 32'h000;
  localparam bit [31:0] A_SCRATCH   = 32'h004;
  localparam bit [31:0] A_STATUS    = 32'h008;
  localparam bit [31:0] A_THRESHOLD = 32'h400;
  localparam bit [31:0] A_MIN_CLEAN = 32'h404;
  localparam bit [31:0] A_RETRY     = 32'h408;
  localparam bit [31:0] A_AGING     = 32'h40c;
  localparam bit [31:0] A_AGE       = 32'h410;
  localparam bit [31:0] A_CLEAN     = 32'h440;
  localparam bit [31:0] A_NOTICES   = 32'h444;
  localparam bit [31:0] A_REPORTS   = 32'h448;

  function bit [31:0] slice_reg(int slice, int offset);
    return 32'h800 + 32'h400 * slice + offset;
  endfunction

  function bit [95:0] tx_word(int conn, bit [31:0] psn, bit first, bit last, bit opens = 0, bit [11:0] peer = 0);
    bit [95:0] word;
    word        = 0;
    word[9:0]   = conn;
    word[41:10] = psn;
    word[42]    = first;
    word[43]    = last;
    word[44]    = opens;
    word[56:45] = peer;
    return word;
  endfunction

  function bit [127:0] ack_word(int conn, bit [31:0] psn, bit [63:0] sack = 0);
    return traffic.ack_word(conn, 0, psn, 0, sack);
  endfunction

  function bit [127:0] nack_word(int conn, bit [31:0] psn, bit [15:0] entropy, bit trimmed = 0);
    return traffic.ack_word(conn, trimmed ? 2'd2 : 2'd1, psn, entropy, 0);
  endfunction

  function void send_tx(bit [95:0] word);
    tx_queue.push_back(word);
  endfunction

  function void send_ack(bit [127:0] word);
    ack_queue.push_back(word);
  endfunction

  // a work request of count packets from psn
  function void send_work(int conn, bit [31:0] psn, int count, bit opens = 0, bit [11:0] peer = 0);
    for (int i = 0; i < count; i++) begin
      send_tx(tx_word(conn, psn + i, i == 0, i == count - 1, opens && i == 0, peer));
    end
  endfunction

  // events for one connection not yet transferred
  function bit conn_pending(int conn);
    if (tx_evt_valid && tx_evt_data[9:0] == conn) begin
      return 1;
    end
    if (ack_evt_valid && ack_evt_data[9:0] == conn) begin
      return 1;
    end
    foreach (tx_queue[i]) begin
      if (tx_queue[i][9:0] == conn) begin
        return 1;
      end
    end
    foreach (ack_queue[i]) begin
      if (ack_queue[i][9:0] == conn) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function void expect_count(int slice, int which, int low, string what);
    if (model.count_lo[slice][which] < low) begin
      fail($sformatf("bench: %s not exercised on slice %0d (%0d, wanted at least %0d)", what, slice,
                     model.count_lo[slice][which], low));
    end
  endfunction

  // Timed procedures live in a class. Verilator copies a module task that has
  // timing controls into every caller, which made the build take many minutes.
  class test_runs;

    localparam int VECTOR_RECORDS = 16384;
    bit [255:0] vector_memory[VECTOR_RECORDS];

    // A closed completion or retransmit output holds three results past its
    // merge, chosen as it closed. After a long hold they leave first, whatever
    // the other slices have waiting, so the merge order is not judged on them.
    localparam int OUTPUT_CHOSEN = 3;
    int held_yields[4][$];

    // -------------------------------------------------------------------------
    // AHB-Lite accesses
    // -------------------------------------------------------------------------

    function int ahb_issue(bit write, bit [31:0] address, bit [31:0] wdata, bit [2:0] size = 3'd2, bit sel = 1);
      ahb_req_t request;
      request.write   = write;
      request.address = address;
      request.wdata   = wdata;
      request.size    = size;
      request.sel     = sel;
      request.id      = ahb_next_id;
      ahb_next_id++;
      ahb_queue.push_back(request);
      return request.id;
    endfunction

    task ahb_wait(int id, output ahb_res_t result);
      int waited;
      waited = 0;
      while (!ahb_results.exists(id)) begin
        @(posedge hclk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("AHB access %0d not complete after 2000 hclk cycles", id));
          bench_fail("AHB time-out");
        end
      end
      result = ahb_results[id];
      ahb_results.delete(id);
    endtask

    task ahb_access(bit write, bit [31:0] address, bit [31:0] wdata, bit [2:0] size, bit sel, output ahb_res_t result);
      ahb_wait(ahb_issue(write, address, wdata, size, sel), result);
    endtask

    function bit bad_address(bit [31:0] address, bit [2:0] size);
      return address[12:10] >= 6 || size != 2 || address[1:0] != 0;
    endfunction

    // the response an access must get, judged when it ends
    function void judge(bit write, bit [31:0] address, bit [31:0] wdata, bit [2:0] size, ahb_res_t result);
      bit [31:0] low;
      bit [31:0] high;
      bit        known;
      bit        expect_error;

      if (result.abandoned) begin
        return;
      end
      expect_error = bad_address(address, size) || result.in_reset;
      if (result.error != expect_error) begin
        fail($sformatf("AHB %s of %h (size %0d)%s: %s response, expected %s", write ? "write" : "read", address, size,
                       result.in_reset ? " during a core reset" : "", result.error ? "ERROR" : "OKAY",
                       expect_error ? "ERROR" : "OKAY"));
        return;
      end
      if (expect_error || !model_on) begin
        return;
      end
      if (write) begin
        model.reg_write(address, wdata, cycle);
        return;
      end
      known = model.reg_read(address, swept && core_rst_n, low, high);
      if (low == high) begin
        check(result.rdata == low, $sformatf("AHB read of %h returned %h, expected %h", address, result.rdata, low));
      end else begin
        check(result.rdata[31:16] == 0 && 16'(result.rdata - low) <= high - low,
              $sformatf("AHB read of %h returned %h, expected %0d to %0d", address, result.rdata, low, high));
      end
    endfunction

    task reg_write(bit [31:0] address, bit [31:0] value);
      ahb_res_t result;
      ahb_access(1, address, value, 3'd2, 1, result);
      judge(1, address, value, 3'd2, result);
    endtask

    task reg_check(bit [31:0] address);
      ahb_res_t result;
      ahb_access(0, address, 0, 3'd2, 1, result);
      judge(0, address, 0, 3'd2, result);
    endtask

    task reg_read(bit [31:0] address, output bit [31:0] value);
      ahb_res_t result;
      ahb_access(0, address, 0, 3'd2, 1, result);
      judge(0, address, 0, 3'd2, result);
      value = result.rdata;
    endtask

    // issued together, so that each address phase lies under the previous data phase
    task reg_batch(bit writes[$], bit [31:0] addresses[$], bit [31:0] values[$]);
      int       ids[$];
      ahb_res_t result;
      foreach (addresses[i]) begin
        ids.push_back(ahb_issue(writes[i], addresses[i], values[i]));
      end
      foreach (ids[i]) begin
        ahb_wait(ids[i], result);
        judge(writes[i], addresses[i], values[i], 3'd2, result);
      end
    endtask

    // the same value into one register of every slice
    task set_slices(int offset, int value);
      bit        writes[$];
      bit [31:0] addresses[$];
      bit [31:0] values[$];
      for (int s = 0; s < 4; s++) begin
        writes.push_back(1);
        addresses.push_back(slice_reg(s, offset));
        values.push_back(value);
      end
      reg_batch(writes, addresses, values);
    endtask

    task check_counters();
      bit        writes[$];
      bit [31:0] addresses[$];
      bit [31:0] values[$];
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 8; k++) begin
          addresses.push_back(slice_reg(s, 'h40 + 4 * k));
        end
      end
      addresses.push_back(A_CLEAN);
      addresses.push_back(A_NOTICES);
      addresses.push_back(A_REPORTS);
      foreach (addresses[i]) begin
        writes.push_back(0);
        values.push_back(0);
      end
      reg_batch(writes, addresses, values);
    endtask

    // -------------------------------------------------------------------------
    // waiting
    // -------------------------------------------------------------------------

    task cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task wait_sent();
      int waited;
      waited = 0;
      while (tx_queue.size() > 0 || ack_queue.size() > 0 || tx_evt_valid || ack_evt_valid) begin
        @(posedge core_clk);
        waited++;
        if (waited > 20000) begin
          bench_fail("events not accepted for 20000 cycles");
        end
      end
      @(posedge core_clk);
    endtask

    // every expected output seen, then some idle cycles for anything beyond
    task wait_quiet(int idle = 200, int most = 20000);
      int waited;
      wait_sent();
      waited = 0;
      while (model_on && model.outstanding() > 0) begin
        @(posedge core_clk);
        waited++;
        if (waited > most) begin
          model.report_outstanding(8);
          poll_model();
          bench_fail("expected outputs missing");
        end
      end
      cycles(idle);
    endtask

    task wait_swept();
      int waited;
      waited = 0;
      while (!swept) begin
        @(posedge core_clk);
        waited++;
        if (waited > 2000) begin
          bench_fail("event ports never became ready after reset");
        end
      end
    endtask

    task release_hreset();
      hreset_release = 1;
      while (!hresetn) begin
        @(posedge hclk);
      end
    endtask

    // both resets from power-up, away from the clock edges
    task power_up();
      @(negedge core_clk);
      core_rst_n = 0;
      hresetn    <= 0;
      cycles(8);
      reset_reached = 1;
      release_hreset();
      #0.3;
      core_rst_n = 1;
      wait_swept();
      cycles(4);
    endtask

    task finish_run();
      traffic.tx_on  = 0;
      traffic.ack_on = 0;
      cpl_ready_percent = 100;
      rtx_ready_percent = 100;
      wait_quiet(300);
      model.drop_maybe_nacks();
      check_counters();
      reg_check(A_STATUS);
      group_done("counters and status at the end");
      bench_pass();
    endtask

    task wait_conn(int conn);
      int waited;
      waited = 0;
      @(posedge core_clk);
      while (conn_pending(conn)) begin
        @(posedge core_clk);
        waited++;
        if (waited > 20000) begin
          bench_fail($sformatf("events for connection %0d not accepted for 20000 cycles", conn));
        end
      end
      @(posedge core_clk);
    endtask

    // sent, then left long enough that the slice has served it
    task wait_served(int conn);
      wait_conn(conn);
      cycles(SERVED_AFTER + 20);
    endtask

    task wait_settled(int conn, int most = 5000);
      int waited;
      waited = 0;
      forever begin
        model.settle(conn, cycle);
        if (!model.is_open[conn] && !model.walk_open[conn]) begin
          break;
        end
        @(posedge core_clk);
        waited++;
        if (waited > most) begin
          bench_fail($sformatf("connection %0d not closed by a walk within %0d cycles", conn, most));
        end
      end
    endtask

    // -------------------------------------------------------------------------
    // sustained workload
    // -------------------------------------------------------------------------

    task run_workload();
      int total;
      int lowest;
      int per_kcycle;
      int slice_kcycle;
      int waited;
      string spread;
      int made[8];

      max_cycles = 30000;
      power_up();
      polite_percent = 0;

      // Each event's slice is drawn at random with equal shares, as connection
      // numbers spread real traffic. +spread=balanced gives each run of events
      // to the slice given the fewest so far, +spread=turn takes the slices in
      // turn, and +burst sets the longest run of events to one connection.
      // The rates are figures for the goals to judge, so that a shortfall
      // leaves the run, and the checks that need it to pass, standing.
      spread = "random";
      void'($value$plusargs("spread=%s", spread));
      void'($value$plusargs("burst=%d", traffic.max_burst));
      case (spread)
        "random":   traffic.spread = SPREAD_RANDOM;
        "balanced": traffic.spread = SPREAD_BALANCED;
        "turn":     traffic.spread = SPREAD_TURN;
        default:    bench_fail($sformatf("bench: unknown spread %s", spread));
      endcase
      traffic.tx_on  = 1;
      traffic.ack_on = 1;
      cycles(1500);

      traffic.clear_missed();
      made = {traffic.tx_given, traffic.ack_given};
      measuring = 1;
      cycles(10000);
      measuring = 0;

      total  = 0;
      lowest = slice_events[0];
      for (int s = 0; s < 4; s++) begin
        total += slice_events[s];
        lowest = slice_events[s] < lowest ? slice_events[s] : lowest;
      end
      per_kcycle   = total * 1000 / measure_cycles;
      slice_kcycle = lowest * 1000 / measure_cycles;
      $display("FIGURE events_per_kcycle %0d", per_kcycle);
      $display("FIGURE slice_min_events_per_kcycle %0d", slice_kcycle);
      note($sformatf("workload window %0d cycles, events per slice %0d %0d %0d %0d, %0d opened, %0d ACKs, %0d NACKs, %0d filler ACKs, port waits %0d %0d",
                     measure_cycles, slice_events[0], slice_events[1], slice_events[2], slice_events[3], traffic.opened,
                     traffic.acks_made, traffic.nacks_made, traffic.fillers_made, tx_stalled, ack_stalled));
      for (int s = 0; s < 4; s++) begin
        made[s]     = traffic.tx_given[s] - made[s];
        made[s + 4] = traffic.ack_given[s] - made[s + 4];
      end
      note($sformatf("events made in the window per slice, transmit %0d %0d %0d %0d, ACK/NACK %0d %0d %0d %0d", made[0],
                     made[1], made[2], made[3], made[4], made[5], made[6], made[7]));
      for (int s = 0; s < 4; s++) begin
        check(traffic.tx_missed[s] == 0 && traffic.ack_missed[s] == 0,
              $sformatf("bench: the workload had no event for slice %0d at its turn (%0d transmit, %0d ACK/NACK)", s,
                        traffic.tx_missed[s], traffic.ack_missed[s]));
      end
      check(model.nack_taken == 0 && model.walks == 0, "bench: the workload walked a connection");
      group_done("throughput");

      // acknowledge everything outstanding
      traffic.tx_on     = 0;
      traffic.fill_acks = 0;
      waited = 0;
      while (!traffic.drained(cycle)) begin
        cycles(20);
        waited += 20;
        if (waited > 6000) begin
          bench_fail("workload did not drain");
        end
      end
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // PSN wrap, SACK edges and NACK validity (slice 0)
    // -------------------------------------------------------------------------

    task edges_wrap();
      int        conn;
      bit [31:0] start;
      bit [63:0] sack;

      conn  = 'h003;
      start = 32'hffff_ffe8;

      // seven work requests, 25 packets, across PSN 0
      send_work(conn, start, 3, 1, 12'habc);
      send_work(conn, start + 3, 1);
      send_work(conn, start + 4, 4);
      send_work(conn, start + 8, 2);
      send_work(conn, start + 10, 5);
      send_work(conn, start + 15, 5);
      send_work(conn, start + 20, 5);
      wait_served(conn);

      // SACK bit 63 lies beyond next and must be ignored
      sack     = 0;
      sack[0]  = 1;
      sack[10] = 1;
      sack[63] = 1;
      send_ack(ack_word(conn, start + 5, sack));
      send_ack(ack_word(conn, start + 5));
      send_ack(ack_word(conn, start + 7));

      // NACKs: received by SACK, below the base, at next, then two that count
      send_ack(nack_word(conn, start + 16, 16'h1234));
      send_ack(nack_word(conn, start + 3, 16'h1235));
      send_ack(nack_word(conn, start + 25, 16'h1236));
      send_ack(nack_word(conn, start + 8, 16'h0101));
      send_ack(nack_word(conn, start + 9, 16'h0202, 1));

      // one ACK per PSN, back to back, then the base crosses PSN 0
      for (int k = 8; k < 24; k++) begin
        send_ack(ack_word(conn, start + k));
      end
      send_ack(ack_word(conn, start + 25));
      wait_conn(conn);

      // a stale ACK from before the wrap still carries SACK bits
      send_work(conn, 1, 10);
      wait_served(conn);
      sack    = 0;
      sack[2] = 1;
      send_ack(ack_word(conn, 3, sack));
      sack     = 0;
      sack[0]  = 1;
      sack[18] = 1;
      sack[19] = 1;
      sack[21] = 1;
      sack[63] = 1;
      send_ack(ack_word(conn, 32'hffff_fff0, sack));
      send_ack(ack_word(conn, 11));
      send_ack(ack_word(conn, 12));

      // the base lands exactly on a multiple of 32
      send_work(conn, 11, 30);
      wait_served(conn);
      send_ack(ack_word(conn, 32));
      send_ack(ack_word(conn, 33));
      send_ack(ack_word(conn, 41));
      wait_conn(conn);
    endtask

    // -------------------------------------------------------------------------
    // the window: full, refused, freed by a base advance (slice 1)
    // -------------------------------------------------------------------------

    task edges_window();
      int        conn;
      bit [31:0] start;
      bit [31:0] next;
      bit [63:0] sack;
      int        size;
      int        waited;

      conn  = 'h1f0;
      start = 32'h7fff_fff0;

      // WINDOW PSNs in six work requests fill the window
      size = WINDOW / 6;
      send_work(conn, start, size, 1, 12'h155);
      for (int k = 1; k < 5; k++) begin
        send_work(conn, start + size * k, size);
      end
      send_work(conn, start + size * 5, WINDOW - size * 5);

      // a seventh request at base + WINDOW is refused at its first packet
      send_work(conn, start + WINDOW, 4);
      wait_served(conn);

      // The ACK's SACK bits run past next. Bit 0 is clear, so the base stops at
      // start + 100. The transmit engine sends at the new edge as soon as the
      // window update shows the new base, so the transmit lands right behind
      // the ACK's op.
      sack    = '1;
      sack[0] = 0;
      window_base.delete(conn);
      send_ack(ack_word(conn, start + 100, sack));
      waited = 0;
      while (!window_base.exists(conn)) begin
        @(posedge core_clk);
        waited++;
        if (waited > 200) begin
          bench_fail("no window update after the base crossed a multiple of 32");
        end
      end
      check(window_base[conn] == start + 100, $sformatf("window update base %h, expected %h", window_base[conn], start + 100));
      send_work(conn, start + WINDOW, 20);

      // a request that runs past the window is refused part way
      send_work(conn, start + WINDOW + 20, 90);
      wait_served(conn);

      // The PSNs at the old edge were sent after the SACK bits that named them,
      // so they are still outstanding. The base stops exactly at the old edge.
      send_ack(nack_word(conn, start + WINDOW + 1, 16'h1f01));
      send_ack(ack_word(conn, start + 102));
      send_ack(ack_word(conn, start + WINDOW + 100));
      wait_conn(conn);

      // PSN gaps: refused at the first packet, and part way
      next = start + WINDOW + 100;
      send_work(conn, next + 5, 3);
      send_work(conn, next, 1);
      send_tx(tx_word(conn, next + 1, 1, 0));
      send_tx(tx_word(conn, next + 3, 0, 1));
      wait_served(conn);
      send_ack(ack_word(conn, next + 2));
      wait_conn(conn);
    endtask

    // -------------------------------------------------------------------------
    // work request limits (slice 2)
    // -------------------------------------------------------------------------

    task edges_limits();
      int        conn;
      bit [31:0] start;

      conn  = 'h2aa;
      start = 32'h0000_1000;

      // seven outstanding, an eighth refused into the last entry, a ninth lost
      send_work(conn, start, 1, 1, 12'h2aa);
      for (int k = 1; k < 7; k++) begin
        send_work(conn, start + k, 1);
      end
      send_work(conn, start + 7, 3);
      send_work(conn, start + 7, 1);
      wait_served(conn);
      send_ack(ack_word(conn, start + 7));
      wait_conn(conn);

      // Refused with nothing older, it completes at once, with no later event
      // on the connection to retire it.
      send_work(conn, start + 9, 1);
      wait_served(conn);
      check(model.want_cpl[conn].size() == 0,
            $sformatf("completion of a request of conn %0d refused at its first packet with nothing outstanding still missing %0d cycles later",
                      conn, SERVED_AFTER + 20));
      send_work(conn, start + 7, 2);
      wait_served(conn);
      send_ack(ack_word(conn, start + 9));
      wait_conn(conn);
    endtask

    // -------------------------------------------------------------------------
    // completion sequence wrap (slice 3)
    // -------------------------------------------------------------------------

    // Requests refused at their first packet complete at once and still take a
    // sequence number, which is the quickest way round 4,096 numbers.
    task edges_sequence();
      int        conn;
      bit [31:0] start;

      conn  = 'h3d2;
      start = 32'h00ab_cdef;
      send_work(conn, start, 1, 1, 12'h3d2);
      wait_served(conn);
      send_ack(ack_word(conn, start + 1));
      wait_conn(conn);
      for (int k = 0; k < 4092; k++) begin
        while (tx_queue.size() > 8) begin
          @(posedge core_clk);
        end
        send_work(conn, start + 7, 1);
      end
      wait_served(conn);
      check(model.want_cpl[conn].size() == 0,
            $sformatf("completions of requests of conn %0d refused at their first packet still missing %0d cycles after the last",
                      conn, SERVED_AFTER + 20));

      // normal requests across the wrap
      for (int k = 1; k < 7; k++) begin
        send_work(conn, start + k, 1);
      end
      wait_served(conn);
      send_ack(ack_word(conn, start + 4));
      send_ack(ack_word(conn, start + 7));
      wait_conn(conn);
    endtask

    // -------------------------------------------------------------------------
    // format and closed-connection drops (slice 0)
    // -------------------------------------------------------------------------

    task edges_format();
      int         conn;
      bit [95:0]  reserved_tx;
      bit [127:0] reserved_ack;

      conn = 'h0c1;
      send_ack(ack_word(conn, 5));
      send_tx(tx_word(conn, 7, 0, 0));
      send_tx(tx_word(conn, 7, 1, 1));
      send_tx(tx_word(conn, 8, 1, 1));
      send_tx(tx_word(conn, 100, 0, 0, 1, 12'h005));
      reserved_tx     = tx_word(conn, 100, 1, 1, 1, 12'h321);
      reserved_tx[60] = 1;
      send_tx(reserved_tx);
      send_tx(tx_word(conn, 100, 1, 1, 1, 12'h321));
      send_tx(tx_word(conn, 101, 1, 1, 1, 12'h001));
      send_tx(tx_word(conn, 101, 0, 1));
      wait_served(conn);

      reserved_ack      = ack_word(conn, 101);
      reserved_ack[126] = 1;
      send_ack(reserved_ack);
      reserved_ack = ack_word(conn, 101);
      reserved_ack[11:10] = 3;
      send_ack(reserved_ack);
      send_ack(ack_word(conn, 101));
      wait_conn(conn);
    endtask

    // -------------------------------------------------------------------------
    // a stale ACK right behind a base advance (slice 0)
    // -------------------------------------------------------------------------

    // Same port, so the slice serves them in this order and the stale ACK must
    // see the new base. Compared unsigned it would mark the whole window.
    task edges_stale();
      int        conn;
      bit [63:0] sack;

      conn = 'h0e0;
      send_work(conn, 32'h100, 64, 1, 12'h0e0);
      send_work(conn, 32'h140, WINDOW - 64);
      wait_served(conn);
      sack     = 0;
      sack[63] = 1;
      send_ack(ack_word(conn, 32'h150));
      send_ack(ack_word(conn, 32'h120, sack));
      send_ack(ack_word(conn, 32'h150));
      send_ack(ack_word(conn, 32'h160));
      wait_conn(conn);

      // With the window full again, SACK bits 0 to 47 of a stale ACK at 0x130
      // lie before the base 0x161. Taken modulo the window they would mark the
      // last request, and the next ACK would complete it early.
      send_work(conn, 32'h100 + WINDOW, 'h31);
      send_work(conn, 32'h131 + WINDOW, 'h30);
      wait_served(conn);
      send_ack(ack_word(conn, 32'h130, '1));
      send_ack(ack_word(conn, 32'h131 + WINDOW));

      // just under half the PSN space ahead: beyond next, dropped
      send_ack(ack_word(conn, 32'h8000_0100));
      send_ack(ack_word(conn, 32'h161 + WINDOW));
      wait_conn(conn);
    endtask

    // -------------------------------------------------------------------------
    // a 300-packet work request paced by window updates (slice 2)
    // -------------------------------------------------------------------------

    // The transmit engine keeps PSN_WINDOW in flight from the base of the latest
    // window update and learns nothing else from the block. The receiver
    // acknowledges packets once the slice has surely recorded them.
    task edges_long_request();
      int        conn;
      bit [31:0] start;
      int        total;
      int        sent;
      int        acked;
      int        idle;
      int        updates;
      bit [31:0] seen_base;

      conn      = 'h2e5;
      start     = 32'hffff_ff70;
      total     = 300;
      sent      = 0;
      acked     = 0;
      idle      = 0;
      updates   = 0;
      long_conn = conn;
      long_times.delete();
      window_base[conn] = start;
      seen_base = start;
      while (acked < total) begin
        int served;
        @(posedge core_clk);

        // transmit engine
        if (window_base[conn] != seen_base) begin
          seen_base = window_base[conn];
          updates++;
        end
        if (sent < total && tx_queue.size() == 0 && start + sent - seen_base < WINDOW) begin
          send_tx(tx_word(conn, start + sent, sent == 0, sent == total - 1, sent == 0, 12'h2e5));
          sent++;
          idle = 0;
        end else if (sent < total && tx_queue.size() == 0) begin
          // Only waits for window room count, since the other cases of the
          // fork can keep the shared transmit queue busy for longer.
          idle++;
          if (idle > 3000) begin
            fail($sformatf("transmit engine waited 3000 cycles for window room at packet %0d, latest window update base %h",
                           sent + 1, seen_base));
            bench_fail(first_error);
          end
        end

        // receiver
        served = 0;
        while (served < long_times.size() && long_times[served] <= cycle - SERVED_AFTER) begin
          served++;
        end
        if (served >= acked + 16 || (served == total && acked < total)) begin
          send_ack(ack_word(conn, start + served));
          acked = served;
        end
      end
      check(updates >= 2, $sformatf("bench: the long work request saw %0d window updates", updates));
      note($sformatf("300-packet work request sent with %0d window updates", updates));
      long_conn = -1;
      wait_conn(conn);
    endtask

    // -------------------------------------------------------------------------
    // a cumulative ACK of a whole window (every slice)
    // -------------------------------------------------------------------------

    // The ACK lies exactly PSN_WINDOW past the base, the largest offset a
    // cumulative ACK can have. The second round sets every SACK bit as well,
    // all of them beyond next.
    task edges_full_window(int slice);
      int        conn;
      bit [31:0] start;

      conn  = slice * 256 + 'h5b;
      start = 32'h1234_5f90 + 32'h0101_0000 * slice;
      for (int round = 0; round < 2; round++) begin
        for (int k = 0; k < 4; k++) begin
          send_work(conn, start + (WINDOW / 4) * k, WINDOW / 4, round == 0 && k == 0, 12'h5b0 + 12'(slice));
        end
        wait_served(conn);
        send_ack(ack_word(conn, start + WINDOW, round == 0 ? 64'd0 : '1));
        wait_conn(conn);
        start += WINDOW;
      end
    endtask

    // -------------------------------------------------------------------------
    // cumulative ACKs about half the PSN space away (slice 0)
    // -------------------------------------------------------------------------

    // With 24 PSNs outstanding, an ACK 2^31 + k past the base is after next for
    // k below 24 and before the base from k = 24. The base sits 16 below a
    // multiple of 512, so that the low nine bits of the ACK wrap for some k
    // and not for others. An ACK 492 behind the base is a plain stale ACK.
    task edges_far();
      int        conn;
      bit [31:0] start;
      int        offsets[$];

      conn  = 'h0d5;
      start = 32'h4000_01f0;
      send_work(conn, start, 24, 1, 12'h0d5);
      wait_served(conn);
      offsets = '{0, 4, 15, 16, 20, 23, 24, 25, 40};
      foreach (offsets[i]) begin
        send_ack(ack_word(conn, start + 32'h8000_0000 + offsets[i]));
      end
      send_ack(ack_word(conn, start + 32'h7fff_ffff));
      send_ack(ack_word(conn, start - 32'd492));
      send_ack(ack_word(conn, start - 32'd500, 64'h0000_0000_ffff_ffff));
      send_ack(ack_word(conn, start + 24));
      wait_conn(conn);
    endtask

    // -------------------------------------------------------------------------
    // ingress rate of one slice (slice 0)
    // -------------------------------------------------------------------------

    // A slice takes one event every two cycles. With the sweep stopped and the
    // other port idle, a burst on one port to one connection must go in at that
    // rate, give or take the first few events that fill the ingress.
    task edges_port_rate();
      int        conn;
      bit [31:0] start;
      int        saved_polite;
      int        tx_first;
      int        tx_last;
      int        ack_first;
      int        ack_last;
      int        earlier;
      int        waited;

      conn         = 'h0e4;
      start        = 32'h0600_0000;
      saved_polite = polite_percent;
      polite_percent = 0;

      // transmit port: one 48-packet work request
      earlier = tx_sent;
      send_work(conn, start, 48, 1, 12'h0e4);
      tx_first = -1;
      waited   = 0;
      while (tx_sent - earlier < 48) begin
        @(posedge core_clk);
        if (tx_first < 0 && tx_sent > earlier) begin
          tx_first = cycle;
        end
        waited++;
        if (waited > 2000) begin
          bench_fail("port rate: transmit burst not accepted");
        end
      end
      tx_last = cycle;
      wait_served(conn);

      // ACK port: the same cumulative ACK 48 times, which changes nothing
      earlier = ack_sent;
      for (int k = 0; k < 48; k++) begin
        send_ack(ack_word(conn, start));
      end
      ack_first = -1;
      waited    = 0;
      while (ack_sent - earlier < 48) begin
        @(posedge core_clk);
        if (ack_first < 0 && ack_sent > earlier) begin
          ack_first = cycle;
        end
        waited++;
        if (waited > 2000) begin
          bench_fail("port rate: ACK burst not accepted");
        end
      end
      ack_last = cycle;
      note($sformatf("port rate on slice 0: 48 transmit events in %0d cycles, 48 ACKs in %0d cycles", tx_last - tx_first,
                     ack_last - ack_first));
      check(tx_last - tx_first <= 2 * 47 + 2, $sformatf("48 transmit events to one slice took %0d cycles, above %0d",
                                                        tx_last - tx_first, 2 * 47 + 2));
      check(ack_last - ack_first <= 2 * 47 + 2, $sformatf("48 ACKs to one slice took %0d cycles, above %0d",
                                                          ack_last - ack_first, 2 * 47 + 2));
      polite_percent = saved_polite;
      send_ack(ack_word(conn, start + 48));
      wait_conn(conn);
    endtask

    // -------------------------------------------------------------------------
    // SACK bits that reach next - 1 (slice 0)
    // -------------------------------------------------------------------------

    // For windows that end in each group of 16 PSNs, an ACK from next - 65 (or
    // from the base) sets every SACK bit, so its marks run right up to next - 1.
    // The next ACK fills the one hole, and the base must then reach next, which
    // completes both work requests of the window.
    task edges_sack_reach();
      int        conn;
      bit [31:0] start;
      int        counts[$];

      conn   = 'h0e6;
      start  = 32'h0b00_0010;
      counts = '{9, 20, 45, 63, 64, 77, 88, 102, 118, 127, 128, 129, 140, 150, 159, 160};
      foreach (counts[i]) begin
        int count;
        int reach;
        count = counts[i];
        reach = count > 65 ? count - 65 : 0;
        send_work(conn, start, count / 2, i == 0, 12'h0e6);
        send_work(conn, start + count / 2, count - count / 2);
        wait_served(conn);
        send_ack(ack_word(conn, start + reach, '1));
        send_ack(ack_word(conn, start + reach + 1));
        wait_conn(conn);
        start += count;
      end
    endtask

    // -------------------------------------------------------------------------
    // refusals on every tracker entry (slice 0)
    // -------------------------------------------------------------------------

    // Each round takes three tracker entries: a plain request, one refused at
    // its first packet (a PSN gap) and one refused part way (a gap at its
    // second packet). Eight rounds put each kind on each of the eight entries.
    task edges_refusal_ring();
      int        conn;
      bit [31:0] next;

      conn = 'h0e9;
      next = 32'h0c00_0000;
      send_work(conn, next, 1, 1, 12'h0e9);
      next++;
      wait_served(conn);
      send_ack(ack_word(conn, next));
      wait_conn(conn);
      for (int round = 0; round < 8; round++) begin
        send_work(conn, next, 1);
        next++;
        send_work(conn, next + 3, 1);
        send_tx(tx_word(conn, next, 1, 0));
        send_tx(tx_word(conn, next + 2, 0, 1));
        next++;
        wait_served(conn);
        send_ack(ack_word(conn, next));
        wait_conn(conn);
      end
    endtask

    // Seven requests complete together on one ACK, one of them refused at its
    // first packet. Connection j refuses request (round + j) % 7 of each
    // round, and each round moves the head by seven entries, so over eight
    // connections and eight rounds a refusal sits at every place of the run
    // with the run starting at every tracker entry.
    task edges_refusal_run(int j);
      int        conn;
      bit [31:0] next;

      conn = 'h070 + j;
      next = 32'h0c80_0000 + 32'h1000 * j;
      send_work(conn, next, 1, 1, 12'h070 + 12'(j));
      next++;
      wait_served(conn);
      send_ack(ack_word(conn, next));
      wait_conn(conn);
      for (int round = 0; round < 8; round++) begin
        for (int w = 0; w < 7; w++) begin
          if (w == (round + j) % 7) begin
            send_work(conn, next + 5, 1);
          end else begin
            send_work(conn, next, 1);
            next++;
          end
        end
        wait_served(conn);
        send_ack(ack_word(conn, next));
        wait_conn(conn);
      end
    endtask

    // -------------------------------------------------------------------------
    // an unfinished work request with all its packets acknowledged (slice 0)
    // -------------------------------------------------------------------------

    // The request has no last PSN yet, so neither the ACK that covers every
    // packet sent so far nor a repeat of it may complete it. The requests
    // before it complete as usual. Three requests a round move the unfinished
    // one over every tracker entry.
    task edges_unfinished();
      int        conn;
      bit [31:0] next;

      conn = 'h0eb;
      next = 32'h0d00_0000;
      send_work(conn, next, 1, 1, 12'h0eb);
      next++;
      for (int round = 0; round < 8; round++) begin
        send_work(conn, next, 2);
        send_work(conn, next + 2, 1);
        send_tx(tx_word(conn, next + 3, 1, 0));
        send_tx(tx_word(conn, next + 4, 0, 0));
        wait_served(conn);
        send_ack(ack_word(conn, next + 5));
        send_ack(ack_word(conn, next + 5));
        wait_served(conn);
        send_tx(tx_word(conn, next + 5, 0, 1));
        wait_served(conn);
        send_ack(ack_word(conn, next + 6));
        wait_conn(conn);
        next += 6;
      end
    endtask

    task run_edges();
      max_cycles = 50000;
      power_up();
      polite_percent    = 20;
      cpl_ready_percent = 85;
      rtx_ready_percent = 85;
      ent_ready_percent = 70;
      set_slices('h0, 0);

      edges_port_rate();
      fork
        edges_wrap();
        edges_window();
        edges_limits();
        edges_sequence();
      join
      edges_format();
      fork
        edges_stale();
        edges_long_request();
        edges_far();
        edges_full_window(0);
        edges_full_window(1);
        edges_full_window(2);
        edges_full_window(3);
      join
      fork
        edges_sack_reach();
        edges_refusal_ring();
        edges_unfinished();
      join
      for (int j = 0; j < 8; j++) begin
        fork
          automatic int conn_index = j;
          edges_refusal_run(conn_index);
        join_none
      end
      wait fork;
      wait_quiet();

      expect_count(0, DROP_ACK, 4, "ACKs beyond next and invalid NACKs");
      expect_count(0, DROP_FORMAT, 5, "format drops");
      expect_count(0, DROP_CLOSED, 2, "closed drops");
      expect_count(1, DROP_REFUSED, 15, "window refusals");
      expect_count(2, LOST_WR, 1, "a lost work request");
      expect_count(3, DROP_REFUSED, 4092, "refusals at the first packet");
      check(model.seq_next['h3d2] < 16, "bench: the completion sequence did not wrap");
      expect_count(0, DROP_REFUSED, 80, "refusals on every tracker entry and at every place of a completion run");
      group_done("PSN wrap, SACK, window, refusals, stale ACK, long work request, SACK reach, refusals in runs, unfinished request");
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // a window of PSN_WINDOW (160) across both bitmap macros (slice 0)
    // -------------------------------------------------------------------------

    // SACK field of an ACK at base + at with every offset up to base + at + 64
    // marked received except the holes
    function bit [63:0] sack_except(int at, int holes[$]);
      bit [63:0] sack;
      sack = '1;
      foreach (holes[i]) begin
        if (holes[i] > at && holes[i] <= at + 64) begin
          sack[holes[i] - at - 1] = 0;
        end
      end
      return sack;
    endfunction

    // NACKs for the given offsets from base, each with its own entropy value
    task nack_offsets(int conn, bit [31:0] base, int offsets[$], inout bit [15:0] entropy);
      foreach (offsets[i]) begin
        send_ack(nack_word(conn, base + offsets[i], entropy));
        entropy++;
      end
    endtask

    // Four requests of 32 fill offsets 0 to 127, and a fifth of 40 packets
    // records offsets 128 to 159 before its packet at base + 160 refuses it.
    // An ACK at offset 96 then names offsets 97 to 159 in its SACK field, with
    // holes at 127, 128 and 129 on both sides of the macro boundary and at 150
    // and 159. The shift by 96 must put every hole and mark at its new offset,
    // which the NACKs around them and the cumulative ACKs through them show.
    task window_straddle(int conn, bit [31:0] start, bit [15:0] entropy);
      int holes[$];
      int offsets[$];

      send_work(conn, start, 32, 1, 12'(conn));
      for (int k = 1; k < 4; k++) begin
        send_work(conn, start + 32 * k, 32);
      end
      send_work(conn, start + 128, 40);
      send_work(conn, start + WINDOW, 1);
      wait_served(conn);
      check(model.next[conn] == start + WINDOW && model.tracker[conn].size() == 6,
            $sformatf("bench: window straddle on conn %0d did not fill the window", conn));

      holes = '{127, 128, 129, 150, 159};
      send_ack(ack_word(conn, start + 96, sack_except(96, holes)));
      offsets = '{126, 127, 128, 129, 130, 149, 150, 151, 158, 159};
      nack_offsets(conn, start, offsets, entropy);
      offsets = '{97, 128, 129, 130, 160};
      foreach (offsets[i]) begin
        send_ack(ack_word(conn, start + offsets[i]));
      end
      wait_conn(conn);
    endtask

    // Advances of 128, 130 (with SACK bits from offsets 131 to 159 coming down
    // to 1 to 29), 159 and 160, each from a full window of five requests.
    task window_advances(int conn, bit [31:0] start, bit [15:0] entropy);
      bit [31:0] base;
      int        holes[$];
      int        offsets[$];

      for (int k = 0; k < 5; k++) begin
        send_work(conn, start + 32 * k, 32, k == 0, 12'(conn));
      end
      wait_served(conn);
      send_ack(ack_word(conn, start + 128));
      wait_conn(conn);

      for (int k = 5; k < 9; k++) begin
        send_work(conn, start + 32 * k, 32);
      end
      wait_served(conn);
      base  = start + 128;
      holes = '{134, 148, 159};
      send_ack(ack_word(conn, base + 130, sack_except(130, holes)));
      offsets = '{131, 132, 133, 134, 135, 147, 148, 149, 158, 159};
      nack_offsets(conn, base, offsets, entropy);
      offsets = '{134, 135, 148, 149, 160};
      foreach (offsets[i]) begin
        send_ack(ack_word(conn, base + offsets[i]));
      end
      wait_conn(conn);

      // the last PSN of the window left alone
      base += WINDOW;
      for (int k = 0; k < 5; k++) begin
        send_work(conn, base + 32 * k, 32);
      end
      wait_served(conn);
      send_ack(ack_word(conn, base + WINDOW - 1, 64'd1));
      offsets = '{WINDOW - 2, WINDOW - 1};
      nack_offsets(conn, base, offsets, entropy);
      send_ack(ack_word(conn, base + WINDOW));
      wait_conn(conn);

      // the whole window in one advance, SACK bits all past next
      base += WINDOW;
      for (int k = 0; k < 5; k++) begin
        send_work(conn, base + 32 * k, 32);
      end
      wait_served(conn);
      send_ack(ack_word(conn, base + WINDOW, '1));
      wait_conn(conn);
    endtask

    // A timer expiry retransmits the oldest eight PSNs not marked received, so
    // after an ACK whose SACK bits came down from the upper offsets, its run
    // shows where the shift put each hole. The third connection has more
    // than eight holes, so its run stops on the far side of offset 128.
    task window_timer();
      int        conns[$];
      int        ats[$];
      int        holes[3][$];
      int        spacing[$];
      bit [31:0] start;

      conns = '{'h0b0, 'h0b1, 'h0b2};
      ats   = '{96, 130, 100};
      holes[0] = '{127, 128, 129, 150, 159};
      holes[1] = '{134, 148, 159};
      holes[2] = '{122, 124, 126, 128, 130, 132, 134, 136, 138};
      foreach (conns[i]) begin
        start = 32'h0b00_0000 * (i + 1) + 32'h0000_0013 * i;
        spacing.push_back(0);
        for (int k = 0; k < 5; k++) begin
          send_work(conns[i], start + 32 * k, 32, k == 0, 12'(conns[i]));
        end
      end
      wait_sent();
      cycles(SERVED_AFTER + 20);
      foreach (conns[i]) begin
        send_ack(ack_word(conns[i], model.base[conns[i]] + ats[i], sack_except(ats[i], holes[i])));
      end
      wait_quiet(20);

      reg_write(slice_reg(0, 'h4), 1);
      reg_write(slice_reg(0, 'h0), 2);
      watch_expiries(conns, 1, spacing, 0, 4000);
      set_slices('h0, 0);
      foreach (conns[i]) begin
        send_ack(ack_word(conns[i], model.next[conns[i]]));
      end
      wait_quiet(50);
      reg_write(slice_reg(0, 'h4), DEF_RTO);
    endtask

    task run_window();
      max_cycles = 30000;
      power_up();
      polite_percent    = 20;
      cpl_ready_percent = 85;
      rtx_ready_percent = 85;
      ent_ready_percent = 70;
      set_slices('h0, 0);

      fork
        window_straddle('h0a3, 32'h0012_3440, 16'h0600);
        window_straddle('h0a4, 32'hffff_ff6b, 16'h0640);
        window_advances('h0a5, 32'h0004_5600, 16'h0680);
        window_advances('h0a6, 32'h7fff_ffd1, 16'h06c0);
      join
      expect_count(0, DROP_REFUSED, 18, "refusals at base + 160");
      group_done("full window of 160, SACK bits across offset 128, advances of 128 to 160 and window updates");

      rtx_ready_percent = 100;
      window_timer();
      group_done("timer runs after SACK bits came down from the upper offsets");
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // NACK latency, timer expiries, and timers under a trimmed-NACK storm
    // -------------------------------------------------------------------------

    // the PSNs one expiry must retransmit while nothing else happens
    function void expected_run(int conn, ref bit [31:0] list[$]);
      list.delete();
      for (bit [31:0] p = model.base[conn]; p != model.next[conn] && list.size() < 8; p++) begin
        if (!model.is_marked(conn, p)) begin
          list.push_back(p);
        end
      end
    endfunction

    // Wait until each connection has had want expiries in all, compare each new
    // one with the oldest outstanding PSNs, and check the spacing of those after
    // the first skip.
    task watch_expiries(int conns[$], int want, int spacing[$], int skip, int most, bit exact = 1);
      int checked[$];
      int first[$];
      int due[$];
      int waited;

      foreach (conns[i]) begin
        checked.push_back(model.expiry_time[conns[i]].size());
        first.push_back(model.expiry_time[conns[i]].size());
        due.push_back(-1);
      end
      waited = 0;
      forever begin
        bit done;
        @(posedge core_clk);
        waited++;
        done = 1;
        foreach (conns[i]) begin
          int conn;
          int seen;
          conn = conns[i];
          seen = model.expiry_time[conn].size();
          if (due[i] < 0 && seen > checked[i]) begin
            due[i] = cycle + 40;
          end
          if (due[i] >= 0 && cycle >= due[i]) begin
            bit [31:0] list[$];
            expected_run(conn, list);
            if (exact && model.run_psn[conn] != list) begin
              fail($sformatf("timer expiry of conn %0d retransmitted %0d PSNs from %h, expected %0d from %h", conn,
                             model.run_psn[conn].size(), model.run_psn[conn].size() > 0 ? model.run_psn[conn][0] : 0,
                             list.size(), list.size() > 0 ? list[0] : 0));
            end
            if (spacing[i] > 0 && seen - first[i] > skip && seen >= 2) begin
              int gap;
              gap = model.expiry_time[conn][seen - 1] - model.expiry_time[conn][seen - 2];
              check(gap >= spacing[i] - 40 && gap <= spacing[i] + 40,
                    $sformatf("timer expiries of conn %0d %0d cycles apart, expected %0d", conn, gap, spacing[i]));
            end
            checked[i] = seen;
            due[i]     = -1;
          end
          if (checked[i] < want || due[i] >= 0) begin
            done = 0;
          end
        end
        if (done) begin
          break;
        end
        if (waited > most) begin
          foreach (conns[i]) begin
            int seen;
            seen = model.expiry_time[conns[i]].size();
            note($sformatf("conn %0d: %0d timer expiries, wanted %0d, the last at cycle %0d", conns[i], seen, want,
                           seen > 0 ? model.expiry_time[conns[i]][seen - 1] : -1));
          end
          bench_fail($sformatf("timer expiries missing after %0d cycles", most));
        end
      end
    endtask

    // Trimmed NACKs at one in ten cycles on one slice, each for a PSN still
    // outstanding and each with its own entropy value so that nothing is blacklisted
    task nack_storm(int conn, bit [31:0] base, int span, int count);
      for (int k = 0; k < count; k++) begin
        send_ack(nack_word(conn, base + k % span, 16'h0800 + 16'(k), 1));
        cycles(10);
      end
    endtask

    task run_retransmit();
      int        watched[$];
      int        spacing[$];
      int        earlier;
      bit [63:0] sack;

      max_cycles = 40000;
      power_up();
      set_slices('h0, 0);

      // NACK latency with everything else idle
      for (int s = 0; s < 4; s++) begin
        int        conn;
        bit [31:0] start;
        int        waited;
        conn  = s * 256 + 'h40 + s;
        start = 32'h5000 + 32'h100 * s;
        send_work(conn, start, 6, 1, 12'h010 + 12'(s));
        wait_served(conn);
        for (int k = 0; k < 2; k++) begin
          probe_armed = 1;
          send_ack(nack_word(conn, start + 2 + k, 16'h3000 + 16'(s), k[0]));
          waited = 0;
          while (probe_armed || probe_start >= 0) begin
            @(posedge core_clk);
            waited++;
            if (waited > 200) begin
              bench_fail("NACK retransmit request never came");
            end
          end
          cycles(30);
        end
        send_ack(ack_word(conn, start + 6));
        wait_quiet(50);
      end
      $display("FIGURE nack_latency_cycles %0d", nack_latency);
      group_done("NACK-to-retransmit latency");

      // outstanding PSNs for the timers on every slice: many, holes across the wrap, few, none, and one acknowledged
      send_work('h011, 32'h9000, 5, 1, 12'h011);
      for (int k = 1; k < 4; k++) begin
        send_work('h011, 32'h9000 + 5 * k, 5);
      end
      send_work('h122, 32'hffff_fff8, 4, 1, 12'h122);
      send_work('h122, 32'hffff_fffc, 4);
      send_work('h122, 32'h0000_0000, 4);
      send_work('h233, 32'h100, 3, 1, 12'h233);
      send_work('h344, 32'h200, 5, 1, 12'h344);
      send_work('h366, 32'h8000_0ffe, 6, 1, 12'h366);
      send_work('h255, 32'h4000_0000, 10, 1, 12'h255);
      send_work('h255, 32'h4000_000a, 10);
      send_work('h255, 32'h4000_0014, 10);
      send_work('h021, 32'h00c0_0000, 50, 1, 12'h021);
      send_work('h021, 32'h00c0_0032, 50);
      wait_sent();
      cycles(SERVED_AFTER + 20);
      sack    = 0;
      sack[1] = 1;
      sack[2] = 1;
      sack[4] = 1;
      sack[6] = 1;
      send_ack(ack_word('h122, 32'hffff_fffa, sack));
      send_ack(ack_word('h344, 32'h205));
      send_ack(ack_word('h255, 32'h4000_0001));
      wait_quiet(50);

      // A slice serves an op every other cycle, so an interval of 2 is the fastest
      // sweep it can keep: a tick of 512 cycles, and a timeout of one tick. The
      // retry limit is raised so that no connection is walked.
      reg_write(A_RETRY, 15);
      set_slices('h4, 1);
      set_slices('h0, 2);
      watched = '{'h011, 'h122, 'h233, 'h255, 'h366};
      spacing = '{512, 512, 512, 512, 512};
      watch_expiries(watched, 3, spacing, 1, 4000);

      // RTO 3 on slice 0, and a long one elsewhere
      reg_write(slice_reg(0, 'h4), 3);
      for (int s = 1; s < 4; s++) begin
        reg_write(slice_reg(s, 'h4), 15);
      end
      watched = '{'h011};
      spacing = '{1536};
      watch_expiries(watched, 6, spacing, 1, 6000);
      check(model.expiry_time['h344].size() == 0, "bench: timer expiry on a connection with nothing outstanding");
      group_done("timer expiries");

      // Timers keep their pace while trimmed NACKs of another connection of the
      // slice arrive at one in ten cycles. The NACKs take a fifth of the slots, so
      // the sweep runs at an interval of 4 (a tick of 1,024 cycles).
      reg_write(slice_reg(0, 'h4), 1);
      reg_write(slice_reg(0, 'h0), 4);
      earlier = model.rtx_checked;
      fork
        nack_storm('h021, 32'h00c0_0000, 100, 600);
        begin
          watched = '{'h011};
          spacing = '{1024};
          watch_expiries(watched, model.expiry_time['h011].size() + 3, spacing, 1, 6000);
        end
      join
      check(model.rtx_checked - earlier >= 600, "bench: the storm made fewer retransmit requests than NACKs");
      group_done("timer expiries under a trimmed-NACK storm");

      // a stopped sweep checks nothing
      set_slices('h0, 0);
      cycles(100);
      earlier = model.expiries;
      cycles(1000);
      check(model.expiries == earlier, "timer expiry with SWEEP_INTERVAL 0");
      group_done("stopped sweep");

      send_ack(ack_word('h011, 32'h9014));
      send_ack(ack_word('h122, 32'h0000_0004));
      send_ack(ack_word('h233, 32'h103));
      send_ack(ack_word('h255, 32'h4000_001e));
      send_ack(ack_word('h366, 32'h8000_1004));
      send_ack(ack_word('h021, 32'h00c0_0064));
      wait_quiet(50);

      long_interval();
      group_done("sweep interval above 2,048 cycles");
      reports_held();
      group_done("timer expiries with the report path backed up");
      finish_run();
    endtask

    // timer expiries seen so far on a group of connections
    function int expiries_of(int conns[$]);
      int total;
      total = 0;
      foreach (conns[i]) begin
        total += model.expiry_time[conns[i]].size();
      end
      return total;
    endfunction

    // Sixty-four connections of slice 0 with a packet outstanding expire at
    // every check, since RTO is 0. The sweep runs at an interval of 2 until it
    // reaches them and then at 2,500, which needs the upper bits of the count,
    // so successive expiries must come 2,500 cycles apart.
    task long_interval();
      int conns[$];
      int times[$];
      int seen;
      int waited;

      for (int k = 0; k < 64; k++) begin
        conns.push_back('h080 + k);
        send_work('h080 + k, 32'h0e00_0000 + 32'h100 * k, 1, 1, 12'h080 + 12'(k));
      end
      wait_sent();
      cycles(SERVED_AFTER + 20);
      reg_write(slice_reg(0, 'h4), 0);
      seen = expiries_of(conns);
      reg_write(slice_reg(0, 'h0), 2);
      waited = 0;
      while (expiries_of(conns) == seen) begin
        @(posedge core_clk);
        waited++;
        if (waited > 2000) begin
          bench_fail("long sweep interval: no expiry at an interval of 2");
        end
      end
      reg_write(slice_reg(0, 'h0), 2500);

      // a check already due when the interval changed may still come out
      cycles(100);
      seen   = expiries_of(conns);
      waited = 0;
      while (times.size() < 3) begin
        @(posedge core_clk);
        waited++;
        if (expiries_of(conns) != seen) begin
          seen = expiries_of(conns);
          times.push_back(cycle);
        end
        if (waited > 10000) begin
          bench_fail($sformatf("long sweep interval: %0d expiries in 10000 cycles at an interval of 2500", times.size()));
        end
      end
      for (int i = 1; i < times.size(); i++) begin
        check(times[i] - times[i - 1] >= 2460 && times[i] - times[i - 1] <= 2540,
              $sformatf("timer expiries %0d cycles apart at SWEEP_INTERVAL 2500", times[i] - times[i - 1]));
      end

      reg_write(slice_reg(0, 'h0), 0);
      foreach (conns[k]) begin
        send_ack(ack_word(conns[k], 32'h0e00_0001 + 32'h100 * k));
      end
      wait_quiet(50);
      reg_write(slice_reg(0, 'h4), 1);
    endtask

    // Timer expiries while path reports back up (slice 0). NACKs on every
    // slice, all with entropy values of one path monitor bank, keep the report
    // path full, so timeout reports wait in the slice's report queue. The
    // NACKs on slice 0 name the timed connections, since a NACK leaves the
    // retry count alone, and one in five names next, which makes no report,
    // so that timeout reports land in both queue entries. RETRY_LIMIT is 4 and
    // each connection expires three times, so no report may make a notice.
    // THRESHOLD at 255 keeps the NACKs from blacklisting.
    task reports_held();
      int timed[$];
      int flood[$];
      int spacing[$];
      int walks;
      bit flooding;

      for (int k = 0; k < 8; k++) begin
        timed.push_back('h0c0 + k);
        spacing.push_back(0);
        send_work('h0c0 + k, 32'h0f00_0000 + 32'h100 * k, 4, 1, 12'h0c0 + 12'(k));
      end
      for (int s = 1; s < 4; s++) begin
        flood.push_back(s * 256 + 'hc0);
        send_work(s * 256 + 'hc0, 32'h0f80_0000 + 32'h100 * s, 8, 1, 12'(s * 256 + 'hc0));
      end
      wait_sent();
      cycles(SERVED_AFTER + 20);
      reg_write(A_THRESHOLD, 255);
      reg_write(A_RETRY, 4);
      reg_write(slice_reg(0, 'h4), 1);
      walks    = model.walks;
      flooding = 1;
      reg_write(slice_reg(0, 'h0), 1);
      fork
        begin
          int k;
          k = 0;
          while (flooding) begin
            if (ack_queue.size() < 4) begin
              int conn;
              conn = k % 4 == 0 ? timed[(k / 4) % 8] : flood[k % 4 - 1];
              send_ack(nack_word(conn, model.base[conn] + (k / 4) % 5, 16'(4 * (k % 1024))));
              k++;
            end
            @(posedge core_clk);
          end
        end
        begin
          watch_expiries(timed, 3, spacing, 0, 12000);
          reg_write(slice_reg(0, 'h0), 0);
          flooding = 0;
        end
      join
      check(model.walks == walks, "bench: a connection reached RETRY_LIMIT while reports were held back");

      foreach (timed[k]) begin
        send_ack(ack_word(timed[k], 32'h0f00_0004 + 32'h100 * k));
      end
      foreach (flood[s]) begin
        send_ack(ack_word(flood[s], 32'h0f80_0008 + 32'h100 * (s + 1)));
      end
      wait_quiet(50);
      reg_write(A_RETRY, DEF_RETRY);
      reg_write(A_THRESHOLD, DEF_THRESHOLD);
    endtask

    // -------------------------------------------------------------------------
    // unreachable peers
    // -------------------------------------------------------------------------

    // wait until a connection has no events waiting at the ports
    task wait_transferred(int conn);
      int waited;
      waited = 0;
      while (conn_pending(conn)) begin
        @(posedge core_clk);
        waited++;
        if (waited > 20000) begin
          bench_fail($sformatf("events for connection %0d not accepted for 20000 cycles", conn));
        end
      end
    endtask

    // Retry limit on slice 1. Connection a has sent 4 packets of a 10-packet
    // request when its peer is declared unreachable, and connection b keeps
    // sending packets of an unfinished request through its walk.
    task unreachable_retry();
      int        conn_a;
      int        conn_b;
      bit [31:0] psn;
      int        after;
      int        waited;

      conn_a = 'h105;
      conn_b = 'h10a;
      send_work(conn_a, 32'h2000, 3, 1, 12'h0a1);
      send_work(conn_a, 32'h2003, 1);
      for (int i = 0; i < 4; i++) begin
        send_tx(tx_word(conn_a, 32'h2004 + i, i == 0, 0));
      end
      send_work(conn_b, 32'h3000, 2, 1, 12'h0b2);
      send_tx(tx_word(conn_b, 32'h3002, 1, 0));
      wait_sent();
      cycles(SERVED_AFTER + 20);
      reg_write(A_RETRY, 2);
      reg_write(slice_reg(1, 'h4), 1);
      reg_write(slice_reg(1, 'h0), 2);

      // b keeps sending while the walk closes it
      psn    = 32'h3003;
      after  = 0;
      waited = 0;
      while (after < 3) begin
        send_tx(tx_word(conn_b, psn, 0, 0));
        psn++;
        model.settle(conn_b, cycle);
        if (!model.is_open[conn_b] && !model.walk_open[conn_b]) begin
          after++;
        end
        cycles(25);
        waited += 25;
        if (waited > 8000) begin
          bench_fail("no walk after the retry limit");
        end
      end
      wait_settled(conn_a);
      reg_write(slice_reg(1, 'h0), 0);
      reg_write(A_RETRY, 7);

      // the other six packets of a's request come after the walk
      for (int i = 4; i < 10; i++) begin
        send_tx(tx_word(conn_a, 32'h2004 + i, 0, i == 9));
      end

      // closed: first packets complete as closed, the rest is dropped
      send_work(conn_a, 32'h9999, 1);
      send_work(conn_a, 32'h999a, 2);
      send_work(conn_b, 32'h3002, 1);
      wait_served(conn_a);
      send_ack(ack_word(conn_a, 32'h2010));

      // never opened since reset: sequence and peer 0
      send_work('h1ee, 32'h55, 2);
      send_work('h1ee, 32'h57, 1);
      wait_served(conn_a);

      // reopened, it works again
      send_work(conn_a, 32'h7000, 2, 1, 12'h0a2);
      wait_served(conn_a);
      send_ack(ack_word(conn_a, 32'h7002));
      wait_quiet(50);
      expect_count(1, DROP_CLOSED, 10, "transmits and ACKs on closed connections");
    endtask

    // A transmit that opens a new work request waits in the hub and ingress
    // behind other transmits of its slice while a NACK's notice starts the walk.
    // Recorded first, it is walked (status 2). Served after, it meets a closed
    // connection (status 3). The offset of the NACK moves the race.
    task unreachable_queued();
      int        conn;
      int        fillers[4];
      bit [31:0] psn;
      bit [31:0] filler_psn[4];
      int        walked;
      int        closed;

      conn = 'h2d0;
      psn  = 32'h0001_0000;
      for (int i = 0; i < 4; i++) begin
        fillers[i]    = 'h280 + i;
        filler_psn[i] = 32'h0002_0000 * (i + 1);
        send_work(fillers[i], filler_psn[i], 1, 1, 12'h280 + 12'(i));
        filler_psn[i]++;
      end
      wait_sent();
      cycles(SERVED_AFTER + 20);
      for (int i = 0; i < 4; i++) begin
        send_ack(ack_word(fillers[i], filler_psn[i]));
      end
      reg_write(A_MIN_CLEAN, 8191);

      walked = model.either_walked;
      closed = model.either_closed;
      for (int trial = 0; trial < 6; trial++) begin
        send_work(conn, psn, 1, 1, 12'h2d0 + 12'(trial));
        wait_served(conn);
        fork
          begin
            cycles(4 * trial);
            send_ack(nack_word(conn, psn, 16'h0c00 + 16'(trial)));
          end
          begin
            for (int k = 0; k < 12; k++) begin
              send_work(fillers[k % 4], filler_psn[k % 4], 1);
              filler_psn[k % 4]++;
            end
            send_work(conn, psn + 1, 1);
          end
        join
        wait_settled(conn);
        wait_sent();
        cycles(SERVED_AFTER);
        for (int i = 0; i < 4; i++) begin
          send_ack(ack_word(fillers[i], filler_psn[i]));
        end
        psn += 32'h100;
      end
      wait_quiet(50);
      reg_write(A_MIN_CLEAN, 64);
      note($sformatf("queued first packets behind a walk: %0d walked, %0d closed", model.either_walked - walked,
                     model.either_closed - closed));
      check(model.either_walked - walked + model.either_closed - closed == 6,
            "bench: a queued first packet did not get exactly one completion");
    endtask

    // Eight walks on slice 0 after a long wait, in which maintenance has had
    // no work and so holds all eight credits. Completions are held back until
    // the completion queue is full and first packets for a closed connection
    // wait in the ingress behind it. Eight NACKs then make eight notices. Walks
    // and transmits both need completion room, and once completions flow the
    // walks must take eight grants in a row, so their error completions leave
    // slice 0 as one unbroken block with no closed completion among them.
    task walks_on_credit();
      int        targets[$];
      bit [31:0] psn[$];
      int        filler;
      int        waited;
      int        first;
      int        last;
      int        found;
      int        slice_total;

      filler = 'h05f;
      for (int k = 0; k < 8; k++) begin
        targets.push_back('h050 + k);
        psn.push_back(32'h0050_0000 + 32'h100 * k);
        send_work(targets[k], psn[k], 1, 1, 12'h050 + 12'(k));
      end
      wait_sent();
      cycles(SERVED_AFTER + 20);
      reg_write(A_MIN_CLEAN, 8191);

      // completions stop and the transmits back up into slice 0
      cpl_ready_percent = 0;
      for (int k = 0; k < 24; k++) begin
        send_tx(tx_word(filler, 32'h10 + k, 1, 1));
      end
      cycles(200);
      foreach (targets[k]) begin
        send_ack(nack_word(targets[k], psn[k], 16'h0b00 + 16'(k)));
      end
      waited = 0;
      while (ack_queue.size() > 0 || ack_evt_valid) begin
        @(posedge core_clk);
        waited++;
        if (waited > 2000) begin
          bench_fail("walks on credit: NACKs not accepted while completions were held back");
        end
      end
      check(tx_queue.size() > 0, "bench: walks on credit: the transmits did not back up");

      // the notices arrive and the credit fills long before this
      cycles(300);
      cpl_log.delete();
      cpl_logging       = 1;
      cpl_ready_percent = 100;
      foreach (targets[k]) begin
        wait_settled(targets[k]);
      end
      wait_quiet(50);
      cpl_logging = 0;

      first       = -1;
      last        = -1;
      found       = 0;
      slice_total = 0;
      foreach (cpl_log[i]) begin
        if (cpl_log[i][9:8] != 0) begin
          continue;
        end
        if (cpl_log[i][23:22] == 2 && cpl_log[i][9:0] >= 'h050 && cpl_log[i][9:0] < 'h058) begin
          found++;
          if (first < 0) begin
            first = slice_total;
          end
          last = slice_total;
        end
        slice_total++;
      end
      check(found == 8, $sformatf("bench: walks on credit saw %0d error completions, not 8", found));
      check(last - first == 7, $sformatf("walks on credit: the 8 error completions of slice 0 are spread over %0d of its completions, so events took grants while walks had credit",
                                         last - first + 1));
      reg_write(A_MIN_CLEAN, 64);
      cpl_ready_percent = 80;
    endtask

    // A connection is walked and opened again while a notice from its first
    // opening may still be on its way. Its second NACK goes in before the walk,
    // behind the NACKs of lower connections of its slice, whose walks come first,
    // and of other slices, whose reports fill the path monitor. Transmits for a
    // never-opened connection keep the slice's event slots full, so walks get
    // only their share of slots. The late notice must not close the new opening.
    task unreachable_late();
      int        conn;
      int        idle_conn;
      int        lower[$];
      int        upper[$];
      int        flood[$];
      int        between[$];
      int        made;
      bit [31:0] psn;

      conn      = 'h380;
      idle_conn = 'h3e0;
      psn       = 32'h0040_0000;
      made      = 0;
      between   = '{0, 1, 2, 3, 4, 6};
      for (int i = 0; i < 12; i++) begin
        lower.push_back('h300 + i);
        upper.push_back('h3a0 + i);
        flood.push_back('h0a0 + i);
        flood.push_back('h1a0 + i);
        flood.push_back('h2a0 + i);
      end
      reg_write(A_MIN_CLEAN, 8191);

      foreach (between[trial]) begin
        bit maybe;

        // every connection open with one request outstanding
        send_work(conn, psn, 2, 1, 12'h380);
        foreach (lower[i]) begin
          send_work(lower[i], psn + 32'h10 * i, 1, 1, 12'h300 + 12'(i));
          send_work(upper[i], psn + 32'h10 * i, 1, 1, 12'h3a0 + 12'(i));
        end
        foreach (flood[i]) begin
          send_work(flood[i], psn + 32'h10 * i, 1, 1, 12'h0a0 + 12'(i));
        end
        wait_sent();
        cycles(SERVED_AFTER + 20);

        fork
          for (int k = 0; k < 160; k++) begin
            send_tx(tx_word(idle_conn, psn + k, 0, 0));
          end
          begin
            cycles(20);
            foreach (upper[i]) begin
              send_ack(nack_word(upper[i], psn + 32'h10 * i, 16'h0d00));
            end
            send_ack(nack_word(conn, psn, 16'h0d04));
            for (int i = 0; i < between[trial]; i++) begin
              send_ack(nack_word(lower[i], psn + 32'h10 * i, 16'h0d08));
              send_ack(nack_word(flood[i], psn + 32'h10 * i, 16'h0d0c));
            end
            send_ack(nack_word(conn, psn + 1, 16'h0d10));
            foreach (flood[i]) begin
              if (i >= between[trial]) begin
                if (i < lower.size()) begin
                  send_ack(nack_word(lower[i], psn + 32'h10 * i, 16'h0d14));
                end
                send_ack(nack_word(flood[i], psn + 32'h10 * i, 16'h0d18));
              end
            end
          end
          begin
            // Reopen as soon as the walk is seen and the second NACK has gone in,
            // ahead of the queued transmits. A second NACK that went in after
            // the walk was seen made no report, and it is left time to be
            // served, since the reopening could overtake it.
            wait_settled(conn);
            wait_transferred(conn);
            maybe = model.has_maybe_nack(conn);
            if (!maybe) begin
              cycles(SERVED_AFTER);
            end
            tx_queue.push_front(tx_word(conn, psn + 32'h0010_0001, 1, 1));
            tx_queue.push_front(tx_word(conn, psn + 32'h0010_0000, 1, 1, 1, 12'h381));
          end
        join
        wait_served(conn);
        send_ack(ack_word(conn, psn + 32'h0010_0001));
        wait_quiet(50);
        if (maybe && !model.has_maybe_nack(conn)) begin
          made++;
        end
        foreach (lower[i]) begin
          wait_settled(lower[i]);
          wait_settled(upper[i]);
        end
        foreach (flood[i]) begin
          wait_settled(flood[i]);
        end

        // the new opening is walked by a notice of its own only
        send_ack(nack_word(conn, psn + 32'h0010_0001, 16'h0d1c));
        wait_settled(conn);
        wait_quiet(50);
        psn += 32'h0100_0000;
      end
      reg_write(A_MIN_CLEAN, 64);
      note($sformatf("second NACK of the first opening made its notice in %0d of %0d trials", made, between.size()));
      check(made > 0, "bench: in no trial did the second NACK of the first opening make a notice");
    endtask

    // Every connection is open with one packet outstanding. Round m sends a
    // NACK, and so a notice, to each connection whose entry is a multiple of
    // 2^m, from m = 8 (entry 0 alone) down to m = 1 (every even entry), so that
    // the pending bits of each round leave the upper half of every aligned
    // group of 2^m entries empty. A last round takes every odd entry. Walked
    // connections open again for the next round. The others must never be
    // walked, and notices lost or sent to the wrong entry show as missing or
    // unexpected completions.
    task unreachable_many();
      bit [31:0] psn[CONNS];
      int        entries[$];
      int        value;
      int        walks;

      reg_write(A_MIN_CLEAN, 8191);

      // Connections that the cases above left open carry on from their next PSN
      for (int e = 0; e < 256; e++) begin
        for (int s = 0; s < 4; s++) begin
          int conn;
          conn = s * 256 + e;
          if (!model.is_open[conn]) begin
            wait_settled(conn);
            psn[conn] = $urandom;
            send_work(conn, psn[conn], 1, 1, 12'(conn));
          end else if (model.in_progress[conn] || model.tracker[conn].size() > 0
                       || model.next[conn] != model.base[conn]) begin
            bench_fail($sformatf("bench: connection %0d still busy before the notices on every slice", conn));
          end else begin
            psn[conn] = model.next[conn];
            send_work(conn, psn[conn], 1);
          end
        end
      end
      wait_sent();
      cycles(SERVED_AFTER + 20);

      value = 'h100;
      walks = model.walks;
      for (int m = 8; m >= 0; m--) begin
        entries.delete();
        for (int e = 0; e < 256; e += 1 << m) begin
          if (m > 0 || e % 2 == 1) begin
            entries.push_back(e);
          end
        end
        entries.shuffle();
        foreach (entries[i]) begin
          for (int s = 0; s < 4; s++) begin
            send_ack(nack_word(s * 256 + entries[i], psn[s * 256 + entries[i]], 16'(value)));
            value++;
          end
        end
        foreach (entries[i]) begin
          for (int s = 0; s < 4; s++) begin
            wait_settled(s * 256 + entries[i]);
          end
        end
        wait_quiet(50);
        check(model.walks - walks == value - 'h100, $sformatf("bench: %0d walks after %0d notices", model.walks - walks,
                                                              value - 'h100));
        if (m > 0) begin
          group_done($sformatf("walks of every entry that is a multiple of %0d", 1 << m));
        end else begin
          group_done("walks of every odd entry");
        end

        foreach (entries[i]) begin
          for (int s = 0; s < 4; s++) begin
            int conn;
            conn = s * 256 + entries[i];
            psn[conn] += 32'h0001_0000;
            send_work(conn, psn[conn], 1, 1, 12'(conn) ^ 12'(m));
          end
        end
        wait_sent();
        cycles(SERVED_AFTER + 20);
      end

      for (int c = 0; c < CONNS; c++) begin
        send_ack(ack_word(c, psn[c] + 1));
      end
      wait_quiet(50);
      reg_write(A_MIN_CLEAN, 64);
    endtask

    // -------------------------------------------------------------------------
    // walk under load (slice 0)
    // -------------------------------------------------------------------------

    // The interface gives no bound for a walk. This one is generous: it allows
    // for the NACK's own op, its report, the notice and a few maintenance slots.
    localparam int WALK_BOUND = 2000;
    localparam int WALK_WORK  = 7;

    bit        load_on;
    int        load_conns[$];
    bit [31:0] load_next[int];
    bit [31:0] load_acked[int];
    int        load_tx_turn;
    int        load_ack_turn;
    int        load_idle;

    // One-packet work requests, at most 6 held per connection
    function bit load_tx(output bit [95:0] word);
      for (int k = 0; k < load_conns.size(); k++) begin
        int conn;
        conn = load_conns[(load_tx_turn + k) % load_conns.size()];
        if (model.work_held(conn) + int'(load_next[conn] - model.next[conn]) < 6) begin
          word = tx_word(conn, load_next[conn], 1, 1);
          load_next[conn]++;
          load_tx_turn = (load_tx_turn + k + 1) % load_conns.size();
          return 1;
        end
      end
      return 0;
    endfunction

    // The cumulative ACK moves over every PSN its slice has surely recorded,
    // and repeats the last one when there is none.
    function bit [127:0] load_ack();
      int        conn;
      bit [31:0] cumulative;
      conn          = load_conns[load_ack_turn];
      load_ack_turn = (load_ack_turn + 1) % load_conns.size();
      cumulative    = load_acked[conn];
      while (cumulative != model.next[conn] && model.record_time[conn][cumulative % RING] <= cycle - SERVED_AFTER) begin
        cumulative++;
      end
      load_acked[conn] = cumulative;
      return ack_word(conn, cumulative);
    endfunction

    // Keep two events of each kind queued at the ports
    task keep_loaded();
      bit [95:0] word;
      while (load_on) begin
        if (tx_queue.size() < 2) begin
          if (load_tx(word)) begin
            send_tx(word);
          end else begin
            load_idle++;
          end
        end
        if (ack_queue.size() < 2) begin
          send_ack(load_ack());
        end
        @(posedge core_clk);
      end
    endtask

    // Both event ports carry slice 0 traffic without a break, so its ingress
    // FIFOs stay full and each ACK in flight holds completion room. The sweep
    // asks for a check every slot, timers with PSNs outstanding expire every
    // pass, and cpl_ready stays high. A NACK then makes a notice for a
    // connection with seven work requests held, and the walk must complete them
    // all within WALK_BOUND cycles of the NACK's transfer.
    task walk_under_load();
      int        timed[$];
      int        targets[$];
      bit [31:0] target_psn[$];
      int        first_expiries;
      int        saved_polite;
      int        start;
      int        worst;
      int        window_start;
      int        tx_before;
      int        ack_before;
      int        tx_stall_before;
      int        ack_stall_before;
      int        window;
      int        served;
      int        idle_expiries;

      load_conns.delete();
      for (int k = 0; k < 32; k++) begin
        timed.push_back(8 * k + 4);
      end
      for (int k = 0; k < 24; k++) begin
        load_conns.push_back(8 * k + 1);
      end
      targets = '{'h42, 'h86, 'hca, 'h2e, 'h13, 'h57, 'h9b, 'hdf};

      reg_write(A_RETRY, 15);
      reg_write(A_MIN_CLEAN, 8191);
      reg_write(slice_reg(0, 'h4), 1);
      reg_write(slice_reg(0, 'h0), 1);

      // outstanding PSNs for the timers, and work requests for the walks
      foreach (timed[i]) begin
        send_work(timed[i], model.next[timed[i]], 4);
      end
      foreach (targets[i]) begin
        bit [31:0] psn;
        psn = model.next[targets[i]];
        target_psn.push_back(psn);
        for (int w = 0; w < WALK_WORK; w++) begin
          send_work(targets[i], psn, 1 + w % 2);
          psn += 1 + w % 2;
        end
      end
      idle_expiries = model.expiries;
      wait_sent();

      // two idle passes of 512 cycles, so the timers are due before the load
      cycles(1100);
      check(model.expiries > idle_expiries, "bench: no timer expiry on slice 0 before the load");

      foreach (load_conns[i]) begin
        load_next[load_conns[i]]  = model.next[load_conns[i]];
        load_acked[load_conns[i]] = model.next[load_conns[i]];
      end
      load_tx_turn      = 0;
      load_ack_turn     = 0;
      load_idle         = 0;
      saved_polite      = polite_percent;
      polite_percent    = 0;
      cpl_ready_percent = 100;
      rtx_ready_percent = 100;
      worst             = 0;
      load_on           = 1;
      fork
        keep_loaded();
        begin
          cycles(300);
          window_start     = cycle;
          tx_before        = tx_sent;
          ack_before       = ack_sent;
          tx_stall_before  = tx_stalled;
          ack_stall_before = ack_stalled;
          first_expiries   = model.expiries;
          foreach (targets[trial]) begin
            int conn;
            int walks;
            int waited;
            conn  = targets[trial];
            walks = model.walks;

            // the spacing moves each NACK against the slice's slot rhythm
            cycles(150 + 37 * trial);
            send_ack(nack_word(conn, target_psn[trial] + 2, 16'h0e00 + 16'(trial)));
            waited = 0;
            while (model.walks == walks) begin
              @(posedge core_clk);
              waited++;
              if (waited > 200) begin
                bench_fail($sformatf("walk under load: no walk of connection %0d within 200 cycles of queuing its NACK", conn));
              end
            end
            start = model.close_time[conn];
            check(model.want_cpl[conn].size() == WALK_WORK, $sformatf("bench: walk of connection %0d expects %0d completions, not %0d",
                                                                      conn, model.want_cpl[conn].size(), WALK_WORK));
            while (model.want_cpl[conn].size() > 0 && cycle - start <= WALK_BOUND) begin
              @(posedge core_clk);
            end
            if (model.want_cpl[conn].size() > 0) begin
              fail($sformatf("walk under load: %0d of %0d error completions of connection %0d missing %0d cycles after its NACK",
                             model.want_cpl[conn].size(), WALK_WORK, conn, WALK_BOUND));
            end
            worst = cycle - start > worst ? cycle - start : worst;
            wait_settled(conn);
          end
          window = cycle - window_start;
          load_on = 0;
        end
      join

      served = tx_sent - tx_before + ack_sent - ack_before;
      $display("FIGURE walk_under_load_cycles %0d", worst);
      note($sformatf("walk under load: %0d cycles, %0d events, ports stalled %0d and %0d cycles, %0d expiries, %0d cycles short of transmits",
                     window, served, tx_stalled - tx_stall_before, ack_stalled - ack_stall_before,
                     model.expiries - first_expiries, load_idle));
      check(2 * (tx_stalled - tx_stall_before) >= window && 2 * (ack_stalled - ack_stall_before) >= window,
            "bench: an event port waited in fewer than half the cycles of the walk under load");
      check(served * 1000 >= 390 * window, $sformatf("slice 0 took %0d events per 1000 cycles under maintenance load, below 390",
                                                     served * 1000 / window));
      check(model.expiries > first_expiries, "bench: no timer expiry during the walk under load");
      check(load_idle == 0, "bench: the transmit source ran dry during the walk under load");

      // settle and put the registers back
      wait_sent();
      polite_percent = saved_polite;
      reg_write(slice_reg(0, 'h0), 0);
      cycles(SERVED_AFTER + 20);
      foreach (timed[i]) begin
        send_ack(ack_word(timed[i], model.next[timed[i]]));
      end
      foreach (load_conns[i]) begin
        send_ack(ack_word(load_conns[i], model.next[load_conns[i]]));
      end
      wait_quiet(50);
      reg_write(slice_reg(0, 'h4), 2);
      reg_write(A_MIN_CLEAN, 64);
      reg_write(A_RETRY, 7);
    endtask

    // A connection of slice 0 is walked with SACK marks in its bitmap and opens
    // again at the same PSNs. The new opening starts with an empty bitmap, so a
    // NACK for each of its packets makes a retransmit request.
    task unreachable_reopen();
      int        conn;
      bit [31:0] psn;
      bit [63:0] sack;

      conn = 'h0b3;
      if (model.is_open[conn]) begin
        psn = model.next[conn];
        send_work(conn, psn, 12);
      end else begin
        psn = 32'h0a00_0000;
        send_work(conn, psn, 12, 1, 12'h0b3);
      end
      wait_served(conn);
      sack    = 0;
      sack[1] = 1;
      sack[3] = 1;
      sack[6] = 1;
      sack[9] = 1;
      send_ack(ack_word(conn, psn, sack));
      wait_served(conn);
      reg_write(A_MIN_CLEAN, 8191);
      send_ack(nack_word(conn, psn + 1, 16'h0f40));
      wait_settled(conn);
      reg_write(A_MIN_CLEAN, 64);

      send_work(conn, psn, 12, 1, 12'h0b4);
      wait_served(conn);
      for (int i = 0; i < 12; i++) begin
        send_ack(nack_word(conn, psn + i, 16'h0f41 + 16'(i)));
      end
      wait_served(conn);
      send_ack(ack_word(conn, psn + 12));
      wait_quiet(50);
    endtask

    task run_unreachable();
      max_cycles = 60000;
      power_up();
      set_slices('h0, 0);
      cpl_ready_percent = 80;
      rtx_ready_percent = 80;

      unreachable_retry();
      group_done("walk on the retry limit, partly sent and trickling requests, closed connections");
      unreachable_queued();
      group_done("first packet queued behind a walk");
      walks_on_credit();
      group_done("eight walks on banked credit");
      unreachable_late();
      group_done("late notice from an earlier opening");
      unreachable_many();
      unreachable_reopen();
      group_done("opened again after a walk with SACK marks");
      walk_under_load();
      group_done("walk under load");
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // core reset alone, in mid-traffic
    // -------------------------------------------------------------------------

    task run_core_reset();
      int       id;
      ahb_res_t result;
      int       conn_x;
      int       conn_y;
      int       pulse_cycle;

      max_cycles = 20000;
      power_up();
      polite_percent    = 30;
      cpl_ready_percent = 80;
      rtx_ready_percent = 80;
      ent_ready_percent = 80;
      reg_write(slice_reg(1, 'h0), 20);
      reg_write(A_SCRATCH, 32'h1234_5678);
      traffic.conns_per_slice = 16;
      traffic.odd_percent     = 2;
      traffic.choose_members();
      traffic.tx_on  = 1;
      traffic.ack_on = 1;
      cycles(2500);

      // a write in flight when the reset asserts
      id = ahb_issue(1, A_SCRATCH, 32'ha5a5_0001);
      repeat (2) @(posedge hclk);
      #0.21;
      core_rst_n = 0;
      ahb_wait(id, result);
      judge(1, A_SCRATCH, 32'ha5a5_0001, 3'd2, result);
      check(result.error, "bench: the write in flight did not meet the reset");

      // a read that starts during the reset
      reg_check(A_SCRATCH);
      cycles(12);

      // events waiting at the ports for the first ready cycle
      traffic.tx_on  = 0;
      traffic.ack_on = 0;
      polite_percent = 0;
      conn_x = 'h2c3;
      conn_y = 'h1b4;
      send_tx(tx_word(conn_x, 32'h77, 1, 1, 1, 12'h2c3));
      send_ack(ack_word(conn_y, 9));

      // release, with a write whose address phase is the first hclk cycle after it
      @(negedge hclk);
      id = ahb_issue(1, A_SCRATCH, 32'h5a5a_0002);
      @(posedge hclk);
      #0.2;
      core_rst_n = 1;
      ahb_wait(id, result);
      judge(1, A_SCRATCH, 32'h5a5a_0002, 3'd2, result);
      wait_swept();
      cycles(2);
      note($sformatf("event ports ready %0d cycles after the core reset release", sweep_cycles));
      check(tx_taken_at == tx_first_ready, "waiting transmit event not taken in the first tx_evt_ready cycle");
      check(ack_taken_at == ack_first_ready, "waiting ACK event not taken in the first ack_evt_ready cycle");

      cycles(SERVED_AFTER);
      send_ack(ack_word(conn_x, 32'h78));
      wait_quiet(50);
      reg_check(A_SCRATCH);
      reg_check(slice_reg(1, 'h0));
      check_counters();
      group_done("core reset in mid-traffic, accesses across it, events in the first ready cycle");

      // a short reset pulse under a pending write
      id = ahb_issue(1, A_SCRATCH, 32'h7777_0003);
      repeat (2) @(posedge hclk);
      #0.13;
      core_rst_n = 0;
      cycles(3);
      #0.4;
      core_rst_n = 1;
      ahb_wait(id, result);
      judge(1, A_SCRATCH, 32'h7777_0003, 3'd2, result);
      check(result.error, "bench: the write did not meet the reset pulse");
      reg_check(A_STATUS);
      wait_swept();
      reg_check(A_SCRATCH);
      reg_check(A_STATUS);
      group_done("short core reset pulse under a pending write");

      // A pulse from 100 ps after a falling edge to 300 ps later, while idle,
      // with an event at each port and ent_ready high. No rising edge samples
      // it low, yet the partitions reset, so nothing may be taken and no
      // entropy value shown until their clear sweep has ended.
      ent_ready_percent = 100;
      reg_write(A_SCRATCH, 32'h3c3c_0004);
      wait_quiet(50);
      conn_x = 'h0d2;
      conn_y = 'h3a7;
      @(negedge core_clk);
      send_tx(tx_word(conn_x, 32'h91, 1, 1, 1, 12'h0d2));
      send_ack(ack_word(conn_y, 5));
      @(negedge core_clk);
      check(tx_evt_valid && ack_evt_valid && ent_ready, "bench: events or ent_ready not up before the pulse");
      pulse_cycle = cycle;
      #0.1;
      core_rst_n = 0;
      #0.3;
      core_rst_n = 1;
      check(cycle == pulse_cycle, "bench: the core reset pulse spanned a rising core_clk edge");
      @(negedge core_clk);
      check(!swept, "bench: the pulse was not taken as a core reset");
      wait_swept();
      cycles(2);
      note($sformatf("event ports ready %0d cycles after the pulse", sweep_cycles));
      check(tx_taken_at == tx_first_ready, "transmit event held across the pulse not taken in the first tx_evt_ready cycle");
      check(ack_taken_at == ack_first_ready, "ACK event held across the pulse not taken in the first ack_evt_ready cycle");

      cycles(SERVED_AFTER);
      send_ack(ack_word(conn_x, 32'h92));
      wait_quiet(50);
      check(ent_any, "bench: no entropy value taken after the pulse");
      reg_check(A_SCRATCH);
      reg_check(slice_reg(1, 'h0));
      reg_check(A_STATUS);
      check_counters();
      ent_ready_percent = 80;
      group_done("core reset pulse between rising edges, events held at the ports");

      // More resets in mid-traffic. Before each one, NACKs for a connection of
      // slice 0 that is not in the traffic meet a closed retransmit output, so
      // that its queue has moved by a different number of entries each time.
      polite_percent = 30;
      traffic.tx_on  = 1;
      traffic.ack_on = 1;
      for (int k = 0; k < 4; k++) begin
        bit [31:0] psn;
        psn = 32'h0300_0000 * (k + 1);
        send_work('h0f1, psn, 8, 1, 12'h0f1);
        cycles(600 + 137 * k);
        rtx_ready_percent = 0;
        for (int i = 0; i < 2 + k; i++) begin
          send_ack(nack_word('h0f1, psn + i, 16'h0f10 + 16'(i)));
        end
        cycles(60);
        rtx_ready_percent = 80;
        cycles(40);
        @(negedge core_clk);
        core_rst_n = 0;
        cycles(3 + k);
        #0.3;
        core_rst_n = 1;
        wait_swept();
      end
      group_done("resets in mid-traffic");

      // traffic again
      cycles(2000);
      traffic.tx_on     = 0;
      traffic.fill_acks = 0;
      cycles(1500);
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // hclk reset alone, in mid-traffic
    // -------------------------------------------------------------------------

    // hresetn low for exactly one hclk edge, released with the next queued
    // access in its address phase
    task hclk_reset_pulse();
      #0.4;
      hresetn <= 0;
      hreset_release = 1;
      while (hreset_release || !hresetn) begin
        @(posedge hclk);
      end
    endtask

    task run_hclk_reset();
      int       old_id;
      int       new_id;
      int       next_id;
      int       cut_short;
      ahb_res_t result;

      max_cycles = 30000;
      cut_short  = 0;
      power_up();
      cpl_ready_percent = 85;
      rtx_ready_percent = 85;
      ent_ready_percent = 85;
      reg_write(slice_reg(0, 'h0), 17);
      reg_write(slice_reg(2, 'h4), 3);
      reg_write(A_AGE, 20);
      reg_write(A_SCRATCH, 32'h1111_0000);
      traffic.conns_per_slice = 16;
      traffic.odd_percent     = 2;
      traffic.choose_members();
      traffic.tx_on  = 1;
      traffic.ack_on = 1;
      cycles(1000);

      // A write cut short at each point of its life, then a write in the first
      // cycle after hresetn rises. The new write must land after the old one.
      for (int variant = 0; variant < 4; variant++) begin
        old_id = ahb_issue(1, A_SCRATCH, 32'h2222_0000 + variant);
        repeat (1 + variant) @(posedge hclk);
        #0.4;
        hresetn <= 0;
        repeat (2 + variant) @(posedge hclk);
        new_id = ahb_issue(1, A_SCRATCH, 32'h3333_0000 + variant);
        release_hreset();
        ahb_wait(old_id, result);
        judge(1, A_SCRATCH, 32'h2222_0000 + variant, 3'd2, result);
        ahb_wait(new_id, result);
        judge(1, A_SCRATCH, 32'h3333_0000 + variant, 3'd2, result);
        reg_check(A_SCRATCH);
        cycles(300);
      end
      group_done("write cut short by hresetn, write in the first cycle after");

      // A read with its request or acknowledge high meets hresetn for one hclk
      // cycle. The write in the first cycle after must take effect, and neither
      // it nor the next read may finish with the old read's acknowledge or data.
      // The delay walks the pulse over the life of the read, and the two clocks
      // drift, so each delay meets the crossing at another phase.
      for (int trial = 0; trial < 16; trial++) begin
        int        delay;
        bit [31:0] old_address;
        bit [31:0] next_address;
        delay        = 1 + trial % 6;
        old_address  = trial % 2 ? A_ID : slice_reg(2, 'h4);
        next_address = trial % 2 ? slice_reg(2, 'h4) : A_ID;
        reg_write(A_SCRATCH, 32'h4444_0000 + trial);
        old_id = ahb_issue(0, old_address, 0);
        repeat (delay) @(posedge hclk);
        new_id  = ahb_issue(1, A_SCRATCH, 32'h5555_0000 + trial);
        next_id = ahb_issue(0, next_address, 0);
        hclk_reset_pulse();
        ahb_wait(old_id, result);
        judge(0, old_address, 0, 3'd2, result);
        cut_short += result.abandoned;
        ahb_wait(new_id, result);
        judge(1, A_SCRATCH, 32'h5555_0000 + trial, 3'd2, result);
        ahb_wait(next_id, result);
        judge(0, next_address, 0, 3'd2, result);
        reg_check(A_SCRATCH);
        cycles(20 + trial);
      end
      note($sformatf("%0d of 16 one-cycle hclk resets cut a read short", cut_short));
      check(cut_short >= 12, "bench: too few hclk resets met a read in progress");
      group_done("one-cycle hresetn under a read, write in the first cycle after");

      // nothing in flight: a read in the first cycle after
      @(negedge hclk);
      hresetn <= 0;
      repeat (3) @(posedge hclk);
      new_id = ahb_issue(0, A_ID, 0);
      release_hreset();
      ahb_wait(new_id, result);
      judge(0, A_ID, 0, 3'd2, result);

      // configuration untouched
      reg_check(slice_reg(0, 'h0));
      reg_check(slice_reg(2, 'h4));
      reg_check(A_AGE);
      reg_check(A_SCRATCH);
      group_done("configuration after hclk resets");
      cycles(1000);
      traffic.tx_on     = 0;
      traffic.fill_acks = 0;
      cycles(1500);
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // register map
    // -------------------------------------------------------------------------

    task write_defaults();
      reg_write(A_THRESHOLD, DEF_THRESHOLD);
      reg_write(A_MIN_CLEAN, DEF_MIN_CLEAN);
      reg_write(A_RETRY, DEF_RETRY);
      reg_write(A_AGING, DEF_AGING);
      reg_write(A_AGE, DEF_AGE);
      set_slices('h0, DEF_SWEEP);
      set_slices('h4, DEF_RTO);
    endtask

    // Each address bit flipped in turn around a few registers that hold
    // distinct values. Bits 12:2 must select another register, an unlisted
    // word or an ERROR block, and bits 31:13 must be ignored.
    task address_bits();
      bit [31:0] around[$];

      reg_write(A_SCRATCH, 32'h5c3a_a3c5);
      reg_write(A_AGE, 6'h2b);
      for (int s = 0; s < 4; s++) begin
        reg_write(slice_reg(s, 'h0), 16'h0100 + 16'(s));
        reg_write(slice_reg(s, 'h4), 12'h020 + 12'(s));
      end
      around = '{A_ID, A_SCRATCH, A_THRESHOLD, A_AGE, slice_reg(0, 'h0), slice_reg(3, 'h4), slice_reg(2, 'h58)};
      foreach (around[i]) begin
        for (int b = 2; b < 32; b++) begin
          reg_check(around[i] ^ (32'd1 << b));
        end
      end

      // writes one bit away from SCRATCH land where the decode says, or nowhere
      for (int b = 2; b < 32; b++) begin
        reg_write(A_SCRATCH ^ (32'd1 << b), 32'ha000_0000 + b);
        reg_check(A_SCRATCH);
      end
      for (int b = 2; b < 13; b++) begin
        reg_check(A_SCRATCH ^ (32'd1 << b));
      end
      write_defaults();
    endtask

    task run_registers();
      bit [31:0] listed[$];
      bit [31:0] unlisted[$];
      bit [31:0] read_only[$];
      bit [31:0] addresses[$];
      bit [31:0] values[$];
      bit        writes[$];
      ahb_res_t  result;
      bit [95:0] odd;

      max_cycles = 20000;
      power_up();
      cpl_ready_percent = 90;
      rtx_ready_percent = 90;

      listed = '{A_ID, A_SCRATCH, A_STATUS, A_THRESHOLD, A_MIN_CLEAN, A_RETRY, A_AGING, A_AGE, A_CLEAN, A_NOTICES,
                 A_REPORTS};
      for (int s = 0; s < 4; s++) begin
        listed.push_back(slice_reg(s, 'h0));
        listed.push_back(slice_reg(s, 'h4));
        for (int k = 0; k < 8; k++) begin
          listed.push_back(slice_reg(s, 'h40 + 4 * k));
        end
      end
      unlisted = '{32'h00c, 32'h010, 32'h3fc, 32'h414, 32'h43c, 32'h44c, 32'h7fc};
      for (int s = 0; s < 4; s++) begin
        unlisted.push_back(slice_reg(s, 'h8));
        unlisted.push_back(slice_reg(s, 'h3c));
        unlisted.push_back(slice_reg(s, 'h60));
        unlisted.push_back(slice_reg(s, 'h3fc));
      end

      // reset values, unlisted words and the two blocks that answer ERROR
      foreach (listed[i]) begin
        reg_check(listed[i]);
      end
      foreach (unlisted[i]) begin
        reg_check(unlisted[i]);
      end
      reg_check(32'h1800);
      reg_check(32'h1c00);
      reg_check(32'h1ffc);
      reg_write(32'h1804, 32'hffff_ffff);
      group_done("reset values and unmapped blocks");

      // writes keep only each field's width
      foreach (unlisted[i]) begin
        reg_write(unlisted[i], 32'hffff_ffff);
        reg_check(unlisted[i]);
      end
      values = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_a5a5, 32'h5a5a_5a5a};
      foreach (values[i]) begin
        reg_write(A_SCRATCH, values[i]);
        reg_check(A_SCRATCH);
      end
      addresses = '{A_THRESHOLD, A_MIN_CLEAN, A_RETRY, A_AGING, A_AGE};
      for (int s = 0; s < 4; s++) begin
        addresses.push_back(slice_reg(s, 'h0));
        addresses.push_back(slice_reg(s, 'h4));
      end
      foreach (addresses[i]) begin
        reg_write(addresses[i], 32'hffff_ffff);
        reg_check(addresses[i]);
        reg_write(addresses[i], 32'h5555_aaaa);
        reg_check(addresses[i]);
      end
      write_defaults();

      // read-only registers ignore writes
      read_only = '{A_ID, A_STATUS, A_CLEAN, A_NOTICES, A_REPORTS};
      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 8; k++) begin
          read_only.push_back(slice_reg(s, 'h40 + 4 * k));
        end
      end
      foreach (read_only[i]) begin
        reg_write(read_only[i], 32'h0000_5a5a);
        reg_check(read_only[i]);
      end
      group_done("field widths and read-only registers");

      // sizes other than a word, unaligned addresses, and a transfer to another subordinate: no effect
      reg_write(A_SCRATCH, 32'h0bad_cafe);
      for (int size = 0; size < 8; size++) begin
        if (size != 2) begin
          ahb_access(1, A_SCRATCH, 32'h1111_1111, 3'(size), 1, result);
          judge(1, A_SCRATCH, 32'h1111_1111, 3'(size), result);
          ahb_access(0, A_SCRATCH, 0, 3'(size), 1, result);
          judge(0, A_SCRATCH, 0, 3'(size), result);
        end
      end
      for (int offset = 1; offset < 4; offset++) begin
        ahb_access(1, A_SCRATCH + offset, 32'h2222_2222, 3'd2, 1, result);
        judge(1, A_SCRATCH + offset, 32'h2222_2222, 3'd2, result);
        ahb_access(0, A_ID + offset, 0, 3'd2, 1, result);
        judge(0, A_ID + offset, 0, 3'd2, result);
      end
      ahb_access(1, A_SCRATCH, 32'h3333_3333, 3'd2, 0, result);
      reg_check(A_SCRATCH);
      group_done("bad sizes, unaligned addresses, other subordinates");

      // back-to-back accesses, each address phase under the previous data phase
      addresses = '{A_SCRATCH, A_SCRATCH, A_ID, A_THRESHOLD, A_THRESHOLD, 32'h1c04, A_SCRATCH, slice_reg(3, 'h4),
                    slice_reg(3, 'h4), A_STATUS, slice_reg(1, 'h0), A_SCRATCH};
      writes    = '{1, 0, 0, 1, 0, 0, 1, 1, 0, 0, 0, 0};
      values    = '{32'hc001_d00d, 0, 0, 32'h0000_0009, 0, 0, 32'h1234_4321, 32'h0000_0007, 0, 0, 0, 0};
      reg_batch(writes, addresses, values);
      reg_write(A_THRESHOLD, DEF_THRESHOLD);
      reg_write(slice_reg(3, 'h4), DEF_RTO);
      group_done("back-to-back accesses");

      address_bits();
      group_done("every address bit, decoded and not decoded");

      // counters of every partition after a little traffic of every kind
      traffic.conns_per_slice = 8;
      traffic.odd_percent     = 10;
      traffic.choose_members();
      traffic.tx_on  = 1;
      traffic.ack_on = 1;
      for (int s = 0; s < 4; s++) begin
        odd     = tx_word(s * 256 + 'h77, 5, 1, 1, 1, 12'h777);
        odd[95] = 1;
        send_tx(odd);
        send_tx(tx_word(s * 256 + 'h78, 5, 0, 0));
        send_tx(tx_word(s * 256 + 'h79, 5, 1, 1));
      end
      cycles(1500);
      traffic.tx_on     = 0;
      traffic.fill_acks = 0;
      cycles(1500);
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // completions and retransmit requests held back under ACK and timer load
    // -------------------------------------------------------------------------

    // Every ACK below completes one work request, so with the outputs closed the
    // output queues fill and the back-pressure must reach the ACK port without
    // losing anything. Probe connections with 80 PSNs outstanding check that
    // every SACK bit of an ACK survives the wait in the port registers.
    task run_stall();
      int        conns[$];
      bit [31:0] next_psn[$];
      bit [31:0] ends[24][7];
      int        stalled_before;
      int        probes[12];
      bit [31:0] probe_base[12];
      bit [15:0] value;

      max_cycles = 40000;
      power_up();
      reg_write(A_RETRY, 15);
      set_slices('h4, 1);
      set_slices('h0, 4);

      gap_percent = 50;

      // With the outputs closed an ACK can wait in the ingress for as long as
      // the outputs stay closed, while timer checks of its connection go ahead
      model.ack_delay = 4000;

      for (int s = 0; s < 4; s++) begin
        for (int k = 0; k < 6; k++) begin
          conns.push_back(s * 256 + 16 * k + 3);
          next_psn.push_back(32'h0100_0000 * (k + 1) + 32'h40 * s);
        end
      end
      foreach (conns[i]) begin
        send_work(conns[i], next_psn[i], 1, 1, 12'(conns[i]));
        next_psn[i]++;
      end
      foreach (probes[p]) begin
        probes[p]     = (p % 4) * 256 + 'hc5 + 16 * (p / 4);
        probe_base[p] = $urandom;
        send_work(probes[p], probe_base[p] - 1, 1, 1, 12'(probes[p]));
      end
      value = 16'h0200;
      wait_sent();
      cycles(SERVED_AFTER + 20);
      foreach (conns[i]) begin
        send_ack(ack_word(conns[i], next_psn[i]));
      end
      foreach (probes[p]) begin
        send_ack(ack_word(probes[p], probe_base[p]));
      end

      for (int round = 0; round < 3; round++) begin
        // seven requests per connection with the outputs open
        cpl_ready_percent = 100;
        rtx_ready_percent = 100;
        wait_quiet(20);
        foreach (conns[i]) begin
          for (int w = 0; w < 7; w++) begin
            int count;
            count = 1 + $urandom % 3;
            send_work(conns[i], next_psn[i], count);
            next_psn[i] += count;
            ends[i][w] = next_psn[i];
          end
        end
        foreach (probes[p]) begin
          send_work(probes[p], probe_base[p], 80);
        end
        wait_sent();
        cycles(SERVED_AFTER + 20);

        // one ACK per request, and some NACKs, against closed outputs
        cpl_ready_percent = 0;
        rtx_ready_percent = 0;
        stalled_before    = ack_stalled;
        foreach (conns[i]) begin
          if (i % 3 == 2) begin
            send_ack(nack_word(conns[i], next_psn[i] - 1, 16'(4 * i + 1)));
          end
        end
        for (int w = 0; w < 7; w++) begin
          foreach (conns[i]) begin
            send_ack(ack_word(conns[i], ends[i][w]));
          end

          // Probe ACKs in the backed-up stream, each with a random SACK field
          // and a NACK for every PSN that the field covers. A NACK of a PSN
          // that the ACK marked is dropped, any other makes a retransmit request.
          if (w % 2 == 1) begin
            for (int p = 4 * (w / 2); p < 4 * (w / 2) + 4; p++) begin
              bit [31:0] cumulative;
              cumulative = probe_base[p] + $urandom % 16;
              send_ack(ack_word(probes[p], cumulative, {$urandom, $urandom}));
              for (int i = 0; i < 64; i++) begin
                send_ack(nack_word(probes[p], cumulative + 1 + i, value));
                value++;
              end
            end
          end
        end
        foreach (probes[p]) begin
          probe_base[p] += 80;
          send_ack(ack_word(probes[p], probe_base[p]));
        end
        cycles(400);
        check(ack_stalled > stalled_before, "bench: the ACK port never waited while the outputs were held");
        cpl_ready_percent = 30;
        rtx_ready_percent = 30;
        cycles(400);
        cpl_ready_percent = 0;
        rtx_ready_percent = 0;
        cycles(200);
        cpl_ready_percent = 100;
        rtx_ready_percent = 100;
        wait_quiet(100);
      end

      check(model.timer_checked > 0, "bench: no timer retransmits under load");
      group_done("outputs held under ACK, NACK and timer load");

      merge_order();
      group_done("round-robin merge of completions and retransmit requests");
      reports_one_bank();
      group_done("path reports of all four slices stalled at one bank, none lost or doubled");
      finish_run();
    endtask

    // REPORT_COUNT read without a model check
    task read_reports(output int reports);
      ahb_res_t result;
      ahb_access(0, A_REPORTS, 0, 3'd2, 1, result);
      check(!result.error && !result.abandoned, "AHB read of REPORT_COUNT failed");
      reports = result.rdata;
    endtask

    // NACKs sent as fast as the ACK port takes them, and the cycles that took
    task nack_burst(bit [127:0] words[$], output int taken);
      int start;
      int earlier;
      int waited;
      start   = cycle;
      earlier = ack_sent;
      foreach (words[k]) begin
        send_ack(words[k]);
      end
      waited = 0;
      while (ack_sent - earlier < words.size()) begin
        @(posedge core_clk);
        waited++;
        if (waited > 5000) begin
          bench_fail("report intake: NACK burst not accepted in 5000 cycles");
        end
      end
      taken = cycle - start;
    endtask

    // Path reports of all four slices stalled at the path monitor's intake.
    // The ports offer no ready for the intake, so every NACK names a value of
    // failure-table bank 0, which takes one report in two cycles while the ACK
    // port brings up to one NACK a cycle. The intake fills, the merge and the
    // slices' report queues back up, and the slices stop serving NACKs. A
    // burst spread over the four banks first gives the rate without the stall.
    // With BLACKLIST_THRESHOLD 4, each value of set A gets one report from
    // every slice and each of set B one from three, so a lost or doubled
    // report moves CLEAN_COUNT. A fourth report then blacklists set B too.
    task reports_one_bank();
      localparam int VALUES_PER_SET = 48;
      int         conns[4];
      bit [31:0]  psn[4];
      bit [127:0] words[$];
      int         clean_before;
      int         clean;
      int         reports_before;
      int         reports;
      int         spread_cycles;
      int         bank_cycles;
      int         stalled_before;
      int         total;
      int         saved_polite;
      int         saved_gap;

      cpl_ready_percent = 100;
      rtx_ready_percent = 100;
      wait_quiet(20);
      for (int v = 'hc00; v < 'hf00; v++) begin
        if (model.fail_upper[v] != 0) begin
          bench_fail($sformatf("bench: report intake: value %h already has NACK reports", v));
        end
      end
      reg_write(A_AGING, 0);
      reg_write(A_THRESHOLD, 4);
      for (int s = 0; s < 4; s++) begin
        conns[s] = s * 256 + 'h7e;
        psn[s]   = 32'h0d00_0000 * (s + 1);
        if (model.is_open[conns[s]]) begin
          bench_fail($sformatf("bench: report intake: connection %0d is already open", conns[s]));
        end
        send_work(conns[s], psn[s], 16, 1, 12'(conns[s]));
      end
      wait_sent();
      cycles(SERVED_AFTER + 20);
      read_clean(clean_before);
      read_reports(reports_before);
      saved_polite   = polite_percent;
      saved_gap      = gap_percent;
      polite_percent = 0;
      gap_percent    = 0;

      // the same count of NACKs spread over the four banks, once per value
      for (int k = 0; k < 2 * VALUES_PER_SET; k++) begin
        words.push_back(nack_word(conns[k % 4], psn[k % 4] + (k / 4) % 16, 16'h0c00 + 16'(k)));
      end
      nack_burst(words, spread_cycles);
      wait_quiet(50);

      // sets A (0xd00 up) and B (0xe00 up), every value in bank 0
      words.delete();
      for (int v = 0; v < VALUES_PER_SET; v++) begin
        for (int s = 0; s < 4; s++) begin
          words.push_back(nack_word(conns[s], psn[s] + (v + s) % 16, 16'h0d00 + 16'(4 * v)));
        end
        for (int s = 0; s < 4; s++) begin
          if (s != v % 4) begin
            words.push_back(nack_word(conns[s], psn[s] + (v + s + 7) % 16, 16'h0e00 + 16'(4 * v)));
          end
        end
      end
      stalled_before = ack_stalled;
      nack_burst(words, bank_cycles);
      wait_quiet(100);
      note($sformatf("report intake: %0d NACKs over four banks in %0d cycles, %0d to bank 0 in %0d cycles, ACK port waited %0d cycles",
                     2 * VALUES_PER_SET, spread_cycles, words.size(), bank_cycles, ack_stalled - stalled_before));
      check(bank_cycles * 2 * VALUES_PER_SET >= words.size() * spread_cycles * 3 / 2,
            "bench: NACKs to one bank went in less than 1.5 times slower than spread ones, so the report intake never held them");

      total = 2 * VALUES_PER_SET + words.size();
      read_reports(reports);
      check(16'(reports - reports_before) == total, $sformatf("REPORT_COUNT rose by %0d over %0d NACKs", 16'(reports - reports_before),
                                                              total));
      read_clean(clean);
      check(clean == clean_before - VALUES_PER_SET,
            $sformatf("CLEAN_COUNT %0d after sets of 4 and 3 reports per value at BLACKLIST_THRESHOLD 4, expected %0d", clean,
                      clean_before - VALUES_PER_SET));

      words.delete();
      for (int v = 0; v < VALUES_PER_SET; v++) begin
        words.push_back(nack_word(conns[v % 4], psn[v % 4] + v % 16, 16'h0e00 + 16'(4 * v)));
      end
      nack_burst(words, bank_cycles);
      wait_quiet(50);
      read_clean(clean);
      check(clean == clean_before - 2 * VALUES_PER_SET,
            $sformatf("CLEAN_COUNT %0d after a fourth report to each value of set B, expected %0d", clean,
                      clean_before - 2 * VALUES_PER_SET));

      polite_percent = saved_polite;
      gap_percent    = saved_gap;
      for (int s = 0; s < 4; s++) begin
        send_ack(ack_word(conns[s], psn[s] + 16));
      end
      wait_quiet(50);
      reg_write(A_THRESHOLD, DEF_THRESHOLD);
    endtask

    // EVT_COUNT of every slice, read without a model check, because events
    // held in the ingress are counted by the model but not yet by the slice
    task read_served(output int served[4]);
      ahb_res_t result;
      for (int s = 0; s < 4; s++) begin
        ahb_access(0, slice_reg(s, 'h40), 0, 3'd2, 1, result);
        check(!result.error && !result.abandoned, $sformatf("AHB read of slice %0d EVT_COUNT failed", s));
        served[s] = result.rdata[15:0];
      end
    endtask

    // results made by the events each slice served between the two counts
    function void early_results(int served_start[4], int served_end[4], output int early[4]);
      for (int s = 0; s < 4; s++) begin
        int served;
        served   = 16'(served_end[s] - served_start[s]);
        early[s] = 0;
        check(served <= held_yields[s].size(), $sformatf("bench: slice %0d served %0d events, %0d were sent", s, served,
                                                         held_yields[s].size()));
        for (int k = 0; k < served && k < held_yields[s].size(); k++) begin
          early[s] += held_yields[s][k];
        end
      end
    endfunction

    // After a slice sends, every other slice with a result waiting must send
    // before it sends again. A result still in a slice's pipeline is not yet
    // waiting, so transfers are judged only while every slice has two or more
    // results left that were made long before the release. The first
    // OUTPUT_CHOSEN transfers were chosen before the release and are not judged.
    function int judge_merge(string port, int early[4], int order[$]);
      int    taken[4];
      bit    sent[4];
      int    since[4][4];
      int    judged;
      string seen;

      for (int s = 0; s < 4; s++) begin
        taken[s] = 0;
        sent[s]  = 0;
        for (int x = 0; x < 4; x++) begin
          since[s][x] = 0;
        end
      end
      judged = 0;
      seen   = "";
      foreach (order[i]) begin
        int s;
        s = order[i];
        for (int x = 0; x < 4; x++) begin
          if (early[x] - taken[x] < 2) begin
            return judged;
          end
        end
        seen = {seen, $sformatf("%0d", s)};
        if (sent[s] && i >= OUTPUT_CHOSEN) begin
          for (int x = 0; x < 4; x++) begin
            if (x != s && since[s][x] == 0) begin
              fail($sformatf("%s merge: slice %0d sent again before slice %0d, which had results waiting (slices in order after the release: %s)",
                             port, s, x, seen));
              return judged;
            end
          end
          judged++;
        end
        sent[s] = 1;
        for (int x = 0; x < 4; x++) begin
          since[s][x] = 0;
          if (x != s) begin
            since[x][s]++;
          end
        end
        taken[s]++;
      end
      return judged;
    endfunction

    // Events sent against a closed output. With slice0_first, slice 0's events
    // go 300 cycles ahead of the others, so that whatever the output holds past
    // the merge at the release is slice 0's.
    task send_held(bit [127:0] words[$], int counts[$], bit slice0_first);
      foreach (held_yields[s]) begin
        held_yields[s].delete();
      end
      if (slice0_first) begin
        foreach (words[k]) begin
          if (words[k][9:8] == 0) begin
            send_ack(words[k]);
            held_yields[0].push_back(counts[k]);
          end
        end
        cycles(300);
      end
      foreach (words[k]) begin
        if (!slice0_first || words[k][9:8] != 0) begin
          send_ack(words[k]);
          held_yields[words[k][9:8]].push_back(counts[k]);
        end
      end
    endtask

    // the release, and the order of what follows
    task release_held(string port, bit slice0_first, int ready, int served_start[4]);
      int served_end[4];
      int order[$];
      int early[4];
      int judged;
      int leading;

      cycles(500);
      read_served(served_end);
      cycles(300);
      if (port == "completion") begin
        cpl_ready_percent = ready;
      end else begin
        rtx_ready_percent = ready;
      end
      wait_quiet(50);
      order_watch       = 0;
      cpl_ready_percent = 100;
      rtx_ready_percent = 100;
      order             = port == "completion" ? cpl_order : rtx_order;

      early_results(served_start, served_end, early);
      judged = judge_merge(port, early, order);
      note($sformatf("%s merge, ready %0d%%: %0d, %0d, %0d and %0d results made before the release, %0d of %0d transfers judged",
                     port, ready, early[0], early[1], early[2], early[3], judged, order.size()));
      check(judged >= 8, $sformatf("bench: only %0d %s transfers judged for merge order", judged, port));
      if (slice0_first) begin
        leading = 0;
        while (leading < order.size() && order[leading] == 0) begin
          leading++;
        end
        note($sformatf("%s merge: %0d of slice 0's results went first", port, leading));
        check(leading <= OUTPUT_CHOSEN, $sformatf("%s merge: %0d of slice 0's results left ahead of slices waiting since long before the release, at most %0d were chosen before",
                                                  port, leading, OUTPUT_CHOSEN));
      end
    endtask

    // Results of all four slices held at a closed output, then released. The
    // first round lets slice 0 fill the output alone and opens it fully, the
    // second mixes the slices and opens it half the time.
    task merge_order();
      int         cpl_conns[16];
      bit [31:0]  cpl_next[16];
      int         rtx_conns[8];
      bit [31:0]  rtx_base[8];
      int         ready[2];
      int         served_start[4];
      bit [127:0] words[$];
      int         counts[$];
      bit [15:0]  entropy;

      ready   = '{100, 50};
      entropy = 16'h0a00;

      // sweep stopped, so that no timer expiry adds results
      cpl_ready_percent = 100;
      rtx_ready_percent = 100;
      wait_quiet(20);
      set_slices('h0, 0);

      foreach (cpl_conns[i]) begin
        cpl_conns[i] = (i % 4) * 256 + 'h09 + 16 * (i / 4);
        cpl_next[i]  = 32'h2000_0000 * (i / 4 + 1) + 32'h100 * (i % 4);
        send_work(cpl_conns[i], cpl_next[i], 1, 1, 12'(cpl_conns[i]));
        cpl_next[i]++;
      end
      foreach (rtx_conns[i]) begin
        rtx_conns[i] = (i % 4) * 256 + 'h0d + 16 * (i / 4);
        rtx_base[i]  = 32'h3000_0000 * (i / 4 + 1) + 32'h100 * (i % 4);
        send_work(rtx_conns[i], rtx_base[i], 48, 1, 12'(rtx_conns[i]));
      end
      wait_sent();
      cycles(SERVED_AFTER + 20);
      foreach (cpl_conns[i]) begin
        send_ack(ack_word(cpl_conns[i], cpl_next[i]));
      end
      wait_quiet(20);

      for (int round = 0; round < 2; round++) begin
        // completions: seven requests per connection, ACKed three and four at a time
        foreach (cpl_conns[i]) begin
          for (int w = 0; w < 7; w++) begin
            send_work(cpl_conns[i], cpl_next[i] + w, 1);
          end
          cpl_next[i] += 7;
        end
        wait_sent();
        cycles(SERVED_AFTER + 20);
        words.delete();
        counts.delete();
        foreach (cpl_conns[i]) begin
          words.push_back(ack_word(cpl_conns[i], cpl_next[i] - 4));
          counts.push_back(3);
        end
        foreach (cpl_conns[i]) begin
          words.push_back(ack_word(cpl_conns[i], cpl_next[i]));
          counts.push_back(4);
        end
        read_served(served_start);
        cpl_ready_percent = 0;
        cpl_order.delete();
        order_watch = 1;
        send_held(words, counts, round == 0);
        release_held("completion", round == 0, ready[round], served_start);

        // retransmit requests: six NACKs per connection, one request each
        words.delete();
        counts.delete();
        for (int j = 0; j < 6; j++) begin
          foreach (rtx_conns[i]) begin
            words.push_back(nack_word(rtx_conns[i], rtx_base[i] + 6 * round + j, entropy));
            counts.push_back(1);
            entropy++;
          end
        end
        read_served(served_start);
        rtx_ready_percent = 0;
        rtx_order.delete();
        order_watch = 1;
        send_held(words, counts, round == 0);
        release_held("retransmit", round == 0, ready[round], served_start);
      end

      foreach (rtx_conns[i]) begin
        send_ack(ack_word(rtx_conns[i], rtx_base[i] + 48));
      end
      wait_quiet(20);
    endtask

    // -------------------------------------------------------------------------
    // entropy values and the blacklist
    // -------------------------------------------------------------------------

    task run_entropy();
      int        conn;
      int        position;
      int        waited;
      int        expected;
      bit [15:0] shown;
      bit [31:0] clean;

      max_cycles = 30000;
      power_up();
      set_slices('h0, 0);
      reg_write(A_AGING, 0);
      reg_write(A_THRESHOLD, 3);
      conn = 'h0f7;
      send_work(conn, 32'h500, 4, 1, 12'h0f7);
      wait_served(conn);

      // two NACKs leave a value clean, the third blacklists it
      send_ack(nack_word(conn, 32'h500, 16'h0123));
      send_ack(nack_word(conn, 32'h500, 16'h5123));
      wait_quiet(50);
      reg_check(A_CLEAN);
      send_ack(nack_word(conn, 32'h500, 16'ha123, 1));
      wait_quiet(50);
      reg_check(A_CLEAN);
      check(model.sure_count == 1, "bench: the third NACK did not blacklist");
      group_done("blacklisting at the threshold");

      // the order of one full pass of the clean-value generator
      waited = 0;
      while (!ent_order_done) begin
        cycles(100);
        waited += 100;
        if (waited > 12000) begin
          bench_fail("bench: the entropy values handed out never came round to the first one");
        end
      end
      note($sformatf("the clean-value generator hands out %0d values in a pass", ent_order.size()));

      // Values already queued for ent_data are dropped once blacklisted. Those
      // that the generator queues after the one shown are its next clean ones in
      // the pass, so blacklisting 48 of those covers its queue. The trials start
      // the NACKs at different points of the generator's refill.
      expected = model.sure_count;
      for (int trial = 0; trial < 16; trial++) begin
        int added;
        ent_ready_percent = 0;
        cycles(100 + trial);
        check(ent_valid, "no entropy value presented");
        shown    = ent_data;
        position = -1;
        foreach (ent_order[i]) begin
          if (ent_order[i] == shown[11:0]) begin
            position = i;
          end
        end
        if (position < 0) begin
          bench_fail($sformatf("bench: entropy value %h is not in the learned pass", shown));
        end
        reg_write(A_THRESHOLD, 1);
        added = 0;
        for (int k = 0; k < ent_order.size() && added < 48; k++) begin
          bit [11:0] value;
          value = ent_order[(position + k) % ent_order.size()];
          if (!model.black_maybe[value]) begin
            send_ack(nack_word(conn, 32'h501, {4'h0, value}));
            added++;
            if (trial % 4 != 0) begin
              wait_sent();
              cycles(trial % 4);
            end
          end
        end
        expected += added;
        wait_sent();
        cycles(60);
        ent_ready_percent = 100;
        cycles(300);
      end
      ent_ready_percent = 60;
      wait_quiet(50);
      reg_check(A_CLEAN);
      check(model.sure_count == expected, $sformatf("bench: %0d values blacklisted, expected %0d", model.sure_count,
                                                    expected));
      group_done("queued values blacklisted while ent_ready is low");

      // aging halves the counts and releases the blacklist
      reg_write(A_THRESHOLD, 3);
      send_ack(nack_word(conn, 32'h502, 16'h0456));
      send_ack(nack_word(conn, 32'h502, 16'h0456));
      wait_quiet(50);
      reg_write(A_AGE, 1);
      reg_write(A_AGING, 1);
      cycles(2600);
      reg_write(A_AGING, 0);
      reg_read(A_CLEAN, clean);
      check(clean == 4096, $sformatf("CLEAN_COUNT %0d after two aging passes with BLACKLIST_AGE 1, expected 4096", clean));
      send_ack(nack_word(conn, 32'h502, 16'h0456));
      wait_quiet(50);
      reg_read(A_CLEAN, clean);
      check(clean == 4096, $sformatf("CLEAN_COUNT %0d: aging did not halve a failure count of 2", clean));
      send_ack(nack_word(conn, 32'h502, 16'h0456));
      send_ack(nack_word(conn, 32'h502, 16'h0456));
      wait_quiet(50);
      reg_read(A_CLEAN, clean);
      check(clean == 4095, $sformatf("CLEAN_COUNT %0d after three NACKs at threshold 3, expected 4095", clean));
      group_done("aging");

      send_ack(ack_word(conn, 32'h504));
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // half the values blacklisted, and aging that releases them
    // -------------------------------------------------------------------------

    // CLEAN_COUNT read without a model check, for values the aging sweep releases
    task read_clean(output int clean);
      ahb_res_t result;
      ahb_access(0, A_CLEAN, 0, 3'd2, 1, result);
      check(!result.error && !result.abandoned, "AHB read of CLEAN_COUNT failed");
      clean = result.rdata;
    endtask

    // blacklisted values at each aging step position (bank e[1:0], word e[9:2]),
    // and how many of them the rate measurement released
    int black_at[1024];
    int released_early;

    // About half the values, each drawn at random, are blacklisted by NACKs at
    // a threshold of 1. The values of one word go to the slices in turn, so
    // their reports reach one bank in neighbouring cycles, while aging steps
    // take one bank slot in two. A pass at that interval outlasts the NACKs,
    // so no value is visited twice, and BLACKLIST_AGE 63 releases nothing.
    task blacklist_half(int conns[$]);
      bit [11:0] values[$];
      int        clean;

      for (int position = 0; position < 1024; position++) begin
        black_at[position] = 0;
        for (int field = 0; field < 4; field++) begin
          if ($urandom % 2 == 1) begin
            values.push_back({2'(field), 10'(position)});
            black_at[position]++;
          end
        end
      end
      reg_write(A_THRESHOLD, 1);
      reg_write(A_AGE, 63);
      reg_write(A_AGING, 4);
      foreach (values[k]) begin
        int conn;
        conn = conns[k % 4];
        while (ack_queue.size() > 8) begin
          @(posedge core_clk);
        end
        send_ack(nack_word(conn, model.base[conn] + (k / 4) % 8, {4'(k), values[k]}));
      end
      wait_quiet(50);
      reg_write(A_AGING, 0);
      read_clean(clean);
      check(clean == VALUES - values.size(), $sformatf("CLEAN_COUNT %0d after %0d values were blacklisted, expected %0d", clean,
                                                       values.size(), VALUES - values.size()));
      check(model.sure_count == values.size(), $sformatf("bench: %0d values blacklisted, expected %0d", model.sure_count,
                                                         values.size()));

      // No value was old enough to be released, which CLEAN_COUNT confirms, so
      // the model's blacklist is exact again.
      if (clean == VALUES - values.size()) begin
        model.aging_known = 1;
      end
    endtask

    // With no reports and aging stopped, the generator reads every word in
    // turn, so the values handed out repeat with a period of the clean count
    // and each period holds every clean value once. ent_ready at 50% keeps the
    // value queue full for most of it.
    task every_clean_value();
      int total;
      int waited;
      bit seen[VALUES];

      foreach (seen[value]) begin
        seen[value] = 0;
      end
      total             = VALUES - model.sure_count;
      ent_ready_percent = 50;
      cycles(200);
      ent_record.delete();
      ent_recording = 1;
      waited        = 0;
      while (ent_record.size() < 2 * total) begin
        cycles(100);
        waited += 100;
        if (waited > 8 * total) begin
          bench_fail($sformatf("every clean value: %0d values handed out in %0d cycles", ent_record.size(), waited));
        end
      end
      ent_recording = 0;
      ent_ready_percent = 100;

      for (int k = 0; k < total; k++) begin
        bit [11:0] value;
        value = ent_record[k];
        if (model.black_sure[value]) begin
          fail($sformatf("blacklisted value %h handed out", value));
          break;
        end
        if (seen[value]) begin
          fail($sformatf("value %h handed out twice in %0d transfers, with %0d values clean", value, total, total));
          break;
        end
        seen[value] = 1;
      end
      for (int k = total; k < 2 * total; k++) begin
        if (ent_record[k] != ent_record[k - total]) begin
          fail($sformatf("value %h handed out where the previous pass had %h, %0d transfers on", ent_record[k],
                         ent_record[k - total], total));
          break;
        end
      end
    endtask

    // The fewest and the most blacklisted values that any run of length
    // consecutive aging steps can meet
    function void window_range(int length, output int fewest, output int most);
      fewest = VALUES;
      most   = 0;
      for (int start = 0; start < 1024; start++) begin
        int total;
        total = 0;
        for (int k = 0; k < length; k++) begin
          total += black_at[(start + k) % 1024];
        end
        fewest = total < fewest ? total : fewest;
        most   = total > most ? total : most;
      end
    endfunction

    // Aging at the default AGING_INTERVAL of 64 cycles with BLACKLIST_AGE 1
    // releases the blacklisted values of each word it steps over. The steps
    // are counted between the writes that start and stop it, and the values
    // released must fit some run of that many consecutive words.
    task aging_rate();
      int at_start;
      int at_end;
      int start;
      int elapsed;
      int steps;
      int fewest;
      int most;
      int unused;

      reg_write(A_AGE, 1);
      read_clean(at_start);
      reg_write(A_AGING, DEF_AGING);
      start = cycle;
      cycles(1280);
      reg_write(A_AGING, 0);
      elapsed = cycle - start;
      read_clean(at_end);
      steps = elapsed / DEF_AGING;
      window_range(steps - 1, fewest, unused);
      window_range(steps + 1, unused, most);
      released_early = at_end - at_start;
      note($sformatf("aging at interval %0d: %0d values released in %0d cycles", DEF_AGING, at_end - at_start, elapsed));
      check(at_end - at_start >= fewest && at_end - at_start <= most,
            $sformatf("aging at interval %0d released %0d values in %0d cycles, expected %0d to %0d", DEF_AGING,
                      at_end - at_start, elapsed, fewest, most));
    endtask

    // At an interval of 4 a pass over the 1,024 words takes 4,096 cycles. No
    // blacklisted value is older than one visit, so with BLACKLIST_AGE 3 the
    // first pass releases nothing. With BLACKLIST_AGE 1 the next pass then
    // releases every value still blacklisted, at the pace of the steps.
    task aging_passes();
      localparam int INTERVAL = 4;
      localparam int PASS     = 1024 * INTERVAL;
      int at_start;
      int clean;
      int start;
      int steps;
      int fewest;
      int most;
      int unused;

      reg_write(A_AGE, 3);
      read_clean(at_start);
      reg_write(A_AGING, INTERVAL);
      cycles(PASS * 3 / 4);
      read_clean(clean);
      check(clean == at_start, $sformatf("CLEAN_COUNT %0d three quarters into an aging pass at BLACKLIST_AGE 3, expected %0d",
                                         clean, at_start));

      reg_write(A_AGE, 1);
      start = cycle;
      cycles(PASS / 2);
      read_clean(clean);
      steps = (cycle - start) / INTERVAL;
      window_range(steps - 16, fewest, unused);
      window_range(steps + 16, unused, most);
      check(clean - at_start >= fewest - released_early && clean - at_start <= most,
            $sformatf("CLEAN_COUNT rose by %0d in %0d aging steps at BLACKLIST_AGE 1, expected %0d to %0d", clean - at_start,
                      steps, fewest - released_early, most));
      cycles(PASS / 2 + 100);
      read_clean(clean);
      check(clean == VALUES, $sformatf("CLEAN_COUNT %0d after an aging pass at BLACKLIST_AGE 1, expected 4096", clean));
      reg_write(A_AGING, 0);
    endtask

    task run_blacklist();
      int        conns[$];
      bit [31:0] psn[4];

      max_cycles = 40000;
      power_up();
      set_slices('h0, 0);
      for (int s = 0; s < 4; s++) begin
        conns.push_back(s * 256 + 'h35);
        psn[s] = 32'h0700_0000 * (s + 1);
        send_work(conns[s], psn[s], 8, 1, 12'(conns[s]));
      end
      wait_sent();
      cycles(SERVED_AFTER + 20);

      blacklist_half(conns);
      check_counters();
      group_done("half the values blacklisted by same-bank reports from the four slices in turn");
      every_clean_value();
      group_done("every clean value handed out once a pass");
      aging_rate();
      group_done("aging rate at the default interval");
      aging_passes();
      group_done("aging passes and release");

      for (int s = 0; s < 4; s++) begin
        send_ack(ack_word(conns[s], psn[s] + 8));
      end
      finish_run();
    endtask

    // -------------------------------------------------------------------------
    // directed cases from the reference model
    // -------------------------------------------------------------------------

    task vector_send(bit [255:0] record);
      int earlier;
      int waited;
      waited = 0;
      if (record[255:248] == 8'h01) begin
        earlier = tx_sent;
        send_tx(record[95:0]);
        while (tx_sent == earlier) begin
          @(posedge core_clk);
          waited++;
          if (waited > 20000) begin
            bench_fail("vector transmit event not accepted for 20000 cycles");
          end
        end
      end else begin
        earlier = ack_sent;
        send_ack(record[127:0]);
        while (ack_sent == earlier) begin
          @(posedge core_clk);
          waited++;
          if (waited > 20000) begin
            bench_fail("vector ACK event not accepted for 20000 cycles");
          end
        end
      end
    endtask

    task play_case(string file_name);
      int       file;
      int       records;
      int       cpl_expected;
      int       rtx_expected;
      ahb_res_t result;

      file = $fopen(file_name, "r");
      if (file == 0) begin
        bench_fail($sformatf("cannot open %s", file_name));
      end
      $fclose(file);
      for (int i = 0; i < VECTOR_RECORDS; i++) begin
        vector_memory[i] = 0;
      end
      $readmemh(file_name, vector_memory);

      vector_cpl.delete();
      vector_rtx.delete();
      records = 0;
      while (records < VECTOR_RECORDS && vector_memory[records][255:248] != 8'h0f) begin
        case (vector_memory[records][255:248])
          8'h01, 8'h02, 8'h05, 8'h06, 8'h07, 8'h08: ;
          8'h03: vector_cpl.push_back(vector_memory[records][63:0]);
          8'h04: vector_rtx.push_back(vector_memory[records][63:0]);
          default: bench_fail($sformatf("%s record %0d: unknown type %h", file_name, records,
                                        vector_memory[records][255:248]));
        endcase
        records++;
      end
      if (records == VECTOR_RECORDS) begin
        bench_fail($sformatf("%s has no end record", file_name));
      end
      cpl_expected = vector_cpl.size();
      rtx_expected = vector_rtx.size();

      power_up();
      for (int i = 0; i <= records; i++) begin
        bit [255:0] record;
        bit [31:0]  address;
        record  = vector_memory[i];
        address = record[63:32];
        case (record[255:248])
          8'h01, 8'h02: vector_send(record);
          8'h05: cycles(record[31:0]);
          8'h06: begin
            ahb_access(1, address, record[31:0], 3'd2, 1, result);
            check(!result.error, $sformatf("%s record %0d: AHB write of %h ended with ERROR", file_name, i, address));
          end
          8'h07: begin
            ahb_access(0, address, 0, 3'd2, 1, result);
            check(!result.error, $sformatf("%s record %0d: AHB read of %h ended with ERROR", file_name, i, address));
            check(result.rdata == record[31:0], $sformatf("%s record %0d: AHB read of %h returned %h, expected %h",
                                                          file_name, i, address, result.rdata, record[31:0]));
          end
          8'h08: begin
            ahb_access(record[64], address, 0, 3'd2, 1, result);
            check(result.error, $sformatf("%s record %0d: AHB %s of %h ended with OKAY, expected ERROR", file_name, i,
                                          record[64] ? "write" : "read", address));
          end
          8'h0f: begin
            cycles(record[31:0]);
            if (vector_cpl.size() > 0) begin
              fail($sformatf("%s: %0d expected completions never came, the first %h", file_name, vector_cpl.size(),
                             vector_cpl[0]));
            end
            if (vector_rtx.size() > 0) begin
              fail($sformatf("%s: %0d expected retransmit requests never came, the first %h", file_name,
                             vector_rtx.size(), vector_rtx[0]));
            end
          end
          default: ;
        endcase
      end
      group_done($sformatf("%s: %0d records, %0d completions and %0d retransmit requests", file_name, records,
                           cpl_expected, rtx_expected));
    endtask

    // Every case file in turn, each from power-up. The reference model wrote
    // the expected outputs, so the bench model is off.
    task run_vectors();
      string files[$];
      files = '{"back_to_back", "sack_wrap", "refusal", "nack", "unreachable", "formats", "registers", "wide_window"};
      max_cycles = 60000;
      model_on       = 0;
      polite_percent = 0;
      vector_mode    = 1;
      foreach (files[i]) begin
        play_case({"tests/cases/", files[i], ".vec"});
      end
      bench_pass();
    endtask

  endclass

  test_runs runs;

  // The RTL's assertions judge pipeline state, which holds nothing until the reset has
  // reached every partition, so they are off until then. Gate-level runs start with
  // every register at one.
  bit reset_reached = 0;

  initial begin
    $assertoff;
    wait (reset_reached);
    $asserton;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));
    model   = new();
    traffic = new(model);
    runs    = new();

    case (test_name)
      "workload":    runs.run_workload();
      "edges":       runs.run_edges();
      "retransmit":  runs.run_retransmit();
      "unreachable": runs.run_unreachable();
      "core_reset":  runs.run_core_reset();
      "hclk_reset":  runs.run_hclk_reset();
      "registers":   runs.run_registers();
      "stall":       runs.run_stall();
      "entropy":     runs.run_entropy();
      "blacklist":   runs.run_blacklist();
      "vec":         runs.run_vectors();
      "window":      runs.run_window();
      default:       bench_fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
