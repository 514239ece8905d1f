# Constraints of caracal_frm for synthesis and layout (ps, fF)

# The flow times the functional clocks and scan_clk together, with
# scan_mode and scan_en free, so that hold repair sees every shift path,
# also through the clock gates. Sign-off times each mode alone, from
# func.sdc and shift.sdc.

# Clocks
# rx_clk's period is the flow's RX_CLK_PERIOD_PS, 800 ps unless a run
# at another line clock sets it.
set rx_period 800
if {[info exists ::env(RX_CLK_PERIOD_PS)]} {
  set rx_period $::env(RX_CLK_PERIOD_PS)
}
create_clock -name rx_clk -period $rx_period [get_ports rx_clk]
create_clock -name cl_clk -period 1000 [get_ports cl_clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_clk meets the functional clocks only in the multiplexer at each
# domain root, which passes one or the other as scan_mode says. The two
# sides are logically exclusive there, and no path between them is real.
set_clock_groups -name scan_clock_multiplexers -logically_exclusive \
  -group [get_clocks {rx_clk cl_clk reg_clk}] -group [get_clocks scan_clk]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {line_* rx_clk cl_clk}]
set_load 10 [all_outputs]
set_load 4 [get_ports client_*]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Typical-only SRAM views carry 10%
set sram_cells [get_lib_cells {*/sram_1r1w_128x64 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# The clock tree stage reads these constraints again once the tree stands.
# Every port delay below is added to the others of its port, so that one
# clock's does not oust another's, and the first read's delays, which
# count from the ideal clocks, must be taken off before the second read.
set port_clocks {
  input  {line_*}                                  {rx_clk scan_clk}
  input  {csr_req csr_we csr_addr[*] csr_wdata[*]} {reg_clk scan_clk}
  input  {scan_in[*] scan_en}                      {scan_clk}
  output {client_*}                                {cl_clk scan_clk}
  output {csr_ack csr_rdata[*] csr_irq}            {reg_clk scan_clk}
  output {scan_out[*]}                             {scan_clk}
}
if {[info exists ::flow_port_delays_read]} {
  foreach {direction ports clocks} $port_clocks {
    foreach clock $clocks {
      unset_${direction}_delay -clock [get_clocks $clock] [get_ports $ports]
    }
  }
}
set ::flow_port_delays_read 1

# Line bus
set line_clock [at_mean_arrival rx_clk]
set_input_delay {*}$line_clock -max 380 -add_delay [get_ports line_*]
set_input_delay {*}$line_clock -min 0 -add_delay [get_ports line_*]

# Client bus
set client_clock [at_mean_arrival cl_clk]
set_output_delay {*}$client_clock -max 400 -add_delay [get_ports client_*]
set_output_delay {*}$client_clock -min 0 -add_delay [get_ports client_*]

# Register port
set csr_clock [at_mean_arrival reg_clk]
set csr_inputs [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set csr_outputs [get_ports {csr_ack csr_rdata[*] csr_irq}]
set_input_delay {*}$csr_clock -max 2000 -add_delay $csr_inputs
set_input_delay {*}$csr_clock -min 0 -add_delay $csr_inputs
set_output_delay {*}$csr_clock -max 2000 -add_delay $csr_outputs
set_output_delay {*}$csr_clock -min 0 -add_delay $csr_outputs

# Scan port. scan_en is timed like scan_in, because the tester drives both
# from scan_clk and the flow must build a tree for it to every scan flop.
set scan_clock [at_mean_arrival scan_clk]
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$scan_clock -max 2000 $scan_inputs
set_input_delay {*}$scan_clock -min 0 $scan_inputs
set_output_delay {*}$scan_clock -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out[*]]

# The hub and host ports also carry the shift budgets against scan_clk,
# so that hold repair sees what sign-off times in shift.
set hub_and_host_inputs [get_ports {line_* csr_req csr_we csr_addr[*] csr_wdata[*]}]
set hub_and_host_outputs [get_ports {client_* csr_ack csr_rdata[*] csr_irq}]
set_input_delay {*}$scan_clock -max 2000 -add_delay $hub_and_host_inputs
set_input_delay {*}$scan_clock -min 0 -add_delay $hub_and_host_inputs
set_output_delay {*}$scan_clock -max 2000 -add_delay $hub_and_host_outputs
set_output_delay {*}$scan_clock -min 0 -add_delay $hub_and_host_outputs

# scan_mode changes only while the clocks are stopped, and its paths into
# the root multiplexers are false.
set_false_path -from [get_ports scan_mode]

# The resets are asynchronous and reach only the reset synchronizers. We
# bound each by one period of its domain to keep the reset nets short.
set_max_delay $rx_period -ignore_clock_latency -from [get_ports rx_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports cl_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rx_rst_n cl_rst_n reg_rst_n}]

# Crossings between rx_clk and cl_clk are the FIFO pointers in Gray code,
# the row toggles and the reset states, each into a synchronizer. The bound
# of the shorter period keeps a pointer's bits within one update. Where a
# scan chain passes from one domain to the next, its lockup latch drives
# the next flop's SI, which the kit's scan flop checks whatever SE is. That
# hop takes the bound of its pair of functional clocks, and the pair
# follows the order in which the chains visit the domains.
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks cl_clk]
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks cl_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks cl_clk]
set_false_path -hold -from [get_clocks cl_clk] -to [get_clocks rx_clk]

# Crossings with reg_clk carry configuration and host SRAM accesses, held
# by four-phase handshakes, and status levels into synchronizers. Held data
# must settle before its request has passed two synchronizer stages, and
# one period of the faster clock leaves room for that. A scan chain's hop
# into or out of the reg_clk domain, from a lockup latch to SI, takes the
# same bound, as between rx_clk and cl_clk.
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks reg_clk]
set_max_delay $rx_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks rx_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks cl_clk] -to [get_clocks reg_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks cl_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks cl_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks cl_clk]
