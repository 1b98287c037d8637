module mte_ring_station (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_kind,
  input  logic [3:0]   ring_in_hop,
  input  logic [13:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_kind,
  output logic [3:0]   ring_out_hop,
  output logic [13:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,

  output logic         core_req,
  output logic         core_write,
  output logic [13:0]  core_addr,
  output logic [31:0]  core_wdata,
  output logic [127:0] core_word,
  input  logic         core_done,
  input  logic [31:0]  core_rdata,
  input  logic         core_busy
);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_DONE  = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  logic [3:0]   staged;
  logic [31:0]  mask_data [4];
  logic [127:0] mask_word;

  logic         claim;
  logic         pass;
  logic         write;
  logic [1:0]   part;
  logic         is_offset;
  logic         is_gain;
  logic         is_staged;
  logic         is_mask_data;
  logic         is_commit;
  logic         is_mask_read;
  logic         is_count;
  logic         is_group_clear;
  logic         core_access;
  logic         local_access;
  logic [31:0]  local_rdata;

  logic         held_write;
  logic         held_commit;
  logic [13:0]  held_addr;
  logic [31:0]  held_wdata;

  logic         access_done;
  logic         access_error;
  logic [31:0]  access_rdata;

  // address decode
  assign claim = ring_in_valid && !ring_in_kind[1] && ring_in_hop == 4'd0;
  assign pass  = ring_in_valid && !claim;
  assign write = ring_in_kind[0];
  assign part  = ring_in_addr[1:0];

  assign is_offset      = ring_in_addr == 14'h0000;
  assign is_gain        = ring_in_addr == 14'h0001;
  assign is_staged      = ring_in_addr == 14'h0002;
  assign is_mask_data   = ring_in_addr[13:2] == 12'h001;
  assign is_commit      = ring_in_addr == 14'h0008;
  assign is_mask_read   = ring_in_addr[13:12] == 2'b01;
  assign is_count       = ring_in_addr[13:10] == 4'b1000 && ring_in_addr[9:6] != 4'd0;
  assign is_group_clear = ring_in_addr[13:6] == 8'h90;

  assign core_access = is_offset
                    || is_gain
                    || (is_commit && write && staged == 4'hf)
                    || (is_mask_read && !write)
                    || is_count
                    || (is_group_clear && write);

  assign local_access = (is_staged && !write) || is_mask_data;

  assign mask_word = {mask_data[3], mask_data[2], mask_data[1], mask_data[0]};

  always_comb begin
    if (is_staged) begin
      local_rdata = {28'd0, staged};
    end else if (write) begin
      local_rdata = '0;
    end else begin
      local_rdata = mask_data[part];
    end
  end

  // held request
  always_ff @(posedge ring_clk) begin
    if (claim && core_access) begin
      held_write  <= write;
      held_commit <= is_commit;
      held_addr   <= ring_in_addr;
      held_wdata  <= ring_in_data;
    end
  end

  // staged mask word
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      staged    <= '0;
      mask_data <= '{default: '0};
    end else if (claim && is_mask_data && write) begin
      staged[part]    <= 1'b1;
      mask_data[part] <= ring_in_data;
    end else if (access_done && !access_error && held_commit) begin
      staged <= '0;
    end
  end

  // outgoing flit
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_kind  <= KIND_READ;
      ring_out_hop   <= '0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_kind  <= KIND_READ;
      ring_out_hop   <= '0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
      if (access_done) begin
        ring_out_valid <= 1'b1;
        ring_out_kind  <= access_error ? KIND_ERROR : KIND_DONE;
        ring_out_addr  <= held_addr;
        ring_out_data  <= access_error || held_write ? 32'd0 : access_rdata;
      end else if (claim) begin
        ring_out_valid <= 1'b1;
        ring_out_addr  <= ring_in_addr;
        if (local_access) begin
          ring_out_kind <= KIND_DONE;
          ring_out_data <= local_rdata;
        end else if (!core_access) begin
          ring_out_kind <= KIND_ERROR;
        end else begin
          ring_out_valid <= 1'b0;
          ring_out_addr  <= '0;
        end
      end else if (pass) begin
        ring_out_valid <= 1'b1;
        ring_out_kind  <= ring_in_kind;
        ring_out_hop   <= ring_in_kind[1] ? ring_in_hop : ring_in_hop - 4'd1;
        ring_out_addr  <= ring_in_addr;
        ring_out_data  <= ring_in_data;
      end
    end
  end

  // core-side handshake
  mte_ring_cdc #(
    .WIDTH (175)
  ) u_cdc (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .scan_en      (scan_en),
    .ring_start   (claim && core_access),
    .ring_payload ({mask_word, held_write, held_addr, held_wdata}),
    .ring_done    (access_done),
    .ring_error   (access_error),
    .ring_rdata   (access_rdata),
    .core_req     (core_req),
    .core_payload ({core_word, core_write, core_addr, core_wdata}),
    .core_done    (core_done),
    .core_rdata   (core_rdata),
    .core_busy    (core_busy)
  );

endmodule
