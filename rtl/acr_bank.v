// Adaptive clock recovery bank
module acr_bank #(
  parameter MULTIPLIERS = 1
) (
  input  wire        core_clk,
  input  wire        core_rst_n,

  input  wire        rec_valid,
  output wire        rec_ready,
  input  wire [63:0] rec_data,

  output wire        upd_valid,
  input  wire        upd_ready,
  output wire [71:0] upd_data,

  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [11:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [2:0]  hburst,
  input  wire [3:0]  hprot,
  input  wire        hmastlock,
  input  wire        hready,
  input  wire [31:0] hwdata,
  output wire [31:0] hrdata,
  output wire        hreadyout,
  output wire        hresp,

  input  wire        test_mode,
  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [7:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Core reset
  wire rst_n;

  acr_reset_sync core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Window timer and slot counter
  wire        run;
  wire [4:0]  window_exp;
  wire        sweep_done;
  wire [1:0]  slot;
  wire        init_en;
  wire [8:0]  init_addr;
  wire        ready;
  wire        parity;
  wire [3:0]  x_pos;
  wire        sweep_start;
  wire        sweep_active;
  wire [7:0]  dx;
  wire [4:0]  sweep_exp;
  wire        overrun_event;
  wire [15:0] sweep_cycles;

  acr_window u_window (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .run           (run),
    .window_exp    (window_exp),
    .sweep_done    (sweep_done),
    .slot          (slot),
    .init_en       (init_en),
    .init_addr     (init_addr),
    .ready         (ready),
    .parity        (parity),
    .x_pos         (x_pos),
    .sweep_start   (sweep_start),
    .sweep_active  (sweep_active),
    .dx            (dx),
    .sweep_exp     (sweep_exp),
    .overrun_event (overrun_event),
    .sweep_cycles  (sweep_cycles)
  );

  // Memory read data
  wire [31:0]  trk_dout_q;
  wire [127:0] cand_dout_q;
  wire [95:0]  sums_dout_q;
  wire [63:0]  state_dout_q;

  // Record intake
  wire        ch_enable_a;
  wire [2:0]  ch_class_a;
  wire [19:0] class_ticks_a;
  wire [7:0]  ch_index_a;
  wire        intake_trk_en;
  wire        intake_trk_we;
  wire [7:0]  intake_trk_addr;
  wire [31:0] intake_trk_wdata;
  wire        look_valid;
  wire [7:0]  look_channel;
  wire        look_parity;
  wire        cmp_valid;
  wire [7:0]  cmp_channel;
  wire        cmp_parity;
  wire [3:0]  cmp_x;
  wire [26:0] cmp_delay;
  wire        rec_taken;
  wire        rec_dropped;

  acr_intake u_intake (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .slot         (slot),
    .ready        (ready),
    .parity       (parity),
    .x_pos        (x_pos),
    .ch_enable    (ch_enable_a),
    .ch_class     (ch_class_a),
    .class_ticks  (class_ticks_a),
    .trk_dout_q   (trk_dout_q),
    .rec_ready    (rec_ready),
    .ch_index     (ch_index_a),
    .trk_en       (intake_trk_en),
    .trk_we       (intake_trk_we),
    .trk_addr     (intake_trk_addr),
    .trk_wdata    (intake_trk_wdata),
    .look_valid   (look_valid),
    .look_channel (look_channel),
    .look_parity  (look_parity),
    .cmp_valid    (cmp_valid),
    .cmp_channel  (cmp_channel),
    .cmp_parity   (cmp_parity),
    .cmp_x        (cmp_x),
    .cmp_delay    (cmp_delay),
    .rec_taken    (rec_taken),
    .rec_dropped  (rec_dropped)
  );

  // Candidate selector
  wire [3:0]  selector_cand_en;
  wire        selector_cand_we;
  wire [8:0]  selector_cand_addr;
  wire [31:0] selector_cand_wdata;

  acr_selector u_selector (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .look_valid   (look_valid),
    .look_channel (look_channel),
    .look_parity  (look_parity),
    .cmp_valid    (cmp_valid),
    .cmp_channel  (cmp_channel),
    .cmp_parity   (cmp_parity),
    .cmp_x        (cmp_x),
    .cmp_delay    (cmp_delay),
    .cand_dout_q  (cand_dout_q),
    .cand_en      (selector_cand_en),
    .cand_we      (selector_cand_we),
    .cand_addr    (selector_cand_addr),
    .cand_wdata   (selector_cand_wdata)
  );

  // Accumulator
  wire [1:0]   forget_k;
  wire         job_take;
  wire         acc_cand_en;
  wire         acc_cand_we;
  wire [8:0]   acc_cand_addr;
  wire         acc_sums_en;
  wire         acc_state_en;
  wire [8:0]   acc_mem_addr;
  wire         job_valid;
  wire [7:0]   job_channel;
  wire [127:0] job_cand;
  wire [2:0]   job_nw;
  wire [5:0]   job_x;
  wire [9:0]   job_xx;
  wire [159:0] job_sums;
  wire [127:0] job_state;
  wire         acc_held_valid;
  wire [7:0]   acc_held_channel;

  acr_accumulator u_accumulator (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .sweep_start  (sweep_start),
    .parity       (parity),
    .forget_k     (forget_k),
    .cand_dout_q  (cand_dout_q),
    .sums_dout_q  (sums_dout_q),
    .state_dout_q (state_dout_q),
    .slot         (slot),
    .job_take     (job_take),
    .cand_en      (acc_cand_en),
    .cand_we      (acc_cand_we),
    .cand_addr    (acc_cand_addr),
    .sums_en      (acc_sums_en),
    .state_en     (acc_state_en),
    .mem_addr     (acc_mem_addr),
    .job_valid    (job_valid),
    .job_channel  (job_channel),
    .job_cand     (job_cand),
    .job_nw       (job_nw),
    .job_x        (job_x),
    .job_xx       (job_xx),
    .job_sums     (job_sums),
    .job_state    (job_state),
    .held_valid   (acc_held_valid),
    .held_channel (acc_held_channel)
  );

  // Estimator
  wire [18:0] threshold;
  wire [3:0]  reacquire;
  wire        ch_enable_b;
  wire        fifo_full;
  wire [7:0]  ch_index_b;
  wire        est_sums_en;
  wire        est_sums_we;
  wire        est_state_en;
  wire        est_state_we;
  wire [8:0]  est_mem_addr;
  wire [95:0] est_sums_wdata;
  wire [63:0] est_state_wdata;
  wire        upd_push;
  wire [71:0] upd_word;
  wire        reject_event;
  wire        est_held_valid;
  wire [7:0]  est_held_channel;

  acr_estimator #(
    .MULTIPLIERS (MULTIPLIERS)
  ) u_estimator (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .slot         (slot),
    .sweep_active (sweep_active),
    .dx           (dx),
    .sweep_exp    (sweep_exp),
    .threshold    (threshold),
    .reacquire    (reacquire),
    .job_valid    (job_valid),
    .job_channel  (job_channel),
    .job_cand     (job_cand),
    .job_nw       (job_nw),
    .job_x        (job_x),
    .job_xx       (job_xx),
    .job_sums     (job_sums),
    .job_state    (job_state),
    .ch_enable    (ch_enable_b),
    .fifo_full    (fifo_full),
    .job_take     (job_take),
    .est_ch_index (ch_index_b),
    .sums_en      (est_sums_en),
    .sums_we      (est_sums_we),
    .state_en     (est_state_en),
    .state_we     (est_state_we),
    .mem_addr     (est_mem_addr),
    .sums_wdata   (est_sums_wdata),
    .state_wdata  (est_state_wdata),
    .upd_push     (upd_push),
    .upd_word     (upd_word),
    .sweep_done   (sweep_done),
    .reject_event (reject_event),
    .held_valid   (est_held_valid),
    .held_channel (est_held_channel)
  );

  // Update port
  acr_update_port u_update_port (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (upd_push),
    .word      (upd_word),
    .upd_ready (upd_ready),
    .full      (fifo_full),
    .upd_valid (upd_valid),
    .upd_data  (upd_data)
  );

  // AHB slave and bridge
  wire        acc_start;
  wire [11:2] acc_addr;
  wire        acc_write;
  wire [31:0] acc_wdata;
  wire        acc_done;
  wire        acc_error;
  wire [31:0] acc_rdata;
  wire        core_ready_h;
  wire        reg_req;
  wire [11:2] reg_addr;
  wire        reg_write;
  wire [31:0] reg_wdata;
  wire [31:0] reg_rdata;

  acr_ahb_slave u_ahb_slave (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hburst       (hburst),
    .hprot        (hprot),
    .hmastlock    (hmastlock),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .acc_done     (acc_done),
    .acc_error    (acc_error),
    .acc_rdata    (acc_rdata),
    .core_ready_h (core_ready_h),
    .acc_start    (acc_start),
    .acc_addr     (acc_addr),
    .acc_write    (acc_write),
    .acc_wdata    (acc_wdata)
  );

  acr_bridge u_bridge (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .acc_start    (acc_start),
    .acc_addr     (acc_addr),
    .acc_write    (acc_write),
    .acc_wdata    (acc_wdata),
    .acc_done     (acc_done),
    .acc_error    (acc_error),
    .acc_rdata    (acc_rdata),
    .core_ready_h (core_ready_h),
    .clk          (core_clk),
    .rst_n        (rst_n),
    .core_ready   (ready),
    .reg_rdata    (reg_rdata),
    .reg_req      (reg_req),
    .reg_addr     (reg_addr),
    .reg_write    (reg_write),
    .reg_wdata    (reg_wdata)
  );

  // Register bank
  wire        trk_gnt;
  wire        cand_gnt;
  wire        sums_gnt;
  wire        state_gnt;
  wire        eng_trk_en;
  wire        eng_trk_we;
  wire        eng_cand_en;
  wire        eng_sums_en;
  wire        eng_sums_we;
  wire        eng_state_en;
  wire        eng_state_we;
  wire [8:0]  eng_addr;
  wire [31:0] eng_wdata;
  wire [1:0]  eng_sel;

  acr_regs u_regs (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_addr         (reg_addr),
    .reg_write        (reg_write),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .run              (run),
    .window_exp       (window_exp),
    .forget_k         (forget_k),
    .threshold        (threshold),
    .reacquire        (reacquire),
    .ch_index_a       (ch_index_a),
    .ch_enable_a      (ch_enable_a),
    .ch_class_a       (ch_class_a),
    .class_ticks_a    (class_ticks_a),
    .ch_index_b       (ch_index_b),
    .ch_enable_b      (ch_enable_b),
    .ready            (ready),
    .parity           (parity),
    .sweep_active     (sweep_active),
    .overrun_event    (overrun_event),
    .sweep_cycles     (sweep_cycles),
    .rec_taken        (rec_taken),
    .rec_dropped      (rec_dropped),
    .reject_event     (reject_event),
    .acc_held_valid   (acc_held_valid),
    .acc_held_channel (acc_held_channel),
    .est_held_valid   (est_held_valid),
    .est_held_channel (est_held_channel),
    .slot             (slot),
    .trk_gnt          (trk_gnt),
    .cand_gnt         (cand_gnt),
    .sums_gnt         (sums_gnt),
    .state_gnt        (state_gnt),
    .trk_dout_q       (trk_dout_q),
    .cand_dout_q      (cand_dout_q),
    .sums_dout_q      (sums_dout_q),
    .state_dout_q     (state_dout_q),
    .eng_trk_en       (eng_trk_en),
    .eng_trk_we       (eng_trk_we),
    .eng_cand_en      (eng_cand_en),
    .eng_sums_en      (eng_sums_en),
    .eng_sums_we      (eng_sums_we),
    .eng_state_en     (eng_state_en),
    .eng_state_we     (eng_state_we),
    .eng_addr         (eng_addr),
    .eng_wdata        (eng_wdata),
    .eng_sel          (eng_sel)
  );

  // Engine grants, given only when neither initialisation nor the owning unit uses the group
  assign trk_gnt = !init_en && !intake_trk_en;
  assign cand_gnt = !init_en && !acc_cand_en && !(|selector_cand_en);
  assign sums_gnt = !init_en && !acc_sums_en && !est_sums_en;
  assign state_gnt = !init_en && !acc_state_en && !est_state_en;

  // Tracking macro: initialisation, then intake, then engine
  wire        trk_owner;
  wire        trk_csb;
  wire        trk_web;
  wire [7:0]  trk_addr;
  wire [31:0] trk_din;

  assign trk_owner = !init_en && intake_trk_en;
  assign trk_csb = !(init_en || intake_trk_en || eng_trk_en);
  assign trk_web = init_en ? 1'b0 : trk_owner ? !intake_trk_we : !eng_trk_we;
  assign trk_addr = init_en ? init_addr[7:0] : trk_owner ? intake_trk_addr : eng_addr[7:0];
  assign trk_din = init_en ? 32'd0 : trk_owner ? intake_trk_wdata : eng_wdata;

  acr_sram_256x32 u_tracking (
    .clk    (core_clk),
    .csb    (trk_csb),
    .web    (trk_web),
    .addr   (trk_addr),
    .din    (trk_din),
    .dout_q (trk_dout_q)
  );

  // Candidate macros: initialisation, then selector or accumulator, then engine
  wire [3:0]  cand_selector;
  wire [3:0]  cand_engine;
  wire [3:0]  cand_csb;
  wire [3:0]  cand_web;
  wire [35:0] cand_addr;
  wire [127:0] cand_din;

  genvar slot_index;
  generate
    for (slot_index = 0; slot_index < 4; slot_index = slot_index + 1) begin : candidate
      assign cand_selector[slot_index] = !init_en && selector_cand_en[slot_index];
      assign cand_engine[slot_index] = eng_cand_en && eng_sel == slot_index;
      assign cand_csb[slot_index] = !(init_en || selector_cand_en[slot_index] || acc_cand_en || cand_engine[slot_index]);
      assign cand_web[slot_index] = init_en ? 1'b0 :
                                    cand_selector[slot_index] ? !selector_cand_we :
                                    acc_cand_en ? !acc_cand_we : 1'b1;
      assign cand_addr[slot_index * 9 +: 9] = init_en ? init_addr :
                                              cand_selector[slot_index] ? selector_cand_addr :
                                              acc_cand_en ? acc_cand_addr : eng_addr;
      assign cand_din[slot_index * 32 +: 32] = cand_selector[slot_index] ? selector_cand_wdata : 32'd0;
    end
  endgenerate

  acr_sram_512x32 u_cand0 (
    .clk    (core_clk),
    .csb    (cand_csb[0]),
    .web    (cand_web[0]),
    .addr   (cand_addr[8:0]),
    .din    (cand_din[31:0]),
    .dout_q (cand_dout_q[31:0])
  );

  acr_sram_512x32 u_cand1 (
    .clk    (core_clk),
    .csb    (cand_csb[1]),
    .web    (cand_web[1]),
    .addr   (cand_addr[17:9]),
    .din    (cand_din[63:32]),
    .dout_q (cand_dout_q[63:32])
  );

  acr_sram_512x32 u_cand2 (
    .clk    (core_clk),
    .csb    (cand_csb[2]),
    .web    (cand_web[2]),
    .addr   (cand_addr[26:18]),
    .din    (cand_din[95:64]),
    .dout_q (cand_dout_q[95:64])
  );

  acr_sram_512x32 u_cand3 (
    .clk    (core_clk),
    .csb    (cand_csb[3]),
    .web    (cand_web[3]),
    .addr   (cand_addr[35:27]),
    .din    (cand_din[127:96]),
    .dout_q (cand_dout_q[127:96])
  );

  // Sums macros: initialisation, then accumulator or estimator, then engine
  wire [2:0]  sums_engine;
  wire [2:0]  sums_csb;
  wire [2:0]  sums_web;
  wire [26:0] sums_addr;
  wire [95:0] sums_din;

  genvar sums_index;
  generate
    for (sums_index = 0; sums_index < 3; sums_index = sums_index + 1) begin : sums
      assign sums_engine[sums_index] = eng_sums_en && eng_sel == sums_index;
      assign sums_csb[sums_index] = !(init_en || acc_sums_en || est_sums_en || sums_engine[sums_index]);
      assign sums_web[sums_index] = init_en ? 1'b0 :
                                    acc_sums_en ? 1'b1 :
                                    est_sums_en ? !est_sums_we : !eng_sums_we;
      assign sums_addr[sums_index * 9 +: 9] = init_en ? init_addr :
                                              acc_sums_en ? acc_mem_addr :
                                              est_sums_en ? est_mem_addr : eng_addr;
      assign sums_din[sums_index * 32 +: 32] = init_en ? 32'd0 :
                                               est_sums_en ? est_sums_wdata[sums_index * 32 +: 32] : eng_wdata;
    end
  endgenerate

  acr_sram_512x32 u_sums0 (
    .clk    (core_clk),
    .csb    (sums_csb[0]),
    .web    (sums_web[0]),
    .addr   (sums_addr[8:0]),
    .din    (sums_din[31:0]),
    .dout_q (sums_dout_q[31:0])
  );

  acr_sram_512x32 u_sums1 (
    .clk    (core_clk),
    .csb    (sums_csb[1]),
    .web    (sums_web[1]),
    .addr   (sums_addr[17:9]),
    .din    (sums_din[63:32]),
    .dout_q (sums_dout_q[63:32])
  );

  acr_sram_512x32 u_sums2 (
    .clk    (core_clk),
    .csb    (sums_csb[2]),
    .web    (sums_web[2]),
    .addr   (sums_addr[26:18]),
    .din    (sums_din[95:64]),
    .dout_q (sums_dout_q[95:64])
  );

  // State macros: initialisation, then accumulator or estimator, then engine
  wire [1:0]  state_engine;
  wire [1:0]  state_csb;
  wire [1:0]  state_web;
  wire [17:0] state_addr;
  wire [63:0] state_din;

  genvar state_index;
  generate
    for (state_index = 0; state_index < 2; state_index = state_index + 1) begin : state
      assign state_engine[state_index] = eng_state_en && eng_sel == state_index;
      assign state_csb[state_index] = !(init_en || acc_state_en || est_state_en || state_engine[state_index]);
      assign state_web[state_index] = init_en ? 1'b0 :
                                      acc_state_en ? 1'b1 :
                                      est_state_en ? !est_state_we : !eng_state_we;
      assign state_addr[state_index * 9 +: 9] = init_en ? init_addr :
                                                acc_state_en ? acc_mem_addr :
                                                est_state_en ? est_mem_addr : eng_addr;
      assign state_din[state_index * 32 +: 32] = init_en ? 32'd0 :
                                                 est_state_en ? est_state_wdata[state_index * 32 +: 32] : eng_wdata;
    end
  endgenerate

  acr_sram_512x32 u_state0 (
    .clk    (core_clk),
    .csb    (state_csb[0]),
    .web    (state_web[0]),
    .addr   (state_addr[8:0]),
    .din    (state_din[31:0]),
    .dout_q (state_dout_q[31:0])
  );

  acr_sram_512x32 u_state1 (
    .clk    (core_clk),
    .csb    (state_csb[1]),
    .web    (state_web[1]),
    .addr   (state_addr[17:9]),
    .din    (state_din[63:32]),
    .dout_q (state_dout_q[63:32])
  );

endmodule
