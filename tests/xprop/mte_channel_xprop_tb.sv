`timescale 1ns / 1ps

module mte_channel_xprop_tb;

  localparam realtime CORE_PERIOD = 1.0ns;
  localparam realtime RING_PERIOD = 10.0ns;
  localparam realtime RING_PHASE = 0.37ns;

  localparam bit [13:0] ADDR_OFFSET = 14'h0000;
  localparam bit [13:0] ADDR_GAIN = 14'h0001;
  localparam bit [13:0] ADDR_STAGED = 14'h0002;
  localparam bit [13:0] ADDR_MASK_DATA = 14'h0004;
  localparam bit [13:0] ADDR_MASK_COMMIT = 14'h0008;
  localparam bit [13:0] ADDR_MASK_READ = 14'h1000;
  localparam bit [13:0] ADDR_COUNT = 14'h2000;
  localparam bit [13:0] ADDR_GROUP_CLEAR = 14'h2400;

  localparam bit [1:0] KIND_READ = 2'd0;
  localparam bit [1:0] KIND_WRITE = 2'd1;
  localparam bit [1:0] KIND_DONE = 2'd2;

  // records of four pairs draw columns 0 to 15, and codes 560 to 700 stay in rows 64 to 95
  localparam int PAIRS = 4;
  localparam int COLUMNS = 4 * PAIRS;
  localparam int WORD = 2;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        replay_valid = 1'b0;
  logic        replay_first = 1'b0;
  logic        replay_last = 1'b0;
  logic [19:0] replay_data = '0;
  logic        replay_ready;
  logic        hit_valid;
  logic [59:0] hit_mask;
  logic        ring_in_valid = 1'b0;
  logic [1:0]  ring_in_kind = '0;
  logic [3:0]  ring_in_hop = '0;
  logic [13:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [1:0]  ring_out_kind;
  logic [3:0]  ring_out_hop;
  logic [13:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = '0;
  logic [1:0]  scan_out;

  mte_channel dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .replay_valid   (replay_valid),
    .replay_first   (replay_first),
    .replay_last    (replay_last),
    .replay_data    (replay_data),
    .replay_ready   (replay_ready),
    .hit_valid      (hit_valid),
    .hit_mask       (hit_mask),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) clk = ~clk;
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // checks start once each domain's reset has been sampled
  bit core_reset_seen = 1'b0;
  bit ring_reset_seen = 1'b0;
  int core_checked = 0;
  int ring_checked = 0;
  int unknown = 0;
  int errors = 0;
  int groups = 0;
  int answered = 0;
  int played = 0;

  always @(posedge clk) if (core_rst_n === 1'b0) core_reset_seen <= 1'b1;
  always @(posedge ring_clk) if (ring_rst_n === 1'b0) ring_reset_seen <= 1'b1;

  function automatic void check_known(string name, bit known, string value);
    if (!known) begin
      if (unknown < 10) $display("xprop: %0s is %0s at %0.3f ns", name, value, $realtime / 1ns);
      unknown++;
    end
  endfunction

  always @(negedge clk) begin
    if (core_reset_seen) begin
      core_checked++;
      check_known("replay_ready", !$isunknown(replay_ready), $sformatf("%b", replay_ready));
      check_known("hit_valid", !$isunknown(hit_valid), $sformatf("%b", hit_valid));
      check_known("scan_out", !$isunknown(scan_out), $sformatf("%b", scan_out));
      if (hit_valid === 1'b1) groups++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_seen) begin
      ring_checked++;
      check_known("ring_out_valid", !$isunknown(ring_out_valid), $sformatf("%b", ring_out_valid));
      check_known("ring_out_kind", !$isunknown(ring_out_kind), $sformatf("%b", ring_out_kind));
    end
  end

  function automatic void fail(string message);
    $display("xprop: %0s at %0.3f ns", message, $realtime / 1ns);
    errors++;
  endfunction

  // ring flits change a quarter period after the edge; outputs are read at the falling edge
  task automatic ring_flit(bit [1:0] kind, bit [3:0] hop, bit [13:0] addr, bit [31:0] data);
    @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_in_valid = 1'b1;
    ring_in_kind = kind;
    ring_in_hop = hop;
    ring_in_addr = addr;
    ring_in_data = data;
    @(posedge ring_clk);
    #(RING_PERIOD / 4);
    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
  endtask

  task automatic access(bit write, bit [13:0] addr, bit [31:0] data, output bit error, output bit [31:0] rdata);
    int waited = 0;
    ring_flit(write ? KIND_WRITE : KIND_READ, 4'd0, addr, data);
    error = 1'b1;
    rdata = '0;
    while (waited < 100) begin
      @(negedge ring_clk);
      waited++;
      if (ring_out_valid === 1'b1 && ring_out_kind[1] === 1'b1 && ring_out_addr === addr) begin
        error = ring_out_kind != KIND_DONE;
        rdata = ring_out_data;
        answered++;
        return;
      end
    end
    fail($sformatf("no response to the access at %h", addr));
  endtask

  task automatic write_ok(bit [13:0] addr, bit [31:0] data);
    bit error;
    bit [31:0] rdata;
    access(1'b1, addr, data, error, rdata);
    if (error) fail($sformatf("write to %h answered with the error flag", addr));
  endtask

  task automatic read_value(bit [13:0] addr, output bit [31:0] rdata);
    bit error;
    access(1'b0, addr, 32'd0, error, rdata);
    if (error) fail($sformatf("read of %h answered with the error flag", addr));
  endtask

  // a request for a later station leaves with one hop less
  task automatic pass_through();
    int waited = 0;
    ring_flit(KIND_READ, 4'd3, 14'h0123, 32'd0);
    while (waited < 4 && !(ring_out_valid === 1'b1 && ring_out_hop === 4'd2)) begin
      @(negedge ring_clk);
      waited++;
    end
    if (waited == 4) fail("a request for a later station was not passed on");
  endtask

  // regions by bands of four rows, about a third of them passing
  task automatic load_masks();
    for (int column = 0; column < COLUMNS; column++) begin
      bit [127:0] word;
      for (int band = 0; band < 8; band++) begin
        bit [3:0] region = $urandom_range(2) == 0 ? 4'd0 : 4'($urandom_range(1, 15));
        for (int q = 4 * band; q < 4 * band + 4; q++) word[4 * q +: 4] = region;
      end
      for (int part = 0; part < 4; part++) write_ok(ADDR_MASK_DATA + 14'(part), word[32 * part +: 32]);
      write_ok(ADDR_MASK_COMMIT, 32'(column * 4 + WORD));
    end
  endtask

  // pairs change a quarter period after the edge, and ready is read at the falling edge
  task automatic play_record(int code);
    @(posedge clk);
    #(CORE_PERIOD / 4);
    for (int pair = 0; pair < PAIRS; pair++) begin
      bit taken = 1'b0;
      int waited = 0;
      replay_valid = 1'b1;
      replay_first = pair == 0;
      replay_last = pair == PAIRS - 1;
      replay_data = {10'(code), 10'(code)};
      while (!taken && waited < 200) begin
        @(negedge clk);
        taken = replay_ready === 1'b1;
        @(posedge clk);
        #(CORE_PERIOD / 4);
        waited++;
      end
      if (!taken) fail("replay pair not accepted");
    end
    replay_valid = 1'b0;
    replay_first = 1'b0;
    replay_last = 1'b0;
    played++;
  endtask

  task automatic play_records(int count);
    for (int record = 0; record < count; record++) play_record($urandom_range(560, 700));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk);
    #(CORE_PERIOD / 4);
  endtask

  // both resets at once for the partition's minimum of two cycles of each clock
  task automatic both_resets();
    fork
      begin
        @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_rst_n = 1'b0;
        repeat (2) @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_rst_n = 1'b1;
      end
      begin
        @(posedge ring_clk);
        core_cycles(1);
        core_rst_n = 1'b0;
        core_cycles(2);
        core_rst_n = 1'b1;
      end
    join
  endtask

  task automatic core_reset();
    core_cycles(1);
    core_rst_n = 1'b0;
    core_cycles(2);
    core_rst_n = 1'b1;
  endtask

  initial begin
    bit [31:0] value;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // power-up from an unknown state; the design's assertions mean nothing before the resets
    $assertoff(0, dut);
    #(20ns);
    both_resets();
    $asserton(0, dut);
    core_cycles(100);

    // configuration and masks
    write_ok(ADDR_OFFSET, 32'd0);
    write_ok(ADDR_GAIN, 32'd128);
    read_value(ADDR_GAIN, value);
    if (value !== 32'd128) fail($sformatf("GAIN reads %h", value));
    load_masks();
    read_value(ADDR_STAGED, value);
    read_value(ADDR_MASK_READ + 14'(WORD * 4), value);

    // replay with ring traffic beside it
    fork
      play_records(6);
      begin
        pass_through();
        read_value(ADDR_COUNT + 14'((3 << 6) + 1), value);
        ring_flit(KIND_DONE, 4'd0, 14'h0042, 32'h1234_5678);
        write_ok(ADDR_OFFSET, 32'd2);
      end
    join
    core_cycles(40);
    write_ok(ADDR_GROUP_CLEAR + 14'd1, 32'd0);
    write_ok(ADDR_COUNT + 14'((5 << 6) + 2), 32'd7);
    read_value(ADDR_COUNT + 14'((5 << 6) + 2), value);

    // a core reset alone, then traffic again
    core_reset();
    core_cycles(100);
    fork
      play_records(4);
      read_value(ADDR_COUNT + 14'((1 << 6) + 1), value);
    join
    core_cycles(60);

    $display("xprop: %0d core cycles and %0d ring cycles checked, %0d groups of %0d records, %0d ring answers, %0d unknown, %0d errors",
             core_checked, ring_checked, groups, played, answered, unknown, errors);
    if (unknown != 0 || errors != 0 || groups != PAIRS * played || core_checked == 0 || ring_checked == 0)
      $error("xprop: mte_channel failed");
    else
      $display("xprop: passed");
    $finish;
  end

  initial begin
    #(2ms);
    $error("xprop: time-out");
    $finish;
  end

endmodule
