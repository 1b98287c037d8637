module mte_interp (
  input  logic            clk,
  input  logic            pair_valid,
  input  logic            pair_first,
  input  logic [9:0]      pair_sample0,
  input  logic [9:0]      pair_sample1,
  output logic [4:0][6:0] points
);

  function automatic logic [6:0] clamp_row(input logic signed [10:0] value);
    if (value < 11'sd0) begin
      return 7'd0;
    end else if (value > 11'sd127) begin
      return 7'd127;
    end else begin
      return value[6:0];
    end
  endfunction

  function automatic logic signed [18:0] widen(input logic [9:0] sample);
    return 19'(signed'(sample));
  endfunction

  function automatic logic signed [18:0] times3(input logic [9:0] sample);
    return (widen(sample) <<< 1) + widen(sample);
  endfunction

  function automatic logic signed [18:0] times12(input logic [9:0] sample);
    return (widen(sample) <<< 3) + (widen(sample) <<< 2);
  endfunction

  function automatic logic signed [18:0] times37(input logic [9:0] sample);
    return (widen(sample) <<< 5) + (widen(sample) <<< 2) + widen(sample);
  endfunction

  function automatic logic signed [18:0] times156(input logic [9:0] sample);
    return (widen(sample) <<< 7) + (widen(sample) <<< 4) + (widen(sample) <<< 3) + (widen(sample) <<< 2);
  endfunction

  function automatic logic signed [18:0] times247(input logic [9:0] sample);
    return (widen(sample) <<< 8) - (widen(sample) <<< 3) - widen(sample);
  endfunction

  function automatic logic signed [18:0] times259(input logic [9:0] sample);
    return (widen(sample) <<< 8) + (widen(sample) <<< 1) + widen(sample);
  endfunction

  function automatic logic signed [18:0] times284(input logic [9:0] sample);
    return (widen(sample) <<< 8) + (widen(sample) <<< 4) + (widen(sample) <<< 3) + (widen(sample) <<< 2);
  endfunction

  function automatic logic signed [10:0] midpoint(input logic signed [18:0] sum);
    return 11'(sum >>> 8);
  endfunction

  logic [5:0][9:0]    history;
  logic signed [18:0] early_history;
  logic signed [18:0] middle_history;
  logic signed [18:0] late_history;
  logic signed [18:0] early_next;
  logic signed [18:0] middle_next;
  logic signed [18:0] late_next;
  logic signed [18:0] middle_sum;
  logic signed [18:0] late_sum;
  logic [6:0]         early_point;
  logic [6:0]         even_point;
  logic [6:0]         odd_point;
  logic signed [18:0] middle_total;
  logic signed [18:0] late_total;

  // The filter taps that fall on the history are summed as it loads, so only
  // the newest pair's taps are left for the raster stage. A first pair fills
  // the history with its first sample, which folds its taps into one weight.
  assign early_history  = times156(history[3]) + times156(history[4])
                        - times37(history[2]) - times37(history[5])
                        + times12(history[1])
                        - times3(history[0]);
  assign middle_history = times156(history[4]) + times156(history[5])
                        - times37(history[3])
                        + times12(history[2])
                        - times3(history[1]);
  assign late_history   = times156(history[5])
                        - times37(history[4])
                        + times12(history[3])
                        - times3(history[2]);

  always_comb begin
    if (pair_first) begin
      early_next  = times259(pair_sample0) - times3(pair_sample1) + 19'sd128;
      middle_next = times247(pair_sample0) + times12(pair_sample1) + 19'sd128;
      late_next   = times284(pair_sample0) - times37(pair_sample1) + 19'sd128;
    end else begin
      early_next  = early_history + times12(pair_sample0) - times3(pair_sample1) + 19'sd128;
      middle_next = middle_history - times37(pair_sample0) + times12(pair_sample1) + 19'sd128;
      late_next   = late_history + times156(pair_sample0) - times37(pair_sample1) + 19'sd128;
    end
  end

  // last six samples, oldest in index 0
  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (pair_first) begin
        history <= {pair_sample1, {5{pair_sample0}}};
      end else begin
        history <= {pair_sample1, pair_sample0, history[5:2]};
      end
      early_point <= clamp_row(midpoint(early_next));
      even_point  <= clamp_row(11'(signed'(pair_first ? pair_sample0 : history[4])));
      odd_point   <= clamp_row(11'(signed'(pair_first ? pair_sample0 : history[5])));
      middle_sum  <= middle_next;
      late_sum    <= late_next;
    end
  end

  // taps of the newest pair
  assign middle_total = middle_sum - times3(pair_sample0);
  assign late_total   = late_sum + times12(pair_sample0) - times3(pair_sample1);

  // predecessor point, then the four points of the group
  assign points[0] = early_point;
  assign points[1] = even_point;
  assign points[2] = clamp_row(midpoint(middle_total));
  assign points[3] = odd_point;
  assign points[4] = clamp_row(midpoint(late_total));

endmodule
