module mte_raster (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            pair_valid,
  input  logic            pair_first,
  input  logic            pair_complete,
  input  logic [4:0][6:0] points,
  output logic            span_push,
  output logic [5:0]      span_group,
  output logic [3:0][6:0] span_low,
  output logic [3:0][6:0] span_high,
  output logic [3:0][2:0] span_words
);

  logic [5:0] group_count;
  logic       window_first;

  // column group within the window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_count <= 6'd0;
    end else if (pair_valid) begin
      if (pair_first) begin
        group_count <= 6'd0;
      end else if (pair_complete) begin
        group_count <= group_count + 6'd1;
      end
    end
  end

  assign window_first = group_count == 6'd0;
  assign span_push    = pair_valid && pair_complete;
  assign span_group   = group_count;

  // spans from the predecessor to each point; the word count compares only
  // the points' words, so it need not wait for the row compare
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (points[lane] < points[lane + 1]) begin
        span_low[lane]  = points[lane];
        span_high[lane] = points[lane + 1];
      end else begin
        span_low[lane]  = points[lane + 1];
        span_high[lane] = points[lane];
      end
      if (points[lane][6:5] < points[lane + 1][6:5]) begin
        span_words[lane] = {1'b0, points[lane + 1][6:5]} - {1'b0, points[lane][6:5]} + 3'd1;
      end else begin
        span_words[lane] = {1'b0, points[lane][6:5]} - {1'b0, points[lane + 1][6:5]} + 3'd1;
      end
      if (lane == 0 && window_first) begin
        span_low[lane]   = points[1];
        span_high[lane]  = points[1];
        span_words[lane] = 3'd1;
      end
    end
  end

endmodule
