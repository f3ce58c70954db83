// Gradient unit

module timd_gradient (
  input  wire          clk,
  input  wire          reset,
  output wire          busy,

  input  wire          start,
  input  wire          slot,

  input  wire [1439:0] bank0_template,
  input  wire          bank0_wt16,
  input  wire          bank0_ht16,
  input  wire [1439:0] bank1_template,
  input  wire          bank1_wt16,
  input  wire          bank1_ht16,

  output reg           done,
  output reg           done_slot,
  output reg  [6:0]    h0,
  output reg  [6:0]    h1,
  output reg           flat
);

  // Merge two leader pairs of best and second value and mode
  function [53:0] merge_leaders;
    input [53:0] lower;
    input [53:0] upper;
    reg   [19:0] lower_best;
    reg   [19:0] lower_second;
    reg   [19:0] upper_best;
    reg   [19:0] upper_second;
    begin
      lower_best = lower[53:34];
      lower_second = lower[26:7];
      upper_best = upper[53:34];
      upper_second = upper[26:7];
      // Let the lower side win ties because it holds the lower modes
      if (upper_best > lower_best) begin
        merge_leaders[53:27] = upper[53:27];
        if (upper_second > lower_best) begin
          merge_leaders[26:0] = upper[26:0];
        end else begin
          merge_leaders[26:0] = lower[53:27];
        end
      end else begin
        merge_leaders[53:27] = lower[53:27];
        if (upper_best > lower_second) begin
          merge_leaders[26:0] = upper[53:27];
        end else begin
          merge_leaders[26:0] = lower[26:0];
        end
      end
    end
  endfunction

  // Compare 64 minor with the threshold multiples of major
  // Each multiple is written out as its own sum, which maps to one carry-save compare. Sharing
  // the odd multiples saves about a fifth of the cells but puts two carry chains in series.
  function [15:0] thresholds;
    input [11:0] minor;
    input [11:0] major;
    reg   [19:0] scaled;
    reg   [19:0] d;
    begin
      scaled = {2'b00, minor, 6'd0};
      d = {8'd0, major};
      thresholds[0] = scaled > d;
      thresholds[1] = scaled > (d << 1) + d;
      thresholds[2] = scaled > (d << 2) + d;
      thresholds[3] = scaled > (d << 3) - d;
      thresholds[4] = scaled > (d << 3) + (d << 1);
      thresholds[5] = scaled > (d << 4) - (d << 1);
      thresholds[6] = scaled > (d << 4) + (d << 1);
      thresholds[7] = scaled > (d << 4) + (d << 2) + (d << 1);
      thresholds[8] = scaled > (d << 5) - (d << 2) - (d << 1);
      thresholds[9] = scaled > (d << 5) - (d << 1);
      thresholds[10] = scaled > (d << 5) + (d << 1);
      thresholds[11] = scaled > (d << 5) + (d << 2) + (d << 1);
      thresholds[12] = scaled > (d << 5) + (d << 3) + (d << 1) + d;
      thresholds[13] = scaled > (d << 5) + (d << 4) + d;
      thresholds[14] = scaled > (d << 6) - (d << 3) - d;
      thresholds[15] = scaled > (d << 6) - (d << 2) + d;
    end
  endfunction

  // Count a thermometer code
  function [4:0] thermometer_count;
    input [15:0] code;
    begin
      thermometer_count[4] = code[15];
      thermometer_count[3] = code[7] & ~code[15];
      thermometer_count[2] = (code[3] & ~code[7]) | (code[11] & ~code[15]);
      thermometer_count[1] = (code[1] & ~code[3]) | (code[5] & ~code[7]) | (code[9] & ~code[11]) | (code[13] & ~code[15]);
      thermometer_count[0] = (code[0] & ~code[1]) | (code[2] & ~code[3]) | (code[4] & ~code[5]) | (code[6] & ~code[7])
                           | (code[8] & ~code[9]) | (code[10] & ~code[11]) | (code[12] & ~code[13]) | (code[14] & ~code[15]);
    end
  endfunction

  // Map window row and column to a template index
  function integer above_index;
    input integer k;
    input integer row;
    input integer column;
    begin
      above_index = 20 * row + 2 * k + column;
    end
  endfunction

  function integer left_index;
    input integer m;
    input integer row;
    input integer column;
    integer v;
    begin
      v = 2 * m + 2 + row;
      if (v < 4) begin
        left_index = 20 * v + column;
      end else begin
        left_index = 80 + 4 * (v - 4) + column;
      end
    end
  endfunction

  // CU state
  reg        active;
  reg [4:0]  step;
  reg [4:0]  final_step;
  reg        cu_slot;
  reg        cu_wt16;

  wire       start_wt16 = slot ? bank1_wt16 : bank0_wt16;
  wire       start_ht16 = slot ? bank1_ht16 : bank0_ht16;
  wire       issue = start | active;
  wire [4:0] issue_step = start ? 5'd0 : step;
  wire       issue_bank1 = start ? slot : cu_slot;
  wire       issue_last = active & ~start & (step == final_step);

  // Latch the CU and step through its windows
  always @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      step <= 5'd0;
      final_step <= 5'd0;
      cu_slot <= 1'b0;
      cu_wt16 <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      step <= 5'd1;
      cu_slot <= slot;
      cu_wt16 <= start_wt16;
      final_step <= (start_wt16 ? 5'd8 : 5'd4) + (start_ht16 ? 5'd8 : 5'd4);
    end else if (active) begin
      step <= step + 5'd1;
      if (issue_last) begin
        active <= 1'b0;
      end
    end
  end

  // Decode the window position
  reg [8:0] above_select;
  reg [7:0] left_select;

  always @(*) begin : decode_window
    integer j;
    for (j = 0; j < 9; j = j + 1) begin
      above_select[j] = (issue_step == j[4:0]) & (j < 5 | cu_wt16 | start);
    end
    for (j = 0; j < 8; j = j + 1) begin
      left_select[j] = ~start & (cu_wt16 ? (step == j[4:0] + 5'd9) : (step == j[4:0] + 5'd5));
    end
  end

  // Select the 4x4 window from the chosen bank
  reg [159:0] window_next;

  always @(*) begin : select_window
    integer a;
    integer b;
    integer j;
    window_next = 160'd0;
    for (a = 0; a < 4; a = a + 1) begin
      for (b = 0; b < 4; b = b + 1) begin
        for (j = 0; j < 9; j = j + 1) begin
          if (above_select[j] & ~issue_bank1) begin
            window_next[40*a+10*b +: 10] = window_next[40*a+10*b +: 10] | bank0_template[10*above_index(j, a, b) +: 10];
          end
          if (above_select[j] & issue_bank1) begin
            window_next[40*a+10*b +: 10] = window_next[40*a+10*b +: 10] | bank1_template[10*above_index(j, a, b) +: 10];
          end
        end
        for (j = 0; j < 8; j = j + 1) begin
          if (left_select[j] & ~issue_bank1) begin
            window_next[40*a+10*b +: 10] = window_next[40*a+10*b +: 10] | bank0_template[10*left_index(j, a, b) +: 10];
          end
          if (left_select[j] & issue_bank1) begin
            window_next[40*a+10*b +: 10] = window_next[40*a+10*b +: 10] | bank1_template[10*left_index(j, a, b) +: 10];
          end
        end
      end
    end
  end

  // Register the window
  reg         window_valid;
  reg         window_last;
  reg [159:0] window;

  always @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window_valid <= issue;
      window_last <= issue_last;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      window <= window_next;
    end
  end

  // Smooth across the gradient direction
  reg [95:0] vertical_next;
  reg [95:0] horizontal_next;

  always @(*) begin : smooth_window
    integer a;
    integer b;
    for (a = 0; a < 2; a = a + 1) begin
      for (b = 0; b < 4; b = b + 1) begin
        vertical_next[12*(4*a+b) +: 12] = {2'b00, window[40*a+10*b +: 10]}
                                        + {1'b0, window[40*(a+1)+10*b +: 10], 1'b0}
                                        + {2'b00, window[40*(a+2)+10*b +: 10]};
      end
    end
    for (a = 0; a < 4; a = a + 1) begin
      for (b = 0; b < 2; b = b + 1) begin
        horizontal_next[12*(2*a+b) +: 12] = {2'b00, window[40*a+10*b +: 10]}
                                          + {1'b0, window[40*a+10*(b+1) +: 10], 1'b0}
                                          + {2'b00, window[40*a+10*(b+2) +: 10]};
      end
    end
  end

  reg        smooth_valid;
  reg        smooth_last;
  reg [95:0] vertical;
  reg [95:0] horizontal;

  always @(posedge clk) begin
    if (reset) begin
      smooth_valid <= 1'b0;
      smooth_last <= 1'b0;
    end else begin
      smooth_valid <= window_valid;
      smooth_last <= window_last;
    end
  end

  always @(posedge clk) begin
    if (window_valid) begin
      vertical <= vertical_next;
      horizontal <= horizontal_next;
    end
  end

  // Take Gx and Gy as magnitude and sign at the four centres
  reg [47:0] magnitude_x_next;
  reg [47:0] magnitude_y_next;
  reg [3:0]  same_next;

  always @(*) begin : take_gradients
    integer q;
    reg [11:0] right;
    reg [11:0] left;
    reg [11:0] lower;
    reg [11:0] upper;
    reg        negative_x;
    reg        negative_y;
    for (q = 0; q < 4; q = q + 1) begin
      right = vertical[12*(2*q-q%2+2) +: 12];
      left = vertical[12*(2*q-q%2) +: 12];
      lower = horizontal[12*(q+4) +: 12];
      upper = horizontal[12*q +: 12];
      negative_x = right < left;
      negative_y = lower < upper;
      magnitude_x_next[12*q +: 12] = negative_x ? left - right : right - left;
      magnitude_y_next[12*q +: 12] = negative_y ? upper - lower : lower - upper;
      // A zero Gx or Gy gives k = 0, where the sign test does not matter
      same_next[q] = negative_x == negative_y;
    end
  end

  reg        gradient_valid;
  reg        gradient_last;
  reg [47:0] magnitude_x;
  reg [47:0] magnitude_y;
  reg [3:0]  gradient_same;

  always @(posedge clk) begin
    if (reset) begin
      gradient_valid <= 1'b0;
      gradient_last <= 1'b0;
    end else begin
      gradient_valid <= smooth_valid;
      gradient_last <= smooth_last;
    end
  end

  always @(posedge clk) begin
    if (smooth_valid) begin
      magnitude_x <= magnitude_x_next;
      magnitude_y <= magnitude_y_next;
      gradient_same <= same_next;
    end
  end

  // Order the magnitudes and form the amplitude
  reg        orient_valid;
  reg        orient_last;
  reg [47:0] minor;
  reg [47:0] major;
  reg [51:0] orient_amplitude;
  reg [3:0]  orient_steep;
  reg [3:0]  orient_same;

  always @(posedge clk) begin
    if (reset) begin
      orient_valid <= 1'b0;
      orient_last <= 1'b0;
    end else begin
      orient_valid <= gradient_valid;
      orient_last <= gradient_last;
    end
  end

  always @(posedge clk) begin : order_magnitudes
    integer q;
    if (gradient_valid) begin
      for (q = 0; q < 4; q = q + 1) begin
        orient_steep[q] <= magnitude_y[12*q +: 12] > magnitude_x[12*q +: 12];
        if (magnitude_y[12*q +: 12] > magnitude_x[12*q +: 12]) begin
          minor[12*q +: 12] <= magnitude_x[12*q +: 12];
          major[12*q +: 12] <= magnitude_y[12*q +: 12];
        end else begin
          minor[12*q +: 12] <= magnitude_y[12*q +: 12];
          major[12*q +: 12] <= magnitude_x[12*q +: 12];
        end
        orient_amplitude[13*q +: 13] <= {1'b0, magnitude_x[12*q +: 12]} + {1'b0, magnitude_y[12*q +: 12]};
      end
      orient_same <= gradient_same;
    end
  end

  // Compare against the tangent thresholds
  reg        threshold_valid;
  reg        threshold_last;
  reg [63:0] passed;
  reg [51:0] threshold_amplitude;
  reg [3:0]  threshold_steep;
  reg [3:0]  threshold_same;

  always @(posedge clk) begin
    if (reset) begin
      threshold_valid <= 1'b0;
      threshold_last <= 1'b0;
    end else begin
      threshold_valid <= orient_valid;
      threshold_last <= orient_last;
    end
  end

  always @(posedge clk) begin : compare_thresholds
    integer q;
    if (orient_valid) begin
      for (q = 0; q < 4; q = q + 1) begin
        passed[16*q +: 16] <= thresholds(minor[12*q +: 12], major[12*q +: 12]);
      end
      threshold_amplitude <= orient_amplitude;
      threshold_steep <= orient_steep;
      threshold_same <= orient_same;
    end
  end

  // Map each centre to its mode
  reg [27:0] lane_mode_next;

  always @(*) begin : map_modes
    integer q;
    reg [4:0] count;
    for (q = 0; q < 4; q = q + 1) begin
      count = thermometer_count(passed[16*q +: 16]);
      case ({threshold_steep[q], threshold_same[q]})
        2'b01:   lane_mode_next[7*q +: 7] = 7'd50 + {2'b00, count};
        2'b00:   lane_mode_next[7*q +: 7] = 7'd50 - {2'b00, count};
        2'b11:   lane_mode_next[7*q +: 7] = 7'd18 - {2'b00, count};
        default: lane_mode_next[7*q +: 7] = 7'd18 + {2'b00, count};
      endcase
    end
  end

  reg        lane_valid;
  reg        lane_last;
  reg [27:0] lane_mode;
  reg [51:0] lane_amplitude;
  reg [5:0]  lane_equal;

  always @(posedge clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      lane_valid <= threshold_valid;
      lane_last <= threshold_last;
    end
  end

  // Compare lane modes in pairs 01, 02, 03, 12, 13, 23
  always @(posedge clk) begin
    if (threshold_valid) begin
      lane_mode <= lane_mode_next;
      lane_amplitude <= threshold_amplitude;
      lane_equal[0] <= lane_mode_next[6:0] == lane_mode_next[13:7];
      lane_equal[1] <= lane_mode_next[6:0] == lane_mode_next[20:14];
      lane_equal[2] <= lane_mode_next[6:0] == lane_mode_next[27:21];
      lane_equal[3] <= lane_mode_next[13:7] == lane_mode_next[20:14];
      lane_equal[4] <= lane_mode_next[13:7] == lane_mode_next[27:21];
      lane_equal[5] <= lane_mode_next[20:14] == lane_mode_next[27:21];
    end
  end

  // Merge lanes of equal mode into the first of them
  wire [12:0] amplitude0 = lane_amplitude[12:0];
  wire [12:0] amplitude1 = lane_amplitude[25:13];
  wire [12:0] amplitude2 = lane_amplitude[38:26];
  wire [12:0] amplitude3 = lane_amplitude[51:39];

  wire [14:0] total0 = {2'b00, amplitude0}
                     + (lane_equal[0] ? {2'b00, amplitude1} : 15'd0)
                     + (lane_equal[1] ? {2'b00, amplitude2} : 15'd0)
                     + (lane_equal[2] ? {2'b00, amplitude3} : 15'd0);
  wire [14:0] total1 = {2'b00, amplitude1}
                     + (lane_equal[3] ? {2'b00, amplitude2} : 15'd0)
                     + (lane_equal[4] ? {2'b00, amplitude3} : 15'd0);
  wire [14:0] total2 = {2'b00, amplitude2}
                     + (lane_equal[5] ? {2'b00, amplitude3} : 15'd0);
  wire [14:0] total3 = {2'b00, amplitude3};

  wire [3:0] first;
  assign first[0] = 1'b1;
  assign first[1] = ~lane_equal[0];
  assign first[2] = ~lane_equal[1] & ~lane_equal[3];
  assign first[3] = ~lane_equal[2] & ~lane_equal[4] & ~lane_equal[5];

  reg        merge_valid;
  reg        merge_last;
  reg [59:0] merge_total;
  reg [35:0] merge_high;
  reg [31:0] merge_low;

  always @(posedge clk) begin
    if (reset) begin
      merge_valid <= 1'b0;
      merge_last <= 1'b0;
    end else begin
      merge_valid <= lane_valid;
      merge_last <= lane_last;
    end
  end

  // Predecode the bin index (mode - 2) as eight high and eight low groups

  always @(posedge clk) begin : predecode_bins
    integer q;
    integer j;
    reg [6:0] bin_index;
    if (reset) begin
      merge_high <= 36'd0;
    end else if (lane_valid) begin
      for (q = 0; q < 4; q = q + 1) begin
        bin_index = lane_mode[7*q +: 7] - 7'd2;
        for (j = 0; j < 9; j = j + 1) begin
          merge_high[9*q+j] <= first[q] & (bin_index[6:3] == j[3:0]);
        end
        for (j = 0; j < 8; j = j + 1) begin
          merge_low[8*q+j] <= bin_index[2:0] == j[2:0];
        end
      end
      merge_total <= {total3, total2, total1, total0};
    end else begin
      merge_high <= 36'd0;
    end
  end

  // Accumulate the bins, then shift each chain of six towards its scanner
  // Shifting zeros in also clears the histogram for the next CU.
  localparam CHAINS = 11;
  localparam LENGTH = 6;

  reg [1299:0] histogram;
  reg          scan_active;
  reg [2:0]    scan_count;

  always @(posedge clk) begin : accumulate
    integer j;
    integer q;
    reg [19:0] increment;
    if (reset) begin
      histogram <= 1300'd0;
    end else begin
      for (j = 0; j < 65; j = j + 1) begin
        increment = 20'd0;
        for (q = 0; q < 4; q = q + 1) begin
          if (merge_high[9*q+j/8] & merge_low[8*q+j%8]) begin
            increment = increment | {5'd0, merge_total[15*q +: 15]};
          end
        end
        if (scan_active) begin
          if (j % LENGTH == LENGTH - 1 || j == 64) begin
            histogram[20*j +: 20] <= 20'd0;
          end else begin
            histogram[20*j +: 20] <= histogram[20*(j+1) +: 20];
          end
        end else if (merge_high != 36'd0) begin
          histogram[20*j +: 20] <= histogram[20*j +: 20] + increment;
        end
      end
    end
  end

  // Scan each chain from its head, lowest mode first
  reg [593:0] scanners;
  reg         scan_done;

  always @(posedge clk) begin
    if (reset) begin
      scan_active <= 1'b0;
      scan_count <= 3'd0;
      scan_done <= 1'b0;
    end else begin
      scan_done <= scan_active & (scan_count == LENGTH - 1);
      if (merge_valid & merge_last) begin
        scan_active <= 1'b1;
        scan_count <= 3'd0;
      end else if (scan_active) begin
        scan_count <= scan_count + 3'd1;
        if (scan_count == LENGTH - 1) begin
          scan_active <= 1'b0;
        end
      end
    end
  end

  // Merge neighbouring chain leaders in place, halving their number at each level
  reg level1_valid;
  reg level2_valid;
  reg level3_valid;

  always @(posedge clk) begin
    if (reset) begin
      level1_valid <= 1'b0;
      level2_valid <= 1'b0;
      level3_valid <= 1'b0;
    end else begin
      level1_valid <= scan_done;
      level2_valid <= level1_valid;
      level3_valid <= level2_valid;
    end
  end

  wire [53:0] merged0 = merge_leaders(scanners[0 +: 54], scanners[54 +: 54]);
  wire [53:0] merged1 = merge_leaders(scanners[108 +: 54], scanners[162 +: 54]);
  wire [53:0] merged2 = merge_leaders(scanners[216 +: 54], scanners[270 +: 54]);
  wire [53:0] merged3 = merge_leaders(scanners[324 +: 54], scanners[378 +: 54]);
  wire [53:0] merged4 = merge_leaders(scanners[432 +: 54], scanners[486 +: 54]);

  always @(posedge clk) begin : scan_chains
    integer c;
    reg [6:0] scan_mode;
    if (scan_active) begin
      for (c = 0; c < CHAINS; c = c + 1) begin
        scan_mode = 7'd2 + 7'd6 * c[6:0] + {4'd0, scan_count};
        if (scan_count == 3'd0) begin
          scanners[54*c +: 54] <= {histogram[20*LENGTH*c +: 20], scan_mode, 27'd0};
        end else if (histogram[20*LENGTH*c +: 20] > scanners[54*c+34 +: 20]) begin
          scanners[54*c +: 54] <= {histogram[20*LENGTH*c +: 20], scan_mode, scanners[54*c+27 +: 27]};
        end else if (histogram[20*LENGTH*c +: 20] > scanners[54*c+7 +: 20]) begin
          scanners[54*c +: 27] <= {histogram[20*LENGTH*c +: 20], scan_mode};
        end
      end
    end else if (scan_done | level1_valid | level2_valid) begin
      scanners[0 +: 54] <= merged0;
      if (level2_valid) begin
        scanners[54 +: 54] <= scanners[108 +: 54];
      end else begin
        scanners[54 +: 54] <= merged1;
        scanners[108 +: 54] <= merged2;
      end
      if (scan_done) begin
        scanners[162 +: 54] <= merged3;
        scanners[216 +: 54] <= merged4;
        scanners[270 +: 54] <= scanners[540 +: 54];
      end
    end
  end

  // Resolve the final pair into h0, h1 and flat
  wire [53:0] leaders = merge_leaders(scanners[0 +: 54], scanners[54 +: 54]);

  always @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
      done_slot <= 1'b0;
      h0 <= 7'd0;
      h1 <= 7'd0;
      flat <= 1'b0;
    end else begin
      done <= level3_valid;
      if (level3_valid) begin
        done_slot <= cu_slot;
        flat <= leaders[53:34] == 20'd0;
        h0 <= (leaders[53:34] == 20'd0) ? 7'd0 : leaders[33:27];
        h1 <= (leaders[26:7] == 20'd0) ? 7'd1 : leaders[6:0];
      end
    end
  end

  assign busy = active | window_valid | smooth_valid | gradient_valid | orient_valid | threshold_valid
              | lane_valid | merge_valid | scan_active | scan_done | level1_valid | level2_valid | level3_valid | done;

endmodule
