// Update FIFO and output port
module acr_update_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push,
  input  wire [71:0] word,
  input  wire        upd_ready,
  output wire        full,
  output reg         upd_valid,
  output reg  [71:0] upd_data
);

  // The output register holds the oldest update and the ring holds up to 7 behind it
  reg  [2:0]   write_pointer;
  reg  [2:0]   read_pointer;
  reg  [2:0]   stored;

  wire [503:0] storage;
  wire         ring_write;
  wire         ring_read;
  wire         output_load;
  wire [2:0]   write_pointer_next;
  wire [2:0]   read_pointer_next;

  assign full = upd_valid && stored == 3'd7;

  // Send a push to the ring unless the whole FIFO is empty
  assign ring_write = push && (upd_valid || stored != 3'd0);
  assign output_load = !upd_valid || upd_ready;
  assign ring_read = output_load && stored != 3'd0;

  // Ring entries, each clocked only when it is written
  genvar i;
  generate
    for (i = 0; i < 7; i = i + 1) begin : entry
      localparam [2:0] INDEX = i;
      wire       entry_clock;
      reg [71:0] data;

      acr_clock_gate gate (
        .clk         (clk),
        .enable      (ring_write && write_pointer == INDEX),
        .test_enable (scan_en),
        .gclk        (entry_clock)
      );

      always @(posedge entry_clock)
        data <= word;

      assign storage[72 * i +: 72] = data;
    end
  endgenerate

  // Ring pointers, modulo 7
  assign write_pointer_next = (write_pointer == 3'd6) ? 3'd0 : write_pointer + 3'd1;
  assign read_pointer_next = (read_pointer == 3'd6) ? 3'd0 : read_pointer + 3'd1;

  always @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 3'd0;
    end else begin
      if (ring_write)
        write_pointer <= write_pointer_next;
      if (ring_read)
        read_pointer <= read_pointer_next;
      if (ring_write && !ring_read)
        stored <= stored + 3'd1;
      else if (ring_read && !ring_write)
        stored <= stored - 3'd1;
    end

  // Output register, loaded from the ring or straight from a push into an empty FIFO
  always @(posedge clk or negedge rst_n)
    if (!rst_n)
      upd_valid <= 1'b0;
    else if (output_load)
      upd_valid <= stored != 3'd0 || (push && !upd_valid);

  always @(posedge clk)
    if (output_load) begin
      if (stored != 3'd0)
        upd_data <= storage[72 * read_pointer +: 72];
      else
        upd_data <= word;
    end

endmodule
