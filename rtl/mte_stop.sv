module mte_stop (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [7:0]        hit_valid,
  input  logic [7:0][59:0]  hit_mask,

  input  logic              region_enable_write,
  input  logic              channel_enable_write,
  input  logic              fail_write,
  input  logic [14:0]       write_data,

  output logic [14:0]       region_enable,
  output logic [7:0]        channel_enable,
  output logic [7:0]        trig_hit,
  output logic              trig_fail
);

  logic [7:0][14:0] regions;
  logic [7:0]       hit;
  logic             clear;

  // enabled region in any lane of an enabled channel
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      regions[k] = hit_mask[k][14:0] | hit_mask[k][29:15] | hit_mask[k][44:30] | hit_mask[k][59:45];
      hit[k]     = hit_valid[k] && channel_enable[k] && |(regions[k] & region_enable);
    end
  end

  // a hit on its way keeps trig_fail set against a clear
  assign clear = fail_write && write_data[0] && hit == 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_enable  <= '1;
      channel_enable <= '1;
      trig_hit       <= '0;
      trig_fail      <= 1'b0;
    end else begin
      if (region_enable_write) begin
        region_enable <= write_data[14:0];
      end
      if (channel_enable_write) begin
        channel_enable <= write_data[7:0];
      end
      trig_hit <= hit;
      if (trig_hit != 8'd0) begin
        trig_fail <= 1'b1;
      end else if (clear) begin
        trig_fail <= 1'b0;
      end
    end
  end

endmodule
