// Hornsea-UBR chip top with the pad ring, clocking, resets and periphery.
module hornsea_ubr (
  input  wire        core_clk,
  input  wire        sample_clk,
  input  wire [9:0]  sample_data,
  input  wire [1:0]  sample_tag,
  input  wire        sample_frame,
  input  wire        mac_clk,
  input  wire [7:0]  desc_data,
  input  wire        desc_valid,
  output wire        desc_ready,
  output wire [15:0] sym_data,
  output wire [1:0]  sym_tag,
  output wire        sym_valid,
  output wire        sym_last,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  output wire        bist_done,
  output wire        bist_fail
);

  // PAD NETS
  wire        core_clk_in;
  wire        sample_clk_in;
  wire [9:0]  sample_data_in;   // scan_in[7:0] in test mode
  wire [1:0]  sample_tag_in;
  wire        sample_frame_in;
  wire        mac_clk_in;
  wire [7:0]  desc_data_in;
  wire        desc_valid_in;
  wire        desc_ready_out;
  wire [15:0] sym_data_out;     // scan_out[7:0] in test mode
  wire [1:0]  sym_tag_out;
  wire        sym_valid_out;
  wire        sym_last_out;
  wire        spi_sclk_in;
  wire        spi_cs_n_in;
  wire        spi_mosi_in;
  wire        spi_miso_out;
  wire        rst_n_in;
  wire        test_mode_in;
  (* keep *)
  wire        scan_en_in;       // clock gates, and the scan flops once stitched
  wire        bist_done_out;
  wire        bist_fail_out;

  // SIGNAL PADS
  // West
  ubr_pad_in  u_pad_core_clk (.pad (core_clk), .core (core_clk_in));
  ubr_pad_in  u_pad_sample_clk (.pad (sample_clk), .core (sample_clk_in));
  ubr_pad_in  u_pad_sample_data0 (.pad (sample_data[0]), .core (sample_data_in[0]));
  ubr_pad_in  u_pad_sample_data1 (.pad (sample_data[1]), .core (sample_data_in[1]));
  ubr_pad_in  u_pad_sample_data2 (.pad (sample_data[2]), .core (sample_data_in[2]));
  ubr_pad_in  u_pad_sample_data3 (.pad (sample_data[3]), .core (sample_data_in[3]));
  ubr_pad_in  u_pad_sample_data4 (.pad (sample_data[4]), .core (sample_data_in[4]));
  ubr_pad_in  u_pad_sample_data5 (.pad (sample_data[5]), .core (sample_data_in[5]));
  ubr_pad_in  u_pad_sample_data6 (.pad (sample_data[6]), .core (sample_data_in[6]));
  ubr_pad_in  u_pad_sample_data7 (.pad (sample_data[7]), .core (sample_data_in[7]));
  ubr_pad_in  u_pad_sample_data8 (.pad (sample_data[8]), .core (sample_data_in[8]));
  ubr_pad_in  u_pad_sample_data9 (.pad (sample_data[9]), .core (sample_data_in[9]));
  ubr_pad_in  u_pad_sample_tag0 (.pad (sample_tag[0]), .core (sample_tag_in[0]));
  ubr_pad_in  u_pad_sample_tag1 (.pad (sample_tag[1]), .core (sample_tag_in[1]));
  ubr_pad_in  u_pad_sample_frame (.pad (sample_frame), .core (sample_frame_in));

  // East
  ubr_pad_out u_pad_sym_data0 (.core (sym_data_out[0]), .pad (sym_data[0]));
  ubr_pad_out u_pad_sym_data1 (.core (sym_data_out[1]), .pad (sym_data[1]));
  ubr_pad_out u_pad_sym_data2 (.core (sym_data_out[2]), .pad (sym_data[2]));
  ubr_pad_out u_pad_sym_data3 (.core (sym_data_out[3]), .pad (sym_data[3]));
  ubr_pad_out u_pad_sym_data4 (.core (sym_data_out[4]), .pad (sym_data[4]));
  ubr_pad_out u_pad_sym_data5 (.core (sym_data_out[5]), .pad (sym_data[5]));
  ubr_pad_out u_pad_sym_data6 (.core (sym_data_out[6]), .pad (sym_data[6]));
  ubr_pad_out u_pad_sym_data7 (.core (sym_data_out[7]), .pad (sym_data[7]));
  ubr_pad_out u_pad_sym_data8 (.core (sym_data_out[8]), .pad (sym_data[8]));
  ubr_pad_out u_pad_sym_data9 (.core (sym_data_out[9]), .pad (sym_data[9]));
  ubr_pad_out u_pad_sym_data10 (.core (sym_data_out[10]), .pad (sym_data[10]));
  ubr_pad_out u_pad_sym_data11 (.core (sym_data_out[11]), .pad (sym_data[11]));
  ubr_pad_out u_pad_sym_data12 (.core (sym_data_out[12]), .pad (sym_data[12]));
  ubr_pad_out u_pad_sym_data13 (.core (sym_data_out[13]), .pad (sym_data[13]));
  ubr_pad_out u_pad_sym_data14 (.core (sym_data_out[14]), .pad (sym_data[14]));
  ubr_pad_out u_pad_sym_data15 (.core (sym_data_out[15]), .pad (sym_data[15]));
  ubr_pad_out u_pad_sym_tag0 (.core (sym_tag_out[0]), .pad (sym_tag[0]));
  ubr_pad_out u_pad_sym_tag1 (.core (sym_tag_out[1]), .pad (sym_tag[1]));
  ubr_pad_out u_pad_sym_valid (.core (sym_valid_out), .pad (sym_valid));
  ubr_pad_out u_pad_sym_last (.core (sym_last_out), .pad (sym_last));

  // North
  ubr_pad_in  u_pad_mac_clk (.pad (mac_clk), .core (mac_clk_in));
  ubr_pad_in  u_pad_desc_data0 (.pad (desc_data[0]), .core (desc_data_in[0]));
  ubr_pad_in  u_pad_desc_data1 (.pad (desc_data[1]), .core (desc_data_in[1]));
  ubr_pad_in  u_pad_desc_data2 (.pad (desc_data[2]), .core (desc_data_in[2]));
  ubr_pad_in  u_pad_desc_data3 (.pad (desc_data[3]), .core (desc_data_in[3]));
  ubr_pad_in  u_pad_desc_data4 (.pad (desc_data[4]), .core (desc_data_in[4]));
  ubr_pad_in  u_pad_desc_data5 (.pad (desc_data[5]), .core (desc_data_in[5]));
  ubr_pad_in  u_pad_desc_data6 (.pad (desc_data[6]), .core (desc_data_in[6]));
  ubr_pad_in  u_pad_desc_data7 (.pad (desc_data[7]), .core (desc_data_in[7]));
  ubr_pad_in  u_pad_desc_valid (.pad (desc_valid), .core (desc_valid_in));
  ubr_pad_out u_pad_desc_ready (.core (desc_ready_out), .pad (desc_ready));

  // South
  ubr_pad_in  u_pad_spi_sclk (.pad (spi_sclk), .core (spi_sclk_in));
  ubr_pad_in  u_pad_spi_cs_n (.pad (spi_cs_n), .core (spi_cs_n_in));
  ubr_pad_in  u_pad_spi_mosi (.pad (spi_mosi), .core (spi_mosi_in));
  ubr_pad_out u_pad_spi_miso (.core (spi_miso_out), .pad (spi_miso));
  ubr_pad_in  u_pad_rst_n (.pad (rst_n), .core (rst_n_in));
  ubr_pad_in  u_pad_test_mode (.pad (test_mode), .core (test_mode_in));
  (* keep *)
  ubr_pad_in  u_pad_scan_en (.pad (scan_en), .core (scan_en_in));
  ubr_pad_out u_pad_bist_done (.core (bist_done_out), .pad (bist_done));
  ubr_pad_out u_pad_bist_fail (.core (bist_fail_out), .pad (bist_fail));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_west1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_west ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_east ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north1 ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadVdd   u_pad_vdd_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadVss   u_pad_vss_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();

  // CLOCKS
  // In test mode every domain runs on core_clk, which then carries scan_clk.
  wire clk_core;
  wire clk_sample;
  wire clk_mac;
  wire clk_spi;

  assign clk_core = core_clk_in;

  ubr_clock_mux u_sample_clock_mux (
    .clk_func  (sample_clk_in),
    .clk_test  (core_clk_in),
    .test_mode (test_mode_in),
    .clk_out   (clk_sample)
  );

  ubr_clock_mux u_mac_clock_mux (
    .clk_func  (mac_clk_in),
    .clk_test  (core_clk_in),
    .test_mode (test_mode_in),
    .clk_out   (clk_mac)
  );

  ubr_clock_mux u_spi_clock_mux (
    .clk_func  (spi_sclk_in),
    .clk_test  (core_clk_in),
    .test_mode (test_mode_in),
    .clk_out   (clk_spi)
  );

  // RESETS
  wire core_rst_n;
  wire sample_rst_n;
  wire mac_rst_n;
  wire dp_rst_n;
  wire dp_reset_source_n;
  wire spi_transfer_rst_n;
  wire soft_reset_active;

  ubr_reset_sync u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .sync_rst_n (core_rst_n)
  );

  ubr_reset_sync u_sample_reset_sync (
    .clk        (clk_sample),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .sync_rst_n (sample_rst_n)
  );

  ubr_reset_sync u_mac_reset_sync (
    .clk        (clk_mac),
    .rst_n      (rst_n_in),
    .test_mode  (test_mode_in),
    .sync_rst_n (mac_rst_n)
  );

  // Soft reset is gated off in test mode
  assign dp_reset_source_n = rst_n_in && !(soft_reset_active && !test_mode_in);

  ubr_reset_sync u_dp_reset_sync (
    .clk        (clk_core),
    .rst_n      (dp_reset_source_n),
    .test_mode  (test_mode_in),
    .sync_rst_n (dp_rst_n)
  );

  // The SPI logic leaves reset at the fall of spi_cs_n while SCK is low, so
  // it needs no synchronizer and loses no bit of the first byte. rst_n can
  // rise inside a transfer at any SCK phase, so after rst_n the logic also
  // waits for spi_cs_n to have been high, which the flag records.
  wire spi_select_reset;
  wire spi_armed;

  assign spi_select_reset = spi_cs_n_in && !test_mode_in;

  ubr_set_reset_flag u_spi_armed (
    .clk     (clk_spi),
    .scan_en (scan_en_in),
    .set_n   (!spi_select_reset),
    .reset_n (rst_n_in),
    .q       (spi_armed)
  );

  assign spi_transfer_rst_n = rst_n_in && (test_mode_in || (spi_armed && !spi_cs_n_in));

  // SAMPLE PORT
  wire        smp_valid;
  wire [12:0] smp_word;

  ubr_sample_port u_sample_port (
    .scan_en      (scan_en_in),
    .sample_clk   (clk_sample),
    .sample_rst_n (sample_rst_n),
    .sample_data  (sample_data_in),
    .sample_tag   (sample_tag_in),
    .sample_frame (sample_frame_in),
    .core_clk     (clk_core),
    .core_rst_n   (core_rst_n),
    .smp_valid    (smp_valid),
    .smp_word     (smp_word)
  );

  // DESCRIPTOR PORT
  wire        datapath_ready;
  wire        desc_word_valid;
  wire [55:0] desc_word;
  wire        desc_pop;

  ubr_desc_port u_desc_port (
    .scan_en    (scan_en_in),
    .mac_clk    (clk_mac),
    .mac_rst_n  (mac_rst_n),
    .desc_data  (desc_data_in),
    .desc_valid (desc_valid_in),
    .desc_ready (desc_ready_out),
    .core_clk   (clk_core),
    .core_rst_n (core_rst_n),
    .core_ready (datapath_ready),
    .word_valid (desc_word_valid),
    .word       (desc_word),
    .word_pop   (desc_pop)
  );

  // SYMBOL PORT
  wire        sym_wr;
  wire [18:0] sym_word;
  wire        sym_full;
  wire [15:0] sym_data_port;

  ubr_symbol_port u_symbol_port (
    .scan_en    (scan_en_in),
    .core_clk   (clk_core),
    .core_rst_n (core_rst_n),
    .sym_wr     (sym_wr),
    .sym_word   (sym_word),
    .sym_full   (sym_full),
    .mac_clk    (clk_mac),
    .mac_rst_n  (mac_rst_n),
    .sym_data   (sym_data_port),
    .sym_tag    (sym_tag_out),
    .sym_valid  (sym_valid_out),
    .sym_last   (sym_last_out)
  );

  // SCAN OUTPUTS
  // The scan inputs of these muxes are tied low here and rewired to the
  // chain ends by the stitcher after placement.
  assign sym_data_out[15:8] = sym_data_port[15:8];

  ubr_scan_mux u_scan_out0 (.functional (sym_data_port[0]), .scan (1'b0), .test_mode (test_mode_in), .out (sym_data_out[0]));
  ubr_scan_mux u_scan_out1 (.functional (sym_data_port[1]), .scan (1'b0), .test_mode (test_mode_in), .out (sym_data_out[1]));
  ubr_scan_mux u_scan_out2 (.functional (sym_data_port[2]), .scan (1'b0), .test_mode (test_mode_in), .out (sym_data_out[2]));
  ubr_scan_mux u_scan_out3 (.functional (sym_data_port[3]), .scan (1'b0), .test_mode (test_mode_in), .out (sym_data_out[3]));
  ubr_scan_mux u_scan_out4 (.functional (sym_data_port[4]), .scan (1'b0), .test_mode (test_mode_in), .out (sym_data_out[4]));
  ubr_scan_mux u_scan_out5 (.functional (sym_data_port[5]), .scan (1'b0), .test_mode (test_mode_in), .out (sym_data_out[5]));
  ubr_scan_mux u_scan_out6 (.functional (sym_data_port[6]), .scan (1'b0), .test_mode (test_mode_in), .out (sym_data_out[6]));
  ubr_scan_mux u_scan_out7 (.functional (sym_data_port[7]), .scan (1'b0), .test_mode (test_mode_in), .out (sym_data_out[7]));

  // SPI
  wire       spi_req;
  wire       spi_write;
  wire       spi_prefetch;
  wire [6:0] spi_addr;
  wire [7:0] spi_wdata;
  wire       spi_ack;
  wire [7:0] spi_rdata;

  ubr_spi u_spi (
    .spi_clk        (clk_spi),
    .rst_n          (rst_n_in),
    .scan_en        (scan_en_in),
    .transfer_rst_n (spi_transfer_rst_n),
    .mosi           (spi_mosi_in),
    .miso           (spi_miso_out),
    .req            (spi_req),
    .req_write      (spi_write),
    .req_prefetch   (spi_prefetch),
    .req_addr       (spi_addr),
    .req_wdata      (spi_wdata),
    .ack            (spi_ack),
    .rdata          (spi_rdata)
  );

  // REGISTER FILE
  wire [3:0]   chan_en;
  wire [2:0]   mu;
  wire [7:0]   train_thresh;
  wire [383:0] preamble;
  wire [3:0]   flush;
  wire         prof_go;
  wire         prof_fetch;
  wire [1:0]   prof_chan;
  wire [6:0]   prof_num;
  wire         prof_busy;
  wire         stage_wr;
  wire [5:0]   stage_addr;
  wire [7:0]   stage_wdata;
  wire [7:0]   stage_rdata;
  wire [3:0]   ev_desc_drop;
  wire [3:0]   ev_no_desc;
  wire [3:0]   ev_overrun;
  wire [3:0]   ev_sym_drop;
  wire [3:0]   ev_untrained;
  wire [3:0]   ev_overdue;
  wire [31:0]  frame_cnt;
  wire [31:0]  seed_lat_max;
  wire         tapstore_busy;
  wire         soft_reset_pending;
  wire         bist_start;
  wire         bist_running;
  wire [11:0]  bist_fail_bits;
  wire [15:0]  bist_cycles;

  ubr_regs u_regs (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .dp_rst_n           (dp_rst_n),
    .scan_en            (scan_en_in),
    .spi_req            (spi_req),
    .spi_write          (spi_write),
    .spi_prefetch       (spi_prefetch),
    .spi_addr           (spi_addr),
    .spi_wdata          (spi_wdata),
    .spi_ack            (spi_ack),
    .spi_rdata          (spi_rdata),
    .chan_en            (chan_en),
    .mu                 (mu),
    .train_thresh       (train_thresh),
    .preamble           (preamble),
    .flush              (flush),
    .prof_go            (prof_go),
    .prof_fetch         (prof_fetch),
    .prof_chan          (prof_chan),
    .prof_num           (prof_num),
    .prof_busy          (prof_busy),
    .stage_wr           (stage_wr),
    .stage_addr         (stage_addr),
    .stage_wdata        (stage_wdata),
    .stage_rdata        (stage_rdata),
    .ev_desc_drop       (ev_desc_drop),
    .ev_no_desc         (ev_no_desc),
    .ev_overrun         (ev_overrun),
    .ev_sym_drop        (ev_sym_drop),
    .ev_untrained       (ev_untrained),
    .ev_overdue         (ev_overdue),
    .frame_cnt          (frame_cnt),
    .seed_lat_max       (seed_lat_max),
    .tapstore_busy      (tapstore_busy),
    .soft_reset_pending (soft_reset_pending),
    .soft_reset_active  (soft_reset_active),
    .datapath_ready     (datapath_ready),
    .bist_start         (bist_start),
    .bist_running       (bist_running),
    .bist_done          (bist_done_out),
    .bist_fail          (bist_fail_out),
    .bist_fail_bits     (bist_fail_bits),
    .bist_cycles        (bist_cycles)
  );

  // MEMORY BIST
  wire [15:0] bist_bus;
  wire        bist_mode;
  wire [11:0] macro_fail;

  ubr_bist_ctrl u_bist_ctrl (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en_in),
    .start      (bist_start),
    .macro_fail (macro_fail),
    .bist_bus   (bist_bus),
    .bist_mode  (bist_mode),
    .running    (bist_running),
    .done       (bist_done_out),
    .fail       (bist_fail_out),
    .fail_bits  (bist_fail_bits),
    .cycles     (bist_cycles)
  );

  // CHANNEL ENABLES
  // The core sees every channel disabled from the start pulse to the end of
  // a BIST session, while CTRL keeps the bits written meanwhile.
  wire [3:0] core_chan_en;

  assign core_chan_en = (bist_start || bist_running) ? 4'd0 : chan_en;

  // CORE
  ubr_core u_core (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .dp_rst_n           (dp_rst_n),
    .test_mode          (test_mode_in),
    .scan_en            (scan_en_in),
    .smp_valid          (smp_valid),
    .smp_word           (smp_word),
    .desc_valid         (desc_word_valid),
    .desc_word          (desc_word),
    .desc_pop           (desc_pop),
    .sym_wr             (sym_wr),
    .sym_word           (sym_word),
    .sym_full           (sym_full),
    .chan_en            (core_chan_en),
    .mu                 (mu),
    .train_thresh       (train_thresh),
    .preamble           (preamble),
    .flush              (flush),
    .prof_go            (prof_go),
    .prof_fetch         (prof_fetch),
    .prof_chan          (prof_chan),
    .prof_num           (prof_num),
    .prof_busy          (prof_busy),
    .stage_wr           (stage_wr),
    .stage_addr         (stage_addr),
    .stage_wdata        (stage_wdata),
    .stage_rdata        (stage_rdata),
    .ev_desc_drop       (ev_desc_drop),
    .ev_no_desc         (ev_no_desc),
    .ev_overrun         (ev_overrun),
    .ev_sym_drop        (ev_sym_drop),
    .ev_untrained       (ev_untrained),
    .ev_overdue         (ev_overdue),
    .frame_cnt          (frame_cnt),
    .seed_lat_max       (seed_lat_max),
    .soft_reset_pending (soft_reset_pending),
    .tapstore_busy      (tapstore_busy),
    .bist_mode          (bist_mode),
    .bist_bus           (bist_bus),
    .bist_fail          (macro_fail)
  );

endmodule
