// Template banks

module timd_template (
  input  wire          clk,
  input  wire          reset,

  input  wire          setup_valid,
  input  wire          setup_bank,
  input  wire          setup_wt16,
  input  wire          setup_ht16,
  input  wire          setup_above,
  input  wire          setup_left,

  input  wire          corner_write_valid,
  input  wire          corner_write_bank,
  input  wire [249:0]  corner_write_data,

  input  wire          row_write_valid,
  input  wire          row_write_bank,
  input  wire [2:0]    row_write_row,
  input  wire [37:0]   row_write_enable,
  input  wire [379:0]  row_write_data,

  input  wire          column_write_valid,
  input  wire          column_write_bank,
  input  wire [4:0]    column_write_pair,
  input  wire [9:0]    column_write_enable,
  input  wire [99:0]   column_write_data,

  input  wire [1:0]    capture_valid,
  input  wire [11:0]   capture_row,
  input  wire [85:0]   capture_enable,
  input  wire [859:0]  capture_data,

  output wire [1439:0] bank0_template,
  output wire [429:0]  bank0_top,
  output wire [429:0]  bank0_left,
  output wire          bank0_wt16,
  output wire          bank0_ht16,
  output wire          bank0_above_available,
  output wire          bank0_left_available,

  output wire [1439:0] bank1_template,
  output wire [429:0]  bank1_top,
  output wire [429:0]  bank1_left,
  output wire          bank1_wt16,
  output wire          bank1_ht16,
  output wire          bank1_above_available,
  output wire          bank1_left_available
);

  wire [2879:0] template_all;
  wire [859:0]  top_all;
  wire [859:0]  left_all;
  reg  [3:0]    flags [0:1];

  // Hold the geometry flags
  always @(posedge clk) begin
    if (reset) begin
      flags[0] <= 4'd0;
      flags[1] <= 4'd0;
    end else if (setup_valid) begin
      flags[setup_bank] <= {setup_left, setup_above, setup_ht16, setup_wt16};
    end
  end

  genvar b;
  genvar j;
  genvar i;

  generate
    for (b = 0; b < 2; b = b + 1) begin : bank
      wire [5:0]   hit_row   = capture_row[b*6 +: 6];
      wire [42:0]  hit_lanes = capture_enable[b*43 +: 43];
      wire [429:0] hit_data  = capture_data[b*430 +: 430];
      wire         corner_write = corner_write_valid & (corner_write_bank == b);
      wire         row_write    = row_write_valid & (row_write_bank == b);
      wire         column_write = column_write_valid & (column_write_bank == b);

      // Corner, captures first
      for (j = 0; j < 5; j = j + 1) begin : corner_row
        for (i = 0; i < 5; i = i + 1) begin : corner_lane
          localparam [5:0] ROW = j;
          reg  [9:0] value;
          wire       capture_hit = capture_valid[b] & (hit_row == ROW) & hit_lanes[i];
          always @(posedge clk) begin
            if (capture_hit) begin
              value <= hit_data[i*10 +: 10];
            end else if (corner_write) begin
              value <= corner_write_data[(5*j+i)*10 +: 10];
            end
          end
          if (j == 0) begin : top_lane
            assign top_all[b*430 + i*10 +: 10] = value;
          end
          if (i == 0) begin : left_lane
            assign left_all[b*430 + j*10 +: 10] = value;
          end
          if (j > 0 && i > 0) begin : template_lane
            assign template_all[b*1440 + (20*(j-1)+i-1)*10 +: 10] = value;
          end
        end
      end

      // Above rows
      for (j = 0; j < 5; j = j + 1) begin : above_row
        for (i = 5; i < ((j == 0) ? 43 : 21); i = i + 1) begin : above_lane
          localparam [5:0] HIT_ROW = j;
          reg  [9:0] value;
          wire       capture_hit = capture_valid[b] & (hit_row == HIT_ROW) & hit_lanes[i];
          localparam [2:0] ROW = j;
          wire       read_hit    = row_write & (row_write_row == ROW) & row_write_enable[i-5];
          always @(posedge clk) begin
            if (capture_hit) begin
              value <= hit_data[i*10 +: 10];
            end else if (read_hit) begin
              value <= row_write_data[(i-5)*10 +: 10];
            end
          end
          if (j == 0) begin : top_lane
            assign top_all[b*430 + i*10 +: 10] = value;
          end else begin : template_lane
            assign template_all[b*1440 + (20*(j-1)+i-1)*10 +: 10] = value;
          end
        end
      end

      // Left columns
      for (j = 5; j < 43; j = j + 1) begin : left_row
        for (i = 0; i < ((j <= 20) ? 5 : 1); i = i + 1) begin : left_lane
          localparam [5:0] ROW = j;
          reg  [9:0] value;
          wire       capture_hit = capture_valid[b] & (hit_row == ROW) & hit_lanes[i];
          localparam [4:0] PAIR = (j-5)/2;
          wire       read_hit    = column_write & (column_write_pair == PAIR)
                                 & column_write_enable[((j-5)%2)*5+i];
          always @(posedge clk) begin
            if (capture_hit) begin
              value <= hit_data[i*10 +: 10];
            end else if (read_hit) begin
              value <= column_write_data[(((j-5)%2)*5+i)*10 +: 10];
            end
          end
          if (i == 0) begin : reference_lane
            assign left_all[b*430 + j*10 +: 10] = value;
          end else begin : template_lane
            assign template_all[b*1440 + (80+4*(j-5)+i-1)*10 +: 10] = value;
          end
        end
      end
    end
  endgenerate

  // Drive the banks
  assign bank0_template = template_all[1439:0];
  assign bank0_top      = top_all[429:0];
  assign bank0_left     = left_all[429:0];
  assign bank1_template = template_all[2879:1440];
  assign bank1_top      = top_all[859:430];
  assign bank1_left     = left_all[859:430];

  assign bank0_wt16            = flags[0][0];
  assign bank0_ht16            = flags[0][1];
  assign bank0_above_available = flags[0][2];
  assign bank0_left_available  = flags[0][3];
  assign bank1_wt16            = flags[1][0];
  assign bank1_ht16            = flags[1][1];
  assign bank1_above_available = flags[1][2];
  assign bank1_left_available  = flags[1][3];

endmodule
