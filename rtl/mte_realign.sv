module mte_realign (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       lane_valid,
  input  logic [3:0][14:0] lane_mask,
  input  logic [5:0]       lane_group,
  output logic             hit_valid,
  output logic [3:0][14:0] hit_mask,
  output logic [5:0]       hit_group,
  output logic             empty
);

  localparam int Depth       = 16;
  localparam int PointerBits = 4;

  logic [3:0]       lane_ready;
  logic [3:0][14:0] head_mask;
  logic [5:0]       head_group;
  logic             leave;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [PointerBits-1:0] write_pointer;
    logic [PointerBits-1:0] read_pointer;
    logic [PointerBits:0]   fill;
    logic                   entries_clock;
    logic [14:0]            entries [Depth];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer  <= '0;
        fill          <= '0;
      end else begin
        if (lane_valid[lane]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (leave) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (lane_valid[lane] && !leave) begin
          fill <= fill + 1'b1;
        end else if (leave && !lane_valid[lane]) begin
          fill <= fill - 1'b1;
        end
      end
    end

    mte_clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_valid[lane]),
      .scan_en (scan_en),
      .gclk    (entries_clock)
    );

    always_ff @(posedge entries_clock) begin
      entries[write_pointer] <= lane_mask[lane];
    end

    assign lane_ready[lane] = fill != '0;
    assign head_mask[lane]  = entries[read_pointer];

    if (lane == 0) begin : g_group
      logic [5:0] groups [Depth];

      always_ff @(posedge entries_clock) begin
        groups[write_pointer] <= lane_group;
      end

      assign head_group = groups[read_pointer];
    end

    // the checks start at the first reset, since a random start may break them before it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reset_seen <= 1'b1;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(lane_valid[lane] && !leave && fill == (PointerBits + 1)'(Depth)));
  end

  // a group leaves once all four lanes hold it
  assign leave = &lane_ready;
  assign empty = !(|lane_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
      hit_mask  <= '0;
    end else begin
      hit_valid <= leave;
      hit_mask  <= leave ? head_mask : '0;
    end
  end

  always_ff @(posedge clk) begin
    hit_group <= head_group;
  end

endmodule
