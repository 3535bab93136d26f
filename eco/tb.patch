diff -ru a/tb/dunmore_rpt_tb.sv b/tb/dunmore_rpt_tb.sv
--- a/tb/dunmore_rpt_tb.sv	2026-12-26 07:18:31.221210326 +0000
+++ b/tb/dunmore_rpt_tb.sv	2026-12-26 07:18:31.223650714 +0000
@@ -531,13 +531,11 @@
     set_link_hop(8'h05);
   endtask
 
-  // FINAL CHECKS
-  task automatic check_counters();
-    logic [31:0] value;
-    int low[COUNTER_COUNT];
-    int high[COUNTER_COUNT];
-    int resend_total;
-    h_cycles(150);
+  // COUNTER BOUNDS
+  typedef logic [COUNTER_COUNT-1:0][31:0] count_vector_t;
+
+  // Bounds on every counter from what the bench saw at the ports since its counts last started from 0
+  function automatic void counter_bounds(output count_vector_t low, output count_vector_t high);
     for (int i = 0; i < TX_PACKETS; i++) begin
       low[i] = rpt_tb_ref::count_min[i];
       high[i] = rpt_tb_ref::count_max[i];
@@ -558,12 +556,109 @@
     high[TX_SYNC_DROPS] = monitor.sync_drops_max;
     low[TX_SYNC_EPISODES] = monitor.episodes;
     high[TX_SYNC_EPISODES] = monitor.episodes;
+  endfunction
+
+  // COUNT HISTORY
+  // The bounds are sampled on every tx_clk cycle while a run asks for it, so that a check can take
+  // what the bench had seen by a given time.
+  bit history_on = 0;
+  realtime history_time[$];
+  count_vector_t history_low[$];
+  count_vector_t history_high[$];
+
+  always @(negedge tx_clk) begin
+    count_vector_t low;
+    count_vector_t high;
+    if (history_on) begin
+      counter_bounds(low, high);
+      history_time.push_back($realtime);
+      history_low.push_back(low);
+      history_high.push_back(high);
+      while (history_time.size() > 6000) begin
+        void'(history_time.pop_front());
+        void'(history_low.pop_front());
+        void'(history_high.pop_front());
+      end
+    end
+  end
+
+  // A group whose counts restart from 0 reads 0 in every earlier sample too.
+  function automatic void history_restart(bit receive, bit transmit);
+    count_vector_t vector;
+    foreach (history_time[n]) begin
+      for (int i = 0; i < COUNTER_COUNT; i++) begin
+        if ((i < TX_PACKETS) ? receive : transmit) begin
+          vector = history_low[n];
+          vector[i] = '0;
+          history_low[n] = vector;
+          vector = history_high[n];
+          vector[i] = '0;
+          history_high[n] = vector;
+        end
+      end
+    end
+  endfunction
+
+  // earliest sample at or after a time, else the present
+  function automatic count_vector_t low_from(real at);
+    count_vector_t low;
+    count_vector_t high;
+    foreach (history_time[n]) begin
+      if (history_time[n] >= at) begin
+        return history_low[n];
+      end
+    end
+    counter_bounds(low, high);
+    return low;
+  endfunction
+
+  // latest sample at or before a time, else none seen
+  function automatic count_vector_t high_until(real at);
+    count_vector_t value;
+    value = '0;
+    foreach (history_time[n]) begin
+      if (history_time[n] <= at) begin
+        value = history_high[n];
+      end
+    end
+    return value;
+  endfunction
+
+  // The bench counts again from 0 after a clear that it knows to be complete.
+  function automatic void counts_restart(bit receive, bit transmit);
+    if (receive) begin
+      rpt_tb_ref::count_clear(1);
+    end
+    if (transmit) begin
+      monitor.new_packets = 0;
+      monitor.resends = 0;
+      monitor.nak_resends_possible = 0;
+      monitor.timeout_resends_certain = 0;
+      monitor.episodes = 0;
+      monitor.sync_drops_min = 0;
+      monitor.sync_drops_max = 0;
+      monitor.bc_errors = 0;
+      monitor.bc_range_possible = 0;
+      sink.packets = 0;
+      bc_range_low = 0;
+    end
+    history_restart(receive, transmit);
+  endfunction
+
+  // FINAL CHECKS
+  task automatic check_counters();
+    logic [31:0] value;
+    count_vector_t low;
+    count_vector_t high;
+    int resend_total;
+    h_cycles(150);
+    counter_bounds(low, high);
     resend_total = 0;
     for (int i = 0; i < COUNTER_COUNT; i++) begin
       reg_read(REG_RX_PACKETS + 8'(4 * i), value);
-      $display("counter %s %0d (expected %0d to %0d)", counter_name(i), value, low[i], high[i]);
-      if (value[31:16] != 0 || int'(value) < low[i] || int'(value) > high[i]) begin
-        fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(i), value, low[i], high[i]));
+      $display("counter %s %0d (expected %0d to %0d)", counter_name(i), value, int'(low[i]), int'(high[i]));
+      if (value[31:16] != 0 || int'(value) < int'(low[i]) || int'(value) > int'(high[i])) begin
+        fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(i), value, int'(low[i]), int'(high[i])));
       end
       if (i == TX_NAK_RESENDS || i == TX_TIMEOUT_RESENDS) begin
         resend_total += int'(value);
