// CU sequencer

module timd_sequencer (
  input  wire        clk,
  input  wire        clk_free,
  input  wire        reset,
  input  wire        port_reset,
  output wire        busy,

  input  wire        cu_valid,
  output reg         cu_ready,
  input  wire [63:0] cu_data,

  output wire        cu_open,
  input  wire        cu_accepted,
  input  wire        cu_port_ready,
  input  wire        cu_port_shown,

  input  wire        rec_valid,
  input  wire        rec_ready,
  input  wire        rec_last,

  output wire        rec_open,
  input  wire        rec_accepted_last,
  input  wire        rec_port_ready,


  output wire        store_record_valid,
  input  wire        store_record_ready,
  output wire [11:0] store_record_x,
  output wire [12:0] store_record_y,
  output wire [2:0]  store_record_wcode,
  output wire [2:0]  store_record_hcode,
  output wire        store_record_derive,

  output wire        list_record_valid,
  input  wire        list_record_ready,
  output wire [11:0] list_record_x,
  output wire [12:0] list_record_y,
  output wire [2:0]  list_record_wcode,
  output wire [2:0]  list_record_hcode,
  output wire        list_record_derive,
  output wire [6:0]  list_record_mode,

  output wire [12:0] picture_width,
  output wire [12:0] picture_height,

  input  wire        template_valid,
  input  wire        template_slot,
  output reg         template_ready,
  output reg         bank_release,
  output reg         bank_release_slot,

  output reg         gradient_start,
  output reg         gradient_slot,
  input  wire        gradient_done,

  input  wire [41:0] slot0_mode,
  input  wire [5:0]  slot0_known,
  input  wire [41:0] slot1_mode,
  input  wire [5:0]  slot1_known,

  output reg         issue_valid,
  input  wire        issue_ready,
  output reg         issue_slot,
  output reg  [2:0]  issue_entry,
  output reg  [6:0]  issue_mode,

  input  wire        result_delivered,
  input  wire        result_slot,
  output reg  [15:0] slot0_tag,
  output reg  [15:0] slot1_tag,

  input  wire        config_request,
  input  wire        config_held_enable,
  input  wire [12:0] config_held_width,
  input  wire [12:0] config_held_height,
  output wire        config_ack,
  output wire        config_missing,

  output wire        status_request,
  output wire        status_held_busy,
  output wire        status_held_configured,
  output wire [31:0] status_held_results,
  output wire [31:0] status_held_cus,
  input  wire        status_ack,
  input  wire        status_refresh
);

  localparam DEPTH = 4;
  localparam RECORD_DEPTH = 32;

  // Descriptor fields
  wire [11:0] cu_x = cu_data[11:0];
  wire [12:0] cu_y = cu_data[24:12];
  wire [2:0]  cu_wcode = cu_data[27:25];
  wire [2:0]  cu_hcode = cu_data[30:28];
  wire [6:0]  cu_coded_mode = cu_data[38:32];
  wire [15:0] cu_tag = cu_data[54:39];

  wire width_derived = (cu_wcode >= 3'd1) & (cu_wcode <= 3'd4);
  wire height_derived = (cu_hcode >= 3'd1) & (cu_hcode <= 3'd4);
  wire cu_derive = cu_data[31] & width_derived & height_derived;
  wire [6:0] cu_mode = (cu_coded_mode > 7'd66) ? 7'd0 : cu_coded_mode;

  reg [38:0] queue [0:DEPTH-1];
  reg [2:0]  write_pointer;
  reg [2:0]  store_pointer;
  reg [2:0]  list_pointer;

  reg [15:0] tags [0:DEPTH-1];
  reg [2:0]  tag_write_pointer;
  reg [2:0]  tag_read_pointer;

  reg [7:0]  beats_pending;
  reg [7:0]  port_pending;
  reg [7:0]  results_pending;
  reg [31:0] results_count;
  reg [31:0] cus_count;

  reg [1:0]  pending_issue;
  reg [5:0]  taken0;
  reg [5:0]  taken1;
  reg        lane_slot;

  reg [1:0]  gradient_wait;
  reg        gradient_active;

  wire config_enable;
  wire config_waiting;
  wire crossing_busy;

  // Handshakes seen this cycle
  wire accept = cu_valid & cu_ready;
  wire store_pop = store_record_valid & store_record_ready;
  wire list_pop = list_record_valid & list_record_ready;
  wire last_beat = rec_valid & rec_ready & rec_last;
  wire template_take = template_valid & template_ready;

  // Present the records of both streams
  wire [31:0] store_entry = queue[store_pointer[1:0]][31:0];
  wire [38:0] list_entry = queue[list_pointer[1:0]];

  assign store_record_valid = store_pointer != write_pointer;
  assign store_record_x = store_entry[11:0];
  assign store_record_y = store_entry[24:12];
  assign store_record_wcode = store_entry[27:25];
  assign store_record_hcode = store_entry[30:28];
  assign store_record_derive = store_entry[31];

  assign list_record_valid = list_pointer != write_pointer;
  assign list_record_x = list_entry[11:0];
  assign list_record_y = list_entry[24:12];
  assign list_record_wcode = list_entry[27:25];
  assign list_record_hcode = list_entry[30:28];
  assign list_record_derive = list_entry[31];
  assign list_record_mode = list_entry[38:32];

  // Write the free entry whenever cu_ready is high
  always @(posedge clk) begin
    if (cu_ready) begin
      queue[write_pointer[1:0]] <= {cu_mode, cu_derive, cu_hcode, cu_wcode, cu_y, cu_x};
      tags[tag_write_pointer[1:0]] <= cu_tag;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 3'd0;
      store_pointer <= 3'd0;
      list_pointer <= 3'd0;
      tag_write_pointer <= 3'd0;
      tag_read_pointer <= 3'd0;
    end else begin
      write_pointer <= write_pointer + {2'd0, accept};
      store_pointer <= store_pointer + {2'd0, store_pop};
      list_pointer <= list_pointer + {2'd0, list_pop};
      tag_write_pointer <= tag_write_pointer + {2'd0, accept & cu_derive};
      tag_read_pointer <= tag_read_pointer + {2'd0, template_take};
    end
  end

  // Keep one entry spare for the descriptor taken at this edge
  wire [2:0] store_used = write_pointer - store_pointer - {2'd0, store_pop};
  wire [2:0] list_used = write_pointer - list_pointer - {2'd0, list_pop};
  wire [2:0] queue_used = (store_used > list_used) ? store_used : list_used;
  wire [2:0] tags_used = tag_write_pointer - tag_read_pointer - {2'd0, template_take};
  wire       room = (queue_used <= 3'd2) & (tags_used <= 3'd2);

  always @(posedge clk) begin
    if (port_reset) begin
      cu_ready <= 1'b0;
    end else begin
      cu_ready <= room;
    end
  end

  // Close the cu_ port while a new configuration waits, so that the core drains and can apply it.
  // Close it also while the store's record queue could not take every CU accepted at the pins and
  // still waiting for its last beat. Two more can be accepted before the port sees the count.
  wire [7:0] store_pending_now = beats_pending + {7'd0, cu_accepted} - {7'd0, last_beat};
  wire       store_room = (store_pending_now <= RECORD_DEPTH - 2);

  assign cu_open = config_enable & ~config_waiting & store_room;

  // Count CUs whose last beat has not reached the rec_ port
  // A beat accepted at the next edge may be the last one of the oldest CU, so with ready high the
  // port stays open only while a second CU waits.
  wire [7:0] port_pending_now = port_pending + {7'd0, cu_accepted} - {7'd0, rec_accepted_last};

  assign rec_open = rec_port_ready ? (port_pending_now >= 8'd2) : (port_pending_now != 8'd0);

  // Count outstanding work and the register counters
  // A CU counts from the edge after its descriptor reached the port register until its result is
  // delivered, so the skid buffers and the output buffer are covered.
  wire cu_busy = (beats_pending != 8'd0) | (results_pending != 8'd0);

  reg counted_derived;

  wire [7:0] beats_up = beats_pending + 8'd1;
  wire [7:0] beats_down = beats_pending - 8'd1;
  wire [7:0] results_up = results_pending + 8'd1;
  wire [7:0] results_down = results_pending - 8'd1;

  always @(posedge clk) begin
    if (reset) begin
      beats_pending <= 8'd0;
      port_pending <= 8'd0;
      results_pending <= 8'd0;
      counted_derived <= 1'b0;
      results_count <= 32'd0;
      cus_count <= 32'd0;
    end else begin
      if (cu_accepted & ~last_beat) begin
        beats_pending <= beats_up;
      end else if (~cu_accepted & last_beat) begin
        beats_pending <= beats_down;
      end
      port_pending <= port_pending_now;
      if (counted_derived & ~result_delivered) begin
        results_pending <= results_up;
      end else if (~counted_derived & result_delivered) begin
        results_pending <= results_down;
      end
      counted_derived <= accept & cu_derive;
      results_count <= results_count + {31'd0, result_delivered};
      cus_count <= cus_count + {31'd0, cu_accepted};
    end
  end

  // Take templates and hand each slot its tag
  always @(posedge clk) begin
    if (port_reset) begin
      template_ready <= 1'b0;
    end else begin
      template_ready <= 1'b1;
    end
  end

  wire [15:0] tag_head = tags[tag_read_pointer[1:0]];

  always @(posedge clk) begin
    if (template_take & ~template_slot) begin
      slot0_tag <= tag_head;
    end
    if (template_take & template_slot) begin
      slot1_tag <= tag_head;
    end
  end

  wire [1:0] arrival = {template_take & template_slot, template_take & ~template_slot};

  // Start the gradient for the oldest waiting slot
  wire       gradient_free = ~gradient_active | gradient_done;
  wire [1:0] gradient_due = gradient_wait | arrival;
  wire       gradient_pick = gradient_wait[0] ? 1'b0 : (gradient_wait[1] | template_slot);
  wire       gradient_go = gradient_free & (gradient_due != 2'd0);

  always @(posedge clk) begin
    if (port_reset) begin
      gradient_start <= 1'b0;
    end else begin
      gradient_start <= gradient_go;
    end
  end

  always @(posedge clk) begin
    if (gradient_go) begin
      gradient_slot <= gradient_pick;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      gradient_active <= 1'b0;
      gradient_wait <= 2'd0;
    end else begin
      gradient_active <= gradient_go | (gradient_active & ~gradient_done);
      gradient_wait[0] <= gradient_due[0] & ~(gradient_go & ~gradient_pick);
      gradient_wait[1] <= gradient_due[1] & ~(gradient_go & gradient_pick);
    end
  end

  // Prepare the next entry of each slot from registers alone
  wire [5:0] ready0 = slot0_known & ~taken0;
  wire [5:0] ready1 = slot1_known & ~taken1;

  function [2:0] lowest;
    input [5:0] entries;
    begin
      casez (entries)
        6'b?????1: lowest = 3'd0;
        6'b????10: lowest = 3'd1;
        6'b???100: lowest = 3'd2;
        6'b??1000: lowest = 3'd3;
        6'b?10000: lowest = 3'd4;
        default:   lowest = 3'd5;
      endcase
    end
  endfunction

  function [6:0] entry_mode;
    input [41:0] modes;
    input [2:0]  entry;
    begin
      case (entry)
        3'd0:    entry_mode = modes[6:0];
        3'd1:    entry_mode = modes[13:7];
        3'd2:    entry_mode = modes[20:14];
        3'd3:    entry_mode = modes[27:21];
        3'd4:    entry_mode = modes[34:28];
        default: entry_mode = modes[41:35];
      endcase
    end
  endfunction

  wire [2:0] entry0 = lowest(ready0);
  wire [2:0] entry1 = lowest(ready1);
  wire [5:0] bit0 = 6'd1 << entry0;
  wire [5:0] bit1 = 6'd1 << entry1;
  wire [6:0] mode0_next = entry_mode(slot0_mode, entry0);
  wire [6:0] mode1_next = entry_mode(slot1_mode, entry1);
  wire       complete0 = (taken0 | bit0) == 6'b111111;
  wire       complete1 = (taken1 | bit1) == 6'b111111;

  // Pick the slot in the lanes, falling over to the other slot when the current one has no CU.
  // The template arrival only steers the final selects, to keep template_valid off the priority logic.
  wire [1:0] slot_open = pending_issue | arrival;
  wire       pick_slot = slot_open[lane_slot] ? lane_slot : ~lane_slot;
  wire       pick_ready = pick_slot ? (slot_open[1] & (ready1 != 6'd0)) : (slot_open[0] & (ready0 != 6'd0));
  wire [2:0] pick_entry = pick_slot ? entry1 : entry0;
  wire [6:0] pick_mode = pick_slot ? mode1_next : mode0_next;
  wire       pick_complete = pick_slot ? complete1 : complete0;
  wire       issue_load = pick_ready & (~issue_valid | issue_ready);

  always @(posedge clk) begin
    if (port_reset) begin
      issue_valid <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= 1'b1;
    end else if (issue_ready) begin
      issue_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (issue_load) begin
      issue_slot <= pick_slot;
      issue_entry <= pick_entry;
      issue_mode <= pick_mode;
    end
  end

  // Track issued entries per slot and move the lanes on once a slot is fully issued
  always @(posedge clk) begin
    if (reset) begin
      pending_issue <= 2'd0;
      taken0 <= 6'd0;
      taken1 <= 6'd0;
      lane_slot <= 1'b0;
    end else begin
      if (issue_load) begin
        lane_slot <= pick_complete ? ~pick_slot : pick_slot;
      end
      if (issue_load & ~pick_slot) begin
        taken0 <= complete0 ? 6'd0 : (taken0 | bit0);
      end
      if (issue_load & pick_slot) begin
        taken1 <= complete1 ? 6'd0 : (taken1 | bit1);
      end
      pending_issue[0] <= slot_open[0] & ~(issue_load & pick_complete & ~pick_slot);
      pending_issue[1] <= slot_open[1] & ~(issue_load & pick_complete & pick_slot);
    end
  end

  // Release a bank once its result has left the block
  always @(posedge clk) begin
    if (port_reset) begin
      bank_release <= 1'b0;
    end else begin
      bank_release <= result_delivered;
    end
  end

  always @(posedge clk) begin
    if (result_delivered) begin
      bank_release_slot <= result_slot;
    end
  end

  // Apply configurations and report status across the clock crossing
  wire status_event = cu_accepted | result_delivered | last_beat;

  timd_core_crossing u_crossing (
    .clk                    (clk),
    .clk_free               (clk_free),
    .reset                  (reset),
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
    .status_refresh         (status_refresh),
    .apply_allowed          (~cu_busy & ~cu_port_ready & ~cu_port_shown),
    .config_waiting         (config_waiting),
    .config_enable          (config_enable),
    .picture_width          (picture_width),
    .picture_height         (picture_height),
    .cu_busy                (cu_busy),
    .status_event           (status_event),
    .results_count          (results_count),
    .cus_count              (cus_count),
    .busy                   (crossing_busy)
  );

  // Keep the clock running while any CU or crossing has work, which covers every slot state
  assign busy = (write_pointer != store_pointer) | (write_pointer != list_pointer) | cu_busy | bank_release |
                crossing_busy;

endmodule
