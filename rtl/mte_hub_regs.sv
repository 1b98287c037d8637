module mte_hub_regs (
  input  logic              clk,
  input  logic              ring_clk,
  input  logic              core_rst_n,
  input  logic              ring_rst_n,
  input  logic              scan_en,

  // ring side, fields held stable by the controller during the access
  input  logic              ring_start,
  input  logic              ring_write,
  input  logic [13:0]       ring_addr,
  input  logic [31:0]       ring_wdata,
  output logic              ring_done,
  output logic              ring_error,
  output logic [31:0]       ring_rdata,

  // clk side
  input  logic [15:1][31:0] total,
  input  logic [14:0]       region_enable,
  input  logic [7:0]        channel_enable,
  input  logic              trig_fail,
  output logic              total_write,
  output logic [3:0]        total_region,
  output logic              region_enable_write,
  output logic              channel_enable_write,
  output logic              fail_write,
  output logic [31:0]       write_data
);

  localparam logic [13:0] ADDR_REGION_ENABLE  = 14'h0010;
  localparam logic [13:0] ADDR_CHANNEL_ENABLE = 14'h0011;
  localparam logic [13:0] ADDR_FAIL           = 14'h0012;

  logic              mapped;
  logic              unmapped_done;
  logic              access_done;
  logic              access_error;
  logic [31:0]       access_rdata;

  logic              core_req;
  logic              core_write;
  logic [13:0]       core_addr;
  logic              core_done;
  logic              read_ready;
  logic [31:0]       read_data;
  logic [15:0][31:0] total_table;

  // unmapped addresses answer at once
  assign mapped = ring_addr != 14'h0000 && ring_addr <= ADDR_FAIL;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      unmapped_done <= 1'b0;
    end else begin
      unmapped_done <= ring_start && !mapped;
    end
  end

  assign ring_done  = unmapped_done || access_done;
  assign ring_error = unmapped_done || access_error;
  assign ring_rdata = unmapped_done ? 32'd0 : access_rdata;

  mte_ring_cdc #(
    .WIDTH (47)
  ) u_cdc (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .scan_en      (scan_en),
    .ring_start   (ring_start && mapped),
    .ring_payload ({ring_write, ring_addr, ring_wdata}),
    .ring_done    (access_done),
    .ring_error   (access_error),
    .ring_rdata   (access_rdata),
    .core_req     (core_req),
    .core_payload ({core_write, core_addr, write_data}),
    .core_done    (core_done),
    .core_rdata   (read_data),
    .core_busy    (1'b0)
  );

  assign total_table = {total, 32'd0};

  // register read in the first cycle of the request, access made in the second
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= core_req && !core_done;
    end
  end

  always_ff @(posedge clk) begin
    if (core_req && !read_ready) begin
      case (core_addr)
        ADDR_REGION_ENABLE:  read_data <= {17'd0, region_enable};
        ADDR_CHANNEL_ENABLE: read_data <= {24'd0, channel_enable};
        ADDR_FAIL:           read_data <= {31'd0, trig_fail};
        default:             read_data <= total_table[core_addr[3:0]];
      endcase
    end
  end

  assign core_done            = core_req && read_ready;
  assign total_write          = core_done && core_write && core_addr[13:4] == 10'd0;
  assign total_region         = core_addr[3:0];
  assign region_enable_write  = core_done && core_write && core_addr == ADDR_REGION_ENABLE;
  assign channel_enable_write = core_done && core_write && core_addr == ADDR_CHANNEL_ENABLE;
  assign fail_write           = core_done && core_write && core_addr == ADDR_FAIL;

endmodule
