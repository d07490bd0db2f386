# SCAN LOCKUP LATCHES
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "The scan stitcher places a lockup latch, gated by the launching clock tree, wherever a chain passes from one tree to another. It lies on the scan path only and carries no functional data."

# FIFO POINTERS AND FLAGS
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_*.write_gray_reg", "u_fifo_*.read_gray_reg", "u_out_fifo.wr_gray_reg", "u_out_fifo.rd_gray_reg"]
reason = "Gray-coded FIFO pointers, which change one bit per move. Each passes a two-stage synchronizer and is converted to binary in a third register before use."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_*.drop_gray_reg"]
reason = "Gray-coded 4-bit count of dropped hits in each link domain, taken into the core through a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo_*.write_alive_reg", "u_fifo_*.read_alive_reg", "u_out_fifo.wr_alive_reg", "u_out_fifo.rd_alive_reg"]
reason = "Out-of-reset flag of each FIFO side, a level that changes only with that side's reset. The other side takes it through a two-stage synchronizer and holds its pointers clear while it is low."

# SPI AND MONITOR HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_spi.req_toggle", "u_regs.rsp_toggle"]
reason = "Request toggle of the SPI slave and reply toggle of the register file. Each moves once per transfer and passes a two-stage synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_tpmon.ready"]
reason = "tpmon has no clock. Its ready is a level held until the acknowledge and passes a two-stage synchronizer into the core."

[[crossing]]
scheme = "synchroniser"
from = ["u_merge.epoch_toggle"]
reason = "Epoch toggle of the merge, which moves once per long stall (at most once per 4,096 core cycles). Each link receiver takes it through a two-stage synchronizer and steps its epoch on the change."

# HELD DATA
[[crossing]]
scheme = "qualified"
from = ["u_spi.req_write", "u_spi.req_addr", "u_spi.req_wdata"]
to = ["u_regs.cmd_write", "u_regs.cmd_addr", "u_regs.cmd_wdata"]
reason = "The request fields are loaded with the request toggle and held for at least eight SPI clocks. The core captures them on request_new, which follows from the synchronized toggle (u_regs.u_req_sync)."

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata"]
to = ["u_spi.shift_reg"]
reason = "Reply data is held one core cycle before the reply toggle moves and stays until the next request. The SPI slave loads it only when the synchronized reply toggle (u_spi.u_rsp_sync) matches its own request toggle, and loads 0 otherwise."

[[crossing]]
scheme = "qualified"
from = ["u_tpmon.temp", "u_tpmon.ro_count"]
to = ["u_monitor_if.temp_reg", "u_monitor_if.ro_count_reg"]
reason = "tpmon holds its results from 20 ns before ready rises until it sees the acknowledge. The capture enable (answered) follows from the synchronized ready (u_monitor_if.u_ready_sync)."

# FIFO words cross inside the two-port macros, whose read port is clocked by the read side.
# The check sees no crossing there, so an entry for them would match nothing.

# RESETS, FUNCTIONAL MODE
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "soft_reset_link_reg", "soft_reset_sys_reg"]
to = ["u_rst_*.stage1_reg", "u_rst_*.stage2_reg"]
reason = "rst_n and the soft reset registers, which follow the CTRL bits link_reset, out_reset and core_reset, reach each domain only through that domain's reset synchronizer, which asserts asynchronously and releases after two edges of the domain clock. In the core each synchronizer then clears and loads one clk_core stage per region (u_rst_core_regs_* and u_rst_core_pipe_*). The raw reset does not reach those stages, so they are no crossing, and the core asserts asynchronously and releases on the third edge."

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_spi.req_toggle", "u_spi.req_write", "u_spi.req_addr", "u_spi.req_wdata", "u_spi.u_rsp_sync.stage1_reg", "u_spi.u_rsp_sync.stage2_reg",
      "u_spi.bit_count", "u_spi.phase", "u_spi.command_write", "u_spi.shift_reg", "u_spi.address_reg", "u_spi.read_active", "u_spi.miso_reg"]
reason = "The SPI domain has no reset synchronizer because spi_sclk runs only inside a frame. rst_n may rise only while spi_cs_n is high, so the frame state is still cleared by spi_cs_n at release, and the request and reply registers then load their own reset values."

# SCAN MODE
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "In scan mode every domain runs from clk_core and its reset comes straight from rst_n through the bypass mux of its reset synchronizer. rst_n is then a tester input timed from its port, and capture between domains is timed in the shift constraints rather than synchronized."
