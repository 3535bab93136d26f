`timescale 1ns / 1ps

module dunmore_rpt_tb;
  import rpt_tb_pkg::*;

  // CLOCKS AND RESETS
  real period_ns = 8.333;
  real hclk_period_ns = 20.0;
  logic rx_clk = 0;
  logic tx_clk = 0;
  logic hclk = 0;
  logic rx_rst_n = 1;
  logic tx_rst_n = 1;
  logic hresetn = 1;
  bit clocks_on = 0;

  // Half periods are rounded to whole picoseconds and complement each other, so that the period is exact.
  real high_ns = 4.166;
  real low_ns = 4.167;

  initial begin
    wait (clocks_on);
    forever begin
      #(low_ns) rx_clk = 1;
      #(high_ns) rx_clk = 0;
    end
  end

  // tx_clk runs at the same period with a phase offset
  initial begin
    wait (clocks_on);
    #(period_ns * 0.37);
    forever begin
      #(low_ns) tx_clk = 1;
      #(high_ns) tx_clk = 0;
    end
  end

  initial begin
    wait (clocks_on);
    #1.3;
    forever begin
      #(hclk_period_ns / 2.0) hclk = ~hclk;
    end
  end

  // DESIGN PORTS
  logic [65:0] up_word;
  logic [15:0] up_bc;
  logic [65:0] dn_word;
  logic [15:0] dn_bc;
  logic [15:0] dn_bc_link;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tlast;
  logic m_axis_tready;
  logic hsel;
  logic [7:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [7:0] scan_out;
  logic [65:0] up_sent;
  logic [15:0] up_bc_link;
  logic [15:0] dn_bc_model;
  logic [65:0] dn_word_link;

  bit models_run = 0;
  bit armed = 0;
  bit bc_force = 0;
  logic [15:0] bc_force_word = '0;
  logic test_mode = 0;
  logic scan_en = 0;

  assign dn_bc = bc_force ? bc_force_word : dn_bc_link;

  dunmore_rpt dut (
    .rx_clk(rx_clk),
    .rx_rst_n(rx_rst_n),
    .up_word(up_word),
    .up_bc(up_bc),
    .tx_clk(tx_clk),
    .tx_rst_n(tx_rst_n),
    .dn_word(dn_word),
    .dn_bc(dn_bc),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_clk(1'b0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // UPSTREAM NEIGHBOUR
  rpt_tb_up_sender upstream (
    .clk(rx_clk),
    .run(models_run),
    .word(up_sent),
    .bc(up_bc_link)
  );

  rpt_tb_word_link up_link (
    .clk(rx_clk),
    .word_in(up_sent),
    .word_out(up_word)
  );

  rpt_tb_bc_link up_bc_path (
    .clk(rx_clk),
    .bc_in(up_bc),
    .bc_out(up_bc_link)
  );

  // DOWNSTREAM NEIGHBOUR
  rpt_tb_word_link dn_link (
    .clk(tx_clk),
    .word_in(dn_word),
    .word_out(dn_word_link)
  );

  rpt_tb_dn_receiver downstream (
    .clk(tx_clk),
    .run(models_run),
    .word(dn_word_link),
    .bc(dn_bc_model)
  );

  rpt_tb_bc_link dn_bc_path (
    .clk(tx_clk),
    .bc_in(dn_bc_model),
    .bc_out(dn_bc_link)
  );

  rpt_tb_dn_monitor monitor (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .all_rst_n(hresetn || rx_rst_n || tx_rst_n),
    .armed(armed),
    .word(dn_word),
    .bc(dn_bc)
  );

  // DISPLAY CONTROLLER AND REGISTER PORT
  rpt_tb_axis_sink sink (
    .clk(tx_clk),
    .rst_n(tx_rst_n),
    .armed(armed),
    .tdata(m_axis_tdata),
    .tvalid(m_axis_tvalid),
    .tlast(m_axis_tlast),
    .tready(m_axis_tready)
  );

  rpt_tb_ahb_master ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .armed(armed),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  // UP PORT MONITOR
  longint rx_cycle = 0;
  longint rx_release_cycle = 0;
  logic [6:0] last_sync_epoch = '0;
  bit ack_waiting = 0;
  logic [7:0] ack_value = '0;
  longint ack_from = 0;
  int ack_latency_max = 0;
  int ack_samples = 0;
  int up_pause_words = 0;
  int up_non_none = 0;
  bit ack_measure = 0;

  // nak rule
  localparam int ACK_LIMIT = 6;
  int up_naks = 0;
  int up_confirms = 0;
  int naks_checked = 0;
  bit bc_floor_valid = 0;
  logic [7:0] bc_floor = '0;    // last ack or nak since the last confirmation
  longint gap_cycle[256];       // last cycle at the port with this sequence missing and a later one stored
  longint strict_since = 0;

  // second copy of a stored packet
  bit dup_check = 0;
  bit dup_watch = 0;
  bit dup_acked = 0;
  longint dup_from = 0;
  logic [7:0] dup_ack = '0;
  int dup_seen = 0;
  int dup_latency = 0;

  // ack log
  bit ack_log_on = 0;
  longint ack_log_cycle[$];
  logic [7:0] ack_log_seq[$];
  longint moved_cycle[256];     // last cycle at the port at which expected moved to this sequence

  initial begin
    for (int i = 0; i < 256; i++) begin
      gap_cycle[i] = -1000;
      moved_cycle[i] = -1000;
    end
  end

  // nak names a gap
  // The receiver acts on what reached up_word up to ACK_LIMIT cycles before, so a gap may have filled
  // at the port that recently. A nak below an earlier ack or nak names a packet the upstream has freed.
  function automatic void check_nak(logic [7:0] seq);
    if (bc_floor_valid && seq != bc_floor && seq_offset(bc_floor, seq) <= rpt_tb_ref::rx_window) begin
      fail($sformatf("up_bc sent a nak of %0d after an ack or nak of %0d", seq, bc_floor));
    end else if (rpt_tb_ref::mirror_mode == rpt_tb_ref::MIRROR_STRICT && rx_cycle - strict_since > ACK_LIMIT) begin
      naks_checked++;
      if (rx_cycle - gap_cycle[seq] > ACK_LIMIT) begin
        fail($sformatf("up_bc sent a nak of %0d, which is not missing behind a stored packet (expected %0d)",
                       seq, rpt_tb_ref::expected));
      end
    end
  endfunction

  // ack and no nak
  function automatic void check_duplicate_reply(logic [15:0] value);
    if (value[14:13] == BC_NAK) begin
      fail($sformatf("up_bc sent a nak of %0d after a second copy of a stored packet", value[12:5]));
    end
    if (value[14:13] == BC_ACK && value[12:5] == dup_ack && rx_cycle - dup_from + 1 <= ACK_LIMIT && !dup_acked) begin
      dup_acked = 1;
      dup_latency = int'(rx_cycle - dup_from) + 1;
    end
    if (rx_cycle - dup_from >= 16) begin
      dup_watch = 0;
      if (!dup_acked) begin
        fail($sformatf("no ack of %0d within %0d cycles of a second copy of a stored packet", dup_ack, ACK_LIMIT));
      end
    end
  endfunction

  always @(negedge rx_clk) begin
    logic [7:0] expected_before;
    int duplicates_before;
    rx_cycle++;
    if (!rx_rst_n) begin
      rx_release_cycle = rx_cycle;
      ack_waiting = 0;
      bc_floor_valid = 0;
      dup_watch = 0;
    end else if (armed) begin
      if (rx_cycle - rx_release_cycle > 8) begin
        if (!bc_good(up_bc)) begin
          fail($sformatf("up_bc word %h fails its check", up_bc));
        end else begin
          if (up_bc[14:13] == BC_NONE && up_bc[12:5] != 0) begin
            fail("up_bc word of kind none with a sequence");
          end
          if (up_bc[14:13] == BC_SYNC && !up_bc[12] && up_bc[11:5] != 0) begin
            fail("up_bc sync request with a non-zero epoch field");
          end
          if (up_bc[14:13] == BC_SYNC && up_bc[12]) begin
            if (up_bc[11:5] != last_sync_epoch) begin
              fail($sformatf("up_bc confirmed epoch %0d, last sync carried %0d", up_bc[11:5], last_sync_epoch));
            end
            rpt_tb_ref::mirror_confirmed();
            up_confirms++;
            bc_floor_valid = 0;
          end
          if (up_bc[14:13] == BC_NAK) begin
            up_naks++;
            check_nak(up_bc[12:5]);
          end
          if (up_bc[14:13] == BC_ACK || up_bc[14:13] == BC_NAK) begin
            bc_floor_valid = 1;
            bc_floor = up_bc[12:5];
          end
          if (dup_watch) begin
            check_duplicate_reply(up_bc);
          end
          if (!rpt_tb_ref::rx_loaded && up_bc != bc_make(1'b1, BC_NONE, 8'h00)) begin
            rpt_tb_ref::rx_loaded = 1;
          end
          if (up_bc[15]) begin
            up_pause_words++;
          end
          if (up_bc[14:13] != BC_NONE) begin
            up_non_none++;
          end
          if (ack_log_on && up_bc[14:13] == BC_ACK) begin
            ack_log_cycle.push_back(rx_cycle);
            ack_log_seq.push_back(up_bc[12:5]);
          end
          if (ack_waiting && up_bc[14:13] == BC_ACK && up_bc[12:5] == ack_value) begin
            ack_waiting = 0;
            if (ack_measure) begin
              ack_samples++;
              if (int'(rx_cycle - ack_from) + 1 > ack_latency_max) begin
                ack_latency_max = int'(rx_cycle - ack_from) + 1;
              end
            end
          end
        end
      end
      if (up_word[65:64] == KIND_SYNC && sync_data_good(up_word[63:0])) begin
        last_sync_epoch = up_word[6:0];
      end
      expected_before = rpt_tb_ref::expected;
      duplicates_before = rpt_tb_ref::stored_duplicates;
      rpt_tb_ref::mirror_word(up_word);
      if (rpt_tb_ref::mirror_mode == rpt_tb_ref::MIRROR_STRICT && rpt_tb_ref::expected != expected_before) begin
        moved_cycle[rpt_tb_ref::expected] = rx_cycle;
        ack_waiting = 1;
        ack_value = rpt_tb_ref::expected;
        ack_from = rx_cycle;
      end
      if (rpt_tb_ref::mirror_mode != rpt_tb_ref::MIRROR_STRICT) begin
        strict_since = rx_cycle;
      end else if (rpt_tb_ref::stored_id.size() > 0) begin
        gap_cycle[rpt_tb_ref::expected] = rx_cycle;
      end
      if (dup_check && rpt_tb_ref::stored_duplicates != duplicates_before) begin
        dup_seen++;
        dup_watch = 1;
        dup_acked = 0;
        dup_from = rx_cycle;
        dup_ack = rpt_tb_ref::expected;
      end
    end
  end

  // m_axis must stay quiet outside packets for this hop
  int axis_valid_cycles = 0;
  always @(negedge tx_clk) begin
    if (armed && m_axis_tvalid === 1'b1) begin
      axis_valid_cycles++;
    end
  end

  // RUN CONTROL
  string test_name = "workload";
  int seed = 1;
  int window_param = 96;
  int link_window = 96;
  realtime watchdog_ns = 200000.0;
  logic [31:0] test_random = 32'h1;
  int config_writes = 0;
  int bc_range_low = 0;
  bit bypass_check = 0;

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog expired in run %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  task automatic rx_cycles(int count);
    repeat (count) @(negedge rx_clk);
  endtask

  task automatic tx_cycles(int count);
    repeat (count) @(negedge tx_clk);
  endtask

  task automatic h_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask

  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    ahb.write(addr, data);
    if (addr >= REG_HOP && addr <= REG_PAUSE_PACKETS) begin
      config_writes++;
    end
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    ahb.read(addr, data);
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] value, string what);
    logic [31:0] data;
    ahb.read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, addr, data, value));
    end
  endtask

  // Counters are copied at most 2 us late, so the link must have been quiet for that long.
  task automatic counter_delta_expect(counter_t index, logic [31:0] previous, int delta, string what);
    logic [31:0] value;
    reg_read(REG_RX_PACKETS + 8'(4 * index), value);
    if (int'(value - previous) != delta) begin
      fail($sformatf("%s: %s went up by %0d, expected %0d", what, counter_name(index), value - previous, delta));
    end
  endtask

  task automatic counter_read(counter_t index, output logic [31:0] value);
    reg_read(REG_RX_PACKETS + 8'(4 * index), value);
  endtask

  // A configuration copy takes a few cycles of each clock; two copies cover a write during a copy.
  task automatic config_settle();
    h_cycles(60);
  endtask

  task automatic offer_packets(int count, int length_min, int length_max, int local_percent);
    int length;
    logic [7:0] hop;
    for (int i = 0; i < count; i++) begin
      length = length_min + random_below(test_random, length_max - length_min + 1);
      if (random_below(test_random, 100) < local_percent) begin
        hop = rpt_tb_ref::link_hop[7:0];
      end else begin
        hop = rpt_tb_ref::link_hop[7:0] + 8'd1 + random_below(test_random, 200);
      end
      void'(rpt_tb_ref::offer(hop, length));
    end
  endtask

  function automatic bit link_up();
    return !upstream.in_episode && monitor.epoch_known && !monitor.in_episode && !monitor.request_pending;
  endfunction

  task automatic wait_link_up(string what);
    int waited;
    waited = 0;
    while (!link_up()) begin
      tx_cycles(1);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("links did not come up %s (upstream episode %0b, dn_word episode %0b, sync seen %0b)",
                       what, upstream.in_episode, monitor.in_episode, monitor.epoch_known));
        return;
      end
    end
  endtask

  // Waits until every offered packet has been sent and everything committed has left.
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while (rpt_tb_ref::offer_queue.size() > 0 || upstream.base != upstream.next || upstream.in_episode
           || rpt_tb_ref::must_pending() > 0 || !link_up()) begin
      tx_cycles(16);
      waited += 16;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d offers waiting, %0d committed packets pending",
                       rpt_tb_ref::offer_queue.size(), rpt_tb_ref::must_pending()));
        return;
      end
    end
    tx_cycles(200);
    rpt_tb_ref::mirror_requiet(upstream.next);
  endtask

  // BRING-UP
  task automatic check_reset_values();
    reg_expect(REG_ID, ID_VALUE, "reset value");
    reg_read(REG_WINDOW, window_param);
    if (window_param < 64 || window_param > 128) begin
      fail($sformatf("WINDOW resets to %0d, outside 64 to 128", window_param));
    end
    reg_expect(REG_HOP, 32'h0, "reset value");
    reg_expect(REG_TIMEOUT, 32'h400, "reset value");
    reg_expect(REG_HOLDOFF, 32'h80, "reset value");
    reg_expect(REG_PAUSE_WORDS, 32'h190, "reset value");
    reg_expect(REG_PAUSE_PACKETS, window_param - 24, "reset value");
  endtask

  task automatic set_link_hop(logic [7:0] hop);
    reg_write(REG_HOP, {24'h0, hop});
    config_settle();
    rpt_tb_ref::link_hop = hop;
  endtask

  // The resets start high and fall at 1 ns, so that every asynchronous reset sees an edge even behind a
  // clock gate that is closed.
  task automatic bring_up();
    #1.0;
    rx_rst_n = 0;
    tx_rst_n = 0;
    hresetn = 0;
    clocks_on = 1;
    #(period_ns * 6);
    @(negedge hclk);
    hresetn = 1;
    #(period_ns * 1.5);
    rx_rst_n = 1;
    #(period_ns * 0.6);
    tx_rst_n = 1;
    @(negedge rx_clk);
    models_run = 1;
    armed = 1;
    check_reset_values();
    link_window = window_param;
    upstream.window = window_param;
    downstream.window = window_param;
    monitor.window = window_param;
    rpt_tb_ref::rx_window = window_param;
    wait_link_up("after the first reset");
    set_link_hop(8'h05);
  endtask

  // FINAL CHECKS
  task automatic check_counters();
    logic [31:0] value;
    int low[COUNTER_COUNT];
    int high[COUNTER_COUNT];
    int resend_total;
    h_cycles(150);
    for (int i = 0; i < TX_PACKETS; i++) begin
      low[i] = rpt_tb_ref::count_min[i];
      high[i] = rpt_tb_ref::count_max[i];
    end
    low[TX_PACKETS] = monitor.new_packets - monitor.episodes;
    high[TX_PACKETS] = monitor.new_packets;
    low[TX_LOCAL] = sink.packets;
    high[TX_LOCAL] = sink.packets;
    low[TX_NAK_RESENDS] = 0;
    high[TX_NAK_RESENDS] = monitor.nak_resends_possible;
    low[TX_TIMEOUT_RESENDS] = monitor.timeout_resends_certain;
    high[TX_TIMEOUT_RESENDS] = monitor.resends;
    low[TX_BC_ERRORS] = monitor.bc_errors;
    high[TX_BC_ERRORS] = monitor.bc_errors;
    low[TX_BC_RANGE] = bc_range_low;
    high[TX_BC_RANGE] = monitor.bc_range_possible;
    low[TX_SYNC_DROPS] = monitor.sync_drops_min;
    high[TX_SYNC_DROPS] = monitor.sync_drops_max;
    low[TX_SYNC_EPISODES] = monitor.episodes;
    high[TX_SYNC_EPISODES] = monitor.episodes;
    resend_total = 0;
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      reg_read(REG_RX_PACKETS + 8'(4 * i), value);
      $display("counter %s %0d (expected %0d to %0d)", counter_name(i), value, low[i], high[i]);
      if (value[31:16] != 0 || int'(value) < low[i] || int'(value) > high[i]) begin
        fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(i), value, low[i], high[i]));
      end
      if (i == TX_NAK_RESENDS || i == TX_TIMEOUT_RESENDS) begin
        resend_total += int'(value);
      end
    end
    if (resend_total < monitor.resends - monitor.episodes || resend_total > monitor.resends) begin
      fail($sformatf("resend counters add up to %0d, dn_word carried %0d resends", resend_total, monitor.resends));
    end
  endtask

  task automatic check_status(logic [31:0] expected_status);
    reg_expect(REG_STATUS, expected_status, "STATUS");
  endtask

  // RESETS IN TEST MODE
  // With test_mode and scan_en high every domain runs from scan_clk, which stays low here, so the
  // port flops hold their values and only a reset port can change them.
  task automatic check_reset_bypass();
    logic [65:0] word_held;
    logic [15:0] bc_held;
    logic [31:0] value;
    int waited;

    // local packet held, forwarded ones leaving
    sink.hold = 1;
    void'(rpt_tb_ref::offer(rpt_tb_ref::link_hop[7:0], 4));
    offer_packets(6, 32, 32, 0);
    waited = 0;
    while (!(m_axis_tvalid === 1'b1 && dn_word[65:64] != KIND_IDLE && up_bc != bc_make(1'b1, BC_NONE, 8'h00))
           && waited < 3000) begin
      @(negedge tx_clk);
      waited++;
    end
    if (waited >= 3000) begin
      fail("no local packet waited on m_axis while dn_word was busy");
      return;
    end

    // freeze
    armed = 0;
    models_run = 0;
    test_mode = 1;
    scan_en = 1;
    word_held = dn_word;
    bc_held = up_bc;
    tx_cycles(8);
    if (dn_word !== word_held || m_axis_tvalid !== 1'b1 || up_bc !== bc_held) begin
      fail("port flops changed with test_mode and scan_en high and scan_clk low");
    end

    // tx_rst_n alone
    tx_rst_n = 0;
    #1.0;
    if (dn_word !== '0 || m_axis_tvalid !== 1'b0) begin
      fail("tx_rst_n in test mode did not reset dn_word and m_axis_tvalid");
    end
    if (up_bc !== bc_held) begin
      fail("tx_rst_n in test mode changed up_bc");
    end

    // rx_rst_n alone
    rx_rst_n = 0;
    #1.0;
    if (up_bc !== bc_make(1'b1, BC_NONE, 8'h00)) begin
      fail($sformatf("rx_rst_n in test mode left up_bc at %h", up_bc));
    end

    // hresetn pulsed while the register port has no clock
    hresetn = 0;
    #(hclk_period_ns);
    hresetn = 1;
    #(hclk_period_ns);
    scan_en = 0;
    @(negedge hclk);
    test_mode = 0;
    h_cycles(2);
    reg_read(REG_HOP, value);
    if (value !== 32'h0) begin
      fail($sformatf("hresetn in test mode left HOP at 0x%02h", value));
    end
    reg_expect(REG_ID, ID_VALUE, "after test mode");
  endtask

  task automatic finish_run(int drain_limit);
    drain(drain_limit);
    check_counters();
    check_status(32'h07);
    rpt_tb_ref::check_drained();
    if (bypass_check) begin
      check_reset_bypass();
    end
    if (failures == 0) begin
      $display("run %s: %0d packets offered, %0d local and %0d forwarded delivered", test_name,
               rpt_tb_ref::next_id - 1, rpt_tb_ref::delivered_local, rpt_tb_ref::delivered_forward);
      $display("upstream: %0d resends, %0d sync episodes, %0d pause cycles; receive mirror left exact mode %0d times",
               upstream.resends, upstream.episodes, upstream.pause_cycles, rpt_tb_ref::loose_events);
      $display("up_bc: %0d naks, %0d checked against the receive mirror", up_naks, naks_checked);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // RUNS
  // WORKLOAD
  task automatic run_workload();
    int words_before;
    realtime start_ns;
    real gbps;
    offer_packets(240, 32, 32, 0);
    tx_cycles(1500);
    words_before = monitor.non_idle_words;
    start_ns = $realtime;
    tx_cycles(4096);
    gbps = 64.0 * (monitor.non_idle_words - words_before) / ($realtime - start_ns);
    $display("FIGURE forward_gbps %.4f", gbps);
    if (gbps < 7.68) begin
      fail($sformatf("sustained forward rate %.4f Gb/s is below 7.68", gbps));
    end
  endtask

  // IDLE
  task automatic run_idle();
    int words_before;
    int bc_before;
    int pause_before;
    int valid_before;
    tx_cycles(200);
    words_before = monitor.non_idle_words;
    bc_before = up_non_none;
    pause_before = up_pause_words;
    valid_before = axis_valid_cycles;
    tx_cycles(3000);
    if (monitor.non_idle_words != words_before) begin
      fail($sformatf("%0d non-idle words on dn_word while idle", monitor.non_idle_words - words_before));
    end
    if (up_non_none != bc_before || up_pause_words != pause_before) begin
      fail("up_bc carried more than words of kind none while idle");
    end
    if (axis_valid_cycles != valid_before) begin
      fail("m_axis_tvalid rose while idle");
    end
  endtask

  // LATENCY
  task automatic inject_bc(logic [15:0] value);
    @(negedge tx_clk);
    bc_force_word <= value;
    bc_force <= 1;
    @(negedge tx_clk);
    bc_force <= 0;
  endtask

  // Loses one forwarded packet quietly at the downstream receiver and returns its sequence number.
  task automatic lose_quietly(int length, output logic [7:0] target);
    int packets_before;
    target = monitor.next;
    downstream.send_naks = 0;
    downstream.ignore_seq[target] = 1;
    packets_before = monitor.new_packets;
    void'(rpt_tb_ref::offer(rpt_tb_ref::link_hop[7:0] + 8'd40, length));
    while (monitor.new_packets == packets_before) begin
      tx_cycles(1);
    end
  endtask

  task automatic run_latency();
    logic [7:0] target;
    int resends_before;
    int waited;
    int resend_max;
    upstream.gap = 150;
    ack_measure = 1;
    offer_packets(16, 1, 32, 25);
    drain(20000);
    ack_measure = 0;
    upstream.gap = 0;
    resend_max = 0;
    for (int trial = 0; trial < 6; trial++) begin
      lose_quietly(1 + trial * 6, target);
      tx_cycles(monitor.holdoff + 60);
      resends_before = monitor.resends;
      inject_bc(bc_make(1'b0, BC_NAK, target));
      waited = 0;
      while (monitor.resends == resends_before && waited < 100) begin
        tx_cycles(1);
        waited++;
      end
      if (monitor.resends == resends_before) begin
        fail($sformatf("no resend after a nak of packet %0d", target));
      end else if (monitor.resend_latency + 1 > resend_max) begin
        resend_max = monitor.resend_latency + 1;
      end
      tx_cycles(100);
    end
    downstream.send_naks = 1;
    if (ack_samples == 0) begin
      fail("no ack turnaround was measured");
    end
    $display("FIGURE ack_turnaround_cycles %0d", ack_latency_max);
    $display("FIGURE resend_start_cycles %0d", resend_max);
    fill_gap_below_slot_wrap();
    check_naks_during_packets();
    check_replay_ring_fill();
    for (int trial = 0; trial < 12; trial++) begin
      fill_stored_run(run_sizes[trial / 2], trial % 2 == 1);
    end
  endtask

  // FILLED GAP
  // Packets b + 1 to b + k are stored behind a lost packet b, which arrives after the link has been
  // idle. The gap fills with the whole run at once, so the first ack after b's trailer carries b + k + 1,
  // and a packet that follows b back to back is acknowledged as soon as any other.
  int run_sizes[6] = '{4, 11, 22, 31, 38, 40};

  // The first logged ack after a cycle at the port that carries least or a later sequence, as its
  // latency and sequence. The latency is -1 if none came within 300 cycles of the last move.
  function automatic void first_ack_after(longint from, logic [7:0] least, output int latency,
                                          output logic [7:0] seq);
    latency = -1;
    seq = '0;
    foreach (ack_log_cycle[i]) begin
      if (ack_log_cycle[i] > from && seq_offset(ack_log_seq[i], least) < 128) begin
        latency = int'(ack_log_cycle[i] - from) + 1;
        seq = ack_log_seq[i];
        return;
      end
    end
  endfunction

  task automatic fill_stored_run(int run, bit follow);
    logic [7:0] base_seq;
    logic [7:0] run_next;
    logic [7:0] ack_seq;
    int latency;
    int waited;
    int timeout_before;
    longint filled_at;
    longint followed_at;

    base_seq = upstream.next;
    run_next = base_seq + 8'(run + 1);
    timeout_before = upstream.timeout;
    upstream.timeout = 4000;
    up_bc_path.drop_naks = 1;
    up_link.late_seq[base_seq] = 1;
    if (follow) begin
      up_link.late_seq[run_next] = 1;
    end
    offer_packets(run + 1 + int'(follow), 1, 3, 0);
    waited = 0;
    while (rpt_tb_ref::stored_id.size() < run && waited < 2000) begin
      rx_cycles(1);
      waited++;
    end
    if (rpt_tb_ref::stored_id.size() != run) begin
      fail($sformatf("%0d of %0d packets were stored behind a gap", rpt_tb_ref::stored_id.size(), run));
    end
    rx_cycles(60);
    ack_log_cycle.delete();
    ack_log_seq.delete();
    ack_log_on = 1;
    up_link.late_release = 1;
    waited = 0;
    while (rpt_tb_ref::expected != run_next + 8'(follow) && waited < 2000) begin
      rx_cycles(1);
      waited++;
    end
    waited = 0;
    while ((ack_log_seq.size() == 0 || ack_log_seq[$] != run_next + 8'(follow)) && waited < 300) begin
      rx_cycles(1);
      waited++;
    end
    rx_cycles(ACK_LIMIT);
    ack_log_on = 0;

    // first ack after the gap filled
    filled_at = moved_cycle[run_next];
    first_ack_after(filled_at, base_seq, latency, ack_seq);
    $display("gap below a run of %0d filled: first ack %0d cycles after the trailer, carrying %0d (run ends at %0d)",
             run, latency, ack_seq, run_next);
    if (latency < 0) begin
      fail($sformatf("gap below a run of %0d filled: no ack after the trailer", run));
    end else if (latency > ACK_LIMIT || seq_offset(ack_seq, run_next) > int'(follow)) begin
      fail($sformatf("gap below a run of %0d filled: first ack %0d cycles after the trailer carried %0d, expected %0d within %0d cycles",
                     run, latency, ack_seq, run_next, ACK_LIMIT));
    end

    // ack of the packet behind the run
    if (follow) begin
      followed_at = moved_cycle[run_next + 8'd1];
      first_ack_after(followed_at, run_next + 8'd1, latency, ack_seq);
      $display("packet right behind a filled run of %0d: acked %0d cycles after its trailer", run, latency);
      if (latency < 0) begin
        fail($sformatf("packet right behind a filled run of %0d: no ack of %0d after its trailer", run, run_next + 8'd1));
      end else if (latency > ACK_LIMIT) begin
        fail($sformatf("packet right behind a filled run of %0d: ack of %0d came %0d cycles after its trailer, limit %0d",
                       run, run_next + 8'd1, latency, ACK_LIMIT));
      end
    end

    up_bc_path.drop_naks = 0;
    upstream.timeout = timeout_before;
    drain(20000);
  endtask

  // GAP AT A SLOT WRAP
  // Slots count committed packets and are compared within 256 of the release slot. The packet lost here
  // takes the last slot below a multiple of 256, and its resend is stored behind 35 later packets, so
  // that its ring space is reclaimed after theirs while newer packets already carry slots past the
  // multiple. The upstream window of 36 holds the gap at exactly 35 packets.
  task automatic fill_gap_below_slot_wrap();
    int stored;
    int fillers;
    stored = rpt_tb_ref::count_min[RX_PACKETS];
    if (stored != rpt_tb_ref::count_max[RX_PACKETS] || rpt_tb_ref::count_max[RX_FLUSHED] != 0) begin
      fail("the receive mirror does not know the next slot");
      return;
    end
    fillers = 255 - stored % 256;
    offer_packets(fillers, 1, 1, 0);
    drain(20000);
    upstream.window = 36;
    up_link.drop_seq[upstream.next] = 1;
    offer_packets(36 + 40, 1, 1, 0);
    drain(20000);
    upstream.window = link_window;
    if (upstream.paused) begin
      fail("pause stayed set after a gap below a slot wrap was filled");
    end
  endtask

  // NAKS DURING NEW PACKETS
  // The downstream is silenced, so that one-word packets stay outstanding while new packets leave,
  // and naks are placed at chosen cycles. A nak that finds a new packet still being written starts
  // its resend when the packet's trailer is written: the trailer is written in its dn_word cycle,
  // the first read is issued in the next, and the read capture and the dn_word register put the
  // resent header 4 cycles after the trailer. Without contention the header leaves 8 cycles after the
  // nak, and a resend that follows another leaves right after its trailer.
  localparam int PARKED_RESEND_LIMIT = 4;
  localparam int NAK_RESEND_CYCLES = 8;

  int nak_cycle[$];             // cycles counted from the anchor header at dn_word
  int nak_target[$];            // offsets from the first packet
  int new_trailer_cycle[$];
  int resend_cycle[$];
  int resend_target[$];
  int resend_length[$];

  // Sends count one-word packets and then one of the given length, with the downstream silent, and
  // records every new trailer and every resend on dn_word until all is quiet, then acknowledges all.
  task automatic naks_in_traffic(int count, int length, int anchor);
    logic [7:0] first;
    int cycle;
    int anchor_cycle;
    int last_event;
    int offset;
    int next_nak;
    bit seen[int];

    @(negedge tx_clk);
    bc_force_word <= bc_make(1'b0, BC_NONE, 8'h00);
    bc_force <= 1;
    first = monitor.next;
    new_trailer_cycle.delete();
    resend_cycle.delete();
    resend_target.delete();
    resend_length.delete();
    offer_packets(count, 1, 1, 0);
    offer_packets(1, length, length, 0);

    cycle = 0;
    anchor_cycle = -1;
    last_event = 0;
    next_nak = 0;
    while (cycle < 4000 && (anchor_cycle < 0 || next_nak < nak_cycle.size() || cycle - last_event < 80)) begin
      // the nak due in this cycle, else a word of kind none
      if (anchor_cycle >= 0 && next_nak < nak_cycle.size() && cycle - anchor_cycle == nak_cycle[next_nak]) begin
        bc_force_word <= bc_make(1'b0, BC_NAK, first + 8'(nak_target[next_nak]));
        next_nak++;
      end else begin
        bc_force_word <= bc_make(1'b0, BC_NONE, 8'h00);
      end
      @(negedge tx_clk);
      cycle++;
      if (dn_word[65:64] == KIND_HEADER) begin
        offset = seq_offset(dn_word[7:0], first);
        last_event = cycle;
        if (offset == anchor && anchor_cycle < 0) begin
          anchor_cycle = cycle;
        end
        if (seen.exists(offset)) begin
          resend_cycle.push_back(cycle);
          resend_target.push_back(offset);
          resend_length.push_back(header_length(dn_word[63:0]) + 2);
        end else begin
          seen[offset] = 1;
          new_trailer_cycle.push_back(cycle + header_length(dn_word[63:0]) + 1);
        end
      end
    end
    if (anchor_cycle < 0 || next_nak < nak_cycle.size()) begin
      fail($sformatf("packet %0d of %0d did not leave, so its naks were not sent", anchor, count + 1));
    end

    // from the anchor header on
    foreach (new_trailer_cycle[i]) begin
      new_trailer_cycle[i] -= anchor_cycle;
    end
    foreach (resend_cycle[i]) begin
      resend_cycle[i] -= anchor_cycle;
    end

    bc_force_word <= bc_make(1'b0, BC_ACK, monitor.next);
    @(negedge tx_clk);
    bc_force <= 0;
    drain(20000);
  endtask

  // Checks the recorded resends against the targets expected, in order, and each header against its
  // latest start: 8 cycles after the first nak since the packet's last resend, 4 after the last new
  // trailer, or right after the resend before it. Keeps the worst cycles from the last new trailer
  // to a first resend whose nak came 5 or more cycles before that trailer, and the best for others.
  task automatic check_resends(string what, int expected[$], inout int parked_worst, inout int direct_best);
    int asked_after;
    int nak_at;
    int trailer_at;
    int previous_end;
    int limit;
    int lead;
    if (resend_target.size() != expected.size()) begin
      fail($sformatf("%s: %0d resends, expected %0d", what, resend_target.size(), expected.size()));
      return;
    end
    previous_end = -1000;
    foreach (resend_cycle[i]) begin
      if (resend_target[i] != expected[i]) begin
        fail($sformatf("%s: resend %0d is of packet %0d, expected %0d", what, i, resend_target[i], expected[i]));
        return;
      end
      asked_after = -1000;
      for (int k = 0; k < i; k++) begin
        if (resend_target[k] == expected[i]) begin
          asked_after = resend_cycle[k];
        end
      end
      nak_at = -1000;
      for (int j = nak_cycle.size() - 1; j >= 0; j--) begin
        if (nak_target[j] == expected[i] && nak_cycle[j] > asked_after && nak_cycle[j] < resend_cycle[i]) begin
          nak_at = nak_cycle[j];
        end
      end
      if (nak_at == -1000) begin
        fail($sformatf("%s: resend %0d of packet %0d came before its nak", what, i, expected[i]));
        return;
      end
      trailer_at = -1000;
      foreach (new_trailer_cycle[j]) begin
        if (new_trailer_cycle[j] < resend_cycle[i]) begin
          trailer_at = new_trailer_cycle[j];
        end
      end
      limit = nak_at + NAK_RESEND_CYCLES;
      if (trailer_at + PARKED_RESEND_LIMIT > limit) begin
        limit = trailer_at + PARKED_RESEND_LIMIT;
      end
      if (previous_end + 1 > limit) begin
        limit = previous_end + 1;
      end
      if (resend_cycle[i] > limit) begin
        fail($sformatf("%s: packet %0d nak'd %0d cycles before the trailer, resent %0d after it (%0d after the nak), limit %0d",
                       what, expected[i], trailer_at - nak_at, resend_cycle[i] - trailer_at, resend_cycle[i] - nak_at,
                       limit - trailer_at));
      end
      lead = trailer_at - nak_at;
      if (previous_end < 0 && lead >= 5 && resend_cycle[i] - trailer_at > parked_worst) begin
        parked_worst = resend_cycle[i] - trailer_at;
      end
      if (previous_end < 0 && lead < 5 && resend_cycle[i] - trailer_at < direct_best) begin
        direct_best = resend_cycle[i] - trailer_at;
      end
      previous_end = resend_cycle[i] + resend_length[i] - 1;
    end
  endtask

  task automatic check_naks_during_packets();
    logic [31:0] timeout_before;
    logic [31:0] holdoff_before;
    int count;
    int lead;
    int target;
    int parked_worst;
    int direct_best;
    int other_worst;
    int other_best;

    reg_read(REG_TIMEOUT, timeout_before);
    reg_read(REG_HOLDOFF, holdoff_before);
    reg_write(REG_TIMEOUT, 32'hFFFF);
    reg_write(REG_HOLDOFF, 32'd0);
    config_settle();
    monitor.timeout = 'hFFFF;
    monitor.holdoff = 0;
    downstream.send_naks = 0;
    parked_worst = -1;
    direct_best = 1000;

    // one nak, 20 cycles before a 32-word packet's trailer to 3 cycles after it
    for (int trial = 0; trial < 24; trial++) begin
      lead = 20 - trial;
      count = 8 + (trial * 13) % 33;
      target = random_below(test_random, count);
      nak_cycle = {33 - lead};
      nak_target = {target};
      naks_in_traffic(count, 32, count);
      check_resends($sformatf("%0d outstanding, nak %0d cycles before the trailer", count, lead), {target},
                    parked_worst, direct_best);
    end
    $display("nak during a 32-word packet: resent at most %0d cycles after the trailer for naks 5 to 20 ahead, %0d at best for later naks",
             parked_worst, direct_best);
    if (parked_worst > direct_best) begin
      fail($sformatf("a nak during a 32-word packet was resent %0d cycles after the trailer, a later nak %0d",
                     parked_worst, direct_best));
    end

    // a second nak acknowledges the packet of the first
    other_worst = -1;
    other_best = 1000;
    for (int trial = 0; trial < 3; trial++) begin
      nak_cycle = {10 + 4 * trial, 20 + 3 * trial};
      nak_target = {2 + trial, 5 + 2 * trial};
      naks_in_traffic(12, 32, 12);
      check_resends("two naks during a 32-word packet", {5 + 2 * trial}, other_worst, other_best);
    end
    $display("two naks during a 32-word packet: the later resent at most %0d cycles after the trailer", other_worst);

    // the 32-word packet nak'd while it is written and again while it is resent
    for (int trial = 0; trial < 3; trial++) begin
      nak_cycle = {20 + trial, 50 + 5 * trial};
      nak_target = {10, 10};
      naks_in_traffic(10, 32, 10);
      check_resends("a nak during the resend of a 32-word packet", {10, 10}, other_worst, other_best);
    end

    // One-word packets, nak'd at each cycle of two of them, alone, followed by a nak out of range, or
    // followed by a nak of the next packet. Some of these naks are decoded while the descriptor of a
    // new packet is written.
    other_worst = -1;
    other_best = 1000;
    for (int shift = 0; shift < 6; shift++) begin
      nak_cycle = {shift};
      nak_target = {0};
      naks_in_traffic(16, 1, 1);
      check_resends($sformatf("nak %0d cycles after the second header of one-word packets", shift), {0},
                    other_worst, other_best);

      nak_cycle = {shift, shift + 1};
      nak_target = {0, 100};
      bc_range_low++;
      naks_in_traffic(16, 1, 1);
      check_resends($sformatf("nak %0d cycles after the second header of one-word packets, then one out of range",
                              shift), {0}, other_worst, other_best);

      nak_cycle = {shift, shift + 1};
      nak_target = {0, 1};
      naks_in_traffic(16, 1, 1);
      check_resends($sformatf("nak %0d cycles after the second header of one-word packets, then one of the next",
                              shift), {1}, other_worst, other_best);
    end
    $display("nak during one-word packets: resent at most %0d cycles after the last new trailer for naks 5 or more ahead",
             other_worst);

    downstream.send_naks = 1;
    reg_write(REG_TIMEOUT, timeout_before);
    reg_write(REG_HOLDOFF, holdoff_before);
    config_settle();
    monitor.timeout = int'(timeout_before);
    monitor.holdoff = int'(holdoff_before);
  endtask

  // REPLAY RING FILL
  // A new packet of length L takes L + 2 words of the 512-word replay ring. With the downstream silent,
  // fifteen 30-word packets leave 32 words free. A sixteenth 30-word packet takes exactly those 32 and
  // must leave without an ack; a 31-word packet must not leave until an ack of the first packet frees
  // 32 words.
  localparam int RING_FILL_PACKETS = 15;
  localparam int RING_FILL_LENGTH = 30;
  localparam int RING_FILL_QUIET = 400;
  localparam int RING_ACK_WAIT = 200;

  // Returns how many of the sixteen packets left while no ack came, and the cycles from the ack of the
  // first packet to the last header at dn_word (-1 if none came, or no ack was needed).
  task automatic ring_fill(int last_length, output int left_silent, output int after_ack);
    logic [7:0] first;
    int packets_before;
    int waited;
    int quiet;

    @(negedge tx_clk);
    bc_force_word <= bc_make(1'b0, BC_NONE, 8'h00);
    bc_force <= 1;
    first = monitor.next;
    packets_before = monitor.new_packets;
    offer_packets(RING_FILL_PACKETS, RING_FILL_LENGTH, RING_FILL_LENGTH, 0);
    offer_packets(1, last_length, last_length, 0);

    // all sixteen, or fifteen followed by RING_FILL_QUIET idle words
    waited = 0;
    quiet = 0;
    while (monitor.new_packets - packets_before <= RING_FILL_PACKETS && waited < 4000
           && !(monitor.new_packets - packets_before == RING_FILL_PACKETS && quiet >= RING_FILL_QUIET)) begin
      tx_cycles(1);
      waited++;
      quiet = (dn_word[65:64] == KIND_IDLE) ? quiet + 1 : 0;
    end
    left_silent = monitor.new_packets - packets_before;

    after_ack = -1;
    if (left_silent == RING_FILL_PACKETS) begin
      @(negedge tx_clk);
      bc_force_word <= bc_make(1'b0, BC_ACK, first + 8'd1);
      @(negedge tx_clk);
      bc_force_word <= bc_make(1'b0, BC_NONE, 8'h00);
      waited = 0;
      while (monitor.new_packets - packets_before == RING_FILL_PACKETS && waited < RING_ACK_WAIT) begin
        tx_cycles(1);
        waited++;
      end
      if (monitor.new_packets - packets_before == RING_FILL_PACKETS + 1) begin
        after_ack = waited + 1;
      end
    end

    @(negedge tx_clk);
    bc_force_word <= bc_make(1'b0, BC_ACK, monitor.next);
    @(negedge tx_clk);
    bc_force <= 0;
    drain(20000);
  endtask

  task automatic check_replay_ring_fill();
    logic [31:0] timeout_before;
    int left_silent;
    int after_ack;

    // no timeout resend while the ring is held full
    reg_read(REG_TIMEOUT, timeout_before);
    reg_write(REG_TIMEOUT, 32'hFFFF);
    config_settle();
    monitor.timeout = 'hFFFF;

    ring_fill(RING_FILL_LENGTH, left_silent, after_ack);
    $display("replay ring: sixteen 30-word packets (512 words), %0d of 16 left without an ack", left_silent);
    if (left_silent != RING_FILL_PACKETS + 1) begin
      fail($sformatf("a 30-word packet did not leave with 32 of 512 replay words free (%0d of 16 packets left without an ack)",
                     left_silent));
    end

    ring_fill(RING_FILL_LENGTH + 1, left_silent, after_ack);
    $display("replay ring: fifteen 30-word packets and a 31-word packet, %0d of 16 left without an ack, the last %0d cycles after the ack that freed 32 words",
             left_silent, after_ack);
    if (left_silent != RING_FILL_PACKETS) begin
      fail($sformatf("a 31-word packet with 32 of 512 replay words free: %0d of 16 packets left without an ack, expected 15",
                     left_silent));
    end else if (after_ack < 0) begin
      fail($sformatf("a 31-word packet did not leave within %0d cycles of the ack that freed 32 replay words",
                     RING_ACK_WAIT));
    end

    reg_write(REG_TIMEOUT, timeout_before);
    config_settle();
    monitor.timeout = int'(timeout_before);
  endtask

  // ERRORS
  task automatic run_errors();
    logic [7:0] base_seq;
    logic [7:0] target;
    longint sent_at;
    int resends_before;
    int naks_before;
    int waited;
    logic [31:0] packets_before;
    logic [31:0] duplicates_before;
    int packets_min;
    int duplicates_min;
    int seen_before;
    string naks_by_gap;

    // bad CRC and lost packets upstream, a resend lost as well
    base_seq = upstream.next;
    up_link.corrupt_seq[8'(base_seq + 3)] = 1;
    up_link.drop_seq[8'(base_seq + 8)] = 2;
    up_link.drop_seq[8'(base_seq + 9)] = 1;
    up_link.corrupt_seq[8'(base_seq + 14)] = 1;
    offer_packets(30, 1, 32, 30);
    drain(20000);

    // lost acks make the upstream resend committed packets, which arrive as duplicates
    upstream.timeout = 300;
    up_bc_path.drop_acks = 1;
    up_bc_path.drop_naks = 1;
    offer_packets(10, 4, 12, 30);
    rx_cycles(700);
    up_bc_path.drop_acks = 0;
    up_bc_path.drop_naks = 0;
    drain(20000);

    // timed-out resend of a stored packet
    // The first packet is lost twice and its naks are lost, so the second one comes back first.
    h_cycles(150);
    counter_read(RX_PACKETS, packets_before);
    counter_read(RX_DUPLICATES, duplicates_before);
    packets_min = rpt_tb_ref::count_min[RX_PACKETS];
    duplicates_min = rpt_tb_ref::count_min[RX_DUPLICATES];
    seen_before = dup_seen;
    up_link.drop_seq[upstream.next] = 2;
    up_bc_path.drop_naks = 1;
    dup_check = 1;
    void'(rpt_tb_ref::offer(rpt_tb_ref::link_hop[7:0] + 8'd9, 4));
    void'(rpt_tb_ref::offer(rpt_tb_ref::link_hop[7:0] + 8'd9, 6));
    drain(20000);
    dup_check = 0;
    up_bc_path.drop_naks = 0;
    if (dup_seen == seen_before) begin
      fail("no second copy of a stored packet reached up_word");
    end
    h_cycles(150);
    counter_delta_expect(RX_PACKETS, packets_before, rpt_tb_ref::count_min[RX_PACKETS] - packets_min,
                         "a second copy of a stored packet");
    counter_delta_expect(RX_DUPLICATES, duplicates_before, rpt_tb_ref::count_min[RX_DUPLICATES] - duplicates_min,
                         "a second copy of a stored packet");
    resend_stored_after_window_lowered();

    // gap filled behind a nak
    // The link holds a packet back and delivers it after the next one; with no idle words between them
    // the gap fills as soon after the nak falls due as the link allows.
    naks_by_gap = "";
    for (int gap = 6; gap >= 0; gap--) begin
      naks_before = up_naks;
      up_link.hold_seq[upstream.next] = 1;
      up_link.hold_gap = gap;
      void'(rpt_tb_ref::offer(rpt_tb_ref::link_hop[7:0] + 8'd9, 1));
      void'(rpt_tb_ref::offer(rpt_tb_ref::link_hop[7:0] + 8'd9, 1));
      drain(20000);
      naks_by_gap = {naks_by_gap, $sformatf(" %0d:%0d", gap, up_naks - naks_before)};
    end
    $display("naks on up_bc by idle words before the gap filled:%s", naks_by_gap);

    // one downstream loss naked by every later arrival gives one resend
    resends_before = monitor.resends;
    naks_before = downstream.naks_sent;
    dn_link.drop_seq[8'(monitor.next + 1)] = 1;
    offer_packets(24, 8, 8, 0);
    drain(20000);
    if (monitor.resends - resends_before != 1) begin
      fail($sformatf("one loss gave %0d resends", monitor.resends - resends_before));
    end
    if (downstream.naks_sent - naks_before < 3) begin
      fail("the single loss was naked fewer than three times");
    end

    // A loss in every third packet, for a window of losses, reaches every entry of the packet table,
    // and new packets keep the transmitter busy as the naks arrive.
    resends_before = monitor.resends;
    for (int i = 0; i < window_param; i++) begin
      dn_link.drop_seq[8'(monitor.next + 1 + 3 * i)] = 1;
    end
    offer_packets(3 * window_param + 3, 22, 22, 0);
    drain(30000);
    if (monitor.resends - resends_before < window_param) begin
      fail($sformatf("%0d losses gave %0d resends", window_param, monitor.resends - resends_before));
    end

    // shorter timeouts for the rest of the run
    reg_write(REG_TIMEOUT, 32'd300);
    reg_write(REG_HOLDOFF, 32'd64);
    config_settle();
    monitor.timeout = 300;
    monitor.holdoff = 64;

    // a lost packet whose naks are lost is resent on timeout
    resends_before = monitor.timeout_resends_certain;
    dn_bc_path.drop_naks = 1;
    dn_link.drop_seq[8'(monitor.next + 2)] = 1;
    offer_packets(10, 2, 10, 0);
    drain(20000);
    dn_bc_path.drop_naks = 0;
    if (monitor.timeout_resends_certain == resends_before) begin
      fail("no timeout resend after a lost packet and its naks");
    end

    // A nak'd resend is lost as well and times out while new packets leave back to back. Resends go
    // ahead of new packets, so the timeout resend must break into the stream.
    lose_quietly(4, target);
    downstream.ignore_seq[target] = 2;
    tx_cycles(monitor.holdoff + 20);
    resends_before = monitor.resends;
    inject_bc(bc_make(1'b0, BC_NAK, target));
    waited = 0;
    while (monitor.resends == resends_before && waited < 100) begin
      tx_cycles(1);
      waited++;
    end
    if (monitor.resends == resends_before) begin
      fail($sformatf("no resend after a nak of packet %0d", target));
    end
    sent_at = monitor.sent_cycle[target];
    while (monitor.cycle - sent_at < monitor.timeout - 150) begin
      tx_cycles(1);
    end
    offer_packets(16, 32, 32, 0);
    waited = 0;
    while (monitor.sent_cycle[target] == sent_at && waited < 2000) begin
      tx_cycles(1);
      waited++;
    end
    if (monitor.sent_cycle[target] == sent_at) begin
      fail("no timeout resend of a packet whose nak'd resend was lost");
    end else if (monitor.sent_cycle[target] - sent_at > monitor.timeout + window_param + 16) begin
      fail($sformatf("timeout resend came %0d cycles after the nak'd resend, with new packets leaving",
                     monitor.sent_cycle[target] - sent_at));
    end else begin
      $display("timeout resend %0d cycles after a lost nak'd resend, with new packets leaving",
               monitor.sent_cycle[target] - sent_at);
    end
    downstream.send_naks = 1;
    drain(20000);

    // corrupted and lost backchannel words
    dn_bc_path.corrupt_next = 6;
    dn_bc_path.error_ppm = 20000;
    dn_bc_path.loss_ppm = 20000;
    up_bc_path.error_ppm = 20000;
    up_bc_path.loss_ppm = 20000;
    offer_packets(40, 1, 32, 30);
    drain(30000);
    dn_bc_path.error_ppm = 0;
    dn_bc_path.loss_ppm = 0;
    up_bc_path.error_ppm = 0;
    up_bc_path.loss_ppm = 0;

    // a nak at every cycle around the tail of a new packet
    for (int shift = -10; shift <= 2; shift++) begin
      logic [65:0] header;
      int tail;
      lose_quietly(4, target);
      offer_packets(12, 6, 6, 0);
      tx_cycles(monitor.holdoff + 10);
      header = '0;
      while (header[65:64] != KIND_HEADER || monitor.current_resend) begin
        @(negedge tx_clk);
        header = dn_word;
      end
      tail = header_length(header[63:0]) + 1 + shift - 1;
      if (tail > 0) begin
        tx_cycles(tail);
      end
      resends_before = monitor.resends;
      inject_bc(bc_make(1'b0, BC_NAK, target));
      waited = 0;
      while (monitor.resends == resends_before && waited < 200) begin
        tx_cycles(1);
        waited++;
      end
      if (monitor.resends == resends_before) begin
        fail($sformatf("no resend after a nak placed %0d cycles from a packet tail", shift));
      end
      downstream.send_naks = 1;
      drain(20000);
    end

    // acks outside the outstanding range
    for (int i = 0; i < 3; i++) begin
      inject_bc(bc_make(1'b0, BC_ACK, monitor.base + 8'd200));
      bc_range_low++;
      tx_cycles(20);
    end

    // naks outside the outstanding range
    for (int i = 0; i < 4; i++) begin
      inject_bc(bc_make(1'b0, BC_NAK, i == 0 ? monitor.next : monitor.base + 8'd60 * i[7:0]));
      bc_range_low++;
      tx_cycles(20);
    end

    // random faults on the upstream link
    up_link.bit_error_ppm = 3000;
    up_link.word_loss_ppm = 1000;
    up_link.kind_error_ppm = 1000;
    offer_packets(40, 1, 32, 30);
    rx_cycles(1500);
    up_link.bit_error_ppm = 0;
    up_link.word_loss_ppm = 0;
    up_link.kind_error_ppm = 0;
  endtask

  // STORED PACKET AFTER A LOWER WINDOW
  // Packets b to b + 3 are lost twice and their naks are lost, so b + 4 is stored at d = 4. WINDOW is then
  // lowered to 1, and the first timeout round brings b + 4 back alone. Its sequence is still stored, so
  // it is a duplicate, counted and acknowledged with b, and not out of window.
  task automatic resend_stored_after_window_lowered();
    logic [7:0] base_seq;
    logic [31:0] duplicates_before;
    logic [31:0] out_of_window_before;
    int seen_before;
    int timeout_before;
    int waited;

    h_cycles(150);
    counter_read(RX_DUPLICATES, duplicates_before);
    counter_read(RX_OUT_OF_WINDOW, out_of_window_before);
    base_seq = upstream.next;
    for (int i = 0; i < 4; i++) begin
      up_link.drop_seq[8'(base_seq + i)] = 2;
    end
    up_bc_path.drop_naks = 1;
    timeout_before = upstream.timeout;
    upstream.timeout = 1000;
    offer_packets(5, 2, 6, 0);
    waited = 0;
    while (!rpt_tb_ref::stored_id.exists(int'(base_seq + 8'd4)) && waited < 500) begin
      rx_cycles(1);
      waited++;
    end
    if (!rpt_tb_ref::stored_id.exists(int'(base_seq + 8'd4))) begin
      fail("no packet was stored at d = 4");
    end

    // lower WINDOW while the link is quiet
    reg_write(REG_WINDOW, 32'd1);
    config_settle();
    rpt_tb_ref::rx_window = 1;

    seen_before = dup_seen;
    dup_check = 1;
    waited = 0;
    while (dup_seen == seen_before && waited < 2000) begin
      rx_cycles(1);
      waited++;
    end
    rx_cycles(20);
    dup_check = 0;
    if (dup_seen == seen_before) begin
      fail("the stored packet did not come again after WINDOW was lowered");
    end else if (dup_acked) begin
      $display("stored packet %0d sent again after WINDOW was lowered to 1: ack of %0d %0d cycles after its trailer",
               base_seq + 8'd4, dup_ack, dup_latency);
    end
    h_cycles(150);
    counter_delta_expect(RX_DUPLICATES, duplicates_before, 1, "a stored packet sent again after WINDOW was lowered to 1");
    counter_delta_expect(RX_OUT_OF_WINDOW, out_of_window_before, 0,
                         "a stored packet sent again after WINDOW was lowered to 1");

    up_bc_path.drop_naks = 0;
    drain(20000);
    upstream.timeout = timeout_before;
    reg_write(REG_WINDOW, window_param);
    config_settle();
    rpt_tb_ref::rx_window = window_param;
  endtask

  // PAUSE
  task automatic wait_pause(string what);
    int waited;
    waited = 0;
    while (!upstream.paused && waited < 20000) begin
      rx_cycles(4);
      waited += 4;
    end
    if (!upstream.paused) begin
      fail($sformatf("pause never reached the upstream %s", what));
    end
  endtask

  task automatic run_pause();
    logic [7:0] base_seq;
    int pause_before;
    int loose_before;
    int no_space_before;
    int packets_before;
    int waited;

    // local back-pressure raises pause, and releasing it resumes traffic
    sink.hold = 1;
    offer_packets(60, 16, 32, 100);
    wait_pause("under AXI back-pressure");
    rx_cycles(300);
    sink.hold = 0;
    drain(30000);
    if (upstream.paused) begin
      fail("pause stayed set after the back-pressure ended");
    end

    // one-word packets with the transmit side held, then a burst loss
    sink.hold = 1;
    base_seq = upstream.next;
    for (int i = 0; i < 6; i++) begin
      up_link.drop_seq[8'(base_seq + 40 + i)] = 1;
    end
    offer_packets(220, 1, 1, 100);
    wait_pause("with one-word packets");
    rx_cycles(1500);
    sink.hold = 0;
    drain(30000);

    // the head packet and its naks lost while the ring is above high water
    loose_before = rpt_tb_ref::loose_events;
    pause_before = upstream.pause_cycles;
    upstream.timeout = 500;
    up_bc_path.drop_naks = 1;
    up_link.drop_seq[upstream.next] = 1;
    offer_packets(20, 32, 32, 0);
    wait_pause("with the head packet lost");
    drain(30000);
    up_bc_path.drop_naks = 0;
    if (upstream.pause_cycles == pause_before) begin
      fail("the lost head packet did not raise pause");
    end

    // A burst loss of eight maximum packets with the naks lost. The sender's replay buffer stops it after
    // packet 14, packets 8 to 14 are stored, and the timeouts recover 0 to 7, each of which must fit.
    no_space_before = rpt_tb_ref::count_max[RX_NO_SPACE];
    base_seq = upstream.next;
    for (int i = 0; i < 8; i++) begin
      up_link.drop_seq[8'(base_seq + i)] = 1;
    end
    up_bc_path.drop_naks = 1;
    offer_packets(16, 32, 32, 0);
    drain(30000);
    up_bc_path.drop_naks = 0;
    if (rpt_tb_ref::loose_events == loose_before && rpt_tb_ref::count_max[RX_NO_SPACE] != no_space_before) begin
      fail("a packet recovered after the burst loss found no space");
    end

    // Every second one-word packet lost. Each gap keeps 33 words in reserve, so that the last packets
    // no longer fit although the ring holds few words.
    no_space_before = rpt_tb_ref::count_min[RX_NO_SPACE];
    base_seq = upstream.next;
    for (int i = 0; i < 32; i += 2) begin
      up_link.drop_seq[8'(base_seq + i)] = 1;
    end
    offer_packets(32, 1, 1, 0);
    drain(30000);
    if (rpt_tb_ref::count_min[RX_NO_SPACE] == no_space_before) begin
      fail("the reserve of sixteen gaps left room for every packet");
    end

    // Local back-pressure with both pause levels at the top fills the ring, and seven-word packets
    // take eight ring words each, so that it fills to the last word. It then stays full while its
    // oldest packets leave one at a time, because the upstream resends a dropped packet soon.
    reg_write(REG_PAUSE_WORDS, 32'h1FF);
    reg_write(REG_PAUSE_PACKETS, 32'hFF);
    config_settle();
    sink.hold = 1;
    offer_packets(200, 7, 7, 100);
    rx_cycles(1500);
    upstream.window = 3;
    upstream.timeout = 20;
    sink.ready_ppm = 100000;
    sink.hold = 0;
    packets_before = sink.packets;
    waited = 0;
    while (sink.packets - packets_before < 80 && waited < 20000) begin
      tx_cycles(16);
      waited += 16;
    end
    sink.ready_ppm = 1000000;
    upstream.window = window_param;
    upstream.timeout = 500;
    drain(30000);
    reg_write(REG_PAUSE_WORDS, 32'h190);
    reg_write(REG_PAUSE_PACKETS, window_param - 24);
    config_settle();
    lower_levels_while_idle();
  endtask

  // LEVELS LOWERED WHILE IDLE
  // Six committed packets of 8 words wait behind downstream pause, and up_word carries idle words only.
  // Levels of 2 packets or 8 words lie below what the ring then holds, so each must set pause on up_bc
  // once it has loaded, and pause must fall again when the level goes back up.
  task automatic lower_levels_while_idle();
    logic [7:0] level_addr[2] = '{REG_PAUSE_PACKETS, REG_PAUSE_WORDS};
    logic [31:0] level_low[2] = '{32'd2, 32'd8};
    logic [31:0] level_high[2] = '{32'hFF, 32'h1FF};
    realtime written_at;
    int waited;

    reg_write(REG_PAUSE_WORDS, 32'h1FF);
    reg_write(REG_PAUSE_PACKETS, 32'hFF);
    config_settle();
    downstream.pause = 1;
    tx_cycles(60);
    offer_packets(6, 8, 8, 0);
    waited = 0;
    while ((rpt_tb_ref::offer_queue.size() > 0 || upstream.base != upstream.next) && waited < 3000) begin
      rx_cycles(1);
      waited++;
    end
    rx_cycles(200);
    if (up_bc[15]) begin
      fail("pause on up_bc before the levels were lowered");
    end

    for (int i = 0; i < 2; i++) begin
      reg_write(level_addr[i], level_low[i]);
      written_at = $realtime;
      waited = 0;
      while (!up_bc[15] && waited < 60) begin
        h_cycles(1);
        waited++;
      end
      if (!up_bc[15]) begin
        fail($sformatf("register 0x%02h lowered to %0d while idle: no pause on up_bc within 60 hclk cycles",
                       level_addr[i], level_low[i]));
      end else begin
        $display("register 0x%02h lowered to %0d while idle: pause on up_bc %.0f ns after the write", level_addr[i],
                 level_low[i], $realtime - written_at);
      end
      reg_write(level_addr[i], level_high[i]);
      waited = 0;
      while (up_bc[15] && waited < 60) begin
        h_cycles(1);
        waited++;
      end
      if (up_bc[15]) begin
        fail($sformatf("register 0x%02h raised to %0d: pause stayed on up_bc", level_addr[i], level_high[i]));
      end
      rx_cycles(200);
    end

    downstream.pause = 0;
    drain(30000);
    reg_write(REG_PAUSE_WORDS, 32'h190);
    reg_write(REG_PAUSE_PACKETS, window_param - 24);
    config_settle();
  endtask

  // SYNC WITH A FAR DOWNSTREAM HOP
  // The sync run starts with 400 cycles of delay each way on the downstream links, and HOLDOFF and
  // TIMEOUT are raised for that round trip as *Dunmore-RPT integration notes*, section Link and
  // backchannel delays, asks. An episode then repeats its sync word a dozen times before the first
  // confirmation returns, and the downstream confirms every copy, so confirmations of an ended episode
  // go on arriving for some 750 cycles.
  localparam int FAR_HOP_DELAY = 400;
  localparam int FAR_HOP_TIMEOUT = 6000;
  localparam int FAR_HOP_HOLDOFF = 900;

  task automatic write_link_registers(int timeout, int holdoff);
    reg_write(REG_HOP, {24'h0, rpt_tb_ref::link_hop[7:0]});
    reg_write(REG_WINDOW, window_param);
    reg_write(REG_TIMEOUT, timeout);
    reg_write(REG_HOLDOFF, holdoff);
    reg_write(REG_PAUSE_WORDS, 32'h190);
    reg_write(REG_PAUSE_PACKETS, window_param - 24);
    monitor.timeout = timeout;
    monitor.holdoff = holdoff;
  endtask

  function automatic bit downstream_links_quiet();
    for (int i = 0; i < dn_link.line.size(); i++) begin
      if (dn_link.line[i] != '0) begin
        return 0;
      end
    end
    for (int i = 0; i < dn_bc_path.line.size(); i++) begin
      if (dn_bc_path.line[i] != bc_make(1'b0, BC_NONE, 8'h00)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // A link model drops the words beyond a shortened delay, so the delay changes only while both
  // downstream links carry nothing but idle words.
  task automatic set_downstream_delay(int cycles);
    int waited;
    waited = 0;
    while (!downstream_links_quiet() && waited < 3000) begin
      tx_cycles(1);
      waited++;
    end
    if (!downstream_links_quiet()) begin
      fail("the downstream links did not fall quiet for a change of delay");
    end
    dn_link.delay = cycles;
    dn_bc_path.delay = cycles;
  endtask

  // Waits for the next episode, whose first sync word the link corrupts, and offers three packets as it
  // starts. The episode must go on repeating its sync word until a confirmation of its own reaches
  // dn_bc, which can be no sooner than the bc link delay after the downstream took a valid sync word.
  task automatic check_episode_end(string what, int episodes_before, bit after_link_reset);
    int syncs_before;
    int format_before;
    int waited;
    int copies;
    int stale;
    longint start;
    longint copy_cycle;
    longint header_before;
    longint own_from;
    longint own_cycle;
    longint end_cycle;
    logic [6:0] current;

    syncs_before = downstream.syncs;
    format_before = downstream.format_errors;
    waited = 0;
    while (monitor.episodes == episodes_before && waited < 2000) begin
      tx_cycles(1);
      waited++;
    end
    if (monitor.episodes == episodes_before) begin
      fail($sformatf("no sync episode %s", what));
      return;
    end
    start = monitor.last_sync_cycle;
    copy_cycle = start;
    current = monitor.epoch;
    header_before = monitor.last_header_cycle;
    if (after_link_reset) begin
      rpt_tb_ref::link_reset_settled();
    end
    for (int i = 0; i < 3; i++) begin
      void'(rpt_tb_ref::offer(rpt_tb_ref::link_hop[7:0] + 8'd1, 4));
    end

    // sync words, confirmations and the first packet
    copies = 1;
    stale = 0;
    own_from = -1;
    own_cycle = -1;
    end_cycle = -1;
    waited = 0;
    while ((end_cycle < 0 || waited < dn_link.delay + 8) && waited < 4000) begin
      tx_cycles(1);
      waited++;
      if (monitor.episodes == episodes_before + 1 && monitor.last_sync_cycle != copy_cycle) begin
        copies++;
        copy_cycle = monitor.last_sync_cycle;
      end
      if (own_from < 0 && downstream.syncs != syncs_before) begin
        own_from = monitor.cycle + dn_bc_path.delay;
      end
      if (bc_good(dn_bc) && dn_bc[14:13] == BC_SYNC && dn_bc[12]) begin
        if (own_from >= 0 && monitor.cycle >= own_from && dn_bc[11:5] == current) begin
          if (own_cycle < 0) begin
            own_cycle = monitor.cycle;
          end
        end else begin
          stale++;
        end
      end
      if (end_cycle < 0 && monitor.last_header_cycle != header_before) begin
        end_cycle = monitor.last_header_cycle;
      end
    end

    if (downstream.format_errors == format_before) begin
      fail($sformatf("%s: the first sync word of epoch %0d was not corrupted on the link", what, current));
    end
    if (end_cycle < 0) begin
      fail($sformatf("%s: no packet left within 4000 cycles of the sync episode", what));
      return;
    end
    $display("%s: epoch %0d, %0d sync words, %0d stale confirmations at dn_bc, own confirmation %0d and first packet %0d cycles after the first sync word",
             what, current, copies, stale, own_cycle < 0 ? -1 : own_cycle - start, end_cycle - start);
    if (stale == 0) begin
      fail($sformatf("%s: no confirmation of an earlier episode reached dn_bc during the episode", what));
    end
    if (own_cycle < 0 || end_cycle < own_cycle) begin
      fail($sformatf("%s: the episode of epoch %0d ended %0d cycles after its first sync word, before a confirmation of its own epoch reached dn_bc",
                     what, current, end_cycle - start));
    end
    if (copies < 2) begin
      fail($sformatf("%s: the sync word of epoch %0d was not repeated after its first copy was lost", what, current));
    end
  endtask

  // Packets 0 to 2 leave while confirmations of epoch 1 are still on their way, and then hresetn and
  // tx_rst_n reset the local chip together.
  task automatic sync_after_chip_reset();
    int waited;
    write_link_registers(FAR_HOP_TIMEOUT, FAR_HOP_HOLDOFF);
    for (int i = 0; i < 3; i++) begin
      void'(rpt_tb_ref::offer(rpt_tb_ref::link_hop[7:0] + 8'd1, 4));
    end
    waited = 0;
    while (monitor.new_packets < 3 && waited < 1000) begin
      tx_cycles(1);
      waited++;
    end
    tx_cycles(8);
    if (monitor.epoch != 1 || monitor.new_packets < 3) begin
      fail($sformatf("packets 0 to 2 did not follow the first episode (epoch %0d, %0d packets)", monitor.epoch,
                     monitor.new_packets));
    end

    // chip reset
    @(negedge hclk);
    hresetn = 0;
    tx_rst_n = 0;
    rpt_tb_ref::link_reset_started();
    #200.0;
    hresetn = 1;
    write_link_registers(FAR_HOP_TIMEOUT, FAR_HOP_HOLDOFF);
    dn_link.corrupt_sync = 1;
    @(negedge tx_clk);
    tx_rst_n <= 1;
    check_episode_end("after hresetn and tx_rst_n", 0, 1);
    drain(8000);
  endtask

  // hresetn alone between two episodes, the second started by a sync request while confirmations of the
  // first are still on their way. hresetn comes ahead of the first episode too, so that both would carry
  // epoch 1 if hresetn cleared the epoch.
  task automatic sync_after_hresetn();
    int episodes_before;
    int waited;
    pulse_hresetn();
    write_link_registers(FAR_HOP_TIMEOUT, FAR_HOP_HOLDOFF);
    episodes_before = monitor.episodes;
    downstream.restart = 1;
    waited = 0;
    while (monitor.episodes == episodes_before && waited < 2000) begin
      tx_cycles(1);
      waited++;
    end
    if (monitor.episodes == episodes_before) begin
      fail("no sync episode after a sync request from the far hop");
    end
    wait_link_up("after a sync request from the far hop");
    tx_cycles(20);

    pulse_hresetn();
    dn_link.corrupt_sync = 1;
    episodes_before = monitor.episodes;
    downstream.restart = 1;
    write_link_registers(FAR_HOP_TIMEOUT, FAR_HOP_HOLDOFF);
    check_episode_end("after hresetn alone", episodes_before, 0);
    drain(8000);
  endtask

  // SYNC
  task automatic run_sync();
    logic [7:0] lost_seq;
    int episodes_before;
    int syncs_before;
    int confirms_before;
    logic [6:0] epoch_next;
    logic [31:0] format_before;
    logic [31:0] rx_syncs_before;
    logic [31:0] flushed_before;

    // far downstream hop, then the run's own delays and registers
    sync_after_chip_reset();
    sync_after_hresetn();
    write_link_registers(32'h400, 32'h80);
    config_settle();
    set_downstream_delay(90);

    // upstream sync with committed packets held back and out-of-order packets stored
    downstream.pause = 1;
    tx_cycles(60);
    offer_packets(4, 8, 8, 0);
    rx_cycles(80);
    lost_seq = upstream.next;
    up_link.drop_seq[lost_seq] = 8;
    offer_packets(4, 8, 8, 0);
    rx_cycles(60);
    upstream.restart = 1;
    rx_cycles(40);
    up_link.drop_seq[lost_seq] = 0;
    wait_link_up("after an upstream sync");
    rx_cycles(100);
    downstream.pause = 0;
    offer_packets(10, 4, 16, 30);
    drain(20000);
    if (rpt_tb_ref::mirror_mode == rpt_tb_ref::MIRROR_STRICT && rpt_tb_ref::count_min[RX_FLUSHED] < 3) begin
      fail("the upstream sync flushed fewer than three stored packets");
    end

    // a sync word lost after a sender reset
    up_link.drop_sync = 1;
    upstream.restart = 1;
    rx_cycles(40);
    wait_link_up("after a lost sync word");
    offer_packets(10, 1, 32, 30);
    drain(20000);

    // downstream sync requests repeated while the sync is in flight, one confirmation corrupted
    offer_packets(20, 4, 16, 0);
    tx_cycles(200);
    dn_bc_path.corrupt_confirms = 1;
    downstream.restart = 1;
    tx_cycles(40);
    wait_link_up("after a downstream sync request");
    drain(30000);
    if (downstream.requests_sent < 2) begin
      fail("the downstream sent fewer than two sync requests");
    end

    // a payload word whose kind turns into sync costs only a resend
    episodes_before = upstream.episodes;
    syncs_before = rpt_tb_ref::count_max[RX_SYNCS];
    up_link.kind_to_sync_seq[8'(upstream.next + 2)] = 1;
    offer_packets(6, 8, 8, 30);
    drain(20000);
    if (upstream.episodes != episodes_before || rpt_tb_ref::count_max[RX_SYNCS] != syncs_before) begin
      fail("a corrupted sync-kind word started a sync");
    end

    // corrupted sync words
    // Packets wait behind a gap, so that a sync word taken in error would flush them. The lost packet
    // comes back on timeout, as its naks are lost.
    h_cycles(150);
    counter_read(RX_FORMAT_ERRORS, format_before);
    counter_read(RX_SYNCS, rx_syncs_before);
    counter_read(RX_FLUSHED, flushed_before);
    confirms_before = up_confirms;
    epoch_next = upstream.epoch + 7'd1;
    up_link.drop_seq[upstream.next] = 1;
    up_bc_path.drop_naks = 1;
    offer_packets(4, 8, 8, 0);
    rx_cycles(150);
    up_link.inject.push_back({KIND_SYNC, SYNC_PATTERN, 1'b0, epoch_next, 1'b0, epoch_next});
    up_link.inject.push_back({KIND_SYNC, SYNC_PATTERN, 1'b0, ~epoch_next ^ 7'h10, 1'b0, epoch_next});
    up_link.inject.push_back({KIND_SYNC, SYNC_PATTERN, 1'b1, ~epoch_next, 1'b0, epoch_next});
    up_link.inject.push_back({KIND_SYNC, SYNC_PATTERN, 1'b0, ~epoch_next, 1'b1, epoch_next});
    rx_cycles(100);
    up_bc_path.drop_naks = 0;
    drain(20000);
    h_cycles(150);
    counter_delta_expect(RX_FORMAT_ERRORS, format_before, 4, "four corrupted sync words");
    counter_delta_expect(RX_SYNCS, rx_syncs_before, 0, "four corrupted sync words");
    counter_delta_expect(RX_FLUSHED, flushed_before, 0, "four corrupted sync words");
    if (up_confirms != confirms_before) begin
      fail("a corrupted sync word was confirmed on up_bc");
    end
  endtask

  // RESETS
  task automatic release_rx_with_header();
    int waited;
    waited = 0;
    while (waited < 200 && !(up_link.line.size() > 0 && up_link.line[0][65:64] == KIND_HEADER)) begin
      @(negedge rx_clk);
      waited++;
    end
    rx_rst_n <= 1;
  endtask

  task automatic run_rx_reset();
    sink.ready_ppm = 700000;
    offer_packets(80, 1, 32, 30);
    rx_cycles(600);
    #(period_ns * 0.3);
    rx_rst_n = 0;
    rpt_tb_ref::link_reset_started();
    rpt_tb_ref::mirror_reset();
    rpt_tb_ref::count_widen(RX_FLUSHED, 64);
    rx_cycles(20);
    release_rx_with_header();
    rx_cycles(10);
    wait_link_up("after rx_rst_n");
    tx_cycles(300);
    rpt_tb_ref::link_reset_settled();
    offer_packets(30, 1, 32, 30);
  endtask

  function automatic logic [15:0] confirmation(logic [6:0] epoch);
    return bc_make(1'b0, BC_SYNC, {1'b1, epoch});
  endfunction

  task automatic check_bc_counts(string what);
    logic [31:0] value;
    h_cycles(150);
    counter_read(TX_BC_ERRORS, value);
    if (int'(value) != monitor.bc_errors) begin
      fail($sformatf("%s: TX_BC_ERRORS reads %0d, dn_bc carried %0d bad words", what, value, monitor.bc_errors));
    end
    counter_read(TX_BC_RANGE, value);
    if (int'(value) > monitor.bc_range_possible) begin
      fail($sformatf("%s: TX_BC_RANGE reads %0d, at most %0d", what, value, monitor.bc_range_possible));
    end
  endtask

  task automatic run_tx_reset();
    logic [7:0] target;
    longint sent_at;
    int resends_before;
    int waited;
    int reached;
    logic [6:0] stale;

    // stale confirmation after tx_rst_n
    // This runs first, while the epoch is 1, where it would start again if tx_rst_n cleared it.
    stale = monitor.epoch;
    @(negedge tx_clk);
    #(period_ns * 0.45);
    tx_rst_n = 0;
    rpt_tb_ref::link_reset_started();
    rpt_tb_ref::mirror_loosen();
    rpt_tb_ref::count_widen(RX_FLUSHED, 40);
    tx_cycles(25);
    tx_rst_n <= 1;
    offer_packets(8, 4, 16, 0);
    waited = 0;
    while (!monitor.epoch_known && waited < 600) begin
      inject_bc(confirmation(stale));
      tx_cycles(4);
      waited += 6;
    end
    if (!monitor.epoch_known) begin
      fail("no sync word after tx_rst_n");
    end
    // the real confirmation is some 40 cycles away
    for (int i = 0; i < 4; i++) begin
      inject_bc(confirmation(i == 3 ? stale + 7'd2 : stale));
      tx_cycles(3);
    end
    wait_link_up("after tx_rst_n with stale confirmations");
    if (monitor.epoch == stale) begin
      fail($sformatf("the episode after tx_rst_n reused epoch %0d", stale));
    end
    tx_cycles(300);
    rpt_tb_ref::link_reset_settled();
    drain(20000);

    // confirmations outside an episode, while packets flow
    offer_packets(30, 4, 16, 0);
    tx_cycles(150);
    inject_bc(confirmation(monitor.epoch));
    tx_cycles(10);
    inject_bc(confirmation(stale));
    tx_cycles(10);
    inject_bc(confirmation(monitor.epoch + 7'd1));
    drain(20000);
    check_bc_counts("after stale sync confirmations");

    // programmed settings that must survive the reset
    reg_write(REG_WINDOW, 32'd16);
    reg_write(REG_TIMEOUT, 32'd300);
    reg_write(REG_HOLDOFF, 32'd100);
    config_settle();
    upstream.window = 16;
    rpt_tb_ref::rx_window = 16;
    monitor.window = 16;
    monitor.timeout = 300;
    monitor.holdoff = 100;

    sink.ready_ppm = 600000;
    offer_packets(60, 1, 32, 30);
    tx_cycles(500);
    #(period_ns * 0.45);
    tx_rst_n = 0;
    rpt_tb_ref::link_reset_started();
    rpt_tb_ref::mirror_loosen();
    rpt_tb_ref::count_widen(RX_FLUSHED, rpt_tb_ref::ring_words.size() + 40);
    tx_cycles(25);

    // a nak in the first cycle after the reset ends
    tx_rst_n <= 1;
    bc_force_word <= bc_make(1'b0, BC_NAK, 8'd0);
    bc_force <= 1;
    @(negedge tx_clk);
    bc_force <= 0;
    wait_link_up("after tx_rst_n");
    tx_cycles(300);
    rpt_tb_ref::link_reset_settled();
    drain(30000);

    // WINDOW still limits the outstanding packets
    lose_quietly(2, target);
    sent_at = monitor.sent_cycle[target];
    offer_packets(40, 2, 2, 0);
    reached = 0;
    waited = 0;
    resends_before = monitor.resends;
    while (monitor.resends == resends_before && waited < 1500) begin
      tx_cycles(1);
      waited++;
      if (seq_offset(monitor.next, monitor.base) > reached) begin
        reached = seq_offset(monitor.next, monitor.base);
      end
    end
    if (reached != 16) begin
      fail($sformatf("after tx_rst_n at most %0d packets were outstanding, WINDOW is 16", reached));
    end

    // TIMEOUT still sets the resend
    if (monitor.resends == resends_before) begin
      fail("no timeout resend after tx_rst_n");
    end else if (monitor.sent_cycle[target] - sent_at > 300 + window_param + 16 + 40) begin
      fail($sformatf("timeout resend came %0d cycles after the packet", monitor.sent_cycle[target] - sent_at));
    end
    downstream.send_naks = 1;
  endtask

  task automatic pulse_hresetn();
    @(negedge hclk);
    hresetn <= 0;
    h_cycles(4);
    hresetn <= 1;
    @(negedge hclk);
  endtask

  task automatic run_h_reset();
    int episodes_before;
    sink.ready_ppm = 800000;
    bypass_check = 1;

    // hresetn after an odd number of configuration writes
    offer_packets(40, 1, 16, 40);
    rx_cycles(300);
    pulse_hresetn();
    reg_expect(REG_HOP, 32'h0, "HOP after hresetn");
    offer_packets(20, 1, 16, 50);
    drain(20000);

    // sync request after hresetn, which keeps the epoch
    episodes_before = monitor.episodes;
    downstream.restart = 1;
    tx_cycles(40);
    wait_link_up("after a sync request that followed hresetn");
    if (monitor.episodes == episodes_before) begin
      fail("no sync episode followed a sync request after hresetn");
    end
    offer_packets(10, 1, 16, 50);
    drain(20000);

    // and after an even number
    reg_write(REG_HOP, 32'h05);
    reg_write(REG_HOLDOFF, 32'h80);
    config_settle();
    offer_packets(30, 1, 16, 40);
    rx_cycles(200);
    pulse_hresetn();
    reg_expect(REG_HOP, 32'h0, "HOP after hresetn");
    offer_packets(20, 1, 16, 50);
    drain(20000);

    // write and read in the first cycle after hresetn rises
    @(negedge hclk);
    hresetn <= 0;
    h_cycles(3);
    fork
      begin
        @(negedge hclk);
        hresetn <= 1;
      end
      begin
        ahb.add(2'b10, 1'b1, REG_HOP, 32'h05);
        ahb.add(2'b10, 1'b0, REG_HOP, 32'h0);
        ahb.run();
      end
    join
    if (ahb.results.size() != 1 || ahb.results[0] !== 32'h05) begin
      fail("the first transfers after hresetn did not complete");
    end
    config_settle();

    // hresetn during a configuration copy leaves HOP at 5 or 7, never at its reset value
    reg_write(REG_HOP, 32'h07);
    h_cycles(2);
    hresetn <= 0;
    h_cycles(3);
    hresetn <= 1;
    h_cycles(100);
    rpt_tb_ref::link_hop = 8'hEE;
    for (int i = 0; i < 10; i++) begin
      void'(rpt_tb_ref::offer(i % 2 == 0 ? 8'h00 : 8'h33, 1 + i * 3));
    end
    drain(20000);
    set_link_hop(8'h05);
    offer_packets(20, 1, 16, 50);
  endtask

  // AHB
  task automatic expect_after_write(logic [7:0] addr, logic [31:0] data, logic [31:0] stored);
    reg_write(addr, data);
    reg_expect(addr, stored, $sformatf("write 0x%08h", data));
  endtask

  task automatic run_ahb();
    logic [31:0] held_value;
    logic [7:0] unmapped[8] = '{8'h1C, 8'h24, 8'h28, 8'h3C, 8'h80, 8'h84, 8'hC0, 8'hFC};

    // read-only registers ignore writes
    expect_after_write(REG_ID, 32'hFFFF_FFFF, ID_VALUE);
    for (int i = 0; i < COUNTER_COUNT; i++) begin
      reg_read(REG_RX_PACKETS + 8'(4 * i), held_value);
      expect_after_write(REG_RX_PACKETS + 8'(4 * i), 32'h0000_ABCD, held_value);
    end
    reg_read(REG_STATUS, held_value);
    expect_after_write(REG_STATUS, 32'hFFFF_FFFF, held_value);

    // unmapped addresses
    foreach (unmapped[i]) begin
      expect_after_write(unmapped[i], 32'hFFFF_FFFF, 32'h0);
    end

    // fields and clamps
    expect_after_write(REG_HOP, 32'h1234_56A7, 32'hA7);
    expect_after_write(REG_WINDOW, 32'd0, 32'd1);
    expect_after_write(REG_WINDOW, 32'd255, window_param);
    expect_after_write(REG_WINDOW, window_param + 1, window_param);
    expect_after_write(REG_WINDOW, 32'd64, 32'd64);
    expect_after_write(REG_WINDOW, 32'd9, 32'd9);
    expect_after_write(REG_WINDOW, 32'd58, 32'd58);
    expect_after_write(REG_WINDOW, window_param, window_param);
    expect_after_write(REG_TIMEOUT, 32'd0, 32'd64);
    expect_after_write(REG_TIMEOUT, 32'd63, 32'd64);
    expect_after_write(REG_TIMEOUT, 32'd65, 32'd65);
    expect_after_write(REG_TIMEOUT, 32'hFFFF_FFFF, 32'hFFFF);
    expect_after_write(REG_HOLDOFF, 32'd0, 32'd0);
    expect_after_write(REG_HOLDOFF, 32'hFFFF_FFFF, 32'hFFFF);
    expect_after_write(REG_PAUSE_WORDS, 32'hFFFF_FFFF, 32'h1FF);
    expect_after_write(REG_PAUSE_WORDS, 32'd0, 32'd0);
    expect_after_write(REG_PAUSE_PACKETS, 32'hFFFF_FFFF, 32'hFF);

    // haddr[1:0] is not decoded
    expect_after_write(REG_HOP + 8'd3, 32'h44, 32'h44);
    reg_expect(REG_HOP + 8'd2, 32'h44, "unaligned read");

    // a read right after a write to the same address
    ahb.add(2'b10, 1'b1, REG_HOLDOFF, 32'h1234);
    ahb.add(2'b10, 1'b0, REG_HOLDOFF, 32'h0);
    ahb.run();
    if (ahb.results[0] !== 32'h1234) begin
      fail($sformatf("read after write returned 0x%08h", ahb.results[0]));
    end

    // back-to-back writes and reads
    ahb.add(2'b10, 1'b1, REG_HOP, 32'h11);
    ahb.add(2'b10, 1'b1, REG_HOLDOFF, 32'h55);
    ahb.add(2'b10, 1'b0, REG_HOP, 32'h0);
    ahb.add(2'b10, 1'b0, REG_HOLDOFF, 32'h0);
    ahb.add(2'b10, 1'b0, REG_ID, 32'h0);
    ahb.run();
    if (ahb.results[0] !== 32'h11 || ahb.results[1] !== 32'h55 || ahb.results[2] !== ID_VALUE) begin
      fail("back-to-back transfers returned wrong data");
    end

    // IDLE, BUSY and unselected transfers do nothing
    ahb.add(2'b00, 1'b1, REG_HOP, 32'h99);
    ahb.add(2'b01, 1'b1, REG_HOP, 32'h98);
    ahb.add(2'b10, 1'b1, REG_HOP, 32'h77, 1'b0, 1'b1);
    ahb.add(2'b00, 1'b0, REG_HOP, 32'h0);
    ahb.add(2'b10, 1'b1, REG_HOP, 32'h66, 1'b1, 1'b0);
    ahb.add(2'b00, 1'b0, REG_HOP, 32'h0);
    ahb.add(2'b10, 1'b0, REG_HOP, 32'h0);
    ahb.run();
    if (ahb.results[0] !== 32'h11) begin
      fail($sformatf("IDLE, BUSY or unselected transfers changed HOP to 0x%08h", ahb.results[0]));
    end

    // a burst with BUSY between its beats
    ahb.add(2'b10, 1'b1, REG_HOP, 32'h21);
    ahb.add(2'b01, 1'b1, REG_HOLDOFF, 32'h0);
    ahb.add(2'b11, 1'b1, REG_HOLDOFF, 32'h22);
    ahb.add(2'b00, 1'b0, REG_HOP, 32'h0);
    ahb.add(2'b10, 1'b0, REG_HOP, 32'h0);
    ahb.add(2'b01, 1'b0, REG_HOLDOFF, 32'h0);
    ahb.add(2'b11, 1'b0, REG_HOLDOFF, 32'h0);
    ahb.run();
    if (ahb.results[0] !== 32'h21 || ahb.results[1] !== 32'h22) begin
      fail("a burst with BUSY beats returned wrong data");
    end

    // restore the settings and run some traffic
    reg_write(REG_WINDOW, window_param);
    reg_write(REG_TIMEOUT, 32'h400);
    reg_write(REG_HOLDOFF, 32'h80);
    reg_write(REG_PAUSE_WORDS, 32'h190);
    reg_write(REG_PAUSE_PACKETS, window_param - 24);
    set_link_hop(8'h05);
    offer_packets(20, 1, 32, 40);
    drain(20000);
    check_counter_age();
  endtask

  // COUNTER COPY AGE
  // The transmit domain counts a bad backchannel word no sooner than three tx_clk cycles after it is at
  // dn_bc (input register, second stage, decode). The counter snapshot holds still during a copy, and
  // the register port loads it only after the acknowledge has passed two hclk synchronizer stages, so a
  // read shows the word no sooner than three hclk cycles after that. Every read 2 us later shows it.
  task automatic check_counter_age();
    realtime bad_words[$];
    realtime soonest;
    logic [31:0] start_value;
    int shown;
    int may_show;
    int must_show;
    int early;
    int late;
    int shown_before;
    realtime first_age;

    h_cycles(150);
    counter_read(TX_BC_ERRORS, start_value);
    for (int i = 0; i < 640; i++) begin
      ahb.add(2'b10, 1'b0, REG_TX_BC_ERRORS, 32'h0);
    end
    fork
      ahb.run();
      begin
        for (int i = 0; i < 40; i++) begin
          tx_cycles(20 + random_below(test_random, 31));
          bad_words.push_back($realtime);
          bc_force_word <= bc_make(1'b0, BC_NONE, 8'h00) ^ 16'h0001;
          bc_force <= 1;
          @(negedge tx_clk);
          bc_force <= 0;
        end
      end
    join

    soonest = 3.0 * period_ns + 3.0 * hclk_period_ns;
    early = 0;
    late = 0;
    shown_before = 0;
    first_age = 1.0e9;
    foreach (ahb.results[i]) begin
      shown = int'(ahb.results[i] - start_value);
      for (int j = shown_before; j < shown && j < bad_words.size(); j++) begin
        if (ahb.result_times[i] - bad_words[j] < first_age) begin
          first_age = ahb.result_times[i] - bad_words[j];
        end
      end
      if (shown > shown_before) begin
        shown_before = shown;
      end
      may_show = 0;
      must_show = 0;
      foreach (bad_words[j]) begin
        if (bad_words[j] <= ahb.result_times[i] - soonest) begin
          may_show++;
        end
        if (bad_words[j] <= ahb.result_times[i] - 2000.0) begin
          must_show++;
        end
      end
      if (shown > may_show) begin
        early++;
      end else if (shown < must_show) begin
        late++;
      end
    end
    if (early > 0 || late > 0) begin
      fail($sformatf("TX_BC_ERRORS read %0d times too soon and %0d times too late after bad dn_bc words", early, late));
    end
    $display("TX_BC_ERRORS showed a bad dn_bc word %.1f ns after it at the soonest, %.1f ns allowed", first_age,
             soonest);
  endtask

  // LOCAL AND FORWARDED
  task automatic run_local();
    sink.ready_ppm = 500000;
    offer_packets(400, 1, 32, 50);
  endtask

  // RANDOM
  task automatic run_random();
    int event_kind;
    sink.ready_ppm = 300000 + random_below(test_random, 700000);
    reg_write(REG_TIMEOUT, 32'd400);
    reg_write(REG_HOLDOFF, 32'd100);
    config_settle();
    monitor.timeout = 400;
    monitor.holdoff = 100;
    upstream.timeout = 400;
    up_link.bit_error_ppm = random_below(test_random, 2000);
    up_link.word_loss_ppm = random_below(test_random, 1000);
    up_link.kind_error_ppm = random_below(test_random, 500);
    up_link.length_errors = random_below(test_random, 2);
    up_bc_path.error_ppm = random_below(test_random, 5000);
    up_bc_path.loss_ppm = random_below(test_random, 5000);
    dn_link.bit_error_ppm = random_below(test_random, 2000);
    dn_link.word_loss_ppm = random_below(test_random, 1000);
    dn_bc_path.error_ppm = random_below(test_random, 5000);
    dn_bc_path.loss_ppm = random_below(test_random, 5000);
    upstream.window = window_param - 32 + random_below(test_random, 129 - window_param + 32);
    for (int burst = 0; burst < 10; burst++) begin
      offer_packets(30, 1, 32, 40);
      rx_cycles(400 + random_below(test_random, 600));
      event_kind = random_below(test_random, 5);
      case (event_kind)
        0: upstream.restart = 1;
        1: downstream.restart = 1;
        2: begin
          downstream.pause = 1;
          tx_cycles(200);
          downstream.pause = 0;
        end
        3: begin
          sink.hold = 1;
          tx_cycles(300);
          sink.hold = 0;
        end
        default: rx_cycles(100);
      endcase
    end
    up_link.bit_error_ppm = 0;
    up_link.word_loss_ppm = 0;
    up_link.kind_error_ppm = 0;
    up_bc_path.error_ppm = 0;
    up_bc_path.loss_ppm = 0;
    dn_link.bit_error_ppm = 0;
    dn_link.word_loss_ppm = 0;
    dn_bc_path.error_ppm = 0;
    dn_bc_path.loss_ppm = 0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 8.333;
    end
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    test_random = random_seed(seed, 3);
    rpt_tb_ref::seed(seed);
    up_link.random_state = random_seed(seed, 21);
    dn_link.random_state = random_seed(seed, 22);
    up_bc_path.random_state = random_seed(seed, 23);
    dn_bc_path.random_state = random_seed(seed, 24);
    sink.random_state = random_seed(seed, 25);
    rpt_tb_ref::ack_path_ns = (up_bc_path.delay + 2) * period_ns;
    watchdog_ns = 400000.0;
    if (test_name == "sync") begin
      dn_link.delay = FAR_HOP_DELAY;
      dn_bc_path.delay = FAR_HOP_DELAY;
    end
    bring_up();
    case (test_name)
      "workload": run_workload();
      "idle": run_idle();
      "latency": run_latency();
      "errors": run_errors();
      "pause": run_pause();
      "sync": run_sync();
      "rx_reset": run_rx_reset();
      "tx_reset": run_tx_reset();
      "h_reset": run_h_reset();
      "ahb": run_ahb();
      "local": run_local();
      "random": run_random();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run(30000);
  end

endmodule
