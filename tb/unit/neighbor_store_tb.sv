// Neighbor store unit testbench

`timescale 1ns/1ps

module neighbor_store_tb;

  localparam MAX_CUS     = 4096;
  localparam MAX_BEATS   = 32768;
  localparam BANK_LINES  = 231;
  localparam MAX_DERIVED = 1024;

  // Case files
  string       case_name;
  string       case_folder;
  string       expect_folder;
  logic [31:0]  meta [0:7];
  logic [63:0]  cu_lines [0:MAX_CUS-1];
  logic [143:0] rec_lines [0:MAX_BEATS-1];
  logic [95:0]  res_lines [0:MAX_DERIVED-1];
  logic [15:0]  bank_lines [0:MAX_DERIVED*BANK_LINES-1];
  logic [31:0]  count_lines [0:0];

  int width;
  int height;
  int cu_count;
  int beat_count;
  int derived_count;
  int release_delay;
  int stall_percent;
  int ready_percent;
  int seed;
  int reset_at;

  // Clock and resets
  logic clk = 1'b0;
  logic reset = 1'b1;
  logic port_reset = 1'b1;
  longint cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic          record_valid;
  logic          record_ready;
  logic [11:0]   record_x;
  logic [12:0]   record_y;
  logic [2:0]    record_wcode;
  logic [2:0]    record_hcode;
  logic          record_derive;
  logic          rec_valid;
  logic          rec_ready;
  logic [79:0]   rec_data;
  logic [26:0]   rec_tag;
  logic          template_valid;
  logic          template_ready;
  logic          template_slot;
  logic          bank_release;
  logic          bank_release_slot;
  logic [1439:0] bank_template [0:1];
  logic [429:0]  bank_top [0:1];
  logic [429:0]  bank_left [0:1];
  logic [1:0]    bank_wt16;
  logic [1:0]    bank_ht16;
  logic [1:0]    bank_above;
  logic [1:0]    bank_left_flag;
  logic          busy;

  timd_neighbor_store dut (
    .clk                   (clk),
    .reset                 (reset),
    .port_reset            (port_reset),
    .picture_width         (width[12:0]),
    .picture_height        (height[12:0]),
    .record_valid          (record_valid),
    .record_ready          (record_ready),
    .record_x              (record_x),
    .record_y              (record_y),
    .record_wcode          (record_wcode),
    .record_hcode          (record_hcode),
    .record_derive         (record_derive),
    .rec_valid             (rec_valid),
    .rec_ready             (rec_ready),
    .rec_data              (rec_data),
    .rec_tag               (rec_tag),
    .template_valid        (template_valid),
    .template_ready        (template_ready),
    .template_slot         (template_slot),
    .bank_release          (bank_release),
    .bank_release_slot     (bank_release_slot),
    .bank0_template        (bank_template[0]),
    .bank0_top             (bank_top[0]),
    .bank0_left            (bank_left[0]),
    .bank0_wt16            (bank_wt16[0]),
    .bank0_ht16            (bank_ht16[0]),
    .bank0_above_available (bank_above[0]),
    .bank0_left_available  (bank_left_flag[0]),
    .bank1_template        (bank_template[1]),
    .bank1_top             (bank_top[1]),
    .bank1_left            (bank_left[1]),
    .bank1_wt16            (bank_wt16[1]),
    .bank1_ht16            (bank_ht16[1]),
    .bank1_above_available (bank_above[1]),
    .bank1_left_available  (bank_left_flag[1]),
    .busy                  (busy)
  );

  // Records, offered as fast as the store takes them
  int record_index = 0;

  always_comb begin
    logic [63:0] line;
    logic [2:0]  wcode;
    logic [2:0]  hcode;
    line = cu_lines[record_index];
    wcode = line[27:25];
    hcode = line[30:28];
    record_valid = ~reset & (record_index < cu_count);
    record_x = line[11:0];
    record_y = line[24:12];
    record_wcode = wcode;
    record_hcode = hcode;
    record_derive = line[31] & (wcode >= 3'd1) & (wcode <= 3'd4) & (hcode >= 3'd1) & (hcode <= 3'd4);
  end

  always @(posedge clk) begin
    if (reset) begin
      record_index <= 0;
    end else if (record_valid & record_ready) begin
      record_index <= record_index + 1;
    end
  end

  // Beats, each held until accepted, gated by released banks
  int     beat_index = 0;
  int     results = 0;
  logic   beat_offered = 1'b0;
  longint accepted_at [0:MAX_BEATS-1];

  wire [31:0] beat_wait = rec_lines[beat_index][143:112];

  always_comb begin
    rec_valid = beat_offered;
    rec_tag = rec_lines[beat_index][106:80];
    rec_data = rec_lines[beat_index][79:0];
  end

  wire [31:0] next_wait = rec_lines[beat_index + 1][143:112];

  always @(posedge clk) begin
    if (reset) begin
      beat_index <= 0;
      beat_offered <= 1'b0;
    end else if (rec_valid & rec_ready) begin
      accepted_at[beat_index] <= cycle;
      beat_index <= beat_index + 1;
      beat_offered <= (beat_index + 1 < beat_count) & (results >= next_wait) & ($urandom_range(99) >= stall_percent);
    end else if (~beat_offered & ~reset & (beat_index < beat_count) & (results >= beat_wait)) begin
      beat_offered <= ($urandom_range(99) >= stall_percent);
    end
  end

  // Template handshake and bank checks
  int     checked = 0;
  int     mismatches = 0;
  int     bad_banks = 0;
  longint valid_at [0:MAX_DERIVED-1];
  logic   valid_seen = 1'b0;
  longint release_at [0:1];
  logic   release_pending [0:1];
  logic   release_slot_of [0:1];
  int     release_head = 0;
  int     release_tail = 0;
  longint last_release = 0;

  always_comb begin
    template_ready = ~reset & (($urandom_range(99) < ready_percent) | (ready_percent >= 100));
  end

  function automatic int expected(int cu, int line);
    return int'(bank_lines[cu*BANK_LINES + line]);
  endfunction

  task automatic check_bank(int slot);
    int errors;
    int got;
    errors = 0;
    for (int n = 0; n < 144; n++) begin
      got = int'(bank_template[slot][n*10 +: 10]);
      if (got != expected(checked, 1 + n)) begin
        if (mismatches + errors < 10) begin
          $display("neighbor_store_tb: CU %0d template[%0d] is %0d, expected %0d", checked, n, got, expected(checked, 1 + n));
        end
        errors++;
      end
    end
    for (int n = 0; n < 43; n++) begin
      got = int'(bank_top[slot][n*10 +: 10]);
      if (got != expected(checked, 145 + n)) begin
        if (mismatches + errors < 10) begin
          $display("neighbor_store_tb: CU %0d top[%0d] is %0d, expected %0d", checked, n, got, expected(checked, 145 + n));
        end
        errors++;
      end
      got = int'(bank_left[slot][n*10 +: 10]);
      if (got != expected(checked, 188 + n)) begin
        if (mismatches + errors < 10) begin
          $display("neighbor_store_tb: CU %0d left[%0d] is %0d, expected %0d", checked, n, got, expected(checked, 188 + n));
        end
        errors++;
      end
    end
    got = {28'd0, bank_left_flag[slot], bank_above[slot], bank_ht16[slot], bank_wt16[slot]};
    if (got != expected(checked, 0)) begin
      $display("neighbor_store_tb: CU %0d flags are %0h, expected %0h", checked, got, expected(checked, 0));
      errors++;
    end
    mismatches += errors;
    if (errors != 0) begin
      bad_banks++;
    end
  endtask

  always @(posedge clk) begin
    if (template_valid & ~valid_seen) begin
      valid_at[checked] <= cycle;
    end
    valid_seen <= template_valid & ~template_ready;
    if (reset) begin
      checked <= 0;
      release_pending[0] <= 1'b0;
      release_pending[1] <= 1'b0;
      release_tail <= 0;
      last_release <= 0;
    end else if (template_valid & template_ready) begin
      check_bank(template_slot);
      checked <= checked + 1;
      release_at[release_tail % 2] <= ((cycle > last_release) ? cycle : last_release) + release_delay;
      last_release <= ((cycle > last_release) ? cycle : last_release) + release_delay;
      release_slot_of[release_tail % 2] <= template_slot;
      release_pending[release_tail % 2] <= 1'b1;
      release_tail <= release_tail + 1;
      if (checked % 50 == 49) begin
        $display("neighbor_store_tb: %0d of %0d banks checked at cycle %0d", checked + 1, derived_count, cycle);
      end
    end
  end

  // Release banks after a derivation time, one result each
  always_comb begin
    bank_release = release_pending[release_head % 2] & (cycle >= release_at[release_head % 2]);
    bank_release_slot = release_slot_of[release_head % 2];
  end

  always @(posedge clk) begin
    if (reset) begin
      release_head <= 0;
      results <= 0;
    end else if (bank_release) begin
      release_pending[release_head % 2] <= 1'b0;
      release_head <= release_head + 1;
      results <= results + 1;
    end
  end

  // Store read time per CU, the read sequence and the wait for the corner save
  longint read_start [0:1];
  logic   [1:0] reads_before = 2'b00;
  logic   [1:0] corner_before = 2'b00;
  longint read_total = 0;
  longint read_longest = 0;
  int     read_count = 0;
  longint corner_total = 0;
  longint corner_longest = 0;
  int     corner_count = 0;

  always @(posedge clk) begin
    if (dut.setup_valid) begin
      read_start[dut.fill_bank] <= cycle;
    end
    for (int b = 0; b < 2; b++) begin
      if (dut.u_read.reads_done[b] & ~reads_before[b]) begin
        read_total += cycle - read_start[b];
        read_count++;
        if (cycle - read_start[b] > read_longest) begin
          read_longest = cycle - read_start[b];
        end
      end
      if (dut.u_read.corner_done[b] & ~corner_before[b]) begin
        corner_total += cycle - read_start[b];
        corner_count++;
        if (cycle - read_start[b] > corner_longest) begin
          corner_longest = cycle - read_start[b];
        end
      end
    end
    reads_before <= dut.u_read.reads_done;
    corner_before <= dut.u_read.corner_done;
  end

  // Stalls of rec_ready while a beat is offered
  int stall_run = 0;
  int stall_longest = 0;
  int yield_run = 0;
  int yield_longest = 0;
  logic yielding = 1'b0;

  always @(posedge clk) begin
    if (rec_valid & ~rec_ready) begin
      stall_run <= stall_run + 1;
      if (stall_run + 1 > stall_longest) begin
        stall_longest <= stall_run + 1;
      end
    end else begin
      stall_run <= 0;
    end
    if (dut.u_write.yield_start) begin
      yielding <= 1'b1;
      yield_run <= 0;
    end else if (yielding) begin
      if (rec_ready) begin
        yielding <= 1'b0;
        if (yield_run + 1 > yield_longest) begin
          yield_longest <= yield_run + 1;
        end
      end else begin
        yield_run <= yield_run + 1;
      end
    end
  end

  // Run
  int     failures = 0;
  int     latency_worst = -1000;
  int     latency_flagged_worst = -1000;
  int     flagged = 0;
  int     late_flagged = 0;
  longint limit;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) case_name = "small";
    if (!$value$plusargs("cases=%s", case_folder)) case_folder = "tests/cases";
    if (!$value$plusargs("expect=%s", expect_folder)) expect_folder = "build/ns";
    if (!$value$plusargs("release=%d", release_delay)) release_delay = 120;
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 0;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    void'($urandom(seed));

    $readmemh({case_folder, "/", case_name, "/meta.hex"}, meta);
    $readmemh({case_folder, "/", case_name, "/cu.hex"}, cu_lines);
    $readmemh({case_folder, "/", case_name, "/rec.hex"}, rec_lines);
    $readmemh({case_folder, "/", case_name, "/res.hex"}, res_lines);
    $readmemh({expect_folder, "/", case_name, "/bank.hex"}, bank_lines);
    $readmemh({expect_folder, "/", case_name, "/count.hex"}, count_lines);
    width = int'(meta[0]);
    height = int'(meta[1]);
    cu_count = int'(meta[2]);
    beat_count = int'(meta[3]);
    derived_count = int'(count_lines[0]);
    if (derived_count != int'(meta[4])) begin
      $display("neighbor_store_tb: BENCH FAIL expected banks %0d and results %0d disagree", derived_count, meta[4]);
      $finish;
    end
    release_pending[0] = 1'b0;
    release_pending[1] = 1'b0;
    $display("neighbor_store_tb: case %s, %0dx%0d, %0d CUs, %0d beats, %0d derived, release after %0d cycles, %0d%% beat stalls",
             case_name, width, height, cu_count, beat_count, derived_count, release_delay, stall_percent);

    // Reset, the port reset one cycle ahead
    repeat (3) @(negedge clk);
    reset = 1'b1;
    port_reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    port_reset = 1'b0;

    limit = 20000 + 40 * longint'(beat_count) + longint'(derived_count) * longint'(release_delay + 300);
    while ((checked < derived_count || beat_index < beat_count || busy) && cycle < limit) begin
      @(posedge clk);

      // Reset in mid-traffic, then run the case again from its start
      if (reset_at != 0 && cycle == reset_at) begin
        $display("neighbor_store_tb: reset at cycle %0d with %0d beats and %0d banks done, starting over", cycle, beat_index, checked);
        @(negedge clk);
        port_reset = 1'b1;
        @(negedge clk);
        reset = 1'b1;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        port_reset = 1'b0;
        limit = limit + cycle;
      end
    end
    repeat (10) @(posedge clk);

    // Latency from the last needed beat
    for (int n = 0; n < checked; n++) begin
      logic [31:0] last;
      int latency;
      last = res_lines[n][79:48];
      if (last != 32'hFFFFFFFF) begin
        latency = int'(valid_at[n] - accepted_at[last]) - 1;
        if (latency > latency_worst) latency_worst = latency;
        if (res_lines[n][80]) begin
          flagged++;
          if (latency > latency_flagged_worst) latency_flagged_worst = latency;
          if (latency > 2) begin
            late_flagged++;
            if (late_flagged <= 5) begin
              $display("neighbor_store_tb: CU %0d template valid %0d cycles after its last needed beat %0d", n, latency, last);
            end
          end
        end
      end
    end

    $display("neighbor_store_tb: %0d clk cycles, %0d banks checked, %0d mismatching samples in %0d banks",
             cycle, checked, mismatches, bad_banks);
    $display("neighbor_store_tb: store read %0d cycles on average, %0d at most, over %0d CUs",
             (read_count != 0) ? read_total / read_count : 0, read_longest, read_count);
    $display("neighbor_store_tb: corner save read %0d cycles after setup on average, %0d at most",
             (corner_count != 0) ? corner_total / corner_count : 0, corner_longest);
    $display("neighbor_store_tb: %0d cycles between templates on average",
             (checked > 1) ? (valid_at[checked-1] - valid_at[0]) / (checked - 1) : 0);
    $display("neighbor_store_tb: template valid after the last needed beat: %0d cycles at most over %0d flagged CUs, %0d over all",
             latency_flagged_worst, flagged, latency_worst);
    $display("neighbor_store_tb: rec_ready low with a beat offered: %0d cycles at most, %0d of them for a line store read",
             stall_longest, yield_longest);
    $display("FIGURE ns_latency_cycles %0d", latency_flagged_worst);
    $display("FIGURE ns_read_cycles_max %0d", read_longest);
    $display("FIGURE ns_read_stall_cycles %0d", yield_longest);

    if (cycle >= limit) begin
      $display("neighbor_store_tb: BENCH FAIL timeout, %0d of %0d beats accepted, %0d of %0d banks", beat_index, beat_count, checked, derived_count);
      failures++;
    end
    if (checked != derived_count) failures++;
    if (mismatches != 0) failures++;
    if (late_flagged != 0) failures++;
    if (yield_longest > 8) failures++;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
