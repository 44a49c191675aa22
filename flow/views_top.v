// Board-level wrapper that places the chip as one block, for reading its abstract and timing views.
module views_top (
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

  hornsea_ubr u_chip (
    .core_clk     (core_clk),
    .sample_clk   (sample_clk),
    .sample_data  (sample_data),
    .sample_tag   (sample_tag),
    .sample_frame (sample_frame),
    .mac_clk      (mac_clk),
    .desc_data    (desc_data),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .sym_data     (sym_data),
    .sym_tag      (sym_tag),
    .sym_valid    (sym_valid),
    .sym_last     (sym_last),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

endmodule
