// SATD unit testbench

`timescale 1ns / 1ps

module satd_tb;

  parameter LANES = 8;
  localparam QUADS = LANES / 4;
  localparam CANDIDATES = 3000;

  // Clock and gated unit clock
  logic clk = 1'b0;
  logic satd_clk = 1'b0;
  logic reset;
  logic satd_enable;

  // Raise the gated clock in the same step as clk, from the enable settled in the low phase
  always begin
    #0.5;
    clk = 1'b1;
    satd_clk = satd_enable;
    #0.5;
    clk = 1'b0;
    satd_clk = 1'b0;
  end

  // Device under test
  logic [QUADS-1:0]    quad_valid;
  logic [10*LANES-1:0] quad_predicted;
  logic [10*LANES-1:0] quad_template;
  logic                quad_slot;
  logic [2:0]          quad_entry;
  logic                quad_last;
  wire                 cost_valid;
  wire                 cost_slot;
  wire [2:0]           cost_entry;
  wire [21:0]          cost;
  wire                 busy;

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
    .busy           (busy)
  );

  assign satd_enable = busy | (|quad_valid) | reset;

  // Candidate data, one quad of predicted and template samples per entry
  int predicted_sample [0:35][0:3];
  int template_sample [0:35][0:3];

  function automatic int reference_cost(int quads);
    int sign [0:3][0:3] = '{'{1, 1, 1, 1}, '{1, -1, 1, -1}, '{1, 1, -1, -1}, '{1, -1, -1, 1}};
    int total = 0;
    for (int block = 0; block < quads / 4; block++) begin
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          int coefficient = 0;
          for (int row = 0; row < 4; row++) begin
            for (int column = 0; column < 4; column++) begin
              coefficient += sign[i][row] * (template_sample[4 * block + row][column] - predicted_sample[4 * block + row][column]) * sign[j][column];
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
  int checks = 0;
  int worst_latency = 0;
  int expected_cost [$];
  int expected_slot [$];
  int expected_entry [$];
  int last_cycle [$];

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (!reset && (|quad_valid) && quad_last) last_cycle.push_back(cycle);
    if (!reset && cost_valid) begin
      if (expected_cost.size() == 0) begin
        $display("satd_tb: cost without a candidate");
        errors++;
      end else begin
        automatic int want = expected_cost.pop_front();
        automatic int slot = expected_slot.pop_front();
        automatic int entry = expected_entry.pop_front();
        automatic int latency = cycle - last_cycle.pop_front();
        if (cost != want[21:0] || cost_slot != slot[0] || cost_entry != entry[2:0]) begin
          if (errors < 10) begin
            $display("satd_tb: mismatch, cost %0d slot %0d entry %0d, expected %0d slot %0d entry %0d",
                     cost, cost_slot, cost_entry, want, slot, entry);
          end
          errors++;
        end
        if (latency > worst_latency) worst_latency = latency;
        checks++;
      end
    end
  end

  // Fill a candidate with random samples, sometimes at the extremes
  task automatic make_candidate(int quads, int style);
    for (int quad = 0; quad < quads; quad++) begin
      for (int lane = 0; lane < 4; lane++) begin
        case (style)
          0: begin
            predicted_sample[quad][lane] = $urandom_range(0, 1023);
            template_sample[quad][lane] = $urandom_range(0, 1023);
          end
          1: begin
            predicted_sample[quad][lane] = ((quad + lane) % 2 == 0) ? 0 : 1023;
            template_sample[quad][lane] = ((quad + lane) % 2 == 0) ? 1023 : 0;
          end
          2: begin
            predicted_sample[quad][lane] = 0;
            template_sample[quad][lane] = 1023;
          end
          default: begin
            template_sample[quad][lane] = $urandom_range(300, 700);
            predicted_sample[quad][lane] = template_sample[quad][lane] + $urandom_range(0, 8) - 4;
          end
        endcase
      end
    end
  endtask

  // Send a candidate's quads in slots from a falling edge, with optional idle cycles
  task automatic send_candidate(int quads, int slot, int entry, bit gaps);
    int quad = 0;
    expected_cost.push_back(reference_cost(quads));
    expected_slot.push_back(slot);
    expected_entry.push_back(entry);
    while (quad < quads) begin
      if (gaps && $urandom_range(0, 3) == 0) begin
        quad_valid = '0;
        @(negedge clk);
        continue;
      end
      quad_valid = '0;
      quad_slot = slot[0];
      quad_entry = entry[2:0];
      quad_last = (quad + QUADS >= quads);
      for (int group = 0; group < QUADS; group++) begin
        if (quad + group < quads) begin
          quad_valid[group] = 1'b1;
          for (int lane = 0; lane < 4; lane++) begin
            quad_predicted[40 * group + 10 * lane +: 10] = predicted_sample[quad + group][lane][9:0];
            quad_template[40 * group + 10 * lane +: 10] = template_sample[quad + group][lane][9:0];
          end
        end else begin
          quad_predicted[40 * group +: 40] = $urandom;
          quad_template[40 * group +: 40] = $urandom;
        end
      end
      quad += QUADS;
      @(negedge clk);
    end
  endtask

  task automatic idle(int cycles);
    quad_valid = '0;
    quad_last = 1'b0;
    repeat (cycles) @(negedge clk);
  endtask

  int quad_sizes [0:3] = '{20, 28, 28, 36};

  initial begin
    $display("satd_tb: LANES %0d, %0d candidates", LANES, CANDIDATES);
    quad_valid = '0;
    quad_last = 1'b0;
    quad_slot = 1'b0;
    quad_entry = 3'd0;
    quad_predicted = '0;
    quad_template = '0;
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    @(negedge clk);

    // Send extreme differences with the pipeline empty
    make_candidate(36, 1);
    send_candidate(36, 0, 0, 1'b0);
    idle(8);

    // Send candidates back to back, with gaps between some and inside others
    for (int index = 0; index < CANDIDATES; index++) begin
      make_candidate(quad_sizes[index % 4], (index % 17 == 5) ? 2 : (index % 7 == 3) ? 3 : 0);
      send_candidate(quad_sizes[index % 4], (index / 6) % 2, index % 6, index % 11 == 10);
      if (index % 13 == 12) idle($urandom_range(1, 5));
      if ((index + 1) % 1000 == 0) $display("satd_tb: %0d candidates sent, %0d checked, %0d errors", index + 1, checks, errors);
    end
    idle(8);

    // Reset in the middle of a candidate, then send one more
    make_candidate(36, 0);
    expected_cost.delete();
    for (int group = 0; group < QUADS; group++) quad_valid[group] = 1'b1;
    quad_last = 1'b0;
    repeat (3) @(negedge clk);
    reset = 1'b1;
    quad_valid = '0;
    @(negedge clk);
    reset = 1'b0;
    expected_slot.delete();
    expected_entry.delete();
    last_cycle.delete();
    if (busy || cost_valid) begin
      $display("satd_tb: state left after reset");
      errors++;
    end
    send_candidate(36, 1, 5, 1'b0);
    idle(8);

    if (checks != CANDIDATES + 2) begin
      $display("satd_tb: expected %0d costs, saw %0d", CANDIDATES + 2, checks);
      errors++;
    end
    $display("satd_tb: worst last quads to cost %0d cycles", worst_latency);
    if (worst_latency > 4) begin
      $display("satd_tb: cost later than 4 cycles after the last quads");
      errors++;
    end
    $display("satd_tb: %0d costs checked", checks);
    if (errors != 0) begin
      $fatal(1, "satd_tb: FAIL, %0d errors", errors);
    end
    $display("satd_tb: PASS");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "satd_tb: FAIL, timeout");
  end

endmodule
