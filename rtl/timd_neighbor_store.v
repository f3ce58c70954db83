// Neighbor store

module timd_neighbor_store (
  input  wire          clk,
  input  wire          reset,
  input  wire          port_reset,
  input  wire [12:0]   picture_width,
  input  wire [12:0]   picture_height,

  input  wire          record_valid,
  output wire          record_ready,
  input  wire [11:0]   record_x,
  input  wire [12:0]   record_y,
  input  wire [2:0]    record_wcode,
  input  wire [2:0]    record_hcode,
  input  wire          record_derive,

  input  wire          rec_valid,
  output wire          rec_ready,
  input  wire [79:0]   rec_data,
  input  wire [26:0]   rec_tag,

  output wire          template_valid,
  input  wire          template_ready,
  output wire          template_slot,
  input  wire          bank_release,
  input  wire          bank_release_slot,

  output wire [1439:0] bank0_template,
  output wire [429:0]  bank0_top,
  output wire [429:0]  bank0_left,
  output wire          bank0_wt16,
  output wire          bank0_ht16,
  output wire          bank0_above_available,
  output wire          bank0_left_available,

  output wire [1439:0] bank1_template,
  output wire [429:0]  bank1_top,
  output wire [429:0]  bank1_left,
  output wire          bank1_wt16,
  output wire          bank1_ht16,
  output wire          bank1_above_available,
  output wire          bank1_left_available,

  output wire          busy
);

  localparam DEPTH = 32;

  localparam FREE    = 2'd0;
  localparam FILLING = 2'd1;
  localparam READY   = 2'd2;
  localparam OWNED   = 2'd3;


  // Queue the records
  reg  [11:0] queue_x [0:DEPTH-1];
  reg  [12:0] queue_y [0:DEPTH-1];
  reg  [2:0]  queue_wcode [0:DEPTH-1];
  reg  [2:0]  queue_hcode [0:DEPTH-1];
  reg         queue_derive [0:DEPTH-1];
  reg         queue_bank [0:DEPTH-1];
  reg  [4:0]  tail;
  reg  [4:0]  taken;
  reg  [4:0]  head;
  reg  [5:0]  count;
  reg  [5:0]  untaken;

  wire        record_take;
  wire        record_bank;
  wire        head_pop;
  wire [4:0]  next = head + 5'd1;

  assign record_ready = (count != DEPTH) & ~port_reset;

  wire record_push = record_valid & record_ready;

  always @(posedge clk) begin
    if (reset) begin
      tail <= 5'd0;
      taken <= 5'd0;
      head <= 5'd0;
      count <= 6'd0;
      untaken <= 6'd0;
    end else begin
      if (record_push) begin
        tail <= tail + 5'd1;
      end
      if (record_take) begin
        taken <= taken + 5'd1;
      end
      if (head_pop) begin
        head <= head + 5'd1;
      end
      count <= count + {5'd0, record_push} - {5'd0, head_pop};
      untaken <= untaken + {5'd0, record_push} - {5'd0, record_take};
    end
  end

  always @(posedge clk) begin
    if (record_push) begin
      queue_x[tail] <= record_x;
      queue_y[tail] <= record_y;
      queue_wcode[tail] <= record_wcode;
      queue_hcode[tail] <= record_hcode;
      queue_derive[tail] <= record_derive;
    end
    if (record_take) begin
      queue_bank[taken] <= record_bank;
    end
  end

  // Track the banks
  reg  [1:0] bank_state [0:1];
  reg        fill_bank;
  reg        hand_bank;
  reg  [1:0] reached;
  reg  [4:0] owner [0:1];
  wire [1:0] bank_complete;
  wire [1:0] bank_read_complete;
  wire       setup_valid;
  wire       write_start;
  wire       write_start_bank;
  wire       head_derive = queue_derive[head];
  wire       head_bank = queue_bank[head];

  // Treat a released or reassigned bank as read, because its CU's template was complete
  wire       head_owns = (owner[head_bank] == head) & (bank_state[head_bank] != FREE);
  wire       head_filling = head_owns & (bank_state[head_bank] == FILLING);

  assign template_valid = (bank_state[hand_bank] == READY);
  assign template_slot  = hand_bank;

  always @(posedge clk) begin : bank_states
    integer n;
    if (reset) begin
      bank_state[0] <= FREE;
      bank_state[1] <= FREE;
      fill_bank <= 1'b0;
      hand_bank <= 1'b0;
      reached <= 2'd0;
    end else begin
      if (setup_valid) begin
        bank_state[fill_bank] <= FILLING;
        fill_bank <= ~fill_bank;
        reached[fill_bank] <= 1'b0;
        owner[fill_bank] <= taken;
      end
      for (n = 0; n < 2; n = n + 1) begin
        if (bank_complete[n] & (bank_state[n] == FILLING)) begin
          bank_state[n] <= READY;
        end
      end
      if (template_valid & template_ready) begin
        bank_state[hand_bank] <= OWNED;
        hand_bank <= ~hand_bank;
      end
      if (bank_release) begin
        bank_state[bank_release_slot] <= FREE;
      end
      if (write_start & head_derive & head_owns) begin
        reached[write_start_bank] <= 1'b1;
      end
    end
  end

  wire [1:0] bank_free = {bank_state[1] == FREE, bank_state[0] == FREE};
  wire [1:0] bank_filling = {bank_state[1] == FILLING, bank_state[0] == FILLING};

  // Macro ports, driven from the write side's stage registers
  wire [959:0] ls_read_data;
  wire [127:0] rf_read_data;
  wire [127:0] cf_read_data;

  wire [14:0]  ls_enable;
  wire [14:0]  ls_write;
  wire [119:0] ls_address;
  wire [899:0] ls_write_data;
  wire [1:0]   rf_read_enable;
  wire [11:0]  rf_read_address;
  wire [1:0]   cf_read_enable;
  wire [11:0]  cf_read_address;

  wire [1:0]   rf_write_enable;
  wire [11:0]  rf_write_address;
  wire [127:0] rf_write_mask;
  wire [127:0] rf_write_data;
  wire [1:0]   cf_write_enable;
  wire [11:0]  cf_write_address;
  wire [127:0] cf_write_mask;
  wire [127:0] cf_write_data;

  // Read side requests, granted by the write side a cycle ahead of the macros
  wire         read_ls_request;
  wire [14:0]  read_ls_enable;
  wire [119:0] read_ls_address;
  wire         ls_grant;
  wire         read_rf_request;
  wire [1:0]   read_rf_enable;
  wire [11:0]  read_rf_address;
  wire         rf_grant;
  wire         read_cf_request;
  wire [1:0]   read_cf_enable;
  wire [11:0]  read_cf_address;
  wire         cf_grant;

  // Line store, five row groups of three macros
  genvar r;
  genvar m;

  generate
    for (r = 0; r < 5; r = r + 1) begin : line_row
      for (m = 0; m < 3; m = m + 1) begin : line_word
        timd_line_ram u_line_ram (
          .clk        (clk),
          .enable     (ls_enable[r*3+m]),
          .write      (ls_write[r*3+m]),
          .address    (ls_address[(r*3+m)*8 +: 8]),
          .write_data ({4'd0, ls_write_data[(r*3+m)*60 +: 60]}),
          .read_data  (ls_read_data[(r*3+m)*64 +: 64])
        );
      end
    end
  endgenerate

  // Frontiers, rows in 0 and 1, columns in 2 and 3
  genvar f;

  generate
    for (f = 0; f < 4; f = f + 1) begin : frontier
      localparam COLUMNS = f / 2;
      localparam HALF = f % 2;
      wire [63:0] data;
      timd_frontier_ram u_frontier_ram (
        .clk           (clk),
        .read_enable   (COLUMNS ? cf_read_enable[HALF] : rf_read_enable[HALF]),
        .read_address  (COLUMNS ? cf_read_address[HALF*6 +: 6] : rf_read_address[HALF*6 +: 6]),
        .read_data     (data),
        .write_enable  (COLUMNS ? cf_write_enable[HALF] : rf_write_enable[HALF]),
        .write_address (COLUMNS ? cf_write_address[HALF*6 +: 6] : rf_write_address[HALF*6 +: 6]),
        .write_mask    (COLUMNS ? cf_write_mask[HALF*64 +: 64] : rf_write_mask[HALF*64 +: 64]),
        .write_data    (COLUMNS ? cf_write_data[HALF*64 +: 64] : rf_write_data[HALF*64 +: 64])
      );
      if (f < 2) begin : row_data
        assign rf_read_data[HALF*64 +: 64] = data;
      end else begin : column_data
        assign cf_read_data[HALF*64 +: 64] = data;
      end
    end
  endgenerate

  // Write side
  wire         beat_accept;
  wire [12:0]  expected_row;
  wire [11:0]  expected_column;
  wire         beat_valid;
  wire [79:0]  beat_data;
  wire         beat_narrow;
  wire [12:0]  query_row_a;
  wire [12:0]  query_row_b;
  wire [12:0]  query_row_c;
  wire [12:0]  written_a;
  wire [12:0]  written_b;
  wire [12:0]  written_c;
  wire [11:0]  corner_x;
  wire [12:0]  corner_y;
  wire         corner_found;
  wire [5:0]   corner_slot;
  wire         query_picture;
  wire         corner_picture;
  wire         write_picture;
  wire [1:0]   bank_picture;
  wire         write_busy;
  wire [23:0]  bank_x;
  wire [25:0]  bank_y;

  timd_store_write u_write (
    .clk                (clk),
    .reset              (reset),
    .port_reset         (port_reset),
    .picture_width      (picture_width),
    .picture_height     (picture_height),
    .head_valid         ((count != 6'd0) & (count != untaken)),
    .head_x             (queue_x[head]),
    .head_y             (queue_y[head]),
    .head_wcode         (queue_wcode[head]),
    .head_hcode         (queue_hcode[head]),
    .head_derive        (head_derive),
    .head_bank          (head_bank),
    .head_read_complete (~head_filling | bank_read_complete[head_bank]),
    .bank_filling       (bank_filling),
    .hand_bank          (hand_bank),
    .bank_x             (bank_x),
    .bank_y             (bank_y),
    .head_index         (head),
    .next_valid         (count > 6'd1),
    .next_index         (next),
    .next_x             (queue_x[next]),
    .next_wcode         (queue_wcode[next]),
    .head_pop           (head_pop),
    .write_start        (write_start),
    .write_start_bank   (write_start_bank),
    .rec_valid          (rec_valid),
    .rec_ready          (rec_ready),
    .rec_data           (rec_data),
    .beat_accept        (beat_accept),
    .expected_row       (expected_row),
    .expected_column    (expected_column),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_narrow        (beat_narrow),
    .rf_write_enable    (rf_write_enable),
    .rf_write_address   (rf_write_address),
    .rf_write_mask      (rf_write_mask),
    .rf_write_data      (rf_write_data),
    .cf_write_enable    (cf_write_enable),
    .cf_write_address   (cf_write_address),
    .cf_write_mask      (cf_write_mask),
    .cf_write_data      (cf_write_data),
    .read_rf_request    (read_rf_request),
    .read_rf_enable     (read_rf_enable),
    .read_rf_address    (read_rf_address),
    .rf_grant           (rf_grant),
    .read_cf_request    (read_cf_request),
    .read_cf_enable     (read_cf_enable),
    .read_cf_address    (read_cf_address),
    .cf_grant           (cf_grant),
    .read_ls_request    (read_ls_request),
    .read_ls_enable     (read_ls_enable),
    .read_ls_address    (read_ls_address),
    .ls_grant           (ls_grant),
    .rf_read_enable     (rf_read_enable),
    .rf_read_address    (rf_read_address),
    .rf_read_data       (rf_read_data),
    .cf_read_enable     (cf_read_enable),
    .cf_read_address    (cf_read_address),
    .cf_read_data       (cf_read_data),
    .ls_enable          (ls_enable),
    .ls_write           (ls_write),
    .ls_address         (ls_address),
    .ls_write_data      (ls_write_data),
    .ls_read_data       (ls_read_data),
    .query_picture      (query_picture),
    .query_row_a        (query_row_a),
    .query_row_b        (query_row_b),
    .query_row_c        (query_row_c),
    .written_a          (written_a),
    .written_b          (written_b),
    .written_c          (written_c),
    .corner_picture     (corner_picture),
    .corner_x           (corner_x),
    .corner_y           (corner_y),
    .corner_found       (corner_found),
    .corner_slot        (corner_slot),
    .write_picture      (write_picture),
    .busy               (write_busy)
  );

  // Read side
  wire         setup_bank;
  wire         setup_wt16;
  wire         setup_ht16;
  wire         setup_above;
  wire         setup_left;
  wire         corner_write_valid;
  wire         corner_write_bank;
  wire [249:0] corner_write_data;
  wire         row_write_valid;
  wire         row_write_bank;
  wire [2:0]   row_write_row;
  wire [37:0]  row_write_enable;
  wire [379:0] row_write_data;
  wire         column_write_valid;
  wire         column_write_bank;
  wire [4:0]   column_write_pair;
  wire [9:0]   column_write_enable;
  wire [99:0]  column_write_data;
  wire [1:0]   bank_wt16;
  wire [1:0]   bank_ht16;
  wire [11:0]  bank_length;
  wire [11:0]  bank_top_last;
  wire [1:0]   bank_top_needed;
  wire [1:0]   bank_above_needed;
  wire [1:0]   bank_left_needed;
  wire [11:0]  bank_left_rows;
  wire [1:0]   capture_done;
  wire [1:0]   capture_valid;
  wire [11:0]  capture_row;
  wire [85:0]  capture_enable;
  wire [859:0] capture_data;
  wire         read_busy;

  timd_store_read u_read (
    .clk                 (clk),
    .reset               (reset),
    .picture_width       (picture_width),
    .picture_height      (picture_height),
    .record_valid        (untaken != 6'd0),
    .record_x            (queue_x[taken]),
    .record_y            (queue_y[taken]),
    .record_wcode        (queue_wcode[taken]),
    .record_hcode        (queue_hcode[taken]),
    .record_derive       (queue_derive[taken]),
    .record_take         (record_take),
    .record_bank         (record_bank),
    .bank_free           (bank_free),
    .fill_bank           (fill_bank),
    .bank_picture        (bank_picture),
    .setup_valid         (setup_valid),
    .setup_bank          (setup_bank),
    .setup_wt16          (setup_wt16),
    .setup_ht16          (setup_ht16),
    .setup_above         (setup_above),
    .setup_left          (setup_left),
    .corner_write_valid  (corner_write_valid),
    .corner_write_bank   (corner_write_bank),
    .corner_write_data   (corner_write_data),
    .row_write_valid     (row_write_valid),
    .row_write_bank      (row_write_bank),
    .row_write_row       (row_write_row),
    .row_write_enable    (row_write_enable),
    .row_write_data      (row_write_data),
    .column_write_valid  (column_write_valid),
    .column_write_bank   (column_write_bank),
    .column_write_pair   (column_write_pair),
    .column_write_enable (column_write_enable),
    .column_write_data   (column_write_data),
    .bank_x              (bank_x),
    .bank_y              (bank_y),
    .bank_wt16           (bank_wt16),
    .bank_ht16           (bank_ht16),
    .bank_length         (bank_length),
    .bank_top_last       (bank_top_last),
    .bank_top_needed     (bank_top_needed),
    .bank_above_needed   (bank_above_needed),
    .bank_left_needed    (bank_left_needed),
    .bank_left_rows      (bank_left_rows),
    .capture_done        (capture_done),
    .capture_row         (capture_row),
    .bank_read_complete  (bank_read_complete),
    .bank_complete       (bank_complete),
    .ls_request          (read_ls_request),
    .ls_grant            (ls_grant),
    .ls_enable           (read_ls_enable),
    .ls_address          (read_ls_address),
    .ls_read_data        (ls_read_data),
    .rf_request          (read_rf_request),
    .rf_grant            (rf_grant),
    .rf_enable           (read_rf_enable),
    .rf_address          (read_rf_address),
    .rf_read_data        (rf_read_data),
    .cf_request          (read_cf_request),
    .cf_grant            (cf_grant),
    .cf_enable           (read_cf_enable),
    .cf_address          (read_cf_address),
    .cf_read_data        (cf_read_data),
    .query_picture       (query_picture),
    .query_row_a         (query_row_a),
    .query_row_b         (query_row_b),
    .query_row_c         (query_row_c),
    .written_a           (written_a),
    .written_b           (written_b),
    .written_c           (written_c),
    .write_picture       (write_picture),
    .corner_picture      (corner_picture),
    .corner_x            (corner_x),
    .corner_y            (corner_y),
    .corner_found        (corner_found),
    .corner_slot         (corner_slot),
    .busy                (read_busy)
  );

  // Capture beats into the filling banks, only from the bank's own picture
  genvar b;

  generate
    for (b = 0; b < 2; b = b + 1) begin : capture
      timd_store_capture u_capture (
        .clk             (clk),
        .reset           (reset),
        .beat_accept     (beat_accept),
        .expected_row    (expected_row),
        .expected_column (expected_column),
        .capture_open    (bank_filling[b] & ~reached[b] & (bank_picture[b] == write_picture)),
        .bank_x          (bank_x[b*12 +: 12]),
        .bank_y          (bank_y[b*13 +: 13]),
        .bank_wt16       (bank_wt16[b]),
        .bank_ht16       (bank_ht16[b]),
        .bank_length     (bank_length[b*6 +: 6]),
        .top_last        (bank_top_last[b*6 +: 6]),
        .top_needed      (bank_top_needed[b]),
        .above_needed    (bank_above_needed[b]),
        .left_needed     (bank_left_needed[b]),
        .left_rows       (bank_left_rows[b*6 +: 6]),
        .beat_valid      (beat_valid),
        .beat_narrow     (beat_narrow),
        .beat_data       (beat_data),
        .capture_valid   (capture_valid[b]),
        .capture_row     (capture_row[b*6 +: 6]),
        .capture_enable  (capture_enable[b*43 +: 43]),
        .capture_data    (capture_data[b*430 +: 430]),
        .capture_done    (capture_done[b])
      );
    end
  endgenerate

  // Template banks
  timd_template u_template (
    .clk                   (clk),
    .reset                 (reset),
    .setup_valid           (setup_valid),
    .setup_bank            (setup_bank),
    .setup_wt16            (setup_wt16),
    .setup_ht16            (setup_ht16),
    .setup_above           (setup_above),
    .setup_left            (setup_left),
    .corner_write_valid    (corner_write_valid),
    .corner_write_bank     (corner_write_bank),
    .corner_write_data     (corner_write_data),
    .row_write_valid       (row_write_valid),
    .row_write_bank        (row_write_bank),
    .row_write_row         (row_write_row),
    .row_write_enable      (row_write_enable),
    .row_write_data        (row_write_data),
    .column_write_valid    (column_write_valid),
    .column_write_bank     (column_write_bank),
    .column_write_pair     (column_write_pair),
    .column_write_enable   (column_write_enable),
    .column_write_data     (column_write_data),
    .capture_valid         (capture_valid),
    .capture_row           (capture_row),
    .capture_enable        (capture_enable),
    .capture_data          (capture_data),
    .bank0_template        (bank0_template),
    .bank0_top             (bank0_top),
    .bank0_left            (bank0_left),
    .bank0_wt16            (bank0_wt16),
    .bank0_ht16            (bank0_ht16),
    .bank0_above_available (bank0_above_available),
    .bank0_left_available  (bank0_left_available),
    .bank1_template        (bank1_template),
    .bank1_top             (bank1_top),
    .bank1_left            (bank1_left),
    .bank1_wt16            (bank1_wt16),
    .bank1_ht16            (bank1_ht16),
    .bank1_above_available (bank1_above_available),
    .bank1_left_available  (bank1_left_available)
  );

  assign busy = (count != 6'd0) | write_busy | read_busy
              | (bank_state[0] == FILLING) | (bank_state[0] == READY)
              | (bank_state[1] == FILLING) | (bank_state[1] == READY);

endmodule
