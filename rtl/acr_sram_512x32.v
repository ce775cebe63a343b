// SRAM wrapper, 512 x 32
module acr_sram_512x32 (
  input  wire        clk,
  input  wire        csb,
  input  wire        web,
  input  wire [8:0]  addr,
  input  wire [31:0] din,
  output reg  [31:0] dout_q
);

  wire [31:0] dout;
  wire [31:0] dout_unused;

  // Tie off port 1 because every access uses port 0
  sky130_sram_2kbyte_1rw1r_32x512_8 macro (
    .clk0   (clk),
    .csb0   (csb),
    .web0   (web),
    .wmask0 (4'hf),
    .addr0  (addr),
    .din0   (din),
    .dout0  (dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  (dout_unused)
  );

  // Read data arrives after the falling edge, so capture it with no logic in front
  always @(posedge clk)
    dout_q <= dout;

endmodule
