module mte_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         span_push,
  input  logic [5:0]   span_group,
  input  logic [6:0]   span_low,
  input  logic [6:0]   span_high,
  input  logic [2:0]   span_words,
  output logic [4:0]   pending_words,
  input  logic         ring_enable,
  input  logic         ring_write,
  input  logic [7:0]   ring_address,
  input  logic [127:0] ring_word,
  output logic [127:0] ram_word,
  output logic         lane_valid,
  output logic [14:0]  lane_mask,
  output logic [5:0]   lane_group,
  output logic         idle
);

  logic       head_valid;
  logic [5:0] head_group;
  logic [6:0] head_low;
  logic [6:0] head_high;
  logic [1:0] word_step;
  logic [1:0] issue_word;
  logic       issue_end;
  logic       issue;
  logic       pop;

  logic       issue_valid;
  logic [5:0] issue_group;
  logic [4:0] issue_row_low;
  logic [4:0] issue_row_high;
  logic       issue_first;
  logic       issue_last;

  logic         read_valid;
  logic [127:0] read_word;
  logic [31:0]  read_rows;
  logic [5:0]   read_group;
  logic         read_first;
  logic         read_last;

  logic             decode_valid;
  logic [3:0][14:0] decoded;
  logic [3:0][14:0] decode_part;
  logic [5:0]       decode_group;
  logic             decode_first;
  logic             decode_last;

  logic [14:0] merged;
  logic [14:0] column_mask;
  logic [14:0] accumulated;

  mte_span_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (span_push),
    .push_group (span_group),
    .push_low   (span_low),
    .push_high  (span_high),
    .pop        (pop),
    .head_valid (head_valid),
    .head_group (head_group),
    .head_low   (head_low),
    .head_high  (head_high)
  );

  // issue, lowest word of the column first
  assign issue      = head_valid;
  assign issue_word = head_low[6:5] + word_step;
  assign issue_end  = issue_word == head_high[6:5];
  assign pop        = issue && issue_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_step     <= 2'd0;
      pending_words <= 5'd0;
    end else begin
      if (pop) begin
        word_step <= 2'd0;
      end else if (issue) begin
        word_step <= word_step + 2'd1;
      end
      pending_words <= pending_words + (span_push ? {2'b00, span_words} : 5'd0) - {4'd0, issue};
    end
  end

  mte_mask_ram u_ram (
    .clk        (clk),
    .enable     (issue || ring_enable),
    .write      (ring_enable && ring_write),
    .address    (ring_enable ? ring_address : {head_group, issue_word}),
    .write_data (ring_word),
    .read_data  (ram_word)
  );

  // issue stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_group    <= head_group;
    issue_row_low  <= word_step == 2'd0 ? head_low[4:0] : 5'd0;
    issue_row_high <= issue_end ? head_high[4:0] : 5'd31;
    issue_first    <= word_step == 2'd0;
    issue_last     <= issue_end;
  end

  // read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_word  <= ram_word;
    read_group <= issue_group;
    read_first <= issue_first;
    read_last  <= issue_last;
    for (int row = 0; row < 32; row++) begin
      read_rows[row] <= 5'(row) >= issue_row_low && 5'(row) <= issue_row_high;
    end
  end

  // decode stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= read_valid;
    end
  end

  always_comb begin
    decoded = '0;
    for (int part = 0; part < 4; part++) begin
      for (int row = 8 * part; row < 8 * part + 8; row++) begin
        for (int region = 1; region < 16; region++) begin
          decoded[part][region - 1] = decoded[part][region - 1] | (read_rows[row] && read_word[4 * row +: 4] == 4'(region));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    decode_group <= read_group;
    decode_first <= read_first;
    decode_last  <= read_last;
    decode_part  <= decoded;
  end

  // merge stage
  assign merged      = decode_part[0] | decode_part[1] | decode_part[2] | decode_part[3];
  assign column_mask = decode_first ? merged : accumulated | merged;

  always_ff @(posedge clk) begin
    if (decode_valid) begin
      accumulated <= column_mask;
    end
  end

  assign lane_valid = decode_valid && decode_last;
  assign lane_mask  = column_mask;
  assign lane_group = decode_group;
  assign idle       = !head_valid && !issue_valid && !read_valid && !decode_valid;

  // the checks start at the first reset, since a random start may break them before it
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(issue && pending_words == 5'd0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(ring_enable && !idle));

endmodule
