// Template SATD

module timd_satd #(
  parameter LANES = 8
) (
  input  wire                 clk,
  input  wire                 reset,

  input  wire [LANES/4-1:0]   quad_valid,
  input  wire [10*LANES-1:0]  quad_predicted,
  input  wire [10*LANES-1:0]  quad_template,
  input  wire                 quad_slot,
  input  wire [2:0]           quad_entry,
  input  wire                 quad_last,

  output reg                  cost_valid,
  output reg                  cost_slot,
  output reg  [2:0]           cost_entry,
  output reg  [21:0]          cost,

  output wire                 busy
);

  localparam QUADS = LANES / 4;

  // Count block rows
  reg  [1:0] block_row;
  wire [1:0] quad_count;

  generate
    if (QUADS == 2) begin : g_count_two
      assign quad_count = {quad_valid[1] & quad_valid[0], quad_valid[1] ^ quad_valid[0]};
    end else begin : g_count_three
      assign quad_count = {1'b0, quad_valid[0]} + {1'b0, quad_valid[1]} + {1'b0, quad_valid[2]};
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      block_row <= 2'd0;
    end else begin
      block_row <= block_row + quad_count;
    end
  end

  // Row stage
  reg    [QUADS-1:0] row_valid;
  reg    [QUADS-1:0] row_open;
  reg  [2*QUADS-1:0] row_index;
  reg [52*QUADS-1:0] row_value;
  reg                row_slot;
  reg          [2:0] row_entry;
  reg                row_last;

  wire quad_any = |quad_valid;

  genvar group;
  generate
    for (group = 0; group < QUADS; group = group + 1) begin : g_row
      localparam [2:0] OFFSET = group;

      // Form the differences
      wire [12:0] difference0 = {3'd0, quad_template[40 * group + 9:40 * group]} - {3'd0, quad_predicted[40 * group + 9:40 * group]};
      wire [12:0] difference1 = {3'd0, quad_template[40 * group + 19:40 * group + 10]} - {3'd0, quad_predicted[40 * group + 19:40 * group + 10]};
      wire [12:0] difference2 = {3'd0, quad_template[40 * group + 29:40 * group + 20]} - {3'd0, quad_predicted[40 * group + 29:40 * group + 20]};
      wire [12:0] difference3 = {3'd0, quad_template[40 * group + 39:40 * group + 30]} - {3'd0, quad_predicted[40 * group + 39:40 * group + 30]};

      // Transform the row
      wire [12:0] sum01 = difference0 + difference1;
      wire [12:0] sum23 = difference2 + difference3;
      wire [12:0] step01 = difference0 - difference1;
      wire [12:0] step23 = difference2 - difference3;
      wire [51:0] transform = {step01 - step23, sum01 - sum23, step01 + step23, sum01 + sum23};

      wire [2:0] position = {1'b0, block_row} + OFFSET;

      always @(posedge clk) begin
        if (reset) begin
          row_valid[group] <= 1'b0;
        end else begin
          row_valid[group] <= quad_valid[group];
        end
      end

      always @(posedge clk) begin
        if (quad_any) begin
          row_value[52 * group +: 52] <= transform;
          row_index[2 * group +: 2] <= position[1:0];
          row_open[group] <= !position[2];
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (quad_any) begin
      row_slot <= quad_slot;
      row_entry <= quad_entry;
      row_last <= quad_last;
    end
  end

  // Collect the rows of a block
  reg  [155:0] pending;
  wire [207:0] block_rows;
  wire [3*QUADS-1:0] row_write;
  wire [QUADS-1:0] row_completes;

  genvar row;
  generate
    for (group = 0; group < QUADS; group = group + 1) begin : g_complete
      assign row_completes[group] = row_valid[group] && (row_index[2 * group +: 2] == 2'd3);
    end

    for (row = 0; row < 4; row = row + 1) begin : g_block_row
      localparam [1:0] ROW = row;

      wire [52*QUADS+51:0] pick;
      wire [QUADS-1:0]     take;
      assign pick[51:0] = 52'd0;

      for (group = 0; group < QUADS; group = group + 1) begin : g_source
        wire match = row_valid[group] && (row_index[2 * group +: 2] == ROW);
        assign take[group] = match && row_open[group];
        assign pick[52 * group + 103:52 * group + 52] = pick[52 * group + 51:52 * group] | ({52{take[group]}} & row_value[52 * group +: 52]);

        if (row < 3) begin : g_write
          assign row_write[3 * group + row] = match;
        end
      end

      if (row < 3) begin : g_pending
        assign block_rows[52 * row + 51:52 * row] = (|take) ? pick[52 * QUADS + 51:52 * QUADS] : pending[52 * row + 51:52 * row];
      end else begin : g_closing
        assign block_rows[207:156] = pick[52 * QUADS + 51:52 * QUADS];
      end
    end
  endgenerate

  // Keep rows of an unfinished block
  always @(posedge clk) begin : keep_rows
    integer source;
    integer target;
    for (source = 0; source < QUADS; source = source + 1) begin
      for (target = 0; target < 3; target = target + 1) begin
        if (row_write[3 * source + target]) begin
          pending[52 * target +: 52] <= row_value[52 * source +: 52];
        end
      end
    end
  end

  // Column stage
  reg          block_valid;
  reg          block_slot;
  reg    [2:0] block_entry;
  reg          block_last;
  reg  [239:0] coefficient;

  wire block_complete = |row_completes;

  genvar column;
  generate
    for (column = 0; column < 4; column = column + 1) begin : g_column
      wire [14:0] row0 = {{2{block_rows[13 * column + 12]}}, block_rows[13 * column + 12:13 * column]};
      wire [14:0] row1 = {{2{block_rows[52 + 13 * column + 12]}}, block_rows[52 + 13 * column + 12:52 + 13 * column]};
      wire [14:0] row2 = {{2{block_rows[104 + 13 * column + 12]}}, block_rows[104 + 13 * column + 12:104 + 13 * column]};
      wire [14:0] row3 = {{2{block_rows[156 + 13 * column + 12]}}, block_rows[156 + 13 * column + 12:156 + 13 * column]};

      // Transform the column
      wire [14:0] sum01 = row0 + row1;
      wire [14:0] sum23 = row2 + row3;
      wire [14:0] step01 = row0 - row1;
      wire [14:0] step23 = row2 - row3;

      always @(posedge clk) begin
        if (block_complete) begin
          coefficient[60 * column +: 60] <= {step01 - step23, sum01 - sum23, step01 + step23, sum01 + sum23};
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= block_complete;
    end
  end

  always @(posedge clk) begin
    if (block_complete) begin
      block_slot <= row_slot;
      block_entry <= row_entry;
      block_last <= row_last;
    end
  end

  // Absolute sum stage
  reg          sum_valid;
  reg          sum_slot;
  reg    [2:0] sum_entry;
  reg          sum_last;
  reg   [67:0] column_sum;

  function [13:0] magnitude;
    input [14:0] value;
    begin
      magnitude = value[14] ? 14'd0 - value[13:0] : value[13:0];
    end
  endfunction

  generate
    for (column = 0; column < 4; column = column + 1) begin : g_absolute
      wire [16:0] total = {3'd0, magnitude(coefficient[60 * column + 14:60 * column])}
                        + {3'd0, magnitude(coefficient[60 * column + 29:60 * column + 15])}
                        + {3'd0, magnitude(coefficient[60 * column + 44:60 * column + 30])}
                        + {3'd0, magnitude(coefficient[60 * column + 59:60 * column + 45])};

      always @(posedge clk) begin
        if (block_valid) begin
          column_sum[17 * column +: 17] <= total;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= block_valid;
    end
  end

  always @(posedge clk) begin
    if (block_valid) begin
      sum_slot <= block_slot;
      sum_entry <= block_entry;
      sum_last <= block_last;
    end
  end

  // Accumulate per candidate
  reg  [21:0] accumulated;
  wire [21:0] block_cost = {5'd0, column_sum[16:0]} + {5'd0, column_sum[33:17]} + {5'd0, column_sum[50:34]} + {5'd0, column_sum[67:51]};
  wire [21:0] running = accumulated + block_cost;

  always @(posedge clk) begin
    if (reset) begin
      accumulated <= 22'd0;
    end else if (sum_valid) begin
      accumulated <= sum_last ? 22'd0 : running;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= sum_valid && sum_last;
    end
  end

  always @(posedge clk) begin
    if (sum_valid && sum_last) begin
      cost_slot <= sum_slot;
      cost_entry <= sum_entry;
      cost <= running;
    end
  end

  assign busy = (|row_valid) || block_valid || sum_valid || cost_valid;

endmodule
