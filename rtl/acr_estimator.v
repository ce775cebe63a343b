// Sweep estimator

module acr_estimator #(
  parameter MULTIPLIERS = 2
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [1:0]   slot,
  input  wire         sweep_active,
  input  wire [7:0]   dx,
  input  wire [4:0]   sweep_exp,
  input  wire [18:0]  threshold,
  input  wire [3:0]   reacquire,
  input  wire         job_valid,
  input  wire [7:0]   job_channel,
  input  wire [127:0] job_cand,
  input  wire [2:0]   job_nw,
  input  wire [5:0]   job_x,
  input  wire [9:0]   job_xx,
  input  wire [159:0] job_sums,
  input  wire [127:0] job_state,
  input  wire         ch_enable,
  input  wire         fifo_full,
  output wire         job_take,
  output wire [7:0]   est_ch_index,
  output wire         sums_en,
  output wire         sums_we,
  output wire         state_en,
  output wire         state_we,
  output reg  [8:0]   mem_addr,
  output reg  [95:0]  sums_wdata,
  output reg  [63:0]  state_wdata,
  output reg          upd_push,
  output reg  [71:0]  upd_word,
  output reg          sweep_done,
  output reg          reject_event,
  output wire         held_valid,
  output wire [7:0]   held_channel
);

  // Product tags in issue order
  localparam [4:0] P_SQUARE       = 5'd0;
  localparam [4:0] P_PREDICT      = 5'd1;
  localparam [4:0] P_SLOPE0       = 5'd2;
  localparam [4:0] P_SLOPE1       = 5'd3;
  localparam [4:0] P_SLOPE2       = 5'd4;
  localparam [4:0] P_SLOPE3       = 5'd5;
  localparam [4:0] P_MOVE_X       = 5'd6;
  localparam [4:0] P_MOVE_N       = 5'd7;
  localparam [4:0] P_MOVE_Y       = 5'd8;
  localparam [4:0] P_MOVE_NN      = 5'd9;
  localparam [4:0] P_MOMENT0      = 5'd10;
  localparam [4:0] P_MOMENT1      = 5'd11;
  localparam [4:0] P_MOMENT2      = 5'd12;
  localparam [4:0] P_MOMENT3      = 5'd13;
  localparam [4:0] P_INNOVATION   = 5'd14;
  localparam [4:0] P_DET_NXX      = 5'd15;
  localparam [4:0] P_DET_XX       = 5'd16;
  localparam [4:0] P_SLOPE_XY     = 5'd17;
  localparam [4:0] P_PHASE_XXY    = 5'd18;
  localparam [4:0] P_SEED_MOMENT0 = 5'd19;
  localparam [4:0] P_SEED_MOMENT1 = 5'd20;
  localparam [4:0] P_SEED_MOMENT2 = 5'd21;
  localparam [4:0] P_SEED_MOMENT3 = 5'd22;
  localparam [4:0] P_SLOPE_NXY    = 5'd23;
  localparam [4:0] P_PHASE_XXY2   = 5'd24;
  localparam [4:0] P_SLOPE_GAIN   = 5'd25;
  localparam [4:0] P_PHASE_GAIN   = 5'd26;
  localparam [4:0] P_MOVE_Y_N     = 5'd27;
  localparam [4:0] P_MOVE_Y_X     = 5'd28;
  localparam [4:0] P_MOVE_XY_X    = 5'd29;
  localparam [4:0] P_MOVE_XY_XX   = 5'd30;
  localparam [5:0] ISSUE_END      = 6'd31;
  localparam       PRODUCTS       = 31;

  localparam [2:0] EMPTY      = 3'd0;
  localparam [2:0] ACCEPTED   = 3'd1;
  localparam [2:0] REJECTED   = 3'd2;
  localparam [2:0] SEEDED     = 3'd3;
  localparam [2:0] REACQUIRED = 3'd4;

  integer tag_index;
  integer lane;
  integer count_lane;

  // Saturation and operand helpers
  function [31:0] sat32;
    input signed [51:0] value;
    begin
      if (!value[51] && (|value[50:31]))
        sat32 = 32'h7fffffff;
      else if (value[51] && !(&value[50:31]))
        sat32 = 32'h80000000;
      else
        sat32 = value[31:0];
    end
  endfunction

  function [23:0] sat24;
    input signed [55:0] value;
    begin
      if (!value[55] && (|value[54:23]))
        sat24 = 24'h7fffff;
      else if (value[55] && !(&value[54:23]))
        sat24 = 24'h800000;
      else
        sat24 = value[23:0];
    end
  endfunction

  function [19:0] sat20;
    input signed [30:0] value;
    begin
      if (!value[30] && (|value[29:19]))
        sat20 = 20'h7ffff;
      else if (value[30] && !(&value[29:19]))
        sat20 = 20'h80000;
      else
        sat20 = value[19:0];
    end
  endfunction

  function [15:0] sat16;
    input signed [29:0] value;
    begin
      if (!value[29] && (|value[28:15]))
        sat16 = 16'h7fff;
      else if (value[29] && !(&value[28:15]))
        sat16 = 16'h8000;
      else
        sat16 = value[15:0];
    end
  endfunction

  function [23:0] operand;
    input [29:0] quarter;
    begin
      if (!quarter[29] && (|quarter[28:23]))
        operand = 24'h7fffff;
      else if (quarter[29] && !(&quarter[28:23]))
        operand = 24'h800000;
      else
        operand = quarter[23:0];
    end
  endfunction

  // Copy the configuration beside the estimator
  // A THRESHOLD or REACQUIRE write lands a cycle later, which the bridge crossing already hides.
  // The exponent is the closing window's, taken at the flip; it stands through the whole sweep,
  // which starts 12 cycles after the flip and ends only when its last update is pushed.
  reg  [4:0]  update_exp;
  reg  [18:0] outlier_limit;
  reg  [3:0]  reacquire_count;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      update_exp <= 5'd20;
      outlier_limit <= 19'd8192;
      reacquire_count <= 4'd4;
    end else begin
      update_exp <= sweep_exp;
      outlier_limit <= threshold;
      reacquire_count <= reacquire;
    end

  // Channel control
  wire        gclk;
  reg         busy;
  reg         enabled;
  reg  [7:0]  channel;
  reg  [1:0]  square_state;
  reg  [15:0] dx_square;
  reg         written_low;
  reg         written_high;
  reg         pushed;
  reg         write_request;
  wire        computed;

  wire square_ready = square_state == 2'd2;
  wire write_low_now = busy && computed && !written_low && slot == 2'd1;
  wire write_high_now = busy && computed && !written_high && slot == 2'd2;
  reg         final_ready;
  wire push_now = busy && final_ready && enabled && !pushed && !fifo_full && !upd_push;
  wire low_finished = written_low || write_low_now;
  wire high_finished = written_high || write_high_now;
  wire push_finished = pushed || push_now || !enabled;
  wire complete_now = busy && computed && low_finished && high_finished && push_finished;

  assign job_take = job_valid && square_ready && !busy;
  assign est_ch_index = job_channel;
  assign held_valid = busy;
  assign held_channel = channel;
  assign sums_en = write_request;
  assign sums_we = write_request;
  assign state_en = write_request;
  assign state_we = write_request;

  // Gate the clock while no sweep work is pending
  wire clock_enable = sweep_active || job_valid || busy || square_state != 2'd0 ||
                      write_request || upd_push || sweep_done || reject_event;

  acr_clock_gate clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Job registers
  wire unused_state = &{1'b0, job_state[127:101], job_state[95:80], job_state[63:56]};
  reg  [3:0]   slot_valid;
  reg  [15:0]  slot_x;
  reg  [107:0] slot_delay;
  reg  [2:0]   share_n;
  reg  [5:0]   share_x;
  reg  [9:0]   share_xx;
  reg  [31:0]  decayed_n;
  reg  [31:0]  decayed_x;
  reg  [31:0]  decayed_y;
  reg  [31:0]  decayed_xx;
  reg  [31:0]  decayed_xy;
  reg  [31:0]  phase_in;
  reg  [23:0]  frequency_in;
  reg  [15:0]  fraction_in;
  reg          seeded_in;
  reg  [3:0]   rejections_in;

  integer slot_index;
  integer moment_index;
  integer seed_index;
  integer bit_index;

  always @(posedge gclk) begin
    if (job_take) begin
      for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin
        slot_valid[slot_index] <= job_cand[32*slot_index+31];
        slot_x[4*slot_index +: 4] <= job_cand[32*slot_index+27 +: 4];
        slot_delay[27*slot_index +: 27] <= job_cand[32*slot_index +: 27];
      end
      share_n <= job_nw;
      share_x <= job_x;
      share_xx <= job_xx;
      decayed_n <= job_sums[31:0];
      decayed_x <= job_sums[63:32];
      decayed_y <= job_sums[95:64];
      decayed_xx <= job_sums[127:96];
      decayed_xy <= job_sums[159:128];
      phase_in <= job_state[31:0];
      frequency_in <= job_state[55:32];
      fraction_in <= job_state[79:64];
      seeded_in <= job_state[100];
      rejections_in <= job_state[99:96];
    end
  end

  // Multiplier lanes
  reg  [5:0]               issue_index;
  reg  [PRODUCTS-1:0]      operands_ready;
  wire [MULTIPLIERS-1:0]   lane_issue;
  wire [31*MULTIPLIERS-1:0] lane_hit;
  wire [48*MULTIPLIERS-1:0] lane_product;
  wire square_issue = sweep_active && square_state == 2'd0 && !busy;

  // Values feeding the multipliers
  reg  signed [21:0] residual_sum;
  reg  signed [22:0] innovation;
  reg  [31:0] share_sum_n;
  reg  [31:0] share_sum_x;
  reg  [31:0] share_sum_y;
  reg  [31:0] share_sum_xx;
  reg  [31:0] share_sum_xy;
  reg  [23:0] slope_scaled;
  reg  [23:0] phase_scaled;
  reg  [15:0] reciprocal;
  reg  [23:0] phase_step;
  reg  [23:0] slope_step;

  wire [23:0] q_decayed_n = operand(decayed_n[31:2]);
  wire [23:0] q_decayed_x = operand(decayed_x[31:2]);
  wire [23:0] q_decayed_y = operand(decayed_y[31:2]);
  wire [23:0] q_n = operand(share_sum_n[31:2]);
  wire [23:0] q_x = operand(share_sum_x[31:2]);
  wire [23:0] q_y = operand(share_sum_y[31:2]);
  wire [23:0] q_xx = operand(share_sum_xx[31:2]);
  wire [23:0] q_xy = operand(share_sum_xy[31:2]);

  reg [12:0] share_gain;
  always @(*) begin
    case (share_n)
      3'd1:    share_gain = 13'd4096;
      3'd2:    share_gain = 13'd2048;
      3'd3:    share_gain = 13'd1366;
      3'd4:    share_gain = 13'd1024;
      default: share_gain = 13'd0;
    endcase
  end


  genvar j;

  // Advance the issue index by the lanes that issued
  reg [5:0] issued_count;
  always @(*) begin
    issued_count = 6'd0;
    for (count_lane = 0; count_lane < MULTIPLIERS; count_lane = count_lane + 1)
      issued_count = issued_count + {5'd0, lane_issue[count_lane]};
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      issue_index <= ISSUE_END;
    else if (job_take)
      issue_index <= ch_enable ? {1'b0, P_PREDICT} : ISSUE_END;
    else
      issue_index <= issue_index + issued_count;
  end

  // Route each returning product to its tag
  reg [PRODUCTS-1:0]    hit;
  reg [48*PRODUCTS-1:0] product_of;
  always @(*) begin
    hit = {PRODUCTS{1'b0}};
    product_of = {48*PRODUCTS{1'b0}};
    for (tag_index = 0; tag_index < PRODUCTS; tag_index = tag_index + 1) begin
      for (lane = 0; lane < MULTIPLIERS; lane = lane + 1) begin
        if (lane_hit[31*lane + tag_index]) begin
          hit[tag_index] = 1'b1;
          product_of[48*tag_index +: 48] = product_of[48*tag_index +: 48] | lane_product[48*lane +: 48];
        end
      end
    end
  end

  // Stage flags
  reg        predict_ready;
  reg [3:0]  slope_ready;
  reg [3:0]  split_ready;
  reg [3:0]  residual_ready;
  reg        residual_sum_ready;
  reg [3:0]  moment_ready;
  reg        moment_sum_ready;
  reg        innovation_ready;
  reg        outcome_ready;
  reg        spread_ready;
  reg        full_sum_ready;
  reg        seed_error_ready;
  reg        seed_split_ready;
  reg [3:0]  seed_moment_ready;
  reg        seed_y_ready;
  reg        seed_xy_ready;
  reg        move_x_ready;
  reg        move_n_ready;
  reg        move_y_ready;
  reg        move_nn_ready;
  reg        moved_x_ready;
  reg        moved_xx_ready;
  reg        moved_xy_ready;
  reg        share_n_ready;
  reg        share_x_ready;
  reg        share_y_ready;
  reg        share_xx_ready;
  reg        share_xy_ready;
  reg        determinant_ready;
  reg        slope_num_ready;
  reg        phase_num_ready;
  reg        exponent_ready;
  reg        scale_ready;
  reg        slope_gain_ready;
  reg        phase_gain_ready;
  reg        correct_ready;
  reg        corrected_y_ready;
  reg        corrected_xy_ready;

  always @(*) begin
    operands_ready = {PRODUCTS{1'b0}};
    operands_ready[P_PREDICT] = 1'b1;
    operands_ready[P_SLOPE0 +: 4] = 4'hf;
    operands_ready[P_MOVE_X] = 1'b1;
    operands_ready[P_MOVE_N] = 1'b1;
    operands_ready[P_MOVE_Y] = 1'b1;
    operands_ready[P_MOVE_NN] = 1'b1;
    operands_ready[P_MOMENT0 +: 4] = residual_ready;
    operands_ready[P_INNOVATION] = residual_sum_ready;
    operands_ready[P_DET_NXX] = share_n_ready && share_xx_ready;
    operands_ready[P_DET_XX] = share_x_ready;
    operands_ready[P_SLOPE_XY] = share_x_ready && share_y_ready;
    operands_ready[P_PHASE_XXY] = share_xx_ready && share_y_ready;
    operands_ready[P_SEED_MOMENT0 +: 4] = {4{seed_split_ready}};
    operands_ready[P_SLOPE_NXY] = share_n_ready && share_xy_ready;
    operands_ready[P_PHASE_XXY2] = share_x_ready && share_xy_ready;
    operands_ready[P_SLOPE_GAIN] = scale_ready;
    operands_ready[P_PHASE_GAIN] = scale_ready;
    operands_ready[P_MOVE_Y_N] = correct_ready;
    operands_ready[P_MOVE_Y_X] = correct_ready;
    operands_ready[P_MOVE_XY_X] = correct_ready;
    operands_ready[P_MOVE_XY_XX] = correct_ready;
  end

  // Predict
  reg [47:0] predicted;
  wire [47:0] predict_product = product_of[48*P_PREDICT +: 48];
  wire [31:0] predicted_phase = predicted[47:16];
  wire [15:0] predicted_fraction = predicted[15:0];

  always @(posedge gclk) begin
    if (hit[P_PREDICT])
      predicted <= {phase_in, fraction_in} + predict_product;
  end

  // Residuals
  wire [79:0]  residual;
  wire [111:0] full_residual;
  wire [3:0]   split_fire;
  wire [3:0]   full_fire;
  wire [3:0]   full_done;
  wire [3:0]  residual_fire;

  generate
    for (j = 0; j < 4; j = j + 1) begin : slots
      reg  signed [27:0] slope_term;
      reg  signed [26:0] delay_offset;
      reg  signed [12:0] slope_offset;
      reg  signed [19:0] residual_value;
      reg  signed [27:0] full_value;
      reg                full_ready;
      wire signed [28:0] slope_with_fraction = {slope_term[27], slope_term} + {13'd0, predicted_fraction};
      wire        unused_fraction = &{1'b0, slope_with_fraction[15:0]};
      wire signed [27:0] delay_wide = {delay_offset[26], delay_offset};
      wire signed [27:0] slope_wide = {{15{slope_offset[12]}}, slope_offset};
      wire signed [27:0] residual_wide = delay_wide - slope_wide;

      assign split_fire[j] = predict_ready && slope_ready[j] && !split_ready[j];
      assign full_fire[j] = split_ready[j] && !full_ready;
      assign residual_fire[j] = full_ready && !residual_ready[j];
      assign full_done[j] = full_ready;
      assign residual[20*j +: 20] = residual_value;
      assign full_residual[28*j +: 28] = full_value;

      always @(posedge gclk) begin
        if (hit[P_SLOPE0 + j])
          slope_term <= product_of[48*(P_SLOPE0 + j) +: 28];
        if (split_fire[j]) begin
          delay_offset <= slot_delay[27*j +: 27] - predicted_phase[26:0];
          slope_offset <= slope_with_fraction[28:16];
        end
        if (full_fire[j])
          full_value <= slot_valid[j] ? residual_wide : 28'd0;
        if (residual_fire[j])
          residual_value <= sat20({{3{full_value[27]}}, full_value});
      end

      always @(posedge gclk or negedge rst_n)
        if (!rst_n)
          full_ready <= 1'b0;
        else if (job_take)
          full_ready <= 1'b0;
        else if (full_fire[j])
          full_ready <= 1'b1;
    end
  endgenerate

  // Share of the window
  reg  [95:0] moment;
  reg  signed [25:0] moment_sum;
  wire signed [19:0] residual0 = residual[19:0];
  wire signed [19:0] residual1 = residual[39:20];
  wire signed [19:0] residual2 = residual[59:40];
  wire signed [19:0] residual3 = residual[79:60];
  wire signed [23:0] moment0 = moment[23:0];
  wire signed [23:0] moment1 = moment[47:24];
  wire signed [23:0] moment2 = moment[71:48];
  wire signed [23:0] moment3 = moment[95:72];
  reg  signed [20:0] residual_pair0;
  reg  signed [20:0] residual_pair1;
  reg  signed [24:0] moment_pair0;
  reg  signed [24:0] moment_pair1;
  reg  residual_pair_ready;
  reg  moment_pair_ready;
  wire residual_pair_fire = &residual_ready && !residual_pair_ready;
  wire residual_sum_fire = residual_pair_ready && !residual_sum_ready;
  wire moment_pair_fire = &moment_ready && !moment_pair_ready;
  wire moment_sum_fire = moment_pair_ready && !moment_sum_ready;

  // Add the four terms in pairs, then the pairs
  always @(posedge gclk) begin
    if (residual_pair_fire) begin
      residual_pair0 <= {residual0[19], residual0} + {residual1[19], residual1};
      residual_pair1 <= {residual2[19], residual2} + {residual3[19], residual3};
    end
    if (residual_sum_fire)
      residual_sum <= {residual_pair0[20], residual_pair0} + {residual_pair1[20], residual_pair1};
    for (moment_index = 0; moment_index < 4; moment_index = moment_index + 1) begin
      if (hit[10 + moment_index])
        moment[24*moment_index +: 24] <= product_of[48*(10 + moment_index) +: 24];
    end
    if (moment_pair_fire) begin
      moment_pair0 <= {moment0[23], moment0} + {moment1[23], moment1};
      moment_pair1 <= {moment2[23], moment2} + {moment3[23], moment3};
    end
    if (moment_sum_fire)
      moment_sum <= {moment_pair0[24], moment_pair0} + {moment_pair1[24], moment_pair1};
  end

  // Innovation and outcome
  reg [2:0] outcome;
  wire signed [24:0] innovation_wide = {{2{innovation[22]}}, innovation};
  wire signed [24:0] threshold_wide = {6'd0, outlier_limit};
  wire signed [24:0] above_high = threshold_wide - innovation_wide;
  wire signed [24:0] above_low = innovation_wide + threshold_wide;
  wire outside = above_high[24] || above_low[24];
  wire unused_compare = &{1'b0, above_high[23:0], above_low[23:0]};
  wire [4:0] rejections_next = {1'b0, rejections_in} + 5'd1;
  wire reacquire_due = rejections_next >= {1'b0, reacquire_count};
  wire outcome_fire = innovation_ready && !outcome_ready;

  always @(posedge gclk) begin
    if (hit[P_INNOVATION])
      innovation <= product_of[48*P_INNOVATION+12 +: 23];
    if (outcome_fire) begin
      if (share_n == 3'd0)
        outcome <= EMPTY;
      else if (!seeded_in)
        outcome <= SEEDED;
      else if (outside && reacquire_due)
        outcome <= REACQUIRED;
      else if (outside)
        outcome <= REJECTED;
      else
        outcome <= ACCEPTED;
    end
  end

  // Seed from the full residuals
  reg [115:0] spread;
  reg signed [30:0] full_sum;
  reg signed [29:0] seed_error;
  reg [31:0] seed_phase;
  reg [31:0] seed_y;
  reg [31:0] seed_xy;
  reg [79:0] seed_residual;
  reg [95:0] seed_moment;
  wire signed [27:0] full0 = full_residual[27:0];
  wire signed [27:0] full1 = full_residual[55:28];
  wire signed [27:0] full2 = full_residual[83:56];
  wire signed [27:0] full3 = full_residual[111:84];
  wire signed [19:0] seed_residual0 = seed_residual[19:0];
  wire signed [19:0] seed_residual1 = seed_residual[39:20];
  wire signed [19:0] seed_residual2 = seed_residual[59:40];
  wire signed [19:0] seed_residual3 = seed_residual[79:60];
  reg  signed [27:0] first_full;
  reg  signed [30:0] full_pair0;
  reg  signed [30:0] full_pair1;
  reg  signed [29:0] seed_mean;
  reg  [123:0] seed_offset;
  reg  signed [20:0] seed_y_pair0;
  reg  signed [20:0] seed_y_pair1;
  reg  signed [24:0] seed_xy_pair0;
  reg  signed [24:0] seed_xy_pair1;
  reg  first_ready;
  reg  full_pair_ready;
  reg  seed_mean_ready;
  reg  seed_offset_ready;
  reg  seed_y_pair_ready;
  reg  seed_xy_pair_ready;
  wire signed [23:0] seed_moment0 = seed_moment[23:0];
  wire signed [23:0] seed_moment1 = seed_moment[47:24];
  wire signed [23:0] seed_moment2 = seed_moment[71:48];
  wire signed [23:0] seed_moment3 = seed_moment[95:72];
  wire signed [21:0] seed_y_sum = {seed_y_pair0[20], seed_y_pair0} + {seed_y_pair1[20], seed_y_pair1};
  wire signed [25:0] seed_xy_sum = {seed_xy_pair0[24], seed_xy_pair0} + {seed_xy_pair1[24], seed_xy_pair1};
  wire signed [30:0] seed_offset0 = {{3{full0[27]}}, full0} - {{1{seed_error[29]}}, seed_error};
  wire signed [30:0] seed_offset1 = {{3{full1[27]}}, full1} - {{1{seed_error[29]}}, seed_error};
  wire signed [30:0] seed_offset2 = {{3{full2[27]}}, full2} - {{1{seed_error[29]}}, seed_error};
  wire signed [30:0] seed_offset3 = {{3{full3[27]}}, full3} - {{1{seed_error[29]}}, seed_error};
  wire signed [27:0] first_valid = slot_valid[0] ? full0 : slot_valid[1] ? full1 : slot_valid[2] ? full2 : full3;
  wire signed [28:0] spread_next0 = slot_valid[0] ? {full0[27], full0} - {first_full[27], first_full} : 29'd0;
  wire signed [28:0] spread_next1 = slot_valid[1] ? {full1[27], full1} - {first_full[27], first_full} : 29'd0;
  wire signed [28:0] spread_next2 = slot_valid[2] ? {full2[27], full2} - {first_full[27], first_full} : 29'd0;
  wire signed [28:0] spread_next3 = slot_valid[3] ? {full3[27], full3} - {first_full[27], first_full} : 29'd0;
  wire signed [28:0] spread0 = spread[28:0];
  wire signed [28:0] spread1 = spread[57:29];
  wire signed [28:0] spread2 = spread[86:58];
  wire signed [28:0] spread3 = spread[115:87];
  wire first_fire = &full_done && !first_ready;
  wire spread_fire = first_ready && !spread_ready;
  wire full_pair_fire = spread_ready && !full_pair_ready;
  wire full_sum_fire = full_pair_ready && !full_sum_ready;
  wire seed_mean_fire = full_sum_ready && !seed_mean_ready;
  wire seed_error_fire = seed_mean_ready && !seed_error_ready;
  wire seed_offset_fire = seed_error_ready && !seed_offset_ready;
  wire seed_split_fire = seed_offset_ready && !seed_split_ready;
  wire seed_y_pair_fire = seed_split_ready && !seed_y_pair_ready;
  wire seed_y_fire = seed_y_pair_ready && !seed_y_ready;
  wire seed_xy_pair_fire = &seed_moment_ready && !seed_xy_pair_ready;
  wire seed_xy_fire = seed_xy_pair_ready && !seed_xy_ready;

  // Scale the spread sum by 1366/4096 as shifted terms in carry-save form
  wire [42:0] third_a = {{2{full_sum[30]}}, full_sum, 10'd0};
  wire [42:0] third_b = {{4{full_sum[30]}}, full_sum, 8'd0};
  wire [42:0] third_c = {{6{full_sum[30]}}, full_sum, 6'd0};
  wire [42:0] third_d = {{8{full_sum[30]}}, full_sum, 4'd0};
  wire [42:0] third_e = {{10{full_sum[30]}}, full_sum, 2'd0};
  wire [42:0] third_f = {{11{full_sum[30]}}, full_sum, 1'd0};
  wire [42:0] third_sum1 = third_a ^ third_b ^ third_c;
  wire [41:0] third_majority1 = (third_a[41:0] & third_b[41:0]) | (third_a[41:0] & third_c[41:0]) | (third_b[41:0] & third_c[41:0]);
  wire [42:0] third_carry1 = {third_majority1, 1'b0};
  wire [42:0] third_sum2 = third_d ^ third_e ^ third_f;
  wire [41:0] third_majority2 = (third_d[41:0] & third_e[41:0]) | (third_d[41:0] & third_f[41:0]) | (third_e[41:0] & third_f[41:0]);
  wire [42:0] third_carry2 = {third_majority2, 1'b0};
  wire [42:0] third_sum3 = third_sum1 ^ third_carry1 ^ third_sum2;
  wire [41:0] third_majority3 = (third_sum1[41:0] & third_carry1[41:0]) | (third_sum1[41:0] & third_sum2[41:0]) | (third_carry1[41:0] & third_sum2[41:0]);
  wire [42:0] third_carry3 = {third_majority3, 1'b0};
  wire [42:0] third_sum4 = third_sum3 ^ third_carry3 ^ third_carry2;
  wire [41:0] third_majority4 = (third_sum3[41:0] & third_carry3[41:0]) | (third_sum3[41:0] & third_carry2[41:0]) | (third_carry3[41:0] & third_carry2[41:0]);
  wire [42:0] third_carry4 = {third_majority4, 1'b0};
  wire [42:0] third_total = third_sum4 + third_carry4;
  wire signed [30:0] spread_half = full_sum >>> 1;
  wire signed [30:0] spread_quarter = full_sum >>> 2;
  wire signed [30:0] spread_mean = share_n == 3'd1 ? full_sum : share_n == 3'd2 ? spread_half : share_n == 3'd3 ? third_total[42:12] : share_n == 3'd4 ? spread_quarter : 31'd0;
  wire unused_third = &{1'b0, third_total[11:0], spread_mean[30]};

  // Select the first valid slot, then the spreads, then their sum in pairs
  always @(posedge gclk) begin
    if (first_fire)
      first_full <= first_valid;
    if (spread_fire)
      spread <= {spread_next3, spread_next2, spread_next1, spread_next0};
    if (full_pair_fire) begin
      full_pair0 <= {{2{spread0[28]}}, spread0} + {{2{spread1[28]}}, spread1};
      full_pair1 <= {{2{spread2[28]}}, spread2} + {{2{spread3[28]}}, spread3};
    end
    if (full_sum_fire)
      full_sum <= full_pair0 + full_pair1;
    if (seed_mean_fire)
      seed_mean <= spread_mean[29:0];
    if (seed_error_fire)
      seed_error <= {{2{first_full[27]}}, first_full} + seed_mean;
    if (seed_offset_fire)
      seed_offset <= {seed_offset3, seed_offset2, seed_offset1, seed_offset0};
    if (seed_split_fire) begin
      seed_phase <= predicted_phase + {{2{seed_error[29]}}, seed_error};
      seed_residual[19:0] <= slot_valid[0] ? sat20(seed_offset[30:0]) : 20'd0;
      seed_residual[39:20] <= slot_valid[1] ? sat20(seed_offset[61:31]) : 20'd0;
      seed_residual[59:40] <= slot_valid[2] ? sat20(seed_offset[92:62]) : 20'd0;
      seed_residual[79:60] <= slot_valid[3] ? sat20(seed_offset[123:93]) : 20'd0;
    end
    if (seed_y_pair_fire) begin
      seed_y_pair0 <= {seed_residual0[19], seed_residual0} + {seed_residual1[19], seed_residual1};
      seed_y_pair1 <= {seed_residual2[19], seed_residual2} + {seed_residual3[19], seed_residual3};
    end
    if (seed_y_fire)
      seed_y <= {{6{seed_y_sum[21]}}, seed_y_sum, 4'd0};
    for (seed_index = 0; seed_index < 4; seed_index = seed_index + 1) begin
      if (hit[19 + seed_index])
        seed_moment[24*seed_index +: 24] <= product_of[48*(19 + seed_index) +: 24];
    end
    if (seed_xy_pair_fire) begin
      seed_xy_pair0 <= {seed_moment0[23], seed_moment0} + {seed_moment1[23], seed_moment1};
      seed_xy_pair1 <= {seed_moment2[23], seed_moment2} + {seed_moment3[23], seed_moment3};
    end
    if (seed_xy_fire)
      seed_xy <= {{2{seed_xy_sum[25]}}, seed_xy_sum, 4'd0};
  end

  // Move the decayed sums to the new origin
  reg signed [31:0] move_x;
  reg signed [31:0] move_n;
  reg signed [31:0] move_y;
  reg signed [39:0] move_nn;
  reg [31:0] moved_x;
  reg [31:0] moved_xx;
  reg [31:0] moved_xy;

  // Subtract 8*dx*qx as its complement plus one, the one riding in the carry row
  wire [43:0] move_xx_a = {{12{decayed_xx[31]}}, decayed_xx};
  wire [43:0] move_xx_b = ~{{9{move_x[31]}}, move_x, 3'd0};
  wire [43:0] move_xx_c = {{2{move_nn[39]}}, move_nn, 2'd0};
  wire [43:0] move_xx_sum = move_xx_a ^ move_xx_b ^ move_xx_c;
  wire [42:0] move_xx_majority = (move_xx_a[42:0] & move_xx_b[42:0]) | (move_xx_a[42:0] & move_xx_c[42:0]) | (move_xx_b[42:0] & move_xx_c[42:0]);
  wire signed [43:0] moved_xx_wide = move_xx_sum + {move_xx_majority, 1'b1};
  wire signed [34:0] moved_x_wide = {{3{decayed_x[31]}}, decayed_x} - {move_n[31], move_n, 2'd0};
  wire signed [34:0] moved_xy_wide = {{3{decayed_xy[31]}}, decayed_xy} - {move_y[31], move_y, 2'd0};
  reg  signed [34:0] moved_x_total;
  reg  signed [43:0] moved_xx_total;
  reg  signed [34:0] moved_xy_total;
  reg  moved_x_total_ready;
  reg  moved_xx_total_ready;
  reg  moved_xy_total_ready;
  wire moved_x_total_fire = move_n_ready && !moved_x_total_ready;
  wire moved_xx_total_fire = move_x_ready && move_nn_ready && !moved_xx_total_ready;
  wire moved_xy_total_fire = move_y_ready && !moved_xy_total_ready;
  wire moved_x_fire = moved_x_total_ready && !moved_x_ready;
  wire moved_xx_fire = moved_xx_total_ready && !moved_xx_ready;
  wire moved_xy_fire = moved_xy_total_ready && !moved_xy_ready;

  always @(posedge gclk) begin
    if (hit[P_MOVE_X])
      move_x <= product_of[48*P_MOVE_X +: 32];
    if (hit[P_MOVE_N])
      move_n <= product_of[48*P_MOVE_N +: 32];
    if (hit[P_MOVE_Y])
      move_y <= product_of[48*P_MOVE_Y +: 32];
    if (hit[P_MOVE_NN])
      move_nn <= product_of[48*P_MOVE_NN +: 40];
    if (moved_x_total_fire)
      moved_x_total <= moved_x_wide;
    if (moved_xx_total_fire)
      moved_xx_total <= moved_xx_wide;
    if (moved_xy_total_fire)
      moved_xy_total <= moved_xy_wide;
    if (moved_x_fire)
      moved_x <= sat32({{17{moved_x_total[34]}}, moved_x_total});
    if (moved_xx_fire)
      moved_xx <= sat32({{8{moved_xx_total[43]}}, moved_xx_total});
    if (moved_xy_fire)
      moved_xy <= sat32({{17{moved_xy_total[34]}}, moved_xy_total});
  end

  // Add the window's share
  wire signed [32:0] share_n_wide = {decayed_n[31], decayed_n} + {26'd0, share_n, 4'd0};
  wire signed [32:0] share_x_wide = {moved_x[31], moved_x} + {23'd0, share_x, 4'd0};
  wire signed [32:0] share_y_wide = {decayed_y[31], decayed_y} + {{7{residual_sum[21]}}, residual_sum, 4'd0};
  wire signed [32:0] share_xx_wide = {moved_xx[31], moved_xx} + {19'd0, share_xx, 4'd0};
  wire signed [32:0] share_xy_wide = {moved_xy[31], moved_xy} + {{3{moment_sum[25]}}, moment_sum, 4'd0};
  reg  signed [32:0] share_n_total;
  reg  signed [32:0] share_x_total;
  reg  signed [32:0] share_y_total;
  reg  signed [32:0] share_xx_total;
  reg  signed [32:0] share_xy_total;
  reg  share_n_total_ready;
  reg  share_x_total_ready;
  reg  share_y_total_ready;
  reg  share_xx_total_ready;
  reg  share_xy_total_ready;
  wire share_n_total_fire = busy && !share_n_total_ready;
  wire share_x_total_fire = moved_x_ready && !share_x_total_ready;
  wire share_y_total_fire = residual_sum_ready && !share_y_total_ready;
  wire share_xx_total_fire = moved_xx_ready && !share_xx_total_ready;
  wire share_xy_total_fire = moved_xy_ready && moment_sum_ready && !share_xy_total_ready;
  wire share_n_fire = share_n_total_ready && !share_n_ready;
  wire share_x_fire = share_x_total_ready && !share_x_ready;
  wire share_y_fire = share_y_total_ready && !share_y_ready;
  wire share_xx_fire = share_xx_total_ready && !share_xx_ready;
  wire share_xy_fire = share_xy_total_ready && !share_xy_ready;

  always @(posedge gclk) begin
    if (share_n_total_fire)
      share_n_total <= share_n_wide;
    if (share_x_total_fire)
      share_x_total <= share_x_wide;
    if (share_y_total_fire)
      share_y_total <= share_y_wide;
    if (share_xx_total_fire)
      share_xx_total <= share_xx_wide;
    if (share_xy_total_fire)
      share_xy_total <= share_xy_wide;
    if (share_n_fire)
      share_sum_n <= sat32({{19{share_n_total[32]}}, share_n_total});
    if (share_x_fire)
      share_sum_x <= sat32({{19{share_x_total[32]}}, share_x_total});
    if (share_y_fire)
      share_sum_y <= sat32({{19{share_y_total[32]}}, share_y_total});
    if (share_xx_fire)
      share_sum_xx <= sat32({{19{share_xx_total[32]}}, share_xx_total});
    if (share_xy_fire)
      share_sum_xy <= sat32({{19{share_xy_total[32]}}, share_xy_total});
  end

  // Determinant and numerators, each pair held until its second product returns
  reg [47:0] hold_first;
  reg [47:0] hold_second;
  reg [47:0] hold_third;
  reg [47:0] determinant;
  reg [47:0] slope_num;
  reg [47:0] phase_num;
  reg [47:0] slope_nxy;
  reg [47:0] phase_xxy2;
  reg        slope_nxy_ready;
  reg        phase_xxy2_ready;
  wire slope_num_fire = slope_nxy_ready && !slope_num_ready;
  wire phase_num_fire = phase_xxy2_ready && !phase_num_ready;
  wire [47:0] det_nxx = hit[P_DET_NXX] ? product_of[48*P_DET_NXX +: 48] : hold_first;

  always @(posedge gclk) begin
    if (hit[P_DET_NXX])
      hold_first <= product_of[48*P_DET_NXX +: 48];
    if (hit[P_MOVE_Y_N])
      hold_first <= product_of[48*P_MOVE_Y_N +: 48];
    if (hit[P_SLOPE_XY])
      hold_second <= product_of[48*P_SLOPE_XY +: 48];
    if (hit[P_MOVE_XY_X])
      hold_second <= product_of[48*P_MOVE_XY_X +: 48];
    if (hit[P_PHASE_XXY])
      hold_third <= product_of[48*P_PHASE_XXY +: 48];
    if (hit[P_DET_XX])
      determinant <= det_nxx - product_of[48*P_DET_XX +: 48];
    if (hit[P_SLOPE_NXY])
      slope_nxy <= product_of[48*P_SLOPE_NXY +: 48];
    if (hit[P_PHASE_XXY2])
      phase_xxy2 <= product_of[48*P_PHASE_XXY2 +: 48];
    if (slope_num_fire)
      slope_num <= slope_nxy - hold_second;
    if (phase_num_fire)
      phase_num <= hold_third - phase_xxy2;
  end

  // Leading one of the determinant
  reg [47:0] leading_above;
  reg [47:0] leading_one;
  reg [5:0]  leading_slope;
  reg [5:0]  leading_phase;
  reg [4:0]  leading_bits;
  always @(*) begin
    leading_above[47] = 1'b0;
    for (bit_index = 46; bit_index >= 0; bit_index = bit_index - 1)
      leading_above[bit_index] = leading_above[bit_index+1] | determinant[bit_index+1];
    for (bit_index = 0; bit_index < 48; bit_index = bit_index + 1)
      leading_one[bit_index] = determinant[bit_index] & !leading_above[bit_index] & !determinant[47];
    leading_slope = 6'd0;
    leading_phase = 6'd0;
    leading_bits = 5'd0;
    for (bit_index = 5; bit_index < 48; bit_index = bit_index + 1) begin
      leading_slope = leading_slope | ({6{leading_one[bit_index]}} & (bit_index[5:0] - 6'd10));
      leading_phase = leading_phase | ({6{leading_one[bit_index]}} & (bit_index[5:0] - 6'd9));
      leading_bits = leading_bits | ({5{leading_one[bit_index]}} & determinant[bit_index-5 +: 5]);
    end
  end

  reg        small_determinant;
  reg [5:0]  slope_shift;
  reg [5:0]  phase_shift;
  reg [4:0]  mantissa;
  wire exponent_fire = determinant_ready && !exponent_ready;

  always @(posedge gclk) begin
    if (exponent_fire) begin
      small_determinant <= determinant[47] || determinant[46:10] == 37'd0;
      slope_shift <= leading_slope;
      phase_shift <= leading_phase;
      mantissa <= leading_bits;
    end
  end

  // Reciprocal and scaled numerators
  reg [15:0] reciprocal_table;
  always @(*) begin
    case (mantissa)
      5'd0:  reciprocal_table = 16'd32768;
      5'd1:  reciprocal_table = 16'd31775;
      5'd2:  reciprocal_table = 16'd30840;
      5'd3:  reciprocal_table = 16'd29959;
      5'd4:  reciprocal_table = 16'd29127;
      5'd5:  reciprocal_table = 16'd28339;
      5'd6:  reciprocal_table = 16'd27594;
      5'd7:  reciprocal_table = 16'd26886;
      5'd8:  reciprocal_table = 16'd26214;
      5'd9:  reciprocal_table = 16'd25575;
      5'd10: reciprocal_table = 16'd24966;
      5'd11: reciprocal_table = 16'd24385;
      5'd12: reciprocal_table = 16'd23831;
      5'd13: reciprocal_table = 16'd23301;
      5'd14: reciprocal_table = 16'd22795;
      5'd15: reciprocal_table = 16'd22310;
      5'd16: reciprocal_table = 16'd21845;
      5'd17: reciprocal_table = 16'd21399;
      5'd18: reciprocal_table = 16'd20971;
      5'd19: reciprocal_table = 16'd20560;
      5'd20: reciprocal_table = 16'd20164;
      5'd21: reciprocal_table = 16'd19784;
      5'd22: reciprocal_table = 16'd19418;
      5'd23: reciprocal_table = 16'd19065;
      5'd24: reciprocal_table = 16'd18724;
      5'd25: reciprocal_table = 16'd18396;
      5'd26: reciprocal_table = 16'd18078;
      5'd27: reciprocal_table = 16'd17772;
      5'd28: reciprocal_table = 16'd17476;
      5'd29: reciprocal_table = 16'd17189;
      5'd30: reciprocal_table = 16'd16912;
      default: reciprocal_table = 16'd16644;
    endcase
  end

  // Shift the slope numerator by E-15 as a left shift by 5 and a right shift by E-10
  // Both shifts are formed with the leading one. With no leading one the determinant is small
  // and the scaled numerators are not used.
  wire signed [52:0] slope_shifted = $signed({slope_num, 5'd0}) >>> slope_shift;
  wire signed [47:0] phase_shifted = $signed(phase_num) >>> phase_shift;
  wire scale_fire = exponent_ready && slope_num_ready && phase_num_ready && !scale_ready;

  always @(posedge gclk) begin
    if (scale_fire) begin
      reciprocal <= reciprocal_table;
      slope_scaled <= sat24({{3{slope_shifted[52]}}, slope_shifted});
      phase_scaled <= sat24({{8{phase_shifted[47]}}, phase_shifted});
    end
  end

  // Slope and phase corrections
  reg signed [25:0] slope_gain;
  reg signed [38:0] phase_gain;
  reg [23:0] corrected_frequency;
  reg [47:0] corrected_phase;
  reg signed [26:0] frequency_total;
  reg        frequency_ready;
  wire frequency_fire = correct_ready && !frequency_ready;
  wire [25:0] slope_gain_product = product_of[48*P_SLOPE_GAIN+14 +: 26];
  wire [31:0] phase_gain_product = product_of[48*P_PHASE_GAIN+8 +: 32];
  wire signed [30:0] phase_step_wide = phase_gain[38:8];
  wire signed [26:0] frequency_wide = {{3{frequency_in[23]}}, frequency_in} + {slope_gain[25], slope_gain};
  wire correct_fire = slope_gain_ready && phase_gain_ready && !correct_ready;

  always @(posedge gclk) begin
    if (hit[P_SLOPE_GAIN])
      slope_gain <= small_determinant ? 26'd0 : slope_gain_product;
    if (hit[P_PHASE_GAIN])
      phase_gain <= small_determinant ? {innovation, 16'd0} : {{7{phase_gain_product[31]}}, phase_gain_product};
    if (correct_fire) begin
      phase_step <= sat24({{25{phase_step_wide[30]}}, phase_step_wide});
      slope_step <= {{6{slope_gain[25]}}, slope_gain[25:8]};
      frequency_total <= frequency_wide;
      corrected_phase <= predicted + {{9{phase_gain[38]}}, phase_gain};
    end
    if (frequency_fire)
      corrected_frequency <= sat24({{29{frequency_total[26]}}, frequency_total});
  end

  // Move Sy and Sxy onto the corrected line
  // Sy - asr(A + B, 6) is formed as asr(64*Sy + 63 - A - B, 6) to keep one carry chain
  wire [47:0] hold_first_now_y = hit[P_MOVE_Y_N] ? product_of[48*P_MOVE_Y_N +: 48] : hold_first;
  wire [49:0] corr_y_a = {{12{share_sum_y[31]}}, share_sum_y, 6'b111111};
  wire [49:0] corr_y_b = ~{{2{hold_first_now_y[47]}}, hold_first_now_y};
  wire [49:0] corr_y_c = ~{{2{product_of[48*P_MOVE_Y_X+47]}}, product_of[48*P_MOVE_Y_X +: 48]};
  wire [49:0] corr_y_sum = corr_y_a ^ corr_y_b ^ corr_y_c;
  wire [48:0] corr_y_majority = (corr_y_a[48:0] & corr_y_b[48:0]) | (corr_y_a[48:0] & corr_y_c[48:0]) | (corr_y_b[48:0] & corr_y_c[48:0]);

  wire [47:0] hold_second_now_xy = hit[P_MOVE_XY_X] ? product_of[48*P_MOVE_XY_X +: 48] : hold_second;
  wire [49:0] corr_xy_a = {{12{share_sum_xy[31]}}, share_sum_xy, 6'b111111};
  wire [49:0] corr_xy_b = ~{{2{hold_second_now_xy[47]}}, hold_second_now_xy};
  wire [49:0] corr_xy_c = ~{{2{product_of[48*P_MOVE_XY_XX+47]}}, product_of[48*P_MOVE_XY_XX +: 48]};
  wire [49:0] corr_xy_sum = corr_xy_a ^ corr_xy_b ^ corr_xy_c;
  wire [48:0] corr_xy_majority = (corr_xy_a[48:0] & corr_xy_b[48:0]) | (corr_xy_a[48:0] & corr_xy_c[48:0]) | (corr_xy_b[48:0] & corr_xy_c[48:0]);

  reg [31:0] corrected_y;
  reg [31:0] corrected_xy;
  reg [49:0] corr_y_rows_sum;
  reg [48:0] corr_y_rows_majority;
  reg [49:0] corr_xy_rows_sum;
  reg [48:0] corr_xy_rows_majority;
  reg        corr_y_rows_ready;
  reg        corr_xy_rows_ready;
  wire corrected_y_fire = corr_y_rows_ready && !corrected_y_ready;
  wire corrected_xy_fire = corr_xy_rows_ready && !corrected_xy_ready;
  wire [50:0] corr_y_total = {corr_y_rows_sum, 1'b1} + {corr_y_rows_majority, 1'b1, 1'b1};
  wire [50:0] corr_xy_total = {corr_xy_rows_sum, 1'b1} + {corr_xy_rows_majority, 1'b1, 1'b1};
  wire unused_total = &{1'b0, corr_y_total[6:0], corr_xy_total[6:0]};

  always @(posedge gclk) begin
    if (hit[P_MOVE_Y_X]) begin
      corr_y_rows_sum <= corr_y_sum;
      corr_y_rows_majority <= corr_y_majority;
    end
    if (hit[P_MOVE_XY_XX]) begin
      corr_xy_rows_sum <= corr_xy_sum;
      corr_xy_rows_majority <= corr_xy_majority;
    end
    if (corrected_y_fire)
      corrected_y <= sat32({{8{corr_y_total[50]}}, corr_y_total[50:7]});
    if (corrected_xy_fire)
      corrected_xy <= sat32({{8{corr_xy_total[50]}}, corr_xy_total[50:7]});
  end

  // Stage flags
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      predict_ready <= 1'b0;
      slope_ready <= 4'd0;
      split_ready <= 4'd0;
      residual_ready <= 4'd0;
      residual_sum_ready <= 1'b0;
      moment_ready <= 4'd0;
      moment_sum_ready <= 1'b0;
      innovation_ready <= 1'b0;
      outcome_ready <= 1'b0;
      spread_ready <= 1'b0;
      full_sum_ready <= 1'b0;
      seed_error_ready <= 1'b0;
      seed_split_ready <= 1'b0;
      seed_moment_ready <= 4'd0;
      seed_y_ready <= 1'b0;
      seed_xy_ready <= 1'b0;
      move_x_ready <= 1'b0;
      move_n_ready <= 1'b0;
      move_y_ready <= 1'b0;
      move_nn_ready <= 1'b0;
      moved_x_ready <= 1'b0;
      moved_xx_ready <= 1'b0;
      moved_xy_ready <= 1'b0;
      share_n_ready <= 1'b0;
      share_x_ready <= 1'b0;
      share_y_ready <= 1'b0;
      share_xx_ready <= 1'b0;
      share_xy_ready <= 1'b0;
      determinant_ready <= 1'b0;
      slope_num_ready <= 1'b0;
      phase_num_ready <= 1'b0;
      exponent_ready <= 1'b0;
      scale_ready <= 1'b0;
      slope_gain_ready <= 1'b0;
      phase_gain_ready <= 1'b0;
      correct_ready <= 1'b0;
      corrected_y_ready <= 1'b0;
      corrected_xy_ready <= 1'b0;
    end else if (job_take) begin
      predict_ready <= 1'b0;
      slope_ready <= 4'd0;
      split_ready <= 4'd0;
      residual_ready <= 4'd0;
      residual_sum_ready <= 1'b0;
      moment_ready <= 4'd0;
      moment_sum_ready <= 1'b0;
      innovation_ready <= 1'b0;
      outcome_ready <= 1'b0;
      spread_ready <= 1'b0;
      full_sum_ready <= 1'b0;
      seed_error_ready <= 1'b0;
      seed_split_ready <= 1'b0;
      seed_moment_ready <= 4'd0;
      seed_y_ready <= 1'b0;
      seed_xy_ready <= 1'b0;
      move_x_ready <= 1'b0;
      move_n_ready <= 1'b0;
      move_y_ready <= 1'b0;
      move_nn_ready <= 1'b0;
      moved_x_ready <= 1'b0;
      moved_xx_ready <= 1'b0;
      moved_xy_ready <= 1'b0;
      share_n_ready <= 1'b0;
      share_x_ready <= 1'b0;
      share_y_ready <= 1'b0;
      share_xx_ready <= 1'b0;
      share_xy_ready <= 1'b0;
      determinant_ready <= 1'b0;
      slope_num_ready <= 1'b0;
      phase_num_ready <= 1'b0;
      exponent_ready <= 1'b0;
      scale_ready <= 1'b0;
      slope_gain_ready <= 1'b0;
      phase_gain_ready <= 1'b0;
      correct_ready <= 1'b0;
      corrected_y_ready <= 1'b0;
      corrected_xy_ready <= 1'b0;
    end else begin
      if (hit[P_PREDICT])
        predict_ready <= 1'b1;
      slope_ready <= slope_ready | hit[P_SLOPE0 +: 4];
      split_ready <= split_ready | split_fire;
      residual_ready <= residual_ready | residual_fire;
      if (residual_sum_fire)
        residual_sum_ready <= 1'b1;
      moment_ready <= moment_ready | hit[P_MOMENT0 +: 4];
      if (moment_sum_fire)
        moment_sum_ready <= 1'b1;
      if (hit[P_INNOVATION])
        innovation_ready <= 1'b1;
      if (outcome_fire)
        outcome_ready <= 1'b1;
      if (spread_fire)
        spread_ready <= 1'b1;
      if (full_sum_fire)
        full_sum_ready <= 1'b1;
      if (seed_error_fire)
        seed_error_ready <= 1'b1;
      if (seed_split_fire)
        seed_split_ready <= 1'b1;
      seed_moment_ready <= seed_moment_ready | hit[P_SEED_MOMENT0 +: 4];
      if (seed_y_fire)
        seed_y_ready <= 1'b1;
      if (seed_xy_fire)
        seed_xy_ready <= 1'b1;
      if (hit[P_MOVE_X])
        move_x_ready <= 1'b1;
      if (hit[P_MOVE_N])
        move_n_ready <= 1'b1;
      if (hit[P_MOVE_Y])
        move_y_ready <= 1'b1;
      if (hit[P_MOVE_NN])
        move_nn_ready <= 1'b1;
      if (moved_x_fire)
        moved_x_ready <= 1'b1;
      if (moved_xx_fire)
        moved_xx_ready <= 1'b1;
      if (moved_xy_fire)
        moved_xy_ready <= 1'b1;
      if (share_n_fire)
        share_n_ready <= 1'b1;
      if (share_x_fire)
        share_x_ready <= 1'b1;
      if (share_y_fire)
        share_y_ready <= 1'b1;
      if (share_xx_fire)
        share_xx_ready <= 1'b1;
      if (share_xy_fire)
        share_xy_ready <= 1'b1;
      if (hit[P_DET_XX])
        determinant_ready <= 1'b1;
      if (slope_num_fire)
        slope_num_ready <= 1'b1;
      if (phase_num_fire)
        phase_num_ready <= 1'b1;
      if (exponent_fire)
        exponent_ready <= 1'b1;
      if (scale_fire)
        scale_ready <= 1'b1;
      if (hit[P_SLOPE_GAIN])
        slope_gain_ready <= 1'b1;
      if (hit[P_PHASE_GAIN])
        phase_gain_ready <= 1'b1;
      if (correct_fire)
        correct_ready <= 1'b1;
      if (corrected_y_fire)
        corrected_y_ready <= 1'b1;
      if (corrected_xy_fire)
        corrected_xy_ready <= 1'b1;
    end
  end

  // Flags of the split stages
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      residual_pair_ready <= 1'b0;
      moment_pair_ready <= 1'b0;
      first_ready <= 1'b0;
      full_pair_ready <= 1'b0;
      seed_mean_ready <= 1'b0;
      seed_offset_ready <= 1'b0;
      seed_y_pair_ready <= 1'b0;
      seed_xy_pair_ready <= 1'b0;
      moved_x_total_ready <= 1'b0;
      moved_xx_total_ready <= 1'b0;
      moved_xy_total_ready <= 1'b0;
      share_n_total_ready <= 1'b0;
      share_x_total_ready <= 1'b0;
      share_y_total_ready <= 1'b0;
      share_xx_total_ready <= 1'b0;
      share_xy_total_ready <= 1'b0;
      slope_nxy_ready <= 1'b0;
      phase_xxy2_ready <= 1'b0;
      frequency_ready <= 1'b0;
      corr_y_rows_ready <= 1'b0;
      corr_xy_rows_ready <= 1'b0;
      final_ready <= 1'b0;
    end else if (job_take) begin
      residual_pair_ready <= 1'b0;
      moment_pair_ready <= 1'b0;
      first_ready <= 1'b0;
      full_pair_ready <= 1'b0;
      seed_mean_ready <= 1'b0;
      seed_offset_ready <= 1'b0;
      seed_y_pair_ready <= 1'b0;
      seed_xy_pair_ready <= 1'b0;
      moved_x_total_ready <= 1'b0;
      moved_xx_total_ready <= 1'b0;
      moved_xy_total_ready <= 1'b0;
      share_n_total_ready <= 1'b0;
      share_x_total_ready <= 1'b0;
      share_y_total_ready <= 1'b0;
      share_xx_total_ready <= 1'b0;
      share_xy_total_ready <= 1'b0;
      slope_nxy_ready <= 1'b0;
      phase_xxy2_ready <= 1'b0;
      frequency_ready <= 1'b0;
      corr_y_rows_ready <= 1'b0;
      corr_xy_rows_ready <= 1'b0;
      final_ready <= 1'b0;
    end else begin
      if (residual_pair_fire)
        residual_pair_ready <= 1'b1;
      if (moment_pair_fire)
        moment_pair_ready <= 1'b1;
      if (first_fire)
        first_ready <= 1'b1;
      if (full_pair_fire)
        full_pair_ready <= 1'b1;
      if (seed_mean_fire)
        seed_mean_ready <= 1'b1;
      if (seed_offset_fire)
        seed_offset_ready <= 1'b1;
      if (seed_y_pair_fire)
        seed_y_pair_ready <= 1'b1;
      if (seed_xy_pair_fire)
        seed_xy_pair_ready <= 1'b1;
      if (moved_x_total_fire)
        moved_x_total_ready <= 1'b1;
      if (moved_xx_total_fire)
        moved_xx_total_ready <= 1'b1;
      if (moved_xy_total_fire)
        moved_xy_total_ready <= 1'b1;
      if (share_n_total_fire)
        share_n_total_ready <= 1'b1;
      if (share_x_total_fire)
        share_x_total_ready <= 1'b1;
      if (share_y_total_fire)
        share_y_total_ready <= 1'b1;
      if (share_xx_total_fire)
        share_xx_total_ready <= 1'b1;
      if (share_xy_total_fire)
        share_xy_total_ready <= 1'b1;
      if (hit[P_SLOPE_NXY])
        slope_nxy_ready <= 1'b1;
      if (hit[P_PHASE_XXY2])
        phase_xxy2_ready <= 1'b1;
      if (frequency_fire)
        frequency_ready <= 1'b1;
      if (hit[P_MOVE_Y_X])
        corr_y_rows_ready <= 1'b1;
      if (hit[P_MOVE_XY_XX])
        corr_xy_rows_ready <= 1'b1;
      if (busy && computed)
        final_ready <= 1'b1;
    end
  end

  assign computed = !enabled || (outcome_ready && seed_y_ready && seed_xy_ready && share_n_ready &&
                    share_x_ready && share_xx_ready && correct_ready && frequency_ready &&
                    corrected_y_ready && corrected_xy_ready);

  // Multiplier lanes and their operand selection
  generate
    for (j = 0; j < MULTIPLIERS; j = j + 1) begin : lanes
      wire [5:0]  index = issue_index + j;
      wire        previous = (j == 0) ? 1'b1 : lane_issue[(j == 0) ? 0 : j - 1];
      wire        square = j == 0 && square_issue;
      reg  [23:0] operand_a;
      reg  [23:0] operand_b;
      wire        start = lane_issue[j] || square;
      wire [4:0]  tag = square ? P_SQUARE : index[4:0];

      assign lane_issue[j] = previous && index < ISSUE_END && operands_ready[index[4:0]];

      // Select the operands of the product at this lane's index
      always @(*) begin
        operand_a = {16'd0, dx};
        operand_b = {16'd0, dx};
        if (!square) begin
          case (index[4:0])
            P_PREDICT: begin
              operand_a = frequency_in;
              operand_b = {16'd0, dx};
            end
            P_SLOPE0: begin
              operand_a = frequency_in;
              operand_b = {20'd0, slot_x[3:0]};
            end
            P_SLOPE1: begin
              operand_a = frequency_in;
              operand_b = {20'd0, slot_x[7:4]};
            end
            P_SLOPE2: begin
              operand_a = frequency_in;
              operand_b = {20'd0, slot_x[11:8]};
            end
            P_SLOPE3: begin
              operand_a = frequency_in;
              operand_b = {20'd0, slot_x[15:12]};
            end
            P_MOVE_X: begin
              operand_a = {16'd0, dx};
              operand_b = q_decayed_x;
            end
            P_MOVE_N: begin
              operand_a = {16'd0, dx};
              operand_b = q_decayed_n;
            end
            P_MOVE_Y: begin
              operand_a = {16'd0, dx};
              operand_b = q_decayed_y;
            end
            P_MOVE_NN: begin
              operand_a = {8'd0, dx_square};
              operand_b = q_decayed_n;
            end
            P_MOMENT0: begin
              operand_a = {20'd0, slot_x[3:0]};
              operand_b = {{4{residual[19]}}, residual[19:0]};
            end
            P_MOMENT1: begin
              operand_a = {20'd0, slot_x[7:4]};
              operand_b = {{4{residual[39]}}, residual[39:20]};
            end
            P_MOMENT2: begin
              operand_a = {20'd0, slot_x[11:8]};
              operand_b = {{4{residual[59]}}, residual[59:40]};
            end
            P_MOMENT3: begin
              operand_a = {20'd0, slot_x[15:12]};
              operand_b = {{4{residual[79]}}, residual[79:60]};
            end
            P_INNOVATION: begin
              operand_a = {{2{residual_sum[21]}}, residual_sum};
              operand_b = {11'd0, share_gain};
            end
            P_DET_NXX: begin
              operand_a = q_n;
              operand_b = q_xx;
            end
            P_DET_XX: begin
              operand_a = q_x;
              operand_b = q_x;
            end
            P_SLOPE_XY: begin
              operand_a = q_x;
              operand_b = q_y;
            end
            P_PHASE_XXY: begin
              operand_a = q_xx;
              operand_b = q_y;
            end
            P_SEED_MOMENT0: begin
              operand_a = {20'd0, slot_x[3:0]};
              operand_b = {{4{seed_residual[19]}}, seed_residual[19:0]};
            end
            P_SEED_MOMENT1: begin
              operand_a = {20'd0, slot_x[7:4]};
              operand_b = {{4{seed_residual[39]}}, seed_residual[39:20]};
            end
            P_SEED_MOMENT2: begin
              operand_a = {20'd0, slot_x[11:8]};
              operand_b = {{4{seed_residual[59]}}, seed_residual[59:40]};
            end
            P_SEED_MOMENT3: begin
              operand_a = {20'd0, slot_x[15:12]};
              operand_b = {{4{seed_residual[79]}}, seed_residual[79:60]};
            end
            P_SLOPE_NXY: begin
              operand_a = q_n;
              operand_b = q_xy;
            end
            P_PHASE_XXY2: begin
              operand_a = q_x;
              operand_b = q_xy;
            end
            P_SLOPE_GAIN: begin
              operand_a = slope_scaled;
              operand_b = {8'd0, reciprocal};
            end
            P_PHASE_GAIN: begin
              operand_a = phase_scaled;
              operand_b = {8'd0, reciprocal};
            end
            P_MOVE_Y_N: begin
              operand_a = q_n;
              operand_b = phase_step;
            end
            P_MOVE_Y_X: begin
              operand_a = slope_step;
              operand_b = q_x;
            end
            P_MOVE_XY_X: begin
              operand_a = phase_step;
              operand_b = q_x;
            end
            default: begin
              operand_a = slope_step;
              operand_b = q_xx;
            end
          endcase
        end
      end

      acr_est_multiplier lane_multiplier (
        .clk     (gclk),
        .rst_n   (rst_n),
        .start   (start),
        .tag_in  (tag),
        .a       (operand_a),
        .b       (operand_b),
        .hit     (lane_hit[31*j +: 31]),
        .product (lane_product[48*j +: 48])
      );
    end
  endgenerate

  // Select the written words by outcome
  reg [31:0] final_n;
  reg [31:0] final_x;
  reg [31:0] final_y;
  reg [31:0] final_xx;
  reg [31:0] final_xy;
  reg [31:0] final_phase;
  reg [15:0] final_fraction;
  reg [23:0] final_frequency;
  reg [15:0] final_error;
  reg        final_seeded;
  reg [3:0]  final_rejections;

  always @(*) begin
    final_n = decayed_n;
    final_x = moved_x;
    final_y = decayed_y;
    final_xx = moved_xx;
    final_xy = moved_xy;
    final_phase = predicted_phase;
    final_fraction = predicted_fraction;
    final_frequency = frequency_in;
    final_error = sat16({{7{innovation[22]}}, innovation});
    final_seeded = seeded_in;
    final_rejections = rejections_in;
    case (outcome)
      EMPTY: begin
        final_error = 16'd0;
      end
      ACCEPTED: begin
        final_n = share_sum_n;
        final_x = share_sum_x;
        final_y = corrected_y;
        final_xx = share_sum_xx;
        final_xy = corrected_xy;
        final_phase = corrected_phase[47:16];
        final_fraction = corrected_phase[15:0];
        final_frequency = corrected_frequency;
        final_rejections = 4'd0;
      end
      REJECTED: begin
        final_rejections = (rejections_in == 4'd15) ? 4'd15 : rejections_in + 4'd1;
      end
      default: begin
        final_n = {25'd0, share_n, 4'd0};
        final_x = {22'd0, share_x, 4'd0};
        final_y = seed_y;
        final_xx = {18'd0, share_xx, 4'd0};
        final_xy = seed_xy;
        final_phase = seed_phase;
        final_fraction = 16'd0;
        final_error = sat16(seed_error);
        if (outcome == SEEDED)
          final_frequency = 24'd0;
        final_seeded = 1'b1;
        final_rejections = 4'd0;
      end
    endcase
    if (!enabled) begin
      final_n = 32'd0;
      final_x = 32'd0;
      final_y = 32'd0;
      final_xx = 32'd0;
      final_xy = 32'd0;
      final_phase = 32'd0;
      final_fraction = 16'd0;
      final_frequency = 24'd0;
      final_error = 16'd0;
      final_seeded = 1'b0;
      final_rejections = 4'd0;
    end
  end

  wire [31:0] final_word3 = {final_error, 8'd0, outcome, final_seeded, final_rejections};
  wire [31:0] final_word3_written = enabled ? final_word3 : 32'd0;

  // Scale the frequency word to 2^-32 units of a tick
  wire signed [43:0] frequency_extended = {{20{final_frequency[23]}}, final_frequency};
  wire signed [43:0] frequency_left = frequency_extended <<< (5'd20 - update_exp);
  wire signed [43:0] frequency_right = frequency_extended >>> (update_exp - 5'd20);
  wire signed [43:0] frequency_scaled = (update_exp < 5'd20) ? frequency_left : frequency_right;

  // Write back and push
  // The scaled frequency is registered in every cycle and pushed once the final values have
  // stood for a cycle.
  reg [31:0] update_frequency;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      enabled <= 1'b0;
      channel <= 8'd0;
      written_low <= 1'b0;
      written_high <= 1'b0;
      pushed <= 1'b0;
      write_request <= 1'b0;
      mem_addr <= 9'd0;
      upd_push <= 1'b0;
      sweep_done <= 1'b0;
      reject_event <= 1'b0;
      square_state <= 2'd0;
    end else begin
      write_request <= write_low_now || write_high_now;
      upd_push <= push_now;
      sweep_done <= complete_now && channel == 8'd255;
      reject_event <= complete_now && enabled && outcome == REJECTED;
      if (write_low_now || write_high_now)
        mem_addr <= {write_high_now, channel};
      if (job_take) begin
        busy <= 1'b1;
        enabled <= ch_enable;
        channel <= job_channel;
        written_low <= 1'b0;
        written_high <= 1'b0;
        pushed <= 1'b0;
      end else begin
        if (complete_now)
          busy <= 1'b0;
        if (write_low_now)
          written_low <= 1'b1;
        if (write_high_now)
          written_high <= 1'b1;
        if (push_now)
          pushed <= 1'b1;
      end
      if (square_issue)
        square_state <= 2'd1;
      else if (hit[P_SQUARE] && sweep_active)
        square_state <= 2'd2;
      else if (!sweep_active && !busy)
        square_state <= 2'd0;
    end
  end

  always @(posedge gclk) begin
    if (hit[P_SQUARE])
      dx_square <= product_of[15:0];
    if (write_low_now) begin
      sums_wdata <= {final_xy, final_y, final_n};
      state_wdata <= {16'd0, final_fraction, final_phase};
    end
    if (write_high_now) begin
      sums_wdata <= {32'd0, final_xx, final_x};
      state_wdata <= {final_word3_written, {8{final_frequency[23]}}, final_frequency};
    end
    update_frequency <= sat32({{8{frequency_scaled[43]}}, frequency_scaled});
    if (push_now)
      upd_word <= {channel, update_frequency, final_phase[23:0], final_word3[7:0]};
  end

endmodule
