// Line store column divider

module timd_column_divider (
  input  wire        clk,
  input  wire        reset,
  input  wire        start,
  input  wire [12:0] column,
  output wire        done,
  output wire [7:0]  address,
  output wire [1:0]  macro,
  output wire [2:0]  offset,
  output wire [4:0]  rest
);

  reg  [12:0] remainder;
  reg  [7:0]  quotient;
  reg  [1:0]  step;
  reg         running;

  wire [12:0] divisor_high = 13'd36 << {step, 1'b0};
  wire [12:0] divisor_low  = 13'd18 << {step, 1'b0};
  wire        fits_high    = remainder >= divisor_high;
  wire [12:0] remainder_high = fits_high ? remainder - divisor_high : remainder;
  wire        fits_low     = remainder_high >= divisor_low;

  // Divide by 18, two quotient bits a cycle
  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      step <= 2'd0;
      remainder <= 13'd0;
      quotient <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      step <= 2'd3;
      remainder <= column;
      quotient <= 8'd0;
    end else if (running) begin
      quotient <= {quotient[5:0], fits_high, fits_low};
      remainder <= fits_low ? remainder_high - divisor_low : remainder_high;
      if (step == 2'd0) begin
        running <= 1'b0;
      end
      step <= step - 2'd1;
    end
  end

  // Split the remainder into macro and offset
  assign rest = remainder[4:0];

  assign done    = ~running & ~start;
  assign address = quotient;
  assign macro   = (rest >= 5'd12) ? 2'd2 : (rest >= 5'd6) ? 2'd1 : 2'd0;
  assign offset  = (rest >= 5'd12) ? rest[2:0] - 3'd4 : (rest >= 5'd6) ? rest[2:0] - 3'd6 : rest[2:0];

endmodule
