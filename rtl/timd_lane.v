// Template prediction lane

module timd_lane (
  input  wire        clk,
  input  wire        filter_enable,
  input  wire        round_enable,

  input  wire [9:0]  sample0,
  input  wire [9:0]  sample1,
  input  wire [9:0]  sample2,
  input  wire [9:0]  sample3,
  input  wire [2:0]  tap0_magnitude,
  input  wire [6:0]  tap1,
  input  wire [5:0]  tap2,
  input  wire [2:0]  tap3_magnitude,
  input  wire [15:0] addend,

  output reg  [9:0]  predicted
);

  // Outer taps are never positive, so they are kept as magnitudes and subtracted
  wire [16:0] product1 = {7'd0, sample1} * {10'd0, tap1};
  wire [15:0] product2 = {6'd0, sample2} * {10'd0, tap2};
  wire [13:0] product0 = {4'd0, sample0} * {11'd0, tap0_magnitude};
  wire [13:0] product3 = {4'd0, sample3} * {11'd0, tap3_magnitude};

  reg  [16:0] inner_product1;
  reg  [15:0] inner_product2;
  reg  [14:0] outer_sum;

  // Multiply, keeping the large products apart so that their sum falls in the next stage
  always @(posedge clk) begin
    if (filter_enable) begin
      inner_product1 <= product1;
      inner_product2 <= product2;
      outer_sum <= {1'b0, product0} + {1'b0, product3};
    end
  end

  // Sum, round and shift
  wire [19:0] total = {3'd0, inner_product1} + {4'd0, inner_product2} + {4'd0, addend} + 20'd32 - {5'd0, outer_sum};
  wire        negative = total[19];
  wire        overflow = |total[18:16];

  // Clip to the sample range
  always @(posedge clk) begin
    if (round_enable) begin
      if (negative) begin
        predicted <= 10'd0;
      end else if (overflow) begin
        predicted <= 10'd1023;
      end else begin
        predicted <= total[15:6];
      end
    end
  end

endmodule
