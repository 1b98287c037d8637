`timescale 1ns / 1ps

module scan_shift_tb;

  // chain lengths and polarities, traced from the netlist
  `include "chains.svh"

  localparam realtime PERIOD = 10.0ns;
  localparam int EXTRA = 64;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) result = LENGTH[chain] > result ? LENGTH[chain] : result;
    return result;
  endfunction

  localparam int SHIFTS = longest() + EXTRA;

  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

`ifdef SCAN_TOP
  mte_top dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_rst_n      (1'b1),
    .ring_rst_n      (1'b1),
    .replay_valid    (8'd0),
    .replay_first    (8'd0),
    .replay_last     (8'd0),
    .replay_data     (160'd0),
    .replay_ready    (),
    .trig_hit        (),
    .trig_fail       (),
    .ring_req_valid  (1'b0),
    .ring_req_ready  (),
    .ring_req_write  (1'b0),
    .ring_req_target (4'd0),
    .ring_req_addr   (14'd0),
    .ring_req_wdata  (32'd0),
    .ring_rsp_valid  (),
    .ring_rsp_error  (),
    .ring_rsp_rdata  (),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  mte_channel dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .replay_valid   (1'b0),
    .replay_first   (1'b0),
    .replay_last    (1'b0),
    .replay_data    (20'd0),
    .replay_ready   (),
    .hit_valid      (),
    .hit_mask       (),
    .ring_in_valid  (1'b0),
    .ring_in_kind   (2'd0),
    .ring_in_hop    (4'd0),
    .ring_in_addr   (14'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (),
    .ring_out_kind  (),
    .ring_out_hop   (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  bit pattern [CHAINS][SHIFTS];
  int checked [CHAINS];
  int wrong [CHAINS];
  int early [CHAINS];
  int failed;

  // both clocks at the shift rate, in phase; scan_out is sampled and scan_in
  // changes half a period before each rising edge, so a chain of n flops
  // shows its first bit after n edges
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++)
      for (int shift = 0; shift < SHIFTS; shift++) pattern[chain][shift] = $urandom_range(1);

    #(PERIOD / 2);
    for (int shift = 0; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < LENGTH[chain]) begin
          if (!$isunknown(scan_out[chain])) early[chain]++;
        end else begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][shift - LENGTH[chain]] ^ INVERTED[chain])) begin
            if (wrong[chain] < 4)
              $display("scan shift: chain %0d after %0d shifts reads %b, expected %b", chain, shift, scan_out[chain],
                       pattern[chain][shift - LENGTH[chain]] ^ INVERTED[chain]);
            wrong[chain]++;
          end
        end
        if (shift < SHIFTS) scan_in[chain] = pattern[chain][shift];
      end
      #(PERIOD / 2);
      clk = 1'b1;
      ring_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      ring_clk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops, %0s, %0d bits checked, %0d wrong, %0d known too early", chain,
               LENGTH[chain], INVERTED[chain] ? "inverting" : "not inverting", checked[chain], wrong[chain], early[chain]);
      if (checked[chain] < EXTRA || wrong[chain] != 0 || early[chain] != 0) failed++;
    end
    if (failed != 0) $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else $display("scan shift: passed, %0d chains", CHAINS);
    $finish;
  end

endmodule