@@ -2264,8 +2359,12 @@
     expect_after_write(REG_STATUS, 32'hFFFF_FFFF, held_value);
 
     // unmapped addresses
+    // In the ECO 1 design 0x24 is COUNTER_CLEAR, which reads 0 and clears both counter groups.
     foreach (unmapped[i]) begin
       expect_after_write(unmapped[i], 32'hFFFF_FFFF, 32'h0);
+      if (unmapped[i] == REG_COUNTER_CLEAR) begin
+        counts_restart(1, 1);
+      end
     end
 
     // fields and clamps
@@ -2480,6 +2579,850 @@
     dn_bc_path.loss_ppm = 0;
   endtask
 
+  // COUNTER CLEAR
+  // The specification bounds each clearing edge, but not the cycles between a counter event and what the
+  // bench sees of it at a port, in either direction. COUNT_MARGIN_NS allows for that, enough for a
+  // resend or a sync word that waits behind a 32-word packet.
+  localparam real COUNT_MARGIN_NS = 500.0;
+  // With no traffic, and only bad words at dn_bc and stray words at up_word to count, the bench takes an
+  // event as counted within 8 link cycles of the port, so that a clearing edge is placed to within that.
+  // The design counts them 4 cycles after the port (input register, second stage, decode or check,
+  // counter). The interface gives no figure, so this is the bench's own bound.
+  localparam int ERROR_MARGIN_CYCLES = 8;
+  real edge_margin_ns = COUNT_MARGIN_NS;
+  localparam real CLEAR_LIMIT_NS = 1000.0;
+  localparam int CLEARED_READ_HCLK = 150;     // 3 us, after which a read shows the count since the edge
+  localparam int CRAFTED_ID = 32'h7000_0000;
+  localparam logic [15:0] BAD_BC = 16'h0001;  // a word of kind none with its check broken
+  int crafted_packets = 0;
+  int clears_checked = 0;
+  int hresetn_clears = 0;
+  int hresetn_kept = 0;
+
+  // steady error streams
+  int bc_error_every = 0;       // a bad dn_bc word every this many tx_clk cycles, 0 for none
+  int bc_error_phase = 0;
+  int stray_every = 0;          // a stray body word at up_word every this many rx_clk cycles
+  int stray_phase = 0;
+
+  always @(negedge tx_clk) begin
+    if (bc_error_every > 0) begin
+      bc_error_phase = (bc_error_phase + 1) % bc_error_every;
+      bc_force_word <= bc_make(1'b0, BC_NONE, 8'h00) ^ BAD_BC;
+      bc_force <= (bc_error_phase == 0);
+    end
+  end
+
+  always @(negedge rx_clk) begin
+    if (stray_every > 0) begin
+      stray_phase = (stray_phase + 1) % stray_every;
+      if (stray_phase == 0 && up_link.inject.size() < 2) begin
+        up_link.inject.push_back({KIND_BODY, 64'h5757_0000_0000_0000});
+      end
+    end
+  end
+
+  // idle words until the sync word
+  // After every release of tx_rst_n, dn_word must send idle words until the first sync word, with no other
+  // word before it. The run turns this on before the first reset of bring_up, so that it covers start-up.
+  bit sync_wait_check = 0;
+  bit sync_awaited = 1;
+  int sync_waits_checked = 0;
+
+  always @(negedge tx_clk) begin
+    if (sync_wait_check) begin
+      if (!tx_rst_n) begin
+        sync_awaited = 1;
+      end else if (sync_awaited) begin
+        if (dn_word[65:64] === KIND_SYNC && sync_data_good(dn_word[63:0]) === 1'b1) begin
+          sync_awaited = 0;
+          sync_waits_checked++;
+        end else if (dn_word !== {KIND_IDLE, 64'h0}) begin
+          fail($sformatf("dn_word sent %h after tx_rst_n before the first sync word", dn_word));
+          sync_awaited = 0;
+        end
+      end
+    end
+  end
+
+  task automatic streams_start(int spacing);
+    bc_error_every = spacing;
+    stray_every = spacing;
+  endtask
+
+  task automatic streams_stop();
+    bc_error_every = 0;
+    stray_every = 0;
+    @(negedge tx_clk);
+    bc_force <= 0;
+    while (up_link.inject.size() > 0) begin
+      rx_cycles(1);
+    end
+  endtask
+
+  task automatic wait_until(real at);
+    if (at > $realtime) begin
+      #(at - $realtime);
+    end
+  endtask
+
+  // A single write, which returns the end of its data phase. ahb.run returns on the falling edge inside it.
+  task automatic clear_write(logic [31:0] data, output real data_phase);
+    reg_write(REG_COUNTER_CLEAR, data);
+    data_phase = $realtime + hclk_period_ns / 2.0;
+  endtask
+
+  task automatic read_counters(output count_vector_t values);
+    logic [31:0] value;
+    for (int i = 0; i < COUNTER_COUNT; i++) begin
+      reg_read(REG_RX_PACKETS + 8'(4 * i), value);
+      values[i] = value;
+    end
+  endtask
+
+  // Reads every counter against the bench's counts. A group whose clearing edge lies in (from, to] holds
+  // at least the events certain after to and at most those possible after from. A negative time marks a
+  // group that was not cleared.
+  task automatic check_since_clear(real rx_from, real rx_to, real tx_from, real tx_to, string what);
+    count_vector_t low;
+    count_vector_t high;
+    count_vector_t certain_late[2];
+    count_vector_t possible_early[2];
+    real edge_from[2];
+    real edge_to[2];
+    logic [31:0] value;
+    int group;
+    int lower;
+    int upper;
+    edge_from[0] = rx_from;
+    edge_to[0] = rx_to;
+    edge_from[1] = tx_from;
+    edge_to[1] = tx_to;
+    counter_bounds(low, high);
+    for (int g = 0; g < 2; g++) begin
+      certain_late[g] = low_from(edge_to[g] + edge_margin_ns);
+      possible_early[g] = high_until(edge_from[g] - edge_margin_ns);
+    end
+    for (int i = 0; i < COUNTER_COUNT; i++) begin
+      group = i < TX_PACKETS ? 0 : 1;
+      lower = int'(low[i]);
+      upper = int'(high[i]);
+      if (edge_from[group] >= 0.0) begin
+        lower -= int'(certain_late[group][i]);
+        upper -= int'(possible_early[group][i]);
+      end
+      lower = lower < 0 ? 0 : lower;
+      lower = lower > 16'hFFFF ? 16'hFFFF : lower;
+      upper = upper > 16'hFFFF ? 16'hFFFF : upper;
+      reg_read(REG_RX_PACKETS + 8'(4 * i), value);
+      if (value[31:16] != 0 || int'(value) < lower || int'(value) > upper) begin
+        fail($sformatf("%s: %s reads %0d, expected %0d to %0d", what, counter_name(i), value, lower, upper));
+      end
+    end
+    clears_checked++;
+  endtask
+
+  // Clear on a quiet link. The groups written go to 0, and the other counters, STATUS and the
+  // configuration keep their values.
+  task automatic quiet_clear(logic [31:0] data, bit receive, bit transmit, bit counts_known, bit loaded,
+                             string what);
+    count_vector_t values_before;
+    count_vector_t values_after;
+    logic [31:0] status_before;
+    logic [31:0] settings_before[6];
+    logic [31:0] value;
+    logic [31:0] expected;
+    real written;
+    h_cycles(CLEARED_READ_HCLK);
+    if (counts_known) begin
+      check_since_clear(-1.0, -1.0, -1.0, -1.0, {what, ", before the clear"});
+    end
+    read_counters(values_before);
+    if (loaded) begin
+      for (int i = 0; i < COUNTER_COUNT; i++) begin
+        if (((i < TX_PACKETS) ? receive : transmit) && values_before[i] == 0) begin
+          fail($sformatf("%s: %s is 0 before the clear, so its clear cannot be seen", what, counter_name(i)));
+        end
+      end
+    end
+    reg_read(REG_STATUS, status_before);
+    for (int i = 0; i < 6; i++) begin
+      reg_read(REG_HOP + 8'(4 * i), settings_before[i]);
+    end
+
+    clear_write(data, written);
+    h_cycles(CLEARED_READ_HCLK);
+
+    read_counters(values_after);
+    for (int i = 0; i < COUNTER_COUNT; i++) begin
+      expected = ((i < TX_PACKETS) ? receive : transmit) ? 32'h0 : values_before[i];
+      if (values_after[i] !== expected) begin
+        fail($sformatf("%s: %s reads %0d after the clear, expected %0d", what, counter_name(i), values_after[i], expected));
+      end
+    end
+    reg_expect(REG_STATUS, status_before, {what, ", STATUS"});
+    for (int i = 0; i < 6; i++) begin
+      reg_expect(REG_HOP + 8'(4 * i), settings_before[i], {what, ", configuration"});
+    end
+    counts_restart(receive, transmit);
+    clears_checked++;
+  endtask
+
+  // A packet made here and sent at up_word in idle slots, with the sequence number given. Its id lies
+  // outside the offered ones.
+  task automatic inject_packet(logic [7:0] seq, int length, bit bad_crc);
+    rpt_packet packet;
+    logic [65:0] words[$];
+    crafted_packets++;
+    packet = new(CRAFTED_ID + crafted_packets);
+    packet.header = header_make(32'h0, rpt_tb_ref::link_hop[7:0] + 8'd77, 8'h3C, 2'b00, length, 8'h00);
+    for (int i = 0; i < length; i++) begin
+      packet.payload.push_back({32'(packet.id), 32'(i)});
+    end
+    packet.words(seq, words);
+    if (bad_crc) begin
+      words[words.size() - 1] = words[words.size() - 1] ^ 66'h1;
+    end
+    foreach (words[i]) begin
+      up_link.inject.push_back(words[i]);
+    end
+  endtask
+
+  task automatic stray_words(int count);
+    for (int n = 0; n < count; n++) begin
+      up_link.inject.push_back({KIND_BODY, 32'h5757_0000, 32'(n)});
+    end
+    while (up_link.inject.size() > 0) begin
+      rx_cycles(1);
+    end
+  endtask
+
+  // Puts events on every counter from a quiet link, then leaves the link idle with its clock gates closed.
+  task automatic load_counters();
+    logic [7:0] expected;
+    count_vector_t values;
+
+    // crafted packets at up_word
+    expected = rpt_tb_ref::expected;
+    inject_packet(expected, 3, 1);
+    stray_words(3);
+    inject_packet(expected - 8'd1, 2, 0);
+    if (rpt_tb_ref::rx_window < 128) begin
+      inject_packet(expected + 8'd128, 2, 0);
+    end
+    // 15 sequences missing below it keep 15 times 33 words in reserve, so that it finds no space
+    inject_packet(expected + 8'd15, MAX_LENGTH, 0);
+    inject_packet(expected + 8'd1, 1, 0);
+    rx_cycles(150);
+
+    // upstream sync, which flushes the stored packet
+    upstream.restart = 1;
+    rx_cycles(40);
+    wait_link_up("after an upstream sync");
+
+    // Traffic with a nak'd and a timed-out resend. Packets keep arriving downstream for longer than
+    // HOLDOFF after the loss, so that one of its naks starts the resend.
+    offer_packets(10, 2, 12, 50);
+    dn_link.drop_seq[8'(monitor.next + 2)] = 1;
+    offer_packets(30, 8, 12, 0);
+    drain(30000);
+    dn_bc_path.drop_naks = 1;
+    dn_link.drop_seq[8'(monitor.next + 1)] = 1;
+    offer_packets(6, 2, 8, 0);
+    drain(30000);
+    dn_bc_path.drop_naks = 0;
+
+    // bad and out-of-range backchannel words
+    inject_bc(bc_make(1'b0, BC_NONE, 8'h00) ^ BAD_BC);
+    inject_bc(bc_make(1'b0, BC_ACK, monitor.base + 8'd200));
+    bc_range_low++;
+
+    // downstream sync with packets outstanding
+    offer_packets(60, 4, 4, 0);
+    tx_cycles(150);
+    downstream.restart = 1;
+    tx_cycles(40);
+    wait_link_up("after a downstream sync request");
+    drain(30000);
+
+    // idle
+    tx_cycles(1500);
+    read_counters(values);
+    for (int i = 0; i < COUNTER_COUNT; i++) begin
+      if (values[i] == 0) begin
+        fail($sformatf("%s stayed at 0 while the counters were loaded", counter_name(i)));
+      end
+    end
+  endtask
+
+  // RESET BOOKKEEPING
+  task automatic rx_reset_start();
+    rx_rst_n = 0;
+    rpt_tb_ref::link_reset_started();
+    rpt_tb_ref::mirror_reset();
+    rpt_tb_ref::count_widen(RX_FLUSHED, 64);
+    history_restart(1, 0);
+  endtask
+
+  // The monitor and the sink clear their counts on tx_clk while tx_rst_n is low.
+  task automatic tx_reset_start();
+    tx_rst_n = 0;
+    rpt_tb_ref::link_reset_started();
+    rpt_tb_ref::mirror_loosen();
+    rpt_tb_ref::count_widen(RX_FLUSHED, 40);
+    bc_range_low = 0;
+    tx_cycles(2);
+    history_restart(0, 1);
+  endtask
+
+  task automatic link_reset_recover(string what);
+    rx_cycles(10);
+    wait_link_up(what);
+    tx_cycles(300);
+    rpt_tb_ref::link_reset_settled();
+    drain(20000);
+  endtask
+
+  // Events at both ports, late enough to be counted after any clearing edge that may still come.
+  task automatic late_events(real edge_limit);
+    wait_until(edge_limit + COUNT_MARGIN_NS);
+    stray_words(6);
+    for (int i = 0; i < 4; i++) begin
+      inject_bc(bc_make(1'b0, BC_NONE, 8'h00) ^ BAD_BC);
+    end
+    h_cycles(CLEARED_READ_HCLK);
+  endtask
+
+  // A clear written during a link reset (lead below 0), or lead hclk cycles before it. The clearing edge
+  // of that domain's group then comes at most 1 us after the reset ends.
+  task automatic clear_around_reset(bit transmit_domain, int lead, logic [31:0] data);
+    real written;
+    real released;
+    real edge_from[2];
+    real edge_to[2];
+    string what;
+    what = $sformatf("clear 0x%0h %s %s_rst_n", data, lead < 0 ? "during" : $sformatf("%0d hclk cycles before", lead),
+                     transmit_domain ? "tx" : "rx");
+    if (lead >= 0) begin
+      clear_write(data, written);
+      h_cycles(lead);
+    end
+    if (transmit_domain) begin
+      @(negedge tx_clk);
+      #(period_ns * 0.45);
+      tx_reset_start();
+      tx_cycles(10);
+    end else begin
+      @(negedge rx_clk);
+      #(period_ns * 0.3);
+      rx_reset_start();
+      rx_cycles(12);
+    end
+    if (lead < 0) begin
+      clear_write(data, written);
+    end
+    if (transmit_domain) begin
+      tx_cycles(12);
+      tx_rst_n <= 1;
+    end else begin
+      rx_cycles(12);
+      rx_rst_n <= 1;
+    end
+    released = $realtime;
+    link_reset_recover({"after ", what});
+    late_events(released + CLEAR_LIMIT_NS);
+    for (int g = 0; g < 2; g++) begin
+      edge_from[g] = data[g] ? written : -1.0;
+      edge_to[g] = (g == int'(transmit_domain)) ? released + CLEAR_LIMIT_NS : written + CLEAR_LIMIT_NS;
+    end
+    check_since_clear(edge_from[0], edge_to[0], edge_from[1], edge_to[1], what);
+  endtask
+
+  // A register read and a COUNTER_CLEAR write in the first hclk cycle after a reset ends
+  // (0 rx_rst_n, 1 tx_rst_n, 2 hresetn).
+  task automatic access_after_reset(int which);
+    logic [31:0] data;
+    real written;
+    string what;
+    data = which == 0 ? 32'h1 : (which == 1 ? 32'h2 : 32'h3);
+    case (which)
+      0: what = "rx_rst_n";
+      1: what = "tx_rst_n";
+      default: what = "hresetn";
+    endcase
+    @(negedge hclk);
+    case (which)
+      0: rx_reset_start();
+      1: tx_reset_start();
+      default: hresetn <= 0;
+    endcase
+    h_cycles(12);
+    fork
+      begin
+        @(negedge hclk);
+        case (which)
+          0: rx_rst_n <= 1;
+          1: tx_rst_n <= 1;
+          default: hresetn <= 1;
+        endcase
+      end
+      begin
+        ahb.add(2'b10, 1'b1, REG_COUNTER_CLEAR, data);
+        ahb.add(2'b10, 1'b0, REG_ID, 32'h0);
+        ahb.add(2'b10, 1'b0, REG_COUNTER_CLEAR, 32'h0);
+        ahb.run();
+      end
+    join
+    written = $realtime - 2.0 * hclk_period_ns + hclk_period_ns / 2.0;
+    if (ahb.results.size() != 2 || ahb.results[0] !== ID_VALUE || ahb.results[1] !== 32'h0) begin
+      fail($sformatf("the first transfers after %s did not complete", what));
+    end
+    if (which == 2) begin
+      set_link_hop(8'h05);
+      late_events(written + CLEAR_LIMIT_NS);
+      check_since_clear(written, written + CLEAR_LIMIT_NS, written, written + CLEAR_LIMIT_NS,
+                        "clear in the first transfer after hresetn");
+    end else begin
+      link_reset_recover({"after ", what});
+      late_events(written + CLEAR_LIMIT_NS);
+      if (which == 0) begin
+        check_since_clear(written, written + CLEAR_LIMIT_NS, -1.0, -1.0, "clear in the first cycle after rx_rst_n");
+      end else begin
+        check_since_clear(-1.0, -1.0, written, written + CLEAR_LIMIT_NS, "clear in the first cycle after tx_rst_n");
+      end
+    end
+  endtask
+
+  // hresetn falls at a time after the data phase of a clear, on a quiet link, and rises with hclk. Each
+  // group written is cleared as a whole or not at all, and no clear comes after the events that follow.
+  task automatic clear_across_hresetn(logic [31:0] data, real delay_ns);
+    count_vector_t values_before;
+    count_vector_t values_after;
+    count_vector_t values_later;
+    real written;
+    int added;
+    bit kept;
+    bit cleared;
+    string what;
+    string side[2];
+    side[0] = "receive";
+    side[1] = "transmit";
+    what = $sformatf("hresetn %.0f ns after a clear of 0x%0h", delay_ns, data);
+    read_counters(values_before);
+    clear_write(data, written);
+    wait_until(written + delay_ns);
+    hresetn = 0;
+    h_cycles(3);
+    hresetn <= 1;
+    h_cycles(1);
+    late_events(written + CLEAR_LIMIT_NS);
+    read_counters(values_after);
+    for (int g = 0; g < 2; g++) begin
+      kept = 1;
+      cleared = 1;
+      for (int i = g * TX_PACKETS; i < (g + 1) * TX_PACKETS; i++) begin
+        added = i == RX_FORMAT_ERRORS ? 6 : (i == TX_BC_ERRORS ? 4 : 0);
+        if (values_after[i] != values_before[i] + added) begin
+          kept = 0;
+        end
+        if (values_after[i] != added) begin
+          cleared = 0;
+        end
+      end
+      if (!data[g] && !kept) begin
+        fail($sformatf("%s: the %s counters changed", what, side[g]));
+      end else if (!kept && !cleared) begin
+        fail($sformatf("%s: the %s counters were cleared in part", what, side[g]));
+        for (int i = g * TX_PACKETS; i < (g + 1) * TX_PACKETS; i++) begin
+          $display("%s %0d before, %0d after", counter_name(i), values_before[i], values_after[i]);
+        end
+      end else if (data[g] && cleared) begin
+        hresetn_clears++;
+        $display("%s: %s counters cleared", what, side[g]);
+      end else if (data[g]) begin
+        hresetn_kept++;
+        $display("%s: %s counters kept", what, side[g]);
+      end
+    end
+    h_cycles(CLEARED_READ_HCLK);
+    read_counters(values_later);
+    if (values_later != values_after) begin
+      fail($sformatf("%s: the counters changed after hresetn without a new write", what));
+    end
+    set_link_hop(8'h05);
+  endtask
+
+  // Traffic with errors on every path, cleared in mid-stream
+  task automatic clear_in_traffic(logic [31:0] data);
+    real written;
+    up_link.bit_error_ppm = 2000;
+    up_link.kind_error_ppm = 500;
+    up_bc_path.error_ppm = 5000;
+    up_bc_path.loss_ppm = 2000;
+    dn_link.bit_error_ppm = 1000;
+    dn_bc_path.error_ppm = 5000;
+    dn_bc_path.loss_ppm = 2000;
+    sink.ready_ppm = 700000;
+    streams_start(16);
+    offer_packets(150, 1, 32, 30);
+    rx_cycles(1200);
+    clear_write(data, written);
+    rx_cycles(800);
+    streams_stop();
+    up_link.bit_error_ppm = 0;
+    up_link.kind_error_ppm = 0;
+    up_bc_path.error_ppm = 0;
+    up_bc_path.loss_ppm = 0;
+    dn_link.bit_error_ppm = 0;
+    dn_bc_path.error_ppm = 0;
+    dn_bc_path.loss_ppm = 0;
+    sink.ready_ppm = 1000000;
+    drain(40000);
+    h_cycles(CLEARED_READ_HCLK);
+    check_since_clear(data[0] ? written : -1.0, written + CLEAR_LIMIT_NS, data[1] ? written : -1.0,
+                      written + CLEAR_LIMIT_NS, $sformatf("clear 0x%0h in traffic", data));
+    quiet_clear(32'h3, 1, 1, 0, 0, "clear after traffic");
+  endtask
+
+  // Two clears, the second gap hclk cycles after the first returns (0 for consecutive transfers), while
+  // both streams count. A group written twice has its last clearing edge within 1 us of the second write.
+  task automatic clear_twice(logic [31:0] first, logic [31:0] second, int gap);
+    real first_at;
+    real second_at;
+    real edge_from[2];
+    real edge_to[2];
+    streams_start(1);
+    rx_cycles(300);
+    if (gap == 0) begin
+      ahb.add(2'b10, 1'b1, REG_COUNTER_CLEAR, first);
+      ahb.add(2'b10, 1'b1, REG_COUNTER_CLEAR, second);
+      ahb.run();
+      second_at = $realtime + hclk_period_ns / 2.0;
+      first_at = second_at - hclk_period_ns;
+    end else begin
+      clear_write(first, first_at);
+      h_cycles(gap - 1);
+      clear_write(second, second_at);
+    end
+    wait_until(second_at + CLEAR_LIMIT_NS + COUNT_MARGIN_NS + 2000.0);
+    streams_stop();
+    h_cycles(CLEARED_READ_HCLK);
+    for (int g = 0; g < 2; g++) begin
+      edge_from[g] = second[g] ? second_at : (first[g] ? first_at : -1.0);
+      edge_to[g] = edge_from[g] + CLEAR_LIMIT_NS;
+    end
+    // Only the error streams count here, so a clearing edge before the second write's data phase shows
+    // as events counted from before it, even when that edge served the first write.
+    edge_margin_ns = ERROR_MARGIN_CYCLES * period_ns;
+    check_since_clear(edge_from[0], edge_to[0], edge_from[1], edge_to[1],
+                      $sformatf("clears 0x%0h and 0x%0h with data phases %.0f hclk cycles apart", first, second,
+                                (second_at - first_at) / hclk_period_ns));
+    edge_margin_ns = COUNT_MARGIN_NS;
+  endtask
+
+  // REPLAY UNIT AFTER IDLE
+  // Checks of the transmit side around the replay unit's clock gate, which closes while the link is idle
+  // and stops the unit's timer. Each starts from a long idle.
+
+  // tx_rst_n alone in mid-traffic, while the downstream model, which is not reset, goes on sending acks
+  // and naks through the reset and after it, as a real downstream hop does (Resets, tx_rst_n). dn_word
+  // must send only idle words until the first sync word, which the check of every run sees, and the
+  // link must come up again.
+  task automatic tx_reset_with_naks();
+    int waits_before;
+    waits_before = sync_waits_checked;
+    dn_link.word_loss_ppm = 20000;
+    offer_packets(60, 1, 32, 30);
+    tx_cycles(400);
+    @(negedge tx_clk);
+    #(period_ns * 0.45);
+    tx_reset_start();
+    rpt_tb_ref::count_widen(RX_FLUSHED, rpt_tb_ref::ring_words.size() + 40);
+    tx_cycles(23);
+    tx_rst_n <= 1;
+    tx_cycles(200);
+    wait_link_up("after tx_rst_n in traffic with naks");
+    dn_link.word_loss_ppm = 0;
+    tx_cycles(300);
+    rpt_tb_ref::link_reset_settled();
+    drain(30000);
+    if (sync_waits_checked != waits_before + 1) begin
+      fail($sformatf("%0d sync words seen after one tx_rst_n in traffic", sync_waits_checked - waits_before));
+    end
+  endtask
+
+  // The header of one packet and a nak of it, in tx_clk cycles counted alike at both ports.
+  longint watch_cycle = 0;
+  bit watch_on = 0;
+  logic [7:0] watch_seq;
+  longint watch_header = -1;
+  longint watch_nak = -1;
+
+  always @(negedge tx_clk) begin
+    watch_cycle++;
+    if (watch_on) begin
+      if (watch_header < 0 && dn_word[65:64] === KIND_HEADER && dn_word[7:0] === watch_seq) begin
+        watch_header = watch_cycle;
+      end
+      if (watch_nak < 0 && watch_header >= 0 && dn_bc === bc_make(1'b0, BC_NAK, watch_seq)) begin
+        watch_nak = watch_cycle;
+      end
+    end
+  end
+
+  // HOLDOFF exactly: a nak'd packet is resent unless its last transmission started fewer than HOLDOFF
+  // cycles before the nak arrived (Transmitter). Each trial sends one packet after an idle, loses it
+  // quietly downstream and naks it close to HOLDOFF cycles after its header was at dn_word.
+  task automatic holdoff_after_idle();
+    localparam int HOLDOFF_SET = 100;
+    localparam int TIMEOUT_SET = 600;
+    logic [7:0] target;
+    int offsets[6] = '{-2, -1, 0, 1, -1, 0};
+    int idles[6] = '{1500, 3000, 5000, 2500, 7000, 4000};
+    longint distance;
+    int resends_before;
+    int waited;
+    bit below_seen;
+    bit at_seen;
+    reg_write(REG_HOLDOFF, HOLDOFF_SET);
+    reg_write(REG_TIMEOUT, TIMEOUT_SET);
+    config_settle();
+    monitor.holdoff = HOLDOFF_SET;
+    monitor.timeout = TIMEOUT_SET;
+    below_seen = 0;
+    at_seen = 0;
+    foreach (offsets[k]) begin
+      drain(20000);
+      tx_cycles(idles[k]);
+      watch_seq = monitor.next;
+      watch_header = -1;
+      watch_nak = -1;
+      watch_on = 1;
+      lose_quietly(4, target);
+      while (watch_header < 0) begin
+        tx_cycles(1);
+      end
+      while (watch_cycle < watch_header + HOLDOFF_SET + offsets[k] - 2) begin
+        tx_cycles(1);
+      end
+      resends_before = monitor.resends;
+      inject_bc(bc_make(1'b0, BC_NAK, target));
+      waited = 0;
+      while (monitor.resends == resends_before && waited < 40) begin
+        tx_cycles(1);
+        waited++;
+      end
+      watch_on = 0;
+      // A word is at dn_word in the cycle after the edge that registers it, and a word at dn_bc in the
+      // cycle before the edge that takes it, as the latency budgets count (Latency budgets). The watch
+      // sees both in the middle of the cycle after those edges, so the nak's cycle is one less.
+      distance = watch_nak - watch_header - 1;
+      $display("HOLDOFF trial after %0d idle cycles: nak %0d cycles after the header, %0s", idles[k], distance,
+               monitor.resends == resends_before ? "not resent" : "resent");
+      if (watch_nak < 0) begin
+        fail("the nak of the HOLDOFF trial was not seen at dn_bc");
+      end else if (distance >= HOLDOFF_SET && monitor.resends == resends_before) begin
+        fail($sformatf("a nak %0d cycles after the header, after %0d idle cycles, was not resent (HOLDOFF %0d)",
+                       distance, idles[k], HOLDOFF_SET));
+      end else if (distance < HOLDOFF_SET && monitor.resends != resends_before) begin
+        fail($sformatf("a nak %0d cycles after the header, after %0d idle cycles, was resent (HOLDOFF %0d)",
+                       distance, idles[k], HOLDOFF_SET));
+      end
+      below_seen |= (distance == HOLDOFF_SET - 1);
+      at_seen |= (distance == HOLDOFF_SET);
+      downstream.send_naks = 1;
+      drain(20000);
+    end
+    if (!below_seen || !at_seen) begin
+      fail("the HOLDOFF trials did not put a nak both 1 cycle before and at HOLDOFF");
+    end
+  endtask
+
+  // TIMEOUT: a packet whose last transmission started TIMEOUT cycles ago or more is resent, at most
+  // TIMEOUT + WINDOW + 16 cycles after it (Transmitter). Each trial loses one packet quietly after an idle.
+  task automatic timeout_after_idle();
+    localparam int TIMEOUT_SET = 600;
+    logic [7:0] target;
+    int idles[3] = '{2000, 6000, 12000};
+    longint sent_at;
+    longint distance;
+    int resends_before;
+    int waited;
+    foreach (idles[k]) begin
+      drain(20000);
+      tx_cycles(idles[k]);
+      lose_quietly(4, target);
+      sent_at = monitor.sent_cycle[target];
+      resends_before = monitor.resends;
+      waited = 0;
+      while (monitor.resends == resends_before && waited < TIMEOUT_SET + window_param + 100) begin
+        tx_cycles(1);
+        waited++;
+      end
+      distance = monitor.sent_cycle[target] - sent_at;
+      if (monitor.resends == resends_before) begin
+        fail($sformatf("no timeout resend of a packet sent after %0d idle cycles", idles[k]));
+      end else if (distance < TIMEOUT_SET || distance > TIMEOUT_SET + monitor.window + 16) begin
+        fail($sformatf("a timeout resend after %0d idle cycles came %0d cycles after the packet, allowed %0d to %0d",
+                       idles[k], distance, TIMEOUT_SET, TIMEOUT_SET + monitor.window + 16));
+      end
+      downstream.send_naks = 1;
+    end
+    drain(20000);
+  endtask
+
+  task automatic run_counter_clear();
+    real written;
+    count_vector_t values_before;
+    count_vector_t values_after;
+    logic [31:0] value;
+    history_on = 1;
+
+    // identifier
+    reg_expect(REG_ID, 32'h5250_5402, "ECO 1 identifier");
+
+    // writes that clear nothing, each group alone and both, with the link idle
+    load_counters();
+    quiet_clear(32'h0000_0000, 0, 0, 1, 0, "write of 0");
+    quiet_clear(32'hFFFF_FFFC, 0, 0, 1, 0, "write of bits [31:2]");
+    quiet_clear(32'hFFFF_FFFD, 1, 0, 1, 1, "receive clear with the link idle");
+    load_counters();
+    quiet_clear(32'hAAAA_AAAA, 0, 1, 1, 1, "transmit clear with the link idle");
+    load_counters();
+    quiet_clear(32'h0000_0003, 1, 1, 1, 1, "clear of both groups with the link idle");
+
+    // read right after a write
+    load_counters();
+    ahb.add(2'b10, 1'b1, REG_COUNTER_CLEAR, 32'h3);
+    ahb.add(2'b10, 1'b0, REG_COUNTER_CLEAR, 32'h0);
+    ahb.add(2'b10, 1'b0, REG_ID, 32'h0);
+    ahb.run();
+    written = $realtime - 2.0 * hclk_period_ns + hclk_period_ns / 2.0;
+    if (ahb.results[0] !== 32'h0 || ahb.results[1] !== ID_VALUE) begin
+      fail($sformatf("COUNTER_CLEAR read 0x%08h right after a write", ahb.results[0]));
+    end
+    late_events(written + CLEAR_LIMIT_NS);
+    check_since_clear(written, written + CLEAR_LIMIT_NS, written, written + CLEAR_LIMIT_NS, "clear read back");
+    quiet_clear(32'h3, 1, 1, 0, 0, "clear after the read-back");
+
+    // each group and both in traffic with errors
+    clear_in_traffic(32'h1);
+    clear_in_traffic(32'h2);
+    clear_in_traffic(32'h3);
+
+    // counters at 0xFFFF, cleared while the streams go on, then counting again
+    streams_start(1);
+    tx_cycles(66000);
+    h_cycles(CLEARED_READ_HCLK);
+    reg_expect(REG_TX_BC_ERRORS, 32'hFFFF, "saturated");
+    reg_expect(REG_RX_FORMAT_ERRORS, 32'hFFFF, "saturated");
+    clear_write(32'h3, written);
+    wait_until(written + CLEAR_LIMIT_NS + COUNT_MARGIN_NS + 2000.0);
+    streams_stop();
+    h_cycles(CLEARED_READ_HCLK);
+    check_since_clear(written, written + CLEAR_LIMIT_NS, written, written + CLEAR_LIMIT_NS, "clear at 0xFFFF");
+    read_counters(values_before);
+    stray_words(7);
+    for (int i = 0; i < 5; i++) begin
+      inject_bc(bc_make(1'b0, BC_NONE, 8'h00) ^ BAD_BC);
+    end
+    h_cycles(CLEARED_READ_HCLK);
+    read_counters(values_after);
+    if (values_after[RX_FORMAT_ERRORS] != values_before[RX_FORMAT_ERRORS] + 7 || values_after[TX_BC_ERRORS] != values_before[TX_BC_ERRORS] + 5) begin
+      fail($sformatf("after a clear at 0xFFFF, RX_FORMAT_ERRORS went from %0d to %0d and TX_BC_ERRORS from %0d to %0d",
+                     values_before[RX_FORMAT_ERRORS], values_after[RX_FORMAT_ERRORS], values_before[TX_BC_ERRORS], values_after[TX_BC_ERRORS]));
+    end
+    quiet_clear(32'h3, 1, 1, 0, 0, "clear after saturation");
+
+    // An event stream on every cycle, or every second one, puts an event at every clearing edge. The
+    // write moves across the phases of hclk against the link clocks.
+    for (int shift = 0; shift < 12; shift++) begin
+      streams_start(1 + shift % 2);
+      rx_cycles(300);
+      @(negedge rx_clk);
+      h_cycles(shift);
+      clear_write(32'h3, written);
+      wait_until(written + CLEAR_LIMIT_NS + COUNT_MARGIN_NS + 1000.0);
+      streams_stop();
+      h_cycles(CLEARED_READ_HCLK);
+      check_since_clear(written, written + CLEAR_LIMIT_NS, written, written + CLEAR_LIMIT_NS,
+                        $sformatf("clear with events every %0d cycles, write shifted by %0d hclk cycles",
+                                  1 + shift % 2, shift));
+    end
+
+    // back-to-back clears, and a second write while the first is on its way
+    clear_twice(32'h3, 32'h3, 0);
+    clear_twice(32'h1, 32'h2, 0);
+    for (int gap = 1; gap <= 12; gap++) begin
+      clear_twice(gap % 3 == 0 ? 32'h1 : 32'h3, gap % 3 == 1 ? 32'h2 : 32'h3, gap);
+    end
+    // A second write after the first clearing edge, while the handshake that carried it has not yet
+    // returned, must give a clearing edge of its own (Counter clear: a second write gives a second clear
+    // that follows the first). The gaps reach past the whole handshake of either group.
+    for (int gap = 13; gap <= 48; gap++) begin
+      clear_twice(32'h3, 32'h3, gap);
+    end
+    // Gaps of 4 to 7 hclk cycles put the second write just after the first clearing edge, while its
+    // acknowledge is still on the way back; they repeat at other phases of the link clocks.
+    for (int pass = 0; pass < 6; pass++) begin
+      for (int gap = 4; gap <= 7; gap++) begin
+        clear_twice(32'h3, 32'h3, gap);
+      end
+    end
+    quiet_clear(32'h3, 1, 1, 0, 0, "clear after back-to-back clears");
+
+    // link resets
+    load_counters();
+    clear_around_reset(0, -1, 32'h1);
+    clear_around_reset(0, -1, 32'h2);
+    clear_around_reset(0, -1, 32'h3);
+    clear_around_reset(1, -1, 32'h2);
+    clear_around_reset(1, -1, 32'h1);
+    clear_around_reset(1, -1, 32'h3);
+    for (int lead = 0; lead < 8; lead++) begin
+      clear_around_reset(0, lead, 32'h1);
+      clear_around_reset(1, lead, 32'h2);
+    end
+    access_after_reset(0);
+    access_after_reset(1);
+    quiet_clear(32'h3, 1, 1, 0, 0, "clear after link resets");
+
+    // hresetn
+    load_counters();
+    access_after_reset(2);
+    for (int step = 0; step < 20; step++) begin
+      load_counters();
+      clear_across_hresetn(32'h3, 2.0 + 5.0 * step);
+    end
+    for (int step = 0; step < 4; step++) begin
+      load_counters();
+      clear_across_hresetn(32'h1, 2.0 + 10.0 * step);
+      load_counters();
+      clear_across_hresetn(32'h2, 2.0 + 10.0 * step);
+    end
+    $display("hresetn during a clear: %0d groups cleared, %0d kept", hresetn_clears, hresetn_kept);
+
+    // the replay unit after idle
+    tx_reset_with_naks();
+    holdoff_after_idle();
+    timeout_after_idle();
+    reg_write(REG_HOLDOFF, 32'h80);
+    reg_write(REG_TIMEOUT, 32'h400);
+    config_settle();
+    monitor.holdoff = 128;
+    monitor.timeout = 1024;
+
+    // traffic after a last clear, for the final counter check
+    quiet_clear(32'h3, 1, 1, 0, 0, "last clear");
+    reg_read(REG_COUNTER_CLEAR, value);
+    if (value !== 32'h0) begin
+      fail($sformatf("COUNTER_CLEAR reads 0x%08h", value));
+    end
+    offer_packets(40, 1, 32, 30);
+    $display("counter_clear: %0d clears checked, dn_word idle until the sync word after %0d tx_rst_n releases",
+             clears_checked, sync_waits_checked);
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "workload";
@@ -2501,6 +3444,12 @@
     sink.random_state = random_seed(seed, 25);
     rpt_tb_ref::ack_path_ns = (up_bc_path.delay + 2) * period_ns;
     watchdog_ns = 400000.0;
+    // The ahb run also takes the checks of COUNTER_CLEAR, which need a longer watchdog.
+    if (test_name == "ahb") begin
+      watchdog_ns = 5000000.0;
+    end
+    // Every run checks dn_word from the first reset of bring_up on.
+    sync_wait_check = 1;
     if (test_name == "sync") begin
       dn_link.delay = FAR_HOP_DELAY;
       dn_bc_path.delay = FAR_HOP_DELAY;
@@ -2516,7 +3465,10 @@
       "rx_reset": run_rx_reset();
       "tx_reset": run_tx_reset();
       "h_reset": run_h_reset();
-      "ahb": run_ahb();
+      "ahb": begin
+        run_ahb();
+        run_counter_clear();
+      end
       "local": run_local();
       "random": run_random();
       default: fail($sformatf("unknown run %s", test_name));
diff -ru a/tb/rpt_tb_pkg.sv b/tb/rpt_tb_pkg.sv
--- a/tb/rpt_tb_pkg.sv	2026-12-26 07:18:31.221389596 +0000
+++ b/tb/rpt_tb_pkg.sv	2026-12-26 07:18:31.223801081 +0000
@@ -29,6 +29,7 @@
   localparam logic [7:0] REG_PAUSE_WORDS = 8'h14;
   localparam logic [7:0] REG_PAUSE_PACKETS = 8'h18;
   localparam logic [7:0] REG_STATUS = 8'h20;
+  localparam logic [7:0] REG_COUNTER_CLEAR = 8'h24;
   localparam logic [7:0] REG_RX_PACKETS = 8'h40;
   localparam logic [7:0] REG_RX_CRC_ERRORS = 8'h44;
   localparam logic [7:0] REG_RX_FORMAT_ERRORS = 8'h48;
@@ -46,7 +47,7 @@
   localparam logic [7:0] REG_TX_SYNC_DROPS = 8'h78;
   localparam logic [7:0] REG_TX_SYNC_EPISODES = 8'h7C;
 
-  localparam logic [31:0] ID_VALUE = 32'h5250_5401;
+  localparam logic [31:0] ID_VALUE = 32'h5250_5402;
 
   // counter indices, in register order from 0x40
   typedef enum int {
