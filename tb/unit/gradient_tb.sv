// Gradient unit testbench

`timescale 1ns / 1ps

module gradient_tb;

  localparam MAX_CUS = 1024;
  localparam BANK_LINES = 232;
  localparam EXPECT_LINES = 9;
  localparam DONE_LIMIT = 36;
  localparam RANDOM_CUS = 2000;
  localparam TIME_LIMIT = 2000000;
  localparam TIE_CUS = 100;
  localparam TIE_SEARCH = 200000;

  reg clk = 1'b0;
  reg reset = 1'b1;
  reg start = 1'b0;
  reg slot = 1'b0;
  reg [1439:0] bank0_template = 1440'd0;
  reg [1439:0] bank1_template = 1440'd0;
  reg bank0_wt16 = 1'b0;
  reg bank0_ht16 = 1'b0;
  reg bank1_wt16 = 1'b0;
  reg bank1_ht16 = 1'b0;

  wire busy;
  wire done;
  wire done_slot;
  wire [6:0] h0;
  wire [6:0] h1;
  wire flat;

  timd_gradient dut (
    .clk            (clk),
    .reset          (reset),
    .busy           (busy),
    .start          (start),
    .slot           (slot),
    .bank0_template (bank0_template),
    .bank0_wt16     (bank0_wt16),
    .bank0_ht16     (bank0_ht16),
    .bank1_template (bank1_template),
    .bank1_wt16     (bank1_wt16),
    .bank1_ht16     (bank1_ht16),
    .done           (done),
    .done_slot      (done_slot),
    .h0             (h0),
    .h1             (h1),
    .flat           (flat)
  );

  always #0.5 clk = ~clk;

  reg [31:0] count_file [0:0];
  reg [63:0] bank_file [0:MAX_CUS*BANK_LINES-1];
  reg [63:0] expect_file [0:MAX_CUS*EXPECT_LINES-1];

  integer errors = 0;
  integer checked = 0;
  integer worst_cycles = 0;
  integer done_count = 0;

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("gradient_tb: FAIL, time limit reached with %0d errors", errors);
    $finish;
  end

  // Count done pulses to catch extra ones
  always @(posedge clk) begin
    if (!reset && done) begin
      done_count = done_count + 1;
    end
  end

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("FAIL %s", message);
      end
    end
  endtask

  // Load one template into a bank, with random samples in the unused positions
  task automatic load_bank(input integer target, input [1439:0] samples, input wt16, input ht16);
    begin
      if (target == 0) begin
        bank0_template = samples;
        bank0_wt16 = wt16;
        bank0_ht16 = ht16;
      end else begin
        bank1_template = samples;
        bank1_wt16 = wt16;
        bank1_ht16 = ht16;
      end
    end
  endtask

  function automatic [1439:0] noise();
    reg [1439:0] value;
    begin
      for (int n = 0; n < 144; n++) begin
        value[10*n +: 10] = $urandom_range(0, 1023);
      end
      return value;
    end
  endfunction

  // Fill positions beyond Wt and Ht, which the unit must ignore
  function automatic [1439:0] pad_unused(input [1439:0] samples, input wt16, input ht16);
    reg [1439:0] value;
    integer width;
    integer height;
    begin
      value = samples;
      width = wt16 ? 16 : 8;
      height = ht16 ? 16 : 8;
      for (int v = 0; v < 4; v++) begin
        for (int u = width + 4; u < 20; u++) begin
          value[10*(20*v+u) +: 10] = $urandom_range(0, 1023);
        end
      end
      for (int v = height + 4; v < 20; v++) begin
        for (int u = 0; u < 4; u++) begin
          value[10*(80+4*(v-4)+u) +: 10] = $urandom_range(0, 1023);
        end
      end
      return value;
    end
  endfunction

  // Run one CU and compare its histogram modes
  task automatic run_cu(input string name, input integer target, input [1439:0] samples, input wt16, input ht16,
                        input [6:0] want_h0, input [6:0] want_h1, input want_flat);
    integer cycles;
    integer previous;
    begin
      load_bank(target, pad_unused(samples, wt16, ht16), wt16, ht16);
      load_bank(1 - target, noise(), $urandom_range(0, 1), $urandom_range(0, 1));
      previous = done_count;
      @(negedge clk);
      start = 1'b1;
      slot = target;
      @(negedge clk);
      start = 1'b0;
      slot = $urandom_range(0, 1);
      cycles = 1;
      while (!done && cycles <= DONE_LIMIT + 4) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      if (!done) begin
        fail($sformatf("%s: no done within %0d cycles", name, cycles));
      end else begin
        if (cycles > DONE_LIMIT) begin
          fail($sformatf("%s: done after %0d cycles", name, cycles));
        end
        if (cycles > worst_cycles) begin
          worst_cycles = cycles;
        end
        if (done_slot !== target[0] || h0 !== want_h0 || h1 !== want_h1 || flat !== want_flat) begin
          fail($sformatf("%s: slot %0d h0 %0d h1 %0d flat %0d, expected slot %0d h0 %0d h1 %0d flat %0d",
                         name, done_slot, h0, h1, flat, target, want_h0, want_h1, want_flat));
        end
      end
      @(negedge clk);
      while (busy) begin
        @(negedge clk);
      end
      if (done_count != previous + 1) begin
        fail($sformatf("%s: %0d done pulses", name, done_count - previous));
      end
      checked = checked + 1;
    end
  endtask

  // Reference derivation of h0, h1 and flat, written from the specification
  function automatic integer mid(input integer t);
    case (t)
      0: return 1;
      1: return 3;
      2: return 5;
      3: return 7;
      4: return 10;
      5: return 14;
      6: return 18;
      7: return 22;
      8: return 26;
      9: return 30;
      10: return 34;
      11: return 38;
      12: return 43;
      13: return 49;
      14: return 55;
      default: return 61;
    endcase
  endfunction

  function automatic integer sample_at(input [1439:0] samples, input integer i, input integer j);
    integer u;
    integer v;
    begin
      u = i + 4;
      v = j + 4;
      if (v < 4) begin
        return samples[10*(20*v+u) +: 10];
      end
      return samples[10*(80+4*(v-4)+u) +: 10];
    end
  endfunction

  integer histogram [0:66];

  function automatic void reference_histogram(input [1439:0] samples, input wt16, input ht16);
    integer width;
    integer height;
    integer gx;
    integer gy;
    integer ax;
    integer ay;
    integer k;
    integer mode;
    bit same;
    begin
      width = wt16 ? 16 : 8;
      height = ht16 ? 16 : 8;
      for (int m = 0; m < 67; m++) begin
        histogram[m] = 0;
      end
      for (int j = -3; j < height - 1; j++) begin
        for (int i = -3; i < width - 1; i++) begin
          // Keep the centres of the two rows above and the two columns left
          if (!(((j == -3 || j == -2) && i <= width - 2) || ((i == -3 || i == -2) && j >= -1 && j <= height - 2))) begin
            continue;
          end
          gx = sample_at(samples, i + 1, j - 1) + 2 * sample_at(samples, i + 1, j) + sample_at(samples, i + 1, j + 1)
             - sample_at(samples, i - 1, j - 1) - 2 * sample_at(samples, i - 1, j) - sample_at(samples, i - 1, j + 1);
          gy = sample_at(samples, i - 1, j + 1) + 2 * sample_at(samples, i, j + 1) + sample_at(samples, i + 1, j + 1)
             - sample_at(samples, i - 1, j - 1) - 2 * sample_at(samples, i, j - 1) - sample_at(samples, i + 1, j - 1);
          if (gx == 0 && gy == 0) begin
            continue;
          end
          ax = gx < 0 ? -gx : gx;
          ay = gy < 0 ? -gy : gy;
          same = (gx >= 0 && gy >= 0) || (gx <= 0 && gy <= 0);
          k = 0;
          if (ax >= ay) begin
            for (int t = 0; t < 16; t++) begin
              k = k + ((64 * ay > mid(t) * ax) ? 1 : 0);
            end
            mode = same ? 50 + k : 50 - k;
          end else begin
            for (int t = 0; t < 16; t++) begin
              k = k + ((64 * ax > mid(t) * ay) ? 1 : 0);
            end
            mode = same ? 18 - k : 18 + k;
          end
          histogram[mode] = histogram[mode] + ax + ay;
        end
      end
    end
  endfunction

  function automatic [14:0] reference_modes(input [1439:0] samples, input wt16, input ht16);
    integer best;
    integer second;
    begin
      reference_histogram(samples, wt16, ht16);
      best = 2;
      for (int m = 3; m < 67; m++) begin
        if (histogram[m] > histogram[best]) begin
          best = m;
        end
      end
      second = (best == 2) ? 3 : 2;
      for (int m = 2; m < 67; m++) begin
        if (m != best && histogram[m] > histogram[second]) begin
          second = m;
        end
      end
      reference_modes[14] = histogram[best] == 0;
      reference_modes[6:0] = histogram[best] == 0 ? 0 : best;
      reference_modes[13:7] = histogram[second] == 0 ? 1 : second;
    end
  endfunction

  // Find a tie of h0 or h1 with a later bin of the same six-bin group, the order the hardware scans
  function automatic bit group_tie(input [1439:0] samples, input wt16, input ht16);
    reg [14:0] modes;
    begin
      modes = reference_modes(samples, wt16, ht16);
      if (modes[14] || modes[13:7] < 2) begin
        return 1'b0;
      end
      for (int m = 2; m < 67; m++) begin
        if (m > modes[13:7] && (m - 2) / 6 == (modes[13:7] - 2) / 6 && m != modes[6:0]
            && histogram[m] == histogram[modes[13:7]]) begin
          return 1'b1;
        end
        if (m > modes[6:0] && (m - 2) / 6 == (modes[6:0] - 2) / 6 && histogram[m] == histogram[modes[6:0]]) begin
          return 1'b1;
        end
      end
      return 1'b0;
    end
  endfunction

  // Build a template from a function of its position
  function automatic [1439:0] ramp(input integer slope_u, input integer slope_v, input integer offset);
    reg [1439:0] value;
    begin
      value = 1440'd0;
      for (int v = 0; v < 4; v++) begin
        for (int u = 0; u < 20; u++) begin
          value[10*(20*v+u) +: 10] = offset + slope_u * u + slope_v * v;
        end
      end
      for (int v = 4; v < 20; v++) begin
        for (int u = 0; u < 4; u++) begin
          value[10*(80+4*(v-4)+u) +: 10] = offset + slope_u * u + slope_v * v;
        end
      end
      return value;
    end
  endfunction

  integer cu_count;
  integer ties;
  reg [1439:0] samples;
  reg [63:0] geometry;
  reg [63:0] modes;

  initial begin
    $readmemh("tests/cases/units/count.hex", count_file);
    cu_count = count_file[0];
    if (cu_count < 1 || cu_count > MAX_CUS) begin
      $display("FAIL unit vector count %0d is out of range", cu_count);
      $finish;
    end
    $readmemh("tests/cases/units/bank.hex", bank_file, 0, cu_count * BANK_LINES - 1);
    $readmemh("tests/cases/units/expect.hex", expect_file, 0, cu_count * EXPECT_LINES - 1);

    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Check that no control output is unknown after reset
    // Reduce with XOR, because Icarus misreads $isunknown of a concatenation of array elements.
    if ((^{busy, done, done_slot, h0, h1, flat}) === 1'bx) begin
      fail("unknown output after reset");
    end
    repeat (2) @(negedge clk);

    // Check hand-worked templates
    $display("gradient: hand-worked templates");
    run_cu("flat 16x16", 0, ramp(0, 0, 512), 1'b1, 1'b1, 7'd0, 7'd1, 1'b1);
    run_cu("flat 8x8", 1, ramp(0, 0, 100), 1'b0, 1'b0, 7'd0, 7'd1, 1'b1);
    run_cu("vertical edges 16x16", 1, ramp(50, 0, 0), 1'b1, 1'b1, 7'd50, 7'd1, 1'b0);
    run_cu("horizontal edges 8x16", 0, ramp(0, 40, 0), 1'b0, 1'b1, 7'd18, 7'd1, 1'b0);
    run_cu("diagonal 16x8", 0, ramp(30, 30, 0), 1'b1, 1'b0, 7'd66, 7'd1, 1'b0);
    run_cu("antidiagonal 8x8", 1, ramp(30, -30, 600), 1'b0, 1'b0, 7'd34, 7'd1, 1'b0);

    // Check low-contrast random templates, which give many equal bins
    $display("gradient: %0d low-contrast random templates", RANDOM_CUS);
    for (int n = 0; n < RANDOM_CUS; n++) begin
      for (int s = 0; s < 144; s++) begin
        samples[10*s +: 10] = 4 * $urandom_range(0, n % 3 + 1);
      end
      geometry = $urandom_range(0, 3);
      modes = reference_modes(samples, geometry[0], geometry[1]);
      run_cu($sformatf("random CU %0d", n), n % 2, samples, geometry[0], geometry[1], modes[6:0], modes[13:7], modes[14]);
    end

    // Check flat templates with a few small bumps, which give few centres and many equal bins
    $display("gradient: %0d templates with sparse bumps", RANDOM_CUS);
    for (int n = 0; n < RANDOM_CUS; n++) begin
      samples = ramp(0, 0, 500);
      for (int bump = 0; bump < 1 + n % 3; bump++) begin
        samples[10*$urandom_range(0, 143) +: 10] = 500 + 4 * $urandom_range(0, 2) - 4;
      end
      geometry = $urandom_range(0, 3);
      modes = reference_modes(samples, geometry[0], geometry[1]);
      run_cu($sformatf("bump CU %0d", n), n % 2, samples, geometry[0], geometry[1], modes[6:0], modes[13:7], modes[14]);
    end

    // Check templates where h0 or h1 ties with a later bin that the same scanner sees
    ties = 0;
    for (int n = 0; n < TIE_SEARCH && ties < TIE_CUS; n++) begin
      for (int p = 0; p < 144; p++) begin
        samples[10*p +: 10] = (n % 2 == 0 || $urandom_range(0, 3) == 0) ? $urandom_range(0, 2) : 1;
      end
      geometry = $urandom_range(0, 3);
      if (group_tie(samples, geometry[0], geometry[1])) begin
        modes = reference_modes(samples, geometry[0], geometry[1]);
        run_cu($sformatf("tie CU %0d", ties), ties % 2, samples, geometry[0], geometry[1], modes[6:0], modes[13:7], modes[14]);
        ties = ties + 1;
      end
    end
    $display("gradient: %0d templates with ties inside a scanned group", ties);
    if (ties < TIE_CUS) begin
      fail("too few templates with ties inside a scanned group");
    end

    // Check the model's CUs, alternating the slot
    $display("gradient: %0d CUs from tests/cases/units", cu_count);
    for (int n = 0; n < cu_count; n++) begin
      geometry = bank_file[n*BANK_LINES];
      for (int s = 0; s < 144; s++) begin
        samples[10*s +: 10] = bank_file[n*BANK_LINES+1+s][9:0];
      end
      modes = expect_file[n*EXPECT_LINES];
      if (reference_modes(samples, geometry[0], geometry[1]) != modes[14:0]) begin
        fail($sformatf("unit CU %0d: testbench reference disagrees with the vectors", n));
      end
      run_cu($sformatf("unit CU %0d", n), n % 2, samples, geometry[0], geometry[1], modes[6:0], modes[13:7], modes[14]);
      if ((n + 1) % 50 == 0) begin
        $display("gradient: %0d CUs checked, %0d errors", n + 1, errors);
      end
    end

    // Check a reset in the middle of a CU and a start right after it
    $display("gradient: reset during a CU");
    load_bank(0, ramp(50, 0, 0), 1'b1, 1'b1);
    @(negedge clk);
    start = 1'b1;
    slot = 1'b0;
    @(negedge clk);
    start = 1'b0;
    repeat (20) @(negedge clk);
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    if (busy || done) begin
      fail("busy or done after reset");
    end
    run_cu("first CU after reset", 1, ramp(0, 40, 0), 1'b1, 1'b1, 7'd18, 7'd1, 1'b0);

    $display("gradient: %0d CUs, worst start to done %0d cycles", checked, worst_cycles);
    if (errors == 0) begin
      $display("gradient_tb: PASS");
    end else begin
      $display("gradient_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
