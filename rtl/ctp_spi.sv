// SPI mode 0 slave that hands register requests to the core by toggle.
module ctp_spi (
  input  logic        clk,         // spi_sclk after its clock mux
  input  logic        clk_miso,    // inverted spi_sclk after its clock mux
  input  logic        rst_n,       // rst_n pad, used without synchronizer
  input  logic        scan_mode,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        rsp_toggle,
  input  logic [31:0] rsp_rdata
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ  = 8'h02;

  localparam logic [1:0] PHASE_HEADER = 2'd0;
  localparam logic [1:0] PHASE_WRITE  = 2'd1;
  localparam logic [1:0] PHASE_READ   = 2'd2;
  localparam logic [1:0] PHASE_IGNORE = 2'd3;

  logic        frame_rst_n;
  logic [4:0]  bit_count;
  logic [1:0]  phase;
  logic        command_write;
  logic [31:0] shift_reg;
  logic [15:0] address_reg;
  logic        read_active;
  logic        miso_reg;
  logic        rsp_sync;

  logic [7:0]  command_byte;
  logic [15:0] header_address;
  logic [31:0] word_in;
  logic        command_end;
  logic        header_end;
  logic        word_end;
  logic        read_word_end;
  logic        issue_first_read;
  logic        issue_read;
  logic        issue_write;
  logic        issue_request;
  logic [15:0] request_address;
  logic        reply_ready;

  // FRAME CLEAR
  // spi_cs_n high clears the frame state asynchronously. The clear is held off
  // in scan mode, so that the chain is not cleared while it shifts.
  assign frame_rst_n = rst_n & (scan_mode | ~spi_cs_n);

  // REPLY TOGGLE
  ctp_sync #(
    .WIDTH (1)
  ) u_rsp_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rsp_toggle),
    .q     (rsp_sync)
  );

  // FRAME DECODE
  assign command_byte = {shift_reg[6:0], spi_mosi};
  assign header_address = {shift_reg[14:0], spi_mosi};
  assign word_in = {shift_reg[30:0], spi_mosi};

  assign command_end = (phase == PHASE_HEADER) && (bit_count == 5'd7);
  assign header_end = (phase == PHASE_HEADER) && (bit_count == 5'd23);
  assign word_end = (bit_count == 5'd31);
  assign read_word_end = (phase == PHASE_READ) && word_end;

  assign issue_first_read = header_end && !command_write;
  assign issue_read = issue_first_read || read_word_end;
  assign issue_write = (phase == PHASE_WRITE) && word_end;
  assign issue_request = issue_read || issue_write;
  assign request_address = issue_first_read ? header_address : address_reg;

  // The core answers every request with its own toggle value, so the held
  // read data is valid when the synchronized reply toggle matches ours.
  assign reply_ready = (rsp_sync == req_toggle);

  // FRAME STATE
  // A read frame keeps counting through the eight dummy clocks (bits 24 to 31),
  // so the first word loads where the count wraps. A write frame restarts the
  // count at its first data bit.
  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      phase <= PHASE_HEADER;
      command_write <= 1'b0;
      shift_reg <= '0;
      address_reg <= '0;
      read_active <= 1'b0;
    end else begin
      bit_count <= bit_count + 5'd1;
      shift_reg <= word_in;

      if (command_end) begin
        command_write <= (command_byte == COMMAND_WRITE);
        if ((command_byte != COMMAND_WRITE) && (command_byte != COMMAND_READ)) begin
          phase <= PHASE_IGNORE;
        end
      end

      if (header_end) begin
        if (command_write) begin
          phase <= PHASE_WRITE;
          bit_count <= '0;
        end else begin
          phase <= PHASE_READ;
        end
      end

      if (issue_request) begin
        address_reg <= request_address + 16'd1;
      end else if (header_end) begin
        address_reg <= header_address;
      end

      if (read_word_end) begin
        read_active <= 1'b1;
        shift_reg <= reply_ready ? rsp_rdata : '0;
      end
    end
  end

  // REQUEST
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
    end else if (issue_request) begin
      req_toggle <= ~req_toggle;
      req_write <= issue_write;
      req_addr <= request_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_wdata <= '0;
    end else if (issue_write) begin
      req_wdata <= word_in;
    end
  end

  // MISO
  // clk_miso rises on the falling SCLK edge in functional mode, and is clk_core in
  // scan mode.
  always_ff @(posedge clk_miso or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_reg <= 1'b0;
    end else begin
      miso_reg <= read_active & shift_reg[31];
    end
  end

  assign spi_miso = miso_reg;

endmodule
