module mte_ring_ctrl (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // host port
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [3:0]  req_target,
  input  logic [13:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_valid,
  output logic        rsp_error,
  output logic [31:0] rsp_rdata,

  // ring
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_kind,
  output logic [3:0]  ring_out_hop,
  output logic [13:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_kind,
  input  logic [31:0] ring_in_data,

  // top registers
  output logic        hub_start,
  output logic        hub_write,
  output logic [13:0] hub_addr,
  output logic [31:0] hub_wdata,
  input  logic        hub_done,
  input  logic        hub_error,
  input  logic [31:0] hub_rdata
);

  logic       accept;
  logic       busy;
  logic       ring_answer;
  logic [3:0] position;

  assign accept      = req_valid && req_ready;
  assign ring_answer = ring_in_valid && ring_in_kind[1];

  // ring position of each channel
  always_comb begin
    case (req_target[2:0])
      3'd0:    position = 4'd1;
      3'd1:    position = 4'd0;
      3'd2:    position = 4'd6;
      3'd3:    position = 4'd7;
      3'd4:    position = 4'd2;
      3'd5:    position = 4'd5;
      3'd6:    position = 4'd3;
      default: position = 4'd4;
    endcase
  end

  // request held for the top registers
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      hub_write <= req_write;
      hub_addr  <= req_addr;
      hub_wdata <= req_wdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      req_ready      <= 1'b0;
      busy           <= 1'b0;
      hub_start      <= 1'b0;
      rsp_valid      <= 1'b0;
      rsp_error      <= 1'b0;
      rsp_rdata      <= '0;
      ring_out_valid <= 1'b0;
      ring_out_kind  <= '0;
      ring_out_hop   <= '0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
    end else begin
      hub_start      <= 1'b0;
      rsp_valid      <= 1'b0;
      rsp_error      <= 1'b0;
      rsp_rdata      <= '0;
      ring_out_valid <= 1'b0;
      ring_out_kind  <= '0;
      ring_out_hop   <= '0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
      if (accept) begin
        req_ready <= 1'b0;
        if (!req_target[3]) begin
          busy           <= 1'b1;
          ring_out_valid <= 1'b1;
          ring_out_kind  <= {1'b0, req_write};
          ring_out_hop   <= position;
          ring_out_addr  <= req_addr;
          ring_out_data  <= req_wdata;
        end else if (req_target[2:0] == 3'd0) begin
          busy      <= 1'b1;
          hub_start <= 1'b1;
        end else begin
          rsp_valid <= 1'b1;
          rsp_error <= 1'b1;
        end
      end else if (busy && ring_answer) begin
        busy      <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_error <= ring_in_kind[0];
        rsp_rdata <= ring_in_kind[0] || hub_write ? 32'd0 : ring_in_data;
      end else if (busy && hub_done) begin
        busy      <= 1'b0;
        rsp_valid <= 1'b1;
        rsp_error <= hub_error;
        rsp_rdata <= hub_error || hub_write ? 32'd0 : hub_rdata;
      end else if (!busy) begin
        req_ready <= 1'b1;
      end
    end
  end

endmodule
