diff -ruN a/rtl/mte_hub_regs.sv b/rtl/mte_hub_regs.sv
--- a/rtl/mte_hub_regs.sv	2026-12-25 18:42:05.226411118 +0000
+++ b/rtl/mte_hub_regs.sv	2026-12-25 18:42:05.236910443 +0000
@@ -20,6 +20,7 @@
   input  logic [7:0]        channel_enable,
   input  logic              trig_fail,
   input  logic              trig_repeat,
+  input  logic              core_busy,
   output logic              total_write,
   output logic [3:0]        total_region,
   output logic              region_enable_write,
@@ -78,7 +79,7 @@
     .core_payload ({core_write, core_addr, write_data}),
     .core_done    (core_done),
     .core_rdata   (read_data),
-    .core_busy    (1'b0)
+    .core_busy    (core_busy)
   );
 
   assign total_table = {total, 32'd0};
diff -ruN a/rtl/mte_top.sv b/rtl/mte_top.sv
--- a/rtl/mte_top.sv	2026-12-25 18:42:05.226805267 +0000
+++ b/rtl/mte_top.sv	2026-12-25 18:42:05.237286378 +0000
@@ -87,7 +87,11 @@
   );
 
   // the channels sweep their count RAMs for 64 cycles after a core reset, so the
-  // replay port stays closed for that time instead of filling the stages
+  // replay port stays closed for that time instead of filling the stages. The
+  // hub's register crossing refuses requests for the same time: a ring reset
+  // whose pin falls before the core reset's pin rises has cleared the ring side
+  // by then, so a request from before both resets is answered with the error
+  // flag and has no effect
   always_ff @(posedge clk) begin
     if (!core_rst_sync_n) begin
       sweep_left <= 7'd64;
@@ -418,6 +422,7 @@
     .channel_enable       (channel_enable),
     .trig_fail            (trig_fail),
     .trig_repeat          (trig_repeat),
+    .core_busy            (!replay_open),
     .total_write          (total_write),
     .total_region         (total_region),
     .region_enable_write  (region_enable_write),
diff -ruN a/tb/mte_top_tb.sv b/tb/mte_top_tb.sv
--- a/tb/mte_top_tb.sv	2026-12-25 18:42:05.227254419 +0000
+++ b/tb/mte_top_tb.sv	2026-12-25 19:52:28.523247447 +0000
@@ -2519,6 +2519,469 @@
     check_counts(8);
   endtask
 
