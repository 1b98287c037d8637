`timescale 1ns/1ps

module mte_top_tb;
  import mte_model_pkg::*;

  localparam int CHANNELS = 8;
  localparam int HUB = 8;

  // latency from the pins, in clk edges
  localparam int HIT_MIN = 11;
  localparam int HIT_MAX = 21;
  localparam int HIT_LOOSE = 600;
  localparam int ACCESS_MAX = 40;
  localparam int TOP_DEPTH = 6;
  localparam int SWEEP_CYCLES = 64;

  // ring position of each channel
  localparam int RING_POSITION[8] = '{1, 0, 6, 7, 2, 5, 3, 4};

  // channel registers
  localparam int OFFSET_ADDR = 'h0000;
  localparam int GAIN_ADDR = 'h0001;
  localparam int STAGED_ADDR = 'h0002;
  localparam int MASK_DATA_ADDR = 'h0004;
  localparam int MASK_COMMIT_ADDR = 'h0008;
  localparam int MASK_READ_ADDR = 'h1000;
  localparam int COUNT_ADDR = 'h2000;
  localparam int GROUP_CLEAR_ADDR = 'h2400;

  // top registers
  localparam int REGION_ENABLE_ADDR = 'h0010;
  localparam int CHANNEL_ENABLE_ADDR = 'h0011;
  localparam int FAIL_ADDR = 'h0012;

  // record shapes
  typedef enum int {IN_WORD, SINE, SQUARE, NOISE, RAMP, BURST, GLITCH} shape_t;

  class play_record extends mte_record;
    int channel;
    int id;
    group_mask_t group_mask[];
    bit group_known[];
    bit group_single[];
    bit group_hit[];
    longint accepted_at[];
    bit clean;
    bit strict;
    bit measured;

    function new(int offset, int gain);
      super.new(offset, gain);
    endfunction
  endclass

  typedef struct {
    bit [19:0] data;
    bit first;
    bit last;
    int gap;
    int record;
    int pair;
  } transfer_t;

  typedef struct {
    longint low;
    longint high;
    bit known;
    bit hit;
    bit exact;
    longint after;
    int record;
    int group;
  } expect_t;

  // options
  string test;
  string kind;
  int unsigned seed;
  real period_ns;
  real ring_period_ns;
  real ring_phase_ns;
  int errors;
  bit debug;
  int shown;

  // pins
  logic clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic [7:0] replay_valid;
  logic [7:0] replay_first;
  logic [7:0] replay_last;
  logic [159:0] replay_data;
  wire [7:0] replay_ready;
  wire [7:0] trig_hit;
  wire trig_fail;
  logic ring_req_valid;
  wire ring_req_ready;
  logic ring_req_write;
  logic [3:0] ring_req_target;
  logic [13:0] ring_req_addr;
  logic [31:0] ring_req_wdata;
  wire ring_rsp_valid;
  wire ring_rsp_error;
  wire [31:0] ring_rsp_rdata;
  logic scan_en;
  logic [17:0] scan_in;
  wire [17:0] scan_out;

  mte_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .replay_valid(replay_valid),
    .replay_first(replay_first),
    .replay_last(replay_last),
    .replay_data(replay_data),
    .replay_ready(replay_ready),
    .trig_hit(trig_hit),
    .trig_fail(trig_fail),
    .ring_req_valid(ring_req_valid),
    .ring_req_ready(ring_req_ready),
    .ring_req_write(ring_req_write),
    .ring_req_target(ring_req_target),
    .ring_req_addr(ring_req_addr),
    .ring_req_wdata(ring_req_wdata),
    .ring_rsp_valid(ring_rsp_valid),
    .ring_rsp_error(ring_rsp_error),
    .ring_rsp_rdata(ring_rsp_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // edge counters, each the index of the last rising edge
  longint cycle;
  longint ring_cycle;
  bit running;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (shown < 40) begin
      shown++;
      $display("ERROR at %0.3f ns, clk %0d, ring_clk %0d: %s", $realtime, cycle, ring_cycle, message);
    end
  endfunction

  // model state
  // mask contents survive every reset and power up random, so only words loaded by the run are judged
  mte_mask mask_image[CHANNELS];
  bit word_known[CHANNELS][COLUMNS][4];
  mte_counts counts[CHANNELS];
  bit count_known[CHANNELS][GROUPS];
  mte_totals totals;
  bit total_known[16];
  int offset_cfg[CHANNELS];
  int gain_cfg[CHANNELS];
  bit [14:0] region_enable;
  bit [7:0] channel_enable;
  play_record records[$];

  // replay sources
  transfer_t source_q[CHANNELS][$];
  int gap_left[CHANNELS];
  bit taking[CHANNELS];
  longint last_accept[CHANNELS];
  longint pair_seq[CHANNELS];
  longint drain_until[CHANNELS];
  int drain_busy[CHANNELS];
  expect_t expect_q[CHANNELS][$];
  longint hit_ignore_until;
  longint groups_released;
  longint hits_seen;
  longint hits_matched_exact;
  int worst_hit_latency;

  // reset tracking, as indices of the first edge that saw each level
  longint core_low_edge;
  longint core_high_edge;
  bit core_seen;
  longint ring_low_edge;
  longint ring_high_edge;
  bit ring_seen;

  // times at which the partitions' core reset falls and their sweep ends
  realtime reset_start_time;
  realtime sweep_end_time;
  realtime previous_sweep_end_time;

  always @(posedge clk) begin
    if (!core_rst_n && core_seen) begin
      core_low_edge <= cycle + 1;
      reset_start_time = $realtime + 3.0 * period_ns;
      previous_sweep_end_time = sweep_end_time;
      sweep_end_time = 1.0e12;
    end
    if (core_rst_n && !core_seen) begin
      core_high_edge <= cycle + 1;
      sweep_end_time = $realtime + (4.0 + SWEEP_CYCLES) * period_ns;
    end
    core_seen <= core_rst_n;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && ring_seen) ring_low_edge <= ring_cycle + 1;
    if (ring_rst_n && !ring_seen) ring_high_edge <= ring_cycle + 1;
    ring_seen <= ring_rst_n;
  end

  // registers of a domain are in reset from 4 edges after the pin is seen low
  function automatic bit core_in_reset(longint n);
    if (core_low_edge < 0) return 0;
    if (n < core_low_edge + 5) return 0;
    return core_high_edge <= core_low_edge || n <= core_high_edge + 3;
  endfunction

  function automatic bit core_in_sweep(longint n);
    if (core_low_edge < 0) return 0;
    if (n < core_low_edge + 5) return 0;
    return core_high_edge <= core_low_edge || n <= core_high_edge + 66;
  endfunction

  function automatic bit ring_in_reset(longint n);
    if (ring_low_edge < 0) return 0;
    if (n < ring_low_edge + 5) return 0;
    return ring_high_edge <= ring_low_edge || n <= ring_high_edge + 3;
  endfunction

  function automatic bit ring_quiet(longint n);
    return ring_rst_n && n > ring_low_edge + 8 && n > ring_high_edge + 8;
  endfunction

  // clocks
  initial begin
    clk = 0;
    ring_clk = 0;
    wait (running);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(ring_phase_ns);
        forever begin
          ring_clk = 1;
          #(ring_period_ns / 2.0);
          ring_clk = 0;
          #(ring_period_ns / 2.0);
        end
      end
    join_none
  end

  // replay sources, driven and sampled at the falling edge
  always @(negedge clk) begin
    if (running) begin
      for (int k = 0; k < CHANNELS; k++) begin
        if (taking[k]) begin
          on_accept(k, source_q[k][0], cycle);
          void'(source_q[k].pop_front());
          gap_left[k] = source_q[k].size() ? source_q[k][0].gap : 0;
        end
        if (source_q[k].size() && gap_left[k] > 0) gap_left[k]--;
        // nothing is offered before the core reset has reached the replay stages
        if (source_q[k].size() && gap_left[k] == 0 && cycle >= core_low_edge + 5 && core_rst_n) begin
          replay_valid[k] = 1;
          replay_first[k] = source_q[k][0].first;
          replay_last[k] = source_q[k][0].last;
          replay_data[20 * k +: 20] = source_q[k][0].data;
        end else begin
          replay_valid[k] = 0;
          replay_first[k] = $urandom;
          replay_last[k] = $urandom;
          replay_data[20 * k +: 20] = $urandom;
        end
        taking[k] = replay_valid[k] && replay_ready[k];
      end
    end
  end

  function automatic void flush_sources();
    for (int k = 0; k < CHANNELS; k++) begin
      source_q[k].delete();
      expect_q[k].delete();
      replay_valid[k] = 0;
      taking[k] = 0;
      gap_left[k] = 0;
      pair_seq[k] = 0;
    end
  endfunction

  function automatic void play(play_record r, int gap_min, int gap_max, int first_gap = 0);
    transfer_t t;
    for (int p = 0; p < r.pairs(); p++) begin
      t.data = r.pair_data[p];
      t.first = (p == 0);
      t.last = (p == r.pairs() - 1);
      t.gap = (p == 0 && first_gap > 0) ? first_gap : gap_min + (gap_max > gap_min ? $urandom_range(gap_max - gap_min) : 0);
      t.record = r.id;
      t.pair = p;
      if (source_q[r.channel].size() == 0) gap_left[r.channel] = t.gap;
      source_q[r.channel].push_back(t);
    end
  endfunction

  function automatic bit sources_empty();
    for (int k = 0; k < CHANNELS; k++) if (source_q[k].size() || expect_q[k].size()) return 0;
    return 1;
  endfunction

  // scoreboard
  function automatic void on_accept(int k, transfer_t t, longint at);
    play_record r;
    int n;
    r = records[t.record];
    n = r.pairs();
    r.accepted_at[t.pair] = at;
    if (t.pair == 0) r.clean = (at - last_accept[k] > 40) && drain_busy[k] == 0 && at > drain_until[k] + 40;
    last_accept[k] = at;
    pair_seq[k]++;
    // the top holds at most TOP_DEPTH pairs, so an older pair has reached the channel
    foreach (expect_q[k][i])
      if (expect_q[k][i].after + TOP_DEPTH <= pair_seq[k] && expect_q[k][i].high > at + 19) expect_q[k][i].high = at + 19;
    if (t.pair == n - 1) begin
      for (int g = (n > 3 ? n - 3 : 0); g < n; g++) release_group(r, g, at);
    end else if (t.pair >= 2) begin
      release_group(r, t.pair - 2, at);
    end
  endfunction

  // one-word groups of a record that starts on an empty pipeline leave the hub exactly HIT_MIN edges after the pins
  function automatic bit exact_group(play_record r, int g);
    if (!r.clean || g + 2 >= r.pairs() - 1) return 0;
    if (drain_busy[r.channel] != 0 || drain_until[r.channel] >= r.accepted_at[0]) return 0;
    for (int h = 0; h <= g; h++) if (!r.group_single[h]) return 0;
    return 1;
  endfunction

  function automatic void release_group(play_record r, int g, longint at);
    expect_t e;
    group_mask_t masks[8];
    int k;
    int cg;
    k = r.channel;
    cg = r.column_group(g);
    e.low = at + HIT_MIN;
    e.exact = exact_group(r, g);
    e.high = e.exact ? e.low : (r.strict ? at + HIT_MAX : at + HIT_LOOSE);
    e.known = r.group_known[g];
    e.hit = r.group_hit[g];
    e.record = r.id;
    e.group = g;
    e.after = pair_seq[k];
    expect_q[k].push_back(e);
    groups_released++;
    if (e.known) begin
      counts[k].add_group(cg, r.group_mask[g]);
      for (int c = 0; c < 8; c++) masks[c] = '0;
      masks[k] = r.group_mask[g];
      totals.add_cycle(masks);
    end else begin
      count_known[k][cg] = 0;
      for (int q = 1; q <= REGIONS; q++) total_known[q] = 0;
    end
  endfunction

  // trig_hit against the expected groups, in order
  always @(negedge clk) begin
    if (running) begin
      for (int k = 0; k < CHANNELS; k++) begin
        while (expect_q[k].size() && expect_q[k][0].high < cycle) begin
          if (expect_q[k][0].known && expect_q[k][0].hit) begin
            fail($sformatf("channel %0d: no trig_hit for group %0d of record %0d by clk %0d",
                           k, expect_q[k][0].group, expect_q[k][0].record, expect_q[k][0].high));
            if (debug) show_group(records[expect_q[k][0].record], expect_q[k][0].group);
          end
          void'(expect_q[k].pop_front());
        end
        if (trig_hit[k] && cycle > hit_ignore_until) begin
          int found;
          found = -1;
          hits_seen++;
          foreach (expect_q[k][i]) begin
            if (expect_q[k][i].low > cycle) break;
            if (expect_q[k][i].exact && expect_q[k][i].low != cycle) continue;
            if (!expect_q[k][i].known || expect_q[k][i].hit) begin
              found = i;
              break;
            end
            if (expect_q[k][i].exact) break;
          end
          if (found < 0) begin
            fail($sformatf("channel %0d: unexpected trig_hit (%0d groups pending, next %s)", k, expect_q[k].size(),
                           expect_q[k].size() ? $sformatf("group %0d of record %0d, hit %0d, clk %0d to %0d",
                           expect_q[k][0].group, expect_q[k][0].record, expect_q[k][0].hit, expect_q[k][0].low,
                           expect_q[k][0].high) : "none"));
          end else begin
            play_record r;
            int latency;
            r = records[expect_q[k][found].record];
            latency = int'(cycle - r.accepted_at[r.completing_pair(expect_q[k][found].group)]);
            if (latency > worst_hit_latency && r.strict) worst_hit_latency = latency;
            if (expect_q[k][found].exact) hits_matched_exact++;
            if (debug) $display("  clk %0d trig_hit %0d: group %0d of record %0d, latency %0d", cycle, k,
                                          expect_q[k][found].group, expect_q[k][found].record, latency);
            for (int i = 0; i <= found; i++) void'(expect_q[k].pop_front());
          end
        end
      end
    end
  end

  // trig_hit edges of one channel, for checks that map groups by order
  bit watch_on;
  int watch_channel;
  longint watched_hits[$];

  always @(negedge clk) if (running && watch_on && trig_hit[watch_channel]) watched_hits.push_back(cycle);

  // trig_fail follows trig_hit by one cycle and falls only on a clear or a reset
  bit [7:0] hit_before;
  bit fail_before;
  int fail_clears;
  int fail_falls;
  int clear_falls;
  longint fail_ignore_until;

  always @(negedge clk) begin
    if (running) begin
      if (cycle > fail_ignore_until && cycle > core_low_edge + 4 && !core_in_reset(cycle - 1)) begin
        if (core_in_reset(cycle)) begin
          if (trig_fail !== 1'b0) fail("trig_fail is not low in core reset");
        end else if (trig_fail !== trig_fail_next(fail_before, hit_before, 0)) begin
          // the cycle of a clear is not seen at the pins, so a clear in flight may act in any one cycle
          if (fail_clears == 0 || trig_fail !== trig_fail_next(fail_before, hit_before, 1))
            fail($sformatf("trig_fail %0d after trig_fail %0d and trig_hit %02h", trig_fail, fail_before, hit_before));
          else if (fail_falls > 0) fail("trig_fail fell twice for one clear");
          else if (trig_hit !== 8'h00) fail("a clear won over a hit that reached the hub in its cycle");
          if (debug) $display("  trig_fail cleared at clk %0d, trig_hit %02h then %02h", cycle, hit_before, trig_hit);
          fail_falls++;
        end
      end
      if (core_in_reset(cycle) && trig_hit !== 8'h00) fail("trig_hit is not low in core reset");
      hit_before = trig_hit;
      fail_before = trig_fail;
    end
  end

  // replay_ready at the pins in reset and sweep
  always @(negedge clk) begin
    if (running) begin
      if (core_in_sweep(cycle) && replay_ready !== 8'h00)
        fail($sformatf("replay_ready %02h in core reset or sweep", replay_ready));
      if (core_high_edge > core_low_edge && cycle == core_high_edge + 74 && replay_ready !== 8'hff && sources_empty())
        fail($sformatf("replay_ready %02h has not risen after the sweep", replay_ready));
    end
  end

  // ring host
  bit host_busy;
  bit rsp_pending;
  longint rsp_accept_edge;
  realtime rsp_claim_time;
  longint rsp_accept_cycle;
  longint access_accept_cycle;
  longint access_response_cycle;
  realtime access_claim_time;
  realtime access_answer_time;
  int access_took;
  bit rsp_disturbed;
  bit rsp_write;
  longint rsp_edge;
  bit ring_eager;
  bit rsp_dropped;
  longint ready_rise_due;
  int accesses;
  int worst_access;
  realtime core_quiet_time;

  // sampled at the rising edge, so the values are those of the cycle that ends there
  always @(posedge ring_clk) begin
    if (running && ring_cycle > 6) begin
      if (rsp_pending && (!core_rst_n || !ring_rst_n || $realtime < core_quiet_time)) rsp_disturbed = 1;
      if (ring_rsp_valid) begin
        if (!rsp_pending) begin
          fail("ring response with no request in flight");
        end else begin
          int took;
          took = int'(ring_cycle - rsp_accept_edge);
          if (!rsp_disturbed && took > ACCESS_MAX) fail($sformatf("access took %0d ring_clk cycles", took));
          if (!rsp_disturbed && took > worst_access) worst_access = took;
          if ((rsp_write || ring_rsp_error) && ring_rsp_rdata !== 32'h0)
            fail($sformatf("response data %08h for a write or an error", ring_rsp_rdata));
          if (ring_req_ready !== 1'b0) fail("ring_req_ready high in the response cycle");
          rsp_pending = 0;
          rsp_edge = ring_cycle;
          ready_rise_due = ring_cycle + 1;
        end
      end
      if (rsp_pending && !rsp_disturbed && ring_cycle == rsp_accept_edge + ACCESS_MAX + 1)
        fail($sformatf("no response %0d ring_clk cycles after acceptance", ACCESS_MAX));
      if (rsp_pending && ring_in_reset(ring_cycle)) begin
        rsp_pending = 0;
        rsp_dropped = 1;
      end
      if (ring_req_valid && ring_req_ready) begin
        if (rsp_pending) fail("request taken while another is in flight");
        rsp_pending = 1;
        rsp_accept_edge = ring_cycle + 1;
        rsp_accept_cycle = cycle;
        rsp_claim_time = (ring_req_target < CHANNELS) ? $realtime + (1 + RING_POSITION[ring_req_target[2:0]]) * ring_period_ns : $realtime;
        rsp_write = ring_req_write;
        rsp_disturbed = !core_rst_n || !ring_rst_n || $realtime < core_quiet_time;
        accesses++;
      end
      if (rsp_pending && ring_cycle >= rsp_accept_edge && ring_req_ready !== 1'b0)
        fail("ring_req_ready high while a request is in flight");
      if (ring_cycle == ready_rise_due && ring_quiet(ring_cycle) && ring_req_ready !== 1'b1)
        fail("ring_req_ready did not rise in the cycle after the response");
      if (ring_in_reset(ring_cycle) && ring_req_ready !== 1'b0) fail("ring_req_ready high in ring reset");
      if (ring_in_reset(ring_cycle) && ring_rsp_valid !== 1'b0) fail("ring response in ring reset");
      if (ring_high_edge > ring_low_edge && ring_cycle == ring_high_edge + 8 && !rsp_pending && ring_req_ready !== 1'b1)
        fail("ring_req_ready has not risen after the ring reset");
    end
  end

  task automatic ring_access(input bit write, input int target, input int addr, input bit [31:0] wdata,
                             output bit [31:0] rdata, output bit error, output bit dropped);
    int hub_fail_clear;
    while (host_busy) @(negedge ring_clk);
    host_busy = 1;
    hub_fail_clear = (write && target == HUB && addr == FAIL_ADDR && wdata[0]);
    if (target < CHANNELS && core_side(addr)) begin
      drain_busy[target]++;
    end
    if (hub_fail_clear) begin
      fail_clears++;
      fail_falls = 0;
    end
    if (!ring_eager) @(negedge ring_clk);
    ring_req_valid = 1;
    ring_req_write = write;
    ring_req_target = 4'(target);
    ring_req_addr = 14'(addr);
    ring_req_wdata = wdata;
    while (!(ring_req_ready === 1'b1)) @(negedge ring_clk);
    @(negedge ring_clk);
    rsp_dropped = 0;
    ring_req_valid = 0;
    ring_req_write = $urandom;
    ring_req_target = $urandom;
    ring_req_addr = $urandom;
    ring_req_wdata = $urandom;
    begin
      int waited;
      waited = 0;
      while (!(ring_rsp_valid === 1'b1) && !rsp_dropped && ring_rst_n && waited < 2000) begin
        @(negedge ring_clk);
        waited++;
      end
      if (waited >= 2000) fail($sformatf("no response to %0d:%04h", target, addr));
    end
    dropped = !(ring_rsp_valid === 1'b1);
    rdata = ring_rsp_rdata;

    // the station answered when its flit left it, 8 - position edges before the response
    access_claim_time = rsp_claim_time;
    access_answer_time = 1.0e12;
    access_took = int'(ring_cycle - rsp_accept_edge);
    access_accept_cycle = rsp_accept_cycle;
    access_response_cycle = cycle;
    if (!dropped && target < CHANNELS)
      access_answer_time = $realtime - ring_period_ns / 2.0 - (8 - RING_POSITION[target]) * ring_period_ns;
    error = ring_rsp_error;
    if (target < CHANNELS && core_side(addr)) begin
      drain_busy[target]--;
      drain_until[target] = cycle;
    end
    if (hub_fail_clear) begin
      repeat (2) @(negedge clk);
      fail_clears--;
      clear_falls = fail_falls;
    end
    host_busy = 0;
  endtask

  function automatic bit core_side(int addr);
    return !(addr == STAGED_ADDR || (addr >= MASK_DATA_ADDR && addr < MASK_DATA_ADDR + 4));
  endfunction

  // a channel access against the last core reset, from the times its station claims and answers it:
  // 0 judged as usual, 1 refused with no effect, 2 either outcome
  function automatic int reset_window(realtime claim, realtime answer);
    realtime lag;
    lag = 3.0 * ring_period_ns;
    if (claim >= reset_start_time && claim < sweep_end_time) return 1;
    if (claim < reset_start_time && answer > reset_start_time) return 2;
    if (claim >= sweep_end_time && claim <= sweep_end_time + lag) return 2;
    if (claim >= previous_sweep_end_time && claim <= previous_sweep_end_time + lag) return 2;
    return 0;
  endfunction

  task automatic ring_write(input int target, input int addr, input bit [31:0] wdata, input bit expect_error = 0);
    bit [31:0] rdata;
    bit error;
    bit dropped;
    ring_access(1, target, addr, wdata, rdata, error, dropped);
    if (dropped) fail($sformatf("write %0d:%04h dropped", target, addr));
    else if (error !== expect_error)
      fail($sformatf("write %0d:%04h = %08h answered with error %0d, expected %0d", target, addr, wdata, error, expect_error));
  endtask

  task automatic ring_read(input int target, input int addr, output bit [31:0] rdata, input bit expect_error = 0);
    bit error;
    bit dropped;
    ring_access(0, target, addr, 0, rdata, error, dropped);
    if (dropped) fail($sformatf("read %0d:%04h dropped", target, addr));
    else if (error !== expect_error)
      fail($sformatf("read %0d:%04h answered with error %0d, expected %0d", target, addr, error, expect_error));
  endtask

  // a request taken just before the reset reached the controller may be dropped, and is repeated
  task automatic ring_read_again(input int target, input int addr, output bit [31:0] rdata);
    bit error;
    bit dropped;
    longint taken;
    for (int attempt = 0; attempt < 3; attempt++) begin
      ring_access(0, target, addr, 0, rdata, error, dropped);
      if (!dropped) begin
        if (error) fail($sformatf("read %0d:%04h refused", target, addr));
        return;
      end
      if (rsp_accept_edge > ring_low_edge + 4) fail($sformatf("read %0d:%04h taken after the ring reset, then dropped", target, addr));
    end
    fail($sformatf("read %0d:%04h dropped three times", target, addr));
  endtask

  task automatic ring_expect(input int target, input int addr, input bit [31:0] expected, input string what);
    bit [31:0] rdata;
    ring_read(target, addr, rdata);
    if (rdata !== expected) fail($sformatf("%s: read %0d:%04h = %08h, expected %08h", what, target, addr, rdata, expected));
  endtask

  // model upkeep
  function automatic void model_core_reset();
    for (int k = 0; k < CHANNELS; k++) begin
      counts[k].clear_all();
      for (int g = 0; g < GROUPS; g++) count_known[k][g] = 1;
      offset_cfg[k] = OFFSET_RESET;
      gain_cfg[k] = GAIN_RESET;
    end
    for (int r = 0; r < 16; r++) begin
      totals.write(r, 0);
      total_known[r] = 1;
    end
    region_enable = '1;
    channel_enable = '1;
  endfunction

  task automatic load_word(input int k, input int column, input int w, input bit [127:0] data, input bit check_staged = 0);
    int order[4];
    order = '{0, 1, 2, 3};
    if ($urandom_range(3) == 0) order.shuffle();
    for (int i = 0; i < 4; i++) begin
      ring_write(k, MASK_DATA_ADDR + order[i], data[32 * order[i] +: 32]);
      if (check_staged) begin
        bit [3:0] staged;
        for (int j = 0; j <= i; j++) staged[order[j]] = 1;
        for (int j = i + 1; j < 4; j++) staged[order[j]] = 0;
        ring_expect(k, STAGED_ADDR, 32'(staged), "STAGED while staging");
      end
    end
    ring_write(k, MASK_COMMIT_ADDR, 32'(mask_image[k].commit_address(column, w)));
    mask_image[k].set_word(column, w, data);
    word_known[k][column][w] = 1;
    if (check_staged) ring_expect(k, STAGED_ADDR, 0, "STAGED after commit");
  endtask

  task automatic set_offset_gain(input int k, input int offset, input int gain);
    ring_write(k, OFFSET_ADDR, 32'(offset));
    ring_write(k, GAIN_ADDR, 32'(gain));
    offset_cfg[k] = offset;
    gain_cfg[k] = gain;
  endtask

  // a mask word with limit bands and stray pixels
  function automatic bit [127:0] random_word(int upper, int lower, int stray, int upper_row, int lower_row, int w);
    bit [127:0] data;
    int row;
    data = '0;
    for (int q = 0; q < WORD_ROWS; q++) begin
      row = WORD_ROWS * w + q;
      if (row >= upper_row) data[4 * q +: 4] = 4'(upper);
      else if (row <= lower_row) data[4 * q +: 4] = 4'(lower);
      else if ($urandom_range(99) < 12) data[4 * q +: 4] = 4'(stray);
    end
    return data;
  endfunction

  task automatic load_band(input int k, input int columns, input int words_lo, input int words_hi);
    int upper;
    int lower;
    int upper_row;
    int lower_row;
    for (int c = 0; c < columns; c++) begin
      for (int w = words_lo; w <= words_hi; w++) begin
        upper = $urandom_range(1, 15);
        lower = $urandom_range(1, 15);
        upper_row = $urandom_range(WORD_ROWS * words_hi + 12, WORD_ROWS * words_hi + 40);
        lower_row = $urandom_range(WORD_ROWS * words_lo - 8, WORD_ROWS * words_lo + 18);
        load_word(k, c, w, random_word(upper, lower, $urandom_range(1, 15), upper_row, lower_row, w));
      end
    end
  endtask

  // records
  function automatic int code_for_row(int k, real row);
    real x;
    x = offset_cfg[k] + row * 1024.0 / gain_cfg[k];
    if (x < 0.0) return 0;
    if (x > 1023.0) return 1023;
    return int'(x);
  endfunction

  function automatic real shape_row(shape_t shape, int t, real centre, real amplitude, real period, real phase);
    real noise;
    real x;
    noise = (real'($urandom_range(200)) - 100.0) / 100.0;
    x = 6.283185307 * (real'(t) + phase) / period;
    case (shape)
      IN_WORD: return centre + amplitude * $sin(x) + 0.6 * noise;
      SINE: return centre + amplitude * $sin(x) + 1.5 * noise;
      SQUARE: return centre + ((int'((real'(t) + phase) / (period / 2.0)) % 2) ? amplitude : -amplitude) + noise;
      NOISE: return centre + amplitude * noise;
      RAMP: return centre - amplitude + 2.0 * amplitude * ((real'(t) + phase) / period - $floor((real'(t) + phase) / period));
      BURST: return real'($urandom_range(127));
      default: return centre + (($urandom_range(40) == 0) ? amplitude * 2.0 * noise : 0.8 * noise);
    endcase
  endfunction

  function automatic play_record new_record(int k, shape_t shape, int pairs, real centre, real amplitude, real period);
    play_record r;
    real phase;
    int a;
    int b;
    r = new(offset_cfg[k], gain_cfg[k]);
    r.channel = k;
    phase = real'($urandom_range(1000)) / 10.0;
    for (int p = 0; p < pairs; p++) begin
      a = code_for_row(k, shape_row(shape, 2 * p, centre, amplitude, period, phase));
      b = code_for_row(k, shape_row(shape, 2 * p + 1, centre, amplitude, period, phase));
      r.add_pair(a, b);
    end
    prepare(r);
    return r;
  endfunction

  function automatic void prepare(play_record r);
    int n;
    int k;
    int i;
    int c;
    k = r.channel;
    r.build();
    n = r.pairs();
    r.group_mask = new[n];
    r.group_known = new[n];
    r.group_single = new[n];
    r.group_hit = new[n];
    r.accepted_at = new[n];
    for (int g = 0; g < n; g++) begin
      r.group_mask[g] = mask_image[k].group_hits(r, g);
      r.group_known[g] = 1;
      r.group_single[g] = 1;
      for (int l = 0; l < LANES; l++) begin
        i = LANES * g + l;
        c = r.column(i);
        if (r.words(i) != 1) r.group_single[g] = 0;
        for (int w = first_word(r.lo[i]); w <= last_word(r.hi[i]); w++) if (!word_known[k][c][w]) r.group_known[g] = 0;
      end
      r.group_hit[g] = mte_model_pkg::trig_hit(r.group_mask[g], region_enable, channel_enable[k]);
    end
  endfunction

  function automatic void show_group(play_record r, int g);
    int i;
    $display("  record %0d channel %0d pairs %0d group %0d accepted %0d, completing pair accepted %0d, exact %0d",
             r.id, r.channel, r.pairs(), g, r.accepted_at[g], r.accepted_at[r.completing_pair(g)], exact_group(r, g));
    for (int l = 0; l < LANES; l++) begin
      i = LANES * g + l;
      $display("  lane %0d column %0d point %0d span %0d..%0d mask %04h", l, r.column(i), r.point[i], r.lo[i], r.hi[i],
               r.group_mask[g][15 * l +: 15]);
    end
  endfunction

  function automatic bit record_known(play_record r);
    for (int g = 0; g < r.pairs(); g++) if (!r.group_known[g]) return 0;
    return 1;
  endfunction

  function automatic void register(play_record r);
    r.id = records.size();
    records.push_back(r);
  endfunction

  // a record of known words only, shrinking until it fits
  function automatic play_record known_record(int k, int max_pairs, real row_lo, real row_hi);
    play_record r;
    shape_t shape;
    real centre;
    real amplitude;
    for (int attempt = 0; attempt < 40; attempt++) begin
      shape = shape_t'($urandom_range(int'(GLITCH)));
      if (shape == IN_WORD) shape = SINE;
      if (shape == BURST && (row_lo > 0.0 || row_hi < 127.0)) shape = SQUARE;
      centre = row_lo + (row_hi - row_lo) * (0.3 + 0.4 * real'($urandom_range(100)) / 100.0);
      amplitude = (row_hi - row_lo) / 2.0 * real'($urandom_range(20, 90)) / 100.0 / (1.0 + attempt / 10.0);
      r = new_record(k, shape, $urandom_range(1, max_pairs), centre, amplitude, real'($urandom_range(4, 40)));
      if (record_known(r)) begin
        register(r);
        return r;
      end
    end
    r = new_record(k, NOISE, 1, (row_lo + row_hi) / 2.0, 0.0, 8.0);
    if (!record_known(r)) fail("no record of known words could be made");
    register(r);
    return r;
  endfunction

  // an in-word record: every span inside word w
  function automatic play_record in_word_record(int k, int pairs, int w);
    play_record r;
    bit ok;
    for (int attempt = 0; attempt < 40; attempt++) begin
      r = new_record(k, IN_WORD, pairs, WORD_ROWS * w + 16.0, 9.0 - 0.2 * attempt, real'($urandom_range(60, 300)));
      ok = 1;
      for (int i = 0; i < 2 * pairs; i++) if (r.words(i) != 1) ok = 0;
      if (ok) begin
        register(r);
        return r;
      end
    end
    fail("no in-word record could be made");
    register(r);
    return r;
  endfunction

  task automatic wait_clk(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_drained(input int extra = 40);
    int guard;
    guard = 0;
    while (!sources_empty() && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    if (guard >= 200000) fail("traffic did not drain");
    wait_clk(extra);
  endtask

  // resets at the pins, asynchronous and of minimum length
  task automatic core_reset_pulse(input int length = 3);
    #(real'($urandom_range(1, 999)) / 1000.0 * period_ns);
    core_rst_n = 0;
    if (debug) $display("core reset at %0.3f ns, clk %0d", $realtime, cycle);
    flush_sources();
    hit_ignore_until = cycle + 6;
    fail_ignore_until = cycle + 6;
    model_core_reset();
    #(length * period_ns);
    core_rst_n = 1;
    core_quiet_time = $realtime + 80.0 * period_ns;
  endtask

  task automatic ring_reset_pulse(input int length = 3);
    #(real'($urandom_range(1, 9999)) / 10000.0 * ring_period_ns);
    ring_rst_n = 0;
    #(length * ring_period_ns);
    ring_rst_n = 1;
  endtask

  task automatic both_reset_pulse();
    bit done;
    done = 0;
    fork
      begin
        #(real'($urandom_range(0, 20)) * period_ns);
        ring_reset_pulse();
        done = 1;
      end
    join_none
    core_reset_pulse();
    wait (done);
  endtask

  task automatic power_up();
    core_rst_n = 0;
    ring_rst_n = 0;
    model_core_reset();
    for (int k = 0; k < CHANNELS; k++) begin
      for (int c = 0; c < COLUMNS; c++) for (int w = 0; w < 4; w++) word_known[k][c][w] = 0;
    end
    #(real'($urandom_range(30, 60)) * period_ns + 0.37);
    if ($urandom_range(1)) begin
      core_rst_n = 1;
      #(real'($urandom_range(0, 30)) * period_ns + 0.21);
      ring_rst_n = 1;
    end else begin
      ring_rst_n = 1;
      #(real'($urandom_range(0, 30)) * period_ns + 0.21);
      core_rst_n = 1;
    end
    core_quiet_time = $realtime + 80.0 * period_ns;
    wait_clk(90);
  endtask

  // end-of-run comparisons over the ring
  task automatic check_totals();
    for (int q = 1; q <= REGIONS; q++) begin
      if (total_known[q]) ring_expect(HUB, q, totals.total[q], $sformatf("TOTAL%0d", q));
    end
  endtask

  task automatic check_counts(input int samples);
    int k;
    int g;
    int q;
    int tries;
    tries = 0;
    for (int s = 0; s < samples && tries < 2000; tries++) begin
      k = $urandom_range(CHANNELS - 1);
      g = $urandom_range(GROUPS - 1);
      q = $urandom_range(1, REGIONS);
      if (!count_known[k][g]) continue;
      if (counts[k].read(q, g) == 0 && $urandom_range(3) != 0) continue;
      ring_expect(k, COUNT_ADDR + (q << 6) + g, counts[k].read(q, g), $sformatf("COUNT of region %0d group %0d", q, g));
      s++;
    end
  endtask

  function automatic int known_totals();
    int n;
    n = 0;
    for (int q = 1; q <= REGIONS; q++) n += total_known[q];
    return n;
  endfunction

  // common setup: scaler settings and the words that short records reach
  task automatic setup_channels(input int columns, input int words_lo, input int words_hi);
    for (int k = 0; k < CHANNELS; k++) set_offset_gain(k, $urandom_range(0, 120), $urandom_range(110, 150));
    for (int k = 0; k < CHANNELS; k++) load_band(k, columns, words_lo, words_hi);
    wait_clk(60);
  endtask

  // every pixel of a word in some region
  function automatic bit [127:0] dense_word();
    bit [127:0] data;
    for (int q = 0; q < WORD_ROWS; q++) data[4 * q +: 4] = 4'($urandom_range(1, 15));
    return data;
  endfunction

  function automatic bit [127:0] other_word(bit [127:0] old);
    bit [127:0] data;
    data = {$urandom, $urandom, $urandom, $urandom};
    for (int p = 0; p < 4; p++) if (data[32 * p +: 32] == old[32 * p +: 32]) data[32 * p] = ~data[32 * p];
    return data;
  endfunction

  task automatic play_known(input int k, input int records, input int max_pairs, input real row_lo, input real row_hi,
                            input int gap_max = 0);
    for (int i = 0; i < records; i++) begin
      play_record r;
      r = known_record(k, max_pairs, row_lo, row_hi);
      play(r, 0, gap_max, ($urandom_range(4) == 0) ? $urandom_range(1, 12) : 0);
    end
  endtask

  task automatic check_part(input int k, input int column, input int w, input int p, input string what);
    if (!word_known[k][column][w]) fail($sformatf("%s: word %0d/%0d of channel %0d read before it was loaded", what, column, w, k));
    ring_expect(k, MASK_READ_ADDR + (column << 4) + (w << 2) + p, mask_image[k].part(column, w, p), what);
  endtask


  // register writes against a stream of one-pair records on one channel: a scaler setting, a count and a total.
  // the words of columns 0 to 3 put rows 32 to 47 in region low and rows 48 to 63 in region high, and the new
  // setting moves the trace from the first band to the second, so every group adds 4 to exactly one of them
  task automatic check_writes_in_replay();
    int k;
    int low;
    int high;
    bit use_gain;
    int code;
    int n;
    int first_new;
    int old_count;
    int new_count;
    int fewest;
    int most;
    longint count_accept;
    longint count_response;
    longint total_accept;
    longint total_response;
    bit [31:0] count_value;
    int written_count;
    int written_total;
    bit matched;
    longint write_accept;
    longint write_response;
    bit [127:0] data;
    bit [31:0] value;
    bit saved_known[16];
    int ids[$];

    k = $urandom_range(CHANNELS - 1);
    low = $urandom_range(1, REGIONS);
    high = (low + $urandom_range(1, REGIONS - 1) - 1) % REGIONS + 1;
    data = '0;
    for (int q = 0; q < WORD_ROWS; q++) data[4 * q +: 4] = 4'((q < 16) ? low : high);
    for (int c = 0; c < LANES; c++) load_word(k, c, 1, data);
    use_gain = $urandom_range(1);
    if (use_gain) begin
      set_offset_gain(k, 0, 128);
      code = 320;
    end else begin
      set_offset_gain(k, 128, 128);
      code = 448;
    end
    region_enable = 15'(1) << (high - 1);
    channel_enable = '1;
    ring_write(HUB, REGION_ENABLE_ADDR, 32'(region_enable));
    ring_write(HUB, CHANNEL_ENABLE_ADDR, 32'hff);
    foreach (saved_known[q]) saved_known[q] = total_known[q];
    ring_write(HUB, low, 0);
    ring_write(HUB, high, 0);
    ring_write(k, GROUP_CLEAR_ADDR, 0);
    wait_clk(40);

    // the stream, with the scaler write early in it
    n = 80;
    for (int i = 0; i < n; i++) begin
      play_record r;
      r = new(offset_cfg[k], gain_cfg[k]);
      r.channel = k;
      r.add_pair(code + $urandom_range(0, 4) - 2, code + $urandom_range(0, 4) - 2);
      prepare(r);
      r.group_known[0] = 0;
      register(r);
      ids.push_back(r.id);
      play(r, (i < 36) ? 6 : 0, (i < 36) ? 12 : 1);
    end
    watched_hits.delete();
    watch_channel = k;
    watch_on = 1;
    wait_clk($urandom_range(30, 90));
    if (use_gain) ring_write(k, GAIN_ADDR, 176);
    else ring_write(k, OFFSET_ADDR, 0);
    write_accept = access_accept_cycle;
    write_response = access_response_cycle;
    wait_clk($urandom_range(10, 40));
    written_count = $urandom_range(1000, 30000);
    ring_write(k, COUNT_ADDR + (high << 6), written_count);
    count_accept = access_accept_cycle;
    count_response = access_response_cycle;
    written_total = $urandom_range(100000, 1000000);
    while (source_q[k].size() > 40) @(negedge clk);
    ring_write(HUB, high, written_total);
    total_accept = access_accept_cycle;
    total_response = access_response_cycle;
    wait_drained();
    watch_on = 0;

    // old groups first, then new ones, switching inside the access
    ring_read(HUB, low, value);
    old_count = int'(value);
    if (old_count % 4 != 0) fail($sformatf("TOTAL%0d grew by %0d, not whole groups", low, old_count));
    old_count /= 4;
    new_count = n - old_count;
    ring_expect(k, COUNT_ADDR + (low << 6), 4 * old_count, "COUNT of the old band");
    for (int i = 0; i < old_count && i < n; i++)
      if (records[ids[i]].accepted_at[0] > write_response) fail($sformatf("record %0d of %0d accepted after the scaler write answered used the old setting", i, n));
    for (int i = old_count; i < n; i++)
      if (i >= 0 && records[ids[i]].accepted_at[0] + 2 <= write_accept)
        fail($sformatf("record %0d of %0d accepted before the scaler write used the new setting", i, n));
    if (watched_hits.size() != new_count)
      fail($sformatf("%0d trig_hit for %0d groups of the new setting", watched_hits.size(), new_count));
    foreach (watched_hits[j])
      if (old_count + j < n && watched_hits[j] < records[ids[old_count + j]].accepted_at[0] + HIT_MIN)
        fail($sformatf("trig_hit %0d at clk %0d before record %0d could arrive, so the switch was not in order", j, watched_hits[j], old_count + j));
    $display("scaler %s write switched after %0d of %0d records", use_gain ? "GAIN" : "OFFSET", old_count, n);

    // the count write: later groups add to it
    ring_read(k, COUNT_ADDR + (high << 6), count_value);
    value = count_value;
    fewest = 0;
    most = 0;
    for (int i = old_count; i < n; i++) begin
      if (records[ids[i]].accepted_at[0] > count_response) fewest++;
      if (records[ids[i]].accepted_at[0] + 2 > count_accept) most++;
    end
    if (value < written_count + 4 * fewest || value > written_count + 4 * most || (value - written_count) % 4 != 0)
      fail($sformatf("COUNT after a write of %0d in replay is %0d, expected %s more groups of 4 lanes", written_count, value,
                     fewest == most ? $sformatf("%0d", fewest) : $sformatf("%0d to %0d", fewest, most)));

    // the total write: the write wins in its cycle, groups that reach the hub later add
    ring_read(HUB, high, value);
    matched = 0;
    for (longint c = total_accept; c <= total_response; c++) begin
      int later;
      later = 0;
      foreach (watched_hits[j]) if (watched_hits[j] > c) later++;
      if (value == written_total + 4 * later) matched = 1;
    end
    if (!matched) fail($sformatf("TOTAL%0d after a write of %0d against hits is %0d", high, written_total, value));
    if (debug) $display("  count write took %0d of %0d..%0d groups, total write between clk %0d and %0d, %0d hits", (count_value - written_count) / 4,
                        fewest, most, total_accept, total_response, watched_hits.size());

    // the model takes the values read back
    foreach (saved_known[q]) total_known[q] = saved_known[q];
    totals.write(low, 4 * old_count);
    totals.write(high, value);
    total_known[low] = 1;
    total_known[high] = 1;
    count_known[k][0] = 1;
    counts[k].clear_group(0);
    counts[k].write(low, 0, 4 * old_count);
    counts[k].write(high, 0, count_value);
    for (int c = 0; c < LANES; c++) mask_image[k].set_word(c, 1, data);
  endtask

  // ring: mask loading, register map and ring order
  task automatic run_ring();
    int order[CHANNELS];
    int bad[$];
    bit [127:0] data;
    bit [31:0] value;
    int column;
    int region;
    int group;
    int count_value[CHANNELS];
    int saturating[CHANNELS][$];

    power_up();
    for (int k = 0; k < CHANNELS; k++) order[k] = k;

    // distinct settings per channel, upper bits ignored
    order.shuffle();
    foreach (order[i]) begin
      int k;
      k = order[i];
      offset_cfg[k] = 16 * k + $urandom_range(0, 15);
      gain_cfg[k] = 100 + 8 * k + $urandom_range(0, 7);
      ring_write(k, OFFSET_ADDR, {$urandom} << 10 | offset_cfg[k]);
      ring_write(k, GAIN_ADDR, {$urandom} << 12 | gain_cfg[k]);
    end
    order.shuffle();
    foreach (order[i]) begin
      ring_expect(order[i], OFFSET_ADDR, offset_cfg[order[i]], "OFFSET");
      ring_expect(order[i], GAIN_ADDR, gain_cfg[order[i]], "GAIN");
    end

    // mask words of columns 0 to 3, word 1, different in every channel
    order.shuffle();
    foreach (order[i]) begin
      for (int c = 0; c < LANES; c++) begin
        data = random_word($urandom_range(1, 15), $urandom_range(1, 15), $urandom_range(1, 15),
                           $urandom_range(44, 70), $urandom_range(24, 50), 1);
        load_word(order[i], c, 1, data, c == 0);
      end
    end
    order.shuffle();
    foreach (order[i]) begin
      column = $urandom_range(0, LANES - 1);
      for (int p = 0; p < 4; p++) check_part(order[i], column, 1, p, "MASK_READ");
      check_part(order[i], (column + 1) % LANES, 1, $urandom_range(3), "MASK_READ");
    end

    // staged parts read back, and a commit with a part missing
    for (int n = 0; n < 3; n++) begin
      int k;
      int missing;
      k = $urandom_range(CHANNELS - 1);
      missing = $urandom_range(3);
      column = $urandom_range(LANES - 1);
      data = other_word(mask_image[k].word(column, 1));
      for (int p = 0; p < 4; p++) if (p != missing) ring_write(k, MASK_DATA_ADDR + p, data[32 * p +: 32]);
      for (int p = 0; p < 4; p++) if (p != missing) ring_expect(k, MASK_DATA_ADDR + p, data[32 * p +: 32], "MASK_DATA");
      ring_expect(k, STAGED_ADDR, 32'hf & ~(32'h1 << missing), "STAGED with a part missing");
      ring_write(k, MASK_COMMIT_ADDR, mask_image[k].commit_address(column, 1), 1);
      for (int p = 0; p < 4; p++) check_part(k, column, 1, p, "MASK_READ after a refused commit");
      ring_write(k, MASK_DATA_ADDR + missing, data[32 * missing +: 32]);
      ring_expect(k, STAGED_ADDR, 32'hf, "STAGED complete");
      ring_write(k, MASK_COMMIT_ADDR, mask_image[k].commit_address(column, 1));
      mask_image[k].set_word(column, 1, data);
      ring_expect(k, STAGED_ADDR, 0, "STAGED after commit");
      check_part(k, column, 1, $urandom_range(3), "MASK_READ after commit");
    end

    // accesses that are refused
    bad = '{'h0003, 'h0009, 'h000f, 'h0010, 'h0fff, 'h2440, 'h27ff, 'h3000, 'h3fff};
    for (int k = 0; k < CHANNELS; k++) begin
      value = bad[$urandom_range(bad.size() - 1)];
      ring_read(k, value, value, 1);
      ring_write(k, bad[$urandom_range(bad.size() - 1)], $urandom, 1);
      case ($urandom_range(4))
        0: ring_write(k, STAGED_ADDR, $urandom, 1);
        1: ring_write(k, MASK_READ_ADDR + $urandom_range('hfff), $urandom, 1);
        2: ring_read(k, MASK_COMMIT_ADDR, value, 1);
        3: ring_read(k, GROUP_CLEAR_ADDR + $urandom_range(63), value, 1);
        default: ring_read(k, COUNT_ADDR + $urandom_range(63), value, 1);
      endcase
      if ($urandom_range(1)) ring_write(k, COUNT_ADDR + $urandom_range(63), $urandom, 1);
    end
    for (int n = 0; n < 3; n++) check_part(n, n % LANES, 1, n, "MASK_READ after refused accesses");

    // counts of one group written in every channel, then one group cleared
    region = $urandom_range(1, REGIONS);
    group = $urandom_range(2, GROUPS - 1);
    order.shuffle();
    foreach (order[i]) begin
      count_value[order[i]] = 4096 * order[i] + $urandom_range(1, 4095);
      ring_write(order[i], COUNT_ADDR + (region << 6) + group, {$urandom} << 16 | count_value[order[i]]);
      counts[order[i]].write(region, group, count_value[order[i]]);
    end
    order.shuffle();
    foreach (order[i]) ring_expect(order[i], COUNT_ADDR + (region << 6) + group, count_value[order[i]], "COUNT");

    // the other slots of the group stay as they were, in the same count RAM and in the others
    foreach (order[i]) begin
      for (int ram = 0; ram < 4; ram++) begin
        int other;
        other = region;
        while (other == region || other == 0) other = 4 * ram + $urandom_range(3);
        ring_expect(order[i], COUNT_ADDR + (other << 6) + group, counts[order[i]].read(other, group), "COUNT beside a written one");
      end
    end
    ring_write(order[0], GROUP_CLEAR_ADDR + group, $urandom);
    counts[order[0]].clear_group(group);
    ring_expect(order[0], COUNT_ADDR + (region << 6) + group, 0, "COUNT after GROUP_CLEAR");
    ring_expect(order[1], COUNT_ADDR + (region << 6) + group, count_value[order[1]], "COUNT of another channel");

    // counts near saturation, for every region of the rows that the records below reach
    for (int k = 0; k < CHANNELS; k++) begin
      bit present[16];
      count_value[k] = $urandom_range(1, REGIONS);
      present = '{default: 0};
      present[count_value[k]] = 1;
      for (int c = 0; c < LANES; c++) for (int row = 33; row <= 62; row++) present[mask_image[k].region[c][row]] = 1;
      for (int q = 1; q <= REGIONS; q++) begin
        if (!present[q]) continue;
        value = COUNT_MAX - $urandom_range(0, 6);
        ring_write(k, COUNT_ADDR + (q << 6), value);
        counts[k].write(q, 0, value);
        saturating[k].push_back(q);
      end
    end

    // replay through each channel's own mask and scaler
    for (int k = 0; k < CHANNELS; k++) play_known(k, 24, 1, 33.0, 62.0, 2);
    wait_drained();
    for (int k = 0; k < CHANNELS; k++)
      foreach (saturating[k][i]) ring_expect(k, COUNT_ADDR + (saturating[k][i] << 6), counts[k].read(saturating[k][i], 0), "COUNT near saturation");
    for (int k = 0; k < CHANNELS; k++) begin
      for (int n = 0; n < 2; n++) begin
        region = $urandom_range(1, REGIONS);
        if (n == 0) for (int q = 1; q <= REGIONS; q++) if (counts[k].read(q, 0) > counts[k].read(region, 0)) region = q;
        ring_expect(k, COUNT_ADDR + (region << 6) + n, counts[k].read(region, n), $sformatf("COUNT of region %0d", region));
      end
    end
    check_totals();

    check_writes_in_replay();
    check_totals();

    check_bank_reads();
    check_dense_group();
  endtask

  // mask reads alternate between two words of each bank, so a read that misses the macro returns the wrong word
  task automatic check_bank_reads();
    int p;
    for (int k = 0; k < CHANNELS; k++) begin
      for (int c = 0; c < LANES; c++) load_word(k, c, 2, other_word(mask_image[k].word(c, 1)));
      for (int c = 0; c < LANES; c++) begin
        p = $urandom_range(3);
        check_part(k, c, 1, p, "MASK_READ of one word");
        check_part(k, c, 2, p, "MASK_READ of the other word of its bank");
        check_part(k, c, 1, (p + 1) % 4, "MASK_READ back to the first word");
      end
    end
  endtask

  // word 0 of columns 0 to 59 holds region (q + g) mod 15 + 1 at row q of column group g, so every region
  // meets every row of every bank once; steep records saturate every count slot of group 0, then flat
  // records decode one row at a time, each lane reporting the region of exactly one pixel
  task automatic check_dense_group();
    bit [127:0] data;
    bit [31:0] value;
    play_record r;

    for (int k = 0; k < CHANNELS; k++) set_offset_gain(k, 0, 128);
    for (int k = 0; k < CHANNELS; k++) begin
      for (int g = 0; g < REGIONS; g++) begin
        for (int q = 0; q < WORD_ROWS; q++) data[4 * q +: 4] = 4'((q + g) % REGIONS + 1);
        for (int c = 0; c < LANES; c++) load_word(k, LANES * g + c, 0, data);
      end
    end

    // counts one or a few below saturation
    for (int k = 0; k < CHANNELS; k++) begin
      for (int q = 1; q <= REGIONS; q++) begin
        value = COUNT_MAX - $urandom_range(0, 3);
        ring_write(k, COUNT_ADDR + (q << 6), value);
        counts[k].write(q, 0, value);
      end
      count_known[k][0] = 1;
    end
    wait_clk(40);

    // full-word steps, rising then falling
    for (int k = 0; k < CHANNELS; k++) begin
      for (int i = 0; i < 2; i++) begin
        r = new(offset_cfg[k], gain_cfg[k]);
        r.channel = k;
        if (i == 0) r.add_pair(0, 8 * (WORD_ROWS - 1));
        else r.add_pair(8 * (WORD_ROWS - 1), 0);
        prepare(r);
        register(r);
        if (!record_known(r)) fail("step record reaches unloaded words");
        for (int q = 1; q <= REGIONS; q++)
          if (lanes_with(r.group_mask[0], q) < 2) fail($sformatf("step record reaches region %0d in fewer than 2 lanes", q));
        play(r, 0, 2);
      end
    end
    wait_drained();
    for (int k = 0; k < CHANNELS; k++) begin
      for (int q = 1; q <= REGIONS; q++) begin
        if (counts[k].read(q, 0) != COUNT_MAX) fail($sformatf("count of region %0d short of saturation in the model", q));
        ring_expect(k, COUNT_ADDR + (q << 6), COUNT_MAX, $sformatf("COUNT of region %0d at saturation", q));
      end
    end

    // flat records over the swept groups, against fresh totals
    for (int q = 1; q <= REGIONS; q++) begin
      value = $urandom_range(0, 1000000);
      ring_write(HUB, q, value);
      totals.write(q, value);
      total_known[q] = 1;
    end
    for (int k = 0; k < CHANNELS; k++) begin
      for (int row = 0; row < WORD_ROWS; row++) begin
        r = new(offset_cfg[k], gain_cfg[k]);
        r.channel = k;
        for (int g = 0; g < REGIONS; g++) r.add_pair(8 * row, 8 * row);
        prepare(r);
        register(r);
        if (!record_known(r)) fail("flat record reaches unloaded words");
        for (int i = 0; i < LANES * REGIONS; i++)
          if (r.lo[i] != row || r.hi[i] != row) fail($sformatf("flat record at row %0d spans rows %0d to %0d", row, r.lo[i], r.hi[i]));
        play(r, 0, 2);
      end
    end
    wait_drained();
    check_totals();
  endtask

  // hub: enables, FAIL, totals and the refused targets
  task automatic run_hub();
    bit [31:0] value;
    bit [31:0] patterns[$];
    bit expect_fail;
    int quiet_clears;
    int bad[$];

    power_up();
    for (int k = 0; k < CHANNELS; k++) set_offset_gain(k, $urandom_range(0, 60), $urandom_range(120, 136));
    for (int k = 0; k < CHANNELS; k++) begin
      for (int c = 0; c < LANES; c++) begin
        if ($urandom_range(3) == 0) load_word(k, c, 1, random_word($urandom_range(1, 15), $urandom_range(1, 15),
                                                                   $urandom_range(1, 15), 52, 40, 1));
        else load_word(k, c, 1, dense_word());
      end
    end
    wait_clk(60);

    ring_expect(HUB, REGION_ENABLE_ADDR, 32'h7fff, "REGION_ENABLE after reset");
    ring_expect(HUB, CHANNEL_ENABLE_ADDR, 32'hff, "CHANNEL_ENABLE after reset");
    ring_expect(HUB, FAIL_ADDR, 0, "FAIL after reset");
    ring_expect(HUB, $urandom_range(1, REGIONS), 0, "TOTAL after reset");

    // gating of trig_hit
    patterns = '{32'h0, 32'h1, 32'h4000, 32'h7fff};
    for (int round = 0; round < 6; round++) begin
      value = (round < 4) ? patterns[round] : (($urandom_range(1) ? 32'h1 << $urandom_range(14) : 32'($urandom)) & 32'h7fff);
      ring_write(HUB, REGION_ENABLE_ADDR, {$urandom} << 15 | value);
      region_enable = value[14:0];
      ring_expect(HUB, REGION_ENABLE_ADDR, 32'(region_enable), "REGION_ENABLE");
      value = (round == 0) ? 32'hff : (round == 1) ? 32'h0 : (round == 2) ? 32'h1 << $urandom_range(7) : 32'($urandom_range(255));
      ring_write(HUB, CHANNEL_ENABLE_ADDR, {$urandom} << 8 | value);
      channel_enable = value[7:0];
      ring_expect(HUB, CHANNEL_ENABLE_ADDR, 32'(channel_enable), "CHANNEL_ENABLE");
      expect_fail = trig_fail;
      for (int k = 0; k < CHANNELS; k++) begin
        for (int i = 0; i < 10; i++) begin
          play_record r;
          r = known_record(k, 1, 33.0, 62.0);
          play(r, 0, 3, $urandom_range(0, 6));
          for (int g = 0; g < r.pairs(); g++) expect_fail |= r.group_hit[g];
        end
      end
      wait_drained();
      if (trig_fail !== expect_fail) fail($sformatf("trig_fail %0d, expected %0d", trig_fail, expect_fail));
      ring_expect(HUB, FAIL_ADDR, 32'(expect_fail), "FAIL");
      ring_write(HUB, FAIL_ADDR, 32'($urandom) & ~32'h1);
      ring_expect(HUB, FAIL_ADDR, 32'(expect_fail), "FAIL after writing 0");
      ring_write(HUB, FAIL_ADDR, 32'($urandom) | 32'h1);
      ring_expect(HUB, FAIL_ADDR, 0, "FAIL after a clear");
      if (trig_fail !== 1'b0) fail("trig_fail still set after a clear");
    end

    // clears against a stream of hits on every channel
    region_enable = '1;
    channel_enable = '1;
    ring_write(HUB, REGION_ENABLE_ADDR, 32'h7fff);
    ring_write(HUB, CHANNEL_ENABLE_ADDR, 32'hff);
    begin
      int k;
      k = $urandom_range(CHANNELS - 1);
      for (int i = 0; i < 800; i++) begin
        play_record r;
        r = known_record(k, 1, 33.0, 62.0);
        play(r, 0, 0, $urandom_range(2, 5));
      end
    end
    wait_clk(100);
    quiet_clears = 0;
    for (int n = 0; n < 24; n++) begin
      ring_write(HUB, FAIL_ADDR, 1);
      if (clear_falls == 0) quiet_clears++;
      wait_clk($urandom_range(5, 40));
    end
    $display("%0d of 24 clears left trig_fail set", quiet_clears);
    wait_drained();
    check_totals();

    // totals written, read back and saturated
    for (int q = 1; q <= REGIONS; q++) begin
      case ($urandom_range(3))
        0: value = 32'hffff_ffff - $urandom_range(0, 30);
        1: value = 32'hffff_ffff;
        2: value = $urandom;
        default: value = $urandom_range(0, 100);
      endcase
      ring_write(HUB, q, value);
      totals.write(q, value);
      total_known[q] = 1;
    end
    check_totals();
    for (int k = 0; k < CHANNELS; k++) play_known(k, 30, 1, 33.0, 62.0, 1);
    wait_drained();
    check_totals();

    // refused targets and addresses
    for (int t = HUB + 1; t < 16; t++) begin
      ring_read(t, $urandom_range(0, 'h3fff), value, 1);
      ring_write(t, ($urandom_range(1) ? FAIL_ADDR : $urandom_range(0, 'h3fff)), $urandom, 1);
    end
    bad = '{'h0000, 'h0013, 'h001f, 'h0020, 'h0100, 'h1001, 'h2001, 'h3fff};
    foreach (bad[i]) begin
      if ($urandom_range(1)) ring_read(HUB, bad[i], value, 1);
      else ring_write(HUB, bad[i], $urandom, 1);
    end
    ring_expect(HUB, FAIL_ADDR, 32'(trig_fail), "FAIL after refused accesses");

    // requests offered in the response cycle
    ring_eager = 1;
    for (int n = 0; n < 10; n++) ring_expect(HUB, CHANNEL_ENABLE_ADDR, 32'hff, "CHANNEL_ENABLE back to back");
    ring_eager = 0;
    check_totals();
  endtask

  // background ring traffic that leaves the state alone
  bit noise_on;
  int noise_running;

  task automatic ring_noise();
    bit [31:0] rdata;
    bit error;
    bit dropped;
    int k;
    noise_running++;
    while (noise_on) begin
      k = $urandom_range(CHANNELS - 1);
      case ($urandom_range(5))
        0: ring_access(0, k, OFFSET_ADDR, 0, rdata, error, dropped);
        1: ring_access(0, k, STAGED_ADDR, 0, rdata, error, dropped);
        2: ring_access(0, HUB, $urandom_range(1, REGIONS), 0, rdata, error, dropped);
        3: ring_access(0, HUB, REGION_ENABLE_ADDR, 0, rdata, error, dropped);
        4: ring_access(0, k, COUNT_ADDR + ($urandom_range(1, REGIONS) << 6) + $urandom_range(1), 0, rdata, error, dropped);
        default: ring_access(0, k, MASK_READ_ADDR + $urandom_range('hfff), 0, rdata, error, dropped);
      endcase
      repeat ($urandom_range(0, 3)) @(negedge ring_clk);
    end
    noise_running--;
  endtask

  task automatic wait_host_idle();
    while (host_busy || noise_running) @(negedge ring_clk);
  endtask

  // a read in the first ring cycle after a core reset: refused while the core side is in reset or sweep
  task automatic read_after_core_reset(input int target, input int addr, input bit [31:0] reset_value);
    bit [31:0] rdata;
    bit error;
    bit dropped;
    int window;
    ring_access(0, target, addr, 0, rdata, error, dropped);
    window = (target < CHANNELS) ? reset_window(access_claim_time, access_answer_time) : 2;
    if (debug) $display("  read %0d:%04h after a core reset claimed %0.3f ns after it, error %0d, window %0d", target, addr,
                        access_claim_time - reset_start_time, error, window);
    if (dropped) fail($sformatf("read %0d:%04h after a core reset dropped", target, addr));
    else if (window == 1 && !error) fail($sformatf("read %0d:%04h claimed in the core reset or sweep answered", target, addr));
    else if (window == 0 && error) fail($sformatf("read %0d:%04h claimed after the sweep refused", target, addr));
    else if (!error && rdata !== reset_value)
      fail($sformatf("read %0d:%04h after a core reset = %08h, expected %08h", target, addr, rdata, reset_value));
  endtask

  task automatic run_reset();
    int kind;
    int k;
    int staged_channel;
    bit [3:0] staged;
    int probe_column;
    int probe_part;
    int count_region;
    bit [31:0] rdata;
    bit error;
    bit dropped;
    int kinds[$];
    bit [3:0] staged_bits[CHANNELS];
    bit done;
    int local_took;
    int fast_checked;

    power_up();
    setup_channels(LANES, 1, 1);
    fast_checked = 0;
    for (k = 0; k < CHANNELS; k++) staged_bits[k] = 0;
    kinds = '{0, 1, 2, 0, 2, 3};
    kinds.shuffle();
    foreach (kinds[round]) begin
      kind = kinds[round];

      // random start state
      for (int n = 0; n < 3; n++) begin
        k = $urandom_range(CHANNELS - 1);
        set_offset_gain(k, $urandom_range(0, 120), $urandom_range(110, 150));
      end
      region_enable = 15'($urandom) | 15'h1;
      channel_enable = 8'($urandom) | 8'h1;
      ring_write(HUB, REGION_ENABLE_ADDR, 32'(region_enable));
      ring_write(HUB, CHANNEL_ENABLE_ADDR, 32'(channel_enable));
      staged_channel = $urandom_range(CHANNELS - 1);
      staged = 4'($urandom_range(1, 15));
      for (int p = 0; p < 4; p++) if (staged[p]) ring_write(staged_channel, MASK_DATA_ADDR + p, $urandom);
      staged_bits[staged_channel] |= staged;
      probe_column = $urandom_range(LANES - 1);
      probe_part = $urandom_range(3);
      for (k = 0; k < CHANNELS; k++) play_known(k, 60, 1, 33.0, 62.0, 2);
      noise_on = 1;
      fork
        ring_noise();
      join_none
      wait_clk($urandom_range(150, 900));
      if (kind == 0 && round % 2 == 0) begin
        noise_on = 0;
        wait_host_idle();
      end
      count_region = 1;
      for (int q = 1; q <= REGIONS; q++) if (counts[0].read(q, 0) > counts[0].read(count_region, 0)) count_region = q;
      noise_on = 0;

      // the reset
      case (kind)
        0: begin
          core_reset_pulse();
          fork
            begin
              wait_host_idle();
              if ($urandom_range(1)) read_after_core_reset($urandom_range(CHANNELS - 1), GAIN_ADDR, GAIN_RESET);
              else read_after_core_reset(HUB, CHANNEL_ENABLE_ADDR, 32'hff);
            end
          join_none
          for (k = 0; k < CHANNELS; k++) play_known(k, 4, 1, 33.0, 62.0, 1);
        end
        1: begin
          ring_reset_pulse();
          ring_read_again($urandom_range(CHANNELS - 1), STAGED_ADDR, rdata);
          for (k = 0; k < CHANNELS; k++) staged_bits[k] = 0;
        end
        2: begin
          both_reset_pulse();
          wait (ring_rst_n && core_rst_n);
          for (k = 0; k < CHANNELS; k++) staged_bits[k] = 0;
          for (k = 0; k < CHANNELS; k++) play_known(k, 4, 1, 33.0, 62.0, 1);
        end
        default: begin
          // a long core reset, accesses made inside it are refused
          wait_host_idle();
          k = $urandom_range(CHANNELS - 1);
          ring_read(k, STAGED_ADDR, rdata);
          local_took = access_took;
          #(real'($urandom_range(1, 999)) / 1000.0 * period_ns);
          core_rst_n = 0;
          flush_sources();
          hit_ignore_until = cycle + 6;
          fail_ignore_until = cycle + 6;
          model_core_reset();
          wait_clk(8);
          done = 0;
          fork
            begin
              // once the busy flag has crossed, the ring side refuses without a handshake
              wait_clk($urandom_range(40, 120));
              ring_access($urandom_range(1), k, GAIN_ADDR, 32'(gain_cfg[k]), rdata, error, dropped);
              if (debug) $display("  channel access %0.3f ns into the core reset took %0d ring_clk cycles, error %0d",
                                  access_claim_time - reset_start_time, access_took, error);
              if (access_claim_time > reset_start_time + 3.0 * ring_period_ns + 2.0 * period_ns && access_claim_time < sweep_end_time) begin
                fast_checked++;
                if (!error) fail("channel access well inside a core reset was not refused");
                if (access_took > local_took + 2)
                  fail($sformatf("refusal inside a core reset took %0d ring_clk cycles, a ring-side read %0d", access_took, local_took));
              end

              ring_access(0, $urandom_range(CHANNELS - 1), OFFSET_ADDR, 0, rdata, error, dropped);
              if (!core_rst_n && !error) fail("channel access inside a core reset was not refused");
              if (!error && rdata !== OFFSET_RESET) fail($sformatf("OFFSET %0h read after a core reset", rdata));
              if (debug) $display("  channel read in a core reset answered, error %0d, pin %0d", error, core_rst_n);
              ring_access(0, HUB, REGION_ENABLE_ADDR, 0, rdata, error, dropped);
              if (debug) $display("  hub read in a core reset answered, error %0d, pin %0d", error, core_rst_n);
              if (!core_rst_n && !error) fail("hub access inside a core reset was not refused");
              if (!error && rdata !== 32'h7fff) fail($sformatf("REGION_ENABLE %0h read after a core reset", rdata));
              done = 1;
            end
          join_none
          wait_clk(400);
          core_rst_n = 1;
          wait (done);
          core_quiet_time = $realtime + 80.0 * period_ns;
        end
      endcase

      // state after the reset
      wait_host_idle();
      wait_drained(90);
      if (kind != 1) begin
        int q;
        q = $urandom_range(1, REGIONS);
        ring_expect(HUB, REGION_ENABLE_ADDR, 32'h7fff, "REGION_ENABLE after core reset");
        ring_expect(HUB, CHANNEL_ENABLE_ADDR, 32'hff, "CHANNEL_ENABLE after core reset");
        ring_expect(HUB, FAIL_ADDR, 32'(trig_fail), "FAIL after core reset");
        ring_expect(HUB, q, totals.total[q], "TOTAL after core reset");
        k = $urandom_range(CHANNELS - 1);
        ring_expect(k, OFFSET_ADDR, OFFSET_RESET, "OFFSET after core reset");
        ring_expect(k, GAIN_ADDR, GAIN_RESET, "GAIN after core reset");
        ring_expect(0, COUNT_ADDR + (count_region << 6), counts[0].read(count_region, 0), "COUNT after the sweep");
      end else begin
        k = $urandom_range(CHANNELS - 1);
        ring_expect(k, GAIN_ADDR, gain_cfg[k], "GAIN after ring reset");
        ring_expect(HUB, REGION_ENABLE_ADDR, 32'(region_enable), "REGION_ENABLE after ring reset");
      end
      ring_expect(staged_channel, STAGED_ADDR, 32'(staged_bits[staged_channel]), "STAGED after reset");
      if (staged_bits[staged_channel] != 4'hf) ring_write(staged_channel, MASK_COMMIT_ADDR, mask_image[staged_channel].commit_address(probe_column, 1), 1);
      check_part(staged_channel, probe_column, 1, probe_part, "MASK_READ after reset");

      // traffic again, then totals and counts
      for (k = 0; k < CHANNELS; k++) play_known(k, 25, 1, 33.0, 62.0, 2);
      wait_drained();
      check_totals();
      check_counts(3);
    end
    if (fast_checked == 0) fail("no access fell well inside a long core reset");
  endtask

  // a reset swept over every ring cycle of a mask commit
  task automatic run_sweep(input string kind_name);
    int kind;
    int k;
    int column;
    int w;
    int span;
    int p;
    bit [127:0] old_word;
    bit [127:0] new_word;
    bit [31:0] rdata;
    bit [31:0] part;
    bit error;
    bit dropped;
    bit done;
    int commit_addr;
    int window;
    realtime claim_time;
    realtime answer_time;

    kind = (kind_name == "core") ? 0 : (kind_name == "ring") ? 1 : 2;
    power_up();
    k = $urandom_range(CHANNELS - 1);
    column = $urandom_range(COLUMNS - 1);
    w = $urandom_range(3);
    commit_addr = mask_image[k].commit_address(column, w);
    old_word = {$urandom, $urandom, $urandom, $urandom};
    load_word(k, column, w, old_word);
    wait_clk(60);

    // length of an undisturbed commit
    new_word = other_word(old_word);
    for (p = 0; p < 4; p++) ring_write(k, MASK_DATA_ADDR + p, new_word[32 * p +: 32]);
    ring_write(k, MASK_COMMIT_ADDR, commit_addr);
    @(negedge ring_clk);
    span = int'(rsp_edge - rsp_accept_edge);
    old_word = new_word;
    mask_image[k].set_word(column, w, old_word);
    $display("commit to channel %0d takes %0d ring_clk cycles", k, span);

    for (int d = 0; d <= span + 1; d++) begin
      new_word = other_word(old_word);
      for (p = 0; p < 4; p++) ring_write(k, MASK_DATA_ADDR + p, new_word[32 * p +: 32]);
      done = 0;
      fork
        begin
          ring_access(1, k, MASK_COMMIT_ADDR, commit_addr, rdata, error, dropped);
          claim_time = access_claim_time;
          answer_time = access_answer_time;
          done = 1;
        end
      join_none
      @(posedge ring_clk);
      while (!rsp_pending) @(posedge ring_clk);
      repeat (d) @(posedge ring_clk);
      if (debug) $display("reset at offset %0d, ring_clk %0d", d, ring_cycle);
      case (kind)
        0: core_reset_pulse();
        1: ring_reset_pulse();
        default: both_reset_pulse();
      endcase

      // the first access after the reset
      if (kind != 0) begin
        wait (done);
        ring_read_again(k, STAGED_ADDR, rdata);
        if (rdata !== 0) fail($sformatf("STAGED %0h in the first access after a ring reset", rdata));
        ring_expect(k, MASK_DATA_ADDR + $urandom_range(3), 0, "MASK_DATA after a ring reset");
      end else begin
        wait (done);
        if (dropped) fail("commit dropped by a core reset");
      end
      wait_clk(90);

      window = reset_window(claim_time, dropped ? 1.0e12 : answer_time);
      if (debug) $display("  response at ring_clk %0d, error %0d, dropped %0d, accepted at %0d, core reset seen at clk %0d, window %0d",
                          rsp_edge, error, dropped, rsp_accept_edge, core_low_edge, window);
      if (!dropped && window == 1 && !error) fail($sformatf("commit at offset %0d claimed in the core reset or sweep answered done", d));
      if (!dropped && window == 0 && error)
        fail($sformatf("commit at offset %0d refused, claimed %0.3f ns and answered %0.3f ns against a core reset at %0.3f ns",
                       d, claim_time, answer_time, reset_start_time));

      // the word is the old one or the new one, consistent with the response
      p = $urandom_range(3);
      ring_read(k, MASK_READ_ADDR + (commit_addr << 2) + p, part);
      if (part === new_word[32 * p +: 32]) begin
        if (window == 1)
          fail($sformatf("commit at offset %0d claimed at %0.3f ns in the core reset or sweep (%0.3f to %0.3f ns) took effect",
                         d, claim_time, reset_start_time, sweep_end_time));
        old_word = new_word;
      end else if (part === old_word[32 * p +: 32]) begin
        if (!dropped && !error) fail($sformatf("commit at offset %0d answered but not made", d));
      end else begin
        fail($sformatf("mask word part %0d = %08h after a reset at offset %0d, neither old nor new", p, part, d));
      end
      mask_image[k].set_word(column, w, old_word);
      if (kind != 0) begin
        ring_write(k, MASK_COMMIT_ADDR, commit_addr, 1);
        if (d % 3 == 0) begin
          for (p = 0; p < 4; p++) ring_write(k, MASK_DATA_ADDR + p, new_word[32 * p +: 32]);
          ring_write(k, MASK_COMMIT_ADDR, commit_addr);
          old_word = new_word;
          mask_image[k].set_word(column, w, old_word);
          check_part(k, column, w, $urandom_range(3), "MASK_READ after a repeated commit");
        end
      end
    end
    check_part(k, column, w, $urandom_range(3), "MASK_READ at the end");
  endtask

  // system latency from the pins with the channel never stalled
  task automatic run_latency();
    int chosen[2];
    play_record r;

    power_up();
    chosen[0] = $urandom_range(CHANNELS - 1);
    chosen[1] = (chosen[0] + $urandom_range(1, CHANNELS - 1)) % CHANNELS;
    foreach (chosen[i]) set_offset_gain(chosen[i], $urandom_range(0, 40), $urandom_range(128, 140));
    foreach (chosen[i]) begin
      for (int c = 0; c < 2 * LANES; c++)
        for (int w = 0; w < 4; w++)
          load_word(chosen[i], c, w, ($urandom_range(2) == 0) ? dense_word()
                                     : random_word($urandom_range(1, 15), $urandom_range(1, 15), $urandom_range(1, 15),
                                                   $urandom_range(90, 140), $urandom_range(-10, 40), w));
    end
    wait_clk(60);

    for (int round = 0; round < 40; round++) begin
      foreach (chosen[i]) begin
        if (round % 4 == 3) begin
          r = new_record(chosen[i], BURST, $urandom_range(1, 2), 64.0, 60.0, 8.0);
          register(r);
          r.strict = 1;
          play(r, 10, 14, 45);
        end else begin
          r = known_record(chosen[i], 2, 0.0, 127.0);
          r.strict = 1;
          play(r, 10, 14, 45);
        end
        if (!record_known(r)) fail("latency record reaches unloaded words");
      end
      if (round % 8 == 0) ring_write(HUB, FAIL_ADDR, 1);
      wait_drained(0);
    end
    wait_drained();
    $display("FIGURE fail_latency_cycles %0d", worst_hit_latency + 1);
    if (worst_hit_latency + 1 > HIT_MAX + 1) fail($sformatf("trig_fail %0d cycles after the pins", worst_hit_latency + 1));
    check_totals();
  endtask

  // access times while every channel replays at full rate
  task automatic run_access();
    int busy[4];
    int exact_ch[4];
    int k;
    bit [31:0] rdata;
    bit [31:0] seen_count[CHANNELS];
    bit error;
    bit dropped;

    power_up();
    for (int i = 0; i < 4; i++) exact_ch[i] = i;
    for (int i = 0; i < 4; i++) busy[i] = 4 + i;
    foreach (busy[i]) set_offset_gain(busy[i], $urandom_range(0, 40), $urandom_range(128, 140));
    foreach (busy[i])
      for (int c = 0; c < LANES; c++)
        for (int w = 0; w < 4; w++) load_word(busy[i], c, w, dense_word());
    wait_clk(60);

    // long in-word records on four channels, steep short ones on the others
    for (int n = 0; n < 14; n++) begin
      foreach (exact_ch[i]) begin
        play_record r;
        r = in_word_record(exact_ch[i], 3 * GROUPS + $urandom_range(8, 20), $urandom_range(0, 3));
        play(r, 0, 0, 45);
      end
    end
    foreach (busy[i]) begin
      for (int n = 0; n < 1800; n++) begin
        play_record r;
        r = known_record(busy[i], 1, 0.0, 127.0);
        play(r, 0, 0);
      end
    end
    for (int i = 0; i < CHANNELS; i++) seen_count[i] = 0;
    wait_clk(20);

    while (source_q[busy[0]].size() > 200) begin
      k = busy[$urandom_range(3)];
      case ($urandom_range(8))
        0: ring_expect(k, OFFSET_ADDR, offset_cfg[k], "OFFSET in replay");
        1: ring_write(k, GAIN_ADDR, gain_cfg[k]);
        2: check_part(k, $urandom_range(LANES - 1), $urandom_range(3), $urandom_range(3), "MASK_READ in replay");
        3: begin
          ring_read(k, COUNT_ADDR + (1 << 6), rdata);
          if (rdata < seen_count[k]) fail($sformatf("COUNT went down from %0d to %0d", seen_count[k], rdata));
          seen_count[k] = rdata;
        end
        4: ring_expect($urandom_range(CHANNELS - 1), STAGED_ADDR, 0, "STAGED in replay");
        5: ring_read(HUB, $urandom_range(1, REGIONS), rdata);
        6: ring_expect(HUB, REGION_ENABLE_ADDR, 32'h7fff, "REGION_ENABLE in replay");
        7: ring_read($urandom_range(HUB + 1, 15), $urandom_range('h3fff), rdata, 1);
        default: ring_expect(exact_ch[$urandom_range(3)], MASK_DATA_ADDR + $urandom_range(3), 0, "MASK_DATA in replay");
      endcase
    end
    wait_drained();
    foreach (busy[i]) begin
      k = busy[i];
      if (counts[k].read(1, 0) < seen_count[k]) fail("COUNT read in replay above the final count");
      ring_expect(k, COUNT_ADDR + (1 << 6), counts[k].read(1, 0), "COUNT after replay");
    end
    $display("FIGURE access_ring_cycles %0d", worst_access);
  endtask

  // records of three to six steep pairs with idle cycles between their pairs, over words whose region
  // changes with every row, so a midpoint formed from stale samples changes the counts and the totals
  task automatic run_gaps();
    int k;
    int columns;
    bit [127:0] data;
    bit [31:0] value;
    int q;
    int g;

    power_up();
    k = 0;
    columns = 6 * LANES;
    set_offset_gain(k, 0, 128);
    for (int c = 0; c < columns; c++) begin
      for (int row = 0; row < WORD_ROWS; row++) data[4 * row +: 4] = 4'((row + 5 * c) % REGIONS + 1);
      load_word(k, c, 1, data);
    end
    region_enable = 15'($urandom) | 15'h1;
    ring_write(HUB, REGION_ENABLE_ADDR, 32'(region_enable));

    // known baseline
    for (q = 1; q <= REGIONS; q++) begin
      value = $urandom_range(0, 1000000);
      ring_write(HUB, q, value);
      totals.write(q, value);
      total_known[q] = 1;
    end
    for (g = 0; g < columns / LANES; g++) begin
      ring_write(k, GROUP_CLEAR_ADDR + g, 0);
      counts[k].clear_group(g);
      count_known[k][g] = 1;
    end
    wait_clk(40);

    for (int n = 0; n < 80; n++) begin
      play_record r;
      shape_t shape;
      for (int attempt = 0; attempt < 40; attempt++) begin
        shape = shape_t'($urandom_range(int'(SINE), int'(RAMP)));
        r = new_record(k, shape, $urandom_range(3, 6), 47.5, real'($urandom_range(7, 12)) / (1.0 + attempt / 10.0),
                       real'($urandom_range(4, 12)));
        if (record_known(r)) break;
      end
      if (!record_known(r)) fail("gap record reaches unloaded words");
      register(r);
      play(r, 0, 3, $urandom_range(0, 4));
    end
    wait_drained();
    check_totals();
    for (int n = 0; n < 24; n++) begin
      q = $urandom_range(1, REGIONS);
      g = $urandom_range(columns / LANES - 1);
      ring_expect(k, COUNT_ADDR + (q << 6) + g, counts[k].read(q, g), $sformatf("COUNT of region %0d group %0d", q, g));
    end
  endtask

  // workload: full-rate replay on all channels
  task automatic run_workload();
    int columns;
    real figure;
    real worst_figure;
    play_record long_record[CHANNELS];
    int measured;
    bit [31:0] value;

    power_up();
    columns = 8;
    for (int k = 0; k < CHANNELS; k++) set_offset_gain(k, $urandom_range(0, 120), $urandom_range(110, 150));
    for (int k = 0; k < CHANNELS; k++) begin
      load_band(k, columns, 1, 1);
      load_band(k, LANES, 2, 2);
    end
    wait_clk(60);

    // in-word windows, all channels at once
    for (int k = 0; k < CHANNELS; k++) begin
      long_record[k] = in_word_record(k, 6 * GROUPS + $urandom_range(8, 20), 1);
      play(long_record[k], 0, 0);
    end
    wait_drained();
    worst_figure = 0.0;
    for (int k = 0; k < CHANNELS; k++) begin
      measured = 0;
      figure = 0.0;
      for (int w = 0; w + 1 < long_record[k].pairs() / GROUPS; w++) begin
        if (!long_record[k].all_single(w) || !long_record[k].all_single(w + 1)) continue;
        figure += real'(long_record[k].accepted_at[GROUPS * (w + 1)] - long_record[k].accepted_at[GROUPS * w]);
        measured++;
      end
      if (measured < 4) fail($sformatf("channel %0d: only %0d in-word windows measured", k, measured));
      else begin
        figure = figure / measured;
        if (figure > worst_figure) worst_figure = figure;
      end
    end
    $display("FIGURE window_cycles %0.2f", worst_figure);
    if (worst_figure > 64.0) fail($sformatf("window takes %0.2f cycles, over 64", worst_figure));

    // known baseline for the checked traffic
    for (int q = 1; q <= REGIONS; q++) begin
      value = $urandom_range(0, 1000000);
      ring_write(HUB, q, value);
      totals.write(q, value);
      total_known[q] = 1;
    end
    for (int k = 0; k < CHANNELS; k++) begin
      for (int g = 0; g < columns / LANES; g++) begin
        ring_write(k, GROUP_CLEAR_ADDR + g, 0);
        counts[k].clear_group(g);
        count_known[k][g] = 1;
      end
    end

    // realistic mix over the known words
    for (int k = 0; k < CHANNELS; k++) begin
      for (int i = 0; i < 90; i++) begin
        play_record r;
        r = known_record(k, columns / LANES, 33.0, 94.0);
        play(r, 0, ($urandom_range(3) == 0) ? 3 : 0);
      end
    end
    wait_drained();
    check_totals();
    check_counts(8);
  endtask

  initial begin
    errors = 0;
    shown = 0;
    cycle = 0;
    ring_cycle = 0;
    running = 0;
    host_busy = 0;
    rsp_pending = 0;
    ring_eager = 0;
    rsp_dropped = 0;
    rsp_disturbed = 0;
    ready_rise_due = -1;
    reset_start_time = -1.0e12;
    sweep_end_time = -1.0e12;
    previous_sweep_end_time = -1.0e12;
    accesses = 0;
    worst_access = 0;
    core_low_edge = -1000;
    core_high_edge = -1000;
    core_seen = 1;
    ring_low_edge = -1000;
    ring_high_edge = -1000;
    ring_seen = 1;
    hit_ignore_until = 8;
    fail_ignore_until = 8;
    fail_clears = 0;
    fail_falls = 0;
    clear_falls = 0;
    noise_on = 0;
    noise_running = 0;
    watch_on = 0;
    watch_channel = 0;
    hit_before = 0;
    fail_before = 0;
    groups_released = 0;
    hits_seen = 0;
    hits_matched_exact = 0;
    worst_hit_latency = 0;
    core_quiet_time = 0;
    core_rst_n = 0;
    ring_rst_n = 0;
    replay_valid = 0;
    replay_first = 0;
    replay_last = 0;
    replay_data = 0;
    ring_req_valid = 0;
    ring_req_write = 0;
    ring_req_target = 0;
    ring_req_addr = 0;
    ring_req_wdata = 0;
    scan_en = 0;
    scan_in = 0;
    totals = new();
    for (int k = 0; k < CHANNELS; k++) begin
      mask_image[k] = new();
      counts[k] = new();
      taking[k] = 0;
      gap_left[k] = 0;
      last_accept[k] = -1000;
      pair_seq[k] = 0;
      drain_until[k] = -1000;
      drain_busy[k] = 0;
    end

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    debug = $test$plusargs("debug");
    if (!$value$plusargs("kind=%s", kind)) kind = "core";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($urandom(seed));
    ring_period_ns = 10.0 * period_ns * (1.0 + real'($urandom_range(1, 9)) / 10000.0);
    ring_phase_ns = period_ns * (real'($urandom_range(50, 9950)) / 1000.0 + 0.0371);
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.4f ns, ring phase %0.4f ns",
             test, seed, period_ns, ring_period_ns, ring_phase_ns);
    running = 1;

    case (test)
      "workload": run_workload();
      "ring": run_ring();
      "hub": run_hub();
      "reset": run_reset();
      "sweep": run_sweep(kind);
      "latency": run_latency();
      "access": run_access();
      "gaps": run_gaps();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

  initial begin
    wait (running);
    #(3000000.0 * period_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

  task automatic finish_run();
    $display("%0d groups released, %0d trig_hit, %0d on exact cycles, %0d ring accesses, longest %0d ring_clk cycles",
             groups_released, hits_seen, hits_matched_exact, accesses, worst_access);
    if (errors) $display("BENCH FAIL (%0d errors)", errors);
    else $display("BENCH PASS");
    $finish;
  endtask

endmodule
