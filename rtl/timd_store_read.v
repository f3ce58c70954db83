// Neighbor store read side

module timd_store_read (
  input  wire          clk,
  input  wire          reset,
  input  wire [12:0]   picture_width,
  input  wire [12:0]   picture_height,

  input  wire          record_valid,
  input  wire [11:0]   record_x,
  input  wire [12:0]   record_y,
  input  wire [2:0]    record_wcode,
  input  wire [2:0]    record_hcode,
  input  wire          record_derive,
  output wire          record_take,
  output wire          record_bank,

  input  wire [1:0]    bank_free,
  input  wire          fill_bank,
  output wire [1:0]    bank_picture,

  output wire          setup_valid,
  output wire          setup_bank,
  output wire          setup_wt16,
  output wire          setup_ht16,
  output wire          setup_above,
  output wire          setup_left,

  output reg           corner_write_valid,
  output reg           corner_write_bank,
  output wire [249:0]  corner_write_data,
  output reg           row_write_valid,
  output reg           row_write_bank,
  output reg  [2:0]    row_write_row,
  output wire [37:0]   row_write_enable,
  output wire [379:0]  row_write_data,
  output reg           column_write_valid,
  output reg           column_write_bank,
  output reg  [4:0]    column_write_pair,
  output wire [9:0]    column_write_enable,
  output wire [99:0]   column_write_data,

  output wire [23:0]   bank_x,
  output wire [25:0]   bank_y,
  output wire [1:0]    bank_wt16,
  output wire [1:0]    bank_ht16,
  output wire [11:0]   bank_length,
  output wire [11:0]   bank_top_last,
  output wire [1:0]    bank_top_needed,
  output wire [1:0]    bank_above_needed,
  output wire [1:0]    bank_left_needed,
  output wire [11:0]   bank_left_rows,
  input  wire [1:0]    capture_done,
  input  wire [11:0]   capture_row,

  output wire [1:0]    bank_read_complete,
  output wire [1:0]    bank_complete,

  output wire          ls_request,
  input  wire          ls_grant,
  output wire [14:0]   ls_enable,
  output wire [119:0]  ls_address,
  input  wire [959:0]  ls_read_data,
  output wire          rf_request,
  input  wire          rf_grant,
  output wire [1:0]    rf_enable,
  output wire [11:0]   rf_address,
  input  wire [127:0]  rf_read_data,
  output wire          cf_request,
  input  wire          cf_grant,
  output wire [1:0]    cf_enable,
  output wire [11:0]   cf_address,
  input  wire [127:0]  cf_read_data,

  output wire          query_picture,
  output wire [12:0]   query_row_a,
  output wire [12:0]   query_row_b,
  output wire [12:0]   query_row_c,
  input  wire [12:0]   written_a,
  input  wire [12:0]   written_b,
  input  wire [12:0]   written_c,

  input  wire          write_picture,
  output wire          corner_picture,
  output wire [11:0]   corner_x,
  output wire [12:0]   corner_y,
  input  wire          corner_found,
  input  wire [5:0]    corner_slot,

  output wire          busy
);


  // Started columns per 4-row group
  reg         ctu_valid;
  reg  [4:0]  ctu_column;
  reg  [5:0]  ctu_row;
  reg  [5:0]  started [0:31];
  reg         picture;
  reg         record_entered;

  // Enter a new CTU at a record at (0, 0) too, which starts a new picture. The first record of a
  // picture waits while the write side is still a picture behind, so that one picture bit on each
  // side tells the pictures apart.
  wire        record_origin = (record_x == 12'd0) & (record_y == 13'd0);
  wire        record_new_picture = record_origin & ~record_entered;
  wire        record_new_ctu = ~ctu_valid | record_new_picture
                             | (record_x[11:7] != ctu_column) | (record_y[12:7] != ctu_row);

  // Bank state
  reg  [11:0] x_of [0:1];
  reg  [12:0] y_of [0:1];
  reg  [1:0]  wt16_of;
  reg  [1:0]  ht16_of;
  reg  [5:0]  top_last_of [0:1];
  reg  [1:0]  top_needed_of;
  reg  [1:0]  above_of;
  reg  [1:0]  left_of;
  reg  [5:0]  left_rows_of [0:1];
  reg  [1:0]  picture_of;
  reg  [5:0]  coded_lane_of [0:1];
  reg  [5:0]  edge_lane_of [0:1];
  reg  [42:0] row_done [0:1];
  reg  [1:0]  reads_done;
  reg  [1:0]  corner_done;
  reg  [1:0]  filling;

  // Evaluate one record at a time in four steps: look up, limit, count lanes, take
  reg  [1:0]  look_stage;
  reg  [11:0] look_x;
  reg  [12:0] look_y;
  reg  [2:0]  look_wcode;
  reg  [2:0]  look_hcode;
  reg         look_derive;
  reg  [5:0]  look_top_started;
  reg  [5:0]  look_first_open;

  wire        look_start = record_valid & ~record_new_ctu & (look_stage == 2'd0);
  wire        record_enter = record_valid & record_new_ctu & (look_stage == 2'd0)
                           & ~(record_new_picture & (picture != write_picture));
  wire [7:0]  look_w = 8'd4 << look_wcode;
  wire [7:0]  look_h = 8'd4 << look_hcode;
  wire [6:0]  look_x_rel = look_x[6:0];
  wire [6:0]  look_y_rel = look_y[6:0];

  // Look up the started columns for the record at the read pointer
  wire [7:0]  record_h = 8'd4 << record_hcode;
  wire [6:0]  record_y_rel = record_y[6:0];
  wire [6:0]  top_row_rel  = record_y_rel - 7'd5;
  wire [4:0]  group_start  = record_y_rel[6:2] + record_h[6:2];
  wire [5:0]  column_need  = {1'b0, record_x[6:2]} - 6'd1;
  wire [31:0] groups_from_start = ~((32'd1 << group_start) - 32'd1);
  reg  [5:0]  first_open;

  always @(*) begin : first_uncoded
    integer n;
    n = 0;
    first_open = 6'd32;
    for (n = 31; n >= 0; n = n - 1) begin
      if (groups_from_start[n] & (started[n] < column_need)) begin
        first_open = n[5:0];
      end
    end
  end

  always @(posedge clk) begin
    if (look_start) begin
      look_x <= record_x;
      look_y <= record_y;
      look_wcode <= record_wcode;
      look_hcode <= record_hcode;
      look_derive <= record_derive;
      look_top_started <= started[top_row_rel[6:2]];
      look_first_open <= first_open;
    end
  end

  // Size the template
  function [5:0] length_of;
    input wt16;
    input ht16;
    begin
      length_of = 6'd27 + (wt16 ? 6'd8 : 6'd0) + (ht16 ? 6'd8 : 6'd0);
    end
  endfunction

  wire        record_wt16 = (look_wcode >= 3'd2);
  wire        record_ht16 = (look_hcode >= 3'd2);
  wire [5:0]  record_length = length_of(record_wt16, record_ht16);

  // Limit the top reference row
  wire        top_in_above = (look_y_rel < 7'd5);
  wire [12:0] top_coded    = top_in_above ? 13'h1FFF : {1'b0, ctu_column, 7'd0} + {5'd0, look_top_started, 2'd0};
  wire [13:0] coded_lanes  = {1'b0, top_coded} + 14'd5 - {2'b0, look_x};
  wire [13:0] edge_lanes   = {1'b0, picture_width} + 14'd5 - {2'b0, look_x};
  wire [5:0]  coded_lane   = (coded_lanes > 14'd43) ? 6'd43 : coded_lanes[5:0];
  wire [5:0]  edge_lane    = (edge_lanes > 14'd43) ? 6'd43 : edge_lanes[5:0];

  // Limit the left reference column
  wire        below_ctu  = ({1'b0, look_y_rel} + {1'b0, look_h}) >= 8'd128;
  wire [12:0] ctu_bottom = {ctu_row + 6'd1, 7'd0};
  wire [12:0] left_coded = (look_x_rel < 7'd5) | below_ctu ? ctu_bottom : {ctu_row, 7'd0} + {5'd0, look_first_open, 2'd0};
  wire [12:0] left_limit = (left_coded < picture_height) ? left_coded : picture_height;

  // Register the limits, then count them in lanes
  reg  [5:0]  coded_lane_q;
  reg  [5:0]  edge_lane_q;
  reg  [12:0] left_limit_q;
  reg  [5:0]  left_rows;
  reg  [5:0]  available_lane;

  wire [13:0] left_lanes = {1'b0, left_limit_q} - {1'b0, look_y} + 14'd5;
  wire [5:0]  left_limit_rows = (look_x < 12'd8) ? 6'd0 : (left_lanes > 14'd43) ? 6'd43 : left_lanes[5:0];

  always @(posedge clk) begin
    if (look_stage == 2'd1) begin
      coded_lane_q <= coded_lane;
      edge_lane_q <= edge_lane;
      left_limit_q <= left_limit;
    end
    if (look_stage == 2'd2) begin
      left_rows <= left_limit_rows;
      available_lane <= (coded_lane_q < edge_lane_q) ? coded_lane_q : edge_lane_q;
    end
  end

  wire [5:0]  top_last     = (available_lane < record_length) ? available_lane - 6'd1 : record_length - 6'd1;
  wire        top_needed   = (look_y >= 13'd5) & (top_last >= 6'd5);

  // Take records, a derived one only with a free bank
  wire        sequencer_free;
  wire        setup_go = (look_stage == 2'd3) & look_derive & sequencer_free & bank_free[fill_bank];
  wire        skip_go  = (look_stage == 2'd3) & ~look_derive;

  assign record_take = setup_go | skip_go;
  assign record_bank = fill_bank;

  always @(posedge clk) begin
    if (reset) begin
      look_stage <= 2'd0;
    end else if (look_start) begin
      look_stage <= 2'd1;
    end else if ((look_stage == 2'd1) | (look_stage == 2'd2)) begin
      look_stage <= look_stage + 2'd1;
    end else if (record_take) begin
      look_stage <= 2'd0;
    end
  end

  // Mark rows with nothing to wait for
  reg  [42:0] row_start_done;
  wire [63:0] below_left  = (64'd1 << left_rows) - 64'd1;
  wire [63:0] below_length = (64'd1 << record_length) - 64'd1;
  wire [42:0] left_reference_rows = below_left[42:0] & below_length[42:0];
  wire [42:0] template_rows = record_ht16 ? 43'h00_001F_FFE0 : 43'h00_0000_1FE0;

  always @(*) begin : start_flags
    integer n;
    n = 0;
    for (n = 0; n < 43; n = n + 1) begin
      if (n == 0) begin
        row_start_done[n] = ~top_needed;
      end else if (n < 5) begin
        row_start_done[n] = (look_y == 13'd0);
      end else if (template_rows[n]) begin
        row_start_done[n] = (look_x == 12'd0);
      end else begin
        row_start_done[n] = ~left_reference_rows[n];
      end
    end
  end

  // Record the started area
  wire [63:0] record_below = (64'd1 << ({1'b0, look_y_rel[6:2]} + look_h[7:2])) - 64'd1;
  wire [31:0] record_above = (32'd1 << look_y_rel[6:2]) - 32'd1;
  wire [31:0] record_groups = record_below[31:0] & ~record_above;

  always @(posedge clk) begin : started_columns
    integer n;
    if (reset) begin
      ctu_valid <= 1'b0;
      ctu_column <= 5'd0;
      ctu_row <= 6'd0;
      picture <= 1'b0;
      record_entered <= 1'b0;
      for (n = 0; n < 32; n = n + 1) begin
        started[n] <= 6'd0;
      end
    end else if (record_enter) begin
      ctu_valid <= 1'b1;
      ctu_column <= record_x[11:7];
      ctu_row <= record_y[12:7];
      picture <= picture ^ record_new_picture;
      record_entered <= 1'b1;
      for (n = 0; n < 32; n = n + 1) begin
        started[n] <= 6'd0;
      end
    end else if (record_take) begin
      record_entered <= 1'b0;
      for (n = 0; n < 32; n = n + 1) begin
        if (record_groups[n]) begin
          started[n] <= {1'b0, look_x_rel[6:2]} + look_w[7:2];
        end
      end
    end
  end

  // Keep each bank's geometry
  always @(posedge clk) begin : bank_registers
    integer n;
    if (reset) begin
      filling <= 2'd0;
      wt16_of <= 2'd0;
      ht16_of <= 2'd0;
      top_needed_of <= 2'd0;
      above_of <= 2'd0;
      left_of <= 2'd0;
      picture_of <= 2'd0;
    end else begin
      if (setup_go) begin
        filling[fill_bank] <= 1'b1;
        x_of[fill_bank] <= look_x;
        y_of[fill_bank] <= look_y;
        wt16_of[fill_bank] <= record_wt16;
        ht16_of[fill_bank] <= record_ht16;
        top_last_of[fill_bank] <= top_last;
        top_needed_of[fill_bank] <= top_needed;
        above_of[fill_bank] <= (look_y != 13'd0);
        left_of[fill_bank] <= (look_x != 12'd0);
        left_rows_of[fill_bank] <= left_rows;
        picture_of[fill_bank] <= picture;
        coded_lane_of[fill_bank] <= coded_lane_q;
        edge_lane_of[fill_bank] <= edge_lane_q;
      end
      for (n = 0; n < 2; n = n + 1) begin
        if (bank_complete[n]) begin
          filling[n] <= 1'b0;
        end
      end
    end
  end

  assign setup_valid = setup_go;
  assign setup_bank  = fill_bank;
  assign setup_wt16  = record_wt16;
  assign setup_ht16  = record_ht16;
  assign setup_above = (look_y != 13'd0);
  assign setup_left  = (look_x != 12'd0);

  assign bank_x = {x_of[1], x_of[0]};
  assign bank_y = {y_of[1], y_of[0]};
  assign bank_wt16 = wt16_of;
  assign bank_ht16 = ht16_of;
  assign bank_length = {length_of(wt16_of[1], ht16_of[1]), length_of(wt16_of[0], ht16_of[0])};
  assign bank_top_last = {top_last_of[1], top_last_of[0]};
  assign bank_top_needed = top_needed_of;
  assign bank_above_needed = above_of;
  assign bank_left_needed = left_of;
  assign bank_left_rows = {left_rows_of[1], left_rows_of[0]};
  assign bank_picture = picture_of;

  // Read the stores for the bank being filled. The first read waits three cycles after setup, so
  // that every beat captured before setup is already inside the written limits.
  reg         active;
  reg         bank;
  reg  [1:0]  delay;
  reg  [3:0]  row_step;
  reg  [4:0]  column_step;
  reg  [7:0]  line_address;
  reg  [1:0]  line_macro;
  reg  [2:0]  line_phase;
  reg  [2:0]  column_phase;
  reg  [4:0]  frontier_word;
  reg  [2:0]  frontier_offset;
  reg         divide_wait;

  wire [11:0] x = x_of[bank];
  wire [12:0] y = y_of[bank];
  wire [6:0]  y_rel = y[6:0];

  // Locate the CU's column in the line store
  wire        divider_done;
  wire [7:0]  divider_address;
  wire [1:0]  divider_macro;
  wire [2:0]  divider_offset;

  timd_column_divider u_divide_x (
    .clk     (clk),
    .reset   (reset),
    .start   (setup_go),
    .column  ({1'b0, look_x}),
    .done    (divider_done),
    .address (divider_address),
    .macro   (divider_macro),
    .offset  (divider_offset),
    .rest    ()
  );

  // Reduce the column modulo 6
  wire [6:0] half_column = {2'd0, look_x[11:7]} + {look_x_rel[6:2], 1'b0};
  wire [3:0] digit_sum = {2'd0, half_column[1:0]} + {2'd0, half_column[3:2]} + {2'd0, half_column[5:4]} + {3'd0, half_column[6]};
  wire [1:0] third = (digit_sum >= 4'd9) ? digit_sum[1:0] - 2'd1 : (digit_sum >= 4'd6) ? digit_sum[1:0] - 2'd2
                   : (digit_sum >= 4'd3) ? digit_sum[1:0] - 2'd3 : digit_sum[1:0];
  wire [2:0] record_phase = {third, 1'b0};

  // Step through the above rows
  wire [2:0]  step_row   = (row_step < 4'd4) ? 3'd0 : row_step[3:1] - 3'd1;
  wire [1:0]  step_chunk = (row_step < 4'd4) ? row_step[1:0] : {1'b0, row_step[0]};

  // Keep the band of the current row step in flops. They are loaded for the step that follows
  // each edge and settle during the three setup delay cycles.
  reg  [2:0]  y_five;
  reg  [12:0] band_row;
  reg         band_negative;
  reg         band_line;
  reg  [2:0]  band_group;
  reg  [2:0]  band_slot;

  function [21:0] band_of;
    input [12:0] row_y;
    input [2:0]  row_y_five;
    input [3:0]  row_index;
    reg   [2:0]  above;
    reg   [12:0] row;
    reg   [3:0]  slot_sum;
    begin
      above = (row_index < 4'd4) ? 3'd0 : row_index[3:1] - 3'd1;
      row = row_y - 13'd5 + {10'd0, above};
      slot_sum = {1'b0, row_y_five} + {1'b0, above};
      band_of[21:9] = row;
      band_of[8] = (row_y < 13'd5 - {10'd0, above});
      band_of[7] = (row_y[6:0] < 7'd5 - {4'd0, above});
      band_of[6:4] = row[2:0] - 3'd3;
      band_of[3:0] = (slot_sum >= 4'd5) ? slot_sum - 4'd5 : slot_sum;
    end
  endfunction

  wire [21:0] band_stay = band_of(y, y_five, row_step);
  wire [21:0] band_step = band_of(y, y_five, row_step + 4'd1);

  wire        row_running = active & (delay == 2'd0) & (row_step < 4'd12) & ~(divide_wait & band_line);
  wire        row_uses_line = row_running & ~band_negative & band_line;
  wire        row_uses_frontier = row_running & ~band_negative & ~band_line;

  // Address two line store words, and advance by two
  reg  [7:0]  first_line_address;
  reg  [1:0]  first_line_macro;
  reg  [4:0]  first_frontier_word;
  wire [1:0]  second_line_macro;
  wire [7:0]  second_line_address;
  wire [1:0]  third_line_macro;
  wire [7:0]  third_line_address;
  wire        next_chunk_zero = (row_step >= 4'd3) & ((row_step == 4'd3) | row_step[0]);

  // Locate the record's column in the frontiers, the bank's row slot and the corner's save
  wire [4:0]  record_word;
  wire [2:0]  record_offset;
  wire [2:0]  y_slot;
  wire [5:0]  band_base;
  wire [1:0]  spare_macro;
  wire [7:0]  spare_address;

  timd_store_geometry u_first_geometry (
    .column          (look_x_rel),
    .frontier_word   (record_word),
    .frontier_offset (record_offset),
    .row             (y_rel),
    .frontier_slot   (y_slot),
    .slot            (band_slot),
    .frontier_base   (band_base),
    .save_slot       (corner_slot),
    .spare_macro     (spare_macro),
    .spare_address   (spare_address),
    .macro           (first_line_macro),
    .address         (first_line_address),
    .next_macro      (second_line_macro),
    .next_address    (second_line_address)
  );

  timd_store_geometry u_second_geometry (
    .column          (7'd0),
    .frontier_word   (),
    .frontier_offset (),
    .row             (7'd0),
    .frontier_slot   (),
    .slot            (3'd0),
    .frontier_base   (),
    .save_slot       (6'd0),
    .spare_macro     (),
    .spare_address   (),
    .macro           (second_line_macro),
    .address         (second_line_address),
    .next_macro      (third_line_macro),
    .next_address    (third_line_address)
  );

  // Address two row frontier words
  wire [4:0]  second_frontier_word = first_frontier_word + 5'd1;
  wire [5:0]  first_frontier_address  = band_base + {2'd0, first_frontier_word[4:1]};
  wire [5:0]  second_frontier_address = band_base + {2'd0, second_frontier_word[4:1]};

  assign rf_request = row_uses_frontier;
  assign rf_enable = {2{row_uses_frontier}};
  assign rf_address = first_frontier_word[0] ? {first_frontier_address, second_frontier_address}
                                             : {second_frontier_address, first_frontier_address};

  // Step through the left rows in pairs, with the pair held in flops like the band
  reg  [12:0] pair_row;
  reg         pair_inside;
  wire [6:0]  pair_row_rel = pair_row[6:0];

  function [13:0] pair_of;
    input [12:0] row_y;
    input [11:0] row_x;
    input [4:0]  index;
    begin
      pair_of[13:1] = row_y + {7'd0, index, 1'b0};
      pair_of[0] = ({1'b0, row_y[6:0]} + {2'd0, index, 1'b0} < 8'd128) & (row_x != 12'd0);
    end
  endfunction

  wire [13:0] pair_stay = pair_of(y, x, column_step);
  wire [13:0] pair_step = pair_of(y, x, column_step + 5'd1);
  wire        column_running = active & (delay == 2'd0) & (column_step < 5'd19);
  wire        column_uses_frontier = column_running & pair_inside;

  assign cf_request = column_uses_frontier;
  assign cf_enable = {2{column_uses_frontier}};
  assign cf_address = {pair_row_rel[6:1], pair_row_rel[6:1]};

  // Ask for the written limits
  assign query_picture = picture_of[bank];
  assign query_row_a = band_row;
  assign query_row_b = pair_row;
  assign query_row_c = pair_row + 13'd1;

  // Read the corner from its save, never from a frontier. The save exists once the left or above
  // neighbor has started, which is before the CU's last needed beat.
  reg        corner_turn;
  reg        corner_valid;
  reg        corner_target;
  wire [1:0] corner_wait = filling & ~corner_done;
  wire       corner_bank = (corner_wait == 2'b11) ? corner_turn : corner_wait[1];
  wire [11:0] corner_bank_x = x_of[corner_bank];
  wire [12:0] corner_bank_y = y_of[corner_bank];
  wire       corner_empty = (corner_bank_x == 12'd0) | (corner_bank_y == 13'd0);
  wire       corner_any = |corner_wait;

  assign corner_picture = picture_of[corner_bank];
  assign corner_x = corner_bank_x;
  assign corner_y = corner_bank_y;

  // Register the corner lookup and act on it a cycle later. This keeps the save key search off the
  // line store enables and rec_ready. A waiting bank stops waiting only through corner_valid, so no
  // lookup is made while a corner read or fill is on its way to a bank.
  reg        corner_look_bank;
  reg        corner_look_read;
  reg        corner_look_fill;
  reg  [1:0] corner_look_macro;
  reg  [7:0] corner_look_address;
  reg        corner_sent;
  wire       corner_read = corner_look_read;
  wire       corner_fill = corner_look_fill;
  wire       corner_idle = ~(corner_read & ls_grant) & ~corner_fill & ~corner_sent & ~corner_valid;

  always @(posedge clk) begin
    if (reset) begin
      corner_look_read <= 1'b0;
      corner_look_fill <= 1'b0;
    end else begin
      corner_look_read <= corner_any & corner_idle & ~corner_empty & corner_found;
      corner_look_fill <= corner_any & corner_idle & corner_empty;
    end
    corner_look_bank <= corner_bank;
    corner_look_macro <= spare_macro;
    corner_look_address <= spare_address;
  end

  // Request the line store
  assign ls_request = corner_read | row_uses_line;

  genvar group;
  genvar macro;

  generate
    for (group = 0; group < 5; group = group + 1) begin : line_request
      localparam [2:0] GROUP = group;
      for (macro = 0; macro < 3; macro = macro + 1) begin : macro_request
        localparam [1:0] MACRO = macro;
        wire corner = corner_read & (corner_look_macro == MACRO);
        wire first  = ~corner_read & row_uses_line & (band_group == GROUP) & (first_line_macro == MACRO);
        wire second = ~corner_read & row_uses_line & (band_group == GROUP) & (second_line_macro == MACRO);
        assign ls_enable[group*3+macro] = corner | first | second;
        assign ls_address[(group*3+macro)*8 +: 8] = corner ? corner_look_address : first ? first_line_address : second_line_address;
      end
    end
  endgenerate

  // Advance on grant
  wire row_advance    = row_running & (band_negative | (band_line ? (ls_grant & ~corner_read) : rf_grant));
  wire column_advance = column_running & (~pair_inside | cf_grant);
  wire sequence_end   = active & (row_step == 4'd12) & (column_step == 5'd19);

  always @(posedge clk) begin
    y_five <= y_slot;
    {band_row, band_negative, band_line, band_group} <= row_advance ? band_step[21:4] : band_stay[21:4];
    band_slot <= row_advance ? band_step[2:0] : band_stay[2:0];
    {pair_row, pair_inside} <= column_advance ? pair_step : pair_stay;
  end

  reg  [1:0] land;

  assign sequencer_free = ~active & (land == 2'd0);

  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      bank <= 1'b0;
      delay <= 2'd0;
      row_step <= 4'd0;
      column_step <= 5'd0;
      divide_wait <= 1'b0;
    end else begin
      if (setup_go) begin
        active <= 1'b1;
        bank <= fill_bank;
        delay <= 2'd3;
        row_step <= 4'd0;
        column_step <= 5'd0;
        divide_wait <= 1'b1;
        column_phase <= record_phase;
        frontier_word <= record_word;
        frontier_offset <= record_offset;
        first_frontier_word <= record_word;
      end else begin
        if (delay != 2'd0) begin
          delay <= delay - 2'd1;
        end
        if (divide_wait & divider_done) begin
          divide_wait <= 1'b0;
          line_address <= divider_address;
          line_macro <= divider_macro;
          line_phase <= divider_offset;
          first_line_address <= divider_address;
          first_line_macro <= divider_macro;
        end
        if (row_advance) begin
          row_step <= row_step + 4'd1;
          if (next_chunk_zero) begin
            first_line_address <= line_address;
            first_line_macro <= line_macro;
            first_frontier_word <= frontier_word;
          end else begin
            first_line_address <= third_line_address;
            first_line_macro <= third_line_macro;
            first_frontier_word <= first_frontier_word + 5'd2;
          end
        end
        if (column_advance) begin
          column_step <= column_step + 5'd1;
        end
        if (sequence_end) begin
          active <= 1'b0;
        end
      end
    end
  end

  // Register the read twice, once as its command passes the write side's stage register and once
  // as its data arrive from the macro
  reg  [27:0]  row_sent_tag;
  reg  [31:0]  column_sent_tag;
  reg  [3:0]   corner_sent_tag;
  reg          row_sent;
  reg          column_sent;
  reg          row_valid;
  reg  [2:0]   row_row;
  reg  [1:0]   row_chunk;
  reg          row_from_line;
  reg          row_negative;
  reg  [12:0]  row_written;
  reg  [1:0]   row_first_macro;
  reg  [1:0]   row_second_macro;
  reg  [2:0]   row_group;
  reg          row_first_odd;
  reg          column_valid;
  reg  [4:0]   column_pair;
  reg          column_inside;
  reg  [12:0]  column_written_even;
  reg  [12:0]  column_written_odd;
  reg          corner_from_line;
  reg  [1:0]   corner_macro;

  always @(posedge clk) begin
    if (reset) begin
      row_sent <= 1'b0;
      column_sent <= 1'b0;
      corner_sent <= 1'b0;
      row_valid <= 1'b0;
      column_valid <= 1'b0;
      corner_valid <= 1'b0;
      corner_turn <= 1'b0;
    end else begin
      row_sent <= row_advance;
      column_sent <= column_advance;
      corner_sent <= (corner_read & ls_grant) | corner_fill;
      row_valid <= row_sent;
      column_valid <= column_sent;
      corner_valid <= corner_sent;
      if (corner_wait == 2'b11) begin
        corner_turn <= ~corner_turn;
      end
    end
    row_sent_tag <= {step_row, step_chunk, band_line, band_negative, written_a, first_line_macro, second_line_macro,
                     band_group, first_frontier_word[0]};
    column_sent_tag <= {column_step, pair_inside, written_b, written_c};
    corner_sent_tag <= {corner_read, corner_look_bank, corner_look_macro};
    {row_row, row_chunk, row_from_line, row_negative, row_written, row_first_macro, row_second_macro,
     row_group, row_first_odd} <= row_sent_tag;
    {column_pair, column_inside, column_written_even, column_written_odd} <= column_sent_tag;
    {corner_from_line, corner_target, corner_macro} <= corner_sent_tag;
  end

  // Pick a macro's word out of the line store read data
  function [59:0] line_word;
    input [959:0] data;
    input [2:0]   word_group;
    input [1:0]   word_macro;
    integer       g;
    integer       k;
    begin
      line_word = 60'd0;
      for (g = 0; g < 5; g = g + 1) begin
        for (k = 0; k < 3; k = k + 1) begin
          if ((word_group == g) & (word_macro == k)) begin
            line_word = data[(g*3+k)*64 +: 60];
          end
        end
      end
    end
  endfunction

  // Order the words by column. A group or macro number out of range selects zeros, and it occurs
  // only for a frontier row, whose line words are not used.
  wire [59:0]  row_first_word  = line_word(ls_read_data, row_group, row_first_macro);
  wire [59:0]  row_second_word = line_word(ls_read_data, row_group, row_second_macro);
  wire [119:0] band_words = row_from_line ? {row_second_word, row_first_word}
                          : row_first_odd ? {rf_read_data[59:0], rf_read_data[123:64]}
                          : {rf_read_data[123:64], rf_read_data[59:0]};

  // Place the chunk on the bank lanes. Lanes not yet written are left to the capture path.
  reg          place_valid;
  reg  [2:0]   place_row;
  reg  [1:0]   place_chunk;
  reg          place_from_line;
  reg          place_negative;
  reg  [119:0] place_words;
  reg  [5:0]   place_written_lane;
  wire [13:0]  row_written_lanes = {1'b0, row_written} - {1'b0, x} + 14'd5;
  reg          place_bank;

  always @(posedge clk) begin
    if (reset) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= row_valid;
    end
    place_row <= row_row;
    place_chunk <= row_chunk;
    place_from_line <= row_from_line;
    place_negative <= row_negative;
    place_words <= band_words;
    place_written_lane <= (row_written == 13'h1FFF) ? 6'd43
                        : row_written_lanes[13] ? 6'd0
                        : (row_written_lanes > 14'd43) ? 6'd43 : row_written_lanes[5:0];
    place_bank <= bank;
  end

  wire [2:0]  place_offset = place_from_line ? line_phase : frontier_offset;
  wire [5:0]  written_lane = place_written_lane;
  wire [5:0]  place_length = length_of(wt16_of[place_bank], ht16_of[place_bank]);
  wire [5:0]  place_used_lanes = (place_row == 3'd0) ? place_length : (wt16_of[place_bank] ? 6'd21 : 6'd13);
  wire        place_y_zero = (y_of[place_bank] == 13'd0);

  wire [379:0] band_data;
  wire [37:0]  band_in_chunk;
  wire [37:0]  band_unused;
  wire [37:0]  band_unavailable;
  wire [37:0]  band_beyond;
  wire [37:0]  band_pending;

  genvar lane;

  generate
    for (lane = 5; lane < 43; lane = lane + 1) begin : band_lane
      localparam integer SPOT0 = lane - 5;
      localparam integer SPOT2 = lane - 3;
      localparam integer SPOT4 = lane - 1;
      localparam [1:0]   CHUNK0 = SPOT0 / 12;
      localparam [1:0]   CHUNK2 = SPOT2 / 12;
      localparam [1:0]   CHUNK4 = SPOT4 / 12;
      localparam [5:0]   INDEX = lane;

      wire [9:0] sample = (place_offset == 3'd0) ? place_words[(SPOT0 % 12)*10 +: 10]
                        : (place_offset == 3'd2) ? place_words[(SPOT2 % 12)*10 +: 10]
                        : place_words[(SPOT4 % 12)*10 +: 10];
      wire in_chunk = (place_offset == 3'd0) ? (place_chunk == CHUNK0)
                    : (place_offset == 3'd2) ? (place_chunk == CHUNK2) : (place_chunk == CHUNK4);
      wire top = (place_row == 3'd0);

      assign band_data[(lane-5)*10 +: 10] = sample;
      assign band_in_chunk[lane-5] = in_chunk & ((place_row == 3'd0) | (lane < 21));
      assign band_unused[lane-5] = (INDEX >= place_used_lanes);
      assign band_beyond[lane-5] = top & (INDEX >= edge_lane_of[place_bank]);
      assign band_unavailable[lane-5] = place_negative | place_y_zero
                                      | (top & (INDEX >= coded_lane_of[place_bank]) & (INDEX < edge_lane_of[place_bank]));
      assign band_pending[lane-5] = ~band_unused[lane-5] & ~band_unavailable[lane-5] & ~band_beyond[lane-5]
                                  & (INDEX >= written_lane);
    end
  endgenerate

  timd_availability #(
    .LANES (38)
  ) u_band_availability (
    .data_in      (band_data),
    .unused       (band_unused),
    .unavailable  (band_unavailable),
    .beyond_right (band_beyond),
    .data_out     (row_write_data)
  );

  assign row_write_enable = band_in_chunk & ~band_pending;

  always @(*) begin
    row_write_valid = place_valid;
    row_write_bank = place_bank;
    row_write_row = place_row;
  end

  // Place the left lanes
  reg          lay_valid;
  reg  [4:0]   lay_pair;
  reg          lay_inside;
  reg  [119:0] lay_words;
  reg  [12:0]  lay_written_even;
  reg  [12:0]  lay_written_odd;

  always @(posedge clk) begin
    if (reset) begin
      lay_valid <= 1'b0;
    end else begin
      lay_valid <= column_valid;
    end
    lay_pair <= column_pair;
    lay_inside <= column_inside;
    lay_words <= {cf_read_data[123:64], cf_read_data[59:0]};
    lay_written_even <= column_written_even;
    lay_written_odd <= column_written_odd;
  end

  wire [11:0] lay_x = x_of[place_bank];
  wire [2:0]  lay_rotation = (column_phase == 3'd0) ? 3'd1 : (column_phase == 3'd2) ? 3'd3 : 3'd5;
  wire [5:0]  lay_first_row = 6'd5 + {lay_pair, 1'b0};
  wire [5:0]  lay_down = ht16_of[place_bank] ? 6'd20 : 6'd12;
  wire [5:0]  lay_length = length_of(wt16_of[place_bank], ht16_of[place_bank]);

  wire [99:0] lay_data;
  wire [9:0]  lay_unused;
  wire [9:0]  lay_unavailable;
  wire [9:0]  lay_pending;

  genvar half;

  generate
    for (half = 0; half < 2; half = half + 1) begin : lay_row
      wire [5:0]  row_index = lay_first_row + half;
      wire [12:0] written = half ? lay_written_odd : lay_written_even;
      for (lane = 0; lane < 5; lane = lane + 1) begin : lay_lane
        wire [12:0] column = {1'b0, lay_x} - 13'd5 + lane;
        wire [9:0]  sample = (lay_rotation == 3'd1) ? lay_words[half*60 + ((lane+1)%6)*10 +: 10]
                           : (lay_rotation == 3'd3) ? lay_words[half*60 + ((lane+3)%6)*10 +: 10]
                           : lay_words[half*60 + ((lane+5)%6)*10 +: 10];
        wire        outside = (lay_x < 12'd5 - lane) | ~lay_inside
                            | ((lane == 0) & (row_index >= left_rows_of[place_bank]));
        assign lay_data[(half*5+lane)*10 +: 10] = sample;
        assign lay_unused[half*5+lane] = (lane == 0) ? (row_index >= lay_length) : (row_index > lay_down);
        assign lay_unavailable[half*5+lane] = outside;
        assign lay_pending[half*5+lane] = ~lay_unused[half*5+lane] & ~outside & (column >= written);
      end
    end
  endgenerate

  timd_availability #(
    .LANES (10)
  ) u_column_availability (
    .data_in      (lay_data),
    .unused       (lay_unused),
    .unavailable  (lay_unavailable),
    .beyond_right (10'd0),
    .data_out     (column_write_data)
  );

  assign column_write_enable = ~lay_pending;

  always @(*) begin
    column_write_valid = lay_valid;
    column_write_bank = place_bank;
    column_write_pair = lay_pair;
  end

  // Place the corner lanes
  wire [249:0] corner_data;
  wire [24:0]  corner_unavailable;
  wire [11:0]  corner_lane_x = x_of[corner_target];
  wire [12:0]  corner_lane_y = y_of[corner_target];

  genvar row;

  generate
    for (row = 0; row < 5; row = row + 1) begin : corner_row
      localparam [2:0] GROUP = row;
      wire [59:0] word = line_word(ls_read_data, GROUP, corner_macro);
      for (lane = 0; lane < 5; lane = lane + 1) begin : corner_lane
        assign corner_data[(row*5+lane)*10 +: 10] = word[lane*10 +: 10];
        assign corner_unavailable[row*5+lane] = ~corner_from_line | (corner_lane_x < 12'd5 - lane)
                                              | (corner_lane_y < 13'd5 - row);
      end
    end
  endgenerate

  timd_availability #(
    .LANES (25)
  ) u_corner_availability (
    .data_in      (corner_data),
    .unused       (25'd0),
    .unavailable  (corner_unavailable),
    .beyond_right (25'd0),
    .data_out     (corner_write_data)
  );

  always @(*) begin
    corner_write_valid = corner_valid;
    corner_write_bank = corner_target;
  end

  // Mark rows complete
  wire [5:0]  place_last = (place_row == 3'd0) ? top_last_of[place_bank]
                         : (wt16_of[place_bank] ? 6'd20 : 6'd12);
  wire        place_done = place_valid & (written_lane > place_last);
  wire [5:0]  lay_last_even = (lay_first_row <= lay_down) ? 6'd4 : 6'd0;
  wire [5:0]  lay_last_odd  = (lay_first_row + 6'd1 <= lay_down) ? 6'd4 : 6'd0;
  wire [13:0] lay_even_lanes = {1'b0, lay_written_even} - {1'b0, lay_x} + 14'd5;
  wire [13:0] lay_odd_lanes  = {1'b0, lay_written_odd} - {1'b0, lay_x} + 14'd5;
  wire        lay_even_done = lay_valid & ((lay_written_even == 13'h1FFF) | (~lay_even_lanes[13] & (lay_even_lanes > {8'd0, lay_last_even})));
  wire        lay_odd_done  = lay_valid & ((lay_written_odd == 13'h1FFF) | (~lay_odd_lanes[13] & (lay_odd_lanes > {8'd0, lay_last_odd})));

  reg  [1:0] land_end;

  always @(posedge clk) begin : row_flags
    integer n;
    integer k;
    if (reset) begin
      reads_done <= 2'd0;
      corner_done <= 2'd0;
      land <= 2'd0;
      land_end <= 2'd0;
    end else begin
      if (setup_go) begin
        row_done[fill_bank] <= row_start_done;
        reads_done[fill_bank] <= 1'b0;
        corner_done[fill_bank] <= 1'b0;
      end

      // Flag the rows by decode, so that a row number past the region flags nothing
      for (k = 0; k < 43; k = k + 1) begin
        for (n = 0; n < 2; n = n + 1) begin
          if (capture_done[n] & (capture_row[n*6 +: 6] == k)) begin
            row_done[n][k] <= 1'b1;
          end
          if (place_done & (place_bank == n) & ({3'd0, place_row} == k)) begin
            row_done[n][k] <= 1'b1;
          end
          if (lay_even_done & (place_bank == n) & (lay_first_row == k)) begin
            row_done[n][k] <= 1'b1;
          end
          if (lay_odd_done & (place_bank == n) & (lay_first_row + 6'd1 == k)) begin
            row_done[n][k] <= 1'b1;
          end
        end
      end
      if (corner_valid) begin
        corner_done[corner_target] <= 1'b1;
      end

      // Wait for the last read to land. Its data reach the bank on the edge that sets reads_done.
      land_end <= {land_end[0], sequence_end};
      if (sequence_end) begin
        land <= 2'd2;
      end else if (land != 2'd0) begin
        land <= land - 2'd1;
      end
      if (land_end[1]) begin
        reads_done[bank] <= 1'b1;
      end
    end
  end

  assign bank_read_complete = reads_done & corner_done;
  assign bank_complete = filling & reads_done & corner_done & {&row_done[1], &row_done[0]};

  assign busy = active | (land != 2'd0) | (|filling) | record_valid;

endmodule
