module mte_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic meta;
  logic synced;
  logic spread;

  // synchronizer stages carry no reset, so the chain never clears itself
  always_ff @(posedge clk) begin
    meta   <= rst_pin_n;
    synced <= meta;
  end

  // distribution stages
  always_ff @(posedge clk) begin
    spread <= synced;
    rst_n  <= spread;
  end

endmodule
