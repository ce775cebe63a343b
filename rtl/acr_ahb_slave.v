// AHB-Lite slave
module acr_ahb_slave (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2:0]  hburst,
  input  wire [3:0]  hprot,
  input  wire        hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        hready,
  input  wire [31:0] hwdata,
  output reg  [31:0] hrdata,
  output reg         hreadyout,
  output reg         hresp,

  input  wire        acc_done,
  input  wire        acc_error,
  input  wire [31:0] acc_rdata,
  input  wire        core_ready_h,
  output reg         acc_start,
  output reg  [11:2] acc_addr,
  output reg         acc_write,
  output wire [31:0] acc_wdata
);

  localparam [1:0] NONSEQ = 2'b10;
  localparam [1:0] SEQ    = 2'b11;

  // Address phase decode
  wire take;
  wire mapped;
  wire legal;

  assign take = hsel && hready && (htrans == NONSEQ || htrans == SEQ);
  assign mapped = (haddr[11:7] == 5'd0 && haddr[6:2] <= 5'd23) || haddr[11:10] == 2'b01;
  assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && mapped;

  // Data phase state
  reg busy;
  reg error_first;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      busy <= 1'b0;
      error_first <= 1'b0;
      acc_start <= 1'b0;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
    end else begin
      acc_start <= 1'b0;
      error_first <= 1'b0;
      if (take && legal && core_ready_h) begin
        busy <= 1'b1;
        acc_start <= 1'b1;
        hreadyout <= 1'b0;
        hresp <= 1'b0;
      end else if (take || (busy && acc_error)) begin
        busy <= 1'b0;
        error_first <= 1'b1;
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (error_first) begin
        hreadyout <= 1'b1;
      end else if (busy && acc_done) begin
        busy <= 1'b0;
        hreadyout <= 1'b1;
      end else if (!busy) begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end

  // Access held for the bridge through the data phase
  always @(posedge hclk)
    if (take) begin
      acc_addr <= haddr[11:2];
      acc_write <= hwrite;
    end

  // Write data is valid for the whole data phase
  assign acc_wdata = hwdata;

  always @(posedge hclk)
    if (busy && acc_done)
      hrdata <= acc_rdata;

endmodule
