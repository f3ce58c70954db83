// Register block unit testbench

`timescale 1ps/1ps

module ICGx4_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Model the cell's latch, open while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

module regs_tb;

  localparam int HCLK_HALF = 1257;
  localparam int CLK_HALF = 500;
  localparam int DRIVE = 300;
  localparam int LAG_LIMIT = 32;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_PICTURE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_RESULTS = 12'h010;
  localparam logic [11:0] ADDR_CUS = 12'h014;

  typedef struct packed {
    logic        enable;
    logic [12:0] width;
    logic [12:0] height;
  } config_t;

  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'd0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 32'd0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire [31:0]  ahb_hrdata;
  wire         ahb_hresp;

  // Generate unrelated clocks
  always #HCLK_HALF hclk = ~hclk;

  initial begin
    #137;
    forever #CLK_HALF clk = ~clk;
  end

  // Only this slave is ever waited on
  assign ahb_hready = ahb_hreadyout;

  wire port_reset;
  wire core_reset;

  timd_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .port_reset (port_reset),
    .core_reset (core_reset)
  );

  wire        config_request;
  wire        config_held_enable;
  wire [12:0] config_held_width;
  wire [12:0] config_held_height;
  wire        config_ack;
  wire        config_missing;
  wire        status_request;
  wire        status_held_busy;
  wire        status_held_configured;
  wire [31:0] status_held_results;
  wire [31:0] status_held_cus;
  wire        status_ack;
  wire        status_refresh;

  // Gate both sides as the top does
  wire regs_busy;
  wire crossing_busy;
  wire hclk_gated;
  wire clk_gated;
  logic status_event = 1'b0;

  wire regs_enable = regs_busy;
  wire core_enable = crossing_busy | core_reset | status_event;

  timd_clock_gate u_gate_regs (
    .clk         (hclk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gated_clk   (hclk_gated)
  );

  timd_clock_gate u_gate_core (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_gated)
  );

  timd_regs u_regs (
    .hclk                   (hclk_gated),
    .hclk_free              (hclk),
    .ahb_hresetn            (ahb_hresetn),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .config_request         (config_request),
    .config_held_enable     (config_held_enable),
    .config_held_width      (config_held_width),
    .config_held_height     (config_held_height),
    .config_ack             (config_ack),
    .config_missing         (config_missing),
    .status_request         (status_request),
    .status_held_busy       (status_held_busy),
    .status_held_configured (status_held_configured),
    .status_held_results    (status_held_results),
    .status_held_cus        (status_held_cus),
    .status_ack             (status_ack),
    .status_refresh         (status_refresh),
    .busy                   (regs_busy)
  );

  logic        apply_allowed = 1'b1;
  logic        cu_busy = 1'b0;
  logic [31:0] results_count = 32'd0;
  logic [31:0] cus_count = 32'd0;
  wire         config_waiting;
  wire         config_enable;
  wire [12:0]  picture_width;
  wire [12:0]  picture_height;

  timd_core_crossing u_core (
    .clk                    (clk_gated),
    .clk_free               (clk),
    .reset                  (core_reset),
    .config_request         (config_request),
    .config_held_enable     (config_held_enable),
    .config_held_width      (config_held_width),
    .config_held_height     (config_held_height),
    .config_ack             (config_ack),
    .config_missing         (config_missing),
    .status_request         (status_request),
    .status_held_busy       (status_held_busy),
    .status_held_configured (status_held_configured),
    .status_held_results    (status_held_results),
    .status_held_cus        (status_held_cus),
    .status_ack             (status_ack),
    .status_refresh         (status_refresh),
    .apply_allowed          (apply_allowed),
    .config_waiting         (config_waiting),
    .config_enable          (config_enable),
    .picture_width          (picture_width),
    .picture_height         (picture_height),
    .cu_busy                (cu_busy),
    .status_event           (status_event),
    .results_count          (results_count),
    .cus_count              (cus_count),
    .busy                   (crossing_busy)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("regs_tb: FAIL %s (at %0t ps)", what, $time);
    end
  endtask

  // Count results as the sequencer would, cleared by the core reset
  int   bumps_asked = 0;
  int   bumps_done = 0;
  logic busy_last = 1'b0;

  always @(posedge clk) begin
    busy_last <= cu_busy;
    if (core_reset) begin
      results_count <= 32'd0;
      cus_count <= 32'd0;
      status_event <= 1'b0;
      bumps_done <= bumps_asked;
    end else if (bumps_done != bumps_asked) begin
      results_count <= results_count + 32'd1;
      cus_count <= cus_count + 32'd3;
      status_event <= 1'b1;
      bumps_done <= bumps_done + 1;
    end else begin
      status_event <= cu_busy != busy_last;
    end
  end

  // Log every configuration that the core applies
  logic [26:0] applied_log[$];
  time     applied_time[$];

  always @(posedge clk) begin
    if (u_core.config_capture) begin
      applied_log.push_back({config_held_enable, config_held_width, config_held_height});
      applied_time.push_back($time);
    end
  end

  // Check that the held data only moves while the core side is idle
  bit      held_seen = 1'b0;
  int      core_quiet_edges = 0;

  always @(posedge clk) begin
    if (u_core.config_request_sync | u_core.u_config_request_sync.stage1 | config_ack) begin
      core_quiet_edges <= 0;
    end else begin
      core_quiet_edges <= core_quiet_edges + 1;
    end
  end

  always @(config_held_enable or config_held_width or config_held_height) begin
    if (held_seen) begin
      check(core_quiet_edges >= 2, $sformatf("held data changed while the core side was not idle (quiet %0d)", core_quiet_edges));
    end
    held_seen = 1'b1;
  end

  // Check the four-phase rules, an acknowledge falls only after its request has fallen
  logic status_ack_last = 1'b0;
  logic status_request_seen = 1'b0;
  logic config_ack_last = 1'b0;
  logic config_request_seen = 1'b0;

  always @(posedge hclk) begin
    if (status_ack_last && !status_ack) begin
      check(!status_request_seen, "status acknowledge withdrawn while the request stands");
    end
    status_ack_last <= status_ack;
    status_request_seen <= u_regs.status_request_sync;
  end

  always @(posedge clk) begin
    if (config_ack_last && !config_ack) begin
      check(!config_request_seen, "configuration acknowledge withdrawn while the request stands");
    end
    config_ack_last <= config_ack;
    config_request_seen <= u_core.config_request_sync;
  end

  // Count gated edges for the idle check
  int regs_edges = 0;
  int core_edges = 0;

  always @(posedge hclk_gated) regs_edges++;
  always @(posedge clk_gated) core_edges++;

  // Time the status copy against the counter
  time results_changed_at = 0;
  int  lag_worst = 0;
  logic [31:0] results_seen = 32'd0;

  always @(posedge clk) begin
    if (bumps_done != bumps_asked) begin
      results_changed_at <= $time;
    end
  end

  task automatic hcycle();
    @(posedge hclk);
    #DRIVE;
  endtask

  task automatic hcycles(input int count);
    repeat (count) hcycle();
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  // Run one transfer, with an optional foreign address phase during the data phase
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input bit foreign_next,
                              output logic [31:0] read_data, output bit error);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'd2;
    ahb_hwrite = write;
    ahb_hsize = size;
    hcycle();
    if (foreign_next) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'd2;
      ahb_haddr = 12'h100;
      ahb_hwrite = 1'b0;
    end else begin
      bus_idle();
    end
    ahb_hwdata = write ? data : 32'hDEAD_BEEF;
    check(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0, "one OKAY wait state opens the data phase");
    hcycle();
    error = 1'b0;
    if (!ahb_hreadyout) begin
      check(ahb_hresp === 1'b1, "ERROR first cycle drives hresp");
      hcycle();
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1, "ERROR second cycle has hreadyout and hresp high");
      error = 1'b1;
    end else begin
      check(ahb_hresp === 1'b0, "OKAY response");
    end
    read_data = ahb_hrdata;
    hcycle();
    bus_idle();
    ahb_hwdata = 32'h0BAD_0BAD;
    check(ahb_hresp === 1'b0 && ahb_hreadyout === 1'b1, "bus returns to OKAY after the transfer");
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused, error);
    check(!error, $sformatf("write 0x%03x completes OKAY", address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(1'b0, address, 32'd0, 3'd2, 1'b0, data, error);
    check(!error, $sformatf("read 0x%03x completes OKAY", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    check(data === expected, $sformatf("%s: read 0x%08x, expected 0x%08x", what, data, expected));
  endtask

  function automatic config_t core_config();
    return {config_enable, picture_width, picture_height};
  endfunction

  task automatic wait_applied(input config_t expected, input int limit, output int waited);
    waited = 0;
    while (core_config() !== expected && waited < limit) begin
      @(posedge clk);
      #1;
      waited++;
    end
  endtask

  task automatic wait_not_pending(input int limit);
    logic [31:0] status;
    int tries = 0;
    do begin
      ahb_read(ADDR_STATUS, status);
      tries++;
    end while (status[2] && tries < limit);
    check(!status[2], "pending clears");
  endtask

  task automatic write_config(input config_t value);
    ahb_write(ADDR_PICTURE, {3'd0, value.height, 3'd0, value.width});
    ahb_write(ADDR_CONTROL, {31'd0, value.enable});
  endtask

  // Measure the write-to-core latency of one CONTROL write
  int latency_min_ns = 1000000;
  int latency_max_ns = 0;

  task automatic timed_control_write(input bit value);
    time written_at;
    int waited;
    config_t expected;
    expected = core_config();
    expected.enable = value;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_CONTROL;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    hcycle();
    bus_idle();
    ahb_hwdata = {31'd0, value};
    hcycle();
    @(posedge hclk);
    written_at = $time;
    #DRIVE;
    wait_applied(expected, 400, waited);
    check(core_config() === expected, "CONTROL write reaches the core");
    begin
      int latency_ns;
      latency_ns = int'(($time - written_at + 999) / 1000);
      if (latency_ns < latency_min_ns) latency_min_ns = latency_ns;
      if (latency_ns > latency_max_ns) latency_max_ns = latency_ns;
    end
    hcycles(2);
  endtask

  initial begin
    logic [31:0] data;
    bit error;
    int waited;
    config_t old_config;
    config_t new_config;
    config_t first_config;
    config_t second_config;

    $display("regs_tb: reset both domains");
    bus_idle();
    hcycles(4);
    ahb_hresetn = 1'b1;
    hcycles(2);
    rst_n = 1'b1;
    hcycles(40);

    $display("regs_tb: no unknown control outputs after reset, which only a four-state simulator can see");
    check((^{ahb_hreadyout, ahb_hresp, ahb_hrdata, regs_busy, crossing_busy}) !== 1'bx, "fabric outputs known");
    check((^{config_request, config_ack, config_missing, status_request, status_ack, status_refresh}) !== 1'bx,
          "crossing handshakes known");
    check((^{config_enable, picture_width, picture_height, config_waiting}) !== 1'bx, "core configuration known");

    $display("regs_tb: reset values and identifier");
    expect_read(ADDR_ID, 32'h54494D44, "ID");
    expect_read(ADDR_CONTROL, 32'd0, "CONTROL after reset");
    expect_read(ADDR_PICTURE, 32'd0, "PICTURE after reset");
    expect_read(ADDR_STATUS, 32'd0, "STATUS after reset");
    expect_read(ADDR_RESULTS, 32'd0, "RESULTS after reset");
    expect_read(ADDR_CUS, 32'd0, "CUS after reset");
    check(applied_log.size() == 1 && applied_log[0] === 27'd0, "core reset at power-up pulls the zero configuration once");

    $display("regs_tb: every register");
    ahb_write(ADDR_PICTURE, 32'hFFFF_FFFF);
    expect_read(ADDR_PICTURE, 32'h1FFF_1FFF, "PICTURE keeps only its fields");
    ahb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_read(ADDR_CONTROL, 32'h0000_0001, "CONTROL keeps only enable");
    ahb_write(ADDR_PICTURE, {3'd0, 13'd2160, 3'd0, 13'd3840});
    expect_read(ADDR_PICTURE, {3'd0, 13'd2160, 3'd0, 13'd3840}, "PICTURE 3840x2160");
    wait_not_pending(40);
    check(core_config() === {1'b1, 13'd3840, 13'd2160}, "core holds 3840x2160 enabled");
    expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS configured");
    ahb_write(ADDR_ID, 32'h1234_5678);
    expect_read(ADDR_ID, 32'h54494D44, "ID ignores writes");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS ignores writes");
    ahb_write(ADDR_RESULTS, 32'hFFFF_FFFF);
    expect_read(ADDR_RESULTS, 32'd0, "RESULTS ignores writes");
    ahb_write(ADDR_CUS, 32'hFFFF_FFFF);
    expect_read(ADDR_CUS, 32'd0, "CUS ignores writes");
    ahb_write(12'h018, 32'hFFFF_FFFF);
    expect_read(12'h018, 32'd0, "unlisted 0x018 reads 0");
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    expect_read(12'hFFC, 32'd0, "unlisted 0xFFC reads 0");
    expect_read(ADDR_PICTURE, {3'd0, 13'd2160, 3'd0, 13'd3840}, "PICTURE unchanged by other writes");

    $display("regs_tb: ERROR responses");
    ahb_transfer(1'b1, ADDR_CONTROL, 32'd0, 3'd0, 1'b0, data, error);
    check(error, "byte write gets ERROR");
    ahb_transfer(1'b1, ADDR_PICTURE, 32'd0, 3'd1, 1'b0, data, error);
    check(error, "halfword write gets ERROR");
    ahb_transfer(1'b1, ADDR_PICTURE, 32'd0, 3'd3, 1'b0, data, error);
    check(error, "doubleword write gets ERROR");
    ahb_transfer(1'b1, 12'h006, 32'd0, 3'd2, 1'b0, data, error);
    check(error, "misaligned write gets ERROR");
    ahb_transfer(1'b0, 12'h00D, 32'd0, 3'd2, 1'b0, data, error);
    check(error, "misaligned read gets ERROR");
    ahb_transfer(1'b0, ADDR_ID, 32'd0, 3'd0, 1'b0, data, error);
    check(error, "byte read gets ERROR");
    expect_read(ADDR_CONTROL, 32'd1, "refused write left CONTROL");
    expect_read(ADDR_PICTURE, {3'd0, 13'd2160, 3'd0, 13'd3840}, "refused writes left PICTURE");
    check(core_config() === {1'b1, 13'd3840, 13'd2160}, "refused writes sent nothing to the core");

    $display("regs_tb: write whose data phase has ahb_hsel low");
    hcycles(30);
    ahb_transfer(1'b1, ADDR_PICTURE, {3'd0, 13'd1080, 3'd0, 13'd1920}, 3'd2, 1'b1, data, error);
    check(!error, "write with foreign next address completes OKAY");
    expect_read(ADDR_PICTURE, {3'd0, 13'd1080, 3'd0, 13'd1920}, "data stored with ahb_hsel low");
    wait_not_pending(40);
    check(core_config() === {1'b1, 13'd1920, 13'd1080}, "core holds 1920x1080");

    $display("regs_tb: write followed at once by a read of the same register");
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_PICTURE;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    hcycle();
    ahb_hwdata = {3'd0, 13'd720, 3'd0, 13'd1280};
    ahb_hwrite = 1'b0;
    hcycle();
    check(ahb_hreadyout === 1'b1, "write completes after one wait state");
    hcycle();
    bus_idle();
    ahb_hwdata = 32'd0;
    check(ahb_hreadyout === 1'b0, "read address phase taken behind the write");
    hcycle();
    data = ahb_hrdata;
    hcycle();
    check(data === {3'd0, 13'd720, 3'd0, 13'd1280}, "read right behind the write returns the new value");
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_CONTROL;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    hcycle();
    ahb_hwdata = 32'd1;
    ahb_haddr = ADDR_STATUS;
    ahb_hwrite = 1'b0;
    hcycle();
    hcycle();
    bus_idle();
    hcycle();
    data = ahb_hrdata;
    hcycle();
    check(data[2] === 1'b1, "STATUS read right after a CONTROL write shows pending");
    wait_not_pending(40);

    $display("regs_tb: back-to-back writes with the bus never idle");
    ahb_hsel = 1'b1;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_PICTURE;
    hcycle();
    for (int i = 0; i < 6; i++) begin
      ahb_hwdata = {3'd0, 13'(100 + i), 3'd0, 13'(200 + i)};
      check(ahb_hreadyout === 1'b0, "wait state of each write");
      hcycle();
      check(ahb_hreadyout === 1'b1, "each write completes in its second cycle");
      if (i == 5) begin
        bus_idle();
      end
      hcycle();
    end
    ahb_hwdata = 32'd0;
    hcycle();
    expect_read(ADDR_PICTURE, {3'd0, 13'd105, 3'd0, 13'd205}, "last of six back-to-back writes");

    $display("regs_tb: IDLE and BUSY transfers and unselected cycles take no wait state");
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_CONTROL;
    ahb_hwrite = 1'b1;
    for (int i = 0; i < 8; i++) begin
      ahb_htrans = (i % 2 == 0) ? 2'd0 : 2'd1;
      hcycle();
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "IDLE or BUSY answered without a wait state");
    end
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd2;
    hcycle();
    check(ahb_hreadyout === 1'b1, "unselected NONSEQ answered without a wait state");
    bus_idle();
    hcycle();
    expect_read(ADDR_CONTROL, 32'd1, "IDLE and BUSY writes changed nothing");

    $display("regs_tb: crossing latency");
    for (int i = 0; i < 24; i++) begin
      hcycles(12);
      #(i * 97);
      timed_control_write(i % 2 == 0 ? 1'b0 : 1'b1);
    end
    $display("regs_tb: CONTROL write to core applied takes %0d to %0d clk cycles", latency_min_ns, latency_max_ns);
    check(latency_max_ns <= 4, "crossing latency within 4 clk cycles");

    $display("regs_tb: transfer with a write in flight");
    write_config({1'b1, 13'd640, 13'd480});
    wait_not_pending(40);
    apply_allowed = 1'b0;
    applied_log.delete();
    first_config = {1'b1, 13'd800, 13'd600};
    second_config = {1'b1, 13'd1024, 13'd768};
    ahb_write(ADDR_PICTURE, {3'd0, first_config.height, 3'd0, first_config.width});
    hcycles(10);
    check(config_request === 1'b1, "first transfer in flight");
    expect_read(ADDR_STATUS, 32'h0000_0005, "pending until the core applies the values");
    ahb_write(ADDR_PICTURE, {3'd0, second_config.height, 3'd0, second_config.width});
    expect_read(ADDR_STATUS, 32'h0000_0005, "pending while the core is busy");
    hcycles(20);
    check(core_config() === {1'b1, 13'd640, 13'd480}, "busy core keeps the old configuration");
    apply_allowed = 1'b1;
    wait_not_pending(60);
    check(applied_log.size() == 2, $sformatf("two transfers applied, saw %0d", applied_log.size()));
    check(applied_log.size() >= 1 && applied_log[0] === first_config, "first transfer carries its own values");
    check(core_config() === second_config, "core ends with the last values written");

    $display("regs_tb: status and counters");
    cu_busy = 1'b1;
    for (int i = 0; i < 40; i++) begin
      time started;
      int lag_cycles;
      bumps_asked++;
      @(posedge clk);
      @(posedge clk);
      started = $time;
      while (u_regs.copy_results !== results_count || u_regs.copy_busy !== 1'b1) begin
        @(posedge hclk);
        #1;
      end
      lag_cycles = int'(($time - started + 2 * HCLK_HALF - 1) / (2 * HCLK_HALF));
      if (lag_cycles > lag_worst) lag_worst = lag_cycles;
      repeat (i % 7) @(posedge clk);
    end
    expect_read(ADDR_RESULTS, 32'd40, "RESULTS after 40 results");
    expect_read(ADDR_CUS, 32'd120, "CUS after 120 descriptors");
    expect_read(ADDR_STATUS, 32'h0000_0003, "STATUS busy and configured");
    cu_busy = 1'b0;
    hcycles(LAG_LIMIT);
    expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS idle again");
    $display("regs_tb: status copy lags the core by at most %0d hclk cycles", lag_worst);
    check(lag_worst <= LAG_LIMIT, "status lag within 32 hclk cycles");

    $display("regs_tb: fabric reset alone keeps the core configuration");
    applied_log.delete();
    old_config = core_config();
    hcycles(5);
    ahb_hresetn = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_CONTROL;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    for (int i = 0; i < 4; i++) begin
      hcycle();
      ahb_hwdata = 32'd0;
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "slave in reset holds hreadyout high and hresp low");
    end
    bus_idle();
    ahb_hresetn = 1'b1;
    hcycles(2);
    expect_read(ADDR_CONTROL, 32'd0, "CONTROL cleared by the fabric reset");
    expect_read(ADDR_PICTURE, 32'd0, "PICTURE cleared by the fabric reset");
    hcycles(LAG_LIMIT);
    expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS refreshed after the fabric reset");
    expect_read(ADDR_RESULTS, 32'd40, "RESULTS refreshed after the fabric reset");
    check(core_config() === old_config, "core keeps its configuration");
    check(applied_log.size() == 0, "fabric reset starts no transfer");

    $display("regs_tb: address phase in the first cycle after the fabric reset");
    hcycles(3);
    ahb_hresetn = 1'b0;
    hcycles(3);
    ahb_hresetn = 1'b1;
    ahb_hsel = 1'b1;
    ahb_haddr = ADDR_PICTURE;
    ahb_htrans = 2'd2;
    ahb_hwrite = 1'b1;
    hcycle();
    bus_idle();
    ahb_hwdata = {3'd0, 13'd1088, 3'd0, 13'd1936};
    check(ahb_hreadyout === 1'b0, "first-cycle address phase gets its wait state");
    hcycle();
    hcycle();
    expect_read(ADDR_PICTURE, {3'd0, 13'd1088, 3'd0, 13'd1936}, "first-cycle write taken");

    $display("regs_tb: fabric reset in a wait state");
    for (int i = 0; i < 2; i++) begin
      ahb_hsel = 1'b1;
      ahb_haddr = i == 0 ? ADDR_CONTROL : 12'h006;
      ahb_htrans = 2'd2;
      ahb_hwrite = 1'b1;
      hcycle();
      bus_idle();
      ahb_hwdata = 32'd0;
      check(ahb_hreadyout === 1'b0, "wait state before the reset");
      ahb_hresetn = 1'b0;
      hcycle();
      check(ahb_hreadyout === 1'b1, "hreadyout high from the first edge that samples the reset");
      hcycle();
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0, "hresp low from the second edge in reset");
      ahb_hresetn = 1'b1;
      hcycle();
    end
    expect_read(ADDR_CONTROL, 32'd0, "CONTROL cleared by the reset in the wait state");
    write_config({1'b1, 13'd1936, 13'd1088});
    ahb_write(ADDR_CONTROL, 32'd1);
    wait_not_pending(60);
    check(core_config() === {1'b1, 13'd1936, 13'd1088}, "first-cycle write reaches the core");

    $display("regs_tb: fabric reset during a transfer");
    for (int i = 0; i < 48; i++) begin
      old_config = core_config();
      new_config = {1'b1, old_config.width ^ 13'h1555, old_config.height ^ 13'h0AAA};
      applied_log.delete();
      apply_allowed = (i % 3) != 0;
      bumps_asked += 2;
      ahb_write(ADDR_PICTURE, {3'd0, new_config.height, 3'd0, new_config.width});
      hcycles(i % 4);
      #((i * 211) % 2500);
      ahb_hresetn = 1'b0;
      #((i * 131) % 3000);
      apply_allowed = 1'b1;
      hcycles(1 + i % 3);
      ahb_hresetn = 1'b1;
      hcycles(40);
      foreach (applied_log[k]) begin
        check(applied_log[k] === new_config || applied_log[k] === old_config,
              $sformatf("iteration %0d applied a mixed configuration 0x%07x", i, applied_log[k]));
      end
      check(core_config() === old_config || core_config() === new_config, "core holds a whole configuration");
      write_config(new_config);
      wait_not_pending(60);
      check(core_config() === new_config, $sformatf("iteration %0d ends with the last values written", i));
    end

    $display("regs_tb: core reset followed by the automatic resend");
    write_config({1'b1, 13'd4096, 13'd2304});
    wait_not_pending(60);
    bumps_asked += 5;
    hcycles(LAG_LIMIT);
    check(results_count == 32'd141, "all results counted");
    expect_read(ADDR_RESULTS, 32'd141, "RESULTS before the core reset");
    for (int i = 0; i < 6; i++) begin
      applied_log.delete();
      #((i * 389) % 1000);
      rst_n = 1'b0;
      repeat (4 + i) @(posedge clk);
      #1;
      check(config_enable === 1'b0, "core reset clears the configuration");
      rst_n = 1'b1;
      @(negedge core_reset);
      begin
        time left_reset;
        left_reset = $time;
        wait_applied({1'b1, 13'd4096, 13'd2304}, 400, waited);
        check(core_config() === {1'b1, 13'd4096, 13'd2304}, "configuration resent without register access");
        if (i == 0) begin
          $display("regs_tb: resend applied %0d clk cycles after the core reset ends", int'(($time - left_reset) / 1000));
        end
      end
      check(applied_log.size() == 1, "exactly one resend");
      hcycles(LAG_LIMIT);
      expect_read(ADDR_RESULTS, 32'd0, "RESULTS cleared by the core reset");
      expect_read(ADDR_CUS, 32'd0, "CUS cleared by the core reset");
      expect_read(ADDR_STATUS, 32'h0000_0001, "STATUS configured after the resend");
    end

    $display("regs_tb: core reset during a transfer");
    for (int i = 0; i < 16; i++) begin
      ahb_write(ADDR_CONTROL, 32'd1);
      repeat (i) @(posedge clk);
      #1;
      rst_n = 1'b0;
      repeat (5) @(posedge clk);
      #1;
      rst_n = 1'b1;
      wait_applied({1'b1, 13'd4096, 13'd2304}, 400, waited);
      check(core_config() === {1'b1, 13'd4096, 13'd2304}, $sformatf("iteration %0d restores the configuration", i));
      wait_not_pending(60);
    end

    $display("regs_tb: core reset while a transfer waits");
    apply_allowed = 1'b0;
    ahb_write(ADDR_PICTURE, {3'd0, 13'd1600, 3'd0, 13'd2560});
    hcycles(10);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    apply_allowed = 1'b1;
    rst_n = 1'b1;
    wait_not_pending(60);
    check(core_config() === {1'b1, 13'd2560, 13'd1600}, "waiting transfer lands after the core reset");

    $display("regs_tb: STATUS and counters read at once after a short fabric reset");
    bumps_asked += 3;
    hcycles(LAG_LIMIT);
    expect_read(ADDR_RESULTS, 32'd3, "RESULTS before the short fabric resets");
    for (int low = 1; low <= 4; low++) begin
      hcycles(LAG_LIMIT);
      ahb_hresetn = 1'b0;
      hcycles(low);
      ahb_hresetn = 1'b1;
      expect_read(ADDR_STATUS, 32'h0000_0001, $sformatf("STATUS at once after a fabric reset of %0d cycle(s)", low));
      expect_read(ADDR_RESULTS, 32'd3, $sformatf("RESULTS at once after a fabric reset of %0d cycle(s)", low));
      expect_read(ADDR_CUS, 32'd9, $sformatf("CUS at once after a fabric reset of %0d cycle(s)", low));
    end

    $display("regs_tb: configured follows the enable once pending reads 0");
    ahb_write(ADDR_PICTURE, {3'd0, 13'd1600, 3'd0, 13'd2560});
    wait_not_pending(60);
    for (int i = 0; i < 12; i++) begin
      logic enable;
      int tries;
      enable = i % 2 == 0 ? 1'b0 : 1'b1;

      // Hold the core busy, then let it go idle and apply the values 0 to 5 clk cycles later,
      // so that the status copy of the busy change is on its way when the enable changes
      cu_busy = 1'b1;
      apply_allowed = 1'b0;
      ahb_write(ADDR_CONTROL, {31'd0, enable});
      hcycles(LAG_LIMIT);
      cu_busy = 1'b0;
      repeat (i / 2) @(posedge clk);
      apply_allowed = 1'b1;
      tries = 0;
      do begin
        ahb_read(ADDR_STATUS, data);
        tries++;
      end while (data[2] && tries < 60);
      check(!data[2], "pending clears");
      check(data[0] === enable, $sformatf("configured reads %b at the first read with pending 0 after CONTROL was written %b", data[0], enable));
      for (int k = 0; k < 2; k++) begin
        ahb_read(ADDR_STATUS, data);
        check(data[0] === enable, $sformatf("configured reads %b with pending 0 after CONTROL was written %b", data[0], enable));
      end
    end

    $display("regs_tb: one-edge fabric reset in an ERROR response");
    for (int position = 0; position < 3; position++) begin
      ahb_hsel = 1'b1;
      ahb_haddr = 12'h006;
      ahb_htrans = 2'd2;
      ahb_hwrite = 1'b0;
      ahb_hsize = 3'd2;
      hcycle();
      bus_idle();
      repeat (position) hcycle();
      check(ahb_hresp === (position != 0), "response cycle reached");
      ahb_hresetn = 1'b0;
      hcycle();
      ahb_hresetn = 1'b1;
      check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
            $sformatf("OKAY without a wait state after a one-edge reset at the end of response cycle %0d", position));
      hcycles(2);
    end

    $display("regs_tb: both gates close when idle");
    hcycles(60);
    regs_edges = 0;
    core_edges = 0;
    hcycles(200);
    check(regs_edges == 0, $sformatf("hclk gate closed in idle, %0d edges", regs_edges));
    check(core_edges == 0, $sformatf("clk gate closed in idle, %0d edges", core_edges));

    if (errors == 0) begin
      $display("regs_tb: PASS, %0d checks", checks);
      $finish;
    end else begin
      $display("regs_tb: FAIL, %0d of %0d checks failed", errors, checks);
      $fatal(1, "regs_tb failed");
    end
  end

  initial begin
    #20ms;
    $fatal(1, "regs_tb: timeout");
  end

endmodule
