module mte_replay_stage #(
  parameter int WIDTH = 22
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             pop;
  logic             head_free;
  logic             skid_next;

  assign push      = in_valid && in_ready;
  assign pop       = out_valid && out_ready;
  assign head_free = !out_valid || pop;
  assign skid_next = head_free ? skid_valid && push : skid_valid || push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= skid_valid || push;
      end
      skid_valid <= skid_next;
      in_ready   <= open && !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
    if (push && (skid_valid || !head_free)) begin
      skid_data <= in_data;
    end
  end

endmodule
