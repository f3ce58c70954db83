// Availability substitution

module timd_availability #(
  parameter LANES = 1
) (
  input  wire [LANES*10-1:0] data_in,
  input  wire [LANES-1:0]    unused,
  input  wire [LANES-1:0]    unavailable,
  input  wire [LANES-1:0]    beyond_right,
  output wire [LANES*10-1:0] data_out
);

  genvar lane;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : substitute
      wire [9:0] sample = data_in[lane*10 +: 10];
      wire       mid    = unavailable[lane] | beyond_right[lane];
      assign data_out[lane*10 +: 10] = unused[lane] ? 10'd0 : mid ? 10'd512 : sample;
    end
  endgenerate

endmodule
