// Reset synchroniser with test bypass
module acr_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire rst_n_out
);

  reg meta;
  reg held;

  // Assert at once, release two edges later
  always @(posedge clk or negedge rst_n_in)
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end

  // Hand the reset pin straight through in test mode so scan controls every flip-flop
  assign rst_n_out = test_mode ? rst_n_in : held;

endmodule
