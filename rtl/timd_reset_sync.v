// Core reset synchronizer

module timd_reset_sync (
  input  wire clk,
  input  wire reset_n_in,
  input  wire scan_mode,
  output wire port_reset,
  output wire core_reset
);

  reg stage1;
  reg stage2;
  reg stage3;

  // Synchronize both edges of the reset
  always @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Clear the port handshakes one cycle ahead of the logic behind them
  assign port_reset = scan_mode ? ~reset_n_in : (stage2 | stage3);
  assign core_reset = scan_mode ? ~reset_n_in : stage3;

endmodule
