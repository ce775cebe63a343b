// Sweep accumulator

module acr_accumulator (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         sweep_start,
  input  wire         parity,
  input  wire [1:0]   forget_k,
  input  wire [127:0] cand_dout_q,
  input  wire [95:0]  sums_dout_q,
  input  wire [63:0]  state_dout_q,
  input  wire [1:0]   slot,
  input  wire         job_take,
  output reg          cand_en,
  output reg          cand_we,
  output reg  [8:0]   cand_addr,
  output reg          sums_en,
  output reg          state_en,
  output reg  [8:0]   mem_addr,
  output reg          job_valid,
  output wire [7:0]   job_channel,
  output reg  [127:0] job_cand,
  output reg  [2:0]   job_nw,
  output reg  [5:0]   job_x,
  output reg  [9:0]   job_xx,
  output reg  [159:0] job_sums,
  output reg  [127:0] job_state,
  output wire         held_valid,
  output wire [7:0]   held_channel
);

  reg        walking;
  reg  [7:0] next_channel;
  reg  [7:0] read_channel;
  reg  [4:0] read_step;

  // Start a read in the next phase 0 once the job register is free
  wire in_flight = |read_step;
  wire start_read = walking && slot == 2'd3 && !in_flight && (!job_valid || job_take);

  assign job_channel = read_channel;
  assign held_valid = in_flight || job_valid;
  assign held_channel = read_channel;

  function [31:0] decay;
    input [31:0] sum;
    input [1:0]  shift;
    reg   [31:0] part;
    begin
      part = $signed(sum) >>> shift;
      decay = sum - part;
    end
  endfunction

  function [7:0] square;
    input [3:0] x;
    begin
      case (x)
        4'd0:    square = 8'd0;
        4'd1:    square = 8'd1;
        4'd2:    square = 8'd4;
        4'd3:    square = 8'd9;
        4'd4:    square = 8'd16;
        4'd5:    square = 8'd25;
        4'd6:    square = 8'd36;
        4'd7:    square = 8'd49;
        4'd8:    square = 8'd64;
        4'd9:    square = 8'd81;
        4'd10:   square = 8'd100;
        4'd11:   square = 8'd121;
        4'd12:   square = 8'd144;
        4'd13:   square = 8'd169;
        4'd14:   square = 8'd196;
        default: square = 8'd225;
      endcase
    end
  endfunction

  // Walk the channels
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking <= 1'b0;
      next_channel <= 8'd0;
      read_channel <= 8'd0;
      read_step <= 5'd0;
    end else begin
      read_step <= {read_step[3:0], start_read};
      if (sweep_start) begin
        walking <= 1'b1;
        next_channel <= 8'd0;
      end else if (start_read) begin
        read_channel <= next_channel;
        next_channel <= next_channel + 8'd1;
        if (next_channel == 8'd255)
          walking <= 1'b0;
      end
    end
  end

  // Memory requests, one phase ahead of their cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_en <= 1'b0;
      cand_we <= 1'b0;
      cand_addr <= 9'd0;
      sums_en <= 1'b0;
      state_en <= 1'b0;
      mem_addr <= 9'd0;
    end else begin
      cand_en <= start_read || read_step[1];
      cand_we <= read_step[1];
      sums_en <= start_read || read_step[0];
      state_en <= start_read || read_step[0];
      if (start_read) begin
        cand_addr <= {~parity, next_channel};
        mem_addr <= {1'b0, next_channel};
      end
      if (read_step[0])
        mem_addr <= {1'b1, read_channel};
    end
  end

  // Share of the window and decayed sums
  reg [2:0] count;
  reg [5:0] sum_x;
  reg [9:0] sum_xx;
  integer i;

  always @(*) begin
    count = 3'd0;
    sum_x = 6'd0;
    sum_xx = 10'd0;
    for (i = 0; i < 4; i = i + 1) begin
      if (job_cand[32*i+31]) begin
        count = count + 3'd1;
        sum_x = sum_x + {2'd0, job_cand[32*i+27 +: 4]};
        sum_xx = sum_xx + {2'd0, square(job_cand[32*i+27 +: 4])};
      end
    end
  end

  // Copy the forgetting shift beside each word's decay, one copy for each sums macro
  // The register bank sits across the hub, and one copy fanned out through 3.7 ns of buffers
  // to the decay muxes of all three words. The copies are kept apart in synthesis.
  // A channel's two halves are decayed in successive cycles, so the copies hold from the
  // start of its read to the decay of its second half: the channel takes one k whole.
  (* keep *) reg [1:0] forget_shift0;
  (* keep *) reg [1:0] forget_shift1;
  (* keep *) reg [1:0] forget_shift2;

  // Register the state words once more, and the sums decayed
  // Give the wire from these macros, more than 2 mm away, a cycle of its own. The decay goes
  // into this cycle because the wire on to the job register takes most of the next one.
  reg [95:0] sums_decayed;
  reg [63:0] state_read;

  always @(posedge clk) begin
    sums_decayed[31:0] <= decay(sums_dout_q[31:0], forget_shift0);
    sums_decayed[63:32] <= decay(sums_dout_q[63:32], forget_shift1);
    sums_decayed[95:64] <= decay(sums_dout_q[95:64], forget_shift2);
    state_read <= state_dout_q;
  end

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      forget_shift0 <= 2'd2;
      forget_shift1 <= 2'd2;
      forget_shift2 <= 2'd2;
    end else if (!in_flight) begin
      forget_shift0 <= forget_k;
      forget_shift1 <= forget_k;
      forget_shift2 <= forget_k;
    end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      job_valid <= 1'b0;
    else if (read_step[4])
      job_valid <= 1'b1;
    else if (job_take)
      job_valid <= 1'b0;
  end

  // Capture the slots, then half 0 with the window's share, then half 1
  // The share is formed from the captured slots, because the candidate read registers
  // stand beside their macros in ring 1.
  always @(posedge clk) begin
    if (read_step[2])
      job_cand <= cand_dout_q;
    if (read_step[3]) begin
      job_nw <= count;
      job_x <= sum_x;
      job_xx <= sum_xx;
      job_sums[31:0] <= sums_decayed[31:0];
      job_sums[95:64] <= sums_decayed[63:32];
      job_sums[159:128] <= sums_decayed[95:64];
      job_state[31:0] <= state_read[31:0];
      job_state[95:64] <= state_read[63:32];
    end
    if (read_step[4]) begin
      job_sums[63:32] <= sums_decayed[31:0];
      job_sums[127:96] <= sums_decayed[63:32];
      job_state[63:32] <= state_read[31:0];
      job_state[127:96] <= state_read[63:32];
    end
  end

endmodule
