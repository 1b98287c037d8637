module mte_totals (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [7:0]          hit_valid,
  input  logic [7:0][59:0]    hit_mask,
  input  logic                write,
  input  logic [3:0]          write_region,
  input  logic [31:0]         write_data,
  output logic [15:1][31:0]   total
);

  logic [15:1][15:0] lanes_low;
  logic [15:1][15:0] lanes_high;
  logic [15:1][4:0]  count_low;
  logic [15:1][4:0]  count_high;
  logic [15:1][5:0]  increment;
  logic [15:1][4:0]  ones_low;
  logic [15:1][4:0]  ones_high;

  // region bits of every lane, channels 0-3 and 4-7
  always_comb begin
    for (int r = 1; r <= 15; r++) begin
      for (int k = 0; k < 4; k++) begin
        for (int l = 0; l < 4; l++) begin
          lanes_low[r][4*k+l]  = hit_valid[k] && hit_mask[k][15*l+r-1];
          lanes_high[r][4*k+l] = hit_valid[k+4] && hit_mask[k+4][15*l+r-1];
        end
      end
    end
  end

  always_comb begin
    for (int r = 1; r <= 15; r++) begin
      ones_low[r]  = '0;
      ones_high[r] = '0;
      for (int i = 0; i < 16; i++) begin
        ones_low[r]  = ones_low[r] + 5'(lanes_low[r][i]);
        ones_high[r] = ones_high[r] + 5'(lanes_high[r][i]);
      end
    end
  end

  // lane counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low  <= '0;
      count_high <= '0;
    end else begin
      for (int r = 1; r <= 15; r++) begin
        count_low[r]  <= ones_low[r];
        count_high[r] <= ones_high[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      for (int r = 1; r <= 15; r++) begin
        increment[r] <= 6'(count_low[r]) + 6'(count_high[r]);
      end
    end
  end

  // saturating totals, a ring write wins over hits
  // the increment is at most 32, so the upper bits are written as an incrementer
  // whose prefix ANDs come straight from the register, not as a 32-bit carry chain
  for (genvar r = 1; r <= 15; r++) begin : g_total
    logic [6:0]  low;
    logic [25:0] ones_below;
    logic [32:0] sum;

    assign low = {1'b0, total[r][5:0]} + {1'b0, increment[r]};

    assign ones_below[0] = 1'b1;

    for (genvar i = 1; i < 26; i++) begin : g_ones
      assign ones_below[i] = &total[r][5+i:6];
    end

    always_comb begin
      sum[5:0] = low[5:0];
      for (int i = 0; i < 26; i++) begin
        sum[6+i] = total[r][6+i] ^ (low[6] & ones_below[i]);
      end
      sum[32] = low[6] & ones_below[25] & total[r][31];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        total[r] <= '0;
      end else if (write && write_region == 4'(r)) begin
        total[r] <= write_data;
      end else if (sum[32]) begin
        total[r] <= '1;
      end else begin
        total[r] <= sum[31:0];
      end
    end
  end

endmodule
