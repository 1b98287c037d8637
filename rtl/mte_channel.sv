module mte_channel #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                ring_clk,
  input  logic                core_rst_n,
  input  logic                ring_rst_n,
  input  logic                replay_valid,
  input  logic                replay_first,
  input  logic                replay_last,
  input  logic [19:0]         replay_data,
  output logic                replay_ready,
  output logic                hit_valid,
  output logic [15*LANES-1:0] hit_mask,
  input  logic                ring_in_valid,
  input  logic [1:0]          ring_in_kind,
  input  logic [3:0]          ring_in_hop,
  input  logic [13:0]         ring_in_addr,
  input  logic [31:0]         ring_in_data,
  output logic                ring_out_valid,
  output logic [1:0]          ring_out_kind,
  output logic [3:0]          ring_out_hop,
  output logic [13:0]         ring_out_addr,
  output logic [31:0]         ring_out_data,
  input  logic                scan_en,
  input  logic [1:0]          scan_in,
  output logic [1:0]          scan_out
);

  // other lane counts are refused at elaboration
  if (LANES != 4) begin : g_lanes_unsupported
    mte_lanes_must_be_4 u_refuse ();
  end

  logic             core_req;
  logic             core_write;
  logic [13:0]      core_addr;
  logic [31:0]      core_wdata;
  logic [127:0]     core_word;
  logic             core_done;
  logic [31:0]      core_rdata;

  logic             access_go;
  logic             access_offset;
  logic             access_gain;
  logic             access_commit;
  logic             access_mask_read;
  logic             access_count;
  logic             access_clear;
  logic [31:0]      access_rdata;
  logic [1:0]       ring_bank;
  logic [7:0]       ring_address;

  logic             load;
  logic             load_pseudo;
  logic             load_first;
  logic             load_complete;
  logic [9:0]       offset;
  logic [11:0]      gain;
  logic             pair_valid;
  logic             pair_first;
  logic             pair_complete;
  logic [9:0]       pair_sample0;
  logic [9:0]       pair_sample1;

  logic [4:0][6:0]  points;
  logic             span_push;
  logic [5:0]       span_group;
  logic [3:0][6:0]  span_low;
  logic [3:0][6:0]  span_high;
  logic [3:0][2:0]  span_words;

  logic [3:0][4:0]   pending_words;
  logic [3:0][127:0] ram_word;
  logic [3:0]        lane_valid;
  logic [3:0][14:0]  lane_mask;
  logic [3:0][5:0]   lane_group;
  logic [3:0]        bank_idle;

  logic             realign_empty;
  logic [3:0][14:0] group_mask;
  logic [5:0]       group_address;
  logic [15:0]      count_data;
  logic             sweeping;
  logic             counter_idle;
  logic             unused_bits;

  // ring station
  mte_ring_station u_station (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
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
    .core_req       (core_req),
    .core_write     (core_write),
    .core_addr      (core_addr),
    .core_wdata     (core_wdata),
    .core_word      (core_word),
    .core_done      (core_done),
    .core_rdata     (core_rdata),
    .core_busy      (sweeping)
  );

  // core-side access decode
  assign access_offset    = core_addr == 14'h0000;
  assign access_gain      = core_addr == 14'h0001;
  assign access_commit    = core_addr == 14'h0008;
  assign access_mask_read = core_addr[13:12] == 2'b01;
  assign access_count     = core_addr[13:10] == 4'b1000;
  assign access_clear     = core_addr[13:6] == 8'b1001_0000;

  assign ring_bank    = access_commit ? core_wdata[3:2] : core_addr[5:4];
  assign ring_address = access_commit ? {core_wdata[9:4], core_wdata[1:0]} : {core_addr[11:6], core_addr[3:2]};

  always_comb begin
    access_rdata = 32'd0;
    if (access_offset) begin
      access_rdata[9:0] = offset;
    end else if (access_gain) begin
      access_rdata[11:0] = gain;
    end else if (access_mask_read) begin
      access_rdata = ram_word[core_addr[5:4]][32 * core_addr[1:0] +: 32];
    end else if (access_count) begin
      access_rdata[15:0] = count_data;
    end
  end

  // replay port and drain
  mte_admission u_admission (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .replay_valid  (replay_valid),
    .replay_first  (replay_first),
    .replay_last   (replay_last),
    .replay_ready  (replay_ready),
    .sweeping      (sweeping),
    .pair_valid    (pair_valid),
    .pair_complete (pair_complete),
    .pending_words (pending_words),
    .datapath_idle ((&bank_idle) && realign_empty && counter_idle),
    .load          (load),
    .load_pseudo   (load_pseudo),
    .load_first    (load_first),
    .load_complete (load_complete),
    .core_req      (core_req),
    .access_rdata  (access_rdata),
    .access_go     (access_go),
    .core_done     (core_done),
    .core_rdata    (core_rdata)
  );

  // front end
  mte_scaler u_scaler (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .replay_data   (replay_data),
    .load          (load),
    .load_pseudo   (load_pseudo),
    .load_first    (load_first),
    .load_complete (load_complete),
    .offset_write  (access_go && access_offset && core_write),
    .gain_write    (access_go && access_gain && core_write),
    .config_data   (core_wdata[11:0]),
    .offset        (offset),
    .gain          (gain),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_complete (pair_complete),
    .pair_sample0  (pair_sample0),
    .pair_sample1  (pair_sample1)
  );

  mte_interp u_interp (
    .clk          (clk),
    .pair_valid   (pair_valid),
    .pair_first   (pair_first),
    .pair_sample0 (pair_sample0),
    .pair_sample1 (pair_sample1),
    .points       (points)
  );

  mte_raster u_raster (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .pair_complete (pair_complete),
    .points        (points),
    .span_push     (span_push),
    .span_group    (span_group),
    .span_low      (span_low),
    .span_high     (span_high),
    .span_words    (span_words)
  );

  // mask banks, one for each lane
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    mte_bank u_bank (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .span_push     (span_push),
      .span_group    (span_group),
      .span_low      (span_low[bank]),
      .span_high     (span_high[bank]),
      .span_words    (span_words[bank]),
      .pending_words (pending_words[bank]),
      .ring_enable   (access_go && (access_commit || access_mask_read) && ring_bank == 2'(bank)),
      .ring_write    (core_write),
      .ring_address  (ring_address),
      .ring_word     (core_word),
      .ram_word      (ram_word[bank]),
      .lane_valid    (lane_valid[bank]),
      .lane_mask     (lane_mask[bank]),
      .lane_group    (lane_group[bank]),
      .idle          (bank_idle[bank])
    );
  end

  mte_realign u_realign (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_valid),
    .lane_mask  (lane_mask),
    .lane_group (lane_group[0]),
    .hit_valid  (hit_valid),
    .hit_mask   (group_mask),
    .hit_group  (group_address),
    .empty      (realign_empty)
  );

  assign hit_mask = group_mask;

  mte_counter u_counter (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hit_valid      (hit_valid),
    .hit_mask       (group_mask),
    .hit_group      (group_address),
    .access_go      (access_go),
    .access_count   (access_count),
    .access_clear   (access_clear),
    .access_write   (core_write),
    .access_address (core_addr[9:0]),
    .access_data    (core_wdata[15:0]),
    .count_data     (count_data),
    .sweeping       (sweeping),
    .idle           (counter_idle)
  );

  // scan chains are stitched in the layout
  assign scan_out    = 2'b00;
  assign unused_bits = ^{scan_in, core_wdata[31:16], lane_group[3:1]};

endmodule
