// Core side of the register crossing

module timd_core_crossing (
  input  wire        clk,
  input  wire        clk_free,
  input  wire        reset,

  input  wire        config_request,
  input  wire        config_held_enable,
  input  wire [12:0] config_held_width,
  input  wire [12:0] config_held_height,
  output reg         config_ack,
  output reg         config_missing,

  output reg         status_request,
  output reg         status_held_busy,
  output reg         status_held_configured,
  output reg  [31:0] status_held_results,
  output reg  [31:0] status_held_cus,
  input  wire        status_ack,
  input  wire        status_refresh,

  input  wire        apply_allowed,
  output wire        config_waiting,
  output reg         config_enable,
  output reg  [12:0] picture_width,
  output reg  [12:0] picture_height,

  input  wire        cu_busy,
  input  wire        status_event,
  input  wire [31:0] results_count,
  input  wire [31:0] cus_count,

  output wire        busy
);

  wire config_request_sync;
  wire status_ack_sync;
  wire status_refresh_sync;

  reg       status_dirty;
  reg [4:0] status_guard;

  // Synchronize the fabric's levels on the free-running clock
  timd_sync u_config_request_sync (
    .clk      (clk_free),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  timd_sync u_status_ack_sync (
    .clk      (clk_free),
    .data_in  (status_ack),
    .data_out (status_ack_sync)
  );

  timd_sync u_status_refresh_sync (
    .clk      (clk_free),
    .data_in  (status_refresh),
    .data_out (status_refresh_sync)
  );

  // Apply a configuration only while the sequencer is idle
  assign config_waiting = config_request_sync & ~config_ack;

  wire config_capture = ~reset & config_waiting & apply_allowed;

  // Keep the acknowledge through a core reset so that the fabric never sees it withdrawn
  always @(posedge clk) begin
    config_ack <= config_request_sync & (config_ack | config_capture);
  end

  always @(posedge clk) begin
    if (reset) begin
      config_enable <= 1'b0;
      picture_width <= 13'd0;
      picture_height <= 13'd0;
      config_missing <= 1'b1;
    end else if (config_capture) begin
      config_enable <= config_held_enable;
      picture_width <= config_held_width;
      picture_height <= config_held_height;
      config_missing <= 1'b0;
    end
  end

  // Send the status whenever it has changed or the fabric asks for a fresh copy
  wire status_take = ~reset & status_dirty & ~status_request & ~status_ack_sync & (status_guard == 5'd0);

  // Hold off the first snapshot after a core reset, because the reset may have withdrawn a
  // request that the fabric is still synchronizing and the held status must stay stable
  always @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
      status_dirty <= 1'b1;
      status_guard <= 5'd31;
    end else begin
      if (status_take) begin
        status_request <= 1'b1;
      end else if (status_ack_sync) begin
        status_request <= 1'b0;
      end
      status_dirty <= (status_dirty & ~status_take) | status_event | config_capture | status_refresh_sync;
      if (status_guard != 5'd0) begin
        status_guard <= status_guard - 5'd1;
      end
    end
  end

  // Load the held status, which the core reset leaves alone
  always @(posedge clk) begin
    if (status_take) begin
      status_held_busy <= cu_busy;
      status_held_configured <= config_enable;
      status_held_results <= results_count;
      status_held_cus <= cus_count;
    end
  end

  assign busy = (config_request_sync ^ config_ack) | status_request | status_ack_sync | status_dirty |
                (status_guard != 5'd0) | status_refresh_sync;

endmodule
