// Chip top of the chervil timing processor with its pad ring, clocking and units.
module chervil_ctp #(
  parameter int EVENT_SLOTS = 4,
  parameter int REORDER_DEPTH = 8
) (
  input  wire        lnk_a_clk,
  input  wire  [7:0] lnk_a_data,
  input  wire        lnk_a_frame,
  input  wire        lnk_b_clk,
  input  wire  [7:0] lnk_b_data,
  input  wire        lnk_b_frame,
  input  wire        lnk_c_clk,
  input  wire  [7:0] lnk_c_data,
  input  wire        lnk_c_frame,
  input  wire        lnk_d_clk,
  input  wire  [7:0] lnk_d_data,
  input  wire        lnk_d_frame,
  input  wire        clk_core,
  input  wire        clk_sys,
  input  wire        spi_sclk,
  input  wire        spi_cs_n,
  input  wire        spi_mosi,
  output wire        spi_miso,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        scan_mode,
  output wire        irq,
  output wire        out_clk,
  output wire [15:0] out_data,
  output wire        out_frame
);

  // The ports are nets, because the kit's Verilog pad models declare the pad pin
  // inout and an inout pin can only be connected to a net.

  // PAD SIDE SIGNALS
  logic        lnk_a_clk_pad;
  logic [7:0]  lnk_a_data_pad;
  logic        lnk_a_frame_pad;
  logic        lnk_b_clk_pad;
  logic [7:0]  lnk_b_data_pad;
  logic        lnk_b_frame_pad;
  logic        lnk_c_clk_pad;
  logic [7:0]  lnk_c_data_pad;
  logic        lnk_c_frame_pad;
  logic        lnk_d_clk_pad;
  logic [7:0]  lnk_d_data_pad;
  logic        lnk_d_frame_pad;
  logic        clk_core_pad;
  logic        clk_sys_pad;
  logic        rst_n_pad;
  logic        scan_en_pad;
  logic        scan_mode_pad;
  logic        spi_sclk_pad;
  logic        spi_cs_n_pad;
  logic        spi_mosi_pad;
  logic        spi_miso_drive;
  logic        irq_drive;
  logic        out_clk_drive;
  logic        out_frame_drive;
  logic [15:0] out_data_drive;

  // LINK PADS
  (* keep *) sg13g2_IOPadIn u_pad_lnk_a_clk (.pad(lnk_a_clk), .p2c(lnk_a_clk_pad));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_a_data_0 (.pad(lnk_a_data[0]), .p2c(lnk_a_data_pad[0]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_a_data_1 (.pad(lnk_a_data[1]), .p2c(lnk_a_data_pad[1]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_a_data_2 (.pad(lnk_a_data[2]), .p2c(lnk_a_data_pad[2]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_a_data_3 (.pad(lnk_a_data[3]), .p2c(lnk_a_data_pad[3]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_a_data_4 (.pad(lnk_a_data[4]), .p2c(lnk_a_data_pad[4]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_a_data_5 (.pad(lnk_a_data[5]), .p2c(lnk_a_data_pad[5]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_a_data_6 (.pad(lnk_a_data[6]), .p2c(lnk_a_data_pad[6]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_a_data_7 (.pad(lnk_a_data[7]), .p2c(lnk_a_data_pad[7]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_a_frame (.pad(lnk_a_frame), .p2c(lnk_a_frame_pad));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_b_clk (.pad(lnk_b_clk), .p2c(lnk_b_clk_pad));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_b_data_0 (.pad(lnk_b_data[0]), .p2c(lnk_b_data_pad[0]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_b_data_1 (.pad(lnk_b_data[1]), .p2c(lnk_b_data_pad[1]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_b_data_2 (.pad(lnk_b_data[2]), .p2c(lnk_b_data_pad[2]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_b_data_3 (.pad(lnk_b_data[3]), .p2c(lnk_b_data_pad[3]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_b_data_4 (.pad(lnk_b_data[4]), .p2c(lnk_b_data_pad[4]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_b_data_5 (.pad(lnk_b_data[5]), .p2c(lnk_b_data_pad[5]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_b_data_6 (.pad(lnk_b_data[6]), .p2c(lnk_b_data_pad[6]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_b_data_7 (.pad(lnk_b_data[7]), .p2c(lnk_b_data_pad[7]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_b_frame (.pad(lnk_b_frame), .p2c(lnk_b_frame_pad));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_c_clk (.pad(lnk_c_clk), .p2c(lnk_c_clk_pad));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_c_data_0 (.pad(lnk_c_data[0]), .p2c(lnk_c_data_pad[0]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_c_data_1 (.pad(lnk_c_data[1]), .p2c(lnk_c_data_pad[1]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_c_data_2 (.pad(lnk_c_data[2]), .p2c(lnk_c_data_pad[2]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_c_data_3 (.pad(lnk_c_data[3]), .p2c(lnk_c_data_pad[3]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_c_data_4 (.pad(lnk_c_data[4]), .p2c(lnk_c_data_pad[4]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_c_data_5 (.pad(lnk_c_data[5]), .p2c(lnk_c_data_pad[5]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_c_data_6 (.pad(lnk_c_data[6]), .p2c(lnk_c_data_pad[6]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_c_data_7 (.pad(lnk_c_data[7]), .p2c(lnk_c_data_pad[7]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_c_frame (.pad(lnk_c_frame), .p2c(lnk_c_frame_pad));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_d_clk (.pad(lnk_d_clk), .p2c(lnk_d_clk_pad));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_d_data_0 (.pad(lnk_d_data[0]), .p2c(lnk_d_data_pad[0]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_d_data_1 (.pad(lnk_d_data[1]), .p2c(lnk_d_data_pad[1]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_d_data_2 (.pad(lnk_d_data[2]), .p2c(lnk_d_data_pad[2]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_d_data_3 (.pad(lnk_d_data[3]), .p2c(lnk_d_data_pad[3]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_d_data_4 (.pad(lnk_d_data[4]), .p2c(lnk_d_data_pad[4]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_d_data_5 (.pad(lnk_d_data[5]), .p2c(lnk_d_data_pad[5]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_d_data_6 (.pad(lnk_d_data[6]), .p2c(lnk_d_data_pad[6]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_d_data_7 (.pad(lnk_d_data[7]), .p2c(lnk_d_data_pad[7]));
  (* keep *) sg13g2_IOPadIn u_pad_lnk_d_frame (.pad(lnk_d_frame), .p2c(lnk_d_frame_pad));

  // CLOCK, RESET, SCAN AND SPI PADS
  (* keep *) sg13g2_IOPadIn u_pad_clk_core (.pad(clk_core), .p2c(clk_core_pad));
  (* keep *) sg13g2_IOPadIn u_pad_clk_sys (.pad(clk_sys), .p2c(clk_sys_pad));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_pad));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_pad));
  (* keep *) sg13g2_IOPadIn u_pad_scan_mode (.pad(scan_mode), .p2c(scan_mode_pad));
  (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (.pad(spi_sclk), .p2c(spi_sclk_pad));
  (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (.pad(spi_cs_n), .p2c(spi_cs_n_pad));
  (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (.pad(spi_mosi), .p2c(spi_mosi_pad));
  (* keep *) sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(spi_miso_drive));
  (* keep *) sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_drive));

  // OUTPUT LINK PADS
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_clk (.pad(out_clk), .c2p(out_clk_drive));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_frame (.pad(out_frame), .c2p(out_frame_drive));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_drive[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_drive[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_drive[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_drive[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_drive[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_drive[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_drive[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_drive[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_8 (.pad(out_data[8]), .c2p(out_data_drive[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_9 (.pad(out_data[9]), .c2p(out_data_drive[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_10 (.pad(out_data[10]), .c2p(out_data_drive[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_11 (.pad(out_data[11]), .c2p(out_data_drive[11]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_12 (.pad(out_data[12]), .c2p(out_data_drive[12]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_13 (.pad(out_data[13]), .c2p(out_data_drive[13]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_14 (.pad(out_data[14]), .c2p(out_data_drive[14]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_out_data_15 (.pad(out_data[15]), .c2p(out_data_drive[15]));

  // SUPPLY PADS
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north0 ();
  (* keep *) sg13g2_IOPadAnalog u_pad_avdd (.pad(), .padres());
  (* keep *) sg13g2_IOPadAnalog u_pad_avss (.pad(), .padres());

  // CLOCK MUXES
  // Every domain runs on clk_core in scan mode.
  logic clk_lnk_a;
  logic clk_lnk_b;
  logic clk_lnk_c;
  logic clk_lnk_d;
  logic clk_sys_tree;
  logic clk_spi;

  ctp_clock_mux u_clk_mux_lnk_a (.clk_func(lnk_a_clk_pad), .clk_scan(clk_core_pad), .scan_mode(scan_mode_pad), .clk_out(clk_lnk_a));
  ctp_clock_mux u_clk_mux_lnk_b (.clk_func(lnk_b_clk_pad), .clk_scan(clk_core_pad), .scan_mode(scan_mode_pad), .clk_out(clk_lnk_b));
  ctp_clock_mux u_clk_mux_lnk_c (.clk_func(lnk_c_clk_pad), .clk_scan(clk_core_pad), .scan_mode(scan_mode_pad), .clk_out(clk_lnk_c));
  ctp_clock_mux u_clk_mux_lnk_d (.clk_func(lnk_d_clk_pad), .clk_scan(clk_core_pad), .scan_mode(scan_mode_pad), .clk_out(clk_lnk_d));
  ctp_clock_mux u_clk_mux_sys (.clk_func(clk_sys_pad), .clk_scan(clk_core_pad), .scan_mode(scan_mode_pad), .clk_out(clk_sys_tree));
  ctp_clock_mux u_clk_mux_spi (.clk_func(spi_sclk_pad), .clk_scan(clk_core_pad), .scan_mode(scan_mode_pad), .clk_out(clk_spi));

  // SPI OUTPUT REGISTER CLOCK
  // The MISO register takes the inverted SCLK as a rising-edge clock of its own,
  // because no flop may sample or launch on a falling edge in scan mode.
  logic spi_sclk_inverted;
  logic clk_miso;

  (* keep *) sg13g2_inv_1 u_spi_sclk_inv (.A(spi_sclk_pad), .Y(spi_sclk_inverted));
  ctp_clock_mux u_clk_mux_miso (.clk_func(spi_sclk_inverted), .clk_scan(clk_core_pad), .scan_mode(scan_mode_pad), .clk_out(clk_miso));

  // FORWARDED OUTPUT CLOCK
  // The NOR holds out_clk low in scan mode.
  (* keep *) sg13g2_nor2_1 u_out_clk_gate (.A(clk_sys_tree), .B(scan_mode_pad), .Y(out_clk_drive));

  // RESETS
  // Soft resets are gated off in scan mode, so that shifting the control
  // register never clears a reset synchronizer.
  logic       run;
  logic [3:0] link_reset;
  logic       out_reset;
  logic       core_reset;
  logic       soft_reset_core_reg;       // core pipeline
  logic [3:0] soft_reset_link_reg;       // links A to D
  logic       soft_reset_sys_reg;        // system domain
  logic       soft_core_reset;
  logic [3:0] soft_link_reset;
  logic       soft_out_reset;
  logic       rst_n_core_regs;
  logic       rst_n_core_pipe;
  logic       rst_n_regs;
  logic       rst_n_monitor;
  logic       rst_n_fifo_a;
  logic       rst_n_fifo_b;
  logic       rst_n_fifo_c;
  logic       rst_n_fifo_d;
  logic       rst_n_merge;
  logic       rst_n_cluster;             // cluster builder and classifier
  logic       rst_n_estimate;
  logic       rst_n_out_fifo;
  logic       rst_n_lnk_a;
  logic       rst_n_lnk_b;
  logic       rst_n_lnk_c;
  logic       rst_n_lnk_d;
  logic       rst_n_rx_a;                // receivers, which a link reset does not clear
  logic       rst_n_rx_b;
  logic       rst_n_rx_c;
  logic       rst_n_rx_d;
  logic       rst_n_sys;

  // SOFT RESET REQUESTS
  // Each domain's request is a flop of its own, so that a CTRL write which sets one
  // reset bit and clears another cannot glitch the clear of a synchronizer.
  always_ff @(posedge clk_core_pad or negedge rst_n_regs) begin
    if (!rst_n_regs) begin
      soft_reset_core_reg <= 1'b0;
      soft_reset_link_reg <= '0;
      soft_reset_sys_reg <= 1'b0;
    end else begin
      soft_reset_core_reg <= core_reset;
      soft_reset_link_reg <= link_reset | {4{core_reset}};
      soft_reset_sys_reg <= out_reset || core_reset;
    end
  end

  assign soft_core_reset = soft_reset_core_reg && !scan_mode_pad;
  assign soft_link_reset = soft_reset_link_reg & {4{!scan_mode_pad}};
  assign soft_out_reset = soft_reset_sys_reg && !scan_mode_pad;

  // SYNCHRONIZERS
  ctp_reset_sync u_rst_core_regs (.clk(clk_core_pad), .rst_n_in(rst_n_pad), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_core_regs));
  ctp_reset_sync u_rst_core_pipe (.clk(clk_core_pad), .rst_n_in(rst_n_pad && !soft_core_reset), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_core_pipe));
  ctp_reset_sync u_rst_lnk_a (.clk(clk_lnk_a), .rst_n_in(rst_n_pad && !soft_link_reset[0]), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_lnk_a));
  ctp_reset_sync u_rst_lnk_b (.clk(clk_lnk_b), .rst_n_in(rst_n_pad && !soft_link_reset[1]), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_lnk_b));
  ctp_reset_sync u_rst_lnk_c (.clk(clk_lnk_c), .rst_n_in(rst_n_pad && !soft_link_reset[2]), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_lnk_c));
  ctp_reset_sync u_rst_lnk_d (.clk(clk_lnk_d), .rst_n_in(rst_n_pad && !soft_link_reset[3]), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_lnk_d));
  ctp_reset_sync u_rst_rx_a (.clk(clk_lnk_a), .rst_n_in(rst_n_pad), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_rx_a));
  ctp_reset_sync u_rst_rx_b (.clk(clk_lnk_b), .rst_n_in(rst_n_pad), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_rx_b));
  ctp_reset_sync u_rst_rx_c (.clk(clk_lnk_c), .rst_n_in(rst_n_pad), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_rx_c));
  ctp_reset_sync u_rst_rx_d (.clk(clk_lnk_d), .rst_n_in(rst_n_pad), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_rx_d));
  ctp_reset_sync u_rst_sys (.clk(clk_sys_tree), .rst_n_in(rst_n_pad && !soft_out_reset), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_sys));

  // CORE RESET STAGES
  // One stage per region, so that each recovery path starts next to the registers it clears.
  // Every stage of a core reset has the same depth, so its registers still leave reset together.
  ctp_reset_stage u_rst_core_regs_regs (.clk(clk_core_pad), .rst_n_in(rst_n_core_regs), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_regs));
  ctp_reset_stage u_rst_core_regs_monitor (.clk(clk_core_pad), .rst_n_in(rst_n_core_regs), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_monitor));
  ctp_reset_stage u_rst_core_pipe_fifo_a (.clk(clk_core_pad), .rst_n_in(rst_n_core_pipe), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_fifo_a));
  ctp_reset_stage u_rst_core_pipe_fifo_b (.clk(clk_core_pad), .rst_n_in(rst_n_core_pipe), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_fifo_b));
  ctp_reset_stage u_rst_core_pipe_fifo_c (.clk(clk_core_pad), .rst_n_in(rst_n_core_pipe), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_fifo_c));
  ctp_reset_stage u_rst_core_pipe_fifo_d (.clk(clk_core_pad), .rst_n_in(rst_n_core_pipe), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_fifo_d));
  ctp_reset_stage u_rst_core_pipe_merge (.clk(clk_core_pad), .rst_n_in(rst_n_core_pipe), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_merge));
  ctp_reset_stage u_rst_core_pipe_cluster (.clk(clk_core_pad), .rst_n_in(rst_n_core_pipe), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_cluster));
  ctp_reset_stage u_rst_core_pipe_estimate (.clk(clk_core_pad), .rst_n_in(rst_n_core_pipe), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_estimate));
  ctp_reset_stage u_rst_core_pipe_out_fifo (.clk(clk_core_pad), .rst_n_in(rst_n_core_pipe), .rst_n_pad(rst_n_pad), .scan_mode(scan_mode_pad), .rst_n_out(rst_n_out_fifo));

  // LINK RECEIVERS
  logic        epoch_toggle;
  logic        lnk_a_wr_en;
  logic [31:0] lnk_a_wr_data;
  logic [7:0]  lnk_a_wr_tag;
  logic        lnk_b_wr_en;
  logic [31:0] lnk_b_wr_data;
  logic [7:0]  lnk_b_wr_tag;
  logic        lnk_c_wr_en;
  logic [31:0] lnk_c_wr_data;
  logic [7:0]  lnk_c_wr_tag;
  logic        lnk_d_wr_en;
  logic [31:0] lnk_d_wr_data;
  logic [7:0]  lnk_d_wr_tag;

  ctp_link_rx u_link_rx_a (
    .clk          (clk_lnk_a),
    .rst_n        (rst_n_rx_a),
    .scan_en      (scan_en_pad),
    .pad_data     (lnk_a_data_pad),
    .pad_frame    (lnk_a_frame_pad),
    .epoch_toggle (epoch_toggle),
    .wr_en        (lnk_a_wr_en),
    .wr_data      (lnk_a_wr_data),
    .wr_tag       (lnk_a_wr_tag)
  );

  ctp_link_rx u_link_rx_b (
    .clk          (clk_lnk_b),
    .rst_n        (rst_n_rx_b),
    .scan_en      (scan_en_pad),
    .pad_data     (lnk_b_data_pad),
    .pad_frame    (lnk_b_frame_pad),
    .epoch_toggle (epoch_toggle),
    .wr_en        (lnk_b_wr_en),
    .wr_data      (lnk_b_wr_data),
    .wr_tag       (lnk_b_wr_tag)
  );

  ctp_link_rx u_link_rx_c (
    .clk          (clk_lnk_c),
    .rst_n        (rst_n_rx_c),
    .scan_en      (scan_en_pad),
    .pad_data     (lnk_c_data_pad),
    .pad_frame    (lnk_c_frame_pad),
    .epoch_toggle (epoch_toggle),
    .wr_en        (lnk_c_wr_en),
    .wr_data      (lnk_c_wr_data),
    .wr_tag       (lnk_c_wr_tag)
  );

  ctp_link_rx u_link_rx_d (
    .clk          (clk_lnk_d),
    .rst_n        (rst_n_rx_d),
    .scan_en      (scan_en_pad),
    .pad_data     (lnk_d_data_pad),
    .pad_frame    (lnk_d_frame_pad),
    .epoch_toggle (epoch_toggle),
    .wr_en        (lnk_d_wr_en),
    .wr_data      (lnk_d_wr_data),
    .wr_tag       (lnk_d_wr_tag)
  );

  // LINK FIFOS
  logic [3:0]   link_valid;
  logic [127:0] link_data;
  logic [3:0]   link_ready;
  logic [3:0]   dropped_hit;

  ctp_link_fifo u_fifo_a (
    .wr_clk      (clk_lnk_a),
    .wr_rst_n    (rst_n_lnk_a),
    .wr_en       (lnk_a_wr_en),
    .wr_data     (lnk_a_wr_data),
    .wr_tag      (lnk_a_wr_tag),
    .clk         (clk_core_pad),
    .rd_rst_n    (rst_n_fifo_a),
    .rd_valid    (link_valid[0]),
    .rd_data     (link_data[31:0]),
    .rd_ready    (link_ready[0]),
    .dropped_hit (dropped_hit[0]),
    .scan_en     (scan_en_pad)
  );

  ctp_link_fifo u_fifo_b (
    .wr_clk      (clk_lnk_b),
    .wr_rst_n    (rst_n_lnk_b),
    .wr_en       (lnk_b_wr_en),
    .wr_data     (lnk_b_wr_data),
    .wr_tag      (lnk_b_wr_tag),
    .clk         (clk_core_pad),
    .rd_rst_n    (rst_n_fifo_b),
    .rd_valid    (link_valid[1]),
    .rd_data     (link_data[63:32]),
    .rd_ready    (link_ready[1]),
    .dropped_hit (dropped_hit[1]),
    .scan_en     (scan_en_pad)
  );

  ctp_link_fifo u_fifo_c (
    .wr_clk      (clk_lnk_c),
    .wr_rst_n    (rst_n_lnk_c),
    .wr_en       (lnk_c_wr_en),
    .wr_data     (lnk_c_wr_data),
    .wr_tag      (lnk_c_wr_tag),
    .clk         (clk_core_pad),
    .rd_rst_n    (rst_n_fifo_c),
    .rd_valid    (link_valid[2]),
    .rd_data     (link_data[95:64]),
    .rd_ready    (link_ready[2]),
    .dropped_hit (dropped_hit[2]),
    .scan_en     (scan_en_pad)
  );

  ctp_link_fifo u_fifo_d (
    .wr_clk      (clk_lnk_d),
    .wr_rst_n    (rst_n_lnk_d),
    .wr_en       (lnk_d_wr_en),
    .wr_data     (lnk_d_wr_data),
    .wr_tag      (lnk_d_wr_tag),
    .clk         (clk_core_pad),
    .rd_rst_n    (rst_n_fifo_d),
    .rd_valid    (link_valid[3]),
    .rd_data     (link_data[127:96]),
    .rd_ready    (link_ready[3]),
    .dropped_hit (dropped_hit[3]),
    .scan_en     (scan_en_pad)
  );

  // CONFIGURATION FROM THE REGISTERS
  logic [3:0]  link_enable;
  logic        mon_start;
  logic [15:0] holdoff;
  logic [3:0]  min_photons;
  logic [8:0]  prompt_window;
  logic [15:0] link_timeout;
  logic [15:0] slot_age_limit;
  logic [23:0] mon_interval;
  logic [15:0] mon_timeout;
  logic [15:0] min_skew;
  logic [8:0]  class_t1;
  logic [8:0]  class_t2;
  logic [8:0]  class_t3;
  logic [2:0]  rise_from;
  logic [2:0]  rise_to;
  logic [13:0] energy_t1;
  logic [13:0] energy_t2;
  logic [13:0] energy_t3;
  logic [17:0] temp_term;

  // TABLE ACCESS
  logic        merge_tbl_req;
  logic        estimate_tbl_req;
  logic        tbl_write;
  logic        tbl_sel;
  logic [8:0]  tbl_addr;
  logic [31:0] tbl_wdata;
  logic        merge_tbl_done;
  logic [31:0] merge_tbl_rdata;
  logic        estimate_tbl_done;
  logic [31:0] estimate_tbl_rdata;

  // MERGE
  logic        hit_valid;
  logic [7:0]  hit_channel;
  logic [19:0] hit_time;
  logic [5:0]  hit_tot;
  logic [19:0] cluster_time;
  logic        hold;
  logic        merge_drained;
  logic [3:0]  link_lost;
  logic [3:0]  hit_popped;
  logic        reorder_overflow;
  logic        cluster_empty;
  logic [4:0]  pass_top;
  logic        cluster_lagging;

  ctp_merge #(
    .REORDER_DEPTH (REORDER_DEPTH)
  ) u_merge (
    .clk              (clk_core_pad),
    .rst_n            (rst_n_merge),
    .scan_en          (scan_en_pad),
    .link_valid       (link_valid),
    .link_data        (link_data),
    .link_ready       (link_ready),
    .run              (run),
    .link_enable      (link_enable),
    .link_timeout     (link_timeout),
    .min_skew         (min_skew),
    .hit_valid        (hit_valid),
    .hit_channel      (hit_channel),
    .hit_time         (hit_time),
    .hit_tot          (hit_tot),
    .cluster_time     (cluster_time),
    .hold             (hold),
    .cluster_empty    (cluster_empty),
    .pass_top         (pass_top),
    .cluster_lagging  (cluster_lagging),
    .drained          (merge_drained),
    .link_lost        (link_lost),
    .hit_popped       (hit_popped),
    .reorder_overflow (reorder_overflow),
    .epoch_toggle     (epoch_toggle),
    .tbl_req          (merge_tbl_req),
    .tbl_write        (tbl_write),
    .tbl_addr         (tbl_addr),
    .tbl_wdata        (tbl_wdata),
    .tbl_rdata        (merge_tbl_rdata),
    .tbl_done         (merge_tbl_done)
  );

  // CLUSTER BUILDER
  logic        close_valid;
  logic [3:0]  close_crystal;
  logic [17:0] close_time;
  logic [3:0]  close_ranks;
  logic [71:0] close_d;
  logic [47:0] close_tot;
  logic [7:0]  close_hits;
  logic [13:0] close_energy;
  logic [1:0]  close_reason;
  logic        forced_close;
  logic        aged_close;
  logic        due_wait_valid;
  logic [7:0]  due_wait;
  logic [8:0]  out_free;
  logic        event_valid;
  logic [63:0] event_word;

  ctp_cluster #(
    .EVENT_SLOTS (EVENT_SLOTS)
  ) u_cluster (
    .clk            (clk_core_pad),
    .rst_n          (rst_n_cluster),
    .scan_en        (scan_en_pad),
    .hit_valid      (hit_valid),
    .hit_channel    (hit_channel),
    .hit_time       (hit_time),
    .hit_tot        (hit_tot),
    .cluster_time   (cluster_time),
    .hold           (hold),
    .pass_top       (pass_top),
    .lagging        (cluster_lagging),
    .run            (run),
    .merge_drained  (merge_drained),
    .holdoff        (holdoff),
    .min_photons    (min_photons),
    .slot_age_limit (slot_age_limit),
    .out_free       (out_free),
    .event_written  (event_valid),
    .close_valid    (close_valid),
    .close_crystal  (close_crystal),
    .close_time     (close_time),
    .close_ranks    (close_ranks),
    .close_d        (close_d),
    .close_tot      (close_tot),
    .close_hits     (close_hits),
    .close_energy   (close_energy),
    .close_reason   (close_reason),
    .empty          (cluster_empty),
    .forced_close   (forced_close),
    .aged_close     (aged_close),
    .due_wait_valid (due_wait_valid),
    .due_wait       (due_wait)
  );

  // CLASSIFIER
  logic [7:0]  cycle_count;
  logic        cls_valid;
  logic [7:0]  cls_addr;
  logic [3:0]  cls_crystal;
  logic [1:0]  cls_class;
  logic [1:0]  cls_energy_bin;
  logic [3:0]  cls_prompt;
  logic [17:0] cls_time;
  logic [3:0]  cls_ranks;
  logic [71:0] cls_d;
  logic [47:0] cls_tot;
  logic [7:0]  cls_hits;
  logic [13:0] cls_energy;
  logic [1:0]  cls_reason;
  logic [7:0]  cls_stamp;
  logic        classify_empty;

  ctp_classify u_classify (
    .clk            (clk_core_pad),
    .rst_n          (rst_n_cluster),
    .scan_en        (scan_en_pad),
    .cycle_count    (cycle_count),
    .close_valid    (close_valid),
    .close_crystal  (close_crystal),
    .close_time     (close_time),
    .close_ranks    (close_ranks),
    .close_d        (close_d),
    .close_tot      (close_tot),
    .close_hits     (close_hits),
    .close_energy   (close_energy),
    .close_reason   (close_reason),
    .prompt_window  (prompt_window),
    .class_t1       (class_t1),
    .class_t2       (class_t2),
    .class_t3       (class_t3),
    .rise_from      (rise_from),
    .rise_to        (rise_to),
    .energy_t1      (energy_t1),
    .energy_t2      (energy_t2),
    .energy_t3      (energy_t3),
    .cls_valid      (cls_valid),
    .cls_addr       (cls_addr),
    .cls_crystal    (cls_crystal),
    .cls_class      (cls_class),
    .cls_energy_bin (cls_energy_bin),
    .cls_prompt     (cls_prompt),
    .cls_time       (cls_time),
    .cls_ranks      (cls_ranks),
    .cls_d          (cls_d),
    .cls_tot        (cls_tot),
    .cls_hits       (cls_hits),
    .cls_energy     (cls_energy),
    .cls_reason     (cls_reason),
    .cls_stamp      (cls_stamp),
    .empty          (classify_empty)
  );

  // ESTIMATOR
  logic lat_valid;
  logic [7:0] lat_cycles;
  logic estimate_empty;

  ctp_estimate u_estimate (
    .clk            (clk_core_pad),
    .rst_n          (rst_n_estimate),
    .scan_en        (scan_en_pad),
    .cycle_count    (cycle_count),
    .cls_valid      (cls_valid),
    .cls_addr       (cls_addr),
    .cls_crystal    (cls_crystal),
    .cls_class      (cls_class),
    .cls_energy_bin (cls_energy_bin),
    .cls_prompt     (cls_prompt),
    .cls_time       (cls_time),
    .cls_ranks      (cls_ranks),
    .cls_d          (cls_d),
    .cls_tot        (cls_tot),
    .cls_hits       (cls_hits),
    .cls_energy     (cls_energy),
    .cls_reason     (cls_reason),
    .cls_stamp      (cls_stamp),
    .temp_term      (temp_term),
    .tbl_req        (estimate_tbl_req),
    .tbl_write      (tbl_write),
    .tbl_sel        (tbl_sel),
    .tbl_addr       (tbl_addr),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (estimate_tbl_done),
    .tbl_rdata      (estimate_tbl_rdata),
    .event_valid    (event_valid),
    .event_word     (event_word),
    .lat_valid      (lat_valid),
    .lat_cycles     (lat_cycles),
    .empty          (estimate_empty)
  );

  // OUTPUT FIFO AND TRANSMITTER
  logic        out_valid;
  logic [63:0] out_word;
  logic        out_ready;
  logic [15:0] tx_data;

  ctp_out_fifo u_out_fifo (
    .clk      (clk_core_pad),
    .wr_rst_n (rst_n_out_fifo),
    .wr_en    (event_valid),
    .wr_data  (event_word),
    .free     (out_free),
    .rd_clk   (clk_sys_tree),
    .rd_rst_n (rst_n_sys),
    .rd_valid (out_valid),
    .rd_data  (out_word),
    .rd_ready (out_ready),
    .scan_en  (scan_en_pad)
  );

  ctp_out_tx u_out_tx (
    .clk      (clk_sys_tree),
    .rst_n    (rst_n_sys),
    .scan_en  (scan_en_pad),
    .rd_valid (out_valid),
    .rd_data  (out_word),
    .rd_ready (out_ready),
    .tx_data  (tx_data),
    .tx_frame (out_frame_drive)
  );

  // SCAN OUTPUTS
  // The tie cells hold the mux inputs until scan stitching connects each chain's last flop.
  logic [7:0] scan_tail;

  (* keep *) sg13g2_tielo u_scan_tail_0 (.L_LO(scan_tail[0]));
  (* keep *) sg13g2_tielo u_scan_tail_1 (.L_LO(scan_tail[1]));
  (* keep *) sg13g2_tielo u_scan_tail_2 (.L_LO(scan_tail[2]));
  (* keep *) sg13g2_tielo u_scan_tail_3 (.L_LO(scan_tail[3]));
  (* keep *) sg13g2_tielo u_scan_tail_4 (.L_LO(scan_tail[4]));
  (* keep *) sg13g2_tielo u_scan_tail_5 (.L_LO(scan_tail[5]));
  (* keep *) sg13g2_tielo u_scan_tail_6 (.L_LO(scan_tail[6]));
  (* keep *) sg13g2_tielo u_scan_tail_7 (.L_LO(scan_tail[7]));

  (* keep *) sg13g2_mux2_1 u_scan_out_mux_0 (.A0(tx_data[0]), .A1(scan_tail[0]), .S(scan_mode_pad), .X(out_data_drive[0]));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_1 (.A0(tx_data[1]), .A1(scan_tail[1]), .S(scan_mode_pad), .X(out_data_drive[1]));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_2 (.A0(tx_data[2]), .A1(scan_tail[2]), .S(scan_mode_pad), .X(out_data_drive[2]));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_3 (.A0(tx_data[3]), .A1(scan_tail[3]), .S(scan_mode_pad), .X(out_data_drive[3]));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_4 (.A0(tx_data[4]), .A1(scan_tail[4]), .S(scan_mode_pad), .X(out_data_drive[4]));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_5 (.A0(tx_data[5]), .A1(scan_tail[5]), .S(scan_mode_pad), .X(out_data_drive[5]));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_6 (.A0(tx_data[6]), .A1(scan_tail[6]), .S(scan_mode_pad), .X(out_data_drive[6]));
  (* keep *) sg13g2_mux2_1 u_scan_out_mux_7 (.A0(tx_data[7]), .A1(scan_tail[7]), .S(scan_mode_pad), .X(out_data_drive[7]));

  assign out_data_drive[15:8] = tx_data[15:8];

  // SPI SLAVE
  // Its toggles and held data are reset by rst_n straight from the pad, because
  // rst_n only rises while spi_cs_n is high and SCLK is idle.
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_toggle;
  logic [31:0] rsp_rdata;

  ctp_spi u_spi (
    .clk        (clk_spi),
    .clk_miso   (clk_miso),
    .rst_n      (rst_n_pad),
    .scan_mode  (scan_mode_pad),
    .spi_cs_n   (spi_cs_n_pad),
    .spi_mosi   (spi_mosi_pad),
    .spi_miso   (spi_miso_drive),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .rsp_toggle (rsp_toggle),
    .rsp_rdata  (rsp_rdata)
  );

  // MONITOR
  logic        tpmon_start;
  logic        tpmon_ack;
  logic        tpmon_ready;
  logic [11:0] tpmon_temp;
  logic [9:0]  tpmon_ro_count;
  logic [11:0] mon_temp;
  logic [9:0]  mon_ro_count;
  logic        mon_result_valid;
  logic        mon_valid;
  logic        mon_timed_out;

  (* keep *) tpmon u_tpmon (
    .start    (tpmon_start),
    .ack      (tpmon_ack),
    .ready    (tpmon_ready),
    .temp     (tpmon_temp),
    .ro_count (tpmon_ro_count)
  );

  ctp_monitor_if u_monitor_if (
    .clk            (clk_core_pad),
    .rst_n          (rst_n_monitor),
    .scan_en        (scan_en_pad),
    .tpmon_start    (tpmon_start),
    .tpmon_ack      (tpmon_ack),
    .tpmon_ready    (tpmon_ready),
    .tpmon_temp     (tpmon_temp),
    .tpmon_ro_count (tpmon_ro_count),
    .mon_interval   (mon_interval),
    .mon_timeout    (mon_timeout),
    .mon_start      (mon_start),
    .temp           (mon_temp),
    .ro_count       (mon_ro_count),
    .result_valid   (mon_result_valid),
    .mon_valid      (mon_valid),
    .timed_out      (mon_timed_out)
  );

  // REGISTER FILE
  ctp_regs u_regs (
    .clk                (clk_core_pad),
    .rst_n              (rst_n_regs),
    .scan_en            (scan_en_pad),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .rsp_toggle         (rsp_toggle),
    .rsp_rdata          (rsp_rdata),
    .run                (run),
    .link_reset         (link_reset),
    .out_reset          (out_reset),
    .core_reset         (core_reset),
    .link_enable        (link_enable),
    .mon_start          (mon_start),
    .irq                (irq_drive),
    .holdoff            (holdoff),
    .min_photons        (min_photons),
    .prompt_window      (prompt_window),
    .link_timeout       (link_timeout),
    .slot_age_limit     (slot_age_limit),
    .mon_interval       (mon_interval),
    .mon_timeout        (mon_timeout),
    .min_skew           (min_skew),
    .class_t1           (class_t1),
    .class_t2           (class_t2),
    .class_t3           (class_t3),
    .rise_from          (rise_from),
    .rise_to            (rise_to),
    .energy_t1          (energy_t1),
    .energy_t2          (energy_t2),
    .energy_t3          (energy_t3),
    .temp_term          (temp_term),
    .merge_drained      (merge_drained),
    .cluster_empty      (cluster_empty),
    .classify_empty     (classify_empty),
    .estimate_empty     (estimate_empty),
    .link_lost          (link_lost),
    .out_free           (out_free),
    .hit_popped         (hit_popped),
    .dropped_hit        (dropped_hit),
    .forced_close       (forced_close),
    .aged_close         (aged_close),
    .reorder_overflow   (reorder_overflow),
    .event_written      (event_valid),
    .lat_valid          (lat_valid),
    .lat_cycles         (lat_cycles),
    .due_wait_valid     (due_wait_valid),
    .due_wait           (due_wait),
    .mon_temp           (mon_temp),
    .mon_ro_count       (mon_ro_count),
    .mon_result_valid   (mon_result_valid),
    .mon_valid          (mon_valid),
    .mon_timed_out      (mon_timed_out),
    .merge_tbl_req      (merge_tbl_req),
    .estimate_tbl_req   (estimate_tbl_req),
    .tbl_write          (tbl_write),
    .tbl_sel            (tbl_sel),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .merge_tbl_done     (merge_tbl_done),
    .merge_tbl_rdata    (merge_tbl_rdata),
    .estimate_tbl_done  (estimate_tbl_done),
    .estimate_tbl_rdata (estimate_tbl_rdata)
  );

endmodule
