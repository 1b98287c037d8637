module mte_span_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       push,
  input  logic [5:0] push_group,
  input  logic [6:0] push_low,
  input  logic [6:0] push_high,
  input  logic       pop,
  output logic       head_valid,
  output logic [5:0] head_group,
  output logic [6:0] head_low,
  output logic [6:0] head_high
);

  localparam int Depth       = 16;
  localparam int PointerBits = 4;

  logic [PointerBits-1:0] write_pointer;
  logic [PointerBits-1:0] read_pointer;
  logic [PointerBits:0]   fill;
  logic                   entries_clock;
  logic [19:0]            entries [Depth];

  // pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        fill <= fill + 1'b1;
      end else if (pop && !push) begin
        fill <= fill - 1'b1;
      end
    end
  end

  // entry storage
  mte_clock_gate u_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (entries_clock)
  );

  always_ff @(posedge entries_clock) begin
    entries[write_pointer] <= {push_group, push_low, push_high};
  end

  assign head_valid = fill != '0;
  assign {head_group, head_low, head_high} = entries[read_pointer];

  // the checks start at the first reset, since a random start may break them before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(push && !pop && fill == (PointerBits + 1)'(Depth)));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(pop && !head_valid));

endmodule
