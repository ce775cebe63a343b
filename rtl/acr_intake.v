// Record intake
module acr_intake (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rec_valid,
  input  wire [63:0] rec_data,
  input  wire [1:0]  slot,
  input  wire        ready,
  input  wire        parity,
  input  wire [3:0]  x_pos,
  input  wire        ch_enable,
  input  wire [2:0]  ch_class,
  input  wire [19:0] class_ticks,
  input  wire [31:0] trk_dout_q,
  output reg         rec_ready,
  output wire [7:0]  ch_index,
  output wire        trk_en,
  output wire        trk_we,
  output wire [7:0]  trk_addr,
  output wire [31:0] trk_wdata,
  output wire        look_valid,
  output wire [7:0]  look_channel,
  output wire        look_parity,
  output wire        cmp_valid,
  output wire [7:0]  cmp_channel,
  output wire        cmp_parity,
  output wire [3:0]  cmp_x,
  output wire [26:0] cmp_delay,
  output reg         rec_taken,
  output reg         rec_dropped
);

  // Input register, held for cycles 0 to 3 of the record
  reg         record_valid;
  reg         record_skip;
  reg  [7:0]  record_channel;
  reg  [15:0] record_sequence;
  reg  [26:0] record_arrival;
  reg         record_parity;
  reg  [3:0]  record_x;

  // Channel table sample in cycle 2, held for cycles 3 to 6
  reg         channel_enabled;
  reg  [19:0] ticks;

  // Sequence extension in cycle 3, held for cycles 4 to 7
  reg         usable;
  reg  [7:0]  media_channel;
  reg         media_parity;
  reg  [3:0]  media_x;
  reg  [26:0] media_arrival;
  reg  [26:0] media_sequence;

  // Media time and delay, one step per cycle
  reg  [27 * 5 - 1:0] product_rows;
  reg  [26:0] product_sum;
  reg  [26:0] product_carry;
  reg  [26:0] delay;

  wire        handshake;
  wire        cycle_1;
  wire        cycle_2;
  wire        cycle_3;
  wire        sequence_borrow;
  wire [15:0] sequence_step;
  wire [15:0] upper_up;
  wire [15:0] upper_down;
  wire        step_up;
  wire        step_down;
  wire        step_none;
  wire [15:0] sequence_upper;
  wire [31:0] sequence_extended;
  wire        unused;
  wire [27 * 56 - 1:0] tree;
  wire [27 * 14 - 1:0] late_tree;

  genvar row;
  genvar level;
  genvar group;

  // Row counts of the carry-save levels: 20, 14, 10, 7, 5, 4, 3, 2
  function integer level_rows;
    input integer level_index;
    integer step;
    begin
      level_rows = 20;
      for (step = 0; step < level_index; step = step + 1)
        level_rows = 2 * (level_rows / 3) + level_rows % 3;
    end
  endfunction

  function integer level_base;
    input integer level_index;
    integer step;
    begin
      level_base = 0;
      for (step = 0; step < level_index; step = step + 1)
        level_base = level_base + level_rows(step);
    end
  endfunction

  // Mark fields that the pipeline never reads
  assign unused = &{1'b0, ch_class, rec_data[63:57], rec_data[31:27], sequence_step[14:0]};

  // Record handshake, one cycle in four
  assign handshake = rec_valid && rec_ready;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      rec_ready <= 1'b0;
    else
      rec_ready <= ready && slot == 2'd2;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      record_valid <= 1'b0;
      rec_taken <= 1'b0;
    end else begin
      if (rec_ready)
        record_valid <= rec_valid;
      rec_taken <= handshake;
    end

  // Capture the record with the parity and x of its handshake cycle
  always @(posedge clk)
    if (rec_ready) begin
      record_skip <= rec_data[56];
      record_channel <= rec_data[55:48];
      record_sequence <= rec_data[47:32];
      record_arrival <= rec_data[26:0];
      record_parity <= parity;
      record_x <= x_pos;
    end

  assign cycle_1 = record_valid && slot == 2'd1;
  assign cycle_2 = record_valid && slot == 2'd2;
  assign cycle_3 = record_valid && slot == 2'd3;

  // Channel table and tracking read
  assign ch_index = record_channel;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      channel_enabled <= 1'b0;
      rec_dropped <= 1'b0;
    end else begin
      if (cycle_2)
        channel_enabled <= ch_enable;
      rec_dropped <= cycle_2 && !ch_enable;
    end

  always @(posedge clk)
    if (cycle_2)
      ticks <= class_ticks;

  // Extend the sequence by stepping the upper half of the tracking word. The lower half
  // of the result is the record's own sequence, so no 32-bit carry chain is needed.
  assign {sequence_borrow, sequence_step} = {1'b0, record_sequence} - {1'b0, trk_dout_q[15:0]};
  assign upper_up = trk_dout_q[31:16] + 16'd1;
  assign upper_down = trk_dout_q[31:16] - 16'd1;

  // Select with AND-OR terms so that synthesis keeps the three candidates in parallel
  // rather than sharing one adder behind the select.
  assign step_up = sequence_borrow && !sequence_step[15];
  assign step_down = !sequence_borrow && sequence_step[15];
  assign step_none = sequence_borrow == sequence_step[15];
  assign sequence_upper = ({16{step_up}} & upper_up) | ({16{step_down}} & upper_down) | ({16{step_none}} & trk_dout_q[31:16]);

  assign sequence_extended = {sequence_upper, record_sequence};

  assign trk_en = cycle_1 || (cycle_3 && channel_enabled);
  assign trk_we = cycle_3;
  assign trk_addr = record_channel;
  assign trk_wdata = sequence_extended;

  // Candidate read of the record's window
  assign look_valid = cycle_3 && channel_enabled && !record_skip;
  assign look_channel = record_channel;
  assign look_parity = record_parity;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      usable <= 1'b0;
    else if (slot == 2'd3)
      usable <= look_valid;

  always @(posedge clk)
    if (slot == 2'd3) begin
      media_channel <= record_channel;
      media_parity <= record_parity;
      media_x <= record_x;
      media_arrival <= record_arrival;
      media_sequence <= sequence_extended[26:0];
    end

  // Reduce the 20 partial products of the media time to two rows in carry-save form.
  // Only the low 27 bits reach the delay, so every row is cut to 27 bits. The five rows
  // left after four levels are registered in cycle 4, and the last three levels run in cycle 5.
  generate
    for (row = 0; row < 20; row = row + 1) begin : partial
      assign tree[27 * row +: 27] = ticks[row] ? (media_sequence << row) : 27'd0;
    end

    for (level = 0; level < 4; level = level + 1) begin : reduce
      localparam integer COUNT = level_rows(level);
      localparam integer GROUPS = COUNT / 3;
      localparam integer BASE = level_base(level);
      localparam integer NEXT = level_base(level + 1);

      for (group = 0; group < GROUPS; group = group + 1) begin : compress
        wire [26:0] first = tree[27 * (BASE + 3 * group) +: 27];
        wire [26:0] second = tree[27 * (BASE + 3 * group + 1) +: 27];
        wire [26:0] third = tree[27 * (BASE + 3 * group + 2) +: 27];
        wire [25:0] majority = (first[25:0] & second[25:0]) | (first[25:0] & third[25:0]) | (second[25:0] & third[25:0]);

        assign tree[27 * (NEXT + 2 * group) +: 27] = first ^ second ^ third;
        assign tree[27 * (NEXT + 2 * group + 1) +: 27] = {majority, 1'b0};
      end

      for (row = 3 * GROUPS; row < COUNT; row = row + 1) begin : pass
        assign tree[27 * (NEXT + row - GROUPS) +: 27] = tree[27 * (BASE + row) +: 27];
      end
    end

    assign late_tree[0 +: 27 * 5] = product_rows;

    for (level = 4; level < 7; level = level + 1) begin : reduce_late
      localparam integer COUNT = level_rows(level);
      localparam integer GROUPS = COUNT / 3;
      localparam integer BASE = level_base(level) - level_base(4);
      localparam integer NEXT = level_base(level + 1) - level_base(4);

      for (group = 0; group < GROUPS; group = group + 1) begin : compress
        wire [26:0] first = late_tree[27 * (BASE + 3 * group) +: 27];
        wire [26:0] second = late_tree[27 * (BASE + 3 * group + 1) +: 27];
        wire [26:0] third = late_tree[27 * (BASE + 3 * group + 2) +: 27];
        wire [25:0] majority = (first[25:0] & second[25:0]) | (first[25:0] & third[25:0]) | (second[25:0] & third[25:0]);

        assign late_tree[27 * (NEXT + 2 * group) +: 27] = first ^ second ^ third;
        assign late_tree[27 * (NEXT + 2 * group + 1) +: 27] = {majority, 1'b0};
      end

      for (row = 3 * GROUPS; row < COUNT; row = row + 1) begin : pass
        assign late_tree[27 * (NEXT + row - GROUPS) +: 27] = late_tree[27 * (BASE + row) +: 27];
      end
    end
  endgenerate

  always @(posedge clk)
    product_rows <= tree[27 * 51 +: 27 * 5];

  always @(posedge clk) begin
    product_sum <= late_tree[27 * 12 +: 27];
    product_carry <= late_tree[27 * 13 +: 27];
  end

  // Subtract both rows of the media time from the arrival in cycle 6
  always @(posedge clk)
    delay <= media_arrival - product_sum - product_carry;

  // Compare request
  assign cmp_valid = usable && slot == 2'd3;
  assign cmp_channel = media_channel;
  assign cmp_parity = media_parity;
  assign cmp_x = media_x;
  assign cmp_delay = delay;

endmodule
