// TIMD top-level testbench

module timd_tb;

  localparam integer MAX_CUS = 8192;
  localparam integer MAX_BEATS = 32768;
  localparam integer MAX_RESULTS = 8192;
  localparam [31:0] NO_BEAT = 32'hFFFF_FFFF;
  localparam integer WATCHDOG_CYCLES = 5000;
  localparam integer LATENCY_LIMIT = 131;

  // Cycle budget of a CU with the 16x16 template, at 8 lanes with six candidates of 18 cycles,
  // from the port register of the beat to the result register, with no wait in the skid
  // buffer. The bench counts to the first edge that samples res_valid high, which is one cycle more.
  localparam integer BUDGET_16X16 = 1 + 2 + 2 + 6 * 18 + 3 + 4 + 1 + 4 + 1;
  localparam integer LATENCY_16X16 = BUDGET_16X16 + 1;

  // The last needed beat may wait up to 3 cycles in the rec_ skid buffer when the store stalls
  // just before it: after a beat that merges a line-store word (the first or last beat of a CU
  // row in the bottom five rows of a CTU row) or at the switch after a CU's last beat.
  localparam integer SKID_WAIT_MAX = 3;
  localparam integer SKID_WAIT_BEATS = 3;

  // A beat in the bottom five rows of a CTU row, or in the last row of a CU four rows high, can
  // also wait behind its CU's corner saves. For a CU with the 16x16 template that wait is at most
  // 4 cycles, which the specification's cycle budget names.
  localparam integer SAVE_WAIT_MAX = 4;

  // Sustained rate and full-rate bursts at the ports
  localparam integer CYCLES_PER_CU_LIMIT = 128;
  localparam integer BEAT_BURST_MIN = 32;
  localparam integer CU_BURST_MIN = 3;

  // Copies of STATUS and the counters may lag the core by 32 hclk cycles
  localparam integer STATUS_LAG = 36;

  // Register map
  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CONTROL = 12'h004;
  localparam [11:0] ADDR_PICTURE = 12'h008;
  localparam [11:0] ADDR_STATUS = 12'h00C;
  localparam [11:0] ADDR_RESULTS = 12'h010;
  localparam [11:0] ADDR_CUS = 12'h014;
  localparam [31:0] ID_VALUE = 32'h5449_4D44;
  localparam [31:0] PICTURE_MASK = 32'h1FFF_1FFF;
  localparam [31:0] STATUS_CONFIGURED = 32'h1;
  localparam [31:0] STATUS_PENDING = 32'h4;

  // Slave responses that the bench expects at the next hclk edge
  localparam integer RESPONSE_ANY = 0;
  localparam integer RESPONSE_READY = 1;
  localparam integer RESPONSE_WAIT = 2;
  localparam integer AHB_WAIT_LIMIT = 8;

  // AHB encodings
  localparam [1:0] HTRANS_IDLE = 2'b00;
  localparam [1:0] HTRANS_BUSY = 2'b01;
  localparam [1:0] HTRANS_NONSEQ = 2'b10;
  localparam [2:0] HSIZE_BYTE = 3'b000;
  localparam [2:0] HSIZE_HALF = 3'b001;
  localparam [2:0] HSIZE_WORD = 3'b010;
  localparam [2:0] HSIZE_DOUBLE = 3'b011;

  // Clocks and resets
  real period_ns = 1.0;
  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg ahb_hresetn = 1'b0;

  // Core ports
  reg         cu_valid = 1'b0;
  reg  [63:0] cu_data = 64'd0;
  reg         rec_valid = 1'b0;
  reg  [79:0] rec_data = 80'd0;
  reg  [26:0] rec_tag = 27'd0;
  reg         res_ready = 1'b0;
  wire        cu_ready;
  wire        rec_ready;
  wire        res_valid;
  wire [47:0] res_data;

  // AHB ports
  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'd0;
  reg  [1:0]  ahb_htrans = HTRANS_IDLE;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = HSIZE_WORD;
  reg  [31:0] ahb_hwdata = 32'd0;
  wire        ahb_hready;
  wire        ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire        ahb_hresp;

  // Scan held off
  wire [8:0]  scan_out;

  timd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cu_valid      (cu_valid),
    .cu_ready      (cu_ready),
    .cu_data       (cu_data),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_data      (rec_data),
    .rec_tag       (rec_tag),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // Run options
  string test_name = "";
  string case_name = "";
  string cases_dir = "tests/cases";
  integer seed = 1;
  bit stalls = 1'b0;
  bit late_record = 1'b0;
  bit measure_latency = 1'b1;
  bit glitch_on = 1'b0;

  // Vectors
  reg [31:0] meta_mem [0:7];
  reg [63:0] cu_mem [0:MAX_CUS-1];
  reg [143:0] rec_mem [0:MAX_BEATS-1];
  reg [95:0] res_mem [0:MAX_RESULTS-1];
  reg [63:0] cu_hold_mem [0:MAX_CUS-1];
  reg [63:0] rec_hold_mem [0:MAX_BEATS-1];
  reg [31:0] res_hold_mem [0:MAX_RESULTS-1];
  bit cu_held = 1'b0;
  bit beat_held = 1'b0;
  bit result_held_back = 1'b0;
  integer derived_before [0:MAX_CUS];
  integer result_descriptor [0:MAX_RESULTS-1];
  integer cu_of_beat [0:MAX_BEATS-1];
  bit skid_wait [0:MAX_RESULTS-1];
  bit save_wait [0:MAX_RESULTS-1];
  integer skid_wait_total = 0;
  integer save_wait_total = 0;
  integer picture_width = 0;
  integer picture_height = 0;
  integer cu_total = 0;
  integer beat_total = 0;
  integer result_total = 0;
  reg [31:0] picture_value = 32'd0;

  // Stream state
  bit streaming = 1'b0;
  bit checks_on = 1'b0;
  bit cu_blocked = 1'b1;
  bit idle_check = 1'b0;
  reg [47:0] idle_data = 48'd0;
  longint cycle = 0;
  longint last_progress = 0;
  integer cu_offered = 0;
  integer cu_accepted = 0;
  integer beat_offered = 0;
  integer beat_accepted = 0;
  integer cus_complete = 0;
  integer result_count = 0;
  integer cu_gap = 0;
  bit cu_lag = 1'b0;
  integer beat_gap = 0;
  integer beats_of_cu = 0;
  integer ready_hold = 0;
  bit result_seen = 1'b0;
  bit result_held = 1'b0;
  reg [47:0] result_held_data = 48'd0;
  bit tb_busy = 1'b0;
  bit stream_finished = 1'b0;
  longint beat_cycle [0:MAX_BEATS-1];
  longint cu_cycle [0:MAX_CUS-1];
  reg [31:0] random_state = 32'h1;
  bit record_hold = 1'b0;
  bit record_after_last = 1'b0;

  // Figures
  longint first_result_cycle = 0;
  longint last_result_cycle = 0;
  real first_result_ns = 0.0;
  real last_result_ns = 0.0;
  integer latency_worst = -1;
  integer latency_count = 0;
  integer budget_count = 0;
  integer budget_worst = -1;
  integer skid_count = 0;
  integer skid_worst = -1;
  integer save_count = 0;
  integer save_worst = -1;
  integer beat_burst = 0;
  integer beat_burst_longest = 0;
  integer cu_burst = 0;
  integer cu_burst_longest = 0;
  integer beat_offers_pending = 0;
  integer beat_stalls_pending = 0;

  // Reset tracking in clk cycles
  integer edges_low = 0;
  integer edges_high = 0;
  bit ports_quiet = 1'b0;

  // Fabric side
  integer hclk_count = 0;
  bit data_phase_ours = 1'b0;
  reg other_hreadyout = 1'b1;
  integer expect_response = RESPONSE_ANY;
  integer ahb_wait_states = 0;
  bit history_busy [0:63];
  integer history_cus [0:63];
  integer history_results [0:63];

  // AHB transfer list for back-to-back word accesses
  reg        transfer_write [0:7];
  reg [11:0] transfer_addr [0:7];
  reg [31:0] transfer_wdata [0:7];
  reg [31:0] transfer_rdata [0:7];

  // Verdict
  integer error_count = 0;
  integer error_limit = 8;
  string first_error = "";
  bit finished = 1'b0;

  // The slave owning the data phase drives ahb_hready. The bench plays the other slave.
  assign ahb_hready = data_phase_ours ? ahb_hreadyout : other_hreadyout;

  // Verdict and errors
  task automatic finish_run;
    if (!finished) begin
      finished = 1'b1;
      $display("timd_tb: %0d clk cycles, %0.1f ns", cycle, $realtime);
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
      $finish;
    end
  endtask

  task automatic report_error(input string message);
    if (!finished) begin
      error_count = error_count + 1;
      if (error_count == 1)
        first_error = message;
      $display("ERROR at %0.1f ns: %s", $realtime, message);
      if (error_count >= error_limit)
        finish_run();
    end
  endtask

  task automatic fatal(input string message);
    report_error(message);
    finish_run();
  endtask

  function automatic bit is_derived(input [63:0] descriptor);
    is_derived = descriptor[31]
               && descriptor[27:25] >= 3'd1 && descriptor[27:25] <= 3'd4
               && descriptor[30:28] >= 3'd1 && descriptor[30:28] <= 3'd4;
  endfunction

  function automatic [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    next_random = value ^ (value << 5);
  endfunction

  function automatic string direction(input bit write);
    if (write)
      direction = "write";
    else
      direction = "read";
  endfunction

  function automatic bit has_full_template(input [63:0] descriptor);
    has_full_template = descriptor[27:25] >= 3'd2 && descriptor[30:28] >= 3'd2;
  endfunction

  function automatic string describe_result(input [47:0] value);
    describe_result = $sformatf("mode %0d/%0d weight %0d/%0d tag %h flags %b",
                                value[6:0], value[13:7], value[20:14], value[27:21], value[43:28], value[47:44]);
  endfunction

  // A result's last needed beat may wait in the skid buffer when one of the beats just before it
  // can stall the store
  function automatic bit waits_in_skid(input integer result);
    reg [63:0] writer;
    reg [31:0] needed;
    integer beat;
    integer first;
    integer row;
    integer column;
    integer writer_x;
    integer writer_w;
    needed = res_mem[result][79:48];
    waits_in_skid = 1'b0;
    if (needed == NO_BEAT || needed == 0)
      return 1'b0;
    first = needed >= SKID_WAIT_BEATS ? needed - SKID_WAIT_BEATS : 0;
    for (beat = first; beat < needed; beat = beat + 1) begin
      writer = cu_mem[cu_of_beat[beat]];
      writer_x = writer[11:0];
      writer_w = 4 << writer[27:25];
      row = rec_mem[beat][104:92];
      column = rec_mem[beat][91:80];
      if (rec_mem[beat][106])
        waits_in_skid = 1'b1;
      if (row % 128 >= 123 && (column == writer_x || column + (rec_mem[beat][105] ? 4 : 8) == writer_x + writer_w))
        waits_in_skid = 1'b1;
    end
  endfunction

  // Find a last needed beat that the corner saves of its own CU may hold
  function automatic bit waits_for_saves(input integer result);
    reg [63:0] writer;
    reg [31:0] needed;
    integer row;
    integer writer_y;
    needed = res_mem[result][79:48];
    if (needed == NO_BEAT)
      return 1'b0;
    writer = cu_mem[cu_of_beat[needed]];
    writer_y = writer[24:12];
    row = rec_mem[needed][104:92];
    waits_for_saves = row % 128 >= 123 || (writer[30:28] == 0 && row == writer_y + 3);
  endfunction

  // A held descriptor waits for beats and results taken before it
  function automatic bit descriptor_released(input integer descriptor);
    descriptor_released = beat_accepted >= cu_hold_mem[descriptor][31:0]
                       && result_count >= cu_hold_mem[descriptor][63:32];
  endfunction

  // A held beat waits for descriptors taken before it, then for a number of cycles after the last of them
  function automatic bit beat_released(input integer beat);
    integer descriptors;
    descriptors = rec_hold_mem[beat][31:0];
    beat_released = cu_accepted >= descriptors
                 && (descriptors == 0 || cycle >= cu_cycle[descriptors - 1] + rec_hold_mem[beat][63:32]);
  endfunction

  // A held result is not taken before the descriptors given for it have been accepted
  function automatic bit result_released(input integer result);
    result_released = result >= result_total || cu_accepted >= res_hold_mem[result];
  endfunction

  // Vector loading
  task automatic check_readable(input string path);
    integer handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("cannot open %s", path));
    $fclose(handle);
  endtask

  function automatic bit file_exists(input string path);
    integer handle;
    handle = $fopen(path, "r");
    file_exists = handle != 0;
    if (handle != 0)
      $fclose(handle);
  endfunction

  task automatic load_case;
    string base;
    integer index;
    integer derived;
    integer lasts;

    base = {cases_dir, "/", case_name, "/"};
    check_readable({base, "meta.hex"});
    check_readable({base, "cu.hex"});
    check_readable({base, "rec.hex"});
    check_readable({base, "res.hex"});
    cu_held = file_exists({base, "cu_hold.hex"});
    beat_held = file_exists({base, "rec_hold.hex"});
    result_held_back = file_exists({base, "res_hold.hex"});
    if (finished)
      return;

    // Fill with a pattern no valid line can hold, to catch short files
    for (index = 0; index < 8; index = index + 1)
      meta_mem[index] = 32'hFFFF_FFFF;
    for (index = 0; index < MAX_CUS; index = index + 1)
      cu_mem[index] = {64{1'b1}};
    for (index = 0; index < MAX_BEATS; index = index + 1)
      rec_mem[index] = {144{1'b1}};
    for (index = 0; index < MAX_RESULTS; index = index + 1)
      res_mem[index] = {96{1'b1}};

    $readmemh({base, "meta.hex"}, meta_mem);
    for (index = 0; index < 6; index = index + 1)
      if (meta_mem[index] == 32'hFFFF_FFFF)
        fatal($sformatf("%smeta.hex has no line %0d", base, index));
    picture_width = meta_mem[0];
    picture_height = meta_mem[1];
    cu_total = meta_mem[2];
    beat_total = meta_mem[3];
    result_total = meta_mem[4];
    picture_value = {3'd0, picture_height[12:0], 3'd0, picture_width[12:0]};
    if (cu_total < 1 || cu_total >= MAX_CUS || beat_total < 1 || beat_total >= MAX_BEATS
        || result_total >= MAX_RESULTS)
      fatal($sformatf("%s: counts %0d/%0d/%0d out of range", case_name, cu_total, beat_total, result_total));
    if (finished)
      return;

    $readmemh({base, "cu.hex"}, cu_mem);
    $readmemh({base, "rec.hex"}, rec_mem);
    $readmemh({base, "res.hex"}, res_mem);
    if (cu_mem[cu_total - 1] == {64{1'b1}} || cu_mem[cu_total] != {64{1'b1}})
      fatal($sformatf("%scu.hex does not hold %0d descriptors", base, cu_total));
    if (rec_mem[beat_total - 1] == {144{1'b1}} || rec_mem[beat_total] != {144{1'b1}})
      fatal($sformatf("%srec.hex does not hold %0d beats", base, beat_total));
    if ((result_total > 0 && res_mem[result_total - 1] == {96{1'b1}}) || res_mem[result_total] != {96{1'b1}})
      fatal($sformatf("%sres.hex does not hold %0d results", base, result_total));
    if (finished)
      return;

    // Check that descriptors, beats and results agree
    derived = 0;
    for (index = 0; index < cu_total; index = index + 1) begin
      derived_before[index] = derived;
      if (is_derived(cu_mem[index])) begin
        if (derived < MAX_RESULTS)
          result_descriptor[derived] = index;
        if (derived < result_total && res_mem[derived][43:28] != cu_mem[index][54:39])
          fatal($sformatf("result %0d has tag %h, descriptor %0d has %h",
                          derived, res_mem[derived][43:28], index, cu_mem[index][54:39]));
        derived = derived + 1;
      end
    end
    derived_before[cu_total] = derived;
    if (derived != result_total)
      fatal($sformatf("%0d derived descriptors against %0d results", derived, result_total));
    lasts = 0;
    for (index = 0; index < beat_total; index = index + 1) begin
      if (rec_mem[index][106])
        lasts = lasts + 1;
      if (rec_mem[index][143:112] > result_total)
        fatal($sformatf("beat %0d waits for %0d results", index, rec_mem[index][143:112]));
    end
    if (lasts != cu_total)
      fatal($sformatf("%0d last beats against %0d descriptors", lasts, cu_total));
    for (index = 0; index < result_total; index = index + 1)
      if (res_mem[index][79:48] != NO_BEAT && res_mem[index][79:48] >= beat_total)
        fatal($sformatf("result %0d needs beat %0d of %0d", index, res_mem[index][79:48], beat_total));
    if (finished)
      return;

    // Read the stimulus order of a case that holds descriptors or beats back
    for (index = 0; index < MAX_CUS; index = index + 1)
      cu_hold_mem[index] = cu_held ? {64{1'b1}} : 64'd0;
    for (index = 0; index < MAX_BEATS; index = index + 1)
      rec_hold_mem[index] = beat_held ? {64{1'b1}} : 64'd0;
    if (cu_held) begin
      $readmemh({base, "cu_hold.hex"}, cu_hold_mem);
      if (cu_hold_mem[cu_total - 1] == {64{1'b1}} || cu_hold_mem[cu_total] != {64{1'b1}})
        fatal($sformatf("%scu_hold.hex does not hold %0d lines", base, cu_total));
    end
    if (beat_held) begin
      $readmemh({base, "rec_hold.hex"}, rec_hold_mem);
      if (rec_hold_mem[beat_total - 1] == {64{1'b1}} || rec_hold_mem[beat_total] != {64{1'b1}})
        fatal($sformatf("%srec_hold.hex does not hold %0d lines", base, beat_total));
      for (index = 0; index < beat_total; index = index + 1)
        if (rec_hold_mem[index][31:0] > cu_total)
          fatal($sformatf("beat %0d waits for %0d descriptors", index, rec_hold_mem[index][31:0]));
    end
    for (index = 0; index < MAX_RESULTS; index = index + 1)
      res_hold_mem[index] = result_held_back ? 32'hFFFF_FFFF : 32'd0;
    if (result_held_back) begin
      $readmemh({base, "res_hold.hex"}, res_hold_mem);
      if ((result_total > 0 && res_hold_mem[result_total - 1] == 32'hFFFF_FFFF) || res_hold_mem[result_total] != 32'hFFFF_FFFF)
        fatal($sformatf("%sres_hold.hex does not hold %0d lines", base, result_total));
      for (index = 0; index < result_total; index = index + 1)
        if (res_hold_mem[index] > cu_total)
          fatal($sformatf("result %0d waits for %0d descriptors", index, res_hold_mem[index]));
    end
    if (finished)
      return;

    // Number each beat with its CU
    lasts = 0;
    for (index = 0; index < beat_total; index = index + 1) begin
      cu_of_beat[index] = lasts;
      if (rec_mem[index][106])
        lasts = lasts + 1;
    end

    // Mark the results whose last needed beat may wait in the skid buffer
    skid_wait_total = 0;
    for (index = 0; index < result_total; index = index + 1) begin
      skid_wait[index] = waits_in_skid(index);
      save_wait[index] = waits_for_saves(index);
      if (skid_wait[index])
        skid_wait_total = skid_wait_total + 1;
      if (save_wait[index])
        save_wait_total = save_wait_total + 1;
    end

    $display("timd_tb: case %s, picture %0dx%0d, %0d descriptors, %0d beats, %0d results, %0d may wait in the skid buffer, %0d behind corner saves",
             case_name, picture_width, picture_height, cu_total, beat_total, result_total, skid_wait_total, save_wait_total);
    if (cu_held)
      $display("timd_tb: descriptors held back as cu_hold.hex gives");
    if (beat_held)
      $display("timd_tb: beats held back as rec_hold.hex gives");
    if (result_held_back)
      $display("timd_tb: results held back as res_hold.hex gives");
  endtask

  // Core domain: stimulus, checks and measurement
  always @(posedge clk) begin
    bit cu_fire;
    bit rec_fire;
    bit res_fire;
    bit offer_cu;
    bit offer_beat;
    reg [31:0] needed;
    integer latency;

    cycle = cycle + 1;

    // Count edges on each side of a core reset
    if (!rst_n) begin
      if (edges_high != 0)
        edges_low = 0;
      edges_low = edges_low + 1;
      edges_high = 0;
    end else if (edges_high < 1000) begin
      edges_high = edges_high + 1;
    end
    ports_quiet = edges_low >= 4 && (!rst_n || edges_high <= 4);

    cu_fire = cu_valid && cu_ready;
    rec_fire = rec_valid && rec_ready;
    res_fire = res_valid && res_ready;

    // Check that handshake outputs stay low while the logic behind them is in reset
    if (ports_quiet && (cu_ready || rec_ready || res_valid))
      report_error($sformatf("handshake output high %0d edges after rst_n %s (cu_ready %b rec_ready %b res_valid %b)",
                             rst_n ? edges_high : edges_low, rst_n ? "rose" : "fell", cu_ready, rec_ready, res_valid));

    // Check port levels against the accepted work
    if (checks_on && !ports_quiet) begin
      if (cu_ready && cu_blocked)
        report_error("cu_ready high while the block is not configured and enabled");
      if (rec_ready && cu_accepted == cus_complete)
        report_error("rec_ready high while no accepted CU waits for beats");
    end

    // Check that an idle block stays quiet
    if (idle_check) begin
      if (res_valid)
        report_error("res_valid high in the idle window");
      if (rec_ready)
        report_error("rec_ready high in the idle window");
      if (!cu_ready)
        report_error("cu_ready low in the idle window");
      if (res_data != idle_data)
        report_error("res_data toggles in the idle window");
    end

    if (streaming) begin

      // Check the result handshake
      if (result_held && !res_valid)
        report_error($sformatf("res_valid fell before res_ready at result %0d", result_count));
      else if (result_held && res_data != result_held_data)
        report_error($sformatf("res_data changed before res_ready at result %0d", result_count));
      result_held = res_valid && !res_ready;
      result_held_data = res_data;

      // Measure latency at the first edge that sees a result valid. Stalls and late_record runs, and
      // cases with cu_hold.hex or res_hold.hex, measure nothing, because they hold back descriptors
      // or results and the delay would count against the block.
      if (res_valid && !result_seen) begin
        result_seen = 1'b1;
        if (result_count >= result_total) begin
          report_error($sformatf("result beyond the %0d expected: %s", result_total, describe_result(res_data)));
        end else begin
          needed = res_mem[result_count][79:48];
          if (needed != NO_BEAT && needed >= beat_accepted) begin
            report_error($sformatf("result %0d valid before its last needed beat %0d was accepted", result_count, needed));
          end else if (needed != NO_BEAT && res_mem[result_count][80] && measure_latency) begin
            latency = cycle - beat_cycle[needed];
            latency_count = latency_count + 1;
            if (beat_held)
              $display("timd_tb: result %0d, CU %0dx%0d at (%0d, %0d), valid %0d cycles after its last needed beat %0d, whose edge came %0d cycles after the descriptor's",
                       result_count, 4 << cu_mem[result_descriptor[result_count]][27:25],
                       4 << cu_mem[result_descriptor[result_count]][30:28],
                       cu_mem[result_descriptor[result_count]][11:0], cu_mem[result_descriptor[result_count]][24:12],
                       latency, needed, beat_cycle[needed] - cu_cycle[result_descriptor[result_count]]);
            if (latency > LATENCY_LIMIT)
              report_error($sformatf("result %0d valid %0d cycles after its last needed beat, limit %0d",
                                     result_count, latency, LATENCY_LIMIT));
            if (latency > latency_worst)
              latency_worst = latency;

            // Hold CUs with the 16x16 template to the cycle budget
            if (has_full_template(cu_mem[result_descriptor[result_count]]) && save_wait[result_count]) begin
              save_count = save_count + 1;
              if (latency > LATENCY_16X16 + SAVE_WAIT_MAX)
                report_error($sformatf("result %0d valid %0d cycles after its last needed beat, over the 16x16 budget of %0d with a wait behind corner saves",
                                       result_count, latency, LATENCY_16X16 + SAVE_WAIT_MAX));
              if (latency > save_worst)
                save_worst = latency;
            end else if (has_full_template(cu_mem[result_descriptor[result_count]]) && skid_wait[result_count]) begin
              skid_count = skid_count + 1;
              if (latency > LATENCY_16X16 + SKID_WAIT_MAX)
                report_error($sformatf("result %0d valid %0d cycles after its last needed beat, over the 16x16 budget of %0d with a skid-buffer wait",
                                       result_count, latency, LATENCY_16X16 + SKID_WAIT_MAX));
              if (latency > skid_worst)
                skid_worst = latency;
            end else if (has_full_template(cu_mem[result_descriptor[result_count]])) begin
              budget_count = budget_count + 1;
              if (latency > LATENCY_16X16)
                report_error($sformatf("result %0d valid %0d cycles after its last needed beat, over the 16x16 budget of %0d",
                                       result_count, latency, LATENCY_16X16));
              if (latency > budget_worst)
                budget_worst = latency;
            end
          end
        end
      end

      // Compare each result as it is taken
      if (res_fire) begin
        if (result_count < result_total) begin
          if (res_data != res_mem[result_count][47:0])
            report_error($sformatf("result %0d: got %s, expected %s", result_count,
                                   describe_result(res_data), describe_result(res_mem[result_count][47:0])));
          if (result_count == 0) begin
            first_result_cycle = cycle;
            first_result_ns = $realtime;
          end
          last_result_cycle = cycle;
          last_result_ns = $realtime;
        end
        result_count = result_count + 1;
        result_seen = 1'b0;
        if (result_count % 16 == 0 || result_count == result_total)
          $display("timd_tb: %0d of %0d results at cycle %0d", result_count, result_total, cycle);
      end

      // Track bursts of transfers on consecutive edges, and beat stalls with two CUs waiting
      beat_burst = rec_fire ? beat_burst + 1 : 0;
      if (beat_burst > beat_burst_longest)
        beat_burst_longest = beat_burst;
      cu_burst = cu_fire ? cu_burst + 1 : 0;
      if (cu_burst > cu_burst_longest)
        cu_burst_longest = cu_burst;
      if (rec_valid && cu_accepted - cus_complete >= 2) begin
        beat_offers_pending = beat_offers_pending + 1;
        if (!rec_ready)
          beat_stalls_pending = beat_stalls_pending + 1;
      end

      // Track accepted descriptors
      if (cu_fire) begin
        if (cu_accepted >= cu_total)
          report_error("descriptor accepted beyond the case");
        else
          cu_cycle[cu_accepted] = cycle;
        cu_accepted = cu_accepted + 1;
        if (stalls) begin
          random_state = next_random(random_state);
          cu_gap = random_state[1:0] == 2'd0 ? 1 + random_state[11:8] % 12 : 0;

          // Hold a descriptor back now and then until the previous CU's beats have begun, so that
          // the block sometimes receives beats with no later descriptor queued
          cu_lag = random_state[18:16] == 3'd0;
          if (cu_lag)
            cu_gap = 4 + random_state[23:19];
        end

        // Hold the next descriptor until the first or last beat of this CU, then up to 7 cycles
        if (late_record && cu_offered < cu_total) begin
          random_state = next_random(random_state);
          record_hold = 1'b1;
          record_after_last = random_state[4];
          cu_gap = random_state[2:0];
        end
      end

      // Track accepted beats and their CUs
      if (rec_fire) begin
        if (cus_complete >= cu_accepted - (cu_fire ? 1 : 0))
          report_error($sformatf("beat %0d accepted ahead of its descriptor", beat_accepted));
        beat_cycle[beat_accepted] = cycle;
        if (record_hold && cu_of_beat[beat_accepted] == cu_accepted - 1
            && (record_after_last ? rec_tag[26] : beats_of_cu == 0))
          record_hold = 1'b0;
        beat_accepted = beat_accepted + 1;
        beats_of_cu = beats_of_cu + 1;
        if (rec_tag[26]) begin
          cus_complete = cus_complete + 1;
          beats_of_cu = 0;
        end
        if (stalls) begin
          random_state = next_random(random_state);
          if (random_state[5:0] == 6'd1)
            beat_gap = 20 + random_state[15:8] % 80;
          else if (random_state[1:0] == 2'd0)
            beat_gap = 1 + random_state[11:8] % 6;
          else
            beat_gap = 0;
        end
      end

      // Offer descriptors as fast as cu_ready allows, unless the parser lags
      offer_cu = cu_valid && !cu_fire;
      if (cu_lag && (cus_complete == cu_accepted || (cus_complete + 1 == cu_accepted && beats_of_cu > 0)))
        cu_lag = 1'b0;
      if (!offer_cu && !cu_lag && !record_hold) begin
        if (cu_gap > 0) begin
          cu_gap = cu_gap - 1;
        end else if (cu_offered < cu_total && descriptor_released(cu_offered)) begin
          offer_cu = 1'b1;
          cu_data <= cu_mem[cu_offered];
          cu_offered = cu_offered + 1;
        end
      end
      cu_valid <= offer_cu;

      // Offer each beat once its results have been received
      offer_beat = rec_valid && !rec_fire;
      if (!offer_beat) begin
        if (beat_gap > 0) begin
          beat_gap = beat_gap - 1;
        end else if (beat_offered < beat_total && result_count >= rec_mem[beat_offered][143:112]
                     && beat_released(beat_offered)) begin
          offer_beat = 1'b1;
          rec_data <= rec_mem[beat_offered][79:0];
          rec_tag <= rec_mem[beat_offered][106:80];
          beat_offered = beat_offered + 1;
        end
      end
      rec_valid <= offer_beat;

      // Draw res_ready, with an occasional long stall
      if (stalls) begin
        if (ready_hold > 0) begin
          ready_hold = ready_hold - 1;
        end else begin
          random_state = next_random(random_state);
          if (random_state[6:0] == 7'd7) begin
            res_ready <= 1'b0;
            ready_hold = 30 + random_state[15:8] % 90;
          end else if (random_state[2:0] < 3'd3) begin
            res_ready <= 1'b0;
            ready_hold = random_state[9:8];
          end else begin
            res_ready <= 1'b1;
            ready_hold = random_state[10:8];
          end
        end
      end else begin
        res_ready <= 1'b1;
      end
      if (!result_released(result_count))
        res_ready <= 1'b0;

      // Watch for a hang
      stream_finished = result_count >= result_total && beat_accepted == beat_total && cu_accepted == cu_total;
      if (cu_fire || rec_fire || res_fire || stream_finished)
        last_progress = cycle;
      else if (cycle - last_progress > WATCHDOG_CYCLES)
        fatal($sformatf("no handshake for %0d cycles: descriptors %0d/%0d, beats %0d/%0d (offered %b), results %0d/%0d, cu_ready %b rec_ready %b",
                        WATCHDOG_CYCLES, cu_accepted, cu_total, beat_accepted, beat_total, rec_valid,
                        result_count, result_total, cu_ready, rec_ready));
    end

    tb_busy = cu_accepted != cus_complete || result_count != derived_before[cu_accepted];
  end

  // Toggle every handshake input and payload early in the cycle and restore it. Outputs come
  // from registers, so they must hold their values until the next edge.
  always @(posedge clk) begin : glitch
    reg [50:0] outputs_seen;
    reg saved_cu_valid;
    reg saved_rec_valid;
    reg saved_res_ready;
    reg [63:0] saved_cu_data;
    reg [79:0] saved_rec_data;
    reg [26:0] saved_rec_tag;
    if (glitch_on && streaming) begin
      #(period_ns * 0.1);
      outputs_seen = {cu_ready, rec_ready, res_valid, res_data};
      saved_cu_valid = cu_valid;
      saved_rec_valid = rec_valid;
      saved_res_ready = res_ready;
      saved_cu_data = cu_data;
      saved_rec_data = rec_data;
      saved_rec_tag = rec_tag;
      cu_valid = !saved_cu_valid;
      rec_valid = !saved_rec_valid;
      res_ready = !saved_res_ready;
      cu_data = ~saved_cu_data;
      rec_data = ~saved_rec_data;
      rec_tag = ~saved_rec_tag;
      #(period_ns * 0.2);
      if ({cu_ready, rec_ready, res_valid, res_data} != outputs_seen)
        report_error($sformatf("outputs followed a change of the inputs within cycle %0d (cu_ready %b rec_ready %b res_valid %b, were %b %b %b)",
                               cycle, cu_ready, rec_ready, res_valid, outputs_seen[50], outputs_seen[49], outputs_seen[48]));
      cu_valid = saved_cu_valid;
      rec_valid = saved_rec_valid;
      res_ready = saved_res_ready;
      cu_data = saved_cu_data;
      rec_data = saved_rec_data;
      rec_tag = saved_rec_tag;
      #(period_ns * 0.1);
      if ({cu_ready, rec_ready, res_valid, res_data} != outputs_seen)
        report_error($sformatf("outputs changed within cycle %0d after the inputs were restored", cycle));
    end
  end

  // Fabric domain: bus multiplexer, reset checks and history
  always @(posedge hclk) begin
    hclk_count = hclk_count + 1;
    history_busy[hclk_count % 64] = tb_busy;
    history_cus[hclk_count % 64] = cu_accepted;
    history_results[hclk_count % 64] = result_count;

    // Check the response that the previous edge called for
    if (expect_response == RESPONSE_READY && (!ahb_hreadyout || ahb_hresp))
      report_error($sformatf("AHB slave not ready after an edge with no transfer taken or ahb_hresetn low (hreadyout %b hresp %b)",
                             ahb_hreadyout, ahb_hresp));
    if (expect_response == RESPONSE_WAIT && (ahb_hreadyout || ahb_hresp))
      report_error($sformatf("AHB slave gave no wait state in the first data-phase cycle (hreadyout %b hresp %b)",
                             ahb_hreadyout, ahb_hresp));

    // A taken address phase gets one wait state. IDLE, BUSY, an unselected cycle, an address
    // phase held while ahb_hready is low and every edge in fabric reset get none.
    if (!ahb_hresetn)
      expect_response = RESPONSE_READY;
    else if (ahb_hready)
      expect_response = ahb_hsel && ahb_htrans[1] ? RESPONSE_WAIT : RESPONSE_READY;
    else
      expect_response = data_phase_ours ? RESPONSE_ANY : RESPONSE_READY;

    if (!ahb_hresetn)
      data_phase_ours <= 1'b0;
    else if (ahb_hready)
      data_phase_ours <= ahb_hsel;
  end

  // AHB master. Inputs change a little after the hclk edge, because Verilator lets a process
  // resumed by an edge update its signals before the logic clocked by that same edge samples them.
  localparam real DRIVE_DELAY_NS = 0.2;

  task automatic ahb_edge;
    @(posedge hclk);
  endtask

  task automatic ahb_drive_point;
    #(DRIVE_DELAY_NS);
  endtask

  task automatic ahb_address(input bit write, input [11:0] address, input [2:0] size);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  task automatic ahb_idle;
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
  endtask

  // Hold the bus until the slave ends the data phase, counting its wait states
  task automatic ahb_hold_data_phase;
    ahb_wait_states = 0;
    while (!ahb_hreadyout && ahb_wait_states < AHB_WAIT_LIMIT) begin
      ahb_wait_states = ahb_wait_states + 1;
      ahb_edge();
    end
  endtask

  // Run the transfer list back to back, each word sized and expected OKAY
  task automatic ahb_run(input integer count, input bit release_reset);
    integer index;
    ahb_edge();
    ahb_drive_point();
    for (index = 0; index <= count; index = index + 1) begin
      if (index < count)
        ahb_address(transfer_write[index], transfer_addr[index], HSIZE_WORD);
      else
        ahb_idle();
      if (index > 0)
        ahb_hwdata = transfer_write[index - 1] ? transfer_wdata[index - 1] : 32'd0;
      if (index == 0 && release_reset)
        ahb_hresetn = 1'b1;
      ahb_edge();
      if (index > 0) begin
        ahb_hold_data_phase();
        if (ahb_wait_states != 1 || ahb_hresp)
          report_error($sformatf("AHB %s of 0x%03h: %0d wait states, hresp %b, expected OKAY after one wait state",
                                 direction(transfer_write[index - 1]), transfer_addr[index - 1], ahb_wait_states, ahb_hresp));
        transfer_rdata[index - 1] = ahb_hrdata;
        if (transfer_write[index - 1] && transfer_addr[index - 1] == ADDR_CONTROL && transfer_wdata[index - 1][0])
          cu_blocked = 1'b0;
      end
      ahb_drive_point();
    end
  endtask

  task automatic ahb_write(input [11:0] address, input [31:0] value);
    transfer_write[0] = 1'b1;
    transfer_addr[0] = address;
    transfer_wdata[0] = value;
    ahb_run(1, 1'b0);
  endtask

  task automatic ahb_read(input [11:0] address, output [31:0] value);
    transfer_write[0] = 1'b0;
    transfer_addr[0] = address;
    ahb_run(1, 1'b0);
    value = transfer_rdata[0];
  endtask

  task automatic expect_register(input [11:0] address, input [31:0] expected, input string what);
    reg [31:0] value;
    ahb_read(address, value);
    if (value != expected)
      report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // Expect a wait state, then the two-cycle ERROR response, and no effect
  task automatic ahb_expect_error(input bit write, input [11:0] address, input [2:0] size, input [31:0] value);
    string seen;
    integer cycles;
    ahb_edge();
    ahb_drive_point();
    ahb_address(write, address, size);
    ahb_edge();
    ahb_drive_point();
    ahb_idle();
    ahb_hwdata = value;

    // Record hreadyout and hresp at every edge of the data phase
    seen = "";
    cycles = 0;
    do begin
      ahb_edge();
      seen = {seen, $sformatf(" %b%b", ahb_hreadyout, ahb_hresp)};
      cycles = cycles + 1;
    end while (!ahb_hreadyout && cycles < AHB_WAIT_LIMIT);
    if (seen != " 00 01 11")
      report_error($sformatf("AHB %s of 0x%03h size %0d: hreadyout and hresp%s, expected 00 01 11 (a wait state, then ERROR)",
                             direction(write), address, size, seen));
    ahb_drive_point();
  endtask

  // Check a read that follows a write of the same address
  task automatic check_write_read(input [11:0] address, input [31:0] written, input [31:0] value);
    reg [31:0] expected;
    case (address)
      ADDR_ID:
        expected = ID_VALUE;
      ADDR_CONTROL:
        expected = written & 32'h1;
      ADDR_PICTURE:
        expected = written & PICTURE_MASK;
      ADDR_STATUS:
        expected = value & 32'h7;
      ADDR_RESULTS, ADDR_CUS:
        expected = 32'h0;
      default:
        expected = 32'h0;
    endcase
    if (value != expected)
      report_error($sformatf("0x%03h reads 0x%08h right after a write of 0x%08h, expected 0x%08h",
                             address, value, written, expected));
  endtask

  // Read STATUS and the counters and hold them to the bench's own counts
  task automatic check_status(input integer configured);
    integer index;
    integer edge_count;
    integer slot;
    integer oldest;
    bit all_busy;
    bit all_idle;
    reg [31:0] status;

    transfer_write[0] = 1'b0;
    transfer_addr[0] = ADDR_STATUS;
    transfer_write[1] = 1'b0;
    transfer_addr[1] = ADDR_RESULTS;
    transfer_write[2] = 1'b0;
    transfer_addr[2] = ADDR_CUS;
    ahb_run(3, 1'b0);
    edge_count = hclk_count;
    status = transfer_rdata[0];

    if (status[31:3] != 29'd0)
      report_error($sformatf("STATUS reads 0x%08h, unlisted bits set", status));
    if (configured >= 0 && status[0] != configured[0])
      report_error($sformatf("STATUS.configured reads %b, expected %0d", status[0], configured));

    // Judge busy only where the bench saw one level for the whole lag
    all_busy = 1'b1;
    all_idle = 1'b1;
    for (index = 2; index <= STATUS_LAG; index = index + 1) begin
      slot = (edge_count + 64 - index) % 64;
      all_busy = all_busy && history_busy[slot];
      all_idle = all_idle && !history_busy[slot];
    end
    if (all_busy && !status[1])
      report_error("STATUS.busy reads 0 while the block has held unfinished CUs");
    if (all_idle && status[1])
      report_error("STATUS.busy reads 1 while the block has been idle");

    oldest = (edge_count + 63 - STATUS_LAG) % 64;
    if (transfer_rdata[1] > result_count || transfer_rdata[1] < history_results[oldest])
      report_error($sformatf("RESULTS reads %0d, bench counts %0d now and %0d %0d hclk cycles ago",
                             transfer_rdata[1], result_count, history_results[oldest], STATUS_LAG));
    if (transfer_rdata[2] > cu_accepted || transfer_rdata[2] < history_cus[oldest])
      report_error($sformatf("CUS reads %0d, bench counts %0d now and %0d %0d hclk cycles ago",
                             transfer_rdata[2], cu_accepted, history_cus[oldest], STATUS_LAG));
  endtask

  // Poll STATUS until the masked bits match
  task automatic wait_status(input [31:0] mask, input [31:0] expected, input integer limit, input string what);
    reg [31:0] value;
    integer tries;
    tries = 0;
    value = ~expected;
    while ((value & mask) != expected && tries < limit) begin
      ahb_read(ADDR_STATUS, value);
      tries = tries + 1;
    end
    if ((value & mask) != expected)
      report_error($sformatf("%s: STATUS still 0x%08h after %0d reads", what, value, limit));
  endtask

  // Stream control
  task automatic stream_reset_state;
    cu_offered = 0;
    cu_accepted = 0;
    beat_offered = 0;
    beat_accepted = 0;
    cus_complete = 0;
    result_count = 0;
    cu_gap = 0;
    cu_lag = 1'b0;
    record_hold = 1'b0;
    beat_gap = 0;
    beats_of_cu = 0;
    beat_burst = 0;
    cu_burst = 0;
    ready_hold = 0;
    result_seen = 1'b0;
    result_held = 1'b0;
    stream_finished = 1'b0;
    last_progress = cycle;
  endtask

  task automatic start_stream;
    @(negedge clk);
    stream_reset_state();
    streaming = 1'b1;
    $display("timd_tb: streaming %s from cycle %0d", case_name, cycle);
  endtask

  task automatic wait_stream;
    wait (stream_finished);
    $display("timd_tb: stream done at cycle %0d", cycle);

    // Catch late or duplicated results
    repeat (300) @(posedge clk);
  endtask

  task automatic configure;
    ahb_write(ADDR_PICTURE, picture_value);
    ahb_write(ADDR_CONTROL, 32'h1);
    $display("timd_tb: configured %0dx%0d at %0.1f ns", picture_width, picture_height, $realtime);
  endtask

  // Check registers once the copies have settled
  task automatic check_final(input [31:0] control, input [31:0] picture);
    repeat (STATUS_LAG + 4) @(posedge hclk);
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, control, "CONTROL");
    expect_register(ADDR_PICTURE, picture, "PICTURE");
    expect_register(ADDR_STATUS, STATUS_CONFIGURED, "STATUS after the case");
    expect_register(ADDR_RESULTS, result_total, "RESULTS after the case");
    expect_register(ADDR_CUS, cu_total, "CUS after the case");
  endtask

  // Add one STATUS value to a run-length trace
  task automatic trace_status(inout string trace, inout reg [31:0] last, inout integer repeats, input reg [31:0] status,
                              input bit flush);
    if (repeats > 0 && (flush || status != last)) begin
      trace = {trace, $sformatf(" %0h", last), repeats > 1 ? $sformatf(" x%0d", repeats) : ""};
      repeats = 0;
    end
    if (!flush) begin
      last = status;
      repeats = repeats + 1;
    end
  endtask

  // Write CONTROL.enable, then read STATUS back to back until pending has read 0 a given number
  // of times (at least two). Once pending reads 0, configured must show the enable that the core took.
  localparam integer ENABLE_READ_LIMIT = 1500;

  task automatic check_enable_taken(input bit enable, input integer settled_reads);
    integer index;
    integer reads;
    integer settled;
    integer repeats;
    bit stopping;
    bit done;
    bit wrong;
    reg [31:0] status;
    reg [31:0] last;
    string trace;

    $display("timd_tb: CONTROL written %0d at cycle %0d with %0d descriptors accepted, %0d CUs unfinished",
             enable, cycle, cu_accepted, cu_accepted - cus_complete);
    reads = 0;
    settled = 0;
    repeats = 0;
    last = 32'd0;
    trace = "";
    stopping = 1'b0;
    done = 1'b0;
    wrong = 1'b0;
    ahb_edge();
    ahb_drive_point();
    for (index = 0; !done; index = index + 1) begin

      // Address the write first, then STATUS until enough reads have settled
      if (index == 0)
        ahb_address(1'b1, ADDR_CONTROL, HSIZE_WORD);
      else if (stopping)
        ahb_idle();
      else
        ahb_address(1'b0, ADDR_STATUS, HSIZE_WORD);
      ahb_hwdata = index == 1 ? {31'd0, enable} : 32'd0;
      ahb_edge();

      // Finish the data phase of the transfer before
      if (index > 0) begin
        ahb_hold_data_phase();
        if (ahb_wait_states != 1 || ahb_hresp)
          report_error($sformatf("AHB %s of 0x%03h: %0d wait states, hresp %b, expected OKAY after one wait state",
                                 index == 1 ? "write" : "read", index == 1 ? ADDR_CONTROL : ADDR_STATUS,
                                 ahb_wait_states, ahb_hresp));
        if (index == 1 && enable) begin
          cu_blocked = 1'b0;
        end else if (index > 1) begin
          status = ahb_hrdata;
          reads = reads + 1;
          trace_status(trace, last, repeats, status, 1'b0);
          if (reads == 1 && !status[2])
            report_error($sformatf("STATUS.pending reads 0 right after CONTROL was written %0d (STATUS 0x%08h)", enable, status));
          if (settled > 0 || !status[2]) begin
            settled = settled + 1;
            if (status[2] || status[0] != enable)
              wrong = 1'b1;

            // The core has taken enable 0, so it must refuse descriptors from here on
            if (!enable)
              cu_blocked = 1'b1;
          end
        end
      end
      ahb_drive_point();

      // Count the read still in its data phase
      done = stopping;
      stopping = (settled > 0 && settled + 1 >= settled_reads) || reads >= ENABLE_READ_LIMIT;
    end
    trace_status(trace, last, repeats, 32'd0, 1'b1);

    if (settled == 0)
      report_error($sformatf("STATUS.pending still 1 after %0d reads following CONTROL written %0d", reads, enable));
    else if (wrong)
      report_error($sformatf("CONTROL written %0d, STATUS read back to back:%s; configured must read %0d once pending reads 0",
                             enable, trace, enable));
    $display("timd_tb: CONTROL written %0d, STATUS read back to back:%s", enable, trace);
  endtask

  // Pulse ahb_hresetn for a number of hclk edges on an idle core, then read STATUS and the
  // counters back to back from the first cycle after the release
  task automatic check_fabric_pulse(input integer low_edges);
    repeat (STATUS_LAG + 4) @(posedge hclk);
    ahb_edge();
    ahb_drive_point();
    ahb_hresetn = 1'b0;
    repeat (low_edges - 1) ahb_edge();
    transfer_write[0] = 1'b0;
    transfer_addr[0] = ADDR_STATUS;
    transfer_write[1] = 1'b0;
    transfer_addr[1] = ADDR_RESULTS;
    transfer_write[2] = 1'b0;
    transfer_addr[2] = ADDR_CUS;
    ahb_run(3, 1'b1);
    if (transfer_rdata[0] != STATUS_CONFIGURED || transfer_rdata[1] != result_total || transfer_rdata[2] != cu_total)
      report_error($sformatf("fabric reset for %0d edge(s) on an idle core: STATUS, RESULTS, CUS read 0x%0h, %0d, %0d from the first cycle after it, expected 0x1, %0d, %0d",
                             low_edges, transfer_rdata[0], transfer_rdata[1], transfer_rdata[2], result_total, cu_total));
    $display("timd_tb: fabric reset for %0d edge(s), then STATUS, RESULTS, CUS read 0x%0h, %0d, %0d",
             low_edges, transfer_rdata[0], transfer_rdata[1], transfer_rdata[2]);
  endtask

  // Refuse a misaligned read and hold ahb_hresetn low for the one edge that ends its wait state
  // (cycle 0) or one of its two ERROR cycles. The first cycle after that edge is the data phase
  // of the IDLE transfer driven in reset, so it must be OKAY with no wait state.
  task automatic check_error_reset(input integer reset_cycle, input bit selected);
    integer index;
    string where;
    where = reset_cycle == 0 ? "the wait state" : $sformatf("ERROR cycle %0d", reset_cycle);
    ahb_write(ADDR_PICTURE, picture_value);
    wait_status(STATUS_PENDING, 32'h0, 200, "pending before a reset in an ERROR response");
    ahb_edge();
    ahb_drive_point();
    ahb_address(1'b0, ADDR_CONTROL + 12'd2, HSIZE_WORD);
    ahb_edge();
    ahb_drive_point();
    ahb_idle();

    // Step to the chosen cycle of the response
    for (index = 1; index <= reset_cycle; index = index + 1) begin
      ahb_edge();
      ahb_drive_point();
      if (ahb_hreadyout != (index == 2) || !ahb_hresp)
        report_error($sformatf("read of 0x006: hreadyout %b hresp %b, expected ERROR cycle %0d", ahb_hreadyout, ahb_hresp, index));
    end

    // Reset for exactly one edge, with the master driving IDLE
    ahb_hresetn = 1'b0;
    ahb_hsel = selected;
    ahb_haddr = ADDR_STATUS;
    ahb_htrans = HTRANS_IDLE;
    ahb_edge();
    ahb_drive_point();
    ahb_hresetn = 1'b1;
    ahb_idle();
    if (!ahb_hreadyout || ahb_hresp)
      report_error($sformatf("one-edge fabric reset at the end of %s, ahb_hsel %b: hreadyout %b hresp %b in the first cycle after it, expected 1 0",
                             where, selected, ahb_hreadyout, ahb_hresp));
    $display("timd_tb: one-edge fabric reset at the end of %s, ahb_hsel %b: hreadyout %b hresp %b after it",
             where, selected, ahb_hreadyout, ahb_hresp);
    ahb_edge();
    ahb_drive_point();
    expect_register(ADDR_PICTURE, 32'h0, "PICTURE after a one-edge fabric reset");
  endtask

  // Runs
  task automatic run_stream;
    configure();
    start_stream();
    wait_stream();
    check_final(32'h1, picture_value);
  endtask

  task automatic run_ahb;
    integer index;

    // Reset values
    repeat (64) @(posedge hclk);
    expect_register(ADDR_ID, ID_VALUE, "ID after reset");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after reset");
    expect_register(ADDR_PICTURE, 32'h0, "PICTURE after reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    expect_register(ADDR_RESULTS, 32'h0, "RESULTS after reset");
    expect_register(ADDR_CUS, 32'h0, "CUS after reset");
    $display("timd_tb: reset values checked");

    // Writable fields
    ahb_write(ADDR_PICTURE, 32'hFFFF_FFFF);
    expect_register(ADDR_PICTURE, PICTURE_MASK, "PICTURE all ones");
    ahb_write(ADDR_PICTURE, 32'hA5A5_A5A5);
    expect_register(ADDR_PICTURE, 32'hA5A5_A5A5 & PICTURE_MASK, "PICTURE pattern");
    ahb_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL all ones");
    ahb_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL enable cleared");

    // Read every register right after writing it, back to back
    for (index = 0; index < 8; index = index + 1) begin
      transfer_write[0] = 1'b1;
      transfer_addr[0] = index < 6 ? 12'h004 * index : 12'h018 + 12'h400 * index;
      transfer_wdata[0] = 32'h1357_9BDF ^ (32'h1111_1111 * index);
      transfer_write[1] = 1'b0;
      transfer_addr[1] = transfer_addr[0];
      transfer_write[2] = 1'b1;
      transfer_addr[2] = transfer_addr[0];
      transfer_wdata[2] = ~transfer_wdata[0];
      transfer_write[3] = 1'b0;
      transfer_addr[3] = transfer_addr[0];
      ahb_run(4, 1'b0);
      check_write_read(transfer_addr[0], transfer_wdata[0], transfer_rdata[1]);
      check_write_read(transfer_addr[0], transfer_wdata[2], transfer_rdata[3]);
    end
    ahb_write(ADDR_CONTROL, 32'h0);
    ahb_write(ADDR_PICTURE, 32'hA5A5_A5A5);
    wait_status(STATUS_PENDING, 32'h0, 200, "pending after the write-read pairs");
    $display("timd_tb: write then read of the same register checked for every register");

    // Read-only registers
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_write(ADDR_RESULTS, 32'h1234_5678);
    ahb_write(ADDR_CUS, 32'h9ABC_DEF0);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_register(ADDR_RESULTS, 32'h0, "RESULTS after a write");
    expect_register(ADDR_CUS, 32'h0, "CUS after a write");
    wait_status(32'hFFFF_FFFF, 32'h0, 200, "STATUS after writes to read-only registers");

    // Unlisted addresses, some of them aliases of CONTROL and PICTURE under a partial decode
    ahb_write(12'h018, 32'hFFFF_FFFF);
    ahb_write(12'h104, 32'hFFFF_FFFF);
    ahb_write(12'h808, 32'hFFFF_FFFF);
    ahb_write(12'hFFC, 32'hFFFF_FFFF);
    expect_register(12'h018, 32'h0, "unlisted address");
    expect_register(12'h104, 32'h0, "unlisted address");
    expect_register(12'h808, 32'h0, "unlisted address");
    expect_register(12'hFFC, 32'h0, "unlisted address");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after unlisted writes");
    expect_register(ADDR_PICTURE, 32'hA5A5_A5A5 & PICTURE_MASK, "PICTURE after unlisted writes");
    $display("timd_tb: read, write, read-only and unlisted registers checked");

    // Refused sizes and alignments
    ahb_expect_error(1'b1, ADDR_PICTURE, HSIZE_BYTE, 32'h0);
    ahb_expect_error(1'b1, ADDR_PICTURE, HSIZE_HALF, 32'h0);
    ahb_expect_error(1'b1, ADDR_PICTURE, HSIZE_DOUBLE, 32'h0);
    ahb_expect_error(1'b1, ADDR_CONTROL + 12'd2, HSIZE_WORD, 32'h1);
    ahb_expect_error(1'b1, ADDR_CONTROL + 12'd1, HSIZE_BYTE, 32'h1);
    ahb_expect_error(1'b0, ADDR_ID, HSIZE_HALF, 32'h0);
    ahb_expect_error(1'b0, ADDR_ID + 12'd1, HSIZE_WORD, 32'h0);
    ahb_expect_error(1'b1, 12'h019, HSIZE_WORD, 32'h0);
    expect_register(ADDR_PICTURE, 32'hA5A5_A5A5 & PICTURE_MASK, "PICTURE after refused writes");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after refused writes");
    $display("timd_tb: ERROR responses checked");

    // One-edge fabric resets in each cycle of an ERROR response
    for (index = 0; index < 6; index = index + 1)
      check_error_reset(index % 3, index / 3);
    $display("timd_tb: one-edge fabric resets in ERROR responses checked");

    // IDLE and BUSY transfers to a selected slave are ignored
    ahb_edge();
    ahb_drive_point();
    ahb_address(1'b1, ADDR_CONTROL, HSIZE_WORD);
    ahb_htrans = HTRANS_IDLE;
    ahb_edge();
    ahb_drive_point();
    ahb_address(1'b1, ADDR_CONTROL, HSIZE_WORD);
    ahb_htrans = HTRANS_BUSY;
    ahb_hwdata = 32'h1;
    ahb_edge();
    if (!ahb_hreadyout || ahb_hresp)
      report_error("IDLE transfer did not get OKAY with no wait state");
    ahb_drive_point();
    ahb_idle();
    ahb_edge();
    if (!ahb_hreadyout || ahb_hresp)
      report_error("BUSY transfer did not get OKAY with no wait state");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after IDLE and BUSY transfers");

    // Hold IDLE with ahb_hsel high, then address another slave, each without a wait state
    ahb_edge();
    ahb_drive_point();
    ahb_address(1'b1, ADDR_CONTROL, HSIZE_WORD);
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'h1;
    repeat (4) ahb_edge();
    ahb_drive_point();
    ahb_address(1'b1, ADDR_CONTROL, HSIZE_WORD);
    ahb_hsel = 1'b0;
    ahb_edge();
    ahb_drive_point();
    ahb_idle();
    ahb_edge();
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after IDLE cycles and another slave's write");
    $display("timd_tb: IDLE, BUSY and unselected cycles checked");

    // Present an address phase while another slave holds ahb_hready low for three cycles
    ahb_edge();
    ahb_drive_point();
    ahb_address(1'b1, ADDR_CONTROL, HSIZE_WORD);
    ahb_hsel = 1'b0;
    ahb_edge();
    ahb_drive_point();
    other_hreadyout = 1'b0;
    ahb_address(1'b1, ADDR_PICTURE, HSIZE_WORD);
    ahb_hwdata = 32'h1;
    repeat (3) ahb_edge();
    ahb_drive_point();
    other_hreadyout = 1'b1;
    ahb_edge();
    ahb_drive_point();
    ahb_idle();
    ahb_hwdata = 32'h0123_4567;
    ahb_edge();
    ahb_hold_data_phase();
    if (ahb_wait_states != 1 || ahb_hresp)
      report_error($sformatf("write held behind another slave's wait states: %0d wait states, hresp %b, expected OKAY after one",
                             ahb_wait_states, ahb_hresp));
    ahb_drive_point();
    ahb_hwdata = 32'h0;
    expect_register(ADDR_PICTURE, 32'h0123_4567 & PICTURE_MASK, "PICTURE written behind another slave's wait states");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after another slave's write");
    $display("timd_tb: address phase behind another slave's wait states checked");

    // Write whose data phase sees ahb_hsel low, while the master addresses another slave
    ahb_edge();
    ahb_drive_point();
    ahb_address(1'b1, ADDR_PICTURE, HSIZE_WORD);
    ahb_edge();
    ahb_drive_point();
    ahb_address(1'b1, ADDR_CONTROL, HSIZE_WORD);
    ahb_hsel = 1'b0;
    ahb_hwdata = picture_value;
    ahb_edge();
    ahb_hold_data_phase();
    if (ahb_wait_states != 1 || ahb_hresp)
      report_error($sformatf("write with ahb_hsel low in its data phase: %0d wait states, hresp %b, expected OKAY after one",
                             ahb_wait_states, ahb_hresp));
    ahb_drive_point();
    ahb_idle();
    ahb_hwdata = 32'h1;
    ahb_edge();
    expect_register(ADDR_PICTURE, picture_value, "PICTURE written with ahb_hsel low in the data phase");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after another slave's transfer");
    $display("timd_tb: deselected data phase checked");

    // Enable then disable while the first transfer is in flight
    transfer_write[0] = 1'b1;
    transfer_addr[0] = ADDR_CONTROL;
    transfer_wdata[0] = 32'h1;
    transfer_write[1] = 1'b1;
    transfer_addr[1] = ADDR_CONTROL;
    transfer_wdata[1] = 32'h0;
    transfer_write[2] = 1'b0;
    transfer_addr[2] = ADDR_STATUS;
    ahb_run(3, 1'b0);
    if (!transfer_rdata[2][2])
      report_error($sformatf("STATUS.pending reads 0 just after a write (STATUS 0x%08h)", transfer_rdata[2]));
    wait_status(STATUS_PENDING, 32'h0, 200, "pending after enable and disable");
    repeat (STATUS_LAG + 4) @(posedge hclk);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after enable then disable");
    cu_blocked = 1'b1;
    repeat (200) @(posedge clk);
    $display("timd_tb: core ended disabled after overlapping transfers");

    // Wrong picture, right picture, then enable, back to back with descriptors offered
    start_stream();
    transfer_write[0] = 1'b1;
    transfer_addr[0] = ADDR_PICTURE;
    transfer_wdata[0] = 32'h0008_0008;
    transfer_write[1] = 1'b1;
    transfer_addr[1] = ADDR_PICTURE;
    transfer_wdata[1] = picture_value;
    transfer_write[2] = 1'b1;
    transfer_addr[2] = ADDR_CONTROL;
    transfer_wdata[2] = 32'h1;
    transfer_write[3] = 1'b0;
    transfer_addr[3] = ADDR_STATUS;
    ahb_run(4, 1'b0);
    if (!transfer_rdata[3][2])
      report_error($sformatf("STATUS.pending reads 0 just after a write (STATUS 0x%08h)", transfer_rdata[3]));

    // Read STATUS and the counters while the case runs
    index = 0;
    while (!stream_finished) begin
      check_status(-1);
      index = index + 1;
      repeat (23) @(posedge hclk);
    end
    $display("timd_tb: %0d STATUS and counter reads in traffic", index);
    wait_stream();
    check_final(32'h1, picture_value);
    check_status(1);
  endtask

  task automatic run_core_reset;
    integer round;
    integer after_results;
    integer after_cycles;
    integer low_cycles;
    configure();
    start_stream();
    if (result_total < 3)
      fatal("case too short for a reset in mid-traffic");

    for (round = 0; round < 2; round = round + 1) begin

      // Draw the reset point from the seed, with at least two results still to come
      random_state = next_random(random_state);
      after_results = 1 + random_state[15:0] % (result_total - 2);
      after_cycles = random_state[21:16];
      low_cycles = 3 + random_state[28:24] % 20;
      wait (result_count >= after_results);
      repeat (after_cycles) @(posedge clk);
      if (stream_finished)
        fatal("case finished before the core reset");

      // Enter reset between edges with every port offering a transfer
      #(period_ns * 0.3);
      $display("timd_tb: core reset at cycle %0d after %0d of %0d results, %0d cycles low",
               cycle, result_count, result_total, low_cycles);
      streaming = 1'b0;
      checks_on = 1'b0;
      rst_n = 1'b0;
      cu_valid <= 1'b1;
      rec_valid <= 1'b1;
      res_ready <= 1'b1;
      repeat (low_cycles) @(posedge clk);

      // Leave reset with the case's first descriptor already offered
      #(period_ns * 0.3);
      stream_reset_state();
      cu_valid <= 1'b1;
      cu_data <= cu_mem[0];
      cu_offered = 1;
      rec_valid <= 1'b0;
      res_ready <= 1'b1;
      rst_n = 1'b1;
      streaming = 1'b1;
      checks_on = 1'b1;
      $display("timd_tb: core reset released, case restarted at cycle %0d", cycle);
      wait (cu_accepted >= 1);
      $display("timd_tb: first descriptor taken at cycle %0d", cycle);
    end

    wait_stream();
    check_final(32'h1, picture_value);
  endtask

  // Release the fabric reset with an address phase in the same cycle, and rebuild the configuration
  task automatic fabric_restart;
    transfer_write[0] = 1'b1;
    transfer_addr[0] = ADDR_PICTURE;
    transfer_wdata[0] = picture_value;
    transfer_write[1] = 1'b0;
    transfer_addr[1] = ADDR_CONTROL;
    transfer_write[2] = 1'b0;
    transfer_addr[2] = ADDR_PICTURE;
    transfer_write[3] = 1'b1;
    transfer_addr[3] = ADDR_CONTROL;
    transfer_wdata[3] = 32'h1;
    transfer_write[4] = 1'b0;
    transfer_addr[4] = ADDR_CONTROL;
    ahb_run(5, 1'b1);
    if (transfer_rdata[1] != 32'h0)
      report_error($sformatf("CONTROL reads 0x%08h after fabric reset, expected 0", transfer_rdata[1]));
    if (transfer_rdata[2] != picture_value)
      report_error($sformatf("PICTURE reads 0x%08h, the write in the first cycle after fabric reset was lost", transfer_rdata[2]));
    if (transfer_rdata[4] != 32'h1)
      report_error($sformatf("CONTROL reads 0x%08h after it was written 1", transfer_rdata[4]));
    $display("timd_tb: first-cycle access after fabric reset checked");
  endtask

  task automatic run_fabric_reset;
    integer low_edges;
    configure();
    start_stream();
    if (result_total < 8)
      fatal("case too short for four fabric resets in mid-traffic");

    // Reset the fabric in the wait state of a write. The write repeats the core's enable, so
    // either outcome of the interrupted transfer leaves the core as it is.
    wait (result_count >= 1);
    ahb_edge();
    ahb_drive_point();
    ahb_address(1'b1, ADDR_CONTROL, HSIZE_WORD);
    ahb_edge();
    ahb_drive_point();
    ahb_idle();
    ahb_hwdata = 32'h1;
    ahb_hresetn = 1'b0;
    $display("timd_tb: fabric reset in a wait state at cycle %0d after %0d results", cycle, result_count);
    ahb_edge();
    ahb_drive_point();
    if (!ahb_hreadyout)
      report_error("ahb_hreadyout low after the edge that sampled ahb_hresetn low in a wait state");
    repeat (4) ahb_edge();
    ahb_drive_point();
    fabric_restart();

    // Reset the fabric in the first cycle of an ERROR response
    wait (result_count >= 2);
    ahb_edge();
    ahb_drive_point();
    ahb_address(1'b1, ADDR_PICTURE, HSIZE_BYTE);
    ahb_edge();
    ahb_drive_point();
    ahb_idle();
    ahb_edge();
    ahb_drive_point();
    if (ahb_hreadyout || !ahb_hresp)
      report_error($sformatf("refused write: hreadyout %b hresp %b after its wait state, expected the first ERROR cycle",
                             ahb_hreadyout, ahb_hresp));
    ahb_hresetn = 1'b0;
    $display("timd_tb: fabric reset in an ERROR response at cycle %0d after %0d results", cycle, result_count);
    ahb_edge();
    ahb_drive_point();
    if (!ahb_hreadyout)
      report_error("ahb_hreadyout low after the edge that sampled ahb_hresetn low in an ERROR response");
    ahb_edge();
    ahb_drive_point();
    if (!ahb_hreadyout || ahb_hresp)
      report_error($sformatf("hreadyout %b hresp %b after the second edge that sampled ahb_hresetn low in an ERROR response",
                             ahb_hreadyout, ahb_hresp));
    repeat (3) ahb_edge();
    ahb_drive_point();
    fabric_restart();

    // Reset the fabric with a configuration transfer in flight
    wait (result_count >= 4);
    ahb_write(ADDR_CONTROL, 32'h1);
    ahb_edge();
    ahb_drive_point();
    ahb_hresetn = 1'b0;
    $display("timd_tb: fabric reset at cycle %0d after %0d results", cycle, result_count);
    repeat (8) @(posedge hclk);
    ahb_drive_point();
    fabric_restart();

    // Reset again with writes offered throughout, which the slave must not take, and leave the
    // registers at their reset values
    wait (result_count >= 6);
    if (stream_finished)
      fatal("case finished before the fourth fabric reset");
    ahb_write(ADDR_CONTROL, 32'h1);
    ahb_edge();
    ahb_drive_point();
    ahb_hresetn = 1'b0;
    ahb_address(1'b1, ADDR_CONTROL, HSIZE_WORD);
    ahb_hwdata = 32'h1;
    $display("timd_tb: fabric reset at cycle %0d after %0d results", cycle, result_count);
    repeat (8) @(posedge hclk);
    ahb_drive_point();
    ahb_idle();
    ahb_hwdata = 32'h0;
    @(posedge hclk);
    ahb_drive_point();
    ahb_hresetn = 1'b1;
    expect_register(ADDR_ID, ID_VALUE, "ID after fabric reset");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after fabric reset");
    expect_register(ADDR_PICTURE, 32'h0, "PICTURE after fabric reset");
    repeat (STATUS_LAG + 4) @(posedge hclk);
    check_status(1);
    wait_stream();

    // The core keeps its configuration and counters through a fabric reset
    check_final(32'h0, 32'h0);

    // Short fabric resets on the idle core, each followed at once by STATUS and the counters
    for (low_edges = 1; low_edges <= 4; low_edges = low_edges + 1)
      check_fabric_pulse(low_edges);
  endtask

  // Offer the case's first descriptor and beat for a while, which the block must not take
  task automatic offer_refused(input string what);
    @(negedge clk);
    cu_data <= cu_mem[0];
    cu_valid <= 1'b1;
    rec_data <= rec_mem[0][79:0];
    rec_tag <= rec_mem[0][106:80];
    rec_valid <= 1'b1;
    repeat (300) begin
      @(posedge clk);
      if (cu_valid && cu_ready)
        report_error($sformatf("descriptor taken %s", what));
      if (rec_valid && rec_ready)
        report_error($sformatf("beat taken %s", what));
    end
    @(negedge clk);
    cu_valid <= 1'b0;
    rec_valid <= 1'b0;
    $display("timd_tb: descriptor and beat refused %s", what);
  endtask

  task automatic run_config;
    integer settle;

    // No configuration after reset, then a picture without enable
    offer_refused("with no configuration");
    ahb_write(ADDR_PICTURE, picture_value);
    wait_status(STATUS_PENDING, 32'h0, 200, "pending after PICTURE");
    offer_refused("with enable 0");

    // Run the case, then disable
    ahb_write(ADDR_CONTROL, 32'h1);
    start_stream();
    wait_stream();
    streaming = 1'b0;
    ahb_write(ADDR_CONTROL, 32'h0);
    wait_status(STATUS_PENDING | STATUS_CONFIGURED, 32'h0, 200, "disable after the case");
    cu_blocked = 1'b1;
    offer_refused("after disable");

    // Reset the core while the fabric is held in reset, so that no configuration can arrive
    ahb_edge();
    ahb_drive_point();
    ahb_hresetn = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    $display("timd_tb: core reset with the fabric in reset at cycle %0d", cycle);
    offer_refused("after a core reset with no configuration sent");

    // Release the fabric, configure and run the case again from its start
    ahb_edge();
    ahb_drive_point();
    ahb_hresetn = 1'b1;
    configure();
    start_stream();

    // Disable with CUs in flight and enable again, reading STATUS back to back after each write.
    // Latency is no longer measured, because the closed port holds back descriptors.
    wait (cu_accepted >= 3 && tb_busy);
    measure_latency = 1'b0;
    check_enable_taken(1'b0, 4);
    check_enable_taken(1'b1, 4);

    // Disable with CUs in flight and enable again while the disable still waits for them
    wait ((cu_accepted >= 8 && cu_accepted - cus_complete >= 2) || stream_finished);
    if (stream_finished)
      fatal("case finished before the second disable");
    $display("timd_tb: CONTROL written 0 then 1 at cycle %0d with %0d descriptors accepted, %0d CUs unfinished",
             cycle, cu_accepted, cu_accepted - cus_complete);
    transfer_write[0] = 1'b1;
    transfer_addr[0] = ADDR_CONTROL;
    transfer_wdata[0] = 32'h0;
    transfer_write[1] = 1'b0;
    transfer_addr[1] = ADDR_STATUS;
    ahb_run(2, 1'b0);
    if (!transfer_rdata[1][2])
      report_error($sformatf("STATUS.pending reads 0 just after CONTROL was written 0 with CUs in flight (STATUS 0x%08h)",
                             transfer_rdata[1]));
    check_enable_taken(1'b1, 4);
    wait_stream();

    // Repeat on the idle core, enabling again 2 to 6 reads after pending has fallen, so that
    // the second write meets the status copy of the first at different points
    for (settle = 2; settle <= 6; settle = settle + 2) begin
      check_enable_taken(1'b0, settle);
      check_enable_taken(1'b1, 4);
    end
    check_final(32'h1, picture_value);
  endtask

  task automatic run_idle;
    configure();
    wait_status(STATUS_CONFIGURED | STATUS_PENDING, STATUS_CONFIGURED, 200, "configuration before the idle window");
    repeat (50) @(posedge clk);

    // Hold the clocks running with nothing offered
    @(negedge clk);
    idle_data = res_data;
    idle_check = 1'b1;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    repeat (2000) @(posedge clk);
    @(negedge clk);
    idle_check = 1'b0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_register(ADDR_STATUS, STATUS_CONFIGURED, "STATUS after the idle window");
    expect_register(ADDR_RESULTS, 32'h0, "RESULTS after the idle window");
    expect_register(ADDR_CUS, 32'h0, "CUS after the idle window");

    // Show that the block still works after idling
    start_stream();
    wait_stream();
    check_final(32'h1, picture_value);
  endtask

  // Limit simulated time in case a check itself hangs
  initial begin
    #2000000;
    fatal("time limit of 2 ms reached");
  end

  // Main sequence
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 1.0;
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("error_limit=%d", error_limit));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;

    // Start clk, then hclk at an offset that keeps edges apart
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #0.37;
        forever #1.25 hclk = ~hclk;
      end
    join_none

    case (test_name)
      "workload", "loop", "split", "wide", "corner", "pictures", "bank_wait":
        case_name = test_name;
      "stalls":
        case_name = "split";
      "late_record":
        case_name = "column";
      "core_reset":
        case_name = "corner";
      "ahb", "fabric_reset", "idle", "config":
        case_name = "small";
      default:
        fatal($sformatf("unknown test %s", test_name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    stalls = test_name == "stalls";
    late_record = test_name == "late_record";
    glitch_on = stalls || late_record;
    $display("timd_tb: test %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    load_case();
    measure_latency = !stalls && !late_record && !cu_held && !result_held_back;

    // Release the fabric reset just after an hclk edge and rst_n between clk edges
    repeat (20) @(posedge clk);
    checks_on = 1'b1;
    ahb_edge();
    ahb_drive_point();
    ahb_hresetn = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    repeat (5) @(posedge hclk);
    $display("timd_tb: resets released at %0.1f ns", $realtime);

    case (test_name)
      "ahb":
        run_ahb();
      "core_reset":
        run_core_reset();
      "fabric_reset":
        run_fabric_reset();
      "idle":
        run_idle();
      "config":
        run_config();
      default:
        run_stream();
    endcase

    // Figures
    $display("timd_tb: longest bursts %0d beats and %0d descriptors on consecutive edges, %0d of %0d beat offers with two CUs waiting stalled",
             beat_burst_longest, cu_burst_longest, beat_stalls_pending, beat_offers_pending);
    if (test_name == "workload") begin
      if (beat_burst_longest < BEAT_BURST_MIN)
        report_error($sformatf("longest burst of beats %0d, expected at least %0d at full rate", beat_burst_longest, BEAT_BURST_MIN));
      if (cu_burst_longest < CU_BURST_MIN)
        report_error($sformatf("longest burst of descriptors %0d, expected at least %0d at full rate", cu_burst_longest, CU_BURST_MIN));
      if (result_total < 2 || result_count < 2) begin
        report_error("workload needs two results to measure the rate");
      end else begin
        $display("FIGURE cycles_per_cu %0.2f", real'(last_result_cycle - first_result_cycle) / (result_total - 1));
        if (last_result_cycle - first_result_cycle > CYCLES_PER_CU_LIMIT * (result_total - 1))
          report_error($sformatf("%0d cycles for %0d results, over %0d a result", last_result_cycle - first_result_cycle,
                                 result_total - 1, CYCLES_PER_CU_LIMIT));
      end
      $display("FIGURE workload_start_ns %0.1f", first_result_ns);
      $display("FIGURE workload_end_ns %0.1f", last_result_ns);
    end
    if (latency_count > 0) begin
      $display("timd_tb: loop latency measured on %0d results, worst %0d cycles", latency_count, latency_worst);
      $display("timd_tb: %0d results with the 16x16 template, worst %0d cycles against the budget of %0d",
               budget_count, budget_worst, LATENCY_16X16);
      $display("timd_tb: %0d results with the 16x16 template that may wait in the skid buffer, worst %0d cycles against %0d",
               skid_count, skid_worst, LATENCY_16X16 + SKID_WAIT_MAX);
      $display("timd_tb: %0d results with the 16x16 template that may wait behind corner saves, worst %0d cycles against %0d",
               save_count, save_worst, LATENCY_16X16 + SAVE_WAIT_MAX);
      $display("FIGURE loop_latency_cycles %0d", latency_worst);
      if (test_name == "loop" && (case_name == "loop" ? budget_count : budget_count + skid_count + save_count) == 0)
        report_error($sformatf("no result with the 16x16 template in the %s case was flagged for latency", case_name));
    end else if (test_name == "loop") begin
      report_error($sformatf("no result in the %s case was flagged for latency", case_name));
    end
    finish_run();
  end

endmodule
