module mte_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic [7:0]   replay_valid,
  input  logic [7:0]   replay_first,
  input  logic [7:0]   replay_last,
  input  logic [159:0] replay_data,
  output logic [7:0]   replay_ready,
  output logic [7:0]   trig_hit,
  output logic         trig_fail,

  input  logic         ring_req_valid,
  output logic         ring_req_ready,
  input  logic         ring_req_write,
  input  logic [3:0]   ring_req_target,
  input  logic [13:0]  ring_req_addr,
  input  logic [31:0]  ring_req_wdata,
  output logic         ring_rsp_valid,
  output logic         ring_rsp_error,
  output logic [31:0]  ring_rsp_rdata,

  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  logic                core_rst_sync_n;
  logic [7:0]          channel_rst_n;
  logic                ring_rst_sync_n;

  logic [6:0]          sweep_left;
  logic                replay_open;

  logic [7:0]          channel_valid;
  logic [7:0]          channel_ready;
  logic [7:0][21:0]    channel_data;
  logic [7:0]          channel_hit_valid;
  logic [7:0][59:0]    channel_hit_mask;
  logic [7:0]          hub_hit_valid;
  logic [7:0][59:0]    hub_hit_mask;

  // ring flits by position, 0 leaving the controller and 8 returning to it
  logic [8:0]          flit_valid;
  logic [8:0][1:0]     flit_kind;
  logic [8:0][3:0]     flit_hop;
  logic [8:0][13:0]    flit_addr;
  logic [8:0][31:0]    flit_data;

  logic                hub_start;
  logic                hub_write;
  logic [13:0]         hub_addr;
  logic [31:0]         hub_wdata;
  logic                hub_done;
  logic                hub_error;
  logic [31:0]         hub_rdata;

  logic [15:1][31:0]   total;
  logic [14:0]         region_enable;
  logic [7:0]          channel_enable;
  logic                total_write;
  logic [3:0]          total_region;
  logic                region_enable_write;
  logic                channel_enable_write;
  logic                fail_write;
  logic [31:0]         write_data;

  assign scan_out[17:16] = 2'b00;

  // resets
  // copy 8 serves the hub, copy k channel k
  mte_reset_sync #(
    .COPIES (9)
  ) u_core_reset (
    .clk       (clk),
    .rst_pin_n (core_rst_n),
    .rst_n     ({core_rst_sync_n, channel_rst_n})
  );

  mte_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .rst_n     (ring_rst_sync_n)
  );

  // the channels sweep their count RAMs for 64 cycles after a core reset, so the
  // replay port stays closed for that time instead of filling the stages
  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      sweep_left <= 7'd64;
    end else if (sweep_left != 7'd0) begin
      sweep_left <= sweep_left - 7'd1;
    end
  end

  assign replay_open = sweep_left == 7'd0;

  // replay and hit stages
  for (genvar k = 0; k < 8; k++) begin : g_link
    logic        middle_valid;
    logic        middle_ready;
    logic [21:0] middle_data;
    logic        middle_hit_valid;
    logic [59:0] middle_hit_mask;

    mte_replay_stage #(
      .WIDTH (22)
    ) u_replay_in (
      .clk       (clk),
      .rst_n     (core_rst_sync_n),
      .open      (replay_open),
      .in_valid  (replay_valid[k]),
      .in_ready  (replay_ready[k]),
      .in_data   ({replay_last[k], replay_first[k], replay_data[20*k+19:20*k]}),
      .out_valid (middle_valid),
      .out_ready (middle_ready),
      .out_data  (middle_data)
    );

    mte_replay_stage #(
      .WIDTH (22)
    ) u_replay_out (
      .clk       (clk),
      .rst_n     (core_rst_sync_n),
      .open      (1'b1),
      .in_valid  (middle_valid),
      .in_ready  (middle_ready),
      .in_data   (middle_data),
      .out_valid (channel_valid[k]),
      .out_ready (channel_ready[k]),
      .out_data  (channel_data[k])
    );

    mte_hit_stage u_hit_in (
      .clk       (clk),
      .rst_n     (core_rst_sync_n),
      .in_valid  (channel_hit_valid[k]),
      .in_mask   (channel_hit_mask[k]),
      .out_valid (middle_hit_valid),
      .out_mask  (middle_hit_mask)
    );

    mte_hit_stage u_hit_out (
      .clk       (clk),
      .rst_n     (core_rst_sync_n),
      .in_valid  (middle_hit_valid),
      .in_mask   (middle_hit_mask),
      .out_valid (hub_hit_valid[k]),
      .out_mask  (hub_hit_mask[k])
    );
  end

  // channels in ring order 1, 0, 4, 6, 7, 5, 2, 3
  mte_channel u_channel_0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (channel_rst_n[0]),
    .ring_rst_n     (ring_rst_sync_n),
    .replay_valid   (channel_valid[0]),
    .replay_first   (channel_data[0][20]),
    .replay_last    (channel_data[0][21]),
    .replay_data    (channel_data[0][19:0]),
    .replay_ready   (channel_ready[0]),
    .hit_valid      (channel_hit_valid[0]),
    .hit_mask       (channel_hit_mask[0]),
    .ring_in_valid  (flit_valid[1]),
    .ring_in_kind   (flit_kind[1]),
    .ring_in_hop    (flit_hop[1]),
    .ring_in_addr   (flit_addr[1]),
    .ring_in_data   (flit_data[1]),
    .ring_out_valid (flit_valid[2]),
    .ring_out_kind  (flit_kind[2]),
    .ring_out_hop   (flit_hop[2]),
    .ring_out_addr  (flit_addr[2]),
    .ring_out_data  (flit_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  mte_channel u_channel_1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (channel_rst_n[1]),
    .ring_rst_n     (ring_rst_sync_n),
    .replay_valid   (channel_valid[1]),
    .replay_first   (channel_data[1][20]),
    .replay_last    (channel_data[1][21]),
    .replay_data    (channel_data[1][19:0]),
    .replay_ready   (channel_ready[1]),
    .hit_valid      (channel_hit_valid[1]),
    .hit_mask       (channel_hit_mask[1]),
    .ring_in_valid  (flit_valid[0]),
    .ring_in_kind   (flit_kind[0]),
    .ring_in_hop    (flit_hop[0]),
    .ring_in_addr   (flit_addr[0]),
    .ring_in_data   (flit_data[0]),
    .ring_out_valid (flit_valid[1]),
    .ring_out_kind  (flit_kind[1]),
    .ring_out_hop   (flit_hop[1]),
    .ring_out_addr  (flit_addr[1]),
    .ring_out_data  (flit_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  mte_channel u_channel_2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (channel_rst_n[2]),
    .ring_rst_n     (ring_rst_sync_n),
    .replay_valid   (channel_valid[2]),
    .replay_first   (channel_data[2][20]),
    .replay_last    (channel_data[2][21]),
    .replay_data    (channel_data[2][19:0]),
    .replay_ready   (channel_ready[2]),
    .hit_valid      (channel_hit_valid[2]),
    .hit_mask       (channel_hit_mask[2]),
    .ring_in_valid  (flit_valid[6]),
    .ring_in_kind   (flit_kind[6]),
    .ring_in_hop    (flit_hop[6]),
    .ring_in_addr   (flit_addr[6]),
    .ring_in_data   (flit_data[6]),
    .ring_out_valid (flit_valid[7]),
    .ring_out_kind  (flit_kind[7]),
    .ring_out_hop   (flit_hop[7]),
    .ring_out_addr  (flit_addr[7]),
    .ring_out_data  (flit_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  mte_channel u_channel_3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (channel_rst_n[3]),
    .ring_rst_n     (ring_rst_sync_n),
    .replay_valid   (channel_valid[3]),
    .replay_first   (channel_data[3][20]),
    .replay_last    (channel_data[3][21]),
    .replay_data    (channel_data[3][19:0]),
    .replay_ready   (channel_ready[3]),
    .hit_valid      (channel_hit_valid[3]),
    .hit_mask       (channel_hit_mask[3]),
    .ring_in_valid  (flit_valid[7]),
    .ring_in_kind   (flit_kind[7]),
    .ring_in_hop    (flit_hop[7]),
    .ring_in_addr   (flit_addr[7]),
    .ring_in_data   (flit_data[7]),
    .ring_out_valid (flit_valid[8]),
    .ring_out_kind  (flit_kind[8]),
    .ring_out_hop   (flit_hop[8]),
    .ring_out_addr  (flit_addr[8]),
    .ring_out_data  (flit_data[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  mte_channel u_channel_4 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (channel_rst_n[4]),
    .ring_rst_n     (ring_rst_sync_n),
    .replay_valid   (channel_valid[4]),
    .replay_first   (channel_data[4][20]),
    .replay_last    (channel_data[4][21]),
    .replay_data    (channel_data[4][19:0]),
    .replay_ready   (channel_ready[4]),
    .hit_valid      (channel_hit_valid[4]),
    .hit_mask       (channel_hit_mask[4]),
    .ring_in_valid  (flit_valid[2]),
    .ring_in_kind   (flit_kind[2]),
    .ring_in_hop    (flit_hop[2]),
    .ring_in_addr   (flit_addr[2]),
    .ring_in_data   (flit_data[2]),
    .ring_out_valid (flit_valid[3]),
    .ring_out_kind  (flit_kind[3]),
    .ring_out_hop   (flit_hop[3]),
    .ring_out_addr  (flit_addr[3]),
    .ring_out_data  (flit_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  mte_channel u_channel_5 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (channel_rst_n[5]),
    .ring_rst_n     (ring_rst_sync_n),
    .replay_valid   (channel_valid[5]),
    .replay_first   (channel_data[5][20]),
    .replay_last    (channel_data[5][21]),
    .replay_data    (channel_data[5][19:0]),
    .replay_ready   (channel_ready[5]),
    .hit_valid      (channel_hit_valid[5]),
    .hit_mask       (channel_hit_mask[5]),
    .ring_in_valid  (flit_valid[5]),
    .ring_in_kind   (flit_kind[5]),
    .ring_in_hop    (flit_hop[5]),
    .ring_in_addr   (flit_addr[5]),
    .ring_in_data   (flit_data[5]),
    .ring_out_valid (flit_valid[6]),
    .ring_out_kind  (flit_kind[6]),
    .ring_out_hop   (flit_hop[6]),
    .ring_out_addr  (flit_addr[6]),
    .ring_out_data  (flit_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  mte_channel u_channel_6 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (channel_rst_n[6]),
    .ring_rst_n     (ring_rst_sync_n),
    .replay_valid   (channel_valid[6]),
    .replay_first   (channel_data[6][20]),
    .replay_last    (channel_data[6][21]),
    .replay_data    (channel_data[6][19:0]),
    .replay_ready   (channel_ready[6]),
    .hit_valid      (channel_hit_valid[6]),
    .hit_mask       (channel_hit_mask[6]),
    .ring_in_valid  (flit_valid[3]),
    .ring_in_kind   (flit_kind[3]),
    .ring_in_hop    (flit_hop[3]),
    .ring_in_addr   (flit_addr[3]),
    .ring_in_data   (flit_data[3]),
    .ring_out_valid (flit_valid[4]),
    .ring_out_kind  (flit_kind[4]),
    .ring_out_hop   (flit_hop[4]),
    .ring_out_addr  (flit_addr[4]),
    .ring_out_data  (flit_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  mte_channel u_channel_7 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (channel_rst_n[7]),
    .ring_rst_n     (ring_rst_sync_n),
    .replay_valid   (channel_valid[7]),
    .replay_first   (channel_data[7][20]),
    .replay_last    (channel_data[7][21]),
    .replay_data    (channel_data[7][19:0]),
    .replay_ready   (channel_ready[7]),
    .hit_valid      (channel_hit_valid[7]),
    .hit_mask       (channel_hit_mask[7]),
    .ring_in_valid  (flit_valid[4]),
    .ring_in_kind   (flit_kind[4]),
    .ring_in_hop    (flit_hop[4]),
    .ring_in_addr   (flit_addr[4]),
    .ring_in_data   (flit_data[4]),
    .ring_out_valid (flit_valid[5]),
    .ring_out_kind  (flit_kind[5]),
    .ring_out_hop   (flit_hop[5]),
    .ring_out_addr  (flit_addr[5]),
    .ring_out_data  (flit_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  // register ring
  mte_ring_ctrl u_ring_ctrl (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_sync_n),
    .req_valid      (ring_req_valid),
    .req_ready      (ring_req_ready),
    .req_write      (ring_req_write),
    .req_target     (ring_req_target),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .rsp_valid      (ring_rsp_valid),
    .rsp_error      (ring_rsp_error),
    .rsp_rdata      (ring_rsp_rdata),
    .ring_out_valid (flit_valid[0]),
    .ring_out_kind  (flit_kind[0]),
    .ring_out_hop   (flit_hop[0]),
    .ring_out_addr  (flit_addr[0]),
    .ring_out_data  (flit_data[0]),
    .ring_in_valid  (flit_valid[8]),
    .ring_in_kind   (flit_kind[8]),
    .ring_in_data   (flit_data[8]),
    .hub_start      (hub_start),
    .hub_write      (hub_write),
    .hub_addr       (hub_addr),
    .hub_wdata      (hub_wdata),
    .hub_done       (hub_done),
    .hub_error      (hub_error),
    .hub_rdata      (hub_rdata)
  );

  mte_hub_regs u_hub_regs (
    .clk                  (clk),
    .ring_clk             (ring_clk),
    .core_rst_n           (core_rst_sync_n),
    .ring_rst_n           (ring_rst_sync_n),
    .scan_en              (scan_en),
    .ring_start           (hub_start),
    .ring_write           (hub_write),
    .ring_addr            (hub_addr),
    .ring_wdata           (hub_wdata),
    .ring_done            (hub_done),
    .ring_error           (hub_error),
    .ring_rdata           (hub_rdata),
    .total                (total),
    .region_enable        (region_enable),
    .channel_enable       (channel_enable),
    .trig_fail            (trig_fail),
    .total_write          (total_write),
    .total_region         (total_region),
    .region_enable_write  (region_enable_write),
    .channel_enable_write (channel_enable_write),
    .fail_write           (fail_write),
    .write_data           (write_data)
  );

  // totals and stop-on-fail
  mte_totals u_totals (
    .clk          (clk),
    .rst_n        (core_rst_sync_n),
    .hit_valid    (hub_hit_valid),
    .hit_mask     (hub_hit_mask),
    .write        (total_write),
    .write_region (total_region),
    .write_data   (write_data),
    .total        (total)
  );

  mte_stop u_stop (
    .clk                  (clk),
    .rst_n                (core_rst_sync_n),
    .hit_valid            (hub_hit_valid),
    .hit_mask             (hub_hit_mask),
    .region_enable_write  (region_enable_write),
    .channel_enable_write (channel_enable_write),
    .fail_write           (fail_write),
    .write_data           (write_data[14:0]),
    .region_enable        (region_enable),
    .channel_enable       (channel_enable),
    .trig_hit             (trig_hit),
    .trig_fail            (trig_fail)
  );

endmodule
