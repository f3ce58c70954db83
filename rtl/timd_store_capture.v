// Template capture of incoming beats

module timd_store_capture (
  input  wire         clk,
  input  wire         reset,

  input  wire         beat_accept,
  input  wire [12:0]  expected_row,
  input  wire [11:0]  expected_column,
  input  wire         capture_open,
  input  wire [11:0]  bank_x,
  input  wire [12:0]  bank_y,
  input  wire         bank_wt16,
  input  wire         bank_ht16,
  input  wire [5:0]   bank_length,
  input  wire [5:0]   top_last,
  input  wire         top_needed,
  input  wire         above_needed,
  input  wire         left_needed,
  input  wire [5:0]   left_rows,

  input  wire         beat_valid,
  input  wire         beat_narrow,
  input  wire [79:0]  beat_data,

  output wire         capture_valid,
  output wire [5:0]   capture_row,
  output wire [42:0]  capture_enable,
  output wire [429:0] capture_data,
  output wire         capture_done
);

  // Latch the next beat's offsets from the bank
  wire [13:0] row_offset    = {1'b0, expected_row} - {1'b0, bank_y} + 14'd5;
  wire [12:0] column_offset = {1'b0, expected_column} - {1'b0, bank_x} + 13'd4;
  wire        near = (row_offset < 14'd43) & ((column_offset[12:2] < 11'd11) | (column_offset[12:2] >= 11'h7FE));

  reg         hit_open;
  reg  [5:0]  hit_row;
  reg  [3:0]  hit_group;

  always @(posedge clk) begin
    if (reset) begin
      hit_open <= 1'b0;
    end else if (beat_accept) begin
      hit_open <= capture_open & near;
    end
    if (beat_accept) begin
      hit_row <= row_offset[5:0];
      hit_group <= column_offset[5:2];
    end
  end

  // Select the used lanes
  wire [5:0] template_right = bank_wt16 ? 6'd20 : 6'd12;
  wire [5:0] template_down  = bank_ht16 ? 6'd20 : 6'd12;
  wire       row_top        = (hit_row == 6'd0);
  wire       row_above      = (hit_row != 6'd0) & (hit_row < 6'd5);

  genvar lane;

  generate
    for (lane = 0; lane < 43; lane = lane + 1) begin : capture_lane
      localparam integer GROUP = (lane + 3) / 4 - 1;
      localparam [3:0]   HERE  = GROUP;
      localparam [3:0]   NEXT  = GROUP - 1;
      localparam integer LOW   = (lane + 3) % 4;
      localparam [5:0]   INDEX = lane;

      // Pick the beat sample
      wire first  = (hit_group == HERE);
      wire second = (hit_group == NEXT) & ~beat_narrow;
      wire [9:0] sample = first ? beat_data[LOW*10 +: 10] : beat_data[(LOW+4)*10 +: 10];

      // Check the region
      wire used;
      if (lane == 0) begin : edge_lane
        assign used = row_top | row_above | (hit_row < bank_length);
      end else if (lane < 5) begin : corner_lane
        assign used = row_top | row_above | (hit_row <= template_down);
      end else if (lane <= 20) begin : above_lane
        assign used = row_top ? (INDEX < bank_length) : row_above & (INDEX <= template_right);
      end else begin : top_lane
        assign used = row_top & (INDEX < bank_length);
      end

      assign capture_enable[lane] = hit_open & beat_valid & (first | second) & used;
      assign capture_data[lane*10 +: 10] = sample;
    end
  endgenerate

  // Find the row's last needed lane
  reg  [5:0] last_lane;
  reg        last_needed;

  always @(*) begin
    if (row_top) begin
      last_lane = top_last;
      last_needed = top_needed;
    end else if (row_above) begin
      last_lane = template_right;
      last_needed = above_needed;
    end else if (hit_row <= template_down) begin
      last_lane = 6'd4;
      last_needed = left_needed;
    end else begin
      last_lane = 6'd0;
      last_needed = left_needed & (hit_row < left_rows) & (hit_row < bank_length);
    end
  end

  wire [3:0] last_group = (last_lane[5:0] + 6'd3) >> 2;
  wire       last_hit   = (last_group == hit_group + 4'd1) | ((last_group == hit_group + 4'd2) & ~beat_narrow);

  assign capture_valid = hit_open & beat_valid;
  assign capture_row   = hit_row;
  assign capture_done  = hit_open & beat_valid & last_needed & last_hit;

endmodule
