--- a/model/mte_model_pkg.sv
+++ b/model/mte_model_pkg.sv
@@ -356,4 +356,14 @@
     return (|trig_hits) | (fail & ~clear);
   endfunction
 
+  // REPEAT of the next cycle: set by a hit while trig_fail is set, cleared with trig_fail; a hit wins over a clear
+  function automatic bit fail_repeat_next(bit repeated, bit fail, bit [7:0] trig_hits, bit clear);
+    return trig_fail_next(fail, trig_hits, clear) & (repeated | ((|trig_hits) & fail));
+  endfunction
+
+  // FAIL as read over the ring
+  function automatic bit [31:0] fail_register(bit repeated, bit fail);
+    return {30'd0, repeated, fail};
+  endfunction
+
 endpackage
--- a/rtl/mte_hub_regs.sv
+++ b/rtl/mte_hub_regs.sv
@@ -19,6 +19,7 @@
   input  logic [14:0]       region_enable,
   input  logic [7:0]        channel_enable,
   input  logic              trig_fail,
+  input  logic              trig_repeat,
   output logic              total_write,
   output logic [3:0]        total_region,
   output logic              region_enable_write,
@@ -96,7 +97,7 @@
       case (core_addr)
         ADDR_REGION_ENABLE:  read_data <= {17'd0, region_enable};
         ADDR_CHANNEL_ENABLE: read_data <= {24'd0, channel_enable};
-        ADDR_FAIL:           read_data <= {31'd0, trig_fail};
+        ADDR_FAIL:           read_data <= {30'd0, trig_repeat, trig_fail};
         default:             read_data <= total_table[core_addr[3:0]];
       endcase
     end
--- a/rtl/mte_stop.sv
+++ b/rtl/mte_stop.sv
@@ -12,12 +12,14 @@
   output logic [14:0]       region_enable,
   output logic [7:0]        channel_enable,
   output logic [7:0]        trig_hit,
-  output logic              trig_fail
+  output logic              trig_fail,
+  output logic              trig_repeat
 );
 
   logic [7:0][14:0] regions;
   logic [7:0]       hit;
   logic             clear;
+  logic             next_fail;
 
   // enabled region in any lane of an enabled channel
   always_comb begin
@@ -29,6 +31,7 @@
 
   // a hit on its way keeps trig_fail set against a clear
   assign clear = fail_write && write_data[0] && hit == 8'd0;
+  assign next_fail = trig_hit != 8'd0 || (trig_fail && !clear);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -36,6 +39,7 @@
       channel_enable <= '1;
       trig_hit       <= '0;
       trig_fail      <= 1'b0;
+      trig_repeat    <= 1'b0;
     end else begin
       if (region_enable_write) begin
         region_enable <= write_data[14:0];
@@ -49,6 +53,9 @@
       end else if (clear) begin
         trig_fail <= 1'b0;
       end
+
+      // a hit while trig_fail is set; cleared with trig_fail, never alone
+      trig_repeat <= next_fail && (trig_repeat || (trig_hit != 8'd0 && trig_fail));
     end
   end
 
--- a/rtl/mte_top.sv
+++ b/rtl/mte_top.sv
@@ -65,6 +65,7 @@
   logic                region_enable_write;
   logic                channel_enable_write;
   logic                fail_write;
+  logic                trig_repeat;
   logic [31:0]         write_data;
 
   assign scan_out[17:16] = 2'b00;
@@ -416,6 +417,7 @@
     .region_enable        (region_enable),
     .channel_enable       (channel_enable),
     .trig_fail            (trig_fail),
+    .trig_repeat          (trig_repeat),
     .total_write          (total_write),
     .total_region         (total_region),
     .region_enable_write  (region_enable_write),
@@ -448,7 +450,8 @@
     .region_enable        (region_enable),
     .channel_enable       (channel_enable),
     .trig_hit             (trig_hit),
-    .trig_fail            (trig_fail)
+    .trig_fail            (trig_fail),
+    .trig_repeat          (trig_repeat)
   );
 
 endmodule
--- a/tb/mte_top_tb.sv
+++ b/tb/mte_top_tb.sv
@@ -428,6 +428,17 @@
   int clear_falls;
   longint fail_ignore_until;
 
+  // REPEAT is seen only in FAIL reads, so it is followed from the pins: a trig_hit while trig_fail is set
+  // sets it, and it is low whenever trig_fail is low, which covers clears, hits that win and resets
+  localparam int HISTORY = 8192;
+  bit repeat_model;
+  bit [1:0] fail_history[HISTORY];
+  longint history_end;
+  bit trace_on;
+  longint traced_hit_cycles[$];
+  bit [7:0] traced_hits[$];
+  longint traced_falls[$];
+
   always @(negedge clk) begin
     if (running) begin
       if (cycle > fail_ignore_until && cycle > core_low_edge + 4 && !core_in_reset(cycle - 1)) begin
@@ -444,6 +455,16 @@
         end
       end
       if (core_in_reset(cycle) && trig_hit !== 8'h00) fail("trig_hit is not low in core reset");
+      repeat_model = trig_fail === 1'b1 && fail_repeat_next(repeat_model, fail_before, hit_before, 0);
+      fail_history[cycle % HISTORY] = {repeat_model, trig_fail === 1'b1};
+      history_end = cycle;
+      if (trace_on) begin
+        if (trig_hit !== 8'h00) begin
+          traced_hit_cycles.push_back(cycle);
+          traced_hits.push_back(trig_hit);
+        end
+        if (fail_before && trig_fail !== 1'b1) traced_falls.push_back(cycle);
+      end
       hit_before = trig_hit;
       fail_before = trig_fail;
     end
@@ -466,6 +487,7 @@
   realtime rsp_claim_time;
   longint rsp_accept_cycle;
   longint access_accept_cycle;
+  longint access_offer_cycle;
   longint access_response_cycle;
   realtime access_claim_time;
   realtime access_answer_time;
@@ -541,6 +563,7 @@
       fail_falls = 0;
     end
     if (!ring_eager) @(negedge ring_clk);
+    access_offer_cycle = cycle;
     ring_req_valid = 1;
     ring_req_write = write;
     ring_req_target = 4'(target);
@@ -644,6 +667,41 @@
     if (rdata !== expected) fail($sformatf("%s: read %0d:%04h = %08h, expected %08h", what, target, addr, rdata, expected));
   endtask
 
+  // a FAIL read holds REPEAT and trig_fail of one cycle between the request entering the top and the response
+  function automatic void check_fail_read(input bit [31:0] rdata, input string what, input int fail_bit = -1,
+                                          input int expected = -1);
+    longint from;
+    longint to;
+    bit matched;
+    bit [3:0] seen;
+    string held;
+    // the response can be seen before the monitor has stored its own cycle
+    to = (access_response_cycle < history_end) ? access_response_cycle : history_end;
+    from = access_accept_cycle - 1;
+    if (to - from >= HISTORY) from = to - HISTORY + 1;
+    if (from < 0) from = 0;
+    matched = 0;
+    seen = 0;
+    for (longint c = from; c <= to; c++) begin
+      seen[fail_history[c % HISTORY]] = 1;
+      if (rdata === fail_register(fail_history[c % HISTORY][1], fail_history[c % HISTORY][0])) matched = 1;
+    end
+    held = "";
+    for (int v = 3; v >= 0; v--) if (seen[v]) held = {held, $sformatf(" %02b", v)};
+    if (!matched)
+      fail($sformatf("%s: FAIL = %08h, but REPEAT and trig_fail held only%s between clk %0d and %0d", what, rdata, held, from, to));
+    else if (fail_bit >= 0 && rdata[0] !== fail_bit[0])
+      fail($sformatf("%s: FAIL = %08h, expected trig_fail %0d", what, rdata, fail_bit));
+    else if (expected >= 0 && rdata !== 32'(expected))
+      fail($sformatf("%s: FAIL = %08h, expected %08h", what, rdata, expected));
+  endfunction
+
+  task automatic fail_expect(input string what, input int fail_bit = -1, input int expected = -1);
+    bit [31:0] rdata;
+    ring_read(HUB, FAIL_ADDR, rdata);
+    check_fail_read(rdata, what, fail_bit, expected);
+  endtask
+
   // model upkeep
   function automatic void model_core_reset();
     for (int k = 0; k < CHANNELS; k++) begin
@@ -1389,7 +1447,7 @@
 
     ring_expect(HUB, REGION_ENABLE_ADDR, 32'h7fff, "REGION_ENABLE after reset");
     ring_expect(HUB, CHANNEL_ENABLE_ADDR, 32'hff, "CHANNEL_ENABLE after reset");
-    ring_expect(HUB, FAIL_ADDR, 0, "FAIL after reset");
+    fail_expect("FAIL after reset", 0, 0);
     ring_expect(HUB, $urandom_range(1, REGIONS), 0, "TOTAL after reset");
 
     // gating of trig_hit
@@ -1414,11 +1472,11 @@
       end
       wait_drained();
       if (trig_fail !== expect_fail) fail($sformatf("trig_fail %0d, expected %0d", trig_fail, expect_fail));
-      ring_expect(HUB, FAIL_ADDR, 32'(expect_fail), "FAIL");
+      fail_expect("FAIL", expect_fail);
       ring_write(HUB, FAIL_ADDR, 32'($urandom) & ~32'h1);
-      ring_expect(HUB, FAIL_ADDR, 32'(expect_fail), "FAIL after writing 0");
+      fail_expect("FAIL after writing 0", expect_fail);
       ring_write(HUB, FAIL_ADDR, 32'($urandom) | 32'h1);
-      ring_expect(HUB, FAIL_ADDR, 0, "FAIL after a clear");
+      fail_expect("FAIL after a clear", 0, 0);
       if (trig_fail !== 1'b0) fail("trig_fail still set after a clear");
     end
 
@@ -1441,6 +1499,7 @@
     for (int n = 0; n < 24; n++) begin
       ring_write(HUB, FAIL_ADDR, 1);
       if (clear_falls == 0) quiet_clears++;
+      fail_expect("FAIL against a stream of hits");
       wait_clk($urandom_range(5, 40));
     end
     $display("%0d of 24 clears left trig_fail set", quiet_clears);
@@ -1474,13 +1533,345 @@
       if ($urandom_range(1)) ring_read(HUB, bad[i], value, 1);
       else ring_write(HUB, bad[i], $urandom, 1);
     end
-    ring_expect(HUB, FAIL_ADDR, 32'(trig_fail), "FAIL after refused accesses");
+    fail_expect("FAIL after refused accesses", trig_fail);
 
     // requests offered in the response cycle
     ring_eager = 1;
     for (int n = 0; n < 10; n++) ring_expect(HUB, CHANNEL_ENABLE_ADDR, 32'hff, "CHANNEL_ENABLE back to back");
     ring_eager = 0;
     check_totals();
+    check_repeat_hub();
+  endtask
+
+  // REPEAT, directed
+  int hit_delay[CHANNELS];
+
+  // a flat one-pair record on channel k whose group hits in one word, or null
+  function automatic play_record hitting_record(int k);
+    play_record r;
+    for (int row = 34; row <= 62; row++) begin
+      r = new(offset_cfg[k], gain_cfg[k]);
+      r.channel = k;
+      r.add_pair(code_for_row(k, row), code_for_row(k, row));
+      prepare(r);
+      if (record_known(r) && r.group_single[0] && r.group_hit[0]) begin
+        r.strict = 1;
+        register(r);
+        return r;
+      end
+    end
+    return null;
+  endfunction
+
+  // the same pair with the channel disabled
+  function automatic play_record disabled_record(play_record hitting);
+    play_record r;
+    r = new(offset_cfg[hitting.channel], gain_cfg[hitting.channel]);
+    r.channel = hitting.channel;
+    r.add_pair(hitting.pair_data[0][9:0], hitting.pair_data[0][19:10]);
+    prepare(r);
+    if (r.group_hit[0]) fail($sformatf("channel %0d hits while disabled in the model", r.channel));
+    r.strict = 1;
+    register(r);
+    return r;
+  endfunction
+
+  task automatic start_trace();
+    traced_hit_cycles.delete();
+    traced_hits.delete();
+    traced_falls.delete();
+    trace_on = 1;
+  endtask
+
+  // the record's pair is offered in cycle at, and the second one's in cycle second_at, not earlier
+  task automatic offer_at(input play_record r, input longint at, input play_record second = null, input longint second_at = 0);
+    if (r == null) begin
+      fail("no hitting record to offer");
+      return;
+    end
+    @(negedge clk);
+    if (cycle >= at) fail($sformatf("record for clk %0d queued at clk %0d", at, cycle));
+    while (cycle < at - 1) @(negedge clk);
+    #(period_ns / 4.0);
+    play(r, 0, 0);
+    if (second == null) return;
+    if (second_at > at) begin
+      @(negedge clk);
+      while (cycle < second_at - 1) @(negedge clk);
+      #(period_ns / 4.0);
+    end
+    play(second, 0, 0);
+  endtask
+
+  // the trig_hit cycles seen since start_trace: count of them, the spacing of two, the channels of one
+  function automatic bit placed(input string what, input int count, input int spacing = 1, input bit [7:0] channels = 0);
+    bit ok;
+    ok = traced_hit_cycles.size() == count;
+    if (ok && count == 2) ok = traced_hit_cycles[1] - traced_hit_cycles[0] == spacing;
+    if (ok && count == 1 && channels != 0) ok = traced_hits[0] == channels;
+    if (!ok) begin
+      string seen;
+      seen = "";
+      foreach (traced_hit_cycles[i]) seen = {seen, $sformatf(" %02h@%0d", traced_hits[i], traced_hit_cycles[i])};
+      fail($sformatf("%s: trig_hit could not be placed, seen%s", what, seen));
+    end
+    return ok;
+  endfunction
+
+  // two channels with a hitting record, and the cycles from offer to trig_hit of each
+  function automatic bit pick_pair(output int a, output int b);
+    int order[CHANNELS];
+    int found[$];
+    foreach (order[k]) order[k] = k;
+    order.shuffle();
+    foreach (order[i]) begin
+      play_record r;
+      r = hitting_record(order[i]);
+      if (r != null && found.size() < 2) found.push_back(order[i]);
+    end
+    if (found.size() < 2) begin
+      fail("fewer than two channels have a record that hits");
+      return 0;
+    end
+    a = found[0];
+    b = found[1];
+    return 1;
+  endfunction
+
+  task automatic measure_hit_delay(input int k);
+    longint at;
+    start_trace();
+    at = cycle + 4;
+    offer_at(hitting_record(k), at);
+    wait_drained(4);
+    if (placed($sformatf("hit delay of channel %0d", k), 1)) hit_delay[k] = int'(traced_hit_cycles[0] - at);
+  endtask
+
+  // a reaches trig_hit in cycle at, and b spacing cycles later unless spacing is negative
+  task automatic offer_pair(input int a, input int b, input longint at, input int spacing);
+    play_record ra;
+    play_record rb;
+    ra = hitting_record(a);
+    if (spacing < 0) begin
+      offer_at(ra, at - hit_delay[a]);
+      return;
+    end
+    rb = hitting_record(b);
+    if (rb == null) fail($sformatf("no hitting record on channel %0d", b));
+    else if (hit_delay[a] - hit_delay[b] + spacing >= 0) offer_at(ra, at - hit_delay[a], rb, at - hit_delay[b] + spacing);
+    else offer_at(rb, at - hit_delay[b] + spacing, ra, at - hit_delay[a]);
+  endtask
+
+  // clear, then two hits in successive cycles from two channels
+  task automatic set_repeat(input int a, input int b);
+    ring_write(HUB, FAIL_ADDR, 1);
+    start_trace();
+    offer_pair(a, b, cycle + 40, 1);
+    wait_drained(6);
+    void'(placed("two channels in successive cycles", 2, 1));
+    fail_expect("FAIL after hits in successive cycles", 1, 'b11);
+  endtask
+
+  task automatic single_hit(input int k);
+    start_trace();
+    offer_at(hitting_record(k), cycle + 4);
+    wait_drained(6);
+    void'(placed($sformatf("one hit on channel %0d", k), 1));
+  endtask
+
+  task automatic check_repeat_hub();
+    int a;
+    int b;
+    play_record ra;
+    play_record rb;
+
+    region_enable = '1;
+    channel_enable = '1;
+    ring_write(HUB, REGION_ENABLE_ADDR, 32'h7fff);
+    ring_write(HUB, CHANNEL_ENABLE_ADDR, 32'hff);
+    wait_drained(10);
+    if (!pick_pair(a, b)) return;
+    measure_hit_delay(a);
+    measure_hit_delay(b);
+    $display("REPEAT tests on channels %0d and %0d, %0d and %0d cycles from offer to trig_hit", a, b, hit_delay[a], hit_delay[b]);
+
+    // one hit, then another
+    ring_write(HUB, FAIL_ADDR, 1);
+    fail_expect("FAIL after a clear", 0, 'b00);
+    single_hit(a);
+    fail_expect("FAIL after a single hit", 1, 'b01);
+    single_hit(a);
+    fail_expect("FAIL after a second hit", 1, 'b11);
+
+    // writes with bit 0 low change nothing
+    ring_write(HUB, FAIL_ADDR, 'b10);
+    fail_expect("FAIL after writing 0b10", 1, 'b11);
+    ring_write(HUB, FAIL_ADDR, 0);
+    fail_expect("FAIL after writing 0", 1, 'b11);
+    ring_write(HUB, FAIL_ADDR, 32'hffff_fffe);
+    fail_expect("FAIL after writing all ones but bit 0", 1, 'b11);
+
+    // a clear alone takes both bits at the edge where trig_fail falls
+    start_trace();
+    ring_write(HUB, FAIL_ADDR, 'b11);
+    if (traced_falls.size() != 1) fail($sformatf("trig_fail fell %0d times for one clear", traced_falls.size()));
+    fail_expect("FAIL after a clear of both bits", 0, 'b00);
+
+    // successive cycles, then all ones written
+    start_trace();
+    offer_pair(a, b, cycle + 40, 1);
+    wait_drained(6);
+    void'(placed("two channels in successive cycles", 2, 1));
+    fail_expect("FAIL after hits in successive cycles", 1, 'b11);
+    ring_write(HUB, FAIL_ADDR, 32'hffff_ffff);
+    fail_expect("FAIL after writing all ones", 0, 'b00);
+
+    // two channels in one cycle count as one failure
+    start_trace();
+    offer_pair(a, b, cycle + 40, 0);
+    wait_drained(6);
+    void'(placed("two channels in one cycle", 1, 0, (8'(1) << a) | (8'(1) << b)));
+    fail_expect("FAIL after two channels hit in one cycle", 1, 'b01);
+
+    // a hit between a read and the clear is cleared with the rest
+    single_hit(b);
+    ring_write(HUB, FAIL_ADDR, 1);
+    fail_expect("FAIL after a hit between a read and the clear", 0, 'b00);
+
+    // a disabled channel sets neither bit, an enabled one beside it does
+    ra = hitting_record(a);
+    channel_enable = ~(8'(1) << a);
+    ring_write(HUB, CHANNEL_ENABLE_ADDR, 32'(channel_enable));
+    start_trace();
+    offer_at(disabled_record(ra), cycle + 4);
+    wait_drained(6);
+    void'(placed("disabled channel", 0));
+    fail_expect("FAIL after a disabled channel hit", 0, 'b00);
+    start_trace();
+    rb = hitting_record(b);
+    if (hit_delay[a] <= hit_delay[b]) offer_at(rb, cycle + 40 - hit_delay[b], disabled_record(ra), cycle + 40 - hit_delay[a]);
+    else offer_at(disabled_record(ra), cycle + 40 - hit_delay[a], rb, cycle + 40 - hit_delay[b]);
+    wait_drained(6);
+    void'(placed("enabled channel beside a disabled one", 1, 0, 8'(1) << b));
+    fail_expect("FAIL after a hit beside a disabled channel", 1, 'b01);
+    start_trace();
+    offer_at(disabled_record(ra), cycle + 4);
+    wait_drained(6);
+    void'(placed("disabled channel with trig_fail set", 0));
+    fail_expect("FAIL after a disabled channel hit with trig_fail set", 1, 'b01);
+    single_hit(b);
+    fail_expect("FAIL after a second enabled hit", 1, 'b11);
+    channel_enable = '1;
+    ring_write(HUB, CHANNEL_ENABLE_ADDR, 32'hff);
+
+    sweep_clear_against_hit(a, b);
+    trace_on = 0;
+    check_totals();
+  endtask
+
+  // a clear against one hit, or two in successive cycles, placed in each cycle around the clear's edge.
+  // the edge is timed by a clear without hits just before, and is exact whenever trig_fail falls
+  task automatic sweep_clear_against_hit(input int a, input int b);
+    int start;
+    int placement;
+    int clear_delay;
+    int expected;
+    int ahead;
+    int meeting;
+    int behind;
+    bit pair;
+    bit exact;
+    longint base;
+    longint offer;
+    longint clear_edge;
+    bit [31:0] rdata;
+    string outcome[int];
+    string shots;
+    string timed;
+
+    ahead = 0;
+    meeting = 0;
+    behind = 0;
+    for (int trial = 0; trial < 22; trial++) begin
+      pair = trial >= 18;
+      start = pair ? 'b01 : (trial < 6) ? 'b00 : (trial < 12) ? 'b01 : 'b11;
+      placement = pair ? trial - 20 : trial % 6 - 3;
+
+      // time the crossing with trig_fail set and nothing in flight
+      single_hit(a);
+      start_trace();
+      ring_write(HUB, FAIL_ADDR, 1);
+      if (traced_falls.size() != 1) begin
+        fail($sformatf("trig_fail fell %0d times for one clear", traced_falls.size()));
+        continue;
+      end
+      clear_delay = int'(traced_falls[0] - access_offer_cycle);
+
+      // start state
+      if (start == 'b01) single_hit(a);
+      if (start == 'b11) begin
+        start_trace();
+        offer_pair(a, b, cycle + 40, 1);
+        wait_drained(6);
+      end
+      if ({repeat_model, trig_fail} !== 2'(start)) fail($sformatf("start state %02b, expected %02b", {repeat_model, trig_fail}, start));
+
+      // the clear is offered at the fourth falling ring_clk edge from here
+      start_trace();
+      @(negedge ring_clk);
+      base = cycle;
+      fork
+        begin
+          repeat (3) @(negedge ring_clk);
+          ring_write(HUB, FAIL_ADDR, 1);
+        end
+        offer_pair(a, b, base + 40 + clear_delay + placement, pair ? 1 : -1);
+      join
+      offer = access_offer_cycle;
+      wait_drained(6);
+
+      // the edge from trig_fail where it falls, else from the timing clear
+      clear_edge = offer + clear_delay;
+      exact = 0;
+      foreach (traced_falls[i]) begin
+        if (!exact && traced_falls[i] > offer) begin
+          clear_edge = traced_falls[i];
+          exact = 1;
+        end
+      end
+      if (traced_hit_cycles.size() != (pair ? 2 : 1)) begin
+        void'(placed("hit against a clear", pair ? 2 : 1));
+        continue;
+      end
+      placement = int'(traced_hit_cycles[0] - clear_edge);
+
+      // a hit two or more cycles ahead of the edge is cleared, one that meets it wins, a later one is new
+      if (!exact) expected = (start[0] || pair) ? 'b11 : 'b01;
+      else if (pair) expected = (placement <= -3) ? 'b00 : 'b11;
+      else if (placement <= -2) expected = 'b00;
+      else if (placement <= 0 && start[0]) expected = 'b11;
+      else expected = 'b01;
+      shots = "hit";
+      if (pair) shots = "two hits";
+      timed = "";
+      if (!exact) timed = " (edge timed)";
+      ring_read(HUB, FAIL_ADDR, rdata);
+      check_fail_read(rdata, $sformatf("FAIL after a clear from %02b with %s %0d cycles from its edge", start, shots, placement),
+                      -1, expected);
+      if (debug) $display("  clear from %02b, %s at %0d%s: %02b", start, shots, placement, timed, rdata[1:0]);
+      if (!pair && start[0]) begin
+        if (!exact) meeting++;
+        else if (placement < 0) ahead++;
+        else behind++;
+      end
+      if (!outcome.exists(placement)) outcome[placement] = "";
+      outcome[placement] = {outcome[placement], $sformatf(" %02b>%02b", start, rdata[1:0])};
+      if (pair) outcome[placement] = {outcome[placement], " (two hits)"};
+      if (!exact) outcome[placement] = {outcome[placement], " (timed)"};
+    end
+    for (int p = -6; p <= 6; p++) if (outcome.exists(p)) $display("clear against hits %0d cycles from its edge:%s", p, outcome[p]);
+    $display("clear against a hit with trig_fail set: %0d before its edge, %0d meeting it, %0d after it", ahead, meeting, behind);
+    if (ahead == 0 || meeting == 0 || behind == 0) fail("the sweep did not place a hit ahead, at and after the clear");
   endtask
 
   // background ring traffic that leaves the state alone
@@ -1662,7 +2053,7 @@
         q = $urandom_range(1, REGIONS);
         ring_expect(HUB, REGION_ENABLE_ADDR, 32'h7fff, "REGION_ENABLE after core reset");
         ring_expect(HUB, CHANNEL_ENABLE_ADDR, 32'hff, "CHANNEL_ENABLE after core reset");
-        ring_expect(HUB, FAIL_ADDR, 32'(trig_fail), "FAIL after core reset");
+        fail_expect("FAIL after core reset", trig_fail);
         ring_expect(HUB, q, totals.total[q], "TOTAL after core reset");
         k = $urandom_range(CHANNELS - 1);
         ring_expect(k, OFFSET_ADDR, OFFSET_RESET, "OFFSET after core reset");
@@ -1684,8 +2075,108 @@
       check_counts(3);
     end
     if (fast_checked == 0) fail("no access fell well inside a long core reset");
+    check_repeat_resets();
   endtask
 
+  // FAIL reads offered back to back until one is served
+  task automatic first_fail_read(input string what, input int expected);
+    bit [31:0] rdata;
+    bit error;
+    bit dropped;
+    int refused;
+    refused = 0;
+    ring_eager = 1;
+    for (int attempt = 0; attempt < 40; attempt++) begin
+      ring_access(0, HUB, FAIL_ADDR, 0, rdata, error, dropped);
+      if (dropped) fail($sformatf("%s: dropped", what));
+      if (dropped || !error) break;
+      refused++;
+    end
+    ring_eager = 0;
+    if (error) fail($sformatf("%s: refused 40 times", what));
+    else check_fail_read(rdata, what, -1, expected);
+    if (debug) $display("  %s: %08h after %0d refused", what, rdata, refused);
+  endtask
+
+  // REPEAT through ring and core resets
+  task automatic check_repeat_resets();
+    int a;
+    int b;
+    bit [31:0] rdata;
+    bit error;
+    bit dropped;
+
+    region_enable = '1;
+    channel_enable = '1;
+    ring_write(HUB, REGION_ENABLE_ADDR, 32'h7fff);
+    ring_write(HUB, CHANNEL_ENABLE_ADDR, 32'hff);
+    wait_drained(10);
+    if (!pick_pair(a, b)) return;
+    measure_hit_delay(a);
+    measure_hit_delay(b);
+
+    // a ring reset alone keeps both bits
+    set_repeat(a, b);
+    start_trace();
+    ring_reset_pulse();
+    ring_read_again(HUB, FAIL_ADDR, rdata);
+    check_fail_read(rdata, "FAIL after a ring reset", 1, 'b11);
+    if (traced_falls.size() != 0 || trig_fail !== 1'b1) fail("trig_fail fell in a ring reset");
+
+    // a ring reset inside a clear takes both bits or neither
+    for (int d = 0; d < 4; d++) begin
+      if ({repeat_model, trig_fail} !== 2'b11) set_repeat(a, b);
+      fail_clears++;
+      fork
+        ring_access(1, HUB, FAIL_ADDR, 1, rdata, error, dropped);
+        begin
+          @(posedge ring_clk);
+          while (!rsp_pending) @(posedge ring_clk);
+          repeat (d) @(posedge ring_clk);
+          ring_reset_pulse();
+        end
+      join
+      wait_clk(40);
+      fail_clears--;
+      ring_read_again(HUB, FAIL_ADDR, rdata);
+      check_fail_read(rdata, $sformatf("FAIL after a ring reset %0d cycles into a clear", d));
+      if (rdata[1:0] == 'b01 || rdata[1:0] == 'b10) fail($sformatf("FAIL = %08h after a ring reset inside a clear", rdata));
+    end
+
+    // a core reset with REPEAT set and traffic running, with a FAIL read offered 4 to 39 cycles ahead of it,
+    // then the first FAIL read served after it
+    for (int trial = 0; trial < 8; trial++) begin
+      bit reset_done;
+      set_repeat(a, b);
+      for (int k = 0; k < 4; k++) play_known((a + k) % CHANNELS, 8, 1, 33.0, 62.0, 0);
+      wait_clk($urandom_range(20, 60));
+      @(negedge ring_clk);
+      reset_done = 0;
+      fork
+        begin
+          #((4 + 5 * trial) * period_ns);
+          core_reset_pulse();
+          reset_done = 1;
+        end
+        begin
+          ring_eager = 1;
+          ring_access(0, HUB, FAIL_ADDR, 0, rdata, error, dropped);
+          ring_eager = 0;
+          if (dropped) fail("FAIL read across a core reset dropped");
+          else if (!error) check_fail_read(rdata, "FAIL read across a core reset");
+          if (debug) $display("  FAIL read across a core reset: %08h, error %0d", rdata, error);
+          wait (reset_done);
+          @(negedge ring_clk);
+          first_fail_read("first FAIL read after a core reset", 'b00);
+        end
+      join
+      wait_drained(90);
+      fail_expect("FAIL after a core reset and its sweep", 0, 'b00);
+    end
+    trace_on = 0;
+  endtask
+
+
   // a reset swept over every ring cycle of a mask commit
   task automatic run_sweep(input string kind_name);
     int kind;
@@ -2060,6 +2551,8 @@
     noise_running = 0;
     watch_on = 0;
     watch_channel = 0;
+    trace_on = 0;
+    repeat_model = 0;
     hit_before = 0;
     fail_before = 0;
     groups_released = 0;
--- a/tests/xprop/mte_top_xprop_tb.sv
+++ b/tests/xprop/mte_top_xprop_tb.sv
@@ -90,6 +90,10 @@
   int errors = 0;
   int hits = 0;
   int answered = 0;
+  int fail_reads = 0;
+
+  // in a netlist scan_out carries the chains, whose flip-flops have no reset
+  bit netlist = $test$plusargs("netlist");
 
   always @(posedge clk) begin
     if (core_rst_n === 1'b0 && core_since < 0) core_since <= 0;
@@ -114,7 +118,7 @@
       check_known("replay_ready", !$isunknown(replay_ready), $sformatf("%b", replay_ready));
       check_known("trig_hit", !$isunknown(trig_hit), $sformatf("%b", trig_hit));
       check_known("trig_fail", !$isunknown(trig_fail), $sformatf("%b", trig_fail));
-      check_known("scan_out", !$isunknown(scan_out), $sformatf("%b", scan_out));
+      if (!netlist) check_known("scan_out", !$isunknown(scan_out), $sformatf("%b", scan_out));
       if (!$isunknown(trig_hit)) hits += $countones(trig_hit);
     end
   end
@@ -155,6 +159,12 @@
         error = ring_rsp_error;
         rdata = ring_rsp_rdata;
         answered++;
+
+        // REPEAT and trig_fail, bits 1 and 0 of FAIL
+        if (!write && target == HUB && addr == ADDR_FAIL) begin
+          fail_reads++;
+          check_known("FAIL", !$isunknown(ring_rsp_rdata[1:0]), $sformatf("%b", ring_rsp_rdata[1:0]));
+        end
         return;
       end
       @(negedge ring_clk);
@@ -248,12 +258,26 @@
     // power-up from an unknown state; the design's assertions mean nothing before the resets
     $assertoff(0, dut);
     #(20ns);
-    fork
-      core_reset();
-      ring_reset();
-    join
+    if ($test$plusargs("ring_first")) begin
+
+      // the power-up order of the integration notes: the ring domain is in
+      // reset before the core reset ends
+      fork
+        ring_reset();
+        begin
+          #(8 * RING_PERIOD);
+          core_reset();
+        end
+      join
+    end else begin
+      fork
+        core_reset();
+        ring_reset();
+      join
+    end
     core_cycles(100);
     $asserton(0, dut);
+    read_value(HUB, ADDR_FAIL, value);
 
     // masks of the replaying channels, and the hub's registers
     foreach (PLAYED[index]) load_masks(PLAYED[index]);
@@ -279,16 +303,18 @@
     // a core reset alone, then traffic again
     core_reset();
     core_cycles(150);
+    read_value(HUB, ADDR_FAIL, value);
     fork
       play_records(PLAYED[0], 3);
       play_records(PLAYED[1], 3);
       read_value(HUB, ADDR_TOTAL + 14'd1, value);
     join
     core_cycles(60);
+    read_value(HUB, ADDR_FAIL, value);
 
-    $display("xprop: %0d core cycles and %0d ring cycles checked, %0d trigger hits, %0d host answers, %0d unknown, %0d errors",
-             core_checked, ring_checked, hits, answered, unknown, errors);
-    if (unknown != 0 || errors != 0 || hits == 0 || core_checked == 0 || ring_checked == 0)
+    $display("xprop: %0d core cycles and %0d ring cycles checked, %0d trigger hits, %0d host answers, %0d FAIL reads, %0d unknown, %0d errors",
+             core_checked, ring_checked, hits, answered, fail_reads, unknown, errors);
+    if (unknown != 0 || errors != 0 || hits == 0 || core_checked == 0 || ring_checked == 0 || fail_reads < 4)
       $error("xprop: mte_top failed");
     else
       $display("xprop: passed");
