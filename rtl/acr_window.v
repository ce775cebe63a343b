// Window timer and slot counter
module acr_window (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        run,
  input  wire [4:0]  window_exp,
  input  wire        sweep_done,
  output reg  [1:0]  slot,
  output wire        init_en,
  output wire [8:0]  init_addr,
  output wire        ready,
  output reg         parity,
  output wire [3:0]  x_pos,
  output reg         sweep_start,
  output reg         sweep_active,
  output reg  [7:0]  dx,
  output reg  [4:0]  sweep_exp,
  output reg         overrun_event,
  output reg  [15:0] sweep_cycles
);

  reg         initialising;
  reg  [8:0]  init_count;
  reg  [4:0]  exponent;
  reg  [23:0] count;
  reg  [28:0] length;
  reg  [28:0] length_last;
  reg         held;
  reg  [15:0] elapsed;

  reg         window_end;
  wire [23:0] limit;
  wire [23:0] end_count;
  wire        flip;
  wire [4:0]  unit_shift;
  wire [28:0] length_next;
  wire [28:0] last_units;

  // Memory initialisation
  assign init_en = initialising;
  assign init_addr = init_count;
  assign ready = !initialising;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      initialising <= 1'b1;
      init_count <= 9'd0;
    end else if (initialising) begin
      init_count <= init_count + 9'd1;
      if (init_count == 9'd511)
        initialising <= 1'b0;
    end

  // Slot counter, 0 in the first cycle after initialisation
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      slot <= 2'd0;
    else if (initialising)
      slot <= 2'd0;
    else
      slot <= slot + 2'd1;

  // Window exponent, taken while stopped and at every flip
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      exponent <= 5'd20;
    else if (!run || flip)
      exponent <= window_exp;

  assign limit = ~(24'hffffff << exponent);
  assign end_count = limit ^ 24'd1;
  assign flip = run && window_end && !sweep_active;

  // Flag the end of the window a cycle ahead
  // Keep the compare off the flip, which enables registers across the whole core.
  // A restarted count is below the limit because W is at least 14. The count before the last
  // is the limit with bit 0 cleared, which needs no incrementer.
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      window_end <= 1'b0;
    else if (!run || flip)
      window_end <= 1'b0;
    else
      window_end <= window_end || count == end_count;

  // Window timer, held at its last value while a sweep runs
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      count <= 24'd0;
    else if (!run || flip)
      count <= 24'd0;
    else if (!window_end)
      count <= count + 24'd1;

  // Arrival position in units of 2^(W-4) cycles
  assign unit_shift = exponent - 5'd4;
  assign x_pos = count[unit_shift +: 4];

  // Actual window length, holds included
  assign length_next = (&length) ? length : length + 29'd1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      length <= 29'd0;
    else if (!run || flip)
      length <= 29'd0;
    else
      length <= length_next;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      length_last <= 29'd0;
    else if (flip)
      length_last <= length_next;

  // Exponent of the window being closed, for the sweep's frequency words
  // Taken at the flip from the closing window's own exponent, as dx is, so a WINDOW write made
  // while run is set reaches no update before the sweep that follows the next flip.
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      sweep_exp <= 5'd20;
    else if (flip)
      sweep_exp <= exponent;

  // Sweep constant from the window before the closing one
  assign last_units = length_last >> unit_shift;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      dx <= 8'd0;
    else if (flip)
      dx <= (|last_units[28:8]) ? 8'hff : last_units[7:0];

  // Parity
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      parity <= 1'b0;
    else if (flip)
      parity <= !parity;

  // Overrun, one event per held window
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      held <= run && window_end && sweep_active;
      overrun_event <= run && window_end && sweep_active && !held;
    end

  // Sweep sequencing
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      sweep_active <= 1'b0;
    else if (flip)
      sweep_active <= 1'b1;
    else if (sweep_done)
      sweep_active <= 1'b0;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      elapsed <= 16'd0;
    else if (flip)
      elapsed <= 16'd1;
    else if (sweep_active && !(&elapsed))
      elapsed <= elapsed + 16'd1;

  // Start the sweep once the last record of the old parity has written its slots
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      sweep_start <= 1'b0;
    else
      sweep_start <= sweep_active && elapsed == 16'd11;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      sweep_cycles <= 16'd0;
    else if (sweep_active && sweep_done)
      sweep_cycles <= elapsed;

endmodule
