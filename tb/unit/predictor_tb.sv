// Predictor and SATD unit testbench

`timescale 1ns / 1ps

module predictor_tb;

  parameter LANES = 8;
  localparam QUADS = LANES / 4;
  localparam MAX_CUS = 4096;

  // Clock and gated unit clocks
  logic clk = 1'b0;
  logic predictor_clk = 1'b0;
  logic satd_clk = 1'b0;
  logic reset;
  logic predictor_enable;
  logic satd_enable;

  // Raise the gated clocks in the same step as clk, from the enables settled in the low phase
  always begin
    #0.5;
    clk = 1'b1;
    predictor_clk = predictor_enable;
    satd_clk = satd_enable;
    #0.5;
    clk = 1'b0;
    predictor_clk = 1'b0;
    satd_clk = 1'b0;
  end

  // Device under test
  logic                 issue_valid;
  wire                  issue_ready;
  logic                 issue_slot;
  logic [2:0]           issue_entry;
  logic [6:0]           issue_mode;
  logic [1439:0]        bank_template [0:1];
  logic [429:0]         bank_top [0:1];
  logic [429:0]         bank_left [0:1];
  logic [1:0]           bank_wide;
  logic [1:0]           bank_tall;

  wire [QUADS-1:0]      quad_valid;
  wire [10*LANES-1:0]   quad_predicted;
  wire [10*LANES-1:0]   quad_template;
  wire                  quad_slot;
  wire [2:0]            quad_entry;
  wire                  quad_last;
  wire                  predictor_busy;

  wire                  cost_valid;
  wire                  cost_slot;
  wire [2:0]            cost_entry;
  wire [21:0]           cost;
  wire                  satd_busy;

  timd_predictor #(.LANES(LANES)) u_predictor (
    .clk            (predictor_clk),
    .reset          (reset),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .issue_slot     (issue_slot),
    .issue_entry    (issue_entry),
    .issue_mode     (issue_mode),
    .bank0_template (bank_template[0]),
    .bank0_top      (bank_top[0]),
    .bank0_left     (bank_left[0]),
    .bank0_wt16     (bank_wide[0]),
    .bank0_ht16     (bank_tall[0]),
    .bank1_template (bank_template[1]),
    .bank1_top      (bank_top[1]),
    .bank1_left     (bank_left[1]),
    .bank1_wt16     (bank_wide[1]),
    .bank1_ht16     (bank_tall[1]),
    .quad_valid     (quad_valid),
    .quad_predicted (quad_predicted),
    .quad_template  (quad_template),
    .quad_slot      (quad_slot),
    .quad_entry     (quad_entry),
    .quad_last      (quad_last),
    .busy           (predictor_busy)
  );

  timd_satd #(.LANES(LANES)) u_satd (
    .clk            (satd_clk),
    .reset          (reset),
    .quad_valid     (quad_valid),
    .quad_predicted (quad_predicted),
    .quad_template  (quad_template),
    .quad_slot      (quad_slot),
    .quad_entry     (quad_entry),
    .quad_last      (quad_last),
    .cost_valid     (cost_valid),
    .cost_slot      (cost_slot),
    .cost_entry     (cost_entry),
    .cost           (cost),
    .busy           (satd_busy)
  );

  assign predictor_enable = predictor_busy | issue_valid | reset;
  assign satd_enable = satd_busy | (|quad_valid) | reset;

  // Vectors
  logic [15:0] count_words [0:0];
  logic [15:0] bank_words [0:232*MAX_CUS-1];
  logic [63:0] expect_words [0:9*MAX_CUS-1];
  int          cu_count;

  function automatic logic [6:0] entry_mode(int cu, int entry);
    return expect_words[9 * cu + 1 + entry][28:22];
  endfunction

  function automatic logic [21:0] entry_cost(int cu, int entry);
    return expect_words[9 * cu + 1 + entry][21:0];
  endfunction

  // Load a CU into a bank
  task automatic load_bank(int cu, int slot);
    logic [15:0] geometry;
    geometry = bank_words[232 * cu];
    bank_wide[slot] = geometry[0];
    bank_tall[slot] = geometry[1];
    for (int n = 0; n < 144; n++) begin
      bank_template[slot][10 * n +: 10] = bank_words[232 * cu + 1 + n][9:0];
    end
    for (int k = 0; k < 43; k++) begin
      bank_top[slot][10 * k +: 10] = bank_words[232 * cu + 145 + k][9:0];
      bank_left[slot][10 * k +: 10] = bank_words[232 * cu + 188 + k][9:0];
    end
  endtask

  // Reference prediction from the derivation
  function automatic int angle_of(int mode);
    int table_angle [0:16] = '{0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 23, 26, 29, 32};
    if (mode <= 18) return table_angle[18 - mode];
    if (mode <= 34) return -table_angle[mode - 18];
    if (mode <= 50) return -table_angle[50 - mode];
    return table_angle[mode - 50];
  endfunction

  function automatic int inverse_of(int angle);
    case (angle)
      -1: return -16384;
      -2: return -8192;
      -3: return -5461;
      -4: return -4096;
      -6: return -2731;
      -8: return -2048;
      -10: return -1638;
      -12: return -1365;
      -14: return -1170;
      -16: return -1024;
      -18: return -910;
      -20: return -819;
      -23: return -712;
      -26: return -630;
      -29: return -565;
      default: return -512;
    endcase
  endfunction

  function automatic int tap_of(int fact, int tap);
    int taps [0:31][0:3] = '{
      '{0, 64, 0, 0}, '{-1, 63, 2, 0}, '{-2, 62, 4, 0}, '{-2, 60, 7, -1},
      '{-2, 58, 10, -2}, '{-3, 57, 12, -2}, '{-4, 56, 14, -2}, '{-4, 55, 15, -2},
      '{-4, 54, 16, -2}, '{-5, 53, 18, -2}, '{-6, 52, 20, -2}, '{-6, 49, 24, -3},
      '{-6, 46, 28, -4}, '{-5, 44, 29, -4}, '{-4, 42, 30, -4}, '{-4, 39, 33, -4},
      '{-4, 36, 36, -4}, '{-4, 33, 39, -4}, '{-4, 30, 42, -4}, '{-4, 29, 44, -5},
      '{-4, 28, 46, -6}, '{-3, 24, 49, -6}, '{-2, 20, 52, -6}, '{-2, 18, 53, -5},
      '{-2, 16, 54, -4}, '{-2, 15, 55, -4}, '{-2, 14, 56, -4}, '{-2, 12, 57, -3},
      '{-2, 10, 58, -2}, '{-1, 7, 60, -2}, '{0, 4, 62, -2}, '{0, 2, 63, -1}};
    return taps[fact][tap];
  endfunction

  function automatic int top_of(int slot, int k);
    return int'(bank_top[slot][10 * k +: 10]);
  endfunction

  function automatic int left_of(int slot, int k);
    return int'(bank_left[slot][10 * k +: 10]);
  endfunction

  function automatic int expected_sample(int slot, int mode, int u, int v);
    int wt = bank_wide[slot] ? 16 : 8;
    int ht = bank_tall[slot] ? 16 : 8;
    int length = wt + 4 + ht + 4 + 3;
    if (mode == 0) begin
      return (top_of(slot, u + 1) + left_of(slot, v + 1) + 1) >>> 1;
    end
    if (mode == 1) begin
      int top_sum = 0;
      int left_sum = 0;
      for (int k = 5; k <= 4 + wt; k++) top_sum += top_of(slot, k);
      for (int k = 5; k <= 4 + ht; k++) left_sum += left_of(slot, k);
      if (wt == ht) return (top_sum + left_sum + wt) >>> $clog2(2 * wt);
      if (wt > ht) return (top_sum + wt / 2) >>> $clog2(wt);
      return (left_sum + ht / 2) >>> $clog2(ht);
    end
    begin
      bit vertical = (mode >= 34);
      int p = vertical ? u : v;
      int q = vertical ? v : u;
      int angle = angle_of(mode);
      int position = (q + 1) * angle;
      int index = position >>> 5;
      int fact = position & 31;
      int total = 32;
      for (int tap = 0; tap < 4; tap++) begin
        int n = p + index + tap;
        int reference;
        if (n >= 0) begin
          reference = vertical ? top_of(slot, n) : left_of(slot, n);
        end else begin
          int side = (n * inverse_of(angle) + 256) >>> 9;
          if (side > length - 1) side = length - 1;
          reference = vertical ? left_of(slot, side) : top_of(slot, side);
        end
        total += tap_of(fact, tap) * reference;
      end
      total = total >>> 6;
      if (total < 0) total = 0;
      if (total > 1023) total = 1023;
      return total;
    end
  endfunction

  // Position of a lane in the walk order
  task automatic lane_position(int slot, int mode, int quad, int lane, output int u, output int v);
    int block = quad >> 2;
    int row = quad & 3;
    bit vertical = (mode >= 34) || (mode < 2);
    if (!bank_wide[slot] && block >= 3) block += 2;
    if (block < 5) begin
      u = vertical ? 4 * block + lane : 4 * block + row;
      v = vertical ? row : lane;
    end else begin
      u = vertical ? lane : row;
      v = vertical ? 4 * block - 16 + row : 4 * block - 16 + lane;
    end
  endtask

  function automatic int template_of(int slot, int u, int v);
    int n = (v < 4) ? 20 * v + u : 80 + 4 * (v - 4) + u;
    return int'(bank_template[slot][10 * n +: 10]);
  endfunction

  // Reference cost over the 4x4 blocks of the template
  function automatic int expected_cost(int slot, int mode);
    int wt = bank_wide[slot] ? 16 : 8;
    int ht = bank_tall[slot] ? 16 : 8;
    int total = 0;
    for (int block = 0; block < (wt + 4) / 4 + ht / 4; block++) begin
      int difference [0:3][0:3];
      int u0 = (block < (wt + 4) / 4) ? 4 * block : 0;
      int v0 = (block < (wt + 4) / 4) ? 0 : 4 + 4 * (block - (wt + 4) / 4);
      int sign [0:3][0:3] = '{'{1, 1, 1, 1}, '{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};
      for (int row = 0; row < 4; row++) begin
        for (int column = 0; column < 4; column++) begin
          difference[row][column] = template_of(slot, u0 + column, v0 + row) - expected_sample(slot, mode, u0 + column, v0 + row);
        end
      end
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          int coefficient = 0;
          for (int row = 0; row < 4; row++) begin
            for (int column = 0; column < 4; column++) begin
              coefficient += sign[i][row] * difference[row][column] * sign[j][column];
            end
          end
          total += (coefficient < 0) ? -coefficient : coefficient;
        end
      end
    end
    return total;
  endfunction

  // Scoreboard
  int cycle = 0;
  int errors = 0;
  int sample_checks = 0;
  int cost_checks = 0;
  int slot_cu [0:1];
  int issued_cu [$];
  int issued_entry [$];
  int issued_slot [$];
  int issued_cycle [$];
  int issued_cost [$];
  int quad_counter = 0;
  int next_cost = 0;
  int expected_samples = 0;
  bit sweep_active = 1'b0;
  int sweep_mode [0:1];
  int last_quad_cycle [$];

  always @(posedge clk) cycle <= cycle + 1;

  // Check every predicted and template sample
  always @(posedge clk) begin
    if (!reset && (|quad_valid)) begin
      for (int group = 0; group < QUADS; group++) begin
        if (quad_valid[group]) begin
          automatic int slot = quad_slot;
          automatic int cu = slot_cu[slot];
          automatic int mode = sweep_active ? sweep_mode[quad_slot] : entry_mode(cu, quad_entry);
          for (int lane = 0; lane < 4; lane++) begin
            int u;
            int v;
            automatic int got = int'(quad_predicted[40 * group + 10 * lane +: 10]);
            automatic int got_template = int'(quad_template[40 * group + 10 * lane +: 10]);
            lane_position(slot, mode, quad_counter + group, lane, u, v);
            if (got != expected_sample(slot, mode, u, v) || got_template != template_of(slot, u, v)) begin
              if (errors < 10) begin
                $display("predictor_tb: sample mismatch CU %0d entry %0d mode %0d (u %0d, v %0d): predicted %0d expected %0d, template %0d expected %0d",
                         cu, quad_entry, mode, u, v, got, expected_sample(slot, mode, u, v), got_template, template_of(slot, u, v));
              end
              errors++;
            end
            sample_checks++;
          end
        end
      end
      if (quad_last) begin
        quad_counter <= 0;
        last_quad_cycle.push_back(cycle);
      end else begin
        quad_counter <= quad_counter + QUADS;
      end
    end
  end

  // Check every cost
  int latency_issue_to_cost [$];
  int latency_last_quad_to_cost [$];

  always @(posedge clk) begin
    if (!reset && cost_valid) begin
      if (issued_cu.size() == 0) begin
        $display("predictor_tb: cost without a candidate");
        errors++;
      end else begin
        automatic int cu = issued_cu.pop_front();
        automatic int entry = issued_entry.pop_front();
        automatic int slot = issued_slot.pop_front();
        automatic int start = issued_cycle.pop_front();
        automatic int quad_cycle = last_quad_cycle.pop_front();
        automatic int expected = issued_cost.pop_front();
        if (cost_slot != slot[0] || cost_entry != entry[2:0] || cost != expected[21:0]) begin
          if (errors < 10) begin
            $display("predictor_tb: cost mismatch CU %0d entry %0d: slot %0d entry %0d cost %0d, expected slot %0d cost %0d",
                     cu, entry, cost_slot, cost_entry, cost, slot, expected);
          end
          errors++;
        end
        cost_checks++;
        latency_issue_to_cost.push_back(cycle - start);
        latency_last_quad_to_cost.push_back(cycle - quad_cycle);
      end
    end
  end

  // Measure the issue interval per size
  int interval_minimum [0:3];
  int interval_maximum [0:3];
  int previous_issue_cycle = -1;
  int previous_size = -1;
  bit back_to_back = 1'b0;

  always @(posedge clk) begin
    if (!reset && issue_valid && issue_ready) begin
      automatic int size = {bank_tall[issue_slot], bank_wide[issue_slot]};
      issued_cu.push_back(slot_cu[issue_slot]);
      issued_entry.push_back(int'(issue_entry));
      issued_slot.push_back(int'(issue_slot));
      issued_cycle.push_back(cycle);
      issued_cost.push_back(next_cost);
      expected_samples += 4 * ((bank_wide[issue_slot] ? 20 : 12) + (bank_tall[issue_slot] ? 16 : 8));
      if (back_to_back && previous_issue_cycle >= 0) begin
        automatic int interval = cycle - previous_issue_cycle;
        if (interval < interval_minimum[previous_size]) interval_minimum[previous_size] = interval;
        if (interval > interval_maximum[previous_size]) interval_maximum[previous_size] = interval;
      end
      previous_issue_cycle = cycle;
      previous_size = size;
    end
  end

  // Drive one candidate from a falling edge and return after it is taken
  task automatic issue_one(int slot, int entry, int mode, int expected);
    next_cost = expected;
    issue_valid = 1'b1;
    issue_slot = slot[0];
    issue_entry = entry[2:0];
    issue_mode = mode[6:0];
    while (!issue_ready) @(negedge clk);
    @(negedge clk);
  endtask

  // Issue one CU's six candidates
  task automatic issue_cu(int cu, int slot, bit permuted, bit gaps);
    int order [0:5] = '{0, 1, 2, 3, 4, 5};
    if (permuted) order = '{2, 3, 0, 1, 5, 4};
    for (int index = 0; index < 6; index++) begin
      if (gaps && ($urandom_range(0, 2) == 0)) begin
        back_to_back = 1'b0;
        issue_valid = 1'b0;
        repeat ($urandom_range(1, 6)) @(negedge clk);
      end
      issue_one(slot, order[index], entry_mode(cu, order[index]), entry_cost(cu, order[index]));
      back_to_back = !gaps;
      if (index == 1 && cu + 1 < cu_count) begin
        load_bank(cu + 1, 1 - slot);
        slot_cu[1 - slot] = cu + 1;
      end
    end
  endtask

  task automatic wait_idle();
    issue_valid = 1'b0;
    back_to_back = 1'b0;
    @(negedge clk);
    while (predictor_busy || satd_busy) @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  task automatic apply_reset(int cycles);
    reset = 1'b1;
    issue_valid = 1'b0;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
    issued_cu.delete();
    issued_entry.delete();
    issued_slot.delete();
    issued_cycle.delete();
    issued_cost.delete();
    last_quad_cycle.delete();
    quad_counter = 0;
    back_to_back = 1'b0;
  endtask

  // Note the first quads after an idle pipeline
  int first_issue = -1;
  int first_quad = -1;

  always @(posedge clk) begin
    if (!reset && issue_valid && issue_ready && first_issue < 0) first_issue <= cycle;
    if (!reset && (|quad_valid) && first_quad < 0) first_quad <= cycle;
  end

  string cases;
  int    sweep_checks = 0;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/units";
    $readmemh({cases, "/count.hex"}, count_words);
    cu_count = int'(count_words[0]);
    if (cu_count <= 0 || cu_count > MAX_CUS) begin
      $fatal(1, "predictor_tb: cannot read %s/count.hex", cases);
    end
    $readmemh({cases, "/bank.hex"}, bank_words, 0, 232 * cu_count - 1);
    $readmemh({cases, "/expect.hex"}, expect_words, 0, 9 * cu_count - 1);
    $display("predictor_tb: LANES %0d, %0d CUs from %s", LANES, cu_count, cases);

    for (int size = 0; size < 4; size++) begin
      interval_minimum[size] = 1000;
      interval_maximum[size] = 0;
    end

    issue_valid = 1'b0;
    issue_slot = 1'b0;
    issue_entry = 3'd0;
    issue_mode = 7'd0;
    reset = 1'b1;
    load_bank(0, 0);
    slot_cu[0] = 0;
    slot_cu[1] = 0;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    // Measure latency with the pipeline empty
    issue_one(0, 2, entry_mode(0, 2), entry_cost(0, 2));
    wait_idle();
    $display("predictor_tb: issue edge to first quads %0d cycles, to cost %0d cycles, last quads to cost %0d cycles",
             first_quad - first_issue, latency_issue_to_cost[0], latency_last_quad_to_cost[0]);

    // Run every CU back to back, some in sequencer order and some with gaps
    for (int cu = 0; cu < cu_count; cu++) begin
      issue_cu(cu, cu % 2, (cu % 4) == 3, (cu % 5) == 4);
      if ((cu + 1) % 50 == 0) begin
        $display("predictor_tb: %0d of %0d CUs issued, %0d costs checked, %0d errors", cu + 1, cu_count, cost_checks, errors);
      end
    end
    wait_idle();

    // Sweep every mode over one CU of each size
    sweep_active = 1'b1;
    for (int size = 0; size < 4; size++) begin
      automatic int cu = 0;
      while (cu < cu_count && bank_words[232 * cu][1:0] != size[1:0]) cu++;
      if (cu == cu_count) begin
        $display("predictor_tb: no CU of size code %0d for the mode sweep", size);
        errors++;
        continue;
      end
      load_bank(cu, size % 2);
      slot_cu[size % 2] = cu;
      for (int mode = 0; mode < 67; mode++) begin
        sweep_mode[size % 2] = mode;
        issue_one(size % 2, mode % 6, mode, expected_cost(size % 2, mode));
        wait_idle();
      end
      sweep_checks += 67;
    end
    sweep_active = 1'b0;
    $display("predictor_tb: mode sweep done, %0d candidates over four sizes", sweep_checks);

    if (sample_checks != expected_samples) begin
      $display("predictor_tb: expected %0d samples, saw %0d", expected_samples, sample_checks);
      errors++;
    end

    // Reset in mid-traffic, then run two CUs again
    load_bank(0, 0);
    slot_cu[0] = 0;
    issue_valid = 1'b1;
    issue_slot = 1'b0;
    issue_entry = 3'd0;
    issue_mode = entry_mode(0, 0);
    repeat (5) @(negedge clk);
    apply_reset(2);
    if (predictor_busy || satd_busy || (|quad_valid) || cost_valid || !issue_ready) begin
      $display("predictor_tb: state left after reset");
      errors++;
    end
    issue_cu(0, 0, 1'b0, 1'b0);
    issue_cu(1, 1, 1'b0, 1'b0);
    wait_idle();
    $display("predictor_tb: reset in mid-traffic done, %0d costs checked", cost_checks);

    if (cost_checks != 6 * cu_count + 13 + sweep_checks) begin
      $display("predictor_tb: expected %0d costs, saw %0d", 6 * cu_count + 13 + sweep_checks, cost_checks);
      errors++;
    end

    for (int size = 0; size < 4; size++) begin
      if (interval_maximum[size] > 0) begin
        $display("predictor_tb: size %0dx%0d, %0d to %0d cycles per candidate back to back",
                 (size & 1) ? 16 : 8, (size & 2) ? 16 : 8, interval_minimum[size], interval_maximum[size]);
      end
    end
    begin
      automatic int worst = 0;
      foreach (latency_last_quad_to_cost[index]) begin
        if (latency_last_quad_to_cost[index] > worst) worst = latency_last_quad_to_cost[index];
      end
      $display("predictor_tb: worst last quads to cost %0d cycles", worst);
      if (worst > 4) begin
        $display("predictor_tb: cost later than 4 cycles after the last quads");
        errors++;
      end
    end

    $display("predictor_tb: %0d samples and %0d costs checked", sample_checks, cost_checks);
    if (errors != 0) begin
      $fatal(1, "predictor_tb: FAIL, %0d errors", errors);
    end
    $display("predictor_tb: PASS");
    $finish;
  end

  initial begin
    #2000000;
    $fatal(1, "predictor_tb: FAIL, timeout");
  end

endmodule
