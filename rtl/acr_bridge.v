// AHB to core register bridge
module acr_bridge (
  input  wire        hclk,
  input  wire        hresetn,
  input  wire        acc_start,
  input  wire [11:2] acc_addr,
  input  wire        acc_write,
  input  wire [31:0] acc_wdata,
  output wire        acc_done,
  output wire        acc_error,
  output wire [31:0] acc_rdata,
  output wire        core_ready_h,

  input  wire        clk,
  input  wire        rst_n,
  input  wire        core_ready,
  input  wire [31:0] reg_rdata,
  output reg         reg_req,
  output wire [11:2] reg_addr,
  output wire        reg_write,
  output wire [31:0] reg_wdata
);

  // hclk side state
  reg        link;
  reg        linked;
  reg        pending;
  reg        request;
  reg [11:2] hold_addr;
  reg        hold_write;
  reg [31:0] hold_wdata;

  // core side state
  reg        ready_core;
  reg        unlinked;
  reg        armed;
  reg        decoding;
  reg        performed;
  reg        answer;
  reg        ack;
  reg [11:2] access_addr;
  reg        access_write;
  reg [31:0] access_wdata;
  reg [31:0] hold_rdata;

  // Synchronise the core state into hclk
  wire ack_seen;
  wire core_up;
  wire core_unlinked;

  acr_sync ack_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ack),
    .q     (ack_seen)
  );

  acr_sync ready_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (ready_core),
    .q     (core_up)
  );

  acr_sync unlinked_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (unlinked),
    .q     (core_unlinked)
  );

  // Raise the link once the core has seen it low, so that the core drops
  // anything left from before an hclk reset, however short the reset was.
  always @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      link <= 1'b0;
      linked <= 1'b0;
    end else begin
      if (core_unlinked)
        link <= 1'b1;
      if (link && !core_unlinked)
        linked <= 1'b1;
    end

  // Core readiness is unknown until the link is raised, so the bridge decides then
  assign core_ready_h = core_up || !link;

  // Request handshake on hclk
  wire waiting;
  wire raise;

  assign waiting = pending || acc_start;
  assign acc_error = waiting && link && !core_up;
  assign acc_done = request && ack_seen && core_up;
  assign raise = waiting && linked && core_up && !ack_seen && !request;
  assign acc_rdata = hold_rdata;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (acc_error || acc_done) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (acc_start)
        pending <= 1'b1;
      if (raise)
        request <= 1'b1;
    end

  // Hold the access for the core, stable until the next request
  always @(posedge hclk)
    if (raise) begin
      hold_addr <= acc_addr;
      hold_write <= acc_write;
      hold_wdata <= acc_wdata;
    end

  // Synchronise the request and the hclk link into the core
  wire request_seen;
  wire link_seen;

  acr_sync request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  acr_sync link_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (link),
    .q     (link_seen)
  );

  // Report the core state to hclk
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_core <= 1'b0;
      unlinked <= 1'b1;
    end else begin
      ready_core <= core_ready;
      unlinked <= !link_seen;
    end

  // Act only on a request seen to rise while linked and ready
  wire start;

  assign start = armed && request_seen && link_seen && ready_core;

  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      armed <= 1'b0;
    else if (!link_seen || !ready_core || start)
      armed <= 1'b0;
    else if (!request_seen)
      armed <= 1'b1;

  // Copy the held access into the core as it starts.
  // The register bank then decodes and reads from core_clk registers alone, and the only paths
  // from the holding registers are these copies.
  always @(posedge clk)
    if (start) begin
      access_addr <= hold_addr;
      access_write <= hold_write;
      access_wdata <= hold_wdata;
    end

  assign reg_addr = access_addr;
  assign reg_write = access_write;
  assign reg_wdata = access_wdata;

  // Strobe the register bank a cycle after the copy, then wait for its two read steps
  // The spare cycle lets the register bank register its address decode.
  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decoding <= 1'b0;
      reg_req <= 1'b0;
      performed <= 1'b0;
      answer <= 1'b0;
    end else begin
      decoding <= start;
      reg_req <= decoding;
      performed <= reg_req;
      answer <= performed;
    end

  // Acknowledge with the read data, or abandon the access once the link drops
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      ack <= 1'b0;
    else if (answer && link_seen && request_seen)
      ack <= 1'b1;
    else if (!request_seen || !link_seen)
      ack <= 1'b0;

  always @(posedge clk)
    if (answer && link_seen && request_seen && !ack)
      hold_rdata <= reg_rdata;

endmodule
