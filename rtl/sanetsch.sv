// Sanetsch-RDD pad ring

module sanetsch (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         link_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [1:0]  scan_in,
  output wire  [1:0]  scan_out,
  input  wire         mbist_start,
  output wire         mbist_done,
  output wire         mbist_fail,
  output wire         status_error,
  input  wire         rx_clk,
  input  wire         rx_valid,
  input  wire  [15:0] rx_data,
  output wire         rx_afull,
  output wire         pix_clk,
  output wire         pix_valid,
  output wire         pix_sot,
  output wire  [31:0] pix_data
);

  logic        core_clk_p2c;
  logic        core_rst_n_p2c;
  logic        link_rst_n_p2c;
  logic        test_mode_p2c;
  logic        scan_en_p2c;
  logic [1:0]  scan_in_p2c;
  logic [1:0]  scan_out_c2p;
  logic        mbist_start_p2c;
  logic        mbist_done_c2p;
  logic        mbist_fail_c2p;
  logic        status_error_c2p;
  logic        rx_clk_p2c;
  logic        rx_valid_p2c;
  logic [15:0] rx_data_p2c;
  logic        rx_afull_c2p;
  logic        pix_clk_c2p;
  logic        pix_valid_c2p;
  logic        pix_sot_c2p;
  logic [31:0] pix_data_c2p;

  // Pads are named by side and slot. West and east count from the south end, north and south from the west end.
  // Supply pins of every pad cell are connected by the flow.

  // West side
  (* keep *) sg13g2_IOPadIOVdd pad_west_01_iovdd ();
  sg13g2_IOPadOut16mA pad_west_02_rx_afull (.pad(rx_afull), .c2p(rx_afull_c2p));
  sg13g2_IOPadIn pad_west_03_rx_valid (.pad(rx_valid), .p2c(rx_valid_p2c));
  sg13g2_IOPadIn pad_west_04_rx_data_0 (.pad(rx_data[0]), .p2c(rx_data_p2c[0]));
  sg13g2_IOPadIn pad_west_05_rx_data_1 (.pad(rx_data[1]), .p2c(rx_data_p2c[1]));
  sg13g2_IOPadIn pad_west_06_rx_data_2 (.pad(rx_data[2]), .p2c(rx_data_p2c[2]));
  sg13g2_IOPadIn pad_west_07_rx_data_3 (.pad(rx_data[3]), .p2c(rx_data_p2c[3]));
  sg13g2_IOPadIn pad_west_08_rx_data_4 (.pad(rx_data[4]), .p2c(rx_data_p2c[4]));
  sg13g2_IOPadIn pad_west_09_rx_data_5 (.pad(rx_data[5]), .p2c(rx_data_p2c[5]));
  sg13g2_IOPadIn pad_west_10_rx_data_6 (.pad(rx_data[6]), .p2c(rx_data_p2c[6]));
  sg13g2_IOPadIn pad_west_11_rx_data_7 (.pad(rx_data[7]), .p2c(rx_data_p2c[7]));
  (* keep *) sg13g2_IOPadVdd pad_west_12_vdd ();
  sg13g2_IOPadIn pad_west_13_rx_clk (.pad(rx_clk), .p2c(rx_clk_p2c));
  (* keep *) sg13g2_IOPadVss pad_west_14_vss ();
  sg13g2_IOPadIn pad_west_15_rx_data_8 (.pad(rx_data[8]), .p2c(rx_data_p2c[8]));
  sg13g2_IOPadIn pad_west_16_rx_data_9 (.pad(rx_data[9]), .p2c(rx_data_p2c[9]));
  sg13g2_IOPadIn pad_west_17_rx_data_10 (.pad(rx_data[10]), .p2c(rx_data_p2c[10]));
  sg13g2_IOPadIn pad_west_18_rx_data_11 (.pad(rx_data[11]), .p2c(rx_data_p2c[11]));
  sg13g2_IOPadIn pad_west_19_rx_data_12 (.pad(rx_data[12]), .p2c(rx_data_p2c[12]));
  sg13g2_IOPadIn pad_west_20_rx_data_13 (.pad(rx_data[13]), .p2c(rx_data_p2c[13]));
  sg13g2_IOPadIn pad_west_21_rx_data_14 (.pad(rx_data[14]), .p2c(rx_data_p2c[14]));
  sg13g2_IOPadIn pad_west_22_rx_data_15 (.pad(rx_data[15]), .p2c(rx_data_p2c[15]));

  // South side
  sg13g2_IOPadIn pad_south_01_core_clk (.pad(core_clk), .p2c(core_clk_p2c));
  (* keep *) sg13g2_IOPadVss pad_south_02_vss ();
  sg13g2_IOPadIn pad_south_03_core_rst_n (.pad(core_rst_n), .p2c(core_rst_n_p2c));
  sg13g2_IOPadIn pad_south_04_link_rst_n (.pad(link_rst_n), .p2c(link_rst_n_p2c));
  (* keep *) sg13g2_IOPadVdd pad_south_05_vdd ();
  sg13g2_IOPadIn pad_south_06_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  sg13g2_IOPadIn pad_south_07_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  (* keep *) sg13g2_IOPadIn pad_south_08_scan_in_0 (.pad(scan_in[0]), .p2c(scan_in_p2c[0]));
  (* keep *) sg13g2_IOPadIn pad_south_09_scan_in_1 (.pad(scan_in[1]), .p2c(scan_in_p2c[1]));
  (* keep *) sg13g2_IOPadIOVdd pad_south_10_iovdd ();
  (* keep *) sg13g2_IOPadIOVss pad_south_11_iovss ();
  sg13g2_IOPadOut16mA pad_south_12_scan_out_0 (.pad(scan_out[0]), .c2p(scan_out_c2p[0]));
  sg13g2_IOPadOut16mA pad_south_13_scan_out_1 (.pad(scan_out[1]), .c2p(scan_out_c2p[1]));
  sg13g2_IOPadIn pad_south_14_mbist_start (.pad(mbist_start), .p2c(mbist_start_p2c));
  (* keep *) sg13g2_IOPadVss pad_south_15_vss ();
  sg13g2_IOPadOut16mA pad_south_16_mbist_done (.pad(mbist_done), .c2p(mbist_done_c2p));
  sg13g2_IOPadOut16mA pad_south_17_mbist_fail (.pad(mbist_fail), .c2p(mbist_fail_c2p));
  (* keep *) sg13g2_IOPadVdd pad_south_18_vdd ();
  sg13g2_IOPadOut16mA pad_south_19_status_error (.pad(status_error), .c2p(status_error_c2p));
  (* keep *) sg13g2_IOPadIOVdd pad_south_20_iovdd ();
  (* keep *) sg13g2_IOPadIOVss pad_south_21_iovss ();

  // East side
  (* keep *) sg13g2_IOPadIOVss pad_east_01_iovss ();
  sg13g2_IOPadOut16mA pad_east_02_pix_data_0 (.pad(pix_data[0]), .c2p(pix_data_c2p[0]));
  sg13g2_IOPadOut16mA pad_east_03_pix_data_1 (.pad(pix_data[1]), .c2p(pix_data_c2p[1]));
  sg13g2_IOPadOut16mA pad_east_04_pix_data_2 (.pad(pix_data[2]), .c2p(pix_data_c2p[2]));
  sg13g2_IOPadOut16mA pad_east_05_pix_data_3 (.pad(pix_data[3]), .c2p(pix_data_c2p[3]));
  sg13g2_IOPadOut16mA pad_east_06_pix_data_4 (.pad(pix_data[4]), .c2p(pix_data_c2p[4]));
  sg13g2_IOPadOut16mA pad_east_07_pix_data_5 (.pad(pix_data[5]), .c2p(pix_data_c2p[5]));
  sg13g2_IOPadOut16mA pad_east_08_pix_data_6 (.pad(pix_data[6]), .c2p(pix_data_c2p[6]));
  sg13g2_IOPadOut16mA pad_east_09_pix_data_7 (.pad(pix_data[7]), .c2p(pix_data_c2p[7]));
  (* keep *) sg13g2_IOPadVdd pad_east_10_vdd ();
  (* keep *) sg13g2_IOPadVss pad_east_11_vss ();
  sg13g2_IOPadOut16mA pad_east_12_pix_data_8 (.pad(pix_data[8]), .c2p(pix_data_c2p[8]));
  sg13g2_IOPadOut16mA pad_east_13_pix_data_9 (.pad(pix_data[9]), .c2p(pix_data_c2p[9]));
  sg13g2_IOPadOut16mA pad_east_14_pix_data_10 (.pad(pix_data[10]), .c2p(pix_data_c2p[10]));
  sg13g2_IOPadOut16mA pad_east_15_pix_data_11 (.pad(pix_data[11]), .c2p(pix_data_c2p[11]));
  sg13g2_IOPadOut16mA pad_east_16_pix_data_12 (.pad(pix_data[12]), .c2p(pix_data_c2p[12]));
  sg13g2_IOPadOut16mA pad_east_17_pix_data_13 (.pad(pix_data[13]), .c2p(pix_data_c2p[13]));
  sg13g2_IOPadOut16mA pad_east_18_pix_data_14 (.pad(pix_data[14]), .c2p(pix_data_c2p[14]));
  sg13g2_IOPadOut16mA pad_east_19_pix_data_15 (.pad(pix_data[15]), .c2p(pix_data_c2p[15]));
  sg13g2_IOPadOut16mA pad_east_20_pix_sot (.pad(pix_sot), .c2p(pix_sot_c2p));
  sg13g2_IOPadOut16mA pad_east_21_pix_valid (.pad(pix_valid), .c2p(pix_valid_c2p));
  sg13g2_IOPadOut16mA pad_east_22_pix_clk (.pad(pix_clk), .c2p(pix_clk_c2p));

  // North side
  (* keep *) sg13g2_IOPadVdd pad_north_01_vdd ();
  (* keep *) sg13g2_IOPadVss pad_north_02_vss ();
  (* keep *) sg13g2_IOPadIOVdd pad_north_03_iovdd ();
  (* keep *) sg13g2_IOPadIOVss pad_north_04_iovss ();
  (* keep *) sg13g2_IOPadVdd pad_north_05_vdd ();
  (* keep *) sg13g2_IOPadVss pad_north_06_vss ();
  sg13g2_IOPadOut16mA pad_north_07_pix_data_31 (.pad(pix_data[31]), .c2p(pix_data_c2p[31]));
  sg13g2_IOPadOut16mA pad_north_08_pix_data_30 (.pad(pix_data[30]), .c2p(pix_data_c2p[30]));
  sg13g2_IOPadOut16mA pad_north_09_pix_data_29 (.pad(pix_data[29]), .c2p(pix_data_c2p[29]));
  sg13g2_IOPadOut16mA pad_north_10_pix_data_28 (.pad(pix_data[28]), .c2p(pix_data_c2p[28]));
  sg13g2_IOPadOut16mA pad_north_11_pix_data_27 (.pad(pix_data[27]), .c2p(pix_data_c2p[27]));
  sg13g2_IOPadOut16mA pad_north_12_pix_data_26 (.pad(pix_data[26]), .c2p(pix_data_c2p[26]));
  sg13g2_IOPadOut16mA pad_north_13_pix_data_25 (.pad(pix_data[25]), .c2p(pix_data_c2p[25]));
  sg13g2_IOPadOut16mA pad_north_14_pix_data_24 (.pad(pix_data[24]), .c2p(pix_data_c2p[24]));
  sg13g2_IOPadOut16mA pad_north_15_pix_data_23 (.pad(pix_data[23]), .c2p(pix_data_c2p[23]));
  sg13g2_IOPadOut16mA pad_north_16_pix_data_22 (.pad(pix_data[22]), .c2p(pix_data_c2p[22]));
  sg13g2_IOPadOut16mA pad_north_17_pix_data_21 (.pad(pix_data[21]), .c2p(pix_data_c2p[21]));
  sg13g2_IOPadOut16mA pad_north_18_pix_data_20 (.pad(pix_data[20]), .c2p(pix_data_c2p[20]));
  sg13g2_IOPadOut16mA pad_north_19_pix_data_19 (.pad(pix_data[19]), .c2p(pix_data_c2p[19]));
  sg13g2_IOPadOut16mA pad_north_20_pix_data_18 (.pad(pix_data[18]), .c2p(pix_data_c2p[18]));
  sg13g2_IOPadOut16mA pad_north_21_pix_data_17 (.pad(pix_data[17]), .c2p(pix_data_c2p[17]));
  sg13g2_IOPadOut16mA pad_north_22_pix_data_16 (.pad(pix_data[16]), .c2p(pix_data_c2p[16]));

  // Core
  sanetsch_core u_core (
    .core_clk     (core_clk_p2c),
    .core_rst_n   (core_rst_n_p2c),
    .link_rst_n   (link_rst_n_p2c),
    .test_mode    (test_mode_p2c),
    .scan_en      (scan_en_p2c),
    .scan_in      (scan_in_p2c),
    .scan_out     (scan_out_c2p),
    .mbist_start  (mbist_start_p2c),
    .mbist_done   (mbist_done_c2p),
    .mbist_fail   (mbist_fail_c2p),
    .status_error (status_error_c2p),
    .rx_clk       (rx_clk_p2c),
    .rx_valid     (rx_valid_p2c),
    .rx_data      (rx_data_p2c),
    .rx_afull     (rx_afull_c2p),
    .pix_clk      (pix_clk_c2p),
    .pix_valid    (pix_valid_c2p),
    .pix_sot      (pix_sot_c2p),
    .pix_data     (pix_data_c2p)
  );

endmodule
