// Sequencer unit testbench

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

module sequencer_tb;

  localparam int CLK_HALF = 500;
  localparam int DRIVE = 100;
  localparam int GRADIENT_CYCLES = 34;
  localparam int SATD_CYCLES = 7;
  localparam int RANK_CYCLES = 5;
  localparam int SWITCH_LIMIT = 20;

  logic clk = 1'b0;
  always #CLK_HALF clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  logic reset = 1'b1;
  logic port_reset = 1'b1;
  logic scan_en = 1'b0;

  // Inputs driven by the unit models
  logic        cu_valid = 1'b0;
  logic [63:0] cu_data = 64'd0;
  logic        rec_port_valid = 1'b0;
  logic        rec_ready = 1'b0;
  logic        res_valid = 1'b0;
  logic        res_ready = 1'b0;
  logic        store_record_ready = 1'b0;
  logic        list_record_ready = 1'b0;
  logic        template_valid = 1'b0;
  logic        template_slot = 1'b0;
  logic        gradient_done = 1'b0;
  logic [41:0] slot_mode [2];
  logic [5:0]  slot_known [2];
  wire         issue_ready;
  logic        result_delivered = 1'b0;
  logic        result_slot = 1'b0;
  logic        head_slot = 1'b0;
  logic        config_request = 1'b0;
  logic        config_held_enable = 1'b0;
  logic [12:0] config_held_width = 13'd0;
  logic [12:0] config_held_height = 13'd0;
  logic        status_ack = 1'b0;

  wire        sequencer_busy;
  wire        cu_ready;
  wire        cu_open;
  wire        cu_port_shown;
  wire        cu_accepted;
  wire        cu_entry_valid;
  wire        cu_entry_ready;
  wire [63:0] cu_entry_data;
  wire        rec_port_ready;
  wire        rec_open;
  wire        rec_port_shown;
  wire        rec_accepted;
  wire        rec_port_last;
  wire        rec_valid;
  wire        rec_last;
  wire        store_record_valid;
  wire [11:0] store_record_x;
  wire [12:0] store_record_y;
  wire [2:0]  store_record_wcode;
  wire [2:0]  store_record_hcode;
  wire        store_record_derive;
  wire        list_record_valid;
  wire [11:0] list_record_x;
  wire [12:0] list_record_y;
  wire [2:0]  list_record_wcode;
  wire [2:0]  list_record_hcode;
  wire        list_record_derive;
  wire [6:0]  list_record_mode;
  wire [12:0] picture_width;
  wire [12:0] picture_height;
  wire        template_ready;
  wire        bank_release;
  wire        bank_release_slot;
  wire        gradient_start;
  wire        gradient_slot;
  wire        issue_valid;
  wire        issue_slot;
  wire [2:0]  issue_entry;
  wire [6:0]  issue_mode;
  wire [15:0] slot0_tag;
  wire [15:0] slot1_tag;
  wire        config_ack;
  wire        config_missing;
  wire        status_request;
  wire        status_held_busy;
  wire        status_held_configured;
  wire [31:0] status_held_results;
  wire [31:0] status_held_cus;

  // Gate the sequencer and the cu_ port as the top does
  wire gated_clk;
  wire gate_enable = sequencer_busy | cu_entry_valid | template_valid | port_reset;
  wire cu_port_clk;

  timd_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  timd_clock_gate u_gate_cu_port (
    .clk         (clk),
    .enable      (cu_ready | cu_port_shown | port_reset),
    .test_enable (scan_en),
    .gated_clk   (cu_port_clk)
  );

  timd_port_skid #(
    .WIDTH (64)
  ) u_cu_port (
    .clk        (clk),
    .port_clk   (cu_port_clk),
    .unit_clk   (gated_clk),
    .port_reset (port_reset),
    .reset      (reset),
    .open       (cu_open),
    .in_valid   (cu_valid),
    .in_ready   (cu_ready),
    .in_data    (cu_data),
    .port_shown (cu_port_shown),
    .accepted   (cu_accepted),
    .port_data  (),
    .out_valid  (cu_entry_valid),
    .out_ready  (cu_entry_ready),
    .out_data   (cu_entry_data)
  );

  // Send one beat a CU, its last, through a sample port on the free clock
  timd_port_skid #(
    .WIDTH (1)
  ) u_rec_port (
    .clk        (clk),
    .port_clk   (clk),
    .unit_clk   (clk),
    .port_reset (port_reset),
    .reset      (reset),
    .open       (rec_open),
    .in_valid   (rec_port_valid),
    .in_ready   (rec_port_ready),
    .in_data    (1'b1),
    .port_shown (rec_port_shown),
    .accepted   (rec_accepted),
    .port_data  (rec_port_last),
    .out_valid  (rec_valid),
    .out_ready  (rec_ready),
    .out_data   (rec_last)
  );

  timd_sequencer u_dut (
    .clk                    (gated_clk),
    .clk_free               (clk),
    .reset                  (reset),
    .port_reset             (port_reset),
    .busy                   (sequencer_busy),
    .cu_valid               (cu_entry_valid),
    .cu_ready               (cu_entry_ready),
    .cu_data                (cu_entry_data),
    .cu_open                (cu_open),
    .cu_accepted            (cu_accepted),
    .cu_port_ready          (cu_ready),
    .cu_port_shown          (cu_port_shown),
    .rec_valid              (rec_valid),
    .rec_ready              (rec_ready),
    .rec_last               (rec_last),
    .rec_open               (rec_open),
    .rec_accepted_last      (rec_accepted & rec_port_last),
    .rec_port_ready         (rec_port_ready),
    .store_record_valid     (store_record_valid),
    .store_record_ready     (store_record_ready),
    .store_record_x         (store_record_x),
    .store_record_y         (store_record_y),
    .store_record_wcode     (store_record_wcode),
    .store_record_hcode     (store_record_hcode),
    .store_record_derive    (store_record_derive),
    .list_record_valid      (list_record_valid),
    .list_record_ready      (list_record_ready),
    .list_record_x          (list_record_x),
    .list_record_y          (list_record_y),
    .list_record_wcode      (list_record_wcode),
    .list_record_hcode      (list_record_hcode),
    .list_record_derive     (list_record_derive),
    .list_record_mode       (list_record_mode),
    .picture_width          (picture_width),
    .picture_height         (picture_height),
    .template_valid         (template_valid),
    .template_slot          (template_slot),
    .template_ready         (template_ready),
    .bank_release           (bank_release),
    .bank_release_slot      (bank_release_slot),
    .gradient_start         (gradient_start),
    .gradient_slot          (gradient_slot),
    .gradient_done          (gradient_done),
    .slot0_mode             (slot_mode[0]),
    .slot0_known            (slot_known[0]),
    .slot1_mode             (slot_mode[1]),
    .slot1_known            (slot_known[1]),
    .issue_valid            (issue_valid),
    .issue_ready            (issue_ready),
    .issue_slot             (issue_slot),
    .issue_entry            (issue_entry),
    .issue_mode             (issue_mode),
    .result_delivered       (result_delivered),
    .result_slot            (result_slot),
    .slot0_tag              (slot0_tag),
    .slot1_tag              (slot1_tag),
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
    .status_refresh         (1'b0)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 40) begin
        $display("sequencer_tb: FAIL %s (cycle %0d)", what, cycle);
      end
    end
  endtask

  // Knobs that the scenarios set
  int  source_gap = 0;
  int  store_stall_percent = 0;
  int  list_stall_percent = 0;
  bit  store_hold = 1'b0;
  bit  list_hold = 1'b0;
  bit  res_hold = 1'b0;
  int  first_slot = 0;
  int  beat_delay = 4;
  int  template_delay = 3;
  int  coded_delay = 2;
  bit  left_from_previous = 1'b0;
  int  res_stall_percent = 0;
  bit  models_reset = 1'b1;
  int  beats_allowed = -1;
  int  store_depth = 0;
  int  store_reopen_delay = 0;

  typedef struct {
    logic [63:0] data;
    bit          derived;
    int          length;
    int          index;
  } cu_t;

  typedef struct packed {
    logic [11:0] x;
    logic [12:0] y;
    logic [2:0]  wcode;
    logic [2:0]  hcode;
    logic        derive;
    logic [6:0]  mode;
  } record_t;

  // Build a descriptor
  function automatic logic [63:0] descriptor(input int x, input int y, input int wcode, input int hcode,
                                             input bit derive, input int mode, input int tag);
    logic [63:0] value;
    value = 64'd0;
    value[11:0] = x[11:0];
    value[24:12] = y[12:0];
    value[27:25] = wcode[2:0];
    value[30:28] = hcode[2:0];
    value[31] = derive;
    value[38:32] = mode[6:0];
    value[54:39] = tag[15:0];
    return value;
  endfunction

  function automatic record_t expected_record(input logic [63:0] data);
    record_t value;
    bit size_ok;
    size_ok = data[27:25] >= 1 && data[27:25] <= 4 && data[30:28] >= 1 && data[30:28] <= 4;
    value.x = data[11:0];
    value.y = data[24:12];
    value.wcode = data[27:25];
    value.hcode = data[30:28];
    value.derive = data[31] & size_ok;
    value.mode = (data[38:32] > 66) ? 7'd0 : data[38:32];
    return value;
  endfunction

  // Template length in lane cycles at 8 lanes
  function automatic int lane_cycles(input logic [63:0] data);
    int wt;
    int ht;
    wt = (data[27:25] >= 2) ? 16 : 8;
    ht = (data[30:28] >= 2) ? 16 : 8;
    return (4 * (wt + 4) + 4 * ht + 7) / 8;
  endfunction

  // Descriptor source
  logic [63:0] to_send[$];
  cu_t         accepted[$];
  record_t     expected_store[$];
  record_t     expected_list[$];
  int          accepted_count = 0;
  int          derived_count = 0;
  int          gap_left = 0;

  always @(posedge clk) begin
    if (models_reset) begin
      cu_valid <= 1'b0;
      gap_left <= 0;
    end else begin
      if (cu_valid && cu_ready) begin
        cu_t entry;
        entry.data = cu_data;
        entry.derived = expected_record(cu_data).derive;
        entry.length = lane_cycles(cu_data);
        entry.index = accepted_count;
        accepted.push_back(entry);
        expected_store.push_back(expected_record(cu_data));
        expected_list.push_back(expected_record(cu_data));
        accepted_count <= accepted_count + 1;
        if (entry.derived) begin
          derived_count <= derived_count + 1;
        end
      end
      if (!cu_valid || cu_ready) begin
        if (to_send.size() > 0 && gap_left == 0) begin
          cu_valid <= 1'b1;
          cu_data <= to_send.pop_front();
          gap_left <= source_gap;
        end else begin
          cu_valid <= 1'b0;
          if (gap_left > 0) begin
            gap_left <= gap_left - 1;
          end
        end
      end
    end
  end

  // Sample source: one last beat for every descriptor taken at the cu_ port
  int beats_to_send = 0;
  int port_waiting = 0;

  always @(posedge clk) begin
    if (models_reset) begin
      rec_port_valid <= 1'b0;
      beats_to_send = 0;
      port_waiting = 0;
    end else begin
      if (cu_valid && cu_ready) begin
        beats_to_send++;
      end
      if (rec_port_ready) begin
        check(port_waiting > 0, "rec_ready only while a CU at the port waits for beats");
      end
      if (rec_port_valid && rec_port_ready) begin
        port_waiting--;
        beats_to_send--;
        if (beats_allowed > 0) begin
          beats_allowed--;
        end
      end
      if (cu_valid && cu_ready) begin
        port_waiting++;
      end
      rec_port_valid <= beats_to_send > 0 && beats_allowed != 0;
    end
  end

  // Neighbor store: records, last beats, templates and banks
  int  beat_due[$];
  int  store_taken = 0;
  cu_t template_cus[$];
  int  template_due[$];
  bit  bank_busy [2];
  int  bank_cu [2];
  cu_t bank_entry [2];
  int  fill_slot = 0;
  int  template_rise [int];
  int  template_taken_at [int];
  int  store_beats_taken = 0;
  int  store_room_at = 0;

  always @(posedge clk) begin
    if (models_reset) begin
      store_record_ready <= 1'b0;
      rec_ready <= 1'b0;
      template_valid <= 1'b0;
      bank_busy[0] <= 1'b0;
      bank_busy[1] <= 1'b0;
      fill_slot <= first_slot;
      store_taken <= 0;
      store_beats_taken <= 0;
      store_room_at = 0;
      beat_due.delete();
      template_cus.delete();
      template_due.delete();
    end else begin
      store_record_ready <= !store_hold && ($urandom_range(99) >= store_stall_percent);

      if (store_record_valid && store_record_ready) begin
        record_t seen;
        seen = {store_record_x, store_record_y, store_record_wcode, store_record_hcode, store_record_derive, expected_store[0].mode};
        check(expected_store.size() > 0 && seen == expected_store[0], $sformatf("store record %h matches", seen));
        void'(expected_store.pop_front());
        beat_due.push_back(cycle + beat_delay);
        if (accepted[store_taken].derived) begin
          template_cus.push_back(accepted[store_taken]);
          template_due.push_back(cycle + beat_delay + template_delay);
        end
        store_taken <= store_taken + 1;
      end

      // Take the CU's beat from the port once it is due
      if (rec_valid && rec_ready) begin
        check(rec_last, "beat offered by the port is a last beat");
        void'(beat_due.pop_front());
        store_beats_taken <= store_beats_taken + 1;
      end
      rec_ready <= beat_due.size() > 0 && cycle + 1 >= beat_due[0];

      // Hold record_ready low while the record queue is full, and for the reopen delay after each last beat
      if (store_depth != 0) begin
        if (rec_valid && rec_ready && store_room_at < cycle + 1 + store_reopen_delay) begin
          store_room_at = cycle + 1 + store_reopen_delay;
        end
        if (beat_due.size() >= store_depth && store_room_at < cycle + 1) begin
          store_room_at = cycle + 1;
        end
        if (cycle < store_room_at) begin
          store_record_ready <= 1'b0;
        end
      end

      if (template_valid && template_ready) begin
        template_valid <= 1'b0;
        bank_busy[template_slot] <= 1'b1;
        template_taken_at[template_cus[0].index] = cycle;
        bank_entry[template_slot] = template_cus[0];
        void'(template_cus.pop_front());
        void'(template_due.pop_front());
        fill_slot <= 1 - fill_slot;
      end else if (!template_valid && template_cus.size() > 0 && cycle >= template_due[0] && !bank_busy[fill_slot]) begin
        template_valid <= 1'b1;
        template_slot <= fill_slot[0];
        template_rise[template_cus[0].index] = cycle + 1;
      end

      if (bank_release) begin
        check(bank_busy[bank_release_slot], "released bank was in use");
        bank_busy[bank_release_slot] <= 1'b0;
      end
    end
  end

  // Candidate list: slots, modes and known bits
  cu_t list_queue[$];
  bit  list_busy [2];
  cu_t list_entry [2];
  int  list_next_slot = 0;
  int  coded_due [2];
  int  known_cycles [2][6];
  bit  previous_ranked [int];
  int  ranked_at [int];
  int  list_taken = 0;

  function automatic logic [6:0] mode_of(input int index, input int entry);
    return 7'((index * 13 + entry * 11 + 3) % 67);
  endfunction

  always @(posedge clk) begin
    if (models_reset) begin
      list_record_ready <= 1'b0;
      list_busy[0] <= 1'b0;
      list_busy[1] <= 1'b0;
      slot_known[0] <= 6'd0;
      slot_known[1] <= 6'd0;
      list_next_slot <= first_slot;
      list_taken <= 0;
      list_queue.delete();
    end else begin
      list_record_ready <= !list_hold && ($urandom_range(99) >= list_stall_percent);

      if (list_record_valid && list_record_ready) begin
        record_t seen;
        seen = {list_record_x, list_record_y, list_record_wcode, list_record_hcode, list_record_derive, list_record_mode};
        check(expected_list.size() > 0 && seen == expected_list[0], $sformatf("list record %h matches", seen));
        void'(expected_list.pop_front());
        if (accepted[list_taken].derived) begin
          list_queue.push_back(accepted[list_taken]);
        end
        list_taken <= list_taken + 1;
      end

      begin
        logic [5:0] known_next [2];
        known_next[0] = slot_known[0];
        known_next[1] = slot_known[1];

        if (gradient_done) begin
          known_next[gradient_busy_slot] = known_next[gradient_busy_slot] | 6'b110011;
        end

        for (int s = 0; s < 2; s++) begin
          if (list_busy[s] && cycle >= coded_due[s]) begin
            if (!left_from_previous || list_entry[s].index == 0 || previous_ranked.exists(list_entry[s].index - 1)) begin
              known_next[s][2] = 1'b1;
            end
            known_next[s][3] = 1'b1;
          end
        end

        if (bank_release) begin
          list_busy[bank_release_slot] <= 1'b0;
          known_next[bank_release_slot] = 6'd0;
        end

        if (list_queue.size() > 0 && !list_busy[list_next_slot]) begin
          int s;
          s = list_next_slot;
          list_busy[s] <= 1'b1;
          list_entry[s] = list_queue[0];
          for (int e = 0; e < 6; e++) begin
            slot_mode[s][7 * e +: 7] <= mode_of(list_queue[0].index, e);
          end
          known_next[s] = 6'd0;
          coded_due[s] = cycle + coded_delay;
          void'(list_queue.pop_front());
          list_next_slot <= 1 - list_next_slot;
        end

        slot_known[0] <= known_next[0];
        slot_known[1] <= known_next[1];
      end
    end
  end

  // Gradient unit
  bit gradient_active = 1'b0;
  int gradient_left = 0;
  int gradient_busy_slot = 0;
  int gradient_started_at [int];

  always @(posedge clk) begin
    if (models_reset) begin
      gradient_active <= 1'b0;
      gradient_done <= 1'b0;
    end else begin
      gradient_done <= 1'b0;
      if (gradient_start) begin
        check(!gradient_active || gradient_done, "gradient started while busy");
        check(bank_busy[gradient_slot], "gradient started on a bank without a template");
        gradient_active <= 1'b1;
        gradient_busy_slot <= gradient_slot;
        gradient_left <= GRADIENT_CYCLES;
        gradient_started_at[bank_entry[gradient_slot].index] = cycle;
      end else if (gradient_active) begin
        if (gradient_left == 1) begin
          gradient_done <= 1'b1;
          gradient_active <= 1'b0;
        end
        gradient_left <= gradient_left - 1;
      end
    end
  end

  // Template predictor
  bit walk_valid = 1'b0;
  int walk_left = 0;
  int lane_busy_cycles = 0;
  int issued_count [int];
  int issued_mask [int];
  int first_issue_at [int];
  int last_issue_end [int];
  int issue_order [int][$];
  int lane_slots[$];
  int cost_due[$];
  int cost_slot_queue[$];

  assign issue_ready = !walk_valid || walk_left == 1;

  always @(posedge clk) begin
    if (models_reset) begin
      walk_valid <= 1'b0;
      walk_left <= 0;
      cost_due.delete();
      cost_slot_queue.delete();
    end else begin
      if (walk_valid) begin
        lane_busy_cycles++;
      end
      if (issue_valid && issue_ready) begin
        int index;
        index = bank_entry[issue_slot].index;
        check(bank_busy[issue_slot], "issue to a bank without a template");
        check(slot_known[issue_slot][issue_entry], "issued entry is known");
        check(issue_mode == mode_of(index, issue_entry), $sformatf("issue mode for CU %0d entry %0d", index, issue_entry));
        if (!issued_mask.exists(index)) begin
          issued_mask[index] = 0;
        end
        check(!issued_mask[index][issue_entry], $sformatf("CU %0d entry %0d issued once", index, issue_entry));
        issued_mask[index] = issued_mask[index] | (1 << issue_entry);
        issued_count[index] = issued_count.exists(index) ? issued_count[index] + 1 : 1;
        issue_order[index].push_back(issue_entry);
        if (!first_issue_at.exists(index)) begin
          first_issue_at[index] = cycle;
        end
        walk_valid <= 1'b1;
        walk_left <= bank_entry[issue_slot].length;
        cost_due.push_back(cycle + bank_entry[issue_slot].length + SATD_CYCLES);
        cost_slot_queue.push_back(issue_slot);
        if (issued_count[index] == 6) begin
          last_issue_end[index] = cycle + bank_entry[issue_slot].length;
        end
      end else if (walk_valid) begin
        if (walk_left == 1) begin
          walk_valid <= 1'b0;
        end
        walk_left <= walk_left - 1;
      end
    end
  end

  // Check that the lanes never idle while the slot in the lanes has a known candidate
  function automatic int loaded_of(input int s);
    int count;
    count = issued_count.exists(bank_entry[s].index) ? issued_count[bank_entry[s].index] : 0;
    if (issue_valid && issue_slot == s) begin
      count++;
    end
    return count;
  endfunction

  function automatic int lane_cu_slot();
    int best;
    best = -1;
    for (int s = 0; s < 2; s++) begin
      if (bank_busy[s] && loaded_of(s) < 6) begin
        if (best < 0 || bank_entry[s].index < bank_entry[best].index) begin
          best = s;
        end
      end
    end
    return best;
  endfunction

  int idle_with_work = 0;

  always @(posedge clk) begin
    if (!models_reset && issue_ready && !issue_valid) begin
      int s;
      s = lane_cu_slot();
      if (s >= 0) begin
        for (int e = 0; e < 6; e++) begin
          if (known_cycles[s][e] >= 1 && !(issued_mask.exists(bank_entry[s].index) && issued_mask[bank_entry[s].index][e])) begin
            idle_with_work++;
            check(1'b0, $sformatf("lanes idle while CU %0d entry %0d is known", bank_entry[s].index, e));
            break;
          end
        end
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int e = 0; e < 6; e++) begin
        known_cycles[s][e] = (slot_known[s][e] && !models_reset) ? known_cycles[s][e] + 1 : 0;
      end
    end
  end

  // Check each load against the lowest known entry of the slot in the lanes
  int loaded_mask [2];

  always @(posedge clk) begin
    if (models_reset || reset) begin
      loaded_mask[0] = 0;
      loaded_mask[1] = 0;
    end else if (u_dut.issue_load) begin
      int s;
      int lowest;
      s = u_dut.pick_slot;
      lowest = -1;
      for (int e = 5; e >= 0; e--) begin
        if (slot_known[s][e] && !loaded_mask[s][e]) begin
          lowest = e;
        end
      end
      check(lowest == int'(u_dut.pick_entry), $sformatf("load picks entry %0d, lowest known is %0d", u_dut.pick_entry, lowest));
      loaded_mask[s][u_dut.pick_entry] = 1'b1;
      if (loaded_mask[s] == 6'b111111) begin
        loaded_mask[s] = 0;
      end
    end
  end

  // SATD and rank: costs, mode forwarding, result port and bank release
  int costs_seen [2];
  int rank_due[$];
  int rank_slot_queue[$];
  int result_wait[$];
  int results_delivered = 0;
  int result_index[$];

  always @(posedge clk) begin
    if (models_reset) begin
      costs_seen[0] <= 0;
      costs_seen[1] <= 0;
      rank_due.delete();
      rank_slot_queue.delete();
      result_wait.delete();
      result_index.delete();
      res_valid <= 1'b0;
      res_ready <= 1'b0;
      result_delivered <= 1'b0;
    end else begin
      result_delivered <= 1'b0;
      res_ready <= !res_hold && ($urandom_range(99) >= res_stall_percent);

      if (cost_due.size() > 0 && cycle >= cost_due[0]) begin
        int s;
        s = cost_slot_queue[0];
        void'(cost_due.pop_front());
        void'(cost_slot_queue.pop_front());
        if (costs_seen[s] == 5) begin
          costs_seen[s] <= 0;
          rank_due.push_back(cycle + 1);
          rank_slot_queue.push_back(s);
        end else begin
          costs_seen[s] <= costs_seen[s] + 1;
        end
      end

      if (rank_due.size() > 0 && cycle >= rank_due[0]) begin
        previous_ranked[bank_entry[rank_slot_queue[0]].index] = 1'b1;
        ranked_at[bank_entry[rank_slot_queue[0]].index] = cycle;
        result_wait.push_back(rank_slot_queue[0]);
        void'(rank_due.pop_front());
        void'(rank_slot_queue.pop_front());
      end

      // Release the bank when the result is delivered, as the result port does a cycle later
      if (res_valid && res_ready) begin
        res_valid <= 1'b0;
        results_delivered++;
        result_delivered <= 1'b1;
        result_slot <= head_slot;
      end else if (!res_valid && result_wait.size() > 0) begin
        int s;
        s = result_wait[0];
        check((s == 0 ? slot0_tag : slot1_tag) == bank_entry[s].data[54:39],
              $sformatf("slot %0d tag 0x%04x for CU %0d", s, s == 0 ? slot0_tag : slot1_tag, bank_entry[s].index));
        res_valid <= 1'b1;
        head_slot <= s[0];
        void'(result_wait.pop_front());
      end
    end
  end

  // Fabric side of the crossing
  logic [3:0]  status_delay = 4'd0;
  logic        copy_busy = 1'b0;
  logic        copy_configured = 1'b0;
  logic [31:0] copy_results = 32'd0;
  logic [31:0] copy_cus = 32'd0;

  always @(posedge clk) begin
    status_delay <= {status_delay[2:0], status_request};
    if (status_delay[3] && !status_ack) begin
      copy_busy <= status_held_busy;
      copy_configured <= status_held_configured;
      copy_results <= status_held_results;
      copy_cus <= status_held_cus;
    end
    status_ack <= status_delay[3];
  end

  task automatic tick(input int count = 1);
    repeat (count) @(posedge clk);
    #DRIVE;
  endtask

  task automatic send_config(input bit enable, input int width, input int height);
    int waited;
    config_held_enable = enable;
    config_held_width = width[12:0];
    config_held_height = height[12:0];
    tick();
    config_request = 1'b1;
    waited = 0;
    while (!config_ack && waited < 5000) begin
      tick();
      waited++;
    end
    check(config_ack, "configuration acknowledged");
    config_request = 1'b0;
    while (config_ack) tick();
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((to_send.size() > 0 || cu_valid || u_dut.cu_busy || results_delivered < derived_count) && waited < limit) begin
      tick();
      waited++;
    end
    check(waited < limit, "traffic drains");
    tick(40);
  endtask

  task automatic check_status(input string what);
    tick(40);
    check(copy_results == derived_count, $sformatf("%s: RESULTS %0d, expected %0d", what, copy_results, derived_count));
    check(copy_cus == accepted_count, $sformatf("%s: CUS %0d, expected %0d", what, copy_cus, accepted_count));
    check(copy_busy == 1'b0, $sformatf("%s: status idle", what));
  endtask

  task automatic check_all_issued(input string what);
    foreach (accepted[i]) begin
      if (accepted[i].derived) begin
        check(issued_count.exists(accepted[i].index) && issued_count[accepted[i].index] == 6,
              $sformatf("%s: CU %0d issued six candidates", what, accepted[i].index));
      end
    end
  endtask

  // Watch that a configuration is applied only while the core is idle
  logic [12:0] width_seen = 13'd0;

  always @(posedge clk) begin
    if (!reset && picture_width != width_seen) begin
      check(accepted_count == store_taken && results_delivered == derived_count && beat_due.size() == 0 &&
            expected_store.size() == 0, "configuration applied while idle");
    end
    width_seen <= picture_width;
  end

  // Check the cu_ port limit at the pins, counting CUs until the store takes their last beat
  always @(posedge clk) begin
    if (!models_reset && !reset) begin
      check(accepted_count - store_beats_taken <= 32,
            $sformatf("%0d CUs wait for their last beat, at most 32", accepted_count - store_beats_taken));
      if (cu_ready) begin
        check(accepted_count - store_beats_taken < 32, "cu_ready low while 32 CUs wait for their last beat");
      end
    end
  end

  // Check that each record stream holds its record until it is taken
  logic        store_record_waiting = 1'b0;
  logic [31:0] store_record_waiting_fields = 32'd0;
  logic        list_record_waiting = 1'b0;
  logic [38:0] list_record_waiting_fields = 39'd0;
  int          store_record_wait_cycles = 0;

  always @(posedge clk) begin
    if (models_reset || reset) begin
      store_record_waiting <= 1'b0;
      list_record_waiting <= 1'b0;
    end else begin
      if (store_record_waiting) begin
        check(store_record_valid && {store_record_x, store_record_y, store_record_wcode, store_record_hcode,
                                     store_record_derive} == store_record_waiting_fields,
              "store record held until record_ready");
      end
      if (list_record_waiting) begin
        check(list_record_valid && {list_record_x, list_record_y, list_record_wcode, list_record_hcode,
                                    list_record_derive, list_record_mode} == list_record_waiting_fields,
              "list record held until its ready");
      end
      if (store_record_valid && !store_record_ready) begin
        store_record_wait_cycles++;
      end
      store_record_waiting <= store_record_valid && !store_record_ready;
      store_record_waiting_fields <= {store_record_x, store_record_y, store_record_wcode, store_record_hcode, store_record_derive};
      list_record_waiting <= list_record_valid && !list_record_ready;
      list_record_waiting_fields <= {list_record_x, list_record_y, list_record_wcode, list_record_hcode,
                                     list_record_derive, list_record_mode};
    end
  end

  // Check the counters against the ports once the edge has settled, one cycle behind
  int results_delivered_last = 0;
  int accepted_count_last = 0;

  always @(posedge clk) begin
    results_delivered_last <= results_delivered;
    accepted_count_last <= accepted_count;
  end

  always @(negedge clk) begin
    if (!models_reset && !reset) begin
      check(u_dut.results_count == results_delivered_last, "RESULTS counter follows delivered results");
      check(u_dut.cus_count == accepted_count_last, "CUS counter follows accepted descriptors");
    end
  end

  // Check that the snapshot never counts ahead of the ports
  always @(posedge clk) begin
    if (!models_reset && status_request && status_delay[0] == 1'b0) begin
      check(status_held_results <= results_delivered, "RESULTS snapshot not ahead of delivered results");
      check(status_held_cus <= accepted_count, "CUS snapshot not ahead of accepted descriptors");
    end
  end

  int gated_edges = 0;
  always @(posedge gated_clk) gated_edges++;

  initial begin
    int start_index;
    int worst_switch;
    int latency;
    int latency_worst;
    int overlap_count;
    int first_cycle;
    int last_cycle;
    int start_taken;
    int start_beats;
    int start_waits;

    slot_mode[0] = 42'd0;
    slot_mode[1] = 42'd0;
    slot_known[0] = 6'd0;
    slot_known[1] = 6'd0;

    $display("sequencer_tb: reset");
    tick(6);
    port_reset = 1'b0;
    reset = 1'b0;
    models_reset = 1'b0;
    to_send.push_back(descriptor(0, 0, 2, 2, 1, 0, 16'h0100));
    tick(30);
    check(cu_ready == 1'b0, "cu_ready low without a configuration");
    check(config_missing == 1'b1, "configuration missing after reset");
    check(accepted_count == 0, "no descriptor taken without a configuration");

    $display("sequencer_tb: configuration with enable low keeps cu_ready low");
    send_config(1'b0, 1920, 1080);
    tick(10);
    check(cu_ready == 1'b0, "cu_ready low with enable 0");
    check(picture_width == 13'd1920 && picture_height == 13'd1080, "picture size applied");

    $display("sequencer_tb: single CU with the pipeline empty");
    send_config(1'b1, 1920, 1080);
    wait_drained(2000);
    check(issue_order[0].size() == 6, "CU 0 issued six candidates");
    if (issue_order[0].size() == 6) begin
      check(issue_order[0][0] == 2 && issue_order[0][1] == 3, "coded modes go first");
      check(issue_order[0][2] == 0 && issue_order[0][3] == 1 && issue_order[0][4] == 4 && issue_order[0][5] == 5,
            "histogram entries follow in order");
    end
    latency = first_issue_at[0] - template_rise[0];
    $display("sequencer_tb: template_valid to issue handshake %0d cycles, first lane cycle %0d cycles after template complete",
             latency, latency + 1);
    check(latency + 1 <= 2, "template complete to first lane cycle within 2 cycles");
    check(gradient_started_at[0] - template_taken_at[0] == 1, "gradient started the cycle after the template");
    check_status("single CU");
    check(copy_configured == 1'b1, "status configured");

    $display("sequencer_tb: back-to-back 16x16 CUs, left mode from the previous CU");
    left_from_previous = 1'b1;
    beat_delay = 2;
    template_delay = 2;
    start_index = accepted_count;
    for (int i = 0; i < 12; i++) begin
      to_send.push_back(descriptor(16 + 16 * i, 16, 2, 2, 1, 50, 16'h0200 + i));
    end
    lane_busy_cycles = 0;
    wait_drained(5000);
    worst_switch = 0;
    overlap_count = 0;
    latency_worst = 0;
    for (int k = start_index + 1; k < start_index + 12; k++) begin
      int gap;
      gap = first_issue_at[k] - last_issue_end[k - 1];
      if (gap > worst_switch) worst_switch = gap;
      if (gradient_started_at[k] < last_issue_end[k - 1]) overlap_count++;
    end
    first_cycle = first_issue_at[start_index];
    last_cycle = last_issue_end[start_index + 11];
    $display("sequencer_tb: 12 CUs in %0d lane cycles, %0d busy, worst switch gap %0d, %0d of 11 gradients overlap the previous CU",
             last_cycle - first_cycle, lane_busy_cycles, worst_switch, overlap_count);
    check(worst_switch <= SWITCH_LIMIT, "lane switch between CUs within 20 cycles");
    check(overlap_count == 11, "every next gradient runs during the current CU's candidates");
    check(last_cycle - first_cycle <= 12 * 108 + 11 * SWITCH_LIMIT, "back-to-back lane time");
    check(ranked_at[start_index] > first_issue_at[start_index + 1],
          "the second CU enters the lanes before its left mode is known");
    check(issue_order[start_index + 1].size() == 6 && issue_order[start_index + 1][0] != 2,
          "the pending left mode does not go first");
    check_all_issued("back to back");
    check_status("back to back");

    $display("sequencer_tb: mixed sizes and stalled record streams");
    left_from_previous = 1'b0;
    store_stall_percent = 30;
    list_stall_percent = 40;
    res_stall_percent = 30;
    source_gap = 1;
    for (int i = 0; i < 60; i++) begin
      int wcode;
      int hcode;
      wcode = $urandom_range(5);
      hcode = $urandom_range(5);
      to_send.push_back(descriptor(4 * i, 64, wcode, hcode, $urandom_range(3) != 0, $urandom_range(127), 16'h1000 + i));
    end
    wait_drained(40000);
    check_all_issued("mixed");
    check_status("mixed");

    $display("sequencer_tb: record streams run independently");
    store_stall_percent = 0;
    list_stall_percent = 0;
    res_stall_percent = 0;
    source_gap = 0;
    store_hold = 1'b1;
    start_index = accepted_count;
    for (int i = 0; i < 8; i++) begin
      to_send.push_back(descriptor(4 * i, 128, 0, 0, 0, 18, 16'h2000 + i));
    end
    tick(40);
    check(list_taken - start_index == 4, $sformatf("list stream took %0d records with the store stalled", list_taken - start_index));
    check(store_taken == start_index, "store stream took nothing while stalled");
    check(cu_ready == 1'b0, "queue full holds cu_ready low");
    store_hold = 1'b0;
    wait_drained(2000);
    check_status("independent streams");

    list_hold = 1'b1;
    start_index = accepted_count;
    for (int i = 0; i < 8; i++) begin
      to_send.push_back(descriptor(4 * i, 132, 0, 0, 0, 18, 16'h2100 + i));
    end
    tick(40);
    check(store_taken - start_index == 4, $sformatf("store stream took %0d records with the list stalled", store_taken - start_index));
    check(list_taken == start_index, "list stream took nothing while stalled");
    check(cu_ready == 1'b0, "queue full holds cu_ready low");
    list_hold = 1'b0;
    wait_drained(2000);
    check_status("list stalled");

    $display("sequencer_tb: result port stalled");
    res_hold = 1'b1;
    to_send.push_back(descriptor(0, 136, 1, 1, 1, 18, 16'h2200));
    tick(300);
    check(results_delivered < derived_count, "result held at the port");
    check(copy_results == results_delivered, "RESULTS counts only delivered results");
    check(copy_busy == 1'b1, "status busy while the result waits");
    res_hold = 1'b0;
    wait_drained(2000);
    check_status("result port stalled");

    $display("sequencer_tb: configurations sent to an idle core while descriptors arrive");
    source_gap = 9;
    beat_delay = 1;
    for (int i = 0; i < 64; i++) begin
      for (int k = 0; k < 6; k++) begin
        to_send.push_back(descriptor(4 * k, 140, 0, 0, 0, 18, 16'h2300 + k));
      end
      tick(i % 17);
      send_config(1'b1, (i % 2) ? 1920 : 3840, 1080);
      wait_drained(2000);
    end
    source_gap = 0;
    beat_delay = 2;
    check_status("configuration races");

    $display("sequencer_tb: new configuration while busy");
    beat_delay = 60;
    for (int i = 0; i < 4; i++) begin
      to_send.push_back(descriptor(32 * i, 192, 3, 3, 1, 1, 16'h3000 + i));
    end
    tick(8);
    fork
      send_config(1'b1, 3840, 2160);
    join_none
    tick(6);
    check(cu_ready == 1'b0, "cu_ready low while a configuration waits");
    check(picture_width == 13'd1920, "busy core keeps the old picture width");
    wait_drained(4000);
    tick(20);
    check(picture_width == 13'd3840 && picture_height == 13'd2160, "configuration applied once idle");
    check(cu_ready == 1'b1, "cu_ready returns after the configuration");
    beat_delay = 2;
    check_all_issued("configuration while busy");
    check_status("configuration while busy");

    $display("sequencer_tb: core reset in mid-traffic");
    for (int i = 0; i < 10; i++) begin
      to_send.push_back(descriptor(16 * i, 256, 2, 2, 1, 2, 16'h4000 + i));
    end
    tick(150);
    port_reset = 1'b1;
    tick();
    check(cu_ready == 1'b0, "cu_ready low one cycle after port_reset");
    reset = 1'b1;
    models_reset = 1'b1;
    to_send.delete();
    tick(4);
    check(cu_ready == 1'b0 && issue_valid == 1'b0 && gradient_start == 1'b0, "handshake outputs low in reset");
    port_reset = 1'b0;
    reset = 1'b0;
    first_slot = 1;
    accepted.delete();
    expected_store.delete();
    expected_list.delete();
    issued_count.delete();
    issued_mask.delete();
    issue_order.delete();
    first_issue_at.delete();
    last_issue_end.delete();
    template_rise.delete();
    template_taken_at.delete();
    gradient_started_at.delete();
    previous_ranked.delete();
    ranked_at.delete();
    accepted_count = 0;
    derived_count = 0;
    results_delivered = 0;
    lane_busy_cycles = 0;
    tick();
    models_reset = 1'b0;
    tick(20);
    check(cu_ready == 1'b0 && config_missing == 1'b1, "after the reset cu_ready waits for the configuration");
    check_status("after core reset");
    send_config(1'b1, 3840, 2160);
    for (int i = 0; i < 6; i++) begin
      to_send.push_back(descriptor(16 * i, 0, 2, 2, 1, 2, 16'h5000 + i));
    end
    wait_drained(4000);
    check_all_issued("after core reset");
    check_status("after core reset");

    $display("sequencer_tb: 40 descriptors with no beats against a store that holds 32 records");
    store_depth = 32;
    store_reopen_delay = 20;
    beats_allowed = 0;
    start_index = accepted_count;
    start_taken = store_taken;
    start_beats = store_beats_taken;
    for (int i = 0; i < 40; i++) begin
      to_send.push_back(descriptor(8 * i, 320, 1, 0, 0, 18, 16'h6000 + i));
    end
    tick(200);
    check(accepted_count - start_index == 32,
          $sformatf("%0d descriptors taken with no beats, expected 32", accepted_count - start_index));
    check(store_taken - start_taken == 32, $sformatf("store holds %0d records, expected 32", store_taken - start_taken));
    check(!store_record_valid, "no record offered beyond the 32 that the store holds");

    $display("sequencer_tb: one last beat leaves 31 CUs waiting and the cu_ port closed");
    beats_allowed = 1;
    tick(100);
    check(store_beats_taken - start_beats == 1, "store took one last beat");
    check(accepted_count - start_index == 32,
          $sformatf("%0d descriptors taken with 31 CUs waiting, expected 32", accepted_count - start_index));

    $display("sequencer_tb: a second last beat lets two descriptors in, whose records wait for record_ready");
    start_waits = store_record_wait_cycles;
    beats_allowed = 1;
    tick(100);
    check(store_beats_taken - start_beats == 2, "store took two last beats");
    check(accepted_count - start_index == 34,
          $sformatf("%0d descriptors taken after two last beats, expected 34", accepted_count - start_index));
    check(store_taken - start_taken == 34, "the 33rd and 34th records taken once record_ready rose");
    check(store_record_wait_cycles - start_waits >= 10,
          $sformatf("the 33rd record waited %0d cycles for record_ready, expected at least 10",
                    store_record_wait_cycles - start_waits));
    $display("sequencer_tb: %0d descriptors taken, the records behind the 32 waited %0d cycles for record_ready",
             accepted_count - start_index, store_record_wait_cycles - start_waits);

    $display("sequencer_tb: beats resume and the record queue drains");
    beats_allowed = -1;
    store_reopen_delay = 0;
    wait_drained(4000);
    check(accepted_count - start_index == 40, "all 40 descriptors taken");
    check(store_taken - start_taken == 40, "all 40 records taken by the store");
    check_status("record queue full");
    store_depth = 0;

    $display("sequencer_tb: gate closes when idle");
    tick(20);
    check(sequencer_busy == 1'b0, "sequencer reports idle");
    gated_edges = 0;
    tick(100);
    check(gated_edges == 0, $sformatf("gated clock idle, %0d edges", gated_edges));

    if (errors == 0) begin
      $display("sequencer_tb: PASS, %0d checks", checks);
      $finish;
    end else begin
      $display("sequencer_tb: FAIL, %0d of %0d checks failed", errors, checks);
      $fatal(1, "sequencer_tb failed");
    end
  end

  initial begin
    #5ms;
    $fatal(1, "sequencer_tb: timeout");
  end

endmodule
