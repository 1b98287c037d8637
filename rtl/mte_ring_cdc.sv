module mte_ring_cdc #(
  parameter int WIDTH = 47
) (
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             core_rst_n,
  input  logic             ring_rst_n,
  input  logic             scan_en,

  // ring side, payload held stable by the caller from ring_start to ring_done
  input  logic             ring_start,
  input  logic [WIDTH-1:0] ring_payload,
  output logic             ring_done,
  output logic             ring_error,
  output logic [31:0]      ring_rdata,

  // core side
  output logic             core_req,
  output logic [WIDTH-1:0] core_payload,
  input  logic             core_done,
  input  logic [31:0]      core_rdata,
  input  logic             core_busy
);

  logic        ring_busy;
  logic        ring_req;
  logic        ack_seen;
  logic        ready_seen;

  logic        req_seen;
  logic        core_ack;
  logic        core_ready;
  logic        refused;
  logic [31:0] held_rdata;
  logic        capture;
  logic        capture_clk;

  // crossings
  mte_sync u_sync_ack (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ack),
    .q     (ack_seen)
  );

  mte_sync u_sync_ready (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_ready),
    .q     (ready_seen)
  );

  mte_sync u_sync_req (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ring_req),
    .q     (req_seen)
  );

  // ring side
  // a new request waits for the acknowledge of the previous one to fall; the core side
  // drops it within three clk cycles of the request falling, well inside a ring reset
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_busy  <= 1'b0;
      ring_req   <= 1'b0;
      ring_done  <= 1'b0;
      ring_error <= 1'b0;
    end else begin
      ring_done <= 1'b0;
      if (!ring_busy) begin
        if (ring_start && !ready_seen) begin
          ring_done  <= 1'b1;
          ring_error <= 1'b1;
        end else if (ring_start) begin
          ring_busy <= 1'b1;
          ring_req  <= !ack_seen;
        end
      end else if (ring_req && ack_seen) begin
        ring_busy  <= 1'b0;
        ring_req   <= 1'b0;
        ring_done  <= 1'b1;
        ring_error <= refused;
      end else begin
        ring_req <= ring_req || !ack_seen;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_rdata <= '0;
    end else if (ring_req && ack_seen) begin
      ring_rdata <= held_rdata;
    end
  end

  // core side
  // a request seen during the sweep, also one that was under way at a core reset, is
  // acknowledged at once with the error flag and has no effect
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
      core_req   <= 1'b0;
      core_ack   <= 1'b0;
      refused    <= 1'b0;
    end else begin
      core_ready <= !core_busy;
      if (core_req) begin
        if (core_done) begin
          core_req <= 1'b0;
          core_ack <= 1'b1;
          refused  <= 1'b0;
        end else if (!req_seen) begin
          core_req <= 1'b0;
        end
      end else if (core_ack) begin
        if (!req_seen) begin
          core_ack <= 1'b0;
        end
      end else if (req_seen) begin
        if (core_busy) begin
          core_ack <= 1'b1;
          refused  <= 1'b1;
        end else begin
          core_req <= 1'b1;
        end
      end
    end
  end

  // read data is kept through a core reset, so an acknowledge already sent stays valid
  always_ff @(posedge clk) begin
    if (core_req && core_done) begin
      held_rdata <= core_rdata;
    end
  end

  // request fields, copied once per request
  assign capture = req_seen && !core_req && !core_ack && !core_busy;

  mte_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    core_payload <= ring_payload;
  end

endmodule
