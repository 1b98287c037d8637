module mte_hit_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [59:0] in_mask,
  output logic        out_valid,
  output logic [59:0] out_mask
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_mask <= in_mask;
  end

endmodule
