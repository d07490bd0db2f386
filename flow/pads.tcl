# PAD ORDER
# Each list runs along its edge in the direction of the pad row: west to east on the
# north and south edges, south to north on the east and west edges. The kit's pads
# break contact and TopVia2 spacing where an IOPadVdd abuts another IOPadVdd or an
# IOPadIOVdd, and where an IOPadIOVdd is followed by any pad but an output or analog
# one, so no two VDD-type pads touch and each IOPadIOVdd is followed by an output. The
# core supply pads keep clear of the monitor's keep-out, so their ring stubs do too.

set pads(west) {
  u_pad_lnk_b_data_0 u_pad_lnk_b_data_1 u_pad_lnk_b_data_2 u_pad_lnk_b_data_3
  u_pad_lnk_b_frame u_pad_lnk_b_clk
  u_pad_lnk_b_data_4 u_pad_lnk_b_data_5 u_pad_lnk_b_data_6 u_pad_lnk_b_data_7
  u_pad_vss_west0 u_pad_vdd_west0
  u_pad_lnk_a_data_0 u_pad_lnk_a_data_1 u_pad_lnk_a_data_2 u_pad_lnk_a_data_3
  u_pad_lnk_a_frame u_pad_lnk_a_clk
  u_pad_lnk_a_data_4 u_pad_lnk_a_data_5 u_pad_lnk_a_data_6 u_pad_lnk_a_data_7
}

set pads(south) {
  u_pad_lnk_c_data_7 u_pad_lnk_c_data_6 u_pad_lnk_c_data_5 u_pad_lnk_c_data_4
  u_pad_lnk_c_clk u_pad_lnk_c_frame
  u_pad_lnk_c_data_3 u_pad_lnk_c_data_2 u_pad_lnk_c_data_1 u_pad_lnk_c_data_0
  u_pad_vdd_south0 u_pad_vss_south0
  u_pad_lnk_d_data_7 u_pad_lnk_d_data_6 u_pad_lnk_d_data_5 u_pad_lnk_d_data_4
  u_pad_lnk_d_clk u_pad_lnk_d_frame
  u_pad_lnk_d_data_3 u_pad_lnk_d_data_2 u_pad_lnk_d_data_1 u_pad_lnk_d_data_0
}

set pads(east) {
  u_pad_out_data_0 u_pad_out_data_1 u_pad_out_data_2 u_pad_out_data_3
  u_pad_out_data_4 u_pad_out_data_5
  u_pad_iovss_east0 u_pad_iovdd_east0
  u_pad_out_data_6 u_pad_out_data_7 u_pad_out_clk u_pad_out_frame
  u_pad_out_data_8 u_pad_out_data_9
  u_pad_iovss_east1 u_pad_iovdd_east1
  u_pad_out_data_10 u_pad_out_data_11 u_pad_out_data_12 u_pad_out_data_13
  u_pad_out_data_14 u_pad_out_data_15
}

set pads(north) {
  u_pad_vss_north0 u_pad_vdd_north0
  u_pad_scan_en u_pad_scan_mode u_pad_rst_n
  u_pad_vss_north1 u_pad_vdd_north1
  u_pad_clk_sys u_pad_clk_core
  u_pad_vss_north2 u_pad_vdd_north2
  u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso
  u_pad_vss_north3 u_pad_vdd_north3
  u_pad_iovss_north0 u_pad_iovdd_north0 u_pad_irq
  u_pad_avdd u_pad_avss
}
