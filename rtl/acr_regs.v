// Register bank and indirect engine
module acr_regs (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         reg_req,
  input  wire [11:2]  reg_addr,
  input  wire         reg_write,
  input  wire [31:0]  reg_wdata,
  output reg  [31:0]  reg_rdata,

  output reg          run,
  output reg  [4:0]   window_exp,
  output reg  [1:0]   forget_k,
  output reg  [18:0]  threshold,
  output reg  [3:0]   reacquire,

  input  wire [7:0]   ch_index_a,
  output wire         ch_enable_a,
  output wire [2:0]   ch_class_a,
  output wire [19:0]  class_ticks_a,
  input  wire [7:0]   ch_index_b,
  output wire         ch_enable_b,

  input  wire         ready,
  input  wire         parity,
  input  wire         sweep_active,
  input  wire         overrun_event,
  input  wire [15:0]  sweep_cycles,
  input  wire         rec_taken,
  input  wire         rec_dropped,
  input  wire         reject_event,

  input  wire         acc_held_valid,
  input  wire [7:0]   acc_held_channel,
  input  wire         est_held_valid,
  input  wire [7:0]   est_held_channel,

  input  wire [1:0]   slot,
  input  wire         trk_gnt,
  input  wire         cand_gnt,
  input  wire         sums_gnt,
  input  wire         state_gnt,
  input  wire [31:0]  trk_dout_q,
  input  wire [127:0] cand_dout_q,
  input  wire [95:0]  sums_dout_q,
  input  wire [63:0]  state_dout_q,
  output wire         eng_trk_en,
  output wire         eng_trk_we,
  output wire         eng_cand_en,
  output wire         eng_sums_en,
  output wire         eng_sums_we,
  output wire         eng_state_en,
  output wire         eng_state_we,
  output wire [8:0]   eng_addr,
  output wire [31:0]  eng_wdata,
  output wire [1:0]   eng_sel
);

  localparam [4:0] ID           = 5'd0;
  localparam [4:0] CONTROL      = 5'd1;
  localparam [4:0] WINDOW       = 5'd2;
  localparam [4:0] FORGET       = 5'd3;
  localparam [4:0] THRESHOLD    = 5'd4;
  localparam [4:0] REACQUIRE    = 5'd5;
  localparam [4:0] STATUS       = 5'd6;
  localparam [4:0] OVERRUNS     = 5'd7;
  localparam [4:0] RECORDS      = 5'd8;
  localparam [4:0] DROPPED      = 5'd9;
  localparam [4:0] REJECTS      = 5'd10;
  localparam [4:0] SWEEP_CYCLES = 5'd11;
  localparam [4:0] IND_CMD      = 5'd12;
  localparam [4:0] IND_WDATA    = 5'd13;
  localparam [4:0] IND_RDATA    = 5'd14;
  localparam [4:0] IND_STATUS   = 5'd15;

  localparam [31:0] BLOCK_ID = 32'h41435231;

  localparam [1:0] TRACKING   = 2'd0;
  localparam [1:0] CANDIDATES = 2'd1;
  localparam [1:0] SUMS       = 2'd2;
  localparam [1:0] STATE      = 2'd3;

  // Register the address decode
  // The bridge strobes a cycle after it copies the address, and holds the copy until the
  // access ends, so the decode is settled by the strobe.
  wire [4:0] address_index;
  reg        low_space;
  reg        channel_space;
  reg        config_space;
  reg        class_space;
  reg  [4:0] index;
  reg  [3:0] group_index;
  wire [3:0] entry_index;

  assign address_index = reg_addr[6:2];
  assign entry_index = index[3:0];

  always @(posedge clk) begin
    low_space <= reg_addr[11:7] == 5'd0;
    channel_space <= reg_addr[11:10] == 2'b01;
    config_space <= reg_addr[11:7] == 5'd0
                 && ((address_index >= CONTROL && address_index <= REACQUIRE) || address_index == IND_WDATA);
    class_space <= reg_addr[11:7] == 5'd0 && address_index[4:3] == 2'b10;
    index <= address_index;
    group_index <= reg_addr[9:6];
  end

  // Qualify the decode with the strobe
  wire write;
  wire low_write;
  wire channel_write;
  wire config_write;
  wire class_write;

  assign write = reg_req && reg_write;
  assign low_write = write && low_space;
  assign channel_write = write && channel_space;
  assign config_write = write && config_space;
  assign class_write = write && class_space;

  // Clamp written configuration values
  wire [4:0] window_value;
  wire [1:0] forget_value;
  wire [3:0] reacquire_value;

  assign window_value = (reg_wdata[4:0] < 5'd14) ? 5'd14 :
                        (reg_wdata[4:0] > 5'd24) ? 5'd24 : reg_wdata[4:0];
  assign forget_value = (reg_wdata[1:0] == 2'd0) ? 2'd1 : reg_wdata[1:0];
  assign reacquire_value = (reg_wdata[3:0] == 4'd0) ? 4'd1 : reg_wdata[3:0];

  // Configuration registers
  // Every gate is also open while reset is held, so that the flip-flops behind it take their
  // reset values in a two-state simulation that starts with reset already low.
  wire       config_clk;
  reg [31:0] ind_wdata;

  acr_clock_gate config_gate (
    .clk         (clk),
    .enable      (config_write || !rst_n),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always @(posedge config_clk or negedge rst_n)
    if (!rst_n) begin
      run <= 1'b0;
      window_exp <= 5'd20;
      forget_k <= 2'd2;
      threshold <= 19'd8192;
      reacquire <= 4'd4;
      ind_wdata <= 32'd0;
    end else if (config_write) begin
      if (index == CONTROL)
        run <= reg_wdata[0];
      if (index == WINDOW)
        window_exp <= window_value;
      if (index == FORGET)
        forget_k <= forget_value;
      if (index == THRESHOLD)
        threshold <= reg_wdata[18:0];
      if (index == REACQUIRE)
        reacquire <= reacquire_value;
      if (index == IND_WDATA)
        ind_wdata <= reg_wdata;
    end

  // Payload class table
  wire class_clk;

  acr_clock_gate class_gate (
    .clk         (clk),
    .enable      (class_write || !rst_n),
    .test_enable (scan_en),
    .gclk        (class_clk)
  );

  wire [19:0] class_word [0:7];
  wire [19:0] class_read;

  assign class_read = class_word[index[2:0]];

  genvar class_index;
  generate
    for (class_index = 0; class_index < 8; class_index = class_index + 1) begin : class_entry
      reg [19:0] ticks;

      assign class_word[class_index] = ticks;

      always @(posedge class_clk or negedge rst_n)
        if (!rst_n)
          ticks <= 20'd0;
        else if (class_write && index[2:0] == class_index)
          ticks <= reg_wdata[19:0];
    end
  endgenerate

  // Channel table, one clock gate per group of 16 entries
  wire [1023:0] channel_table;
  wire [63:0]   group_read_a;
  wire [15:0]   group_read_b;
  wire [63:0]   group_read_ahb;

  genvar group;
  genvar entry;
  generate
    for (group = 0; group < 16; group = group + 1) begin : channel_group
      wire group_write;
      wire group_clk;

      assign group_write = channel_write && group_index == group;

      acr_clock_gate gate (
        .clk         (clk),
        .enable      (group_write || !rst_n),
        .test_enable (scan_en),
        .gclk        (group_clk)
      );

      for (entry = 0; entry < 16; entry = entry + 1) begin : channel_entry
        reg [3:0] value;

        always @(posedge group_clk or negedge rst_n)
          if (!rst_n)
            value <= 4'd0;
          else if (group_write && entry_index == entry)
            value <= reg_wdata[3:0];

        assign channel_table[(group * 16 + entry) * 4 +: 4] = value;
      end

      // Select within the group for both read ports and the register read
      wire [63:0] entries;
      wire        forward_a;
      wire        forward_b;
      reg  [3:0]  read_a;
      reg         read_b;
      reg  [3:0]  read_ahb;

      assign entries = channel_table[group * 64 +: 64];
      assign forward_a = group_write && entry_index == ch_index_a[3:0];
      assign forward_b = group_write && entry_index == ch_index_b[3:0];

      always @(posedge clk or negedge rst_n)
        if (!rst_n) begin
          read_a <= 4'd0;
          read_b <= 1'b0;
        end else begin
          read_a <= forward_a ? reg_wdata[3:0] : entries[{ch_index_a[3:0], 2'b00} +: 4];
          read_b <= forward_b ? reg_wdata[0] : entries[{ch_index_b[3:0], 2'b00}];
        end

      always @(posedge clk)
        read_ahb <= entries[{entry_index, 2'b00} +: 4];

      assign group_read_a[group * 4 +: 4] = read_a;
      assign group_read_b[group] = read_b;
      assign group_read_ahb[group * 4 +: 4] = read_ahb;
    end
  endgenerate

  // Channel table read port for the intake, two cycles behind its index.
  // Only the group step forwards the write landing on its edge, and the class ticks are registered
  // with the entry. The intake's sample in cycle 2 then holds every write to either table up to the
  // end of cycle 0 and none that lands at the end of cycle 1.
  wire [3:0]  entry_a;
  reg  [3:0]  channel_a;
  reg  [19:0] ticks_a;

  assign entry_a = group_read_a[{ch_index_a[7:4], 2'b00} +: 4];

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      channel_a <= 4'd0;
      ticks_a <= 20'd0;
    end else begin
      channel_a <= entry_a;
      ticks_a <= class_word[entry_a[3:1]];
    end

  assign ch_enable_a = channel_a[0];
  assign ch_class_a = channel_a[3:1];
  assign class_ticks_a = ticks_a;

  // Channel table read port for the estimator, two cycles behind its index.
  // Both steps forward a write landing on their edge, so the enable equals the entry of its own
  // cycle once the index has been held for two cycles. The accumulator holds its channel from
  // four cycles before the job is offered until the job is taken.
  wire enable_forward;
  reg  enable_b;

  assign enable_forward = channel_write && {group_index, entry_index} == ch_index_b;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      enable_b <= 1'b0;
    else
      enable_b <= enable_forward ? reg_wdata[0] : group_read_b[ch_index_b[7:4]];

  assign ch_enable_b = enable_b;

  // Status and counters
  reg        overrun;
  reg [15:0] overruns;
  wire [31:0] records;
  wire [31:0] dropped;
  wire [31:0] rejects;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      overrun <= 1'b0;
    else if (overrun_event)
      overrun <= 1'b1;
    else if (low_write && index == STATUS && reg_wdata[1])
      overrun <= 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      overruns <= 16'd0;
    else if (overrun_event && !(&overruns))
      overruns <= overruns + 16'd1;

  acr_counter records_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .count (rec_taken),
    .value (records)
  );

  acr_counter dropped_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .count (rec_dropped),
    .value (dropped)
  );

  acr_counter rejects_counter (
    .clk   (clk),
    .rst_n (rst_n),
    .count (reject_event),
    .value (rejects)
  );

  // Indirect command state
  reg        busy;
  reg        error;
  reg        issued;
  reg [1:0]  target;
  reg [2:0]  word;
  reg        to_write;
  reg [7:0]  channel;
  reg        half;
  reg [31:0] data;

  // Indirect command check
  wire [2:0] new_target;
  wire [2:0] new_word;
  wire       new_write;
  wire       command;
  wire       refused;

  assign new_target = reg_wdata[11:9];
  assign new_word = reg_wdata[14:12];
  assign new_write = reg_wdata[16];
  assign command = low_write && index == IND_CMD;

  assign refused = busy
                || new_target[2]
                || (new_target[1:0] == TRACKING && new_word != 3'd0)
                || (new_target[1:0] == CANDIDATES && (new_write || new_word[2]))
                || (new_target[1:0] == SUMS && new_word > 3'd5)
                || (new_target[1:0] == STATE && new_word[2]);

  // Indirect command register
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      target <= 2'd0;
      word <= 3'd0;
      to_write <= 1'b0;
    end else if (command && !refused) begin
      target <= new_target[1:0];
      word <= new_word;
      to_write <= new_write;
    end

  // Take the half from the parity for candidates and from the word for sums and state
  always @(posedge clk)
    if (command && !refused) begin
      channel <= reg_wdata[7:0];
      half <= (new_target[1:0] == CANDIDATES) ? reg_wdata[8] : new_word[0];
      data <= ind_wdata;
    end

  // Memory access, only in the slots and cycles the engine may use
  wire held;
  wire go_tracking;
  wire go_candidates;
  wire go_sums;
  wire go_state;
  wire go;

  assign held = (acc_held_valid && acc_held_channel == channel)
             || (est_held_valid && est_held_channel == channel);

  assign go_tracking = busy && !issued && target == TRACKING && trk_gnt && slot == 2'd0;
  assign go_candidates = busy && !issued && target == CANDIDATES && cand_gnt && !slot[0];
  assign go_sums = busy && !issued && target == SUMS && sums_gnt && !held;
  assign go_state = busy && !issued && target == STATE && state_gnt && !held;
  assign go = go_tracking || go_candidates || go_sums || go_state;

  assign eng_trk_en = go_tracking;
  assign eng_trk_we = to_write;
  assign eng_cand_en = go_candidates;
  assign eng_sums_en = go_sums;
  assign eng_sums_we = to_write;
  assign eng_state_en = go_state;
  assign eng_state_we = to_write;
  assign eng_addr = {half, channel};
  assign eng_wdata = data;
  assign eng_sel = (target == CANDIDATES) ? word[1:0] :
                   (target == SUMS) ? word[2:1] : {1'b0, word[1]};

  // Read data arrives two cycles after the access
  reg  [1:0]  read_wait;
  reg  [31:0] read_word;
  reg  [31:0] ind_rdata;

  always @(*)
    case (target)
      TRACKING:   read_word = trk_dout_q;
      CANDIDATES: read_word = cand_dout_q[word[1:0] * 32 +: 32];
      SUMS:       read_word = sums_dout_q[word[2:1] * 32 +: 32];
      default:    read_word = state_dout_q[word[1] * 32 +: 32];
    endcase

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_wait <= 2'd0;
    else
      read_wait <= {read_wait[0], go && !to_write};

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      ind_rdata <= 32'd0;
    else if (read_wait[1])
      ind_rdata <= read_word;

  // Busy from an accepted command until its write is issued or its read data is taken
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy <= 1'b0;
      issued <= 1'b0;
    end else if (command && !refused) begin
      busy <= 1'b1;
      issued <= 1'b0;
    end else if (go && to_write) begin
      busy <= 1'b0;
    end else if (go) begin
      issued <= 1'b1;
    end else if (read_wait[1]) begin
      busy <= 1'b0;
      issued <= 1'b0;
    end

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      error <= 1'b0;
    else if (command)
      error <= refused;

  // Register the read data one cycle after the strobe.
  // A channel entry comes through its group's register, and every other word through low_read,
  // both taken at the end of the strobe cycle from the bridge's stable address. The table cannot
  // change meanwhile, because only the bridge writes it.
  reg        read_step;
  reg [31:0] low_word;
  reg [31:0] low_read;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      read_step <= 1'b0;
    else
      read_step <= reg_req;

  always @(*)
    case (index)
      ID:           low_word = BLOCK_ID;
      CONTROL:      low_word = {31'd0, run};
      WINDOW:       low_word = {27'd0, window_exp};
      FORGET:       low_word = {30'd0, forget_k};
      THRESHOLD:    low_word = {13'd0, threshold};
      REACQUIRE:    low_word = {28'd0, reacquire};
      STATUS:       low_word = {28'd0, parity, sweep_active, overrun, ready};
      OVERRUNS:     low_word = {16'd0, overruns};
      RECORDS:      low_word = records;
      DROPPED:      low_word = dropped;
      REJECTS:      low_word = rejects;
      SWEEP_CYCLES: low_word = {16'd0, sweep_cycles};
      IND_WDATA:    low_word = ind_wdata;
      IND_RDATA:    low_word = ind_rdata;
      IND_STATUS:   low_word = {30'd0, error, busy};
      default:      low_word = index[4:3] == 2'b10 ? {12'd0, class_read} : 32'd0;
    endcase

  always @(posedge clk)
    low_read <= low_space ? low_word : 32'd0;

  always @(posedge clk)
    if (read_step)
      reg_rdata <= channel_space ? {28'd0, group_read_ahb[{group_index, 2'b00} +: 4]} : low_read;

endmodule
