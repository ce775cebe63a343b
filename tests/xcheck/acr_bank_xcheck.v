// acr_bank four-state reset check
`timescale 1ns/1ps

module acr_bank_xcheck;

  localparam CORE_HALF = 6.43;
  localparam HCLK_HALF = 10.0;
  localparam CORE_RESET_CYCLES = 8;
  localparam AHB_RESET_CYCLES = 6;
  localparam SYNC_LATENCY = 2;
  localparam IDLE_CYCLES = 2000;
  localparam AHB_TIMEOUT = 200;
  localparam INIT_READ_LIMIT = 100;

  localparam [1:0] IDLE = 2'b00;
  localparam [1:0] NONSEQ = 2'b10;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CONTROL = 12'h004;
  localparam [11:0] ADDR_STATUS = 12'h018;
  localparam [11:0] ADDR_IND_STATUS = 12'h03C;

  // Ports
  reg         core_clk;
  reg         core_rst_n;
  reg         rec_valid;
  wire        rec_ready;
  reg  [63:0] rec_data;
  wire        upd_valid;
  reg         upd_ready;
  wire [71:0] upd_data;
  reg         hclk;
  reg         hresetn;
  reg         hsel;
  reg  [11:0] haddr;
  reg  [1:0]  htrans;
  reg         hwrite;
  reg  [2:0]  hsize;
  reg  [2:0]  hburst;
  reg  [3:0]  hprot;
  reg         hmastlock;
  reg  [31:0] hwdata;
  wire [31:0] hrdata;
  wire        hreadyout;
  wire        hresp;
  reg         test_mode;
  reg         scan_en;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;

  acr_bank dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .rec_data   (rec_data),
    .upd_valid  (upd_valid),
    .upd_ready  (upd_ready),
    .upd_data   (upd_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hmastlock  (hmastlock),
    .hready     (hreadyout),
    .hwdata     (hwdata),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run state
  integer failures;
  integer core_checks;
  integer ahb_checks;
  integer status_checks;
  integer core_cycle;
  integer core_release_cycle;
  integer hclk_cycle;
  integer ahb_release_cycle;
  integer rec_ready_highs;
  reg     core_armed;
  reg     ahb_armed;
  reg     done;

  // Known inputs from time zero, both resets asserted
  initial begin
    core_clk = 1'b0;
    hclk = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    rec_valid = 1'b0;
    rec_data = 64'd0;
    upd_ready = 1'b1;
    hsel = 1'b0;
    haddr = 12'd0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd0;
    hprot = 4'd0;
    hmastlock = 1'b0;
    hwdata = 32'd0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    failures = 0;
    core_checks = 0;
    ahb_checks = 0;
    status_checks = 0;
    core_cycle = 0;
    hclk_cycle = 0;
    core_release_cycle = -1;
    ahb_release_cycle = -1;
    rec_ready_highs = 0;
    core_armed = 1'b0;
    ahb_armed = 1'b0;
    done = 1'b0;
  end

  // Clocks, asynchronous to each other
  always #(CORE_HALF) core_clk = ~core_clk;

  initial begin
    #3.7;
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // Cycle counts
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge hclk)
    hclk_cycle <= hclk_cycle + 1;

  // Check core outputs at every core edge once the synchronised reset has released
  always @(posedge core_clk) begin
    if (core_release_cycle >= 0 && core_cycle >= core_release_cycle + SYNC_LATENCY)
      core_armed = 1'b1;
    if (core_armed && !done) begin
      core_checks = core_checks + 1;
      if (^{rec_ready, upd_valid, scan_out} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 20)
          $display("FAIL core cycle %0d: rec_ready %b upd_valid %b scan_out %b", core_cycle, rec_ready, upd_valid,
                   scan_out);
      end
      if (rec_ready === 1'b1)
        rec_ready_highs = rec_ready_highs + 1;
    end
  end

  // Check AHB outputs at every hclk edge after hresetn rises (no synchroniser on that side)
  always @(posedge hclk) begin
    if (ahb_release_cycle >= 0 && hclk_cycle >= ahb_release_cycle)
      ahb_armed = 1'b1;
    if (ahb_armed && !done) begin
      ahb_checks = ahb_checks + 1;
      if (^{hreadyout, hresp, scan_out} === 1'bx) begin
        failures = failures + 1;
        if (failures <= 20)
          $display("FAIL hclk cycle %0d: hreadyout %b hresp %b scan_out %b", hclk_cycle, hreadyout, hresp,
                   scan_out);
      end
    end
  end

  // One AHB read, IDLE before and after
  task ahb_read;
    input  [11:0] addr;
    output [31:0] data;
    output        error;
    integer       waited;
    begin
      @(posedge hclk);
      #1;
      hsel = 1'b1;
      haddr = addr;
      htrans = NONSEQ;
      hwrite = 1'b0;
      waited = 0;
      @(posedge hclk);
      while (hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
        waited = waited + 1;
        @(posedge hclk);
      end
      #1;
      hsel = 1'b0;
      htrans = IDLE;
      waited = 0;
      @(posedge hclk);
      while (hreadyout !== 1'b1 && waited < AHB_TIMEOUT) begin
        waited = waited + 1;
        @(posedge hclk);
      end
      if (waited >= AHB_TIMEOUT) begin
        failures = failures + 1;
        $display("FAIL read of 0x%03h: no response within %0d hclk cycles", addr, AHB_TIMEOUT);
      end
      data = hrdata;
      error = hresp;
    end
  endtask

  // Read a register and check its low bits for X and Z
  task read_low_bits;
    input [11:0]  addr;
    input integer width;
    output [31:0] data;
    reg           error;
    reg    [31:0] mask;
    begin
      ahb_read(addr, data, error);
      mask = (32'd1 << width) - 32'd1;
      status_checks = status_checks + 1;
      if (error !== 1'b0) begin
        failures = failures + 1;
        $display("FAIL read of 0x%03h: response %b after initialisation", addr, error);
      end else if (^(data & mask) === 1'bx) begin
        failures = failures + 1;
        $display("FAIL read of 0x%03h: low bits %b", addr, data & mask);
      end else begin
        $display("xcheck: read 0x%03h = 0x%08h", addr, data);
      end
    end
  endtask

  // Main sequence
  reg     [31:0] data;
  reg            error;
  integer        reads;

  initial begin
    #0.1;
    $display("xcheck: resets asserted, every register and memory starts at X");

    // Release the core reset between edges
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    $display("xcheck: core_rst_n released at core cycle %0d", core_release_cycle);

    // Release hresetn just after an hclk edge
    repeat (AHB_RESET_CYCLES) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_release_cycle = hclk_cycle;
    $display("xcheck: hresetn released at hclk cycle %0d", ahb_release_cycle);

    // Read STATUS until initialisation ends
    reads = 0;
    error = 1'b1;
    data = 32'd0;
    while ((error !== 1'b0 || data[0] !== 1'b1) && reads < INIT_READ_LIMIT) begin
      ahb_read(ADDR_STATUS, data, error);
      reads = reads + 1;
      if (error === 1'b0 && ^data[3:0] === 1'bx) begin
        failures = failures + 1;
        $display("FAIL STATUS low bits %b during initialisation", data[3:0]);
      end
    end
    if (error !== 1'b0 || data[0] !== 1'b1) begin
      failures = failures + 1;
      $display("FAIL STATUS.ready not read as 1 after %0d reads", reads);
    end else begin
      $display("xcheck: STATUS.ready read after %0d reads, core cycle %0d", reads, core_cycle);
    end

    // Read status and control words
    read_low_bits(ADDR_STATUS, 4, data);
    read_low_bits(ADDR_IND_STATUS, 2, data);
    read_low_bits(ADDR_CONTROL, 1, data);
    read_low_bits(ADDR_ID, 32, data);

    // Stay idle, then read status again
    while (core_cycle < core_release_cycle + IDLE_CYCLES)
      @(posedge core_clk);
    read_low_bits(ADDR_STATUS, 4, data);
    read_low_bits(ADDR_IND_STATUS, 2, data);
    @(posedge core_clk);
    done = 1'b1;

    if (rec_ready_highs == 0) begin
      failures = failures + 1;
      $display("FAIL rec_ready never rose after initialisation");
    end
    $display("xcheck: %0d core edges, %0d hclk edges and %0d register reads checked, rec_ready high %0d times",
             core_checks, ahb_checks, status_checks, rec_ready_highs);
    $display("xcheck: end of run at core cycle %0d", core_cycle);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d checks failed", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("FAIL watchdog: run still going at %0t", $realtime);
    $display("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
