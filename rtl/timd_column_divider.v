// Line store column divider

module timd_column_divider (
  input  wire        clk,
  input  wire        reset,
  input  wire        start,
  input  wire [12:0] column,
  output wire        done,
  output wire [7:0]  address,
  output wire [1:0]  macro,
  output wire [2:0]  offset
);

  reg  [12:0] remainder;
  reg  [7:0]  quotient;
  reg  [3:0]  step;
  reg         running;

  wire [2:0]  bit_index = step[2:0];
  wire [12:0] divisor   = 13'd18 << bit_index;
  wire        fits      = remainder >= divisor;

  // Divide by 18, one quotient bit a cycle
  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      step <= 4'd0;
      remainder <= 13'd0;
      quotient <= 8'd0;
    end else if (start) begin
      running <= 1'b1;
      step <= 4'd7;
      remainder <= column;
      quotient <= 8'd0;
    end else if (running) begin
      quotient <= {quotient[6:0], fits};
      if (fits) begin
        remainder <= remainder - divisor;
      end
      if (step == 4'd0) begin
        running <= 1'b0;
      end
      step <= step - 4'd1;
    end
  end

  // Split the remainder into macro and offset
  wire [4:0] rest = remainder[4:0];

  assign done    = ~running & ~start;
  assign address = quotient;
  assign macro   = (rest >= 5'd12) ? 2'd2 : (rest >= 5'd6) ? 2'd1 : 2'd0;
  assign offset  = (rest >= 5'd12) ? rest[2:0] - 3'd4 : (rest >= 5'd6) ? rest[2:0] - 3'd6 : rest[2:0];

endmodule
