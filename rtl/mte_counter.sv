module mte_counter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             hit_valid,
  input  logic [3:0][14:0] hit_mask,
  input  logic [5:0]       hit_group,
  input  logic             access_go,
  input  logic             access_count,
  input  logic             access_clear,
  input  logic             access_write,
  input  logic [9:0]       access_address,
  input  logic [15:0]      access_data,
  output logic [15:0]      count_data,
  output logic             sweeping,
  output logic             idle
);

  logic [3:0][3:0][2:0] step;
  logic                 add_valid;
  logic [5:0]           add_group;
  logic [3:0][3:0][2:0] add_step;
  logic [3:0][63:0]     read_data;
  logic [3:0][63:0]     base;
  logic [3:0][63:0]     total;
  logic                 write_valid;
  logic [5:0]           write_group;
  logic [3:0][63:0]     write_data;
  logic                 written_valid;
  logic [5:0]           written_group;
  logic [3:0][63:0]     written_data;
  logic [5:0]           sweep_address;
  logic [3:0]           count_region;
  logic                 ram_read;
  logic [5:0]           ram_read_address;
  logic                 ram_write;
  logic [5:0]           ram_write_address;

  // lanes per region, region 0 never counts
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      for (int slot = 0; slot < 4; slot++) begin
        step[ram][slot] = 3'd0;
        if (ram != 0 || slot != 0) begin
          for (int lane = 0; lane < 4; lane++) begin
            step[ram][slot] = step[ram][slot] + {2'b00, hit_mask[lane][4 * ram + slot - 1]};
          end
        end
      end
    end
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_group <= hit_group;
    add_step  <= step;
  end

  // add stage, forwarding the two writes the read did not see
  always_comb begin
    for (int ram = 0; ram < 4; ram++) begin
      if (write_valid && write_group == add_group) begin
        base[ram] = write_data[ram];
      end else if (written_valid && written_group == add_group) begin
        base[ram] = written_data[ram];
      end else begin
        base[ram] = read_data[ram];
      end
      for (int slot = 0; slot < 4; slot++) begin
        logic [16:0] sum;
        sum = {1'b0, base[ram][16 * slot +: 16]} + {14'd0, add_step[ram][slot]};
        total[ram][16 * slot +: 16] = sum[16] ? 16'hffff : sum[15:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid   <= 1'b0;
      written_valid <= 1'b0;
    end else begin
      write_valid   <= add_valid;
      written_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_group   <= add_group;
    write_data    <= total;
    written_group <= write_group;
    written_data  <= write_data;
  end

  // zero sweep after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping      <= 1'b1;
      sweep_address <= 6'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 6'd1;
      if (sweep_address == 6'd63) begin
        sweeping <= 1'b0;
      end
    end
  end

  // ring access
  always_ff @(posedge clk) begin
    if (access_go) begin
      count_region <= access_address[9:6];
    end
  end

  assign count_data = read_data[count_region[3:2]][16 * count_region[1:0] +: 16];

  assign ram_read          = hit_valid || (access_go && access_count && !access_write);
  assign ram_read_address  = access_go ? access_address[5:0] : hit_group;
  assign ram_write         = sweeping || write_valid || (access_go && access_write && (access_count || access_clear));
  assign ram_write_address = sweeping ? sweep_address : (write_valid ? write_group : access_address[5:0]);

  for (genvar ram = 0; ram < 4; ram++) begin : g_ram
    logic [63:0] ram_data;
    logic [63:0] ram_mask;

    always_comb begin
      if (write_valid) begin
        ram_data = write_data[ram];
      end else if (access_count && !sweeping) begin
        ram_data = {4{access_data}};
      end else begin
        ram_data = '0;
      end
      if (sweeping || write_valid || access_clear) begin
        ram_mask = '1;
      end else if (access_address[9:8] == 2'(ram)) begin
        ram_mask = 64'hffff << (16 * access_address[7:6]);
      end else begin
        ram_mask = '0;
      end
      if (ram == 0) begin
        ram_mask[15:0] = 16'h0000;
      end
    end

    mte_count_ram u_ram (
      .clk           (clk),
      .read          (ram_read),
      .read_address  (ram_read_address),
      .read_data     (read_data[ram]),
      .write         (ram_write),
      .write_address (ram_write_address),
      .write_data    (ram_data),
      .write_mask    (ram_mask)
    );
  end

  assign idle = !hit_valid && !add_valid && !write_valid;

  // the checks start at the first reset, since a random start may break them before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(access_go && !idle));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(access_go && sweeping));

endmodule
