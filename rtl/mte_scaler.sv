module mte_scaler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] replay_data,
  input  logic        load,
  input  logic        load_pseudo,
  input  logic        load_first,
  input  logic        load_complete,
  input  logic        offset_write,
  input  logic        gain_write,
  input  logic [11:0] config_data,
  output logic [9:0]  offset,
  output logic [11:0] gain,
  output logic        pair_valid,
  output logic        pair_first,
  output logic        pair_complete,
  output logic [9:0]  pair_sample0,
  output logic [9:0]  pair_sample1
);

  // (x - offset) * gain + 512 is taken as x * gain + bias, so no subtraction
  // stands between the port and the multiplier
  function automatic logic [9:0] scale(input logic [9:0] code, input logic [11:0] code_gain, input logic signed [22:0] code_bias);
    logic signed [22:0] product;
    logic signed [12:0] shifted;
    product = signed'({1'b0, code}) * signed'({1'b0, code_gain}) + code_bias;
    shifted = 13'(product >>> 10);
    if (shifted < -13'sd512) begin
      return 10'h200;
    end else if (shifted > 13'sd511) begin
      return 10'h1ff;
    end else begin
      return shifted[9:0];
    end
  endfunction

  logic signed [22:0] bias;
  logic [9:0]         scaled0;
  logic [9:0]         scaled1;

  assign scaled0 = scale(replay_data[9:0], gain, bias);
  assign scaled1 = scale(replay_data[19:10], gain, bias);

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset <= 10'd0;
      gain   <= 12'd128;
    end else begin
      if (offset_write) begin
        offset <= config_data[9:0];
      end
      if (gain_write) begin
        gain <= config_data;
      end
    end
  end

  // follows the configuration by one cycle, before the port reopens
  always_ff @(posedge clk) begin
    bias <= 23'sd512 - signed'({1'b0, offset}) * signed'({1'b0, gain});
  end

  // scaler register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid    <= 1'b0;
      pair_first    <= 1'b0;
      pair_complete <= 1'b0;
    end else begin
      pair_valid    <= load;
      pair_first    <= load && load_first;
      pair_complete <= load && load_complete;
    end
  end

  // a pseudo pair repeats the last sample of the record
  always_ff @(posedge clk) begin
    if (load) begin
      if (load_pseudo) begin
        pair_sample0 <= pair_sample1;
      end else begin
        pair_sample0 <= scaled0;
        pair_sample1 <= scaled1;
      end
    end
  end

endmodule
