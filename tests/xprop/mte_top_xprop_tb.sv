`timescale 1ns / 1ps

module mte_top_xprop_tb;

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime RING_PERIOD = 10.0ns;
  localparam realtime RING_PHASE = 3.71ns;

  localparam bit [13:0] ADDR_OFFSET = 14'h0000;
  localparam bit [13:0] ADDR_MASK_DATA = 14'h0004;
  localparam bit [13:0] ADDR_MASK_COMMIT = 14'h0008;
  localparam bit [13:0] ADDR_COUNT = 14'h2000;
  localparam bit [13:0] ADDR_TOTAL = 14'h0000;
  localparam bit [13:0] ADDR_REGION_ENABLE = 14'h0010;
  localparam bit [13:0] ADDR_CHANNEL_ENABLE = 14'h0011;
  localparam bit [13:0] ADDR_FAIL = 14'h0012;
  localparam int HUB = 8;

  // records of four pairs draw columns 0 to 15, and codes 560 to 700 stay in rows 64 to 95;
  // only the channels that replay get mask words, so the others must show no hit at all
  localparam int PAIRS = 4;
  localparam int COLUMNS = 4 * PAIRS;
  localparam int WORD = 2;
  localparam int PLAYED [2] = '{2, 5};

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic [7:0]   replay_valid = '0;
  logic [7:0]   replay_first = '0;
  logic [7:0]   replay_last = '0;
  logic [159:0] replay_data = '0;
  logic [7:0]   replay_ready;
  logic [7:0]   trig_hit;
  logic         trig_fail;
  logic         ring_req_valid = 1'b0;
  logic         ring_req_ready;
  logic         ring_req_write = 1'b0;
  logic [3:0]   ring_req_target = '0;
  logic [13:0]  ring_req_addr = '0;
  logic [31:0]  ring_req_wdata = '0;
  logic         ring_rsp_valid;
  logic         ring_rsp_error;
  logic [31:0]  ring_rsp_rdata;
  logic         scan_en = 1'b0;
  logic [17:0]  scan_in = '0;
  logic [17:0]  scan_out;

  mte_top dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (core_rst_n),
    .ring_rst_n      (ring_rst_n),
    .replay_valid    (replay_valid),
    .replay_first    (replay_first),
    .replay_last     (replay_last),
    .replay_data     (replay_data),
    .replay_ready    (replay_ready),
    .trig_hit        (trig_hit),
    .trig_fail       (trig_fail),
    .ring_req_valid  (ring_req_valid),
    .ring_req_ready  (ring_req_ready),
    .ring_req_write  (ring_req_write),
    .ring_req_target (ring_req_target),
    .ring_req_addr   (ring_req_addr),
    .ring_req_wdata  (ring_req_wdata),
    .ring_rsp_valid  (ring_rsp_valid),
    .ring_rsp_error  (ring_rsp_error),
    .ring_rsp_rdata  (ring_rsp_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // the synchronizer and two distribution stages take four cycles from the
  // pin, so each domain is checked from six cycles after its pin falls
  localparam int ACTING = 6;
  int core_since = -1;
  int ring_since = -1;
  int core_checked = 0;
  int ring_checked = 0;
  int unknown = 0;
  int errors = 0;
  int hits = 0;
  int answered = 0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0 && core_since < 0) core_since <= 0;
    else if (core_since >= 0 && core_since < ACTING) core_since <= core_since + 1;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0 && ring_since < 0) ring_since <= 0;
    else if (ring_since >= 0 && ring_since < ACTING) ring_since <= ring_since + 1;
  end

  function automatic void check_known(string name, bit known, string value);
    if (!known) begin
      if (unknown < 10) $display("xprop: %0s is %0s at %0.3f ns", name, value, $realtime / 1ns);
      unknown++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_since == ACTING) begin
      core_checked++;
      check_known("replay_ready", !$isunknown(replay_ready), $sformatf("%b", replay_ready));
      check_known("trig_hit", !$isunknown(trig_hit), $sformatf("%b", trig_hit));
      check_known("trig_fail", !$isunknown(trig_fail), $sformatf("%b", trig_fail));
      check_known("scan_out", !$isunknown(scan_out), $sformatf("%b", scan_out));
      if (!$isunknown(trig_hit)) hits += $countones(trig_hit);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_since == ACTING) begin
      ring_checked++;
      check_known("ring_req_ready", !$isunknown(ring_req_ready), $sformatf("%b", ring_req_ready));
      check_known("ring_rsp_valid", !$isunknown(ring_rsp_valid), $sformatf("%b", ring_rsp_valid));
      check_known("ring_rsp_error", !$isunknown(ring_rsp_error), $sformatf("%b", ring_rsp_error));
    end
  end

  function automatic void fail(string message);
    $display("xprop: %0s at %0.3f ns", message, $realtime / 1ns);
    errors++;
  endfunction

  // host requests change at the falling edge, and so are responses read
  task automatic access(bit write, int target, bit [13:0] addr, bit [31:0] data, output bit error, output bit [31:0] rdata);
    int waited = 0;
    @(negedge ring_clk);
    ring_req_valid = 1'b1;
    ring_req_write = write;
    ring_req_target = 4'(target);
    ring_req_addr = addr;
    ring_req_wdata = data;
    while (ring_req_ready !== 1'b1 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    @(negedge ring_clk);
    ring_req_valid = 1'b0;
    error = 1'b1;
    rdata = '0;
    while (waited < 200) begin
      if (ring_rsp_valid === 1'b1) begin
        error = ring_rsp_error;
        rdata = ring_rsp_rdata;
        answered++;
        return;
      end
      @(negedge ring_clk);
      waited++;
    end
    fail($sformatf("no response to the access at %0d:%h", target, addr));
  endtask

  task automatic write_ok(int target, bit [13:0] addr, bit [31:0] data);
    bit error;
    bit [31:0] rdata;
    access(1'b1, target, addr, data, error, rdata);
    if (error) fail($sformatf("write to %0d:%h answered with the error flag", target, addr));
  endtask

  task automatic read_value(int target, bit [13:0] addr, output bit [31:0] rdata);
    bit error;
    access(1'b0, target, addr, 32'd0, error, rdata);
    if (error) fail($sformatf("read of %0d:%h answered with the error flag", target, addr));
  endtask

  // regions by bands of four rows, about a third of them passing
  task automatic load_masks(int channel);
    for (int column = 0; column < COLUMNS; column++) begin
      bit [127:0] word;
      for (int band = 0; band < 8; band++) begin
        bit [3:0] region = $urandom_range(2) == 0 ? 4'd0 : 4'($urandom_range(1, 15));
        for (int q = 4 * band; q < 4 * band + 4; q++) word[4 * q +: 4] = region;
      end
      for (int part = 0; part < 4; part++) write_ok(channel, ADDR_MASK_DATA + 14'(part), word[32 * part +: 32]);
      write_ok(channel, ADDR_MASK_COMMIT, 32'(column * 4 + WORD));
    end
  endtask

  // pairs change a quarter period after the edge, and ready is read at the falling edge
  task automatic play_record(int channel, int code);
    @(posedge clk);
    #(CORE_PERIOD / 4);
    for (int pair = 0; pair < PAIRS; pair++) begin
      bit taken = 1'b0;
      int waited = 0;
      replay_valid[channel] = 1'b1;
      replay_first[channel] = pair == 0;
      replay_last[channel] = pair == PAIRS - 1;
      replay_data[20 * channel +: 20] = {10'(code), 10'(code)};
      while (!taken && waited < 300) begin
        @(negedge clk);
        taken = replay_ready[channel] === 1'b1;
        @(posedge clk);
        #(CORE_PERIOD / 4);
        waited++;
      end
      if (!taken) fail($sformatf("replay pair not accepted by channel %0d", channel));
    end
    replay_valid[channel] = 1'b0;
    replay_first[channel] = 1'b0;
    replay_last[channel] = 1'b0;
  endtask

  task automatic play_records(int channel, int count);
    for (int record = 0; record < count; record++) play_record(channel, $urandom_range(560, 700));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #(CORE_PERIOD / 4);
  endtask

  // asynchronous at the pins, for the minimum length of each
  task automatic core_reset();
    #(real'($urandom_range(1, 999)) * 1ps);
    core_rst_n = 1'b0;
    #(3 * CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    #(real'($urandom_range(1, 9999)) * 1ps);
    ring_rst_n = 1'b0;
    #(3 * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  initial begin
    bit [31:0] value;
    bit error;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // power-up from an unknown state; the design's assertions mean nothing before the resets
    $assertoff(0, dut);
    #(20ns);
    fork
      core_reset();
      ring_reset();
    join
    core_cycles(100);
    $asserton(0, dut);

    // masks of the replaying channels, and the hub's registers
    foreach (PLAYED[index]) load_masks(PLAYED[index]);
    write_ok(PLAYED[1], ADDR_OFFSET, 32'd0);
    write_ok(HUB, ADDR_REGION_ENABLE, 32'h7fff);
    access(1'b0, 9, 14'd0, 32'd0, error, value);
    if (!error) fail("an access to target 9 was answered without the error flag");

    // replay on two channels with host traffic beside it
    fork
      play_records(PLAYED[0], 6);
      play_records(PLAYED[1], 6);
      begin
        read_value(PLAYED[0], ADDR_COUNT + 14'((3 << 6) + 1), value);
        read_value(HUB, ADDR_TOTAL + 14'd3, value);
      end
    join
    core_cycles(60);
    write_ok(HUB, ADDR_FAIL, 32'd1);
    write_ok(HUB, ADDR_CHANNEL_ENABLE, 32'h0f);
    read_value(HUB, ADDR_FAIL, value);

    // a core reset alone, then traffic again
    core_reset();
    core_cycles(150);
    fork
      play_records(PLAYED[0], 3);
      play_records(PLAYED[1], 3);
      read_value(HUB, ADDR_TOTAL + 14'd1, value);
    join
    core_cycles(60);

    $display("xprop: %0d core cycles and %0d ring cycles checked, %0d trigger hits, %0d host answers, %0d unknown, %0d errors",
             core_checked, ring_checked, hits, answered, unknown, errors);
    if (unknown != 0 || errors != 0 || hits == 0 || core_checked == 0 || ring_checked == 0)
      $error("xprop: mte_top failed");
    else
      $display("xprop: passed");
    $finish;
  end

  initial begin
    #(5ms);
    $error("xprop: time-out");
    $finish;
  end

endmodule
