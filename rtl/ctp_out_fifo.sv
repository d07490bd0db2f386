// Event FIFO from the core clock to the system clock in two 256x32 macros.
module ctp_out_fifo (
  // WRITE SIDE (clk_core)
  input  logic        clk,
  input  logic        wr_rst_n,
  input  logic        wr_en,
  input  logic [63:0] wr_data,
  output logic [8:0]  free,

  // READ SIDE (clk_sys)
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  input  logic        rd_ready,

  input  logic        scan_en
);

  // A reset of either side empties the FIFO. Each side holds its pointers
  // at zero until it sees the other side's out-of-reset flag, and pointers
  // cross with one register more than those flags, so a pointer cleared by
  // a reset never arrives before the flag that explains it has dropped.

  logic        wr_alive_reg;
  logic        rd_alive_reg;
  logic [8:0]  wr_gray_reg;
  logic [8:0]  rd_gray_reg;
  logic [8:0]  wr_bin_reg;
  logic [8:0]  rd_bin_reg;
  logic        write;
  logic        read;
  logic [63:0] mem_rdata;

  // WRITE SIDE

  logic       rd_alive_sync;
  logic [8:0] rd_gray_sync;
  logic [8:0] rd_bin_late_reg;
  logic [8:0] free_reg;

  always_ff @(posedge clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_alive_reg <= 1'b0;
    end else begin
      wr_alive_reg <= 1'b1;
    end
  end

  ctp_sync #(
    .WIDTH (1)
  ) u_sync_rd_alive (
    .clk   (clk),
    .rst_n (wr_rst_n),
    .d     (rd_alive_reg),
    .q     (rd_alive_sync)
  );

  ctp_sync #(
    .WIDTH (9)
  ) u_sync_rd_ptr (
    .clk   (clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray_reg),
    .q     (rd_gray_sync)
  );

  logic [8:0] rd_bin_sync;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      rd_bin_sync[i] = ^(rd_gray_sync >> i);
    end
  end

  always_ff @(posedge clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      rd_bin_late_reg <= 9'd0;
    end else begin
      rd_bin_late_reg <= rd_bin_sync;
    end
  end

  logic       full;
  logic [8:0] wr_bin_next;
  logic [8:0] used_next;

  assign full = (wr_bin_reg[8] != rd_bin_late_reg[8]) && (wr_bin_reg[7:0] == rd_bin_late_reg[7:0]);
  assign write = wr_en && rd_alive_sync && !full;
  assign wr_bin_next = wr_bin_reg + {8'd0, write};
  assign used_next = wr_bin_next - rd_bin_late_reg;

  // Every gate here is open during reset, because a two-state simulator starts
  // with the reset already low and its flops take the reset only on a clock edge.
  logic write_clk;
  logic write_load;

  assign write_load = wr_en || !rd_alive_sync || !wr_rst_n;

  ctp_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  always_ff @(posedge write_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin_reg <= 9'd0;
    end else if (!rd_alive_sync) begin
      wr_bin_reg <= 9'd0;
    end else begin
      wr_bin_reg <= wr_bin_next;
    end
  end

  // wr_gray_reg stays on the free-running clock. Gated, it would be right only
  // through its tie to wr_bin_reg, which a register-by-register equivalence check cannot see.
  always_ff @(posedge clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_gray_reg <= 9'd0;
      free_reg <= 9'd0;
    end else if (!rd_alive_sync) begin
      wr_gray_reg <= 9'd0;
      free_reg <= 9'd0;
    end else begin
      wr_gray_reg <= wr_bin_next ^ (wr_bin_next >> 1);
      free_reg <= (used_next > 9'd256) ? 9'd0 : 9'd256 - used_next;
    end
  end

  assign free = free_reg;

  // MACROS

  ctp_sram_2p_256x32 u_out_fifo_lo (
    .wr_clk    (clk),
    .wr_enable (write),
    .wr_addr   (wr_bin_reg[7:0]),
    .wr_data   (wr_data[31:0]),
    .rd_clk    (rd_clk),
    .rd_enable (read),
    .rd_addr   (rd_bin_reg[7:0]),
    .rd_data   (mem_rdata[31:0])
  );

  ctp_sram_2p_256x32 u_out_fifo_hi (
    .wr_clk    (clk),
    .wr_enable (write),
    .wr_addr   (wr_bin_reg[7:0]),
    .wr_data   (wr_data[63:32]),
    .rd_clk    (rd_clk),
    .rd_enable (read),
    .rd_addr   (rd_bin_reg[7:0]),
    .rd_data   (mem_rdata[63:32])
  );

  // READ SIDE

  logic       wr_alive_sync;
  logic [8:0] wr_gray_sync;
  logic [8:0] wr_bin_late_reg;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_alive_reg <= 1'b0;
    end else begin
      rd_alive_reg <= 1'b1;
    end
  end

  ctp_sync #(
    .WIDTH (1)
  ) u_sync_wr_alive (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_alive_reg),
    .q     (wr_alive_sync)
  );

  ctp_sync #(
    .WIDTH (9)
  ) u_sync_wr_ptr (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray_reg),
    .q     (wr_gray_sync)
  );

  logic [8:0] wr_bin_sync;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      wr_bin_sync[i] = ^(wr_gray_sync >> i);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      wr_bin_late_reg <= 9'd0;
    end else begin
      wr_bin_late_reg <= wr_bin_sync;
    end
  end

  // One entry is read into the register at the macro pins whenever that
  // register and the read in flight are both empty. A pop is answered by
  // the next word three cycles later, well within the four cycles that
  // the transmitter spends on an event.

  logic        pending_reg;
  logic        data_valid_reg;
  logic [63:0] data_reg;
  logic [8:0]  rd_bin_next;
  logic        not_empty;

  assign not_empty = rd_bin_reg != wr_bin_late_reg;
  assign read = rd_alive_reg && wr_alive_sync && not_empty && !pending_reg && !data_valid_reg;
  assign rd_bin_next = rd_bin_reg + 9'd1;

  logic read_clk;
  logic read_load;
  logic data_clk;
  logic data_load;

  assign read_load = read || !wr_alive_sync || !rd_rst_n;
  assign data_load = pending_reg || !rd_rst_n;

  ctp_clock_gate u_cg_read (
    .clk         (rd_clk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  ctp_clock_gate u_cg_data (
    .clk         (rd_clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge read_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin_reg <= 9'd0;
      rd_gray_reg <= 9'd0;
    end else if (!wr_alive_sync) begin
      rd_bin_reg <= 9'd0;
      rd_gray_reg <= 9'd0;
    end else begin
      rd_bin_reg <= rd_bin_next;
      rd_gray_reg <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      pending_reg <= 1'b0;
      data_valid_reg <= 1'b0;
    end else if (!wr_alive_sync) begin
      pending_reg <= 1'b0;
      data_valid_reg <= 1'b0;
    end else begin
      pending_reg <= read;
      if (pending_reg) begin
        data_valid_reg <= 1'b1;
      end else if (rd_ready) begin
        data_valid_reg <= 1'b0;
      end
    end
  end

  always_ff @(posedge data_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      data_reg <= 64'd0;
    end else if (pending_reg) begin
      data_reg <= mem_rdata;
    end
  end

  assign rd_valid = data_valid_reg;
  assign rd_data = data_reg;

endmodule
