module cbc_chip (
    input  wire  [31:0] beat,
    input  wire         clk_core,
    input  wire         clk_dac,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire         spi_sck,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    output wire         irq,
    output wire  [7:0]  dac_data,
    output wire         dac_sync_n,
    output wire         dac_ldac_n,
    output wire         adc_sck,
    output wire         adc_cnv,
    output wire         adc_cs_n,
    input  wire         adc_sdo
);

    logic [31:0] beat_pad;
    logic        clk_core_pad;
    logic        clk_dac_pad;
    logic        rst_n_pad;
    logic        test_mode_pad;
    logic        scan_en_pad;
    logic        spi_sck_pad;
    logic        spi_cs_n_pad;
    logic        spi_mosi_pad;
    logic        spi_miso_pad;
    logic        irq_pad;
    logic [7:0]  dac_data_pad;
    logic        dac_sync_n_pad;
    logic        dac_ldac_n_pad;
    logic        adc_sck_pad;
    logic        adc_cnv_pad;
    logic        adc_cs_n_pad;
    logic        adc_sdo_pad;

    // west edge, in pad order
    (* keep *)
    sg13g2_IOPadIn u_pad_beat_0 (
        .pad (beat[0]),
        .p2c (beat_pad[0])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_1 (
        .pad (beat[1]),
        .p2c (beat_pad[1])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_2 (
        .pad (beat[2]),
        .p2c (beat_pad[2])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_3 (
        .pad (beat[3]),
        .p2c (beat_pad[3])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_4 (
        .pad (beat[4]),
        .p2c (beat_pad[4])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_5 (
        .pad (beat[5]),
        .p2c (beat_pad[5])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_6 (
        .pad (beat[6]),
        .p2c (beat_pad[6])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_west ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west ();

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_7 (
        .pad (beat[7]),
        .p2c (beat_pad[7])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_8 (
        .pad (beat[8]),
        .p2c (beat_pad[8])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_9 (
        .pad (beat[9]),
        .p2c (beat_pad[9])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_10 (
        .pad (beat[10]),
        .p2c (beat_pad[10])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_11 (
        .pad (beat[11]),
        .p2c (beat_pad[11])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_pad)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_pad)
    );

    // south edge, in pad order
    (* keep *)
    sg13g2_IOPadIn u_pad_beat_12 (
        .pad (beat[12]),
        .p2c (beat_pad[12])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_13 (
        .pad (beat[13]),
        .p2c (beat_pad[13])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_14 (
        .pad (beat[14]),
        .p2c (beat_pad[14])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_15 (
        .pad (beat[15]),
        .p2c (beat_pad[15])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_16 (
        .pad (beat[16]),
        .p2c (beat_pad[16])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_17 (
        .pad (beat[17]),
        .p2c (beat_pad[17])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_clk_dac (
        .pad (clk_dac),
        .p2c (clk_dac_pad)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_south ();

    (* keep *)
    sg13g2_IOPadIn u_pad_clk_core (
        .pad (clk_core),
        .p2c (clk_core_pad)
    );

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_south ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south ();

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_18 (
        .pad (beat[18]),
        .p2c (beat_pad[18])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_19 (
        .pad (beat[19]),
        .p2c (beat_pad[19])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_20 (
        .pad (beat[20]),
        .p2c (beat_pad[20])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_21 (
        .pad (beat[21]),
        .p2c (beat_pad[21])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_22 (
        .pad (beat[22]),
        .p2c (beat_pad[22])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_23 (
        .pad (beat[23]),
        .p2c (beat_pad[23])
    );

    // north edge, in pad order
    (* keep *)
    sg13g2_IOPadIn u_pad_beat_24 (
        .pad (beat[24]),
        .p2c (beat_pad[24])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_25 (
        .pad (beat[25]),
        .p2c (beat_pad[25])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_26 (
        .pad (beat[26]),
        .p2c (beat_pad[26])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_27 (
        .pad (beat[27]),
        .p2c (beat_pad[27])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_28 (
        .pad (beat[28]),
        .p2c (beat_pad[28])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_29 (
        .pad (beat[29]),
        .p2c (beat_pad[29])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_30 (
        .pad (beat[30]),
        .p2c (beat_pad[30])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_beat_31 (
        .pad (beat[31]),
        .p2c (beat_pad[31])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north ();

    (* keep *)
    sg13g2_IOPadIn u_pad_spi_sck (
        .pad (spi_sck),
        .p2c (spi_sck_pad)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_pad)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_pad)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_pad)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_pad)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_irq (
        .pad (irq),
        .c2p (irq_pad)
    );

    // east edge, in pad order
    (* keep *)
    sg13g2_IOPadOut16mA u_pad_dac_data_0 (
        .pad (dac_data[0]),
        .c2p (dac_data_pad[0])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_dac_data_1 (
        .pad (dac_data[1]),
        .c2p (dac_data_pad[1])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_dac_data_2 (
        .pad (dac_data[2]),
        .c2p (dac_data_pad[2])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_dac_data_3 (
        .pad (dac_data[3]),
        .c2p (dac_data_pad[3])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_dac_data_4 (
        .pad (dac_data[4]),
        .c2p (dac_data_pad[4])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_dac_data_5 (
        .pad (dac_data[5]),
        .c2p (dac_data_pad[5])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_dac_data_6 (
        .pad (dac_data[6]),
        .c2p (dac_data_pad[6])
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_dac_data_7 (
        .pad (dac_data[7]),
        .c2p (dac_data_pad[7])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east ();

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_dac_sync_n (
        .pad (dac_sync_n),
        .c2p (dac_sync_n_pad)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_dac_ldac_n (
        .pad (dac_ldac_n),
        .c2p (dac_ldac_n_pad)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_adc_sck (
        .pad (adc_sck),
        .c2p (adc_sck_pad)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_adc_cnv (
        .pad (adc_cnv),
        .c2p (adc_cnv_pad)
    );

    (* keep *)
    sg13g2_IOPadOut16mA u_pad_adc_cs_n (
        .pad (adc_cs_n),
        .c2p (adc_cs_n_pad)
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_adc_sdo (
        .pad (adc_sdo),
        .p2c (adc_sdo_pad)
    );

    cbc_core u_core (
        .beat       (beat_pad),
        .clk_core   (clk_core_pad),
        .clk_dac    (clk_dac_pad),
        .rst_n      (rst_n_pad),
        .test_mode  (test_mode_pad),
        .scan_en    (scan_en_pad),
        .spi_sck    (spi_sck_pad),
        .spi_cs_n   (spi_cs_n_pad),
        .spi_mosi   (spi_mosi_pad),
        .spi_miso   (spi_miso_pad),
        .irq        (irq_pad),
        .dac_data   (dac_data_pad),
        .dac_sync_n (dac_sync_n_pad),
        .dac_ldac_n (dac_ldac_n_pad),
        .adc_sck    (adc_sck_pad),
        .adc_cnv    (adc_cnv_pad),
        .adc_cs_n   (adc_cs_n_pad),
        .adc_sdo    (adc_sdo_pad)
    );

endmodule
