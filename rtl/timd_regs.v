// AHB register block

module timd_regs (
  input  wire        hclk,
  input  wire        hclk_free,
  input  wire        ahb_hresetn,

  input  wire        ahb_hsel,
  input  wire [11:0] ahb_haddr,
  input  wire [1:0]  ahb_htrans,
  input  wire        ahb_hwrite,
  input  wire [2:0]  ahb_hsize,
  input  wire [31:0] ahb_hwdata,
  input  wire        ahb_hready,
  output reg         ahb_hreadyout,
  output reg  [31:0] ahb_hrdata,
  output reg         ahb_hresp,

  output reg         config_request,
  output reg         config_held_enable,
  output reg  [12:0] config_held_width,
  output reg  [12:0] config_held_height,
  input  wire        config_ack,
  input  wire        config_missing,

  input  wire        status_request,
  input  wire        status_held_busy,
  input  wire        status_held_configured,
  input  wire [31:0] status_held_results,
  input  wire [31:0] status_held_cus,
  output reg         status_ack,
  output reg         status_refresh,

  output wire        busy
);

  localparam [31:0] BLOCK_ID = 32'h54494D44;

  reg        port_phase;
  reg [11:0] port_haddr;
  reg        port_hwrite;
  reg [2:0]  port_hsize;
  reg        port_hresetn;
  reg [31:0] port_hwdata;

  reg        control_enable;
  reg [12:0] picture_width;
  reg [12:0] picture_height;

  reg        write_control;
  reg        write_picture;
  reg        error_first;

  reg        dirty;
  reg [3:0]  guard;

  reg        status_stale;
  reg        status_armed;

  reg        copy_busy;
  reg        copy_configured;
  reg [31:0] copy_results;
  reg [31:0] copy_cus;

  wire config_ack_sync;
  wire config_missing_sync;
  wire status_request_sync;

  // Synchronize the core's levels on the free-running clock
  timd_sync u_config_ack_sync (
    .clk      (hclk_free),
    .data_in  (config_ack),
    .data_out (config_ack_sync)
  );

  timd_sync u_config_missing_sync (
    .clk      (hclk_free),
    .data_in  (config_missing),
    .data_out (config_missing_sync)
  );

  timd_sync u_status_request_sync (
    .clk      (hclk_free),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  // Copy the address phase and its controls on every edge
  // The raw ahb_hresetn takes part here and in the ahb_hresp load only, so that an address phase in
  // the first cycle after a fabric reset is taken, and ahb_hreadyout rises and ahb_hresp falls at
  // the first edge in reset.
  wire address_phase = ahb_hresetn & ahb_hsel & ahb_hready & ahb_htrans[1];
  wire legal = (port_hsize == 3'd2) & (port_haddr[1:0] == 2'd0);
  wire refused = port_phase & ~legal;

  always @(posedge hclk_free) begin
    port_phase <= address_phase;
    port_haddr <= ahb_haddr;
    port_hwrite <= ahb_hwrite;
    port_hsize <= ahb_hsize;
    port_hresetn <= ahb_hresetn;
  end

  // Insert one wait state for every transfer taken, and a second one for the ERROR response
  always @(posedge hclk_free) begin
    ahb_hreadyout <= ~ahb_hresetn | (~address_phase & ~refused);
  end

  // Copy the write data at the end of the wait state, the first data-phase cycle
  always @(posedge hclk) begin
    port_hwdata <= ahb_hwdata;
  end

  // Decode the data phase from the copies
  wire       reset = ~port_hresetn;
  wire       write_taken = port_phase & legal & port_hwrite;
  wire       read_taken = port_phase & legal & ~port_hwrite;
  wire [9:0] word = port_haddr[11:2];

  always @(posedge hclk) begin
    if (reset) begin
      write_control <= 1'b0;
      write_picture <= 1'b0;
      error_first <= 1'b0;
      ahb_hresp <= 1'b0;
    end else begin
      write_control <= write_taken & (word == 10'd1);
      write_picture <= write_taken & (word == 10'd2);
      error_first <= refused;
      ahb_hresp <= ahb_hresetn & (refused | error_first);
    end
  end

  // Commit a write one cycle after its wait state, from the copied write data
  wire        write_now = write_control | write_picture;
  wire        enable_next = write_control ? port_hwdata[0] : control_enable;
  wire [12:0] width_next = write_picture ? port_hwdata[12:0] : picture_width;
  wire [12:0] height_next = write_picture ? port_hwdata[28:16] : picture_height;

  always @(posedge hclk) begin
    if (reset) begin
      control_enable <= 1'b0;
      picture_width <= 13'd0;
      picture_height <= 13'd0;
    end else begin
      control_enable <= enable_next;
      picture_width <= width_next;
      picture_height <= height_next;
    end
  end

  // Start a transfer once the core side is known idle
  wire start = ~reset & ~config_request & ~config_ack_sync & (guard == 4'd0) & (dirty | write_now | config_missing_sync);

  // Hold off the first transfer after a reset, because the reset may have withdrawn a request
  // that the core is still synchronizing and the held data must stay stable until it is seen
  always @(posedge hclk) begin
    if (reset) begin
      config_request <= 1'b0;
      dirty <= 1'b0;
      guard <= 4'd15;
    end else begin
      if (start) begin
        config_request <= 1'b1;
      end else if (config_ack_sync) begin
        config_request <= 1'b0;
      end
      dirty <= ~start & (dirty | write_now);
      if (guard != 4'd0) begin
        guard <= guard - 4'd1;
      end
    end
  end

  // Load the held data, which the fabric reset leaves alone
  always @(posedge hclk) begin
    if (start) begin
      config_held_enable <= enable_next;
      config_held_width <= width_next;
      config_held_height <= height_next;
    end
  end

  // Capture the core status
  wire status_capture = ~reset & status_request_sync & ~status_ack;

  // Keep the acknowledge through a fabric reset so that the core never sees it withdrawn
  always @(posedge hclk) begin
    status_ack <= status_request_sync & (status_ack | status_capture);
  end

  // Keep the copies through a fabric reset and clear them while the core has no configuration,
  // because the core's status is then all zero and config_missing is reset only with the core
  always @(posedge hclk) begin
    if (config_missing_sync) begin
      copy_busy <= 1'b0;
      copy_configured <= 1'b0;
      copy_results <= 32'd0;
      copy_cus <= 32'd0;
    end else if (status_capture) begin
      copy_busy <= status_held_busy;
      copy_configured <= status_held_configured;
      copy_results <= status_held_results;
      copy_cus <= status_held_cus;
    end
  end

  // Hold pending after a transfer until a status copy taken after it arrives
  // A snapshot that the core took before the acknowledge can reach this side a cycle after it, so
  // a capture counts only once the request has been seen low after the acknowledge. The refresh
  // request makes the core send that snapshot even when its status has not changed.
  wire status_fresh = status_capture & (~status_stale | status_armed);

  always @(posedge hclk) begin
    if (reset) begin
      status_refresh <= 1'b1;
    end else if (config_request & config_ack_sync) begin
      status_refresh <= 1'b1;
    end else if (status_fresh) begin
      status_refresh <= 1'b0;
    end
  end

  always @(posedge hclk) begin
    if (reset) begin
      status_stale <= 1'b0;
      status_armed <= 1'b0;
    end else if (config_request & config_ack_sync) begin
      status_stale <= 1'b1;
      status_armed <= 1'b0;
    end else if (status_stale & ~status_request_sync) begin
      status_armed <= 1'b1;
    end else if (status_armed & status_capture) begin
      status_stale <= 1'b0;
      status_armed <= 1'b0;
    end
  end

  // Select the read data
  // A read's data phase starts at the earliest two cycles after a write's, when the write is committed.
  wire pending = dirty | write_now | config_request | status_stale;

  reg [31:0] read_value;

  always @(*) begin
    case (word)
      10'd0: read_value = BLOCK_ID;
      10'd1: read_value = {31'd0, control_enable};
      10'd2: read_value = {3'd0, picture_height, 3'd0, picture_width};
      10'd3: read_value = {29'd0, pending, copy_busy, copy_configured};
      10'd4: read_value = copy_results;
      10'd5: read_value = copy_cus;
      default: read_value = 32'd0;
    endcase
  end

  always @(posedge hclk) begin
    if (reset) begin
      ahb_hrdata <= 32'd0;
    end else if (read_taken) begin
      ahb_hrdata <= read_value;
    end
  end

  // Keep the clock running through reset, data phases, commits, ERROR responses and crossing traffic
  assign busy = reset | port_phase | write_now | error_first | ahb_hresp | dirty | config_request | config_ack_sync |
                (guard != 4'd0) | config_missing_sync | (status_request_sync ^ status_ack) | status_refresh | status_stale;

endmodule
