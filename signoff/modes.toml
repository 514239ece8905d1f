# Modes, port budgets in shift, macros, inserted scan, latches and crossings
# of the block, the same in both outlines

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The limits give the hub and host ports budgets in func alone. In shift
# they are timed against scan_clk with the budgets of scan_in and scan_out
# (timing constraints, section Ports).
[[timing.port]]
name = ["line_*", "csr_req", "csr_we", "csr_addr*", "csr_wdata*"]
modes = ["shift"]
input_ns = [0.0, 2.000]

[[timing.port]]
name = ["client_*", "csr_ack", "csr_rdata*", "csr_irq"]
modes = ["shift"]
output_ns = [0.0, 2.000]

[[macro]]
name = "sram_1r1w_128x64"
lef = "macros/sram_1r1w_128x64.lef"
gds = "macros/sram_1r1w_128x64.gds"
lib = "macros/sram_1r1w_128x64.lib"
model = ["macros/sram_1r1w_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after synthesis"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one domain's clock tree to another's"

# Crossings between rx_clk, cl_clk and reg_clk, and the asynchronous resets
[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "the last flop of each scan chain drives scan_out, which the tester reads in shift mode alone; func has a false path on it"

[[crossing]]
scheme = "synchroniser"
from = ["rx_in_reset", "u_cfg_cl.cfg_ack", "u_cfg_cl.cfg_reload", "u_cfg_rx.cfg_ack", "u_cfg_rx.cfg_reload", "u_csr.cfg_req", "u_csr.host_req", "u_demap.row_toggle", "u_egress.underflow", "u_fifo.cl_flush_ack", "u_fifo.cl_flush_req", "u_fifo.overflow", "u_fifo.rx_flush_ack", "u_fifo.rx_flush_req", "u_host_rx.host_ack", "u_csr.slot_error_ack", "u_line_in.slot_error_req", "u_hunt.g_row[*].state", "u_oh.g_row[*].state_q", "u_fifo.g_port[*].wp_gray", "u_fifo.g_port[*].rp_gray"]
gated_by = ["u_fifo.rx_flush_req", "u_fifo.cl_flush_req", "u_fifo.u_cl_handshake_sync.q", "u_fifo.u_rx_handshake_sync.q"]
reason = "status levels, four-phase handshakes, row toggles and Gray-coded FIFO pointers, each bit from one register through a two-flop synchronizer; the FIFO flush clears the pointer synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_csr.host_we", "u_csr.host_wdata", "u_csr.host_sel", "u_csr.host_addr", "u_host_rx.host_rdata", "u_csr.cfg_held"]
reason = "held data of the host SRAM access and the configuration copy, taken only while the synchronized request or acknowledge of the same handshake is 1"

[[crossing]]
scheme = "reset"
from = ["rx_rst_n", "cl_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous resets into their reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_rst_cl.reset"]
modes = ["func"]
reason = "the cl domain's synchronized reset, which sets the FIFO's cl flush request and holds the cl side of the flush"
