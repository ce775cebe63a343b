// Estimator multiplier lane

module acr_est_multiplier (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [4:0]  tag_in,
  input  wire [23:0] a,
  input  wire [23:0] b,
  output reg  [30:0] hit,
  output reg  [47:0] product
);

  // Sign-extension constant of the twelve Booth rows, -sum(2^(24+2j)) modulo 2^48
  localparam [47:0] SIGN_CONSTANT = 48'haaaaab000000;

  reg        operand_valid;
  reg [4:0]  operand_tag;
  reg [23:0] multiplicand;
  reg [23:0] multiplier_bits;
  reg [30:0] tree_hit;
  reg [47:0] tree_sum;
  reg [47:0] tree_carry;

  wire [24:0] multiplier_padded = {multiplier_bits, 1'b0};
  wire [11:0] negate;
  wire [48*12-1:0] rows;

  function [95:0] compress;
    input [47:0] x;
    input [47:0] y;
    input [47:0] z;
    reg [46:0] majority;
    begin
      majority = (x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]);
      compress = {majority, 1'b0, x ^ y ^ z};
    end
  endfunction

  // Register the operands
  // The tag is decoded to one bit per product a stage early, so that the estimator's
  // product routing starts from flip-flops.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
      tree_hit <= 31'd0;
      hit <= 31'd0;
    end else begin
      operand_valid <= start;
      tree_hit <= operand_valid ? 31'd1 << operand_tag : 31'd0;
      hit <= tree_hit;
    end
  end

  always @(posedge clk) begin
    operand_tag <= tag_in;
    multiplicand <= a;
    multiplier_bits <= b;
  end

  // Form the radix-4 Booth rows
  genvar j;
  generate
    for (j = 0; j < 12; j = j + 1) begin : booth
      wire [2:0]  group = multiplier_padded[2*j+2:2*j];
      wire        one = group[1] ^ group[0];
      wire        two = (group[2] & ~group[1] & ~group[0]) | (~group[2] & group[1] & group[0]);
      wire [24:0] magnitude = one ? {multiplicand[23], multiplicand} : (two ? {multiplicand, 1'b0} : 25'd0);
      wire [24:0] partial = magnitude ^ {25{negate[j]}};
      wire [24:0] row_bits = {~partial[24], partial[23:0]};
      assign negate[j] = group[2] & ~(group[1] & group[0]);
      if (j == 0) begin : first
        assign rows[47:0] = {23'd0, row_bits};
      end else begin : other
        // The previous row's negation bit sits in the gap below this row
        wire [47:0] shifted = {23'd0, row_bits} << (2 * j);
        assign rows[48*j +: 48] = shifted | ({47'd0, negate[j-1]} << (2 * j - 2));
      end
    end
  endgenerate

  // Reduce thirteen rows to two
  wire [47:0] last_row = SIGN_CONSTANT | ({47'd0, negate[11]} << 22);

  wire [95:0] level1_0 = compress(rows[0 +: 48], rows[48 +: 48], rows[96 +: 48]);
  wire [95:0] level1_1 = compress(rows[144 +: 48], rows[192 +: 48], rows[240 +: 48]);
  wire [95:0] level1_2 = compress(rows[288 +: 48], rows[336 +: 48], rows[384 +: 48]);
  wire [95:0] level1_3 = compress(rows[432 +: 48], rows[480 +: 48], rows[528 +: 48]);

  wire [95:0] level2_0 = compress(level1_0[47:0], level1_0[95:48], level1_1[47:0]);
  wire [95:0] level2_1 = compress(level1_1[95:48], level1_2[47:0], level1_2[95:48]);
  wire [95:0] level2_2 = compress(level1_3[47:0], level1_3[95:48], last_row);

  wire [95:0] level3_0 = compress(level2_0[47:0], level2_0[95:48], level2_1[47:0]);
  wire [95:0] level3_1 = compress(level2_1[95:48], level2_2[47:0], level2_2[95:48]);

  wire [95:0] level4_0 = compress(level3_0[47:0], level3_0[95:48], level3_1[47:0]);

  wire [95:0] level5_0 = compress(level4_0[47:0], level4_0[95:48], level3_1[95:48]);

  always @(posedge clk) begin
    tree_sum <= level5_0[47:0];
    tree_carry <= level5_0[95:48];
  end

  // Add the final two rows
  always @(posedge clk)
    product <= tree_sum + tree_carry;

endmodule
