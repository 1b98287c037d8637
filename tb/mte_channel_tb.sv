module mte_channel_tb;
  import mte_model_pkg::*;

  localparam int LATENCY_MAX = 16;
  localparam int RING_BOUND = 40;
  localparam int SWEEP_CYCLES = 64;

  // register map
  localparam int ADDR_OFFSET = 14'h0000;
  localparam int ADDR_GAIN = 14'h0001;
  localparam int ADDR_STAGED = 14'h0002;
  localparam int ADDR_MASK_DATA = 14'h0004;
  localparam int ADDR_MASK_COMMIT = 14'h0008;
  localparam int ADDR_MASK_READ = 14'h1000;
  localparam int ADDR_COUNT = 14'h2000;
  localparam int ADDR_GROUP_CLEAR = 14'h2400;

  localparam bit [1:0] KIND_READ = 2'd0;
  localparam bit [1:0] KIND_WRITE = 2'd1;
  localparam bit [1:0] KIND_DONE = 2'd2;
  localparam bit [1:0] KIND_ERROR = 2'd3;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic replay_valid = 1'b0;
  logic replay_first = 1'b0;
  logic replay_last = 1'b0;
  logic [19:0] replay_data = '0;
  logic replay_ready;
  logic hit_valid;
  logic [59:0] hit_mask;
  logic ring_in_valid = 1'b0;
  logic [1:0] ring_in_kind = '0;
  logic [3:0] ring_in_hop = '0;
  logic [13:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [1:0] ring_out_kind;
  logic [3:0] ring_out_hop;
  logic [13:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [1:0] scan_in = '0;
  logic [1:0] scan_out;

  mte_channel dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .replay_valid  (replay_valid),
    .replay_first  (replay_first),
    .replay_last   (replay_last),
    .replay_data   (replay_data),
    .replay_ready  (replay_ready),
    .hit_valid     (hit_valid),
    .hit_mask      (hit_mask),
    .ring_in_valid (ring_in_valid),
    .ring_in_kind  (ring_in_kind),
    .ring_in_hop   (ring_in_hop),
    .ring_in_addr  (ring_in_addr),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind (ring_out_kind),
    .ring_out_hop  (ring_out_hop),
    .ring_out_addr (ring_out_addr),
    .ring_out_data (ring_out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // bench state of one record
  class replay_record;
    mte_record rec;
    int accept[];
    int last_offered;
    int id;
    bit switching;
    int switch_req;
    int switch_rsp;
    int new_offset;
    int new_gain;
    int candidates[$];
    mte_record variant[int];

    function new(mte_record rec, int id);
      this.rec = rec;
      this.id = id;
      accept = new[rec.pairs()];
      foreach (accept[k]) accept[k] = -1;
      last_offered = -1;
      switching = 1'b0;
    endfunction

    // scaler values switch at pair k: pairs before it accepted by the response, pairs from it on after the request
    function bit switch_allowed(int k);
      for (int j = 0; j < accept.size(); j++) begin
        if (j < k && accept[j] >= 0 && switch_rsp >= 0 && accept[j] > switch_rsp) return 1'b0;
        if (j >= k && accept[j] >= 0 && accept[j] <= switch_req) return 1'b0;
      end
      return 1'b1;
    endfunction

    function void prune_switch();
      int kept[$];
      foreach (candidates[i]) if (switch_allowed(candidates[i])) kept.push_back(candidates[i]);
      candidates = kept;
    endfunction

    function group_mask_t switched_hits(mte_mask mask, int k, int g);
      if (!variant.exists(k)) variant[k] = rec.switched(k, new_offset, new_gain);
      return mask.group_hits(variant[k], g);
    endfunction

    // keep the switch pairs that explain the observed mask
    function bit keep_switches(mte_mask mask, int g, group_mask_t observed);
      int kept[$];
      prune_switch();
      foreach (candidates[i]) if (observed == switched_hits(mask, candidates[i], g)) kept.push_back(candidates[i]);
      if (kept.size() == 0) return 1'b0;
      candidates = kept;
      return 1'b1;
    endfunction

    function string candidate_text();
      if (candidates.size() == 0) return "none";
      return $sformatf("%0d to %0d (%0d)", candidates[0], candidates[$], candidates.size());
    endfunction
  endclass

  // one ring access whose effect on replay traffic is still open
  typedef enum int {ACCESS_NONE, ACCESS_COUNT_READ, ACCESS_COUNT_WRITE, ACCESS_GROUP_CLEAR, ACCESS_COMMIT, ACCESS_SCALER} access_kind_t;

  string test_name;
  int seed;
  int errors = 0;
  real period_ns = 1.0;
  real ring_half_ns = 5.0;
  real ring_phase_ns;
  bit ring_phase_set;

  int cyc = 0;
  int ring_cyc = 0;
  bit core_in_reset = 1'b1;
  int core_reset_end = 0;
  bit core_was_reset = 1'b0;
  bit ring_in_reset_now = 1'b0;
  realtime reset_start_time = 0.0;
  realtime sweep_end_time = 1.0e12;
  realtime previous_sweep_end_time = -1.0e12;

  mte_mask mask_model;
  bit [3:0] mask_written[COLUMNS] = '{default: '0};
  int groups_unjudged = 0;
  int offset_model = OFFSET_RESET;
  int gain_model = GAIN_RESET;
  typedef int unsigned value_set_t[$];
  value_set_t count_set[16][GROUPS];

  // replay source
  replay_record play_queue[$];
  replay_record out_queue[$];
  int out_group = 0;
  replay_record driving;
  int driving_pair = -1;
  int accept_count = 0;
  int gap_max = 0;
  int gap_percent = 0;
  bit source_abort = 1'b0;
  int record_ids = 0;
  int groups_checked = 0;
  int latency_max = 0;
  int latency_hist[17];

  // updates of one column group one or two cycles apart
  int hit_edge_last[2] = '{-10, -10};
  int hit_group_last[2] = '{-1, -1};
  int forward_near = 0;
  int forward_far = 0;
  bit prev_offer_pending = 1'b0;
  logic [21:0] prev_offer;

  // open access
  access_kind_t open_kind = ACCESS_NONE;
  int open_req = 0;
  int open_rsp = -1;
  int open_region;
  int open_group;
  int unsigned open_value;
  int open_column;
  int open_word;
  bit [127:0] open_word_new;
  bit open_switched;
  bit opening = 1'b0;
  replay_record switch_entry;
  int scaler_switches = 0;
  value_set_t open_applied[15];
  value_set_t open_read_seen;

  // ring responses seen at ring_out
  typedef struct {
    bit [1:0] kind;
    bit [3:0] hop;
    bit [13:0] addr;
    bit [31:0] data;
    int ring_cycle;
    int core_cycle;
    realtime time_seen;
  } flit_t;
  flit_t ring_seen[$];
  int ring_resets = 0;
  int ring_latency_max = 0;

  int unsigned rng = 32'h1234_5678;

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("ERROR t=%0t cyc=%0d %s", $time, cyc, message);
  endfunction

  // count sets
  function automatic void set_one(int r, int g, int unsigned value);
    count_set[r][g].delete();
    count_set[r][g].push_back(value);
  endfunction

  // sets go by value, because the simulator does not write a ref argument back to an element of an array of queues,
  // and as class methods they stay out of the monitor's per-cycle code
  class value_sets;
    static function value_set_t set_union(value_set_t into, value_set_t from);
      value_set_t result;
      result = into;
      foreach (from[i]) begin
        int found[$];
        found = result.find_index(x) with (x == from[i]);
        if (found.size() == 0) result.push_back(from[i]);
      end
      return result;
    endfunction

    static function value_set_t set_add(value_set_t values, int increment);
      value_set_t result;
      foreach (values[i]) begin
        int unsigned sum;
        int found[$];
        sum = add_count(values[i], increment);
        found = result.find_index(x) with (x == sum);
        if (found.size() == 0) result.push_back(sum);
      end
      return result;
    endfunction

    static function bit set_has(value_set_t values, int unsigned value);
      int found[$];
      found = values.find_index(x) with (x == value);
      return found.size() != 0;
    endfunction

    static function string set_text(value_set_t values);
      string text;
      text = "{";
      foreach (values[i]) text = {text, $sformatf(" %0d", values[i])};
      return {text, " }"};
    endfunction
  endclass

  function automatic void counts_zero();
    for (int r = 0; r < 16; r++)
      for (int g = 0; g < GROUPS; g++) set_one(r, g, 0);
  endfunction

  function automatic bit open_touches(int r, int g);
    case (open_kind)
      ACCESS_COUNT_READ, ACCESS_COUNT_WRITE: return r == open_region && g == open_group;
      ACCESS_GROUP_CLEAR: return g == open_group;
      default: return 1'b0;
    endcase
  endfunction

  // the access took effect before the current group
  function automatic void open_finish();
    if (open_kind == ACCESS_SCALER) begin
      switch_entry.switch_req = open_req;
      switch_entry.switch_rsp = open_rsp;
    end else if (open_kind == ACCESS_COMMIT) begin
      mask_set(open_column, open_word, open_word_new);
    end else if (open_kind == ACCESS_COUNT_READ) begin
      open_read_seen = value_sets::set_union(open_read_seen, count_set[open_region][open_group]);
      if (!value_sets::set_has(open_read_seen, open_value))
        fail($sformatf("count read r%0d g%0d gave %0d, possible %s", open_region, open_group, open_value, value_sets::set_text(open_read_seen)));
      count_set[open_region][open_group] = value_sets::set_union(count_set[open_region][open_group], open_applied[open_region - 1]);
    end else if (open_kind != ACCESS_NONE) begin
      for (int r = 1; r <= REGIONS; r++) begin
        if (open_touches(r, open_group)) begin
          count_set[r][open_group].delete();
          count_set[r][open_group].push_back(open_value);
          count_set[r][open_group] = value_sets::set_union(count_set[r][open_group], open_applied[r - 1]);
        end
      end
    end
    open_kind = ACCESS_NONE;
  endfunction

  function automatic void check_switch(replay_record entry, int g, group_mask_t observed, group_mask_t expect_old);
    if (open_kind == ACCESS_SCALER) begin
      entry.switch_req = open_req;
      entry.switch_rsp = open_rsp;
    end
    if (!entry.keep_switches(mask_model, g, observed))
      fail($sformatf("record %0d group %0d mask %h fits no single scaler switch (old values give %h, switch pairs %s)", entry.id, g,
                     observed, expect_old, entry.candidate_text()));
  endfunction

  // hit of one group: check masks, latency, counts
  function automatic void take_group(logic [59:0] observed, int hit_edge);
    replay_record entry;
    int g;
    int depend;
    int completed;
    int latency;
    bit early;
    bit late;
    bit judged;
    group_mask_t expect_old;
    group_mask_t expect_new;

    if (out_queue.size() == 0) begin
      fail($sformatf("hit_valid with no group outstanding, mask %h", observed));
      return;
    end
    entry = out_queue[0];
    g = out_group;
    depend = entry.rec.completing_pair(g);
    completed = entry.accept[depend];
    latency = (completed < 0) ? 0 : hit_edge - completed;
    if (latency > latency_max) latency_max = latency;
    if (latency >= 0 && latency <= 16) latency_hist[latency]++;
    if (latency > LATENCY_MAX || latency < 0)
      fail($sformatf("record %0d group %0d latency %0d", entry.id, g, latency));

    early = 1'b1;
    late = 1'b0;
    if (open_kind != ACCESS_NONE) begin
      early = (completed >= 0 && completed < open_req) || hit_edge < open_req;
      late = open_rsp >= 0 && ((completed >= 0 && completed > open_rsp) || (completed < 0 && hit_edge > open_rsp));
      if (late) open_finish();
    end

    expect_old = mask_model.group_hits(entry.rec, g);
    expect_new = expect_old;
    judged = group_written(entry, g);
    if (open_kind == ACCESS_COMMIT) begin
      bit [127:0] keep;
      keep = mask_model.word(open_column, open_word);
      mask_model.set_word(open_column, open_word, open_word_new);
      expect_new = mask_model.group_hits(entry.rec, g);
      mask_model.set_word(open_column, open_word, keep);
    end
    if (!judged) begin
      groups_unjudged++;
    end else if (entry.switching) begin
      check_switch(entry, g, observed, expect_old);
    end else if (open_kind == ACCESS_COMMIT && !early) begin
      if (observed == expect_new && expect_new != expect_old) open_switched = 1'b1;
      else if (observed == expect_old && expect_new != expect_old && open_switched)
        fail($sformatf("record %0d group %0d went back to the mask before the commit", entry.id, g));
      else if (observed != expect_old && observed != expect_new)
        fail($sformatf("record %0d group %0d mask %h, expected %h or %h", entry.id, g, observed, expect_old, expect_new));
    end else if (observed != expect_old) begin
      fail($sformatf("record %0d group %0d (cg %0d) mask %h, expected %h", entry.id, g, entry.rec.column_group(g), observed, expect_old));
      for (int l = 0; l < LANES; l++) begin
        int i;
        i = 4 * g + l;
        if (errors <= 30) $display("  lane %0d point %0d span %0d..%0d got %h expected %h", l, entry.rec.point[i], entry.rec.lo[i], entry.rec.hi[i], observed[15 * l +: 15], expect_old[15 * l +: 15]);
      end
    end

    // counts, through the open access if any
    for (int r = 1; r <= REGIONS; r++) begin
      int cg;
      int increment;
      cg = entry.rec.column_group(g);
      increment = lanes_with(observed, r);
      if (open_kind != ACCESS_NONE && open_kind != ACCESS_COMMIT && open_touches(r, cg) && !early) begin
        value_set_t switched;
        if (open_kind == ACCESS_COUNT_READ) begin
          open_read_seen = value_sets::set_union(open_read_seen, count_set[r][cg]);
          switched = count_set[r][cg];
        end else begin
          switched.push_back(open_value);
        end
        open_applied[r - 1] = value_sets::set_add(value_sets::set_union(open_applied[r - 1], switched), increment);
      end
      if (count_set[r][cg].size() == 1) count_set[r][cg][0] = add_count(count_set[r][cg][0], increment);
      else count_set[r][cg] = value_sets::set_add(count_set[r][cg], increment);
    end

    // close updates
    begin
      int cg;
      bit near;
      bit far;
      cg = entry.rec.column_group(g);
      near = hit_edge_last[0] == hit_edge - 1 && hit_group_last[0] == cg;
      far = (hit_edge_last[0] == hit_edge - 2 && hit_group_last[0] == cg)
          || (hit_edge_last[0] == hit_edge - 1 && hit_edge_last[1] == hit_edge - 2 && hit_group_last[1] == cg);
      if (near) forward_near++;
      else if (far) forward_far++;
      hit_edge_last[1] = hit_edge_last[0];
      hit_group_last[1] = hit_group_last[0];
      hit_edge_last[0] = hit_edge;
      hit_group_last[0] = cg;
    end

    groups_checked++;
    out_group++;
    if (out_group == entry.rec.pairs()) begin
      void'(out_queue.pop_front());
      out_group = 0;
    end
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns * 1.0ns / 2.0) clk = ~clk;
  end

  // the phase is drawn from the seed at time zero, so wait for it
  initial begin
    wait (ring_phase_set);
    #(ring_phase_ns * 1.0ns);
    forever #(ring_half_ns * 1.0ns) ring_clk = ~ring_clk;
  end

  always @(negedge core_rst_n) begin
    previous_sweep_end_time = sweep_end_time;
    reset_start_time = $realtime;
    sweep_end_time = 1.0e12;
  end

  // core-side monitor
  always @(posedge clk) begin
    cyc <= cyc + 1;
  end

  always @(posedge clk) begin
    int edge_now;
    edge_now = cyc + 1;

    if (!core_rst_n) begin
      if (core_in_reset && edge_now > 2 && replay_ready)
        fail("replay_ready high during core reset");
      if (core_in_reset && edge_now > 2 && hit_valid)
        fail("hit_valid high during core reset");
      if (hit_valid && !core_in_reset) take_group(hit_mask, edge_now - 1);
      core_in_reset <= 1'b1;
      out_queue.delete();
      play_queue.delete();
      out_group = 0;
      source_abort = 1'b1;
      prev_offer_pending = 1'b0;
      counts_zero();
      offset_model = OFFSET_RESET;
      gain_model = GAIN_RESET;
    end else begin
      if (core_in_reset) begin
        core_in_reset <= 1'b0;
        core_reset_end = edge_now;
        core_was_reset = 1'b1;
        sweep_end_time = $realtime + SWEEP_CYCLES * period_ns;
      end
      if (!core_in_reset && core_was_reset && edge_now - core_reset_end < SWEEP_CYCLES) begin
        if (replay_ready) fail($sformatf("replay_ready high %0d cycles after the core reset", edge_now - core_reset_end));
        if (hit_valid) fail("hit_valid high in the count sweep");
      end
      if (core_in_reset && hit_valid) fail("hit_valid high in the first cycle after reset");

      // source rule
      if (prev_offer_pending && !(replay_valid && {replay_first, replay_last, replay_data} == prev_offer))
        fail("source changed an offered transfer before it was accepted");

      // hits
      if (hit_valid && !core_in_reset) take_group(hit_mask, edge_now - 1);

      // acceptance
      if (replay_valid && replay_ready) begin
        if (driving == null || driving_pair < 0) fail("transfer accepted with no pair offered by the bench");
        else begin
          driving.accept[driving_pair] = edge_now;
          accept_count++;
          if (replay_last && driving.last_offered >= 0) if (edge_now - driving.last_offered < 3)
            fail($sformatf("last pair accepted %0d cycles after it was offered", edge_now - driving.last_offered));
        end
      end
      if (replay_valid && replay_last && driving != null) begin
        if (driving.last_offered < 0) driving.last_offered = edge_now;
      end
      prev_offer_pending = replay_valid && !replay_ready;
      prev_offer = {replay_first, replay_last, replay_data};

      // missing groups
      if (out_queue.size() != 0) begin
        int completed;
        completed = out_queue[0].accept[out_queue[0].rec.completing_pair(out_group)];
        if (completed >= 0 && edge_now - completed > LATENCY_MAX) begin
          fail($sformatf("record %0d group %0d not out %0d cycles after its last pair", out_queue[0].id, out_group, edge_now - completed));
          void'(out_queue.pop_front());
          out_group = 0;
        end
      end

      // open access settles once its response is well past
      if (open_kind != ACCESS_NONE && open_rsp >= 0 && edge_now > open_rsp + LATENCY_MAX + 8) open_finish();
    end
  end

  // replay driver; inputs change a quarter period after the edge
  initial begin
    forever begin
      replay_record entry;
      @(posedge clk);
      #(period_ns * 0.25ns);
      if (play_queue.size() == 0 || !core_rst_n) continue;
      entry = play_queue.pop_front();
      source_abort = 1'b0;
      entry.rec.offset = offset_model;
      entry.rec.gain = gain_model;
      entry.rec.build();
      driving = entry;
      out_queue.push_back(entry);
      for (int k = 0; k < entry.rec.pairs() && !source_abort; k++) begin
        int accepted;
        if (gap_max > 0 && urange(0, 99) < gap_percent) begin
          int gap;
          gap = urange(1, gap_max);
          replay_valid = 1'b0;
          repeat (gap) @(posedge clk);
          #(period_ns * 0.25ns);
          if (source_abort) break;
        end
        driving_pair = k;
        replay_valid = 1'b1;
        replay_first = (k == 0);
        replay_last = (k == entry.rec.pairs() - 1);
        replay_data = entry.rec.pair_data[k];
        accepted = accept_count;
        do begin
          @(posedge clk);
          #(period_ns * 0.25ns);
        end while (accept_count == accepted && !source_abort);
      end
      replay_valid = 1'b0;
      replay_first = 1'b0;
      replay_last = 1'b0;
      driving_pair = -1;
    end
  end

  // ring monitor
  always @(posedge ring_clk) begin
    ring_cyc <= ring_cyc + 1;
    if (!ring_rst_n) begin
      // judged from the edge after the reset is first sampled
      if (ring_in_reset_now && ring_out_valid) fail("ring_out_valid high during ring reset");
      if (!ring_in_reset_now && ring_cyc > 0) ring_resets++;
      ring_in_reset_now <= 1'b1;
      ring_seen.delete();
    end else begin
      ring_in_reset_now <= 1'b0;
      if (ring_out_valid) begin
        flit_t flit;
        flit.kind = ring_out_kind;
        flit.hop = ring_out_hop;
        flit.addr = ring_out_addr;
        flit.data = ring_out_data;
        flit.ring_cycle = ring_cyc;
        flit.core_cycle = cyc;
        flit.time_seen = $realtime;
        ring_seen.push_back(flit);
      end
    end
  end

  // watchdog
  initial begin
    #(4ms);
    fail($sformatf("watchdog expired: %0d records waiting, %0d out, pair %0d, valid %b ready %b", play_queue.size(), out_queue.size(), driving_pair, replay_valid, replay_ready));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic core_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(posedge ring_clk);
  endtask

  // flit to this station; the response is matched by address
  // ring inputs change a quarter period after the edge
  task automatic ring_send(bit [1:0] kind, bit [3:0] hop, bit [13:0] addr, bit [31:0] data);
    #(ring_half_ns * 0.5ns);
    ring_in_valid = 1'b1;
    ring_in_kind = kind;
    ring_in_hop = hop;
    ring_in_addr = addr;
    ring_in_data = data;
    @(posedge ring_clk);
    ring_claim_time = $realtime;
    #(ring_half_ns * 0.5ns);
    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  // one process makes every access, so the long sequence below exists once
  typedef struct {
    bit write;
    int addr;
    int unsigned data;
    int bound;
    bit opens;
  } ring_request_t;
  ring_request_t ring_requests[$];
  int ring_issued = 0;
  int ring_done = 0;
  bit ring_result_got;
  bit ring_result_error;
  int unsigned ring_result_data;
  realtime ring_result_claim;
  realtime ring_result_answer;
  int ring_result_sent_cycle;
  int ring_result_answer_cycle;
  realtime ring_claim_time;
  int ring_accesses = 0;
  int ring_error_answers = 0;
  int window_errors = 0;

  initial begin
    forever begin
      ring_request_t request;
      flit_t flit;
      int cycles;
      int resets;
      bit got;

      @(posedge ring_clk);
      if (ring_requests.size() == 0) continue;
      request = ring_requests.pop_front();
      if (ring_seen.size() != 0) begin
        fail($sformatf("unexpected flit kind %0d addr %h", ring_seen[0].kind, ring_seen[0].addr));
        ring_seen.delete();
      end
      resets = ring_resets;
      ring_result_sent_cycle = cyc;
      ring_result_answer_cycle = -1;
      if (request.opens) begin
        open_req = cyc;
        open_rsp = -1;
      end
      ring_send(request.write ? KIND_WRITE : KIND_READ, 4'd0, 14'(request.addr), request.data);
      ring_result_claim = ring_claim_time;
      got = 1'b0;
      cycles = 1;
      while (!got && cycles <= request.bound && resets == ring_resets) begin
        if (ring_seen.size() != 0) begin
          flit = ring_seen.pop_front();
          got = 1'b1;
        end else begin
          @(posedge ring_clk);
          #0;
          cycles++;
        end
      end
      ring_result_got = got;
      ring_result_error = 1'b1;
      ring_result_data = 0;
      if (got) begin
        if (flit.kind != KIND_DONE && flit.kind != KIND_ERROR) fail($sformatf("response flit of kind %0d", flit.kind));
        if (flit.addr != 14'(request.addr)) fail($sformatf("response address %h for request %h", flit.addr, request.addr));
        if (flit.hop != 0) fail($sformatf("response hop %0d", flit.hop));
        if (cycles > ring_latency_max) ring_latency_max = cycles;
        ring_result_error = flit.kind == KIND_ERROR;
        ring_result_data = flit.data;
        if ((ring_result_error || request.write) && flit.data != 0)
          fail($sformatf("response data %h for a write or error at %h", flit.data, request.addr));
        ring_result_answer = flit.time_seen;
        ring_result_answer_cycle = flit.core_cycle;
        ring_accesses++;
        if (ring_result_error) ring_error_answers++;

        // the open access takes its outcome before the monitor can settle it
        if (request.opens) begin
          if (ring_result_error) open_kind = ACCESS_NONE;
          else if (open_kind == ACCESS_COUNT_READ) open_value = flit.data;
          open_rsp = flit.core_cycle;
        end
      end else if (request.opens) begin
        open_kind = ACCESS_NONE;
      end
      ring_done++;
    end
  end

  // one access; got is low when a reset dropped it or no response came within bound
  task automatic ring_try(bit write, int addr, int unsigned data, int bound, output bit got, output bit error, output int unsigned rdata,
                          input bit opens = 1'b0);
    ring_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.data = data;
    request.bound = bound;
    request.opens = opens;
    ticket = ring_issued++;
    ring_requests.push_back(request);
    while (ring_done <= ticket) @(posedge ring_clk);
    got = ring_result_got;
    error = ring_result_error;
    rdata = ring_result_data;
  endtask

  task automatic settle_open();
    int n;
    n = 0;
    while (open_kind != ACCESS_NONE) begin
      @(posedge clk);
      if (++n > 2000) begin
        fail("open access never settled");
        open_kind = ACCESS_NONE;
      end
    end
  endtask

  task automatic ring_access(bit write, int addr, int unsigned data, output bit error, output int unsigned rdata);
    bit got;
    bit opens;

    if (!opening) settle_open();
    opens = opening;
    opening = 1'b0;
    ring_try(write, addr, data, RING_BOUND, got, error, rdata, opens);
    if (!got) fail($sformatf("no response to %s of %h in %0d ring cycles", write ? "write" : "read", addr, RING_BOUND));
  endtask

  // addresses served by the core side
  function automatic bit core_side(int addr);
    return addr == ADDR_OFFSET || addr == ADDR_GAIN || addr == ADDR_MASK_COMMIT || addr[13:12] == 2'b01 || addr[13:10] == 4'b1000
        || addr[13:6] == 8'h90;
  endfunction

  // busy window of the last core reset: 1 the error flag is required, 2 either answer is allowed
  function automatic int reset_window(realtime claim, realtime answer);
    realtime settle;
    settle = 6.0 * ring_half_ns;
    if (claim >= reset_start_time && claim < sweep_end_time) return 1;
    if (claim < reset_start_time && answer > reset_start_time) return 2;
    if (claim >= sweep_end_time && claim <= sweep_end_time + settle) return 2;
    if (claim >= previous_sweep_end_time && claim <= previous_sweep_end_time + settle) return 2;
    return 0;
  endfunction

  task automatic expect_access(bit write, int addr, int unsigned data, bit want_error, output int unsigned rdata, output bit error);
    int window;
    ring_access(write, addr, data, error, rdata);
    window = core_side(addr) ? reset_window(ring_result_claim, ring_result_answer) : 0;
    if (window == 2 && !want_error && error) begin
      window_errors++;
      $display("%s of %h claimed %0.1f ns after the sweep answered with the error flag", write ? "write" : "read", addr,
               ring_result_claim - sweep_end_time);
    end else if (error != (want_error || window == 1)) begin
      string answer;
      answer = error ? "with the error flag" : "done";
      fail($sformatf("%s of %h answered %s (claimed at %0.1f ns, core reset at %0.1f ns, sweep end %0.1f ns)", write ? "write" : "read",
                     addr, answer, ring_result_claim, reset_start_time, sweep_end_time));
    end
  endtask

  task automatic write_ok(int addr, int unsigned data);
    int unsigned rdata;
    bit error;
    expect_access(1'b1, addr, data, 1'b0, rdata, error);
  endtask

  task automatic read_check(int addr, int unsigned want);
    int unsigned rdata;
    bit error;
    expect_access(1'b0, addr, 0, 1'b0, rdata, error);
    if (!error && rdata !== want) fail($sformatf("read of %h gave %h, expected %h", addr, rdata, want));
  endtask

  task automatic read_value(int addr, output int unsigned rdata);
    bit error;
    expect_access(1'b0, addr, 0, 1'b0, rdata, error);
  endtask

  task automatic expect_error(bit write, int addr, int unsigned data);
    int unsigned rdata;
    bit error;
    expect_access(write, addr, data, 1'b1, rdata, error);
  endtask

  // configuration, only while the replay port is idle
  task automatic wait_idle();
    int n;
    n = 0;
    while (play_queue.size() != 0 || out_queue.size() != 0 || driving_pair >= 0 || replay_valid) begin
      @(posedge clk);
      if (++n > 200000) begin
        fail("replay never drained");
        return;
      end
    end
    core_cycles(4);
  endtask

  task automatic set_scaler(int offset, int gain);
    wait_idle();
    write_ok(ADDR_OFFSET, offset);
    offset_model = offset & 10'h3ff;
    write_ok(ADDR_GAIN, gain);
    gain_model = gain & 12'hfff;
    read_check(ADDR_OFFSET, offset_model);
    read_check(ADDR_GAIN, gain_model);
  endtask

  // mask words
  task automatic stage_word(bit [127:0] data);
    for (int p = 0; p < 4; p++) write_ok(ADDR_MASK_DATA + p, data[32 * p +: 32]);
  endtask

  task automatic commit_word(int column, int w, bit [127:0] data, bit during_replay);
    stage_word(data);
    read_check(ADDR_STAGED, 4'hf);
    if (during_replay) begin
      settle_open();
      opening = 1'b1;
      open_req = cyc;
      open_rsp = -1;
      open_kind = ACCESS_COMMIT;
      open_column = column;
      open_word = w;
      open_word_new = data;
      open_switched = 1'b0;
      write_ok(ADDR_MASK_COMMIT, mask_model.commit_address(column, w));
    end else begin
      write_ok(ADDR_MASK_COMMIT, mask_model.commit_address(column, w));
      mask_set(column, w, data);
    end
    read_check(ADDR_STAGED, 0);
  endtask

  task automatic load_word(int column, int w, bit [127:0] data);
    stage_word(data);
    write_ok(ADDR_MASK_COMMIT, mask_model.commit_address(column, w));
    mask_set(column, w, data);
  endtask

  // the SRAMs power up random and no reset clears them, so only words the bench has written are judged
  function automatic void mask_set(int column, int w, bit [127:0] data);
    mask_model.set_word(column, w, data);
    mask_written[column][w] = 1'b1;
  endfunction

  function automatic bit group_written(replay_record entry, int g);
    for (int l = 0; l < LANES; l++) begin
      int i;
      int column;
      i = LANES * g + l;
      column = entry.rec.column(i);
      if (entry.switching) begin
        if (mask_written[column] != 4'hf) return 1'b0;
      end else begin
        for (int w = entry.rec.lo[i] / WORD_ROWS; w <= entry.rec.hi[i] / WORD_ROWS; w++)
          if (!mask_written[column][w]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // words a record will read, written first where the bench has not
  task automatic write_record_words(mte_record rec);
    rec.offset = offset_model;
    rec.gain = gain_model;
    rec.build();
    for (int i = 0; i < 2 * rec.samples(); i++)
      for (int w = rec.lo[i] / WORD_ROWS; w <= rec.hi[i] / WORD_ROWS; w++)
        if (!mask_written[rec.column(i)][w]) load_word(rec.column(i), w, random_word());
  endtask

  task automatic check_mask_word(int column, int w);
    if (!mask_written[column][w]) fail($sformatf("bench reads mask word %0d/%0d before writing it", column, w));
    for (int p = 0; p < 4; p++)
      read_check(ADDR_MASK_READ + (mask_model.commit_address(column, w) << 2) + p, mask_model.part(column, w, p));
  endtask

  // bands of random regions, about half of the pixels passing
  function automatic bit [127:0] random_word();
    bit [127:0] data;
    int q;
    q = 0;
    while (q < 32) begin
      int length;
      int id;
      length = urange(1, 10);
      id = (urange(0, 1) == 0) ? 0 : urange(1, 15);
      for (int i = 0; i < length && q < 32; i++) begin
        data[4 * q +: 4] = 4'(id);
        q++;
      end
    end
    return data;
  endfunction

  task automatic load_mask(int word_first, int word_last);
    for (int c = 0; c < COLUMNS; c++)
      for (int w = word_first; w <= word_last; w++) load_word(c, w, random_word());
  endtask

  // counts over the ring
  function automatic int count_address(int r, int g);
    return ADDR_COUNT + (r << 6) + g;
  endfunction

  task automatic check_count(int r, int g);
    int unsigned rdata;
    bit error;
    expect_access(1'b0, count_address(r, g), 0, 1'b0, rdata, error);
    if (error) return;
    if (!value_sets::set_has(count_set[r][g], rdata))
      fail($sformatf("count r%0d g%0d read %0d, expected %s", r, g, rdata, value_sets::set_text(count_set[r][g])));
    else set_one(r, g, rdata);
  endtask

  task automatic check_all_counts();
    wait_idle();
    for (int g = 0; g < GROUPS; g++)
      for (int r = 1; r <= REGIONS; r++) check_count(r, g);
  endtask

  task automatic open_count_access(access_kind_t kind, int r, int g, int unsigned value);
    settle_open();
    opening = 1'b1;
    open_req = cyc;
    open_rsp = -1;
    open_kind = kind;
    open_region = r;
    open_group = g;
    open_value = value;
    open_read_seen.delete();
    for (int i = 0; i < REGIONS; i++) open_applied[i].delete();
  endtask

  task automatic count_write(int r, int g, int unsigned value, bit during_replay);
    if (!during_replay) wait_idle();
    open_count_access(ACCESS_COUNT_WRITE, r, g, value & 16'hffff);
    write_ok(count_address(r, g), value);
  endtask

  task automatic group_clear(int g);
    open_count_access(ACCESS_GROUP_CLEAR, 0, g, 0);
    write_ok(ADDR_GROUP_CLEAR + g, 0);
  endtask

  task automatic count_read(int r, int g);
    int unsigned rdata;
    bit error;
    open_count_access(ACCESS_COUNT_READ, r, g, 0);
    expect_access(1'b0, count_address(r, g), 0, 1'b0, rdata, error);
  endtask

  // traces
  function automatic int row_code(real row);
    int code;
    code = $rtoi(row * 8.0 + 0.5);
    if (code < 0) code = 0;
    if (code > 1023) code = 1023;
    return code;
  endfunction

  function automatic mte_record trace_sine(int pairs, real center, real amplitude, real period, real noise);
    mte_record rec;
    real phase;
    rec = new();
    phase = urange(0, 999) / 1000.0 * 6.2831853;
    for (int k = 0; k < pairs; k++) begin
      int codes[2];
      for (int i = 0; i < 2; i++) begin
        real row;
        row = center + amplitude * $sin(6.2831853 * (2 * k + i) / period + phase);
        row += noise * (urange(0, 2000) - 1000) / 1000.0;
        codes[i] = row_code(row);
      end
      rec.add_pair(codes[0], codes[1]);
    end
    return rec;
  endfunction

  function automatic mte_record trace_noise(int pairs, int code_low, int code_high);
    mte_record rec;
    rec = new();
    for (int k = 0; k < pairs; k++) rec.add_pair(urange(code_low, code_high), urange(code_low, code_high));
    return rec;
  endfunction

  function automatic mte_record trace_rows(int pairs, int rows[$]);
    mte_record rec;
    rec = new();
    for (int k = 0; k < pairs; k++) rec.add_pair(8 * rows[(2 * k) % rows.size()], 8 * rows[(2 * k + 1) % rows.size()]);
    return rec;
  endfunction

  // rows per sample is twice the rows per column
  function automatic mte_record trace_triangle(int pairs, real rows_per_column);
    mte_record rec;
    real row;
    real step;
    int codes[2];
    rec = new();
    row = 2.0;
    step = 2.0 * rows_per_column;
    for (int k = 0; k < pairs; k++) begin
      for (int i = 0; i < 2; i++) begin
        codes[i] = row_code(row);
        row += step;
        if (row > 125.0) begin
          row = 250.0 - row;
          step = -step;
        end else if (row < 2.0) begin
          row = 4.0 - row;
          step = -step;
        end
      end
      rec.add_pair(codes[0], codes[1]);
    end
    return rec;
  endfunction

  function automatic replay_record play(mte_record rec);
    replay_record entry;
    entry = new(rec, record_ids++);
    play_queue.push_back(entry);
    return entry;
  endfunction

  task automatic play_wait(mte_record rec);
    void'(play(rec));
    wait_idle();
  endtask

  // resets at the ports, two cycles of their clock unless asked for longer
  task automatic core_reset_pulse(int cycles = 2);
    @(posedge clk);
    #(period_ns * 0.25ns);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.25ns);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #(ring_half_ns * 0.5ns);
    ring_rst_n = 1'b0;
    repeat (2) @(posedge ring_clk);
    #(ring_half_ns * 0.5ns);
    ring_rst_n = 1'b1;
  endtask

  // until the ring side has seen the sweep end
  task automatic wait_sweep();
    while (core_in_reset || !core_rst_n) @(posedge clk);
    while (cyc + 1 - core_reset_end < SWEEP_CYCLES + 4) @(posedge clk);
    while ($realtime <= sweep_end_time + 6.0 * ring_half_ns) @(posedge clk);
  endtask

  task automatic startup();
    fork
      begin
        repeat (3) @(posedge clk);
        #(period_ns * 0.25ns);
        core_rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge ring_clk);
        #(ring_half_ns * 0.5ns);
        ring_rst_n = 1'b1;
      end
    join
    wait_sweep();
    ring_cycles(2);
  endtask

  task automatic finish();
    wait_idle();
    ring_cycles(4);
    if (ring_seen.size() != 0) fail($sformatf("%0d unexpected flits at the end", ring_seen.size()));
    $display("groups checked %0d, largest latency %0d, slowest ring access %0d ring cycles", groups_checked, latency_max, ring_latency_max);
    $display("pairs accepted %0d, ring answers %0d (%0d with the error flag, %0d of them allowed after a sweep), ring resets %0d, scaler switches %0d",
             accept_count, ring_accesses, ring_error_answers, window_errors, ring_resets, scaler_switches);
    $display("latency histogram %p", latency_hist);
    $display("count updates of one column group one cycle apart %0d, two cycles apart %0d", forward_near, forward_far);
    if (groups_checked == 0 && test_name != "ring_reset") fail("no group was checked");
    if (groups_unjudged != 0) fail($sformatf("%0d groups read mask words that the bench never wrote", groups_unjudged));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // measured acceptance time of window starts
  function automatic int window_time(replay_record entry, int w);
    return entry.accept[GROUPS * w];
  endfunction

  // full-rate record whose spans stay within one word for all its windows
  function automatic mte_record in_word_record(int windows);
    mte_record rec;
    bit ok;
    ok = 1'b0;
    for (int attempt = 0; attempt < 20 && !ok; attempt++) begin
      rec = trace_sine(GROUPS * windows + 8, 47.5, 9.0, 37.0 + attempt, 1.0);
      rec.offset = offset_model;
      rec.gain = gain_model;
      rec.build();
      ok = 1'b1;
      for (int w = 0; w < windows; w++) ok &= rec.all_single(w);
    end
    if (!ok) fail("no in-word record found");
    return rec;
  endfunction

  function automatic mte_record mixed_record(int pairs);
    case (urange(0, 3))
      0: return trace_sine(pairs, 64.0, 55.0, 20.0 + urange(0, 200), 2.0);
      1: return trace_sine(pairs, urange(20, 100), 15.0, 8.0 + urange(0, 60), 4.0);
      2: return trace_noise(pairs, urange(0, 400), urange(500, 1023));
      default: return trace_sine(pairs, 64.0, 30.0, 60.0, 12.0);
    endcase
  endfunction

  task automatic test_workload();
    replay_record entry;
    int window_sum;
    int windows;
    int lengths[$];

    load_mask(0, 3);

    // mixed traffic
    gap_max = 0;
    lengths = '{37, 150, 1, 64, 2, 200, 5, 90};
    foreach (lengths[i]) void'(play(mixed_record(lengths[i])));
    wait_idle();

    // full-rate in-word phase
    entry = play(in_word_record(6));
    wait_idle();
    window_sum = 0;
    windows = 0;
    for (int w = 1; w <= 4; w++) begin
      int m;
      m = window_time(entry, w + 1) - window_time(entry, w);
      $display("in-word window %0d: %0d cycles", w, m);
      window_sum += m;
      windows++;
    end
    if (window_sum % windows == 0) $display("FIGURE window_cycles %0d", window_sum / windows);
    else $display("FIGURE window_cycles %0.2f", real'(window_sum) / windows);
    if (window_sum > GROUPS * windows) fail($sformatf("in-word windows took %0d cycles for %0d windows", window_sum, windows));

    // more traffic with source pauses
    gap_max = 5;
    gap_percent = 10;
    for (int i = 0; i < 6; i++) void'(play(mixed_record(urange(1, 180))));
    wait_idle();
    gap_max = 0;
    for (int i = 0; i < 4; i++) void'(play(mixed_record(urange(60, 140))));
    wait_idle();

    check_all_counts();
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic test_spans();
    int covered[LANES][5];
    mte_record records[$];
    int rows_pattern[$];

    load_mask(0, 3);
    gap_max = 0;

    rows_pattern = '{0, 127, 0, 127, 127, 0, 127, 0};
    records.push_back(trace_rows(40, rows_pattern));
    records.push_back(trace_rows(30, '{0, 127}));
    records.push_back(trace_rows(30, '{0, 0, 127, 127}));
    records.push_back(trace_rows(30, '{0, 0, 0, 127, 127, 127}));
    records.push_back(trace_rows(33, '{0, 0, 0, 0, 0, 127, 127, 127, 127, 127}));
    records.push_back(trace_rows(24, '{40, 40, 40, 40, 40, 40, 100, 100, 100, 100, 100, 100}));
    records.push_back(trace_rows(17, '{127, 127, 127, 127, 0, 0, 0, 0, 0}));
    records.push_back(trace_rows(9, '{3, 125, 64, 1, 126, 30, 97}));
    for (int i = 0; i < 3; i++) begin
      mte_record rec;
      rec = new();
      for (int k = 0; k < 50; k++) rec.add_pair(urange(0, 1) * 1023, urange(0, 1) * 1023);
      records.push_back(rec);
    end
    records.push_back(trace_noise(70, 0, 1023));

    for (int l = 0; l < LANES; l++)
      for (int w = 0; w < 5; w++) covered[l][w] = 0;
    foreach (records[i]) begin
      replay_record entry;
      entry = play(records[i]);
      wait_idle();
      for (int p = 0; p < 2 * entry.rec.samples(); p++) covered[p % LANES][entry.rec.words(p)]++;
    end

    // saturating scaler and filter guard bits
    records.delete();
    records.push_back(trace_noise(40, 0, 1023));
    records.push_back(trace_rows(20, '{0, 0, 0, 127, 127, 127}));
    records.push_back(trace_noise(40, 0, 1023));
    records.push_back(mixed_record(60));
    foreach (records[i]) begin
      replay_record entry;
      if (i == 2) set_scaler(300, 2049);
      else if (i == 0) set_scaler(512, 4095);
      entry = play(records[i]);
      wait_idle();
      for (int p = 0; p < 2 * entry.rec.samples(); p++) covered[p % LANES][entry.rec.words(p)]++;
    end
    set_scaler(0, 128);

    for (int l = 0; l < LANES; l++)
      for (int w = 2; w <= 4; w++) begin
        $display("lane %0d spans of %0d words: %0d", l, w, covered[l][w]);
        if (covered[l][w] == 0) fail($sformatf("no span of %0d words in lane %0d", w, l));
      end
    check_all_counts();
  endtask

  task automatic test_triangle();
    replay_record entry;
    load_mask(0, 3);
    gap_max = 0;
    entry = play(trace_triangle(GROUPS * 6 + 8, 6.4));
    wait_idle();
    for (int w = 1; w <= 4; w++) begin
      int cost;
      int measured;
      cost = entry.rec.window_cost(w);
      measured = window_time(entry, w + 1) - window_time(entry, w);
      $display("triangle window %0d: cost %0d, measured %0d", w, cost, measured);
      if (measured > cost + 8) fail($sformatf("window %0d took %0d cycles, cost %0d", w, measured, cost));
      if (measured < cost - 9) fail($sformatf("window %0d took only %0d cycles, cost %0d", w, measured, cost));
    end
    check_all_counts();
  endtask

  // a steep record leaves a backlog, so the next record's first groups follow its last ones at once
  task automatic records_back_to_back();
    int near;
    int far;
    near = forward_near;
    far = forward_far;
    for (int i = 0; i < 4; i++) begin
      int w;
      w = urange(0, 3);
      void'(play(trace_rows(65 + i % 2, '{0, 127})));
      void'(play(trace_noise(urange(2, 8), 256 * w + 16, 256 * w + 240)));
    end
    wait_idle();
    $display("back to back: count updates of one column group one cycle apart %0d, two cycles apart %0d", forward_near - near,
             forward_far - far);
    if (forward_near == near || forward_far == far) fail("back-to-back records gave no close count updates of one column group");
  endtask

  task automatic test_records();
    int lengths[$];
    load_mask(0, 3);

    // back to back at full rate
    gap_max = 0;
    for (int i = 0; i < 24; i++) void'(play(trace_noise(1, 0, 1023)));
    for (int i = 0; i < 16; i++) void'(play(trace_noise(2, 0, 1023)));
    for (int i = 0; i < 8; i++) void'(play(mixed_record(urange(3, 5))));
    wait_idle();
    lengths = '{63, 64, 65, 127, 128, 129, 1, 2, 300};
    foreach (lengths[i]) void'(play(mixed_record(lengths[i])));
    wait_idle();

    // source pauses
    gap_max = 7;
    gap_percent = 30;
    for (int i = 0; i < 30; i++) void'(play(mixed_record(urange(0, 2) == 0 ? urange(1, 2) : urange(1, 90))));
    wait_idle();
    gap_percent = 80;
    gap_max = 3;
    for (int i = 0; i < 10; i++) void'(play(mixed_record(urange(1, 20))));
    wait_idle();
    gap_max = 0;

    records_back_to_back();
    check_all_counts();
  endtask

  // error answers and ring-side registers
  task automatic ring_register_checks();
    int unsigned rdata;
    bit [127:0] data;
    int column;
    int w;
    int unmapped[$];

    unmapped = '{14'h0003, 14'h0009, 14'h000a, 14'h000f, 14'h0100, 14'h0fff, 14'h2440, 14'h2500, 14'h3000, 14'h3fff};
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], 0);
      expect_error(1'b1, unmapped[i], 32'h5a5a_5a5a);
    end
    expect_error(1'b1, ADDR_STAGED, 32'hf);
    expect_error(1'b0, ADDR_MASK_COMMIT, 0);
    expect_error(1'b1, ADDR_MASK_READ + 5, 32'h1234);
    expect_error(1'b1, ADDR_MASK_READ + 14'hfff, 32'h1234);
    expect_error(1'b0, ADDR_GROUP_CLEAR + 3, 0);
    expect_error(1'b0, ADDR_COUNT + 7, 0);
    expect_error(1'b1, ADDR_COUNT + 63, 32'h77);
    expect_error(1'b1, ADDR_COUNT, 32'h77);

    // staging
    read_check(ADDR_STAGED, 0);
    column = urange(0, 255);
    w = urange(0, 3);
    data = random_word();
    write_ok(ADDR_MASK_DATA + 2, data[64 +: 32]);
    read_check(ADDR_STAGED, 4'b0100);
    write_ok(ADDR_MASK_DATA + 0, data[0 +: 32]);
    read_check(ADDR_STAGED, 4'b0101);
    expect_error(1'b1, ADDR_MASK_COMMIT, mask_model.commit_address(column, w));
    read_check(ADDR_STAGED, 4'b0101);
    check_mask_word(column, w);
    read_check(ADDR_MASK_DATA + 0, data[0 +: 32]);
    read_check(ADDR_MASK_DATA + 2, data[64 +: 32]);
    write_ok(ADDR_MASK_DATA + 3, data[96 +: 32]);
    read_check(ADDR_STAGED, 4'b1101);
    write_ok(ADDR_MASK_DATA + 1, data[32 +: 32]);
    read_check(ADDR_STAGED, 4'b1111);
    read_check(ADDR_MASK_DATA + 1, data[32 +: 32]);
    read_check(ADDR_MASK_DATA + 3, data[96 +: 32]);
    write_ok(ADDR_MASK_COMMIT, 32'hffff_fc00 | mask_model.commit_address(column, w));
    mask_set(column, w, data);
    read_check(ADDR_STAGED, 0);
    check_mask_word(column, w);
    expect_error(1'b1, ADDR_MASK_COMMIT, mask_model.commit_address(column, w));
    for (int p = 0; p < 3; p++) write_ok(ADDR_MASK_DATA + p, ~data[32 * p +: 32]);
    read_check(ADDR_STAGED, 4'b0111);
    expect_error(1'b1, ADDR_MASK_COMMIT, mask_model.commit_address(column, w));
    check_mask_word(column, w);
    write_ok(ADDR_MASK_DATA + 3, 32'h0);
    read_check(ADDR_STAGED, 4'b1111);
    write_ok(ADDR_MASK_COMMIT, mask_model.commit_address(column, w));
    mask_set(column, w, {32'h0, ~data[95:0]});
    check_mask_word(column, w);
    check_mask_word(column ^ 1, w);
    check_mask_word(column, w ^ 2);
    for (int i = 0; i < 8; i++) check_mask_word(urange(0, 255), urange(0, 3));

    // scaler registers keep their own bits
    wait_idle();
    write_ok(ADDR_OFFSET, 32'hffff_ffff);
    read_check(ADDR_OFFSET, 32'h3ff);
    write_ok(ADDR_GAIN, 32'hffff_ffff);
    read_check(ADDR_GAIN, 32'hfff);
    write_ok(ADDR_OFFSET, 32'h155);
    read_check(ADDR_OFFSET, 32'h155);
    write_ok(ADDR_GAIN, 32'ha5a);
    read_check(ADDR_GAIN, 32'ha5a);
    write_ok(ADDR_OFFSET, 0);
    write_ok(ADDR_GAIN, GAIN_RESET);
    read_check(ADDR_OFFSET, 0);
    read_check(ADDR_GAIN, GAIN_RESET);

    // counts and clears at rest
    count_write(5, 9, 32'hffff_1234, 1'b0);
    check_count(5, 9);
    count_write(15, 63, 32'h0000_8001, 1'b0);
    check_count(15, 63);
    count_write(1, 0, 32'h0000_00ff, 1'b0);
    check_count(1, 0);
    count_write(4, 9, 32'h0000_0444, 1'b0);
    wait_idle();
    group_clear(9);
    settle_open();
    for (int r = 1; r <= REGIONS; r++) check_count(r, 9);
    check_count(15, 63);
  endtask

  // flits for other stations pass with one register stage
  task automatic ring_pass_checks();
    for (int i = 0; i < 24; i++) begin
      bit [1:0] kind;
      bit [3:0] hop;
      bit [13:0] addr;
      bit [31:0] data;
      kind = 2'(urange(0, 3));
      hop = (kind < 2) ? 4'(urange(1, 15)) : 4'(urange(0, 15));
      addr = (i < 4) ? ADDR_OFFSET : 14'(random32());
      data = random32();
      @(posedge ring_clk);
      ring_seen.delete();
      ring_send(kind, hop, addr, data);
      @(posedge ring_clk);
      #0;
      if (ring_seen.size() != 1) fail($sformatf("passing flit: %0d flits out one cycle later", ring_seen.size()));
      else begin
        flit_t flit;
        flit = ring_seen.pop_front();
        if (flit.kind != kind || flit.addr != addr || flit.data != data || flit.hop != ((kind < 2) ? hop - 1 : hop))
          fail($sformatf("passing flit %0d/%0d/%h/%h came out as %0d/%0d/%h/%h", kind, hop, addr, data, flit.kind, flit.hop, flit.addr, flit.data));
      end
      ring_cycles(2);
      if (ring_seen.size() != 0) fail("passing flit answered by the station");
      ring_seen.delete();
    end
    read_check(ADDR_OFFSET, offset_model);
  endtask

  // OFFSET or GAIN write in the middle of the record being driven, or once its last pair is offered
  task automatic scaler_under_replay(bit at_last);
    replay_record entry;
    bit gain_write;
    int value;
    int new_offset;
    int new_gain;

    settle_open();
    entry = driving;
    if (entry == null || driving_pair < 0 || play_queue.size() != 0) return;
    if (at_last) begin
      while (driving == entry && driving_pair >= 0 && driving_pair < entry.rec.pairs() - 1) @(posedge clk);
      core_cycles(urange(0, 3));
      if (driving != entry || driving_pair < 0) return;
    end
    gain_write = urange(0, 1);
    new_offset = offset_model;
    new_gain = gain_model;
    if (gain_write) begin
      value = (gain_model > 160) ? urange(60, 100) : urange(200, 300);
      new_gain = value;
    end else begin
      value = (offset_model > 100) ? urange(0, 40) : urange(120, 260);
      new_offset = value;
    end
    entry.new_offset = new_offset;
    entry.new_gain = new_gain;
    entry.switch_req = cyc;
    entry.switch_rsp = -1;
    entry.candidates.delete();
    for (int k = 0; k <= entry.rec.pairs(); k++) entry.candidates.push_back(k);
    entry.switching = 1'b1;
    switch_entry = entry;
    opening = 1'b1;
    open_req = cyc;
    open_rsp = -1;
    open_kind = ACCESS_SCALER;
    write_ok(gain_write ? ADDR_GAIN : ADDR_OFFSET, value);
    entry.switch_req = open_req;
    entry.switch_rsp = open_rsp;
    offset_model = new_offset;
    gain_model = new_gain;
    wait_idle();

    // every pair is accepted now
    entry.prune_switch();
    $display("record %0d: %s %0d written at cycle %0d, answered at %0d, pairs %0d, switch at pair %s", entry.id, gain_write ? "GAIN" : "OFFSET",
             value, entry.switch_req, entry.switch_rsp, entry.rec.pairs(), entry.candidate_text());
    if (entry.candidates.size() == 0) fail($sformatf("record %0d: no scaler switch fits the acceptance times and masks", entry.id));
    if (entry.switch_rsp < 0) fail($sformatf("record %0d: scaler write never answered", entry.id));
    scaler_switches++;
    read_check(gain_write ? ADDR_GAIN : ADDR_OFFSET, value);
  endtask

  // core-side accesses against full-rate replay
  task automatic ring_under_replay(int rounds);
    for (int i = 0; i < rounds; i++) begin
      int region;
      int group;
      region = urange(1, 15);
      group = urange(0, 63);
      count_write(region, group, 40000 + i, 1'b0);
      void'(play(mixed_record(urange(100, 260))));
      while (play_queue.size() != 0 || driving_pair < 0) @(posedge clk);
      if (i % 2 == 1) scaler_under_replay(i % 4 == 3);
      count_read(region, group);
      for (int j = 0; j < 3 && driving_pair >= 0 && i % 2 == 0; j++) begin
        case (urange(0, 5))
          0: count_read(urange(1, 15), urange(0, 63));
          1: count_write(urange(1, 15), urange(0, 63), urange(0, 65535), 1'b1);
          2: group_clear(urange(0, 63));
          3: commit_word(urange(0, 255), urange(0, 3), random_word(), 1'b1);
          4: check_mask_word(urange(0, 255), urange(0, 3));
          default: begin
            expect_error(1'b1, ADDR_COUNT + urange(0, 63), 1);
            read_check(ADDR_STAGED, 0);
          end
        endcase
      end
      wait_idle();
    end
  endtask

  task automatic test_ring();
    load_mask(0, 3);
    ring_register_checks();
    ring_pass_checks();
    gap_max = 0;
    ring_under_replay(10);
    gap_max = 4;
    gap_percent = 20;
    ring_under_replay(4);
    gap_max = 0;
    check_all_counts();
    if (scaler_switches == 0) fail("no scaler write met a running record");
  endtask

  // traces for the reset runs stay in words 1 and 2
  function automatic mte_record banded_record(int pairs);
    return trace_sine(pairs, 64.0, 18.0, 10.0 + urange(0, 80), 3.0);
  endfunction

  task automatic expect_after_core_reset();
    wait_idle();
    read_check(ADDR_OFFSET, OFFSET_RESET);
    read_check(ADDR_GAIN, GAIN_RESET);
    for (int i = 0; i < 6; i++) check_count(urange(1, 15), urange(0, 63));
  endtask

  // replay offered from the first cycle after the reset ends
  task automatic offer_after_core_reset();
    replay_record entry;
    while (core_rst_n) @(posedge clk);
    while (!core_rst_n || core_in_reset) @(posedge clk);
    entry = play(banded_record(urange(10, 80)));
    while (entry.accept[0] < 0) @(posedge clk);
    $display("first pair accepted %0d cycles after the core reset", entry.accept[0] - core_reset_end);
    if (entry.accept[0] - core_reset_end < SWEEP_CYCLES || entry.accept[0] - core_reset_end > SWEEP_CYCLES + 1)
      fail($sformatf("first pair accepted %0d cycles after the core reset", entry.accept[0] - core_reset_end));
  endtask

  // ring cycles from the claim of the last access to its response flit
  function automatic int answer_cycles();
    return $rtoi((ring_result_answer - ring_result_claim) / (2.0 * ring_half_ns) + 0.5);
  endfunction

  // seen busy, the ring side answers at once, without the two ring cycles of the acknowledge crossing
  task automatic busy_answers();
    int local_cycles;
    int handshake_cycles;
    int reset_cycles;
    int sweep_cycles;

    wait_idle();
    read_check(ADDR_STAGED, 0);
    local_cycles = answer_cycles();
    read_check(ADDR_GAIN, gain_model);
    handshake_cycles = answer_cycles();
    fork
      core_reset_pulse(60);
      begin
        while (core_rst_n) @(posedge clk);
        ring_cycles(2);
        expect_error(1'b0, ADDR_GAIN, 0);
        reset_cycles = answer_cycles();
        if (ring_result_claim > reset_start_time + 60.0 * period_ns) fail("access for the long core reset claimed after it");
        while (!core_rst_n) @(posedge clk);
        ring_cycles(1);
        expect_error(1'b1, ADDR_OFFSET, 32'h11);
        sweep_cycles = answer_cycles();
      end
    join
    $display("answers in ring cycles: local %0d, core side %0d, in a long core reset %0d, in the sweep %0d", local_cycles,
             handshake_cycles, reset_cycles, sweep_cycles);
    if (reset_cycles > local_cycles + 1) fail($sformatf("access in a core reset answered after %0d ring cycles", reset_cycles));
    if (sweep_cycles > local_cycles + 1) fail($sformatf("access in the sweep answered after %0d ring cycles", sweep_cycles));
    if (handshake_cycles < local_cycles + 2) fail($sformatf("core-side access answered after only %0d ring cycles", handshake_cycles));
    wait_sweep();
    expect_after_core_reset();
  endtask

  task automatic test_core_reset();
    bit got;
    bit error;
    int unsigned rdata;

    load_mask(1, 2);
    gap_max = 0;

    // mid-traffic, with ring-side state that must survive
    for (int round = 0; round < 3; round++) begin
      int column;
      int w;
      set_scaler(urange(0, 20), urange(120, 135));
      write_ok(ADDR_MASK_DATA + 1, 32'h1111_0000 + round);
      write_ok(ADDR_MASK_DATA + 3, 32'h3333_0000 + round);
      count_write(urange(1, 15), urange(0, 63), urange(1, 65535), 1'b0);
      void'(play(banded_record(urange(150, 300))));
      core_cycles(urange(20, 300));
      fork
        core_reset_pulse();
        offer_after_core_reset();
        begin
          // first ring cycle after the reset ends
          while (core_rst_n) @(posedge clk);
          while (!core_rst_n) @(posedge clk);
          expect_error(1'b1, count_address(3, 3), 32'h33);
          $display("count write sent %0d cycles after the core reset, answered after %0d", ring_result_sent_cycle - core_reset_end,
                   ring_result_answer_cycle - core_reset_end);
          read_check(ADDR_STAGED, 4'b1010);
          read_check(ADDR_MASK_DATA + 1, 32'h1111_0000 + round);

          // back-to-back reads across the end of the sweep
          while ($realtime < sweep_end_time + 10.0 * ring_half_ns) read_check(ADDR_OFFSET, OFFSET_RESET);
        end
      join
      wait_idle();
      expect_after_core_reset();
      check_count(3, 3);
      column = urange(0, 255);
      w = urange(1, 2);
      write_ok(ADDR_MASK_DATA + 0, 0);
      write_ok(ADDR_MASK_DATA + 2, 0);
      for (int i = 0; i < 4; i++) check_mask_word(urange(0, 255), urange(1, 2));
      commit_word(column, w, random_word(), 1'b0);
      play_wait(banded_record(urange(30, 120)));
    end

    busy_answers();

    // reset swept over the cycles of one core-side access, a count write or a mask commit
    for (int step = 0; step < 72; step++) begin
      int delay;
      int window;
      int r;
      int g;
      int column;
      int w;
      bit commit;
      bit read_error;
      string access;
      string answer;
      bit [127:0] data;
      bit [127:0] old_word;
      delay = step & ~1;
      commit = step[0];
      r = 1 + delay % 15;
      g = delay;
      column = urange(0, 255);
      w = urange(0, 3);
      if (!mask_written[column][w]) load_word(column, w, random_word());
      old_word = mask_model.word(column, w);
      do data = random_word(); while (data == old_word);
      wait_idle();
      settle_open();
      if (commit) stage_word(data);
      fork
        if (commit) ring_try(1'b1, ADDR_MASK_COMMIT, mask_model.commit_address(column, w), RING_BOUND + 12, got, error, rdata);
        else ring_try(1'b1, count_address(r, g), 16'h4000 + delay, RING_BOUND + 12, got, error, rdata);
        begin
          core_cycles(delay);
          core_reset_pulse();
        end
      join
      window = got ? reset_window(ring_result_claim, ring_result_answer) : 0;
      access = commit ? "mask commit" : "count write";
      answer = !got ? "no answer" : error ? "error" : "done";
      $display("core reset %0d cycles into a %s: %s, claimed %0.1f ns and answered %0.1f ns after the reset, window %0d", delay, access,
               answer, ring_result_claim - reset_start_time, ring_result_answer - reset_start_time, window);
      if (!got) fail($sformatf("no response to a %s with a core reset %0d cycles in", commit ? "commit" : "count write", delay));
      if (window == 1 && !error) fail($sformatf("access claimed in the core reset or sweep answered done (delay %0d)", delay));
      if (window == 0 && error) fail($sformatf("access answered before the core reset has the error flag (delay %0d)", delay));
      wait_sweep();

      // the sweep clears every count, the mask keeps a commit that took effect
      if (commit) begin
        bit [127:0] read_word;
        for (int p = 0; p < 4; p++) begin
          expect_access(1'b0, ADDR_MASK_READ + (mask_model.commit_address(column, w) << 2) + p, 0, 1'b0, rdata, read_error);
          read_word[32 * p +: 32] = rdata;
        end
        $display("  mask word %0d/%0d %s", column, w, read_word == data ? "new" : read_word == old_word ? "old" : "neither");
        if (read_word != data && (!error || read_word != old_word))
          fail($sformatf("commit answered %s under a core reset left word %0d/%0d at %h (old %h, new %h)", error ? "with the error flag" : "done",
                         column, w, read_word, old_word, data));
        if (read_word == data && window == 1) fail($sformatf("commit claimed in the core reset or sweep took effect (delay %0d)", delay));
        mask_set(column, w, read_word);
        read_check(ADDR_STAGED, error ? 4'hf : 4'h0);
      end else begin
        expect_access(1'b0, count_address(r, g), 0, 1'b0, rdata, read_error);
        if (rdata != 0) fail($sformatf("count write under a core reset left %h after the sweep", rdata));
        set_one(r, g, rdata);
      end
    end

    play_wait(banded_record(100));
    check_all_counts();
  endtask

  // ring reset one ring cycle after the commit is claimed, while a short record started at one of eleven clk offsets
  // drains, so the drain ends on either side of the reset. the record stays left of the committed column.
  task automatic commit_ring_resets();
    int column;
    int w;
    int outcome[3];
    bit [127:0] old_word;
    bit [127:0] data;

    column = urange(192, 255);
    w = urange(0, 3);
    for (int q = 0; q < 32; q++) data[4 * q +: 4] = 4'(1 + q % 15);
    wait_idle();
    load_word(column, w, data);
    write_record_words(trace_triangle(6, 0.25));
    outcome = '{0, 0, 0};
    for (int trial = 0; trial < 22; trial++) begin
      bit got;
      bit error;
      bit [127:0] read_word;
      int unsigned rdata;

      old_word = mask_model.word(column, w);
      for (int q = 0; q < 32; q++) data[4 * q +: 4] = 4'(1 + (q + trial + 1) % 15);
      stage_word(data);
      @(posedge ring_clk);
      fork
        ring_try(1'b1, ADDR_MASK_COMMIT, mask_model.commit_address(column, w), RING_BOUND, got, error, rdata);
        begin
          core_cycles(10 - trial % 11);
          void'(play(trace_triangle(trial < 11 ? 3 : 6, 0.25)));
        end
        begin
          do @(posedge ring_clk); while (!ring_in_valid);
          #(ring_half_ns * 0.5ns);
          ring_rst_n = 1'b0;
          ring_cycles(2);
          #(ring_half_ns * 0.5ns);
          ring_rst_n = 1'b1;
        end
      join
      ring_cycles(2);
      ring_seen.delete();
      wait_idle();

      for (int p = 0; p < 4; p++) read_value(ADDR_MASK_READ + (mask_model.commit_address(column, w) << 2) + p, read_word[32 * p +: 32]);
      if (got && !error && read_word != data) fail($sformatf("commit answered done left word %h, expected %h", read_word, data));
      if (read_word != data && read_word != old_word)
        fail($sformatf("ring reset after a commit left %h (old %h, new %h)", read_word, old_word, data));
      outcome[got ? 2 : read_word == data] += 1;
      mask_set(column, w, read_word);
      read_check(ADDR_STAGED, 0);
    end
    $display("ring reset after a commit: %0d dropped before it took effect, %0d dropped after, %0d answered", outcome[0], outcome[1], outcome[2]);
    if (outcome[0] == 0 || outcome[1] == 0) fail("ring resets after a commit never fell on both sides of it");
  endtask

  task automatic test_ring_reset();
    bit got;
    bit error;
    int unsigned rdata;
    int access_cycles;
    bit [127:0] data;
    int column;

    load_mask(1, 2);
    gap_max = 0;

    // mid-traffic, nothing on the core side changes
    for (int round = 0; round < 3; round++) begin
      void'(play(banded_record(urange(200, 300))));
      ring_cycles(urange(1, 10));
      fork
        begin
          ring_try(1'b0, count_address(urange(1, 15), urange(0, 63)), 0, RING_BOUND, got, error, rdata);
        end
        begin
          ring_cycles(urange(0, 8));
          ring_reset_pulse();
        end
      join
      read_check(ADDR_STAGED, 0);
      count_read(urange(1, 15), urange(0, 63));
      wait_idle();
    end
    check_all_counts();

    // length of an undisturbed core-side access
    begin
      int start;
      start = ring_cyc;
      read_check(ADDR_OFFSET, 0);
      access_cycles = ring_cyc - start;
      $display("offset read takes %0d ring cycles", access_cycles);
    end

    // reset swept over the cycles of one access
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay <= access_cycles + 1; delay++) begin
        int unsigned old_value;
        int unsigned new_value;
        int addr;
        addr = (kind == 0) ? ADDR_OFFSET : (kind == 1) ? count_address(7, 21) : ADDR_GAIN;
        old_value = (kind == 0) ? offset_model : (kind == 1) ? count_set[7][21][0] : gain_model;
        new_value = (kind == 0) ? 10'(delay * 37 + 1) : (kind == 1) ? 16'(delay * 1001 + 7) : 12'(delay * 97 + 3);
        settle_open();
        fork
          ring_try(kind != 2, addr, new_value, access_cycles + 4, got, error, rdata);
          begin
            @(posedge ring_clk);
            ring_cycles(delay);
            ring_reset_pulse();
          end
        join
        if (got && error) fail($sformatf("access answered with the error flag before a ring reset"));
        if (kind == 2 && got && rdata != old_value) fail($sformatf("gain read gave %h", rdata));
        ring_cycles(6);
        if (ring_seen.size() != 0) fail($sformatf("response after a ring reset %0d cycles into the access", delay));
        ring_seen.delete();

        // first cycle after the reset, then settle the value
        expect_access(1'b0, addr, 0, 1'b0, rdata, error);
        if (kind != 2 && rdata != old_value && rdata != new_value)
          fail($sformatf("ring reset %0d cycles into a write left %h (old %h, new %h)", delay, rdata, old_value, new_value));
        if (kind == 2 && rdata != old_value) fail($sformatf("gain read after ring reset gave %h", rdata));
        if (kind == 0) offset_model = rdata;
        if (kind == 1) set_one(7, 21, rdata);
        $display("ring reset %0d cycles into access %0d: %s, value %h", delay, kind, got ? "answered" : "dropped", rdata);
      end
    end
    write_ok(ADDR_OFFSET, 0);
    offset_model = 0;

    commit_ring_resets();

    // staged parts are lost
    column = urange(0, 255);
    data = random_word();
    stage_word(data);
    read_check(ADDR_STAGED, 4'hf);
    ring_reset_pulse();
    read_check(ADDR_STAGED, 0);
    expect_error(1'b1, ADDR_MASK_COMMIT, mask_model.commit_address(column, 1));
    check_mask_word(column, 1);
    for (int p = 1; p < 4; p++) write_ok(ADDR_MASK_DATA + p, data[32 * p +: 32]);
    read_check(ADDR_STAGED, 4'b1110);
    expect_error(1'b1, ADDR_MASK_COMMIT, mask_model.commit_address(column, 1));
    ring_reset_pulse();
    write_ok(ADDR_MASK_DATA + 0, data[31:0]);
    read_check(ADDR_STAGED, 4'b0001);
    expect_error(1'b1, ADDR_MASK_COMMIT, mask_model.commit_address(column, 1));
    check_mask_word(column, 1);
    commit_word(column, 1, data, 1'b0);
    check_mask_word(column, 1);

    play_wait(banded_record(120));
    check_all_counts();
  endtask

  task automatic test_both_reset();
    load_mask(1, 2);
    gap_max = 0;
    for (int round = 0; round < 4; round++) begin
      set_scaler(urange(1, 20), urange(100, 140));
      write_ok(ADDR_MASK_DATA + 2, 32'h2222_2222);
      void'(play(banded_record(urange(100, 300))));
      core_cycles(urange(10, 200));
      fork
        begin
          // core leaves first in even rounds
          if (round % 2 == 1) begin
            @(posedge ring_clk);
            core_cycles(14);
          end
          core_reset_pulse();
        end
        ring_reset_pulse();
        offer_after_core_reset();
        begin
          while (ring_rst_n) @(posedge ring_clk);
          while (!ring_rst_n) @(posedge ring_clk);
          read_check(ADDR_STAGED, 0);
        end
      join
      wait_idle();
      expect_after_core_reset();
      set_scaler(0, 128);
      for (int i = 0; i < 4; i++) check_mask_word(urange(0, 255), urange(1, 2));
      play_wait(banded_record(urange(20, 90)));
    end
    check_all_counts();
  endtask

  // random traffic and ring activity, then a random reset
  task automatic test_random_reset();
    for (int round = 0; round < 6; round++) begin
      int kind;
      bit resetting;
      bit first_checked;
      kind = urange(0, 2);
      gap_max = urange(0, 4);
      gap_percent = urange(0, 40);
      resetting = 1'b0;
      first_checked = 1'b0;
      for (int i = 0; i < 4; i++) void'(play(banded_record(urange(1, 120))));
      fork
        begin
          ring_cycles(urange(2, 30));
          resetting = 1'b1;
          if (kind == 0) core_reset_pulse();
          else if (kind == 1) ring_reset_pulse();
          else fork
            core_reset_pulse();
            begin
              core_cycles(urange(0, 9));
              ring_reset_pulse();
            end
          join

          // first cycle after the reset, when the ring is free
          if (ring_issued == ring_done) begin
            first_checked = 1'b1;
            if (kind == 1) read_check(ADDR_STAGED, 0);
            else expect_error(1'b0, ADDR_GAIN, 0);
          end
        end
        begin
          // reads only, so a dropped access changes nothing
          while (!resetting) begin
            bit got;
            bit error;
            int unsigned rdata;
            case (urange(0, 3))
              0: ring_try(1'b0, count_address(urange(1, 15), urange(0, 63)), 0, RING_BOUND + 12, got, error, rdata);
              1: ring_try(1'b0, ADDR_MASK_READ + urange(0, 4095), 0, RING_BOUND + 12, got, error, rdata);
              2: ring_try(1'b0, ADDR_STAGED, 0, RING_BOUND + 12, got, error, rdata);
              default: ring_try(1'b0, ADDR_MASK_DATA + urange(0, 3), 0, RING_BOUND + 12, got, error, rdata);
            endcase
            if (!got && kind == 0) fail("read lost with only a core reset");
          end
        end
      join
      $display("round %0d: %s reset, first access %s", round, kind == 0 ? "core" : kind == 1 ? "ring" : "both",
               first_checked ? "checked" : "skipped");

      ring_seen.delete();
      if (kind != 1) begin
        wait_sweep();
        expect_after_core_reset();
      end
      if (kind != 0) read_check(ADDR_STAGED, 0);
      for (int i = 0; i < 3; i++) check_mask_word(urange(0, 255), urange(1, 2));
      wait_idle();
      if (kind == 1) begin
        for (int i = 0; i < 6; i++) check_count(urange(1, 15), urange(0, 63));
      end
      play_wait(banded_record(urange(30, 100)));
      for (int i = 0; i < 4; i++) check_count(urange(1, 15), urange(0, 63));
    end
    check_all_counts();
  endtask

  task automatic test_saturation();
    int r;
    load_mask(0, 3);
    gap_max = 0;

    // every pixel of a column hits one region
    for (int c = 0; c < COLUMNS; c++)
      for (int w = 0; w < 4; w++) begin
        bit [127:0] data;
        for (int q = 0; q < 32; q++) data[4 * q +: 4] = 4'(1 + (c / 4 + w) % 15);
        if (c < 8) load_word(c, w, data);
      end

    for (int g = 0; g < 2; g++)
      for (int region = 1; region <= REGIONS; region++) count_write(region, g, 65535 - 3 * region, 1'b0);
    for (int i = 0; i < 8; i++) void'(play(trace_sine(2, 64.0, 40.0, 7.0, 10.0)));
    for (int i = 0; i < 8; i++) void'(play(trace_noise(1, 0, 1023)));
    wait_idle();
    for (int g = 0; g < 2; g++)
      for (int region = 1; region <= REGIONS; region++) check_count(region, g);

    // writes and clears against a running counter
    count_write(2, 5, 65534, 1'b0);
    void'(play(trace_noise(300, 0, 1023)));
    while (driving_pair < 0) @(posedge clk);
    count_write(2, 5, 65533, 1'b1);
    count_write(9, 7, 65535, 1'b1);
    group_clear(6);
    count_write(urange(1, 15), 4, 65500, 1'b1);
    wait_idle();
    check_all_counts();
  endtask

  task automatic run_test();
    startup();
    case (test_name)
      "workload": test_workload();
      "spans": test_spans();
      "triangle": test_triangle();
      "records": test_records();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_reset": test_both_reset();
      "random_reset": begin
        load_mask(1, 2);
        test_random_reset();
      end
      "saturation": test_saturation();
      default: fail({"unknown test ", test_name});
    endcase
    finish();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 32'h9e37_79b9 ^ (seed * 32'h0001_0003);
    repeat (8) void'(random32());
    ring_phase_ns = 0.137 + 0.731 * (seed % 13);
    ring_phase_set = 1;
    mask_model = new();
    counts_zero();
    $display("test %s seed %0d ring phase %0.3f ns", test_name, seed, ring_phase_ns);
    run_test();
  end

endmodule
