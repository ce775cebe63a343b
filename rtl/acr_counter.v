// Event counter in two halves
module acr_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        count,
  output wire [31:0] value
);

  reg [15:0] low;
  reg [15:0] high;
  reg        low_full;

  // Flag the lower half at all ones a cycle ahead, so that no carry runs through all 32 bits
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      low <= 16'd0;
      high <= 16'd0;
      low_full <= 1'b0;
    end else begin
      if (count) begin
        low <= low + 16'd1;
        if (low_full)
          high <= high + 16'd1;
      end
      low_full <= count ? low == 16'hfffe : low == 16'hffff;
    end

  assign value = {high, low};

endmodule
