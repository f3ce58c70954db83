// Neighbor store write side

module timd_store_write (
  input  wire          clk,
  input  wire          reset,
  input  wire          port_reset,
  input  wire [12:0]   picture_width,
  input  wire [12:0]   picture_height,

  input  wire          head_valid,
  input  wire [11:0]   head_x,
  input  wire [12:0]   head_y,
  input  wire [2:0]    head_wcode,
  input  wire [2:0]    head_hcode,
  input  wire          head_derive,
  input  wire          head_bank,
  input  wire          head_read_complete,
  input  wire [1:0]    bank_filling,
  input  wire          hand_bank,
  input  wire [23:0]   bank_x,
  input  wire [25:0]   bank_y,
  input  wire [4:0]    head_index,
  input  wire          next_valid,
  input  wire [4:0]    next_index,
  input  wire [11:0]   next_x,
  input  wire [2:0]    next_wcode,
  output wire          head_pop,
  output wire          write_start,
  output wire          write_start_bank,

  input  wire          rec_valid,
  output reg           rec_ready,
  input  wire [79:0]   rec_data,

  output wire          beat_accept,
  output wire [12:0]   expected_row,
  output wire [11:0]   expected_column,
  output reg           beat_valid,
  output reg  [79:0]   beat_data,
  output reg           beat_narrow,

  output wire [1:0]    rf_write_enable,
  output wire [11:0]   rf_write_address,
  output wire [127:0]  rf_write_mask,
  output wire [127:0]  rf_write_data,
  output wire [1:0]    cf_write_enable,
  output wire [11:0]   cf_write_address,
  output wire [127:0]  cf_write_mask,
  output wire [127:0]  cf_write_data,

  input  wire          read_rf_request,
  input  wire [1:0]    read_rf_enable,
  input  wire [11:0]   read_rf_address,
  output wire          rf_grant,
  input  wire          read_cf_request,
  input  wire [1:0]    read_cf_enable,
  input  wire [11:0]   read_cf_address,
  output wire          cf_grant,
  input  wire          read_ls_request,
  input  wire [14:0]   read_ls_enable,
  input  wire [119:0]  read_ls_address,
  output wire          ls_grant,

  output wire [1:0]    rf_read_enable,
  output wire [11:0]   rf_read_address,
  input  wire [127:0]  rf_read_data,
  output wire [1:0]    cf_read_enable,
  output wire [11:0]   cf_read_address,
  input  wire [127:0]  cf_read_data,
  output wire [14:0]   ls_enable,
  output wire [14:0]   ls_write,
  output wire [119:0]  ls_address,
  output wire [899:0]  ls_write_data,
  input  wire [959:0]  ls_read_data,

  input  wire          query_picture,
  input  wire [12:0]   query_row_a,
  input  wire [12:0]   query_row_b,
  input  wire [12:0]   query_row_c,
  output wire [12:0]   written_a,
  output wire [12:0]   written_b,
  output wire [12:0]   written_c,

  input  wire          corner_picture,
  input  wire [11:0]   corner_x,
  input  wire [12:0]   corner_y,
  output wire          corner_found,
  output wire [5:0]    corner_slot,

  output reg           write_picture,
  output wire          busy
);

  localparam IDLE   = 3'd0;
  localparam ENTER  = 3'd1;
  localparam BEATS  = 3'd3;
  localparam FINISH = 3'd4;

  reg  [2:0]  state;
  reg         saving;
  reg  [3:0]  save_step;
  reg  [1:0]  save_settle;

  // Current CU
  reg  [11:0] cu_x;
  reg  [12:0] cu_y;
  reg  [7:0]  cu_w;
  reg  [7:0]  cu_h;
  reg         cu_active;

  // Written columns per 4-row group
  reg         ctu_valid;
  reg  [4:0]  ctu_column;
  reg  [5:0]  ctu_row;
  reg  [5:0]  done_columns [0:31];

  // Save slot keys
  reg  [5:0]  row_key [0:31];
  reg  [31:0] row_key_valid;
  reg  [4:0]  column_key [0:31];
  reg  [31:0] column_key_valid;

  // Decode the head CU
  wire [7:0]  head_w = 8'd4 << head_wcode;
  wire [7:0]  head_h = 8'd4 << head_hcode;
  wire [7:0]  next_w = 8'd4 << next_wcode;

  reg  [12:0] cu_right;
  reg  [12:0] cu_bottom;
  wire [6:0]  cu_x_rel  = cu_x[6:0];
  wire [6:0]  cu_y_rel  = cu_y[6:0];

  // Divide the head's columns by 18 ahead of its start. The next CU's division starts in the entry
  // step, whose edge takes the last of the current CU's results, so that it is done when a CU of four
  // beats has them written.
  reg         divided_valid;
  reg  [4:0]  divided_index;
  reg         divider_run;
  reg  [4:0]  divider_index;
  wire        divider_done_x;
  wire        divider_done_right;
  wire [7:0]  x_address;
  wire [1:0]  x_macro;
  wire [2:0]  x_offset;
  wire [7:0]  right_address;
  wire [4:0]  right_rest;

  wire        head_divided  = divided_valid & (divided_index == head_index);
  wire        next_divided  = divided_valid & (divided_index == next_index);
  wire        divider_free  = ~divider_run;
  wire        divide_head   = head_valid & ~head_divided & divider_free & ((state == IDLE) | (state == FINISH));
  wire        divide_next   = next_valid & ~next_divided & divider_free & ((state == ENTER) | (state == BEATS));
  wire        divider_start = divide_head | divide_next;
  wire [12:0] divide_x      = divide_next ? {1'b0, next_x} : {1'b0, head_x};
  wire [12:0] divide_right  = divide_x + {5'd0, divide_next ? next_w : head_w};

  timd_column_divider u_divide_x (
    .clk     (clk),
    .reset   (reset),
    .start   (divider_start),
    .column  (divide_x),
    .done    (divider_done_x),
    .address (x_address),
    .macro   (x_macro),
    .offset  (x_offset),
    .rest    ()
  );

  timd_column_divider u_divide_right (
    .clk     (clk),
    .reset   (reset),
    .start   (divider_start),
    .column  (divide_right),
    .done    (divider_done_right),
    .address (right_address),
    .macro   (),
    .offset  (),
    .rest    (right_rest)
  );

  always @(posedge clk) begin
    if (reset) begin
      divider_run <= 1'b0;
      divider_index <= 5'd0;
      divided_valid <= 1'b0;
      divided_index <= 5'd0;
    end else if (divider_start) begin
      divider_run <= 1'b1;
      divider_index <= divide_next ? next_index : head_index;
      divided_valid <= 1'b0;
    end else if (divider_run & divider_done_x & divider_done_right) begin
      divider_run <= 1'b0;
      divided_valid <= 1'b1;
      divided_index <= divider_index;
    end
  end

  // Check the start conditions
  wire start_ready = head_valid & head_divided & ~divider_run & (~head_derive | head_read_complete);
  reg  pipeline_busy;

  // Decide the head CU's saves
  wire [12:0] head_right  = {1'b0, head_x} + {5'd0, head_w};
  wire [12:0] head_bottom = head_y + {5'd0, head_h};
  wire        head_row_save = (head_y != 13'd0) & (head_right < picture_width)
                            & ((head_right[11:7] == head_x[11:7]) | (head_y[6:0] == 7'd0));
  wire        head_column_save = (head_x != 12'd0) & (head_bottom < picture_height)
                               & (head_bottom[12:7] == head_y[12:7]);
  wire        head_small = (head_wcode == 3'd0) | (head_hcode == 3'd0);

  reg         save_row;
  reg         save_column;
  reg         save_own;
  reg  [9:0]  own_column [0:4];
  reg  [9:0]  own_row [0:3];

  // Look up a save by key
  function [6:0] find_save;
    input [11:0] key_x;
    input [12:0] key_y;
    input        valid;
    input [4:0]  column_index;
    input [5:0]  row_index;
    input [5:0]  row_slot_key;
    input        row_slot_valid;
    input [4:0]  column_slot_key;
    input        column_slot_valid;
    reg          same_row;
    reg          same_ctu;
    reg          next_ctu;
    reg          row_hit;
    reg          column_hit;
    begin
      same_row = valid & (key_y[12:7] == row_index);
      same_ctu = same_row & (key_x[11:7] == column_index);
      next_ctu = same_row & (key_x[11:7] == column_index + 5'd1) & (key_x[6:0] == 7'd0) & (key_y[6:0] == 7'd0);
      row_hit = row_slot_valid & ((same_ctu & (row_slot_key == {1'b0, key_x[6:2]})) | (next_ctu & (row_slot_key == 6'd32)));
      column_hit = column_slot_valid & same_ctu & (column_slot_key == key_y[6:2]);
      find_save = {row_hit | column_hit, row_hit ? {1'b0, key_y[6:2]} : {1'b1, key_x[6:2]}};
    end
  endfunction

  wire       corner_current = ctu_valid & (corner_picture == write_picture);
  wire [6:0] corner_lookup = find_save(corner_x, corner_y, corner_current, ctu_column, ctu_row,
                                       row_key[corner_y[6:2]], row_key_valid[corner_y[6:2]],
                                       column_key[corner_x[6:2]], column_key_valid[corner_x[6:2]]);
  assign corner_slot  = corner_lookup[5:0];

  wire [6:0] own_lookup = find_save(cu_x, cu_y, ctu_valid, ctu_column, ctu_row,
                                    row_key[cu_y[6:2]], row_key_valid[cu_y[6:2]],
                                    column_key[cu_x[6:2]], column_key_valid[cu_x[6:2]]);

  // Track the next expected beat
  reg  [12:0] track_row;
  reg  [3:0]  track_beat;
  reg  [7:0]  track_rows_left;
  reg  [3:0]  row_last_beat;
  reg  [11:0] track_column;
  reg  [2:0]  track_slot;
  reg  [7:0]  track_line_address;
  reg  [1:0]  track_line_macro;
  reg  [2:0]  track_line_offset;
  reg  [4:0]  track_frontier_word;
  reg  [2:0]  track_frontier_offset;
  reg  [7:0]  start_line_address;
  reg  [1:0]  start_line_macro;
  reg  [2:0]  start_line_offset;
  reg  [4:0]  start_frontier_word;
  reg  [2:0]  start_frontier_offset;

  wire        track_narrow = (cu_w == 8'd4);
  wire [12:0] track_end    = {1'b0, track_column} + (track_narrow ? 13'd4 : 13'd8);
  wire        track_row_start = (track_beat == 4'd0);
  wire        track_row_end   = (track_beat == row_last_beat);
  wire        track_last      = track_row_end & (track_rows_left == 8'd1);
  wire [6:0]  track_row_rel   = track_row[6:0];
  wire        track_bottom    = (track_row + 13'd5 >= cu_bottom) | (cu_h == 8'd4);
  wire        track_line      = (track_row_rel >= 7'd123);
  wire        track_column_write = (track_end + 13'd6 > cu_right);

  // Read the old word first where a row starts or ends inside a line store word. The macros have no
  // write mask, and the neighbor's half of the word must survive.
  wire        track_second_full = (track_line_offset == 3'd4) & ~track_narrow;
  wire        track_second_used = ~track_narrow | (track_line_offset == 3'd4);
  wire        track_tail_open   = track_second_used ? ~track_second_full : (track_line_offset == 3'd0);
  wire        track_merge = track_line & ((track_row_start & (track_line_offset != 3'd0))
                                        | (track_row_end & track_tail_open));

  assign expected_row    = track_row;
  assign expected_column = track_column;

  // Advance the tracker by one beat
  reg  [7:0]  step_line_address;
  reg  [1:0]  step_line_macro;
  reg  [2:0]  step_line_offset;
  reg  [4:0]  step_frontier_word;
  reg  [2:0]  step_frontier_offset;

  always @(*) begin
    step_line_address = track_line_address;
    step_line_macro = track_line_macro;
    step_line_offset = track_line_offset + 3'd2;
    step_frontier_word = track_frontier_word + 5'd1;
    step_frontier_offset = track_frontier_offset + 3'd2;
    if (track_line_offset == 3'd4) begin
      step_line_offset = 3'd0;
      if (track_line_macro == 2'd0) begin
        step_line_macro = 2'd2;
      end else begin
        step_line_macro = track_line_macro - 2'd1;
        step_line_address = track_line_address + 8'd1;
      end
    end else if (track_line_macro == 2'd2) begin
      step_line_macro = 2'd0;
      step_line_address = track_line_address + 8'd1;
    end else begin
      step_line_macro = track_line_macro + 2'd1;
    end
    if (track_frontier_offset == 3'd4) begin
      step_frontier_offset = 3'd0;
      step_frontier_word = track_frontier_word + 5'd2;
    end
  end

  // Accept beats. A blocked line store read is seen a cycle late, so that rec_ready does not
  // wait on the read side's request logic.
  reg  [2:0]  yield_count;
  reg  [2:0]  yield_rest;
  reg         read_pending;
  wire        cu_line_rows = (cu_bottom[6:0] == 7'd0) | (cu_bottom[6:0] > 7'd123);
  wire        yield_start  = read_pending & cu_line_rows & (state == BEATS) & ~saving
                           & (yield_count == 3'd0) & (yield_rest == 3'd0);

  assign beat_accept = rec_valid & rec_ready;

  // Beat stage
  reg  [12:0] beat_row;
  reg  [11:0] beat_column;
  reg  [7:0]  beat_line_address;
  reg  [2:0]  beat_line_offset;
  reg         beat_frontier_odd;
  reg  [2:0]  beat_frontier_offset;
  reg         beat_bottom;
  reg         beat_line;
  reg         beat_column_write;
  reg         beat_merge;
  reg         merge_wait;
  reg         merge_early;
  reg         merge_second;
  reg  [7:0]  beat_second_address;
  reg  [5:0]  beat_frontier_first;
  reg  [5:0]  beat_frontier_second;
  reg         beat_frontier_pair;
  reg         beat_second_used;
  reg  [2:0]  beat_first_macro;
  reg  [14:0] beat_first_hit;
  reg  [14:0] beat_second_hit;
  reg  [8:0]  beat_keep;
  reg  [39:0] accumulator;

  // A merging beat reads its old words in the cycle that accepts it when no write of the beat ahead
  // holds those macros, and writes in its second cycle. Otherwise it reads in its first cycle, waits
  // a cycle for the words to pass the stage register and the macro, and writes in its third cycle.
  wire        beat_first  = beat_valid & ~merge_wait & ~merge_second;
  wire        beat_leaves = beat_valid & (~beat_merge | merge_second);
  wire [12:0] beat_end    = {1'b0, beat_column} + (beat_narrow ? 13'd4 : 13'd8);

  // Retire a beat into the written limits on the edge that ends its last cycle. Its line store
  // writes are then in the stage register and its frontier writes done, and every read formed from
  // then on passes the same stage register, so it reaches the macro at least one edge later.
  reg  [12:0] progress_row;
  reg  [12:0] progress_column;

  always @(*) begin
    pipeline_busy = beat_valid;
  end

  // Sequence the CUs. The next CU enters in the cycle in which the last beat leaves the beat stage,
  // once the saves of the CU before are done. Their last step forms the last save writes and sets
  // the slot keys, so it may overlap the entry unless the entry clears the keys for a new CTU. A CU
  // four samples high ends its saves in step 6, because with only four beats it can be finished then.
  wire finished = (state == FINISH) & ~pipeline_busy;
  wire [3:0] save_last = (cu_h == 8'd4) ? 4'd6 : 4'd7;
  wire saves_done = saving & (save_step == save_last);
  wire entering;

  // Free the record once its last beat is accepted, so that the next record is the head
  assign head_pop = (state == BEATS) & beat_accept & track_last;
  assign write_start = entering;
  assign write_start_bank = head_bank;

  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      cu_active <= 1'b0;
      save_step <= 4'd0;
      save_row <= 1'b0;
      save_column <= 1'b0;
      save_own <= 1'b0;
      saving <= 1'b0;
      save_settle <= 2'd0;
    end else begin
      case (state)
        ENTER: begin
          state <= BEATS;
        end
        BEATS: begin
          if (beat_accept & track_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (finished) begin
            state <= IDLE;
            cu_active <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase

      // Take the head CU
      if (entering) begin
        state <= ENTER;
        cu_x <= head_x;
        cu_y <= head_y;
        cu_w <= head_w;
        cu_h <= head_h;
        cu_right <= head_right;
        row_last_beat <= (head_wcode == 3'd0) ? 4'd0 : head_w[7:3] - 4'd1;
        cu_bottom <= head_bottom;
        cu_active <= 1'b1;
        save_row <= head_row_save;
        save_column <= head_column_save;
        save_own <= head_small & (head_x != 12'd0) & (head_y != 13'd0);
      end

      // Step the saves from the entry step on, beside the first beats
      if (entering) begin
        saving <= head_row_save | head_column_save;
        save_step <= 4'd0;
      end else if (saving) begin
        saving <= ~saves_done;
        save_step <= save_step + 4'd1;
      end
      if (saving & saves_done) begin
        save_settle <= 2'd2;
      end else if (save_settle != 2'd0) begin
        save_settle <= save_settle - 2'd1;
      end
    end
  end

  // Mark the CU's 4-row groups
  wire [63:0] groups_below = (64'd1 << ({1'b0, cu_y_rel[6:2]} + cu_h[7:2])) - 64'd1;
  wire [31:0] groups_above = (32'd1 << cu_y_rel[6:2]) - 32'd1;
  wire [31:0] cu_groups    = groups_below[31:0] & ~groups_above;

  // Enter the CU's CTU and clear what belongs to an older one. A CU at (0, 0) starts a new picture,
  // and it enters a new CTU even when the picture before ended in the same CTU.
  wire head_origin = (head_x == 12'd0) & (head_y == 13'd0);
  wire new_ctu_row = ~ctu_valid | head_origin | (head_y[12:7] != ctu_row);
  wire new_ctu     = new_ctu_row | (head_x[11:7] != ctu_column);

  assign entering = ((state == IDLE) | finished) & start_ready & ~pipeline_busy & (~saving | saves_done & ~new_ctu);

  // Hide a corner hit while the save keys change. The read side registers the lookup and uses it
  // a cycle later, when it must still hold.
  wire keys_change = (entering & new_ctu) | (saves_done & (save_row | save_column));

  assign corner_found = corner_lookup[6] & ~keys_change;

  always @(posedge clk) begin : enter_ctu
    integer n;
    if (reset) begin
      ctu_valid <= 1'b0;
      ctu_column <= 5'd0;
      ctu_row <= 6'd0;
      write_picture <= 1'b0;
      row_key_valid <= 32'd0;
      column_key_valid <= 32'd0;
      for (n = 0; n < 32; n = n + 1) begin
        done_columns[n] <= 6'd0;
      end
    end else begin
      if (entering & new_ctu) begin
        ctu_valid <= 1'b1;
        ctu_column <= head_x[11:7];
        ctu_row <= head_y[12:7];
        write_picture <= write_picture ^ head_origin;
        column_key_valid <= 32'd0;
        for (n = 0; n < 32; n = n + 1) begin
          done_columns[n] <= 6'd0;
        end
        if (new_ctu_row) begin
          row_key_valid <= 32'd0;
        end else begin
          // Keep the corner save of this CTU's first CU
          row_key_valid <= {31'd0, row_key_valid[0] & (row_key[0] == 6'd32)};
          row_key[0] <= 6'd0;
        end
      end
      if (finished & ~(entering & new_ctu)) begin
        for (n = 0; n < 32; n = n + 1) begin
          if (cu_groups[n]) begin
            done_columns[n] <= {1'b0, cu_x_rel[6:2]} + {1'b0, cu_w[7:2]};
          end
        end
      end
      if (save_row & saves_done) begin
        row_key[cu_y_rel[6:2]] <= {1'b0, cu_x_rel[6:2]} + {1'b0, cu_w[7:2]};
        row_key_valid[cu_y_rel[6:2]] <= 1'b1;
      end
      if (save_column & saves_done) begin
        column_key[cu_x_rel[6:2]] <= cu_y_rel[6:2] + cu_h[6:2];
        column_key_valid[cu_x_rel[6:2]] <= 1'b1;
      end
    end
  end

  // Locate the CU's first column and row in the frontiers, and its own save
  wire [4:0]  x_word;
  wire [2:0]  x_word_offset;
  wire [2:0]  y_slot;
  wire [5:0]  track_slot_base;
  wire [1:0]  own_macro;
  wire [7:0]  own_address;
  wire [1:0]  track_second_macro;
  wire [7:0]  track_second_address;

  timd_store_geometry u_start_geometry (
    .column          (cu_x_rel),
    .frontier_word   (x_word),
    .frontier_offset (x_word_offset),
    .row             (cu_y_rel),
    .frontier_slot   (y_slot),
    .slot            (track_slot),
    .frontier_base   (track_slot_base),
    .save_slot       (own_lookup[5:0]),
    .spare_macro     (own_macro),
    .spare_address   (own_address),
    .macro           (track_line_macro),
    .address         (track_line_address),
    .next_macro      (track_second_macro),
    .next_address    (track_second_address)
  );

  // Tracker
  always @(posedge clk) begin
    if (state == ENTER) begin
      track_row <= cu_y;
      track_column <= cu_x;
      track_beat <= 4'd0;
      track_rows_left <= cu_h;
      track_slot <= y_slot;
      track_line_address <= x_address;
      track_line_macro <= x_macro;
      track_line_offset <= x_offset;
      start_line_address <= x_address;
      start_line_macro <= x_macro;
      start_line_offset <= x_offset;
      track_frontier_word <= x_word;
      track_frontier_offset <= x_word_offset;
      start_frontier_word <= x_word;
      start_frontier_offset <= x_word_offset;
    end else if (beat_accept) begin
      if (track_row_end) begin
        track_row <= track_row + 13'd1;
        track_column <= cu_x;
        track_beat <= 4'd0;
        track_rows_left <= track_rows_left - 8'd1;
        track_slot <= (track_slot == 3'd4) ? 3'd0 : track_slot + 3'd1;
        track_line_address <= start_line_address;
        track_line_macro <= start_line_macro;
        track_line_offset <= start_line_offset;
        track_frontier_word <= start_frontier_word;
        track_frontier_offset <= start_frontier_offset;
      end else begin
        track_column <= track_end[11:0];
        track_beat <= track_beat + 4'd1;
        track_line_address <= step_line_address;
        track_line_macro <= step_line_macro;
        track_line_offset <= step_line_offset;
        track_frontier_word <= step_frontier_word;
        track_frontier_offset <= step_frontier_offset;
      end
    end
  end

  // Drop rec_ready after the last beat of a CU, and for two cycles after a beat that merges a line
  // store word
  wire accept_holds = beat_accept & (track_last | track_merge);
  wire merge_holds  = beat_first & beat_merge & ~merge_early;

  wire [1:0]  row_client;
  wire [1:0]  column_client;

  // A filling bank is the older one when the other bank is not filling or the lanes take this bank
  // next. Both banks fill and are handed to the lanes in descriptor order.
  wire [1:0]  oldest_filling = {bank_filling[1] & ~(bank_filling[0] & ~hand_bank),
                                bank_filling[0] & ~(bank_filling[1] & hand_bank)};

  genvar c;

  generate
    for (c = 0; c < 2; c = c + 1) begin : client
      wire [11:0] client_x = bank_x[c*12 +: 12];
      wire [12:0] client_y = bank_y[c*13 +: 13];
      assign row_client[c] = oldest_filling[c] & save_row & ({1'b0, client_x} == cu_right) & (client_y == cu_y);
      assign column_client[c] = oldest_filling[c] & save_column & (client_x == cu_x) & (client_y == cu_bottom);
    end
  endgenerate

  // Take a beat that a derived CU served by a save may need last no earlier than four cycles after the
  // saves are done, as when the saves came first, because that CU's corner read is found from the new
  // slot keys and reaches its bank in those four cycles. The CU below may need any beat of the last
  // row last. The CU to the right has a template at least eight rows high, so it may need the last
  // beat of any row from row y + 7 on, or the CU's last beat. Beats are held only for a bank that is
  // filling at one of these positions while no older bank is filling. An older filling bank belongs
  // to an earlier derived CU, whose last needed beat the held beat may be, and the lanes take that
  // CU first, so a hold would delay the earlier CU and could not bring the later one's result forward.
  wire        last_saves_left = saving | (save_settle != 2'd0);
  wire        line_saves_left = saving & (save_step < save_last);

  // Hold a beat while the saves still need what it writes. A beat in the CU's bottom five rows and
  // last six columns overwrites frontier words, and is taken only in a step after the save reads of
  // its row, so that the read reaches the macro an edge ahead of the write. The reads keep ahead of
  // the beats at full rate, so these beats are held only after a gap. A beat in the line store rows
  // needs the line store, which the saves use up to their last step. The other beats are taken
  // beside the saves, so that the switch between CUs costs the port three cycles.
  // The holds are found for both outcomes of this cycle's beat and chosen by beat_accept last,
  // because rec_valid comes late from the port stage.
  wire [1:0]  outcome_holds;
  genvar a;

  generate
    for (a = 0; a < 2; a = a + 1) begin : outcome
      // Find the beat that the next cycle may accept
      wire        taken        = (a == 1);
      wire        coming_first = (state == ENTER);
      wire        coming_down  = taken & track_row_end;
      wire [12:0] coming_row   = coming_first ? cu_y : coming_down ? track_row + 13'd1 : track_row;
      wire [12:0] coming_column = coming_first | coming_down ? {1'b0, cu_x}
                                : taken ? track_end : {1'b0, track_column};
      wire [12:0] coming_end   = coming_column + (track_narrow ? 13'd4 : 13'd8);
      wire        coming_bottom = (coming_row + 13'd5 >= cu_bottom) | (cu_h == 8'd4);
      wire        coming_right  = (coming_end + 13'd6 > cu_right);
      wire        coming_line   = (coming_row[6:0] >= 7'd123);
      wire        coming_last   = (coming_row + 13'd1 == cu_bottom) & (coming_end == cu_right);
      wire        coming_client = (|row_client) & ((coming_last) | (coming_end == cu_right) & (coming_row >= cu_y + 13'd7))
                                | (|column_client) & (coming_row + 13'd1 == cu_bottom);

      // Find the save steps that read the coming beat's frontier words. Step 0 is the entry step.
      // The row save reads the slot of row y - 5 + i in step i. The column save reads row
      // bottom - 5 + j in step j - 1 for a CU four samples high and in step j + 1 otherwise.
      wire [2:0]  coming_slot = coming_first ? y_slot : ~coming_down ? track_slot : (track_slot == 3'd4) ? 3'd0 : track_slot + 3'd1;
      wire [2:0]  slot_apart  = coming_slot - y_slot;
      wire [2:0]  coming_index = (coming_slot >= y_slot) ? slot_apart : slot_apart + 3'd5;
      wire [12:0] column_apart = coming_row + 13'd5 - cu_bottom;
      wire [3:0]  row_read_step    = (save_row & (cu_y_rel != 7'd0)) ? {1'b0, coming_index} : 4'd0;
      wire [3:0]  column_read_step = ~save_column ? 4'd0
                                   : (cu_h == 8'd4) ? {1'b0, column_apart[2:0]} - 4'd1 : {1'b0, column_apart[2:0]} + 4'd1;
      wire [3:0]  read_step = (row_read_step > column_read_step) ? row_read_step : column_read_step;
      wire        frontier_reads_left = saving & (save_step < read_step);

      assign outcome_holds[a] = (coming_bottom & coming_right & frontier_reads_left) | (coming_line & line_saves_left)
                              | (coming_client & last_saves_left);
    end
  endgenerate

  wire        save_holds = beat_accept ? outcome_holds[1] : outcome_holds[0];

  always @(posedge clk) begin
    if (reset | port_reset) begin
      rec_ready <= 1'b0;
      read_pending <= 1'b0;
      yield_count <= 3'd0;
      yield_rest <= 3'd0;
    end else begin
      read_pending <= read_ls_request & ~ls_grant;
      if (yield_start) begin
        yield_count <= 3'd6;
      end else if (yield_count != 3'd0) begin
        yield_count <= yield_count - 3'd1;
        if (yield_count == 3'd1) begin
          yield_rest <= 3'd4;
        end
      end else if (yield_rest != 3'd0) begin
        yield_rest <= yield_rest - 3'd1;
      end
      rec_ready <= ((state == BEATS) & ~accept_holds & ~merge_holds | (state == ENTER)) & ~save_holds
                 & ~yield_start & (yield_count <= 3'd1);
    end
  end

  // Decode the beat's macros and kept slots ahead of the beat stage
  wire [2:0]  track_group = track_row[2:0] - 3'd3;
  wire [5:0]  track_first_keep = ~mask_first(track_line_offset, track_narrow) & ({6{track_row_start}} | 6'b110000);
  wire [5:0]  track_second_keep = ~mask_second(track_line_offset, track_narrow);
  wire [4:0]  track_second_word = track_frontier_word + 5'd1;
  reg  [2:0]  track_first_macro;
  reg  [14:0] track_first_hit;
  reg  [14:0] track_second_hit;
  reg  [8:0]  track_keep;

  // Keep slots by pairs, because every beat starts at an even offset and holds four or eight samples
  always @(*) begin : track_decode
    integer g;
    integer k;
    for (k = 0; k < 3; k = k + 1) begin
      track_first_macro[k] = (track_line_macro == k);
      if (track_line_macro == k) begin
        track_keep[k*3 +: 3] = {track_first_keep[4], track_first_keep[2], track_first_keep[0]};
      end else begin
        track_keep[k*3 +: 3] = {track_second_keep[4], track_second_keep[2], track_second_keep[0]};
      end
      for (g = 0; g < 5; g = g + 1) begin
        track_first_hit[g*3+k] = (track_group == g) & (track_line_macro == k);
        track_second_hit[g*3+k] = (track_group == g) & (track_second_macro == k);
      end
    end
  end

  // Read the old words of a merging beat as it is accepted. Only the macros with kept slots are read,
  // and the read waits for the beat's first cycle when the beat ahead writes one of them.
  wire [14:0] early_need;
  wire [14:0] write_macro_use;
  wire        early_read = beat_accept & track_line & track_merge & ~(|(early_need & write_macro_use));

  // Register the beat
  always @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
      merge_wait <= 1'b0;
      merge_second <= 1'b0;
    end else begin
      if (beat_accept) begin
        beat_valid <= 1'b1;
        merge_wait <= 1'b0;
        merge_second <= 1'b0;
      end else if (beat_first & beat_merge & merge_early) begin
        merge_second <= 1'b1;
      end else if (beat_first & beat_merge) begin
        merge_wait <= 1'b1;
      end else if (merge_wait) begin
        merge_wait <= 1'b0;
        merge_second <= 1'b1;
      end else begin
        beat_valid <= 1'b0;
        merge_second <= 1'b0;
      end
    end
    if (beat_accept) begin
      beat_data <= rec_data;
      beat_narrow <= track_narrow;
      beat_row <= track_row;
      beat_column <= track_column;
      beat_line_address <= track_line_address;
      beat_line_offset <= track_line_offset;
      beat_frontier_odd <= track_frontier_word[0];
      beat_frontier_offset <= track_frontier_offset;
      beat_bottom <= track_bottom;
      beat_line <= track_line;
      beat_column_write <= track_column_write;
      beat_merge <= track_merge;
      merge_early <= early_read;
      beat_second_address <= track_second_address;
      beat_frontier_first <= track_slot_base + {2'd0, track_frontier_word[4:1]};
      beat_frontier_second <= track_slot_base + {2'd0, track_second_word[4:1]};
      beat_frontier_pair <= (mask_second(track_frontier_offset, track_narrow) != 6'd0);
      beat_second_used <= (mask_second(track_line_offset, track_narrow) != 6'd0);
      beat_first_macro <= track_first_macro;
      beat_first_hit <= track_first_hit;
      beat_second_hit <= track_second_hit;
      beat_keep <= track_keep;
    end
  end

  // Place beat samples by word slot
  function [59:0] place_first;
    input [79:0] data;
    input [2:0]  offset;
    begin
      case (offset)
        3'd0:    place_first = data[59:0];
        3'd2:    place_first = {data[39:0], 20'd0};
        default: place_first = {data[19:0], 40'd0};
      endcase
    end
  endfunction

  function [5:0] mask_first;
    input [2:0] offset;
    input       narrow;
    begin
      case (offset)
        3'd0:    mask_first = narrow ? 6'b001111 : 6'b111111;
        3'd2:    mask_first = 6'b111100;
        default: mask_first = 6'b110000;
      endcase
    end
  endfunction

  function [59:0] place_second;
    input [79:0] data;
    input [2:0]  offset;
    begin
      case (offset)
        3'd0:    place_second = {40'd0, data[79:60]};
        3'd2:    place_second = {20'd0, data[79:40]};
        default: place_second = data[79:20];
      endcase
    end
  endfunction

  function [5:0] mask_second;
    input [2:0] offset;
    input       narrow;
    begin
      case (offset)
        3'd0:    mask_second = narrow ? 6'b000000 : 6'b000011;
        3'd2:    mask_second = narrow ? 6'b000000 : 6'b001111;
        default: mask_second = narrow ? 6'b000011 : 6'b111111;
      endcase
    end
  endfunction

  function [63:0] wide_mask;
    input [5:0] slots;
    integer     s;
    begin
      wide_mask = 64'd0;
      for (s = 0; s < 6; s = s + 1) begin
        wide_mask[s*10 +: 10] = {10{slots[s]}};
      end
    end
  endfunction

  // Write the bottom five rows to the row frontier
  wire [59:0] frontier_first  = place_first(beat_data, beat_frontier_offset);
  wire [59:0] frontier_second = place_second(beat_data, beat_frontier_offset);
  wire [5:0]  frontier_first_slots  = mask_first(beat_frontier_offset, beat_narrow);
  wire [5:0]  frontier_second_slots = mask_second(beat_frontier_offset, beat_narrow);
  wire [5:0]  first_address  = beat_frontier_first;
  wire [5:0]  second_address = beat_frontier_second;
  wire        frontier_write = beat_first & beat_bottom;
  wire        first_odd = beat_frontier_odd;

  assign rf_write_enable[0] = frontier_write & (first_odd ? beat_frontier_pair : 1'b1);
  assign rf_write_enable[1] = frontier_write & (first_odd ? 1'b1 : beat_frontier_pair);
  assign rf_write_address = first_odd ? {first_address, second_address} : {second_address, first_address};
  assign rf_write_data = first_odd ? {4'd0, frontier_first, 4'd0, frontier_second}
                                   : {4'd0, frontier_second, 4'd0, frontier_first};
  assign rf_write_mask = first_odd ? {wide_mask(frontier_first_slots), wide_mask(frontier_second_slots)}
                                   : {wide_mask(frontier_second_slots), wide_mask(frontier_first_slots)};

  // Write the last six columns to the column frontier
  reg  [59:0] column_data;
  reg  [5:0]  column_slots;

  always @(*) begin
    case ({beat_narrow, beat_line_offset})
      4'b0000: column_data = {beat_data[59:20], beat_data[79:60]};
      4'b0010: column_data = {beat_data[39:20], beat_data[79:40]};
      4'b0100: column_data = beat_data[79:20];
      4'b1000: column_data = {20'd0, beat_data[39:0]};
      4'b1010: column_data = {beat_data[39:0], 20'd0};
      default: column_data = {beat_data[19:0], 20'd0, beat_data[39:20]};
    endcase
    case ({beat_narrow, beat_line_offset})
      4'b1000: column_slots = 6'b001111;
      4'b1010: column_slots = 6'b111100;
      4'b1100: column_slots = 6'b110011;
      default: column_slots = 6'b111111;
    endcase
  end

  wire column_write = beat_first & beat_column_write;
  wire [6:0] beat_row_rel = beat_row[6:0];

  assign cf_write_enable[0] = column_write & ~beat_row_rel[0];
  assign cf_write_enable[1] = column_write & beat_row_rel[0];
  assign cf_write_address = {beat_row_rel[6:1], beat_row_rel[6:1]};
  assign cf_write_data = {4'd0, column_data, 4'd0, column_data};
  assign cf_write_mask = {wide_mask(column_slots), wide_mask(column_slots)};

  genvar r;
  genvar m;

  // Write the bottom rows of the CTU row to the line store
  wire [59:0]  group_word [0:14];
  wire [179:0] group_bus [0:4];

  generate
    for (r = 0; r < 5; r = r + 1) begin : group_data
      for (m = 0; m < 3; m = m + 1) begin : macro_data
        assign group_word[r*3+m] = ls_read_data[(r*3+m)*64 +: 60];
      end
      assign group_bus[r] = {group_word[r*3+2], group_word[r*3+1], group_word[r*3]};
    end
  endgenerate

  // Fill the new slots of each word. A merge writes the same macro and address that it read two
  // cycles before, so a kept slot is taken from that macro's own read data.
  wire [59:0] line_first_new  = place_first(beat_data, beat_line_offset);
  wire [59:0] line_second_new = place_second(beat_data, beat_line_offset);
  wire [5:0]  line_first_slots  = mask_first(beat_line_offset, beat_narrow);
  reg  [39:0] line_first_low;

  // Take slots 0 to 3 of a first word from the previous beat where this beat leaves them. The
  // accumulator holds only those four, because slots 4 and 5 of a first word are always new, except
  // for a narrow beat at offset 0, which keeps both from the old word that its merge has read.
  always @(*) begin : first_fresh
    integer s;
    for (s = 0; s < 4; s = s + 1) begin
      line_first_low[s*10 +: 10] = line_first_slots[s] ? line_first_new[s*10 +: 10] : accumulator[s*10 +: 10];
    end
  end

  wire [59:0] line_first_fresh = {line_first_new[59:40], line_first_low};

  always @(posedge clk) begin
    if (beat_leaves & beat_line) begin
      accumulator <= line_second_new[39:0];
    end
  end

  wire line_read  = beat_first & beat_line & beat_merge & ~merge_early;
  wire line_write = beat_valid & beat_line & (~beat_merge | merge_second);
  wire line_second_write = line_write & beat_second_used;

  // Run the saves from the entry step, ahead of the beats that overwrite their sources. The own
  // corner of a 4-sample CU is read first, because the outgoing saves take their fifth column or
  // row from it and may reuse its slot. The frontier reads go in the order in which the beats
  // overwrite their rows, one a step, and each save word is written two steps after its read.
  wire [5:0]  row_slot    = {1'b0, cu_y_rel[6:2]};
  wire [5:0]  column_slot = {1'b1, cu_x_rel[6:2]};
  wire        top_rows  = (cu_y_rel == 7'd0);
  wire        split_rows = (cu_y_rel == 7'd4);
  wire        short_cu  = (cu_h == 8'd4);
  wire        own_read  = save_own & saving & (save_step == 4'd0);
  wire        line_source_read = save_row & saving & (save_step == 4'd1) & (top_rows | split_rows);
  wire        row_source_read  = save_row & saving & (save_step <= 4'd4)
                               & ~top_rows & ~(split_rows & (save_step == 4'd0));
  wire        column_source_read = save_column & saving & (short_cu ? (save_step <= 4'd3)
                                                                    : (save_step >= 4'd1) & (save_step <= 4'd5));

  // Address the row save sources one step ahead, so that from step 1 on the frontier address comes
  // straight from flops. The slot steps by one per save step, starting from the CU's own row. The
  // entry step reads the first slot at an address formed in the same cycle.
  function [5:0] slot_base;
    input [2:0] slot;
    begin
      slot_base = {slot, 3'd0} + {2'd0, slot, 1'd0} + {3'd0, slot};
    end
  endfunction

  wire [4:0]  right_word_start;
  wire [2:0]  right_word_offset;
  reg  [4:0]  right_word;
  reg  [4:0]  left_word;
  reg  [2:0]  row_pick_start;
  reg  [2:0]  source_slot;
  reg  [5:0]  source_left_address;
  reg  [5:0]  source_right_address;
  reg  [6:0]  column_source_row;
  wire [2:0]  source_slot_next = (source_slot == 3'd4) ? 3'd0 : source_slot + 3'd1;
  wire [5:0]  source_base;
  wire [1:0]  save_row_macro;
  wire [7:0]  save_row_address;

  timd_store_geometry u_right_geometry (
    .column          (cu_right[6:0]),
    .frontier_word   (right_word_start),
    .frontier_offset (right_word_offset),
    .row             (7'd0),
    .frontier_slot   (),
    .slot            (source_slot),
    .frontier_base   (source_base),
    .save_slot       (row_slot),
    .spare_macro     (save_row_macro),
    .spare_address   (save_row_address),
    .macro           (2'd0),
    .address         (8'd0),
    .next_macro      (),
    .next_address    ()
  );

  wire [4:0]  left_word_start = right_word_start - 5'd1;
  wire [2:0]  y_slot_next     = (y_slot == 3'd4) ? 3'd0 : y_slot + 3'd1;
  wire [5:0]  entry_base      = slot_base(y_slot);
  wire [5:0]  entry_next_base = slot_base(y_slot_next);

  always @(posedge clk) begin
    if (state == ENTER) begin
      right_word <= right_word_start;
      left_word <= left_word_start;
      row_pick_start <= right_word_offset + 3'd1;
      source_slot <= (y_slot_next == 3'd4) ? 3'd0 : y_slot_next + 3'd1;
      source_left_address <= entry_next_base + {2'd0, left_word_start[4:1]};
      source_right_address <= entry_next_base + {2'd0, right_word_start[4:1]};
    end else begin
      source_slot <= source_slot_next;
      source_left_address <= source_base + {2'd0, left_word[4:1]};
      source_right_address <= source_base + {2'd0, right_word[4:1]};
    end
  end

  // Start the column save reads at row y for a CU four samples high, else at row y + h - 6
  reg  [6:0]  column_start_offset;

  always @(*) begin
    case (head_hcode)
      3'd0:    column_start_offset = 7'd0;
      3'd1:    column_start_offset = 7'd2;
      3'd2:    column_start_offset = 7'd10;
      3'd3:    column_start_offset = 7'd26;
      3'd4:    column_start_offset = 7'd58;
      default: column_start_offset = 7'd122;
    endcase
  end

  always @(posedge clk) begin
    if (entering) begin
      column_source_row <= head_y[6:0] + column_start_offset;
    end else begin
      column_source_row <= column_source_row + 7'd1;
    end
  end

  wire        entry_read = (state == ENTER);
  wire [4:0]  read_left_word = entry_read ? left_word_start : left_word;
  wire [5:0]  read_left_address = entry_read ? entry_base + {2'd0, left_word_start[4:1]} : source_left_address;
  wire [5:0]  read_right_address = entry_read ? entry_base + {2'd0, right_word_start[4:1]} : source_right_address;

  wire        save_rf_use = row_source_read;
  wire [1:0]  save_rf_enable = {2{row_source_read}};
  wire [11:0] save_rf_address = read_left_word[0] ? {read_left_address, read_right_address}
                                                  : {read_right_address, read_left_address};

  wire        save_cf_use = column_source_read;
  wire [1:0]  save_cf_enable = {column_source_row[0], ~column_source_row[0]} & {2{column_source_read}};
  wire [11:0] save_cf_address = {column_source_row[6:1], column_source_row[6:1]};

  // Pick five samples from a word pair
  function [49:0] pick_five;
    input [119:0] pair;
    input [2:0]   start;
    begin
      case (start)
        3'd1:    pick_five = pair[59:10];
        3'd3:    pick_five = pair[79:30];
        default: pick_five = pair[99:50];
      endcase
    end
  endfunction

  // Pick one macro's word of a row group
  function [59:0] macro_word;
    input [179:0] group;
    input [1:0]   macro;
    begin
      case (macro)
        2'd0:    macro_word = group[59:0];
        2'd1:    macro_word = group[119:60];
        default: macro_word = group[179:120];
      endcase
    end
  endfunction

  // Follow the source reads to their data, two cycles later because every read passes the stage
  // register. The source index follows from the save step. A CU four samples high writes its column
  // save rows 1 to 4 in steps 2 to 5 and the own corner's row 0 in step 6.
  wire [119:0] row_pair = left_word[0] ? {rf_read_data[59:0], rf_read_data[123:64]}
                                       : {rf_read_data[123:64], rf_read_data[59:0]};
  wire         column_own_read = save_column & saving & short_cu & (save_step == 4'd4);
  reg          row_source_sent;
  reg          row_source_valid;
  reg          column_source_sent;
  reg          column_source_valid;
  reg          column_sent_odd;
  reg          column_source_odd;
  reg          line_source_sent;
  reg          line_source_valid;
  wire [3:0]   row_source_step = save_step - 4'd2;
  wire [3:0]   column_source_step = ~short_cu ? save_step - 4'd3 : (save_step == 4'd6) ? 4'd0 : save_step - 4'd1;
  wire [2:0]   row_source_index = row_source_step[2:0];
  wire [2:0]   column_source_index = column_source_step[2:0];

  always @(posedge clk) begin
    if (reset) begin
      row_source_sent <= 1'b0;
      row_source_valid <= 1'b0;
      column_source_sent <= 1'b0;
      column_source_valid <= 1'b0;
      line_source_sent <= 1'b0;
      line_source_valid <= 1'b0;
    end else begin
      row_source_sent <= row_source_read;
      row_source_valid <= row_source_sent;
      column_source_sent <= column_source_read | column_own_read;
      column_source_valid <= column_source_sent;
      line_source_sent <= line_source_read;
      line_source_valid <= line_source_sent;
    end
    column_sent_odd <= column_source_row[0];
    column_source_odd <= column_sent_odd;
  end

  // Keep the own corner's last column and row, which share the sample in row 4 and column 4
  reg         own_sent;
  reg         own_valid;
  wire [59:0] own_word [0:4];

  generate
    for (r = 0; r < 5; r = r + 1) begin : own_group
      assign own_word[r] = macro_word(group_bus[r], own_macro);
    end
  endgenerate

  always @(posedge clk) begin : own_corner
    integer n;
    if (reset) begin
      own_sent <= 1'b0;
      own_valid <= 1'b0;
    end else begin
      own_sent <= own_read;
      own_valid <= own_sent;
    end
    if (own_valid) begin
      for (n = 0; n < 5; n = n + 1) begin
        own_column[n] <= own_word[n][49:40];
      end
      for (n = 0; n < 4; n = n + 1) begin
        own_row[n] <= own_word[4][n*10 +: 10];
      end
    end
  end

  // Keep the CU's right column as the divider's quotient and remainder, so that the divider is free
  // for the next CU while the saves run. No register of a macro number is kept, because synthesis
  // recodes such a register as a state machine and loses its name.
  reg  [7:0]  right_quotient;
  reg  [4:0]  right_remainder;

  always @(posedge clk) begin
    if (state == ENTER) begin
      right_quotient <= right_address;
      right_remainder <= right_rest;
    end
  end

  wire [1:0]  kept_macro  = (right_remainder >= 5'd12) ? 2'd2 : (right_remainder >= 5'd6) ? 2'd1 : 2'd0;
  wire [2:0]  kept_offset = (right_remainder >= 5'd12) ? right_remainder[2:0] - 3'd4
                          : (right_remainder >= 5'd6) ? right_remainder[2:0] - 3'd6 : right_remainder[2:0];

  // Address the line store sources
  wire [1:0]  source_right_macro = kept_macro;
  wire [1:0]  source_left_macro  = (kept_macro == 2'd0) ? 2'd2 : kept_macro - 2'd1;
  wire [7:0]  save_right_address = right_quotient;
  wire [7:0]  save_left_address  = right_quotient - ((kept_macro == 2'd0) ? 8'd1 : 8'd0);
  wire [2:0]  save_pick_start    = kept_offset + 3'd1;

  // Place the column save slot
  wire [1:0]  save_column_macro;
  wire [7:0]  save_column_address;

  timd_store_geometry u_column_geometry (
    .column          (7'd0),
    .frontier_word   (),
    .frontier_offset (),
    .row             (7'd0),
    .frontier_slot   (),
    .slot            (3'd0),
    .frontier_base   (),
    .save_slot       (column_slot),
    .spare_macro     (save_column_macro),
    .spare_address   (save_column_address),
    .macro           (2'd0),
    .address         (8'd0),
    .next_macro      (),
    .next_address    ()
  );

  // Row save words: from the line store for rows above the CTU, else from the row frontier. The
  // first frontier word is written in the step in which the own corner arrives, so it takes its
  // fifth column straight from the read data.
  reg  [9:0]  own_source_column;

  always @(*) begin
    case (row_source_index)
      3'd0:    own_source_column = own_valid ? own_word[0][49:40] : own_column[0];
      3'd1:    own_source_column = own_column[1];
      3'd2:    own_source_column = own_column[2];
      3'd3:    own_source_column = own_column[3];
      default: own_source_column = own_column[4];
    endcase
  end

  wire [49:0] line_save_word [0:4];
  wire [49:0] line_pick [0:4];
  wire [49:0] frontier_pick = pick_five(row_pair, row_pick_start);
  wire [49:0] frontier_save_word = (cu_w == 8'd4) ? {frontier_pick[49:10], own_source_column} : frontier_pick;

  generate
    for (r = 0; r < 5; r = r + 1) begin : line_save
      wire [59:0]  right_source = macro_word(group_bus[r], source_right_macro);
      wire [59:0]  left_source = macro_word(group_bus[r], source_left_macro);
      assign line_pick[r] = pick_five({right_source, left_source}, save_pick_start);

      // Take the first row of a CU at y0 + 4 from group 4, which holds row y0 - 1
      wire [49:0]  pick = ((r == 0) & split_rows) ? line_pick[4] : line_pick[r];
      assign line_save_word[r] = (cu_w == 8'd4) ? {pick[49:10], own_column[r]} : pick;
    end
  endgenerate

  // Column save word
  wire [59:0] column_source = column_source_odd ? cf_read_data[123:64] : cf_read_data[59:0];
  wire [2:0]  column_start  = (start_line_offset == 3'd0) ? 3'd1 : (start_line_offset == 3'd2) ? 3'd3 : 3'd5;
  wire [49:0] column_pick   = pick_five({column_source, column_source}, column_start);
  wire        column_own    = (cu_h == 8'd4) & (column_source_index == 3'd0);
  wire [49:0] column_save_word = column_own ? {own_column[4], own_row[3], own_row[2], own_row[1], own_row[0]} : column_pick;

  wire save_ls_use = own_read | line_source_read | line_source_valid | row_source_valid | column_source_valid;

  // Share the new beat data by macro and the row save words by group. A row and a column save word
  // can be written in one group in the same cycle. Row slots lie in macros 0 and 1 and column slots
  // in macros 1 and 2, so only macro 1 chooses between the two words.
  wire        line_access = line_read | line_write;
  wire [59:0] beat_fresh [0:2];
  wire [49:0] row_word [0:4];

  generate
    for (m = 0; m < 3; m = m + 1) begin : beat_words
      assign beat_fresh[m] = beat_first_macro[m] ? line_first_fresh : line_second_new;
    end
    for (r = 0; r < 5; r = r + 1) begin : save_words
      assign row_word[r] = (line_source_valid & (top_rows | (r == 0))) ? line_save_word[r] : frontier_save_word;
    end
  endgenerate

  // Form each macro's command, the write side first. Read against write is decided here, a cycle
  // ahead of the macro, so that the stage register holds exactly one command for its macro.
  wire         write_ls_use = save_ls_use | line_read | line_write | early_read;
  wire [14:0]  form_enable;
  wire [14:0]  form_write;
  wire [119:0] form_address;
  wire [899:0] form_data;

  assign ls_grant = read_ls_request & ~write_ls_use;

  generate
    for (r = 0; r < 5; r = r + 1) begin : line_drive
      localparam [2:0] GROUP = r;
      for (m = 0; m < 3; m = m + 1) begin : macro_drive
        localparam [1:0] MACRO = m;
        wire first  = line_access & beat_first_hit[r*3+m];
        wire second = (line_read | line_second_write) & beat_second_hit[r*3+m];
        wire own    = own_read & (own_macro == MACRO);
        wire left   = line_source_read & (source_left_macro == MACRO);
        wire right  = line_source_read & (source_right_macro == MACRO);
        wire row_line     = line_source_valid & (top_rows | (r == 0)) & (save_row_macro == MACRO);
        wire row_frontier = row_source_valid & (row_source_index == GROUP) & (save_row_macro == MACRO);
        wire column       = column_source_valid & (column_source_index == GROUP) & (save_column_macro == MACRO);
        wire save         = row_line | row_frontier | column;
        wire early_first  = track_first_hit[r*3+m] & (|track_keep[m*3 +: 3]);
        wire early_second = track_second_hit[r*3+m] & (|track_keep[m*3 +: 3]);
        wire early        = early_read & (early_first | early_second);
        wire [63:0] keep  = wide_mask({{2{beat_keep[m*3+2]}}, {2{beat_keep[m*3+1]}}, {2{beat_keep[m*3]}}});
        wire [59:0] beat_word = (keep[59:0] & group_word[r*3+m]) | (~keep[59:0] & beat_fresh[m]);

        // Select the write address as an AND-OR of the requests, which never overlap on one macro
        wire [7:0] write_address = ({8{first}} & beat_line_address)
                                 | ({8{second}} & beat_second_address)
                                 | ({8{own}} & own_address)
                                 | ({8{left}} & save_left_address)
                                 | ({8{right}} & save_right_address)
                                 | ({8{row_line | row_frontier}} & save_row_address)
                                 | ({8{column}} & save_column_address)
                                 | ({8{early & early_first}} & track_line_address)
                                 | ({8{early & early_second}} & track_second_address);

        assign early_need[r*3+m] = early_first | early_second;
        assign write_macro_use[r*3+m] = first | second | own | left | right | save;
        assign form_enable[r*3+m] = write_ls_use ? (first | second | own | left | right | save | early)
                                                 : ls_grant & read_ls_enable[r*3+m];
        assign form_write[r*3+m] = write_ls_use & (((first | second) & line_write) | save);
        assign form_address[(r*3+m)*8 +: 8] = write_ls_use ? write_address : read_ls_address[(r*3+m)*8 +: 8];
        wire [49:0] save_data = (m == 0) ? row_word[r] : (m == 2) ? column_save_word
                              : column ? column_save_word : row_word[r];

        assign form_data[(r*3+m)*60 +: 60] = line_access ? beat_word : {10'd0, save_data};
      end
    end
  endgenerate

  // Decide the frontier read ports the same way
  wire [1:0]  form_rf_enable = save_rf_use ? save_rf_enable : (rf_grant ? read_rf_enable : 2'd0);
  wire [11:0] form_rf_address = save_rf_use ? save_rf_address : read_rf_address;
  wire [1:0]  form_cf_enable = save_cf_use ? save_cf_enable : (cf_grant ? read_cf_enable : 2'd0);
  wire [11:0] form_cf_address = save_cf_use ? save_cf_address : read_cf_address;

  assign rf_grant = read_rf_request & ~save_rf_use;
  assign cf_grant = read_cf_request & ~save_cf_use;

  // Register every macro command beside the forming logic. The line store columns lie up to 150 um
  // away, so the next cycle carries only buffered wire to the macro pins. Address and data need no
  // reset, because a macro ignores them while its enable is low. The row frontier macros are always
  // read together and the column frontier macros always at one address, so those share a register.
  reg  [14:0]  stage_line_enable;
  reg  [14:0]  stage_line_write;
  reg  [119:0] stage_line_address;
  reg  [899:0] stage_line_data;
  reg          stage_rf_enable;
  reg  [11:0]  stage_rf_address;
  reg  [1:0]   stage_cf_enable;
  reg  [5:0]   stage_cf_address;

  always @(posedge clk) begin
    if (reset) begin
      stage_line_enable <= 15'd0;
      stage_rf_enable <= 1'b0;
      stage_cf_enable <= 2'd0;
    end else begin
      stage_line_enable <= form_enable;
      stage_rf_enable <= form_rf_enable[0];
      stage_cf_enable <= form_cf_enable;
    end
    stage_line_write <= form_write;
    stage_line_address <= form_address;
    stage_line_data <= form_data;
    stage_rf_address <= form_rf_address;
    stage_cf_address <= form_cf_address[5:0];
  end

  assign ls_enable = stage_line_enable;
  assign ls_write = stage_line_write;
  assign ls_address = stage_line_address;
  assign ls_write_data = stage_line_data;
  assign rf_read_enable = {2{stage_rf_enable}};
  assign rf_read_address = stage_rf_address;
  assign cf_read_enable = stage_cf_enable;
  assign cf_read_address = {2{stage_cf_address}};

  // Follow the retired beats
  always @(posedge clk) begin
    if (entering) begin
      progress_row <= head_y;
      progress_column <= {1'b0, head_x};
    end else if (beat_leaves) begin
      if (beat_end == cu_right) begin
        progress_row <= beat_row + 13'd1;
        progress_column <= {1'b0, cu_x};
      end else begin
        progress_row <= beat_row;
        progress_column <= beat_end;
      end
    end
  end

  // Report the first column of a row not yet in the stores. Nothing of a later picture is written
  // while the write side is still in the picture before.
  function [12:0] written_limit;
    input [12:0] row;
    input        valid;
    input [4:0]  column_index;
    input [5:0]  row_index;
    input [5:0]  done;
    input        active;
    input [11:0] x;
    input [12:0] y;
    input [12:0] right;
    input [12:0] bottom;
    input [12:0] current_row;
    input [12:0] current_column;
    begin
      if (~valid | (row[12:7] > row_index)) begin
        written_limit = 13'd0;
      end else if (row[12:7] < row_index) begin
        written_limit = 13'h1FFF;
      end else if (active & (row >= y) & (row < bottom)) begin
        if (row < current_row) begin
          written_limit = right;
        end else if (row == current_row) begin
          written_limit = current_column;
        end else begin
          written_limit = {1'b0, x};
        end
      end else begin
        written_limit = {1'b0, column_index, 7'd0} + {5'd0, done, 2'd0};
      end
    end
  endfunction

  wire query_current = ctu_valid & (query_picture == write_picture);

  assign written_a = written_limit(query_row_a, query_current, ctu_column, ctu_row, done_columns[query_row_a[6:2]],
                                   cu_active, cu_x, cu_y, cu_right, cu_bottom, progress_row, progress_column);
  assign written_b = written_limit(query_row_b, query_current, ctu_column, ctu_row, done_columns[query_row_b[6:2]],
                                   cu_active, cu_x, cu_y, cu_right, cu_bottom, progress_row, progress_column);
  assign written_c = written_limit(query_row_c, query_current, ctu_column, ctu_row, done_columns[query_row_c[6:2]],
                                   cu_active, cu_x, cu_y, cu_right, cu_bottom, progress_row, progress_column);

  assign busy = (state != IDLE) | pipeline_busy | divider_run
              | (|stage_line_enable) | stage_rf_enable | (|stage_cf_enable);

endmodule