+  // top register writes against resets
+  localparam int CORE_ONLY = 0;
+  localparam int RING_ONLY = 1;
+  localparam int BOTH = 2;
+
+  bit response_on = 0;
+  int trial_responses = 0;
+  bit trial_error = 0;
+  realtime trial_response_time = 0.0;
+  realtime clk_rise_time = 0.0;
+  realtime ring_rise_time = -1.0;
+  realtime ring_period_seen = 10.0;
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+  end
+
+  always @(posedge ring_clk) begin
+    if (ring_rise_time >= 0.0) ring_period_seen = $realtime - ring_rise_time;
+    ring_rise_time = $realtime;
+    if (response_on && ring_rsp_valid === 1'b1) begin
+      trial_responses++;
+      trial_error = ring_rsp_error;
+      trial_response_time = $realtime;
+    end
+  end
+
+  // counted like the bench's other errors, and reported with $error so the run exits non-zero
+  function automatic void mismatch(string message);
+    errors++;
+    if (shown < 40) begin
+      shown++;
+      $error("clk %0d, ring_clk %0d: %s", cycle, ring_cycle, message);
+    end
+  endfunction
+
+  // errors seen by the bench's monitors in a run of these tests also end it non-zero
+  function automatic void close_hub_test(string name);
+    if (errors) $error("%s: %0d errors", name, errors);
+  endfunction
+
+  function automatic bit [31:0] hub_field(int addr);
+    if (addr == CHANNEL_ENABLE_ADDR) return 32'hff;
+    if (addr == REGION_ENABLE_ADDR) return 32'h7fff;
+    return 32'hffff_ffff;
+  endfunction
+
+  function automatic bit [31:0] hub_reset_value(int addr);
+    if (addr == CHANNEL_ENABLE_ADDR) return 32'hff;
+    if (addr == REGION_ENABLE_ADDR) return 32'h7fff;
+    return 0;
+  endfunction
+
+  function automatic string hub_name(int addr);
+    if (addr == CHANNEL_ENABLE_ADDR) return "CHANNEL_ENABLE";
+    if (addr == REGION_ENABLE_ADDR) return "REGION_ENABLE";
+    return $sformatf("TOTAL%0d", addr);
+  endfunction
+
+  function automatic string hub_label(int which);
+    return (which == 2) ? "TOTAL1 to 15" : hub_name(which == 0 ? CHANNEL_ENABLE_ADDR : REGION_ENABLE_ADDR);
+  endfunction
+
+  function automatic int hub_pick(int which);
+    if (which == 0) return CHANNEL_ENABLE_ADDR;
+    if (which == 1) return REGION_ENABLE_ADDR;
+    return $urandom_range(1, REGIONS);
+  endfunction
+
+  // random write data whose readable bits differ from both given read values; upper bits are don't-care
+  function automatic bit [31:0] hub_new_value(int addr, bit [31:0] a, bit [31:0] b);
+    bit [31:0] v;
+    for (int attempt = 0; attempt < 100; attempt++) begin
+      v = $urandom;
+      if ((v & hub_field(addr)) != a && (v & hub_field(addr)) != b) break;
+    end
+    return v;
+  endfunction
+
+  // time of clk edge n, called away from clk edges
+  function automatic realtime edge_time(longint n);
+    return clk_rise_time + real'(n - cycle) * period_ns;
+  endfunction
+
+  function automatic realtime clk_edge_after(realtime t);
+    realtime e;
+    e = clk_rise_time + period_ns * ($floor((t - clk_rise_time) / period_ns) + 1.0);
+    if (e - t < 0.005) e += period_ns;
+    return e;
+  endfunction
+
+  // a pin time in the clk cycle that ends at the c-th edge after acceptance, so that edge samples it first
+  function automatic realtime pin_before_edge(realtime accepted, int c);
+    realtime e;
+    realtime t;
+    e = clk_edge_after(accepted) + c * period_ns;
+    t = e - real'($urandom_range(20, 980)) / 1000.0 * period_ns;
+    if (c == 0 && t < accepted + 0.001) t = accepted + 0.001;
+    return t;
+  endfunction
+
+  // a core pin placed by an offset is moved off the clk edges, to keep the bench and the synchronizer agreed
+  function automatic realtime off_clk_edge(realtime t);
+    real phase;
+    phase = (t - clk_rise_time) / period_ns - $floor((t - clk_rise_time) / period_ns);
+    if (phase < 0.01 || phase > 0.99) t += 0.02 * period_ns;
+    return t;
+  endfunction
+
+  // minimum-length pin pulses with the bench's reset bookkeeping
+  task automatic core_pin_pulse(input realtime at);
+    if (at > $realtime) #(at - $realtime);
+    core_rst_n = 0;
+    flush_sources();
+    hit_ignore_until = cycle + 6;
+    fail_ignore_until = cycle + 6;
+    model_core_reset();
+    #(3.0 * period_ns);
+    core_rst_n = 1;
+    core_quiet_time = $realtime + 80.0 * period_ns;
+  endtask
+
+  task automatic ring_pin_pulse(input realtime at);
+    if (at > $realtime) #(at - $realtime);
+    ring_rst_n = 0;
+    #(3.0 * ring_period_seen);
+    ring_rst_n = 1;
+  endtask
+
+  task automatic wait_acceptance(output realtime accepted);
+    @(posedge ring_clk);
+    while (!(ring_req_valid === 1'b1 && ring_req_ready === 1'b1)) @(posedge ring_clk);
+    accepted = $realtime;
+  endtask
+
+  // the previous response has been sampled by the time the counts are cleared
+  task automatic start_trial();
+    @(posedge ring_clk);
+    @(negedge ring_clk);
+    trial_responses = 0;
+    trial_error = 0;
+    response_on = 1;
+  endtask
+
+  // clk edges from acceptance to the response of an undisturbed write
+  task automatic hub_write_span(input int addr, output int span);
+    realtime accepted;
+    bit [31:0] rdata;
+    bit error;
+    bit dropped;
+    start_trial();
+    fork
+      ring_access(1, HUB, addr, hub_new_value(addr, hub_reset_value(addr), hub_reset_value(addr)), rdata, error, dropped);
+      wait_acceptance(accepted);
+    join
+    @(posedge ring_clk);
+    @(negedge ring_clk);
+    response_on = 0;
+    @(negedge clk);
+    span = int'($ceil((trial_response_time - accepted) / period_ns));
+    if (trial_responses != 1 || trial_error)
+      mismatch($sformatf("undisturbed write to %s: %0d responses, error %0d", hub_name(addr), trial_responses, trial_error));
+    else
+      $display("write to %s: response %0d clk cycles after acceptance", hub_name(addr), span);
+  endtask
+
+  // a host write with resets pulled in the c-th clk cycle after its acceptance, or before it for a single pin;
+  // lead is the ring pin's fall after the core pin's
+  task automatic write_under_reset(input int kind, input int addr, input bit [31:0] value, input int c, input real lead,
+                                   output realtime accepted, output realtime core_at, output realtime ring_at);
+    bit [31:0] rdata;
+    bit error;
+    bit dropped;
+    realtime first;
+    realtime due;
+    int ahead;
+    start_trial();
+    core_at = 0.0;
+    ring_at = 0.0;
+    if (c < 0) begin
+      // a single pin that falls ahead of the acceptance, with the request offered at a known edge
+      ahead = int'($ceil(real'(2 - c) * period_ns / ring_period_seen)) + 1;
+      due = $realtime + (real'(ahead) + 0.5) * ring_period_seen;
+      first = pin_before_edge(due, c);
+      if (kind == CORE_ONLY) core_at = first;
+      else ring_at = first;
+      fork
+        if (kind == CORE_ONLY) core_pin_pulse(core_at);
+        else ring_pin_pulse(ring_at);
+        begin
+          repeat (ahead) @(negedge ring_clk);
+          ring_eager = 1;
+          ring_access(1, HUB, addr, value, rdata, error, dropped);
+        end
+        begin
+          wait_acceptance(accepted);
+          ring_eager = 0;
+          if (accepted > due + 0.01 || accepted < due - 0.01)
+            mismatch($sformatf("write accepted at %0.3f ns, offered for %0.3f ns", accepted, due));
+        end
+      join
+    end else begin
+      fork
+        ring_access(1, HUB, addr, value, rdata, error, dropped);
+        begin
+          wait_acceptance(accepted);
+          first = pin_before_edge(accepted, c);
+          core_at = first;
+          ring_at = first;
+          if (kind == BOTH && lead > 0.0) ring_at = first + lead;
+          if (kind == BOTH && lead < 0.0) core_at = off_clk_edge(first - lead);
+          fork
+            if (kind != RING_ONLY) core_pin_pulse(core_at);
+            if (kind != CORE_ONLY) ring_pin_pulse(ring_at);
+          join
+        end
+      join
+    end
+
+    // until both domains answer normally again
+    repeat (2) @(negedge clk);
+    repeat (2) @(negedge ring_clk);
+    if (kind != RING_ONLY) while (cycle < core_high_edge + 4 + SWEEP_CYCLES) @(negedge clk);
+    if (kind != CORE_ONLY) while (ring_cycle < ring_high_edge + 5) @(negedge ring_clk);
+    repeat (4) @(posedge ring_clk);
+    response_on = 0;
+  endtask
+
+  function automatic string trial_outcome(int made);
+    if (trial_responses == 0) return made ? "+" : "-";
+    if (trial_error) return made ? "e" : "E";
+    return made ? "D" : "d";
+  endfunction
+
+  // both resets at their minimum lengths in each clk cycle of a top register write, in four placements:
+  // together, core pin first by up to 2.9 ns, ring pin first by up to 5 ns, and ring pin first by so much
+  // (27 to 30 ns) that it is released first. the write may be answered either way or dropped, is never made
+  // after the core reset, and the register reads its reset value once both domains answer again
+  task automatic run_both_resets();
+    int span;
+    int addr;
+    bit [31:0] earlier;
+    bit [31:0] value;
+    bit [31:0] rdata;
+    real lead;
+    realtime accepted;
+    realtime core_at;
+    realtime ring_at;
+    string map;
+    string placement[4];
+    int trials;
+    int refused;
+    int done;
+    int dropped;
+    int ring_first_out;
+
+    placement = '{"together", "core first", "ring first", "ring out first"};
+    trials = 0;
+    refused = 0;
+    done = 0;
+    dropped = 0;
+    ring_first_out = 0;
+    power_up();
+    for (int which = 0; which < 3; which++) begin
+      hub_write_span(which == 2 ? 10 : hub_pick(which), span);
+      for (int variant = 0; variant < 4; variant++) begin
+        map = "";
+        for (int c = 0; c <= span + 10; c++) begin
+          addr = hub_pick(which);
+          earlier = hub_new_value(addr, hub_reset_value(addr), hub_reset_value(addr));
+          ring_write(HUB, addr, earlier);
+          earlier &= hub_field(addr);
+          value = hub_new_value(addr, hub_reset_value(addr), earlier);
+          case (variant)
+            0: lead = 0.0;
+            1: lead = real'($urandom_range(100, 2900)) / 1000.0 * period_ns;
+            2: lead = -real'($urandom_range(100, 5000)) / 1000.0 * period_ns;
+            default: lead = -(3.0 * ring_period_seen - 3.0 * period_ns + real'($urandom_range(100, 2900)) / 1000.0 * period_ns);
+          endcase
+          write_under_reset(BOTH, addr, value, c, lead, accepted, core_at, ring_at);
+          ring_read(HUB, addr, rdata);
+          @(negedge clk);
+
+          trials++;
+          if (ring_at + 3.0 * ring_period_seen < core_at + 3.0 * period_ns) ring_first_out++;
+          if (trial_responses == 0) dropped++;
+          else if (trial_error) refused++;
+          else done++;
+          map = {map, trial_outcome(0)};
+          if (trial_responses > 1)
+            mismatch($sformatf("both resets %0d clk into a write to %s: %0d responses", c, hub_name(addr), trial_responses));
+
+          // the core reset clears the register, so any value but the reset value was written after it
+          if (rdata !== hub_reset_value(addr))
+            mismatch($sformatf("both resets (%s) %0d clk into a write of %08h to %s: reads %08h, expected %08h; accepted %0.3f ns, core pin %0.3f ns, ring pin %0.3f ns, response %s",
+                           placement[variant], c, value, hub_name(addr), rdata, hub_reset_value(addr), accepted, core_at,
+                           ring_at, trial_outcome(0)));
+        end
+        $display("both resets, %s, %s: %s", hub_label(which), placement[variant], map);
+      end
+    end
+    $display("both_resets: %0d trials, %0d answered with error, %0d answered done, %0d dropped, %0d with the ring pin released first",
+             trials, refused, done, dropped, ring_first_out);
+    if (done == 0 || refused + dropped == 0 || ring_first_out == 0) mismatch("both_resets did not reach every outcome");
+    close_hub_test("both_resets");
+  endtask
+
+  // a core reset alone in each clk cycle of a top register write, and ahead of it so that the write arrives in
+  // the reset, in the refusal window and after it. L is the first clk edge that sees the pin low and H the first
+  // that sees it high. the top's registers are in reset from edge L+4 to H+3 and refuse requests from H+4 to
+  // H+67, and the ring side's copy of that flag clears within 3 ring_clk cycles of H+68. allowed outcomes:
+  //   accepted before L+4 (under way)        answered done or with the error flag; the reset clears the register
+  //   accepted from L+4, started by H+68     answered with the error flag
+  //   accepted 3 ring_clk cycles after H+68  answered done
+  // every write has exactly one response, the register reads its reset value unless a write accepted after the
+  // reset was answered done, when it reads the new value, and a done answer to a write under way at the reset
+  // leaves within 6 ring_clk cycles of the reset reaching the registers
+  task automatic run_core_reset_hub();
+    int span;
+    int addr;
+    bit [31:0] earlier;
+    bit [31:0] value;
+    bit [31:0] rdata;
+    bit [31:0] expected;
+    realtime accepted;
+    realtime core_at;
+    realtime ring_at;
+    realtime reset_at;
+    realtime open_at;
+    realtime limit;
+    bit under_way;
+    string map;
+    string where;
+    int trials;
+    int refused;
+    int done;
+    int lead_cycles;
+
+    trials = 0;
+    refused = 0;
+    done = 0;
+    power_up();
+    lead_cycles = 7 + SWEEP_CYCLES + int'($ceil(4.0 * ring_period_seen / period_ns));
+    for (int which = 0; which < 3; which++) begin
+      hub_write_span(which == 2 ? 10 : hub_pick(which), span);
+      for (int pass = 0; pass < 2; pass++) begin
+        map = "";
+        for (int c = -lead_cycles; c <= span + 10; c++) begin
+          addr = hub_pick(which);
+          earlier = hub_new_value(addr, hub_reset_value(addr), hub_reset_value(addr));
+          ring_write(HUB, addr, earlier);
+          earlier &= hub_field(addr);
+          value = hub_new_value(addr, hub_reset_value(addr), earlier);
+          write_under_reset(CORE_ONLY, addr, value, c, 0.0, accepted, core_at, ring_at);
+          ring_read(HUB, addr, rdata);
+          @(negedge clk);
+
+          trials++;
+          reset_at = edge_time(core_low_edge + 4);
+          open_at = edge_time(core_high_edge + 4 + SWEEP_CYCLES);
+          under_way = accepted < reset_at;
+          where = $sformatf("core reset %0d clk into a write of %08h to %s (accepted %0.3f ns, pin %0.3f ns, seen low at clk %0d, high at %0d)",
+                            c, value, hub_name(addr), accepted, core_at, core_low_edge, core_high_edge);
+          if (trial_responses == 1 && trial_error) refused++;
+          if (trial_responses == 1 && !trial_error) done++;
+          if (c == 0) map = {map, "|"};
+          map = {map, trial_outcome(0)};
+
+          if (trial_responses != 1) mismatch($sformatf("%s: %0d responses", where, trial_responses));
+          if (trial_responses == 1 && !trial_error && accepted >= reset_at && accepted + ring_period_seen <= open_at)
+            mismatch($sformatf("%s: answered done, started between the reset at %0.3f ns and the window's end at %0.3f ns",
+                               where, reset_at, open_at));
+          if (trial_responses == 1 && trial_error && accepted > open_at + 3.0 * ring_period_seen + period_ns)
+            mismatch($sformatf("%s: answered with the error flag, the window ended at %0.3f ns", where, open_at));
+          if (trial_responses == 1 && !trial_error && under_way && trial_response_time > reset_at + 6.0 * ring_period_seen)
+            mismatch($sformatf("%s: answered done at %0.3f ns, the reset reached the registers at %0.3f ns", where,
+                               trial_response_time, reset_at));
+          limit = edge_time(core_high_edge + 4) + 10.0 * ring_period_seen;
+          if (accepted + ACCESS_MAX * ring_period_seen > limit) limit = accepted + ACCESS_MAX * ring_period_seen;
+          if (trial_responses == 1 && trial_response_time > limit)
+            mismatch($sformatf("%s: answered at %0.3f ns, after %0.3f ns", where, trial_response_time, limit));
+          expected = (trial_responses == 1 && !trial_error && !under_way) ? value & hub_field(addr) : hub_reset_value(addr);
+          if (rdata !== expected)
+            mismatch($sformatf("%s: reads %08h, expected %08h, response %s", where, rdata, expected,
+                               trial_outcome(0)));
+        end
+        $display("core reset, %s, pass %0d: %s", hub_label(which), pass, map);
+      end
+    end
+    $display("core_reset_hub: %0d trials, %0d answered with error, %0d answered done, %0d dropped",
+             trials, refused, done, trials - refused - done);
+    if (refused == 0 || done == 0) mismatch("core_reset_hub did not reach every outcome");
+    close_hub_test("core_reset_hub");
+  endtask
+
+  // a ring reset alone in each clk cycle of a top register write, from 4 ring_clk cycles ahead of its acceptance
+  // (a request taken then may be lost) to its response. the write is dropped or answered done, the register
+  // holds the old or the new value, the new one if the write was answered done, and the repeated write takes
+  // effect
+  task automatic run_ring_reset_hub();
+    int span;
+    int addr;
+    bit made;
+    bit [31:0] earlier;
+    bit [31:0] value;
+    bit [31:0] rdata;
+    realtime accepted;
+    realtime core_at;
+    realtime ring_at;
+    string map;
+    int trials;
+    int refused;
+    int done;
+    int dropped;
+    int written;
+
+    trials = 0;
+    refused = 0;
+    done = 0;
+    dropped = 0;
+    written = 0;
+    power_up();
+    for (int which = 0; which < 3; which++) begin
+      hub_write_span(which == 2 ? 10 : hub_pick(which), span);
+      map = "";
+      for (int c = 1 - int'($floor(4.0 * ring_period_seen / period_ns)); c <= span + 10; c++) begin
+        addr = hub_pick(which);
+        earlier = hub_new_value(addr, hub_reset_value(addr), hub_reset_value(addr));
+        ring_write(HUB, addr, earlier);
+        earlier &= hub_field(addr);
+        value = hub_new_value(addr, hub_reset_value(addr), earlier);
+        write_under_reset(RING_ONLY, addr, value, c, 0.0, accepted, core_at, ring_at);
+        ring_read(HUB, addr, rdata);
+        @(negedge clk);
+
+        trials++;
+        made = rdata === (value & hub_field(addr));
+        if (trial_responses == 0) dropped++;
+        else if (trial_error) refused++;
+        else done++;
+        if (made) written++;
+        if (c == 0) map = {map, "|"};
+        map = {map, trial_outcome(made)};
+        if (trial_responses > 1)
+          mismatch($sformatf("ring reset %0d clk into a write to %s: %0d responses", c, hub_name(addr), trial_responses));
+        if (trial_responses == 1 && trial_error)
+          mismatch($sformatf("ring reset %0d clk into a write to %s: answered with the error flag", c, hub_name(addr)));
+        if (trial_responses == 1 && !made)
+          mismatch($sformatf("ring reset %0d clk into a write to %s: answered done but not made", c, hub_name(addr)));
+        if (!made && rdata !== earlier)
+          mismatch($sformatf("ring reset %0d clk into a write of %08h to %s: reads %08h, was %08h, response %s",
+                         c, value, hub_name(addr), rdata, earlier, trial_outcome(made)));
+        ring_write(HUB, addr, value);
+        ring_expect(HUB, addr, value & hub_field(addr), $sformatf("%s after a repeated write", hub_name(addr)));
+      end
+      $display("ring reset, %s: %s", hub_label(which), map);
+    end
+    $display("ring_reset_hub: %0d trials, %0d answered with error, %0d answered done, %0d dropped, %0d writes made",
+             trials, refused, done, dropped, written);
+    if (done == 0 || dropped == 0) mismatch("ring_reset_hub did not reach every outcome");
+    close_hub_test("ring_reset_hub");
+  endtask
+
   initial begin
     errors = 0;
     shown = 0;
@@ -2601,11 +3064,19 @@
       "workload": run_workload();
       "ring": run_ring();
       "hub": run_hub();
-      "reset": run_reset();
+      "reset": begin
+        run_reset();
+        run_both_resets();
+        run_core_reset_hub();
+        run_ring_reset_hub();
+      end
       "sweep": run_sweep(kind);
       "latency": run_latency();
       "access": run_access();
       "gaps": run_gaps();
+      "both_resets": run_both_resets();
+      "core_reset_hub": run_core_reset_hub();
+      "ring_reset_hub": run_ring_reset_hub();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_run();
