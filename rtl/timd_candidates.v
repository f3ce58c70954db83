// Candidate list

module timd_candidates (
  input  wire        clk,
  input  wire        reset,
  output wire        busy,

  input  wire        record_valid,
  output wire        record_ready,
  input  wire [11:0] record_x,
  input  wire [12:0] record_y,
  input  wire [2:0]  record_wcode,
  input  wire [2:0]  record_hcode,
  input  wire        record_derive,
  input  wire [6:0]  record_mode,

  input  wire        gradient_done,
  input  wire        gradient_slot,
  input  wire [6:0]  gradient_h0,
  input  wire [6:0]  gradient_h1,
  input  wire        gradient_flat,

  input  wire        mode_valid,
  input  wire        mode_slot,
  input  wire [6:0]  mode0,

  output wire [41:0] slot0_mode,
  output wire [5:0]  slot0_known,
  output wire        slot0_flat,
  output wire [41:0] slot1_mode,
  output wire [5:0]  slot1_known,
  output wire        slot1_flat
);

  // Store sequence states
  localparam IDLE = 3'd0;
  localparam LOOKUP = 3'd1;
  localparam MERGE = 3'd2;
  localparam WORDS = 3'd3;
  localparam PARTIAL = 3'd4;
  localparam FILL_READ = 3'd5;
  localparam FILL_WRITE = 3'd6;

  reg [2:0] state;

  // Slot bookkeeping
  reg        next_slot;
  reg [1:0]  occupied;
  reg [1:0]  resolved;
  reg [13:0] resolved_mode;
  reg [1:0]  fill_pending;
  reg [15:0] fill_first;
  reg [15:0] fill_last;

  // Resolve a store byte into known, waiting, waiting slot and mode
  function [9:0] resolve;
    input [7:0] stored;
    input [1:0] known_slots;
    input [13:0] known_modes;
    input       arriving;
    input       arriving_slot;
    input [6:0] arriving_mode;
    begin
      if (!stored[7]) begin
        resolve = {1'b1, 1'b0, 1'b0, stored[6:0]};
      end else if (known_slots[stored[0]]) begin
        resolve = {1'b1, 1'b0, 1'b0, known_modes[7*stored[0] +: 7]};
      end else if (arriving && arriving_slot == stored[0]) begin
        resolve = {1'b1, 1'b0, 1'b0, arriving_mode};
      end else begin
        resolve = {1'b0, 1'b1, stored[0], 7'd0};
      end
    end
  endfunction

  // Accept a record once its slot is free
  wire fill_any = |fill_pending;
  wire slot_free = ~occupied[next_slot] & ~fill_pending[next_slot];

  assign record_ready = (state == IDLE) & ~fill_any & (~record_derive | slot_free);

  wire accept = record_valid & record_ready;

  // Latch the record
  reg        cu_derive;
  reg        cu_slot;
  reg [6:0]  cu_mode;
  reg        cu_left_edge;
  reg        cu_top_edge;
  reg [9:0]  first_unit;
  reg [9:0]  last_unit;
  reg [4:0]  first_row;
  reg [4:0]  last_row;
  reg [2:0]  cu_hcode;
  reg [7:0]  word;

  // A store byte holds a mode, or with bit 7 set a mark for the mode0 still to come from the slot
  // in bit 0.
  wire [7:0] cu_byte = cu_derive ? {7'b1000000, cu_slot} : {1'b0, cu_mode};
  wire [7:0] first_word = first_unit[9:2];
  wire [9:0] width_units = 10'd1 << record_wcode;
  wire [4:0] height_units = 5'd1 << record_hcode;
  wire [9:0] record_last_unit = record_x[11:2] + width_units - 10'd1;

  always @(posedge clk) begin
    if (accept) begin
      cu_derive <= record_derive;
      cu_slot <= next_slot;
      cu_mode <= record_mode;
      cu_left_edge <= record_x == 12'd0;
      cu_top_edge <= record_y == 13'd0;
      first_unit <= record_x[11:2];
      last_unit <= record_last_unit;
      first_row <= record_y[6:2];
      last_row <= record_y[6:2] + height_units - 5'd1;
      cu_hcode <= record_hcode;
    end
  end

  // Access the mode store
  reg        ram_enable;
  reg        ram_write;
  reg [7:0]  ram_address;
  reg [31:0] ram_write_data;
  wire [31:0] ram_read_data;

  timd_mode_ram u_mode_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // Place the CU's byte in the units it covers
  // A fill replaces only the bytes that still carry its slot's mark. Later CUs at the same units
  // keep their modes.
  reg [31:0] merged;
  reg [31:0] filled;
  reg        fill_slot;

  always @(*) begin : merge_bytes
    integer i;
    for (i = 0; i < 4; i = i + 1) begin
      if ({word, i[1:0]} >= first_unit && {word, i[1:0]} <= last_unit) begin
        merged[8*i +: 8] = cu_byte;
      end else begin
        merged[8*i +: 8] = ram_read_data[8*i +: 8];
      end
      if (ram_read_data[8*i+7] && ram_read_data[8*i] == fill_slot) begin
        filled[8*i +: 8] = {1'b0, resolved_mode[7*fill_slot +: 7]};
      end else begin
        filled[8*i +: 8] = ram_read_data[8*i +: 8];
      end
    end
  end

  // Sequence the store accesses of a record or a fill
  wire partial_first = first_unit[1:0] != 2'd0;

  always @(*) begin
    ram_enable = 1'b0;
    ram_write = 1'b0;
    ram_address = word;
    ram_write_data = merged;
    case (state)
      LOOKUP: begin
        ram_enable = 1'b1;
      end
      MERGE: begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
      end
      WORDS: begin
        ram_enable = 1'b1;
        ram_write = (word != first_word) | ~partial_first;
        ram_write_data = {4{cu_byte}};
      end
      PARTIAL: begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
      end
      FILL_READ: begin
        ram_enable = 1'b1;
      end
      FILL_WRITE: begin
        ram_enable = 1'b1;
        ram_write = 1'b1;
        ram_write_data = filled;
      end
      default: begin
        ram_enable = 1'b0;
      end
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      word <= 8'd0;
      fill_slot <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (fill_pending[0]) begin
            fill_slot <= 1'b0;
            word <= fill_first[7:0];
            state <= FILL_READ;
          end else if (fill_pending[1]) begin
            fill_slot <= 1'b1;
            word <= fill_first[15:8];
            state <= FILL_READ;
          end else if (accept) begin
            word <= record_last_unit[9:2];
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= MERGE;
        end
        MERGE: begin
          if (word == first_word) begin
            state <= IDLE;
          end else begin
            word <= word - 8'd1;
            state <= WORDS;
          end
        end
        WORDS: begin
          if (word != first_word) begin
            word <= word - 8'd1;
          end else if (partial_first) begin
            state <= PARTIAL;
          end else begin
            state <= IDLE;
          end
        end
        PARTIAL: begin
          state <= IDLE;
        end
        FILL_READ: begin
          state <= FILL_WRITE;
        end
        FILL_WRITE: begin
          if (word == fill_last[8*fill_slot +: 8]) begin
            state <= IDLE;
          end else begin
            word <= word + 8'd1;
            state <= FILL_READ;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Track each slot from its record to its mode0
  always @(posedge clk) begin
    if (reset) begin
      next_slot <= 1'b0;
      occupied <= 2'd0;
      resolved <= 2'd0;
      resolved_mode <= 14'd0;
      fill_pending <= 2'd0;
      fill_first <= 16'd0;
      fill_last <= 16'd0;
    end else begin
      if (mode_valid) begin
        occupied[mode_slot] <= 1'b0;
        resolved[mode_slot] <= 1'b1;
        if (mode_slot) begin
          resolved_mode[13:7] <= mode0;
        end else begin
          resolved_mode[6:0] <= mode0;
        end
        fill_pending[mode_slot] <= 1'b1;
      end
      if (state == FILL_WRITE && word == fill_last[8*fill_slot +: 8]) begin
        fill_pending[fill_slot] <= 1'b0;
      end
      if (accept && record_derive) begin
        next_slot <= ~next_slot;
        occupied[next_slot] <= 1'b1;
        resolved[next_slot] <= 1'b0;
        if (next_slot) begin
          fill_first[15:8] <= record_x[11:4];
          fill_last[15:8] <= record_last_unit[9:2];
        end else begin
          fill_first[7:0] <= record_x[11:4];
          fill_last[7:0] <= record_last_unit[9:2];
        end
      end
    end
  end

  // Write the left modes, one byte per row unit
  reg [255:0] left_store;

  always @(posedge clk) begin : write_left
    integer i;
    reg [4:0] row_offset;
    if (reset) begin
      left_store <= 256'd0;
    end else begin
      for (i = 0; i < 32; i = i + 1) begin
        row_offset = i[4:0] - first_row;
        if (state == LOOKUP && (cu_hcode == 3'd5 || row_offset < (5'd1 << cu_hcode))) begin
          left_store[8*i +: 8] <= cu_byte;
        end else if (mode_valid && left_store[8*i+7] && left_store[8*i] == mode_slot) begin
          left_store[8*i +: 8] <= {1'b0, mode0};
        end
      end
    end
  end

  // Build the candidate lists
  reg [83:0] list_mode;
  reg [11:0] list_known;
  reg [3:0]  list_waiting;
  reg [3:0]  list_wait_slot;
  reg [1:0]  list_flat;

  wire [9:0] left_found = resolve(left_store[8*last_row +: 8], resolved, resolved_mode, mode_valid, mode_slot, mode0);
  wire [9:0] above_found = resolve(ram_read_data[8*last_unit[1:0] +: 8], resolved, resolved_mode, mode_valid, mode_slot, mode0);
  wire [6:0] adjacent0 = (gradient_h0 < 7'd2) ? 7'd50 : (gradient_h0 == 7'd2) ? 7'd66 : gradient_h0 - 7'd1;
  wire [6:0] adjacent1 = (gradient_h0 < 7'd2) ? 7'd18 : (gradient_h0 == 7'd66) ? 7'd2 : gradient_h0 + 7'd1;

  always @(posedge clk) begin : update_lists
    integer i;
    integer s;
    if (reset) begin
      list_mode <= 84'd0;
      list_known <= 12'd0;
      list_waiting <= 4'd0;
      list_wait_slot <= 4'd0;
      list_flat <= 2'd0;
    end else begin
      for (s = 0; s < 2; s = s + 1) begin
        // Clear a slot at its mode0, or fill its waiting entries
        if (mode_valid && mode_slot == s[0]) begin
          list_known[6*s +: 6] <= 6'd0;
          list_waiting[2*s +: 2] <= 2'd0;
        end else if (mode_valid) begin
          for (i = 0; i < 2; i = i + 1) begin
            if (list_waiting[2*s+i] && list_wait_slot[2*s+i] == mode_slot) begin
              list_mode[42*s+7*(i+2) +: 7] <= mode0;
              list_known[6*s+i+2] <= 1'b1;
              list_waiting[2*s+i] <= 1'b0;
            end
          end
        end

        // Take the histogram modes
        if (gradient_done && gradient_slot == s[0]) begin
          list_mode[42*s +: 14] <= {gradient_h1, gradient_h0};
          list_mode[42*s+28 +: 14] <= {adjacent1, adjacent0};
          list_known[6*s] <= 1'b1;
          list_known[6*s+1] <= 1'b1;
          list_known[6*s+4] <= 1'b1;
          list_known[6*s+5] <= 1'b1;
          list_flat[s] <= gradient_flat;
        end

        // Take the left and above modes of a derived CU
        if (state == LOOKUP && cu_derive && cu_slot == s[0]) begin
          if (cu_left_edge) begin
            list_mode[42*s+14 +: 7] <= 7'd0;
            list_known[6*s+2] <= 1'b1;
          end else begin
            list_mode[42*s+14 +: 7] <= left_found[6:0];
            list_known[6*s+2] <= left_found[9];
            list_waiting[2*s] <= left_found[8];
            list_wait_slot[2*s] <= left_found[7];
          end
        end
        if (state == MERGE && cu_derive && cu_slot == s[0]) begin
          if (cu_top_edge) begin
            list_mode[42*s+21 +: 7] <= 7'd0;
            list_known[6*s+3] <= 1'b1;
          end else begin
            list_mode[42*s+21 +: 7] <= above_found[6:0];
            list_known[6*s+3] <= above_found[9];
            list_waiting[2*s+1] <= above_found[8];
            list_wait_slot[2*s+1] <= above_found[7];
          end
        end
      end
    end
  end

  assign slot0_mode = list_mode[41:0];
  assign slot0_known = list_known[5:0];
  assign slot0_flat = list_flat[0];
  assign slot1_mode = list_mode[83:42];
  assign slot1_known = list_known[11:6];
  assign slot1_flat = list_flat[1];

  assign busy = (state != IDLE) | fill_any;

endmodule
