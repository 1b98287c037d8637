module mte_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_pin_n,
  output logic [COPIES-1:0] rst_n
);

  logic meta;
  logic synced;
  logic spread;

  // synchronizer stages carry no reset, so the chain never clears itself
  always_ff @(posedge clk) begin
    meta   <= rst_pin_n;
    synced <= meta;
  end

  // distribution stages; the last one is copied for each far load, so that each
  // copy can sit beside its partition
  always_ff @(posedge clk) begin
    spread <= synced;
    rst_n  <= {COPIES{spread}};
  end

endmodule
