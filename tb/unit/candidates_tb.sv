// Candidate list testbench

`timescale 1ns / 1ps

module candidates_tb;

  localparam MAX_RECORDS = 4096;
  localparam MAX_DERIVED = 2048;
  localparam WATCHDOG_CYCLES = 5000;
  localparam TIME_LIMIT = 4000000;

  reg clk = 1'b0;
  reg reset = 1'b1;

  reg record_valid = 1'b0;
  reg [11:0] record_x = 12'd0;
  reg [12:0] record_y = 13'd0;
  reg [2:0] record_wcode = 3'd0;
  reg [2:0] record_hcode = 3'd0;
  reg record_derive = 1'b0;
  reg [6:0] record_mode = 7'd0;
  reg gradient_done = 1'b0;
  reg gradient_slot = 1'b0;
  reg [6:0] gradient_h0 = 7'd0;
  reg [6:0] gradient_h1 = 7'd0;
  reg gradient_flat = 1'b0;
  reg mode_valid = 1'b0;
  reg mode_slot = 1'b0;
  reg [6:0] mode0 = 7'd0;

  wire busy;
  wire record_ready;
  wire [41:0] slot_mode [0:1];
  wire [5:0] slot_known [0:1];
  wire slot_flat [0:1];

  timd_candidates dut (
    .clk           (clk),
    .reset         (reset),
    .busy          (busy),
    .record_valid  (record_valid),
    .record_ready  (record_ready),
    .record_x      (record_x),
    .record_y      (record_y),
    .record_wcode  (record_wcode),
    .record_hcode  (record_hcode),
    .record_derive (record_derive),
    .record_mode   (record_mode),
    .gradient_done (gradient_done),
    .gradient_slot (gradient_slot),
    .gradient_h0   (gradient_h0),
    .gradient_h1   (gradient_h1),
    .gradient_flat (gradient_flat),
    .mode_valid    (mode_valid),
    .mode_slot     (mode_slot),
    .mode0         (mode0),
    .slot0_mode    (slot_mode[0]),
    .slot0_known   (slot_known[0]),
    .slot0_flat    (slot_flat[0]),
    .slot1_mode    (slot_mode[1]),
    .slot1_known   (slot_known[1]),
    .slot1_flat    (slot_flat[1])
  );

  always #0.5 clk = ~clk;

  integer errors = 0;
  integer cycle = 0;

  // Stop a run that hangs
  initial begin
    #(TIME_LIMIT);
    $display("candidates_tb: FAIL, time limit reached with %0d errors", errors);
    $finish;
  end


  task automatic fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, message);
      end
    end
  endtask

  // Record stream of one picture
  integer record_count;
  reg [11:0] rec_x [0:MAX_RECORDS-1];
  reg [12:0] rec_y [0:MAX_RECORDS-1];
  reg [2:0] rec_wcode [0:MAX_RECORDS-1];
  reg [2:0] rec_hcode [0:MAX_RECORDS-1];
  reg rec_derive [0:MAX_RECORDS-1];
  reg [6:0] rec_mode [0:MAX_RECORDS-1];
  integer rec_derived [0:MAX_RECORDS-1];

  // Derived CUs of the stream and what their lists must hold
  integer derived_count;
  integer derived_record [0:MAX_DERIVED-1];
  reg [6:0] derived_mode0 [0:MAX_DERIVED-1];
  reg [6:0] derived_h0 [0:MAX_DERIVED-1];
  reg [6:0] derived_h1 [0:MAX_DERIVED-1];
  reg derived_flat [0:MAX_DERIVED-1];
  reg [6:0] expect_mode [0:MAX_DERIVED-1][0:5];

  // Picture map of recorded modes by 4x4 unit, the reference for the lookups
  reg [6:0] unit_mode [0:1023][0:511];

  function automatic [6:0] adjacent(input [6:0] h0, input integer side);
    begin
      if (h0 < 2) begin
        return side == 0 ? 7'd50 : 7'd18;
      end
      if (side == 0) begin
        return h0 == 2 ? 7'd66 : h0 - 7'd1;
      end
      return h0 == 66 ? 7'd2 : h0 + 7'd1;
    end
  endfunction

  // Work out every derived CU's list from the stream in decoding order
  task automatic build_expectations();
    integer x;
    integer y;
    integer w;
    integer h;
    integer k;
    reg [6:0] recorded;
    begin
      k = 0;
      for (int n = 0; n < record_count; n++) begin
        x = rec_x[n];
        y = rec_y[n];
        w = 4 << rec_wcode[n];
        h = 4 << rec_hcode[n];
        if (rec_derive[n]) begin
          rec_derived[n] = k;
          derived_record[k] = n;
          expect_mode[k][0] = derived_h0[k];
          expect_mode[k][1] = derived_h1[k];
          expect_mode[k][2] = x == 0 ? 7'd0 : unit_mode[(x - 1) / 4][(y + h - 1) / 4];
          expect_mode[k][3] = y == 0 ? 7'd0 : unit_mode[(x + w - 1) / 4][(y - 1) / 4];
          expect_mode[k][4] = adjacent(derived_h0[k], 0);
          expect_mode[k][5] = adjacent(derived_h0[k], 1);
          recorded = derived_mode0[k];
          k = k + 1;
        end else begin
          rec_derived[n] = -1;
          recorded = rec_mode[n];
        end
        for (int u = x / 4; u < (x + w) / 4; u++) begin
          for (int v = y / 4; v < (y + h) / 4; v++) begin
            unit_mode[u][v] = recorded;
          end
        end
      end
      derived_count = k;
    end
  endtask

  // Choose histogram modes, with the edge values of the adjacent-angle rule often
  task automatic choose_histogram(input integer k);
    begin
      case ($urandom_range(0, 7))
        0: derived_h0[k] = 0;
        1: derived_h0[k] = 2;
        2: derived_h0[k] = 66;
        3: derived_h0[k] = 1;
        default: derived_h0[k] = $urandom_range(2, 66);
      endcase
      derived_h1[k] = $urandom_range(1, 66);
      derived_flat[k] = derived_h0[k] == 0;
    end
  endtask

  // Add a record to the stream being built
  task automatic add_record(input integer x, input integer y, input integer w, input integer h, input derive,
                            input integer mode);
    begin
      rec_x[record_count] = x;
      rec_y[record_count] = y;
      rec_wcode[record_count] = $clog2(w) - 2;
      rec_hcode[record_count] = $clog2(h) - 2;
      rec_derive[record_count] = derive;
      rec_mode[record_count] = mode;
      record_count = record_count + 1;
    end
  endtask

  // Read a descriptor file as the sequencer would pass it on
  task automatic load_case(input string name);
    reg [63:0] meta [0:7];
    reg [63:0] descriptors [0:MAX_RECORDS-1];
    reg [63:0] results [0:MAX_DERIVED-1];
    reg [63:0] descriptor;
    integer k;
    begin
      $readmemh({"tests/cases/", name, "/meta.hex"}, meta);
      record_count = 0;
      $readmemh({"tests/cases/", name, "/cu.hex"}, descriptors, 0, meta[2] - 1);
      $readmemh({"tests/cases/", name, "/res.hex"}, results, 0, meta[4] - 1);
      k = 0;
      for (int n = 0; n < meta[2]; n++) begin
        descriptor = descriptors[n];
        add_record(descriptor[11:0], descriptor[24:12], 4 << descriptor[27:25], 4 << descriptor[30:28],
                   descriptor[31] && descriptor[27:25] >= 1 && descriptor[27:25] <= 4
                   && descriptor[30:28] >= 1 && descriptor[30:28] <= 4,
                   descriptor[38:32] > 66 ? 0 : descriptor[38:32]);
        if (rec_derive[record_count-1]) begin
          derived_mode0[k] = results[k][6:0];
          choose_histogram(k);
          k = k + 1;
        end
      end
      if (k != meta[4]) begin
        fail($sformatf("case %s: %0d derived CUs against %0d results", name, k, meta[4]));
      end
    end
  endtask

  // Driver and checker state
  integer derived_base;
  integer next_record;
  integer accepted_records;
  integer record_gap;
  integer gradient_next;
  integer finish_next;
  integer gradient_time [0:MAX_DERIVED-1];
  integer finish_time [0:MAX_DERIVED-1];
  integer ready_time [0:MAX_DERIVED-1];
  bit gradient_given [0:MAX_DERIVED-1];
  bit record_taken [0:MAX_DERIVED-1];
  bit finished [0:MAX_DERIVED-1];
  bit flat_taken [0:MAX_DERIVED-1];
  bit offer_taken = 1'b0;
  integer gradient_delay_limit;
  integer rank_delay_first;
  integer rank_delay_limit;
  integer accept_cycle [0:MAX_RECORDS-1];
  integer forwarded = 0;
  reg [5:0] known_before [0:1];
  reg mode_valid_before = 1'b0;
  reg mode_slot_before = 1'b0;

  function automatic integer slot_of(input integer k);
    begin
      return (derived_base + k) % 2;
    end
  endfunction

  // Derived CU that owns a slot's list, -1 when none
  function automatic integer owner(input integer s);
    integer found;
    begin
      found = -1;
      for (int k = (finish_next > 2 ? finish_next - 2 : 0); k < derived_count && k <= finish_next + 2; k++) begin
        if (slot_of(k) == s && !finished[k] && (gradient_given[k] || record_taken[k]) && found < 0) begin
          found = k;
        end
      end
      return found;
    end
  endfunction

  // Offer records, gradient results and mode0 values as the other units would
  task automatic drive();
    integer k;
    integer s;
    begin
      gradient_done = 1'b0;
      mode_valid = 1'b0;

      if (offer_taken) begin
        record_valid = 1'b0;
        offer_taken = 1'b0;
      end
      if (!record_valid && next_record < record_count) begin
        if (record_gap > 0) begin
          record_gap = record_gap - 1;
        end else begin
          record_valid = 1'b1;
          record_x = rec_x[next_record];
          record_y = rec_y[next_record];
          record_wcode = rec_wcode[next_record];
          record_hcode = rec_hcode[next_record];
          record_derive = rec_derive[next_record];
          record_mode = rec_mode[next_record];
          next_record = next_record + 1;
          record_gap = $urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0;
        end
      end

      // A slot's next CU gets its histogram after the CU before it in that slot has finished
      k = gradient_next;
      if (k < derived_count && (k < 2 || finished[k-2])) begin
        if (gradient_time[k] < 0) begin
          gradient_time[k] = cycle + $urandom_range(0, gradient_delay_limit) + (k < 2 ? 0 : 3);
        end
        if (cycle >= gradient_time[k]) begin
          gradient_done = 1'b1;
          gradient_slot = slot_of(k);
          gradient_h0 = derived_h0[k];
          gradient_h1 = derived_h1[k];
          gradient_flat = derived_flat[k];
          gradient_given[k] = 1'b1;
          gradient_next = gradient_next + 1;
        end
      end

      // Finish CUs in order once their whole list is known
      k = finish_next;
      if (k < derived_count && gradient_given[k] && record_taken[k]) begin
        s = slot_of(k);
        if (slot_known[s] == 6'h3F) begin
          if (ready_time[k] < 0) begin
            ready_time[k] = cycle + $urandom_range(rank_delay_first, rank_delay_limit);
          end
          if (cycle >= ready_time[k]) begin
            mode_valid = 1'b1;
            mode_slot = s;
            mode0 = derived_mode0[k];
            finish_time[k] = cycle;
            finish_next = finish_next + 1;
          end
        end
      end
    end
  endtask

  // Check the lists against the expected entries every cycle
  always @(posedge clk) begin
    integer k;
    integer n;
    cycle <= cycle + 1;
    if (!reset) begin
      if (record_valid && record_ready) begin
        offer_taken = 1'b1;
        n = next_record - 1;
        accept_cycle[n] = cycle;
        if (rec_derived[n] >= 0) begin
          record_taken[rec_derived[n]] = 1'b1;
        end
        accepted_records = accepted_records + 1;
      end
      for (int s = 0; s < 2; s++) begin
        k = owner(s);
        if (k < 0) begin
          if (slot_known[s] != 6'd0) begin
            fail($sformatf("slot %0d shows known entries %b with no CU", s, slot_known[s]));
          end
        end else begin
          for (int e = 0; e < 6; e++) begin
            if (slot_known[s][e] && slot_mode[s][7*e +: 7] !== expect_mode[k][e]) begin
              fail($sformatf("derived CU %0d (record %0d at %0d,%0d) entry %0d is %0d, expected %0d", k, derived_record[k],
                             rec_x[derived_record[k]], rec_y[derived_record[k]], e, slot_mode[s][7*e +: 7], expect_mode[k][e]));
            end
          end
          if (flat_taken[k] && slot_flat[s] !== derived_flat[k]) begin
            fail($sformatf("derived CU %0d flat %0d", k, slot_flat[s]));
          end
          // Count entries that became known through a forwarded mode0
          for (int e = 2; e < 4; e++) begin
            if (slot_known[s][e] && !known_before[s][e] && mode_valid_before && mode_slot_before != s) begin
              forwarded = forwarded + 1;
            end
          end
        end
        known_before[s] <= slot_known[s];
      end
      // Check the flat bit from the cycle after the histogram arrives
      if (gradient_done) begin
        flat_taken[gradient_next-1] = 1'b1;
      end

      // Mark the CU finished after the lists of this cycle have been checked
      if (mode_valid) begin
        finished[finish_next-1] = 1'b1;
      end
      mode_valid_before <= mode_valid;
      mode_slot_before <= mode_slot;
    end
  end

  // Run the current stream through the unit
  task automatic run_stream(input string name, input integer gradient_delays, input integer rank_first,
                            input integer rank_delays, input integer cycle_limit);
    integer idle;
    integer progress;
    integer elapsed;
    begin
      build_expectations();
      gradient_delay_limit = gradient_delays;
      rank_delay_first = rank_first;
      rank_delay_limit = rank_delays;
      forwarded = 0;
      next_record = 0;
      accepted_records = 0;
      record_gap = 0;
      gradient_next = 0;
      finish_next = 0;
      for (int k = 0; k < derived_count; k++) begin
        gradient_time[k] = -1;
        finish_time[k] = -1;
        ready_time[k] = -1;
        gradient_given[k] = 1'b0;
        record_taken[k] = 1'b0;
        finished[k] = 1'b0;
        flat_taken[k] = 1'b0;
      end
      idle = 0;
      progress = 0;
      elapsed = 0;
      while ((finish_next < derived_count || accepted_records < record_count) && idle < WATCHDOG_CYCLES) begin
        @(negedge clk);
        if (cycle_limit > 0 && elapsed == cycle_limit) begin
          return;
        end
        elapsed = elapsed + 1;
        drive();
        if (finish_next + accepted_records != progress) begin
          progress = finish_next + accepted_records;
          idle = 0;
        end else begin
          idle = idle + 1;
        end
      end
      @(negedge clk);
      gradient_done = 1'b0;
      mode_valid = 1'b0;
      record_valid = 1'b0;
      if (finish_next < derived_count || accepted_records < record_count) begin
        fail($sformatf("%s: stuck after %0d of %0d records and %0d of %0d derived CUs", name,
                       accepted_records, record_count, finish_next, derived_count));
      end
      repeat (20) @(negedge clk);
      if (busy) begin
        fail($sformatf("%s: busy after the stream", name));
      end
      derived_base = derived_base + derived_count;
      $display("candidates: %s, %0d records, %0d derived, %0d entries forwarded, %0d errors", name,
               record_count, derived_count, forwarded, errors);
    end
  endtask

  // Directed picture of one CTU, decoding order of a real split tree
  task automatic build_directed();
    begin
      record_count = 0;
      add_record(0, 0, 64, 16, 0, 10);
      add_record(0, 16, 16, 16, 1, 0);
      add_record(16, 16, 16, 16, 1, 0);
      add_record(32, 16, 32, 16, 0, 11);
      add_record(0, 32, 32, 8, 0, 20);
      add_record(0, 40, 8, 16, 1, 0);
      add_record(8, 40, 16, 16, 1, 0);
      add_record(24, 40, 8, 16, 0, 30);
      add_record(0, 56, 8, 8, 1, 0);
      add_record(8, 56, 4, 8, 0, 40);
      add_record(12, 56, 4, 8, 0, 41);
      add_record(16, 56, 16, 8, 1, 0);
      add_record(32, 32, 32, 32, 0, 50);
      add_record(64, 0, 64, 64, 1, 0);
      add_record(0, 64, 32, 64, 0, 60);
      add_record(32, 64, 32, 32, 1, 0);
      add_record(32, 96, 32, 32, 1, 0);
      add_record(64, 64, 64, 64, 1, 0);
      for (int k = 0; k < 10; k++) begin
        derived_mode0[k] = 21 + 2 * k;
        choose_histogram(k);
      end
    end
  endtask

  // Check the directed cases by hand-worked values
  task automatic check_directed();
    begin
      // Left of (16,16) is the previous derived CU (0,16)
      if (expect_mode[1][2] != derived_mode0[0]) begin
        fail("directed: left of (16,16) is not the mode0 of (0,16)");
      end
      // Above of (0,40) and (8,40) is the recorded-only (0,32), written after (0,16) and (16,16) were marked
      if (expect_mode[2][3] != 20 || expect_mode[3][3] != 20) begin
        fail("directed: above of (0,40) or (8,40) is not 20");
      end
      // Partial words: (16,56) sees units 6 and 7 of (24,40) above and (12,56) on its left
      if (expect_mode[5][3] != 30 || expect_mode[5][2] != 41) begin
        fail("directed: (16,56) above or left is wrong");
      end
      // The last CU's left neighbour is the derived CU just before it
      if (expect_mode[9][2] != derived_mode0[8] || expect_mode[9][3] != derived_mode0[6]) begin
        fail("directed: (64,64) left or above is wrong");
      end
    end
  endtask

  string cases [0:5] = '{"small", "loop", "split", "corner", "wide", "workload"};

  initial begin
    derived_base = 0;
    known_before[0] = 6'd0;
    known_before[1] = 6'd0;
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Check that no control output is unknown after reset
    // Reduce with XOR, because Icarus misreads $isunknown of a concatenation of array elements.
    if ((^{busy, record_ready, slot_known[0], slot_known[1], slot_mode[0], slot_mode[1], slot_flat[0], slot_flat[1]}) === 1'bx) begin
      fail("unknown output after reset");
    end
    @(negedge clk);

    // Directed cases with late mode0, so the next records are looked up before it arrives
    build_directed();
    build_expectations();
    check_directed();
    run_stream("directed, late mode0", 10, 30, 40, 0);

    // Confirm that the hazards of the directed picture happened in this run
    if (!(accept_cycle[2] < finish_time[0] && accept_cycle[4] < finish_time[0] && accept_cycle[5] > finish_time[0])) begin
      fail("directed: (16,16) and (0,32) were not taken before the mode0 of (0,16), or (0,40) was");
    end
    if (forwarded == 0) begin
      fail("directed: no entry was forwarded");
    end
    build_directed();
    run_stream("directed, early mode0", 0, 0, 0, 0);

    // Pictures of the top-level cases back to back, so the stores hold the previous picture
    foreach (cases[c]) begin
      load_case(cases[c]);
      run_stream(cases[c], 40, 0, 30, 0);
    end
    load_case("split");
    run_stream("split, fast histogram and mode0", 2, 0, 2, 0);

    // Reset in the middle of a picture, then the picture again from its start
    $display("candidates: reset in the middle of a picture");
    load_case("corner");
    run_stream("corner, cut by reset", 40, 0, 30, 400);
    reset = 1'b1;
    record_valid = 1'b0;
    offer_taken = 1'b0;
    gradient_done = 1'b0;
    mode_valid = 1'b0;
    @(negedge clk);
    reset = 1'b0;
    derived_base = 0;
    if (busy || slot_known[0] != 6'd0 || slot_known[1] != 6'd0 || record_ready !== 1'b1) begin
      fail("state left over after reset");
    end
    load_case("corner");
    run_stream("corner after reset", 40, 0, 30, 0);

    if (errors == 0) begin
      $display("candidates_tb: PASS");
    end else begin
      $display("candidates_tb: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
