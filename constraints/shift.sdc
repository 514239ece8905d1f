# Scan shift mode of caracal_frm, for sign-off (ps, fF)

# Clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# With scan_mode high the multiplexer at every domain root passes scan_clk
# and the functional clocks reach no register.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is held high on the scan flops but left free on the clock gates.
# The timer passes no rising edge through the kit's gate whose test input
# is held at 1, which would leave every gated register unclocked, while a
# gate with a free test input passes the clock as the real one does in
# shift. Before scan insertion no register has a scan enable. Spare scan
# flops have SE tied low and are left out.
set scan_enables {}
foreach pin [get_pins -quiet -of_objects [all_registers -cells -edge_triggered] -filter "name == SE"] {
  if {![string match spare_* [get_full_name $pin]]} {
    lappend scan_enables $pin
  }
}
if {[llength $scan_enables]} {
  set_case_analysis 1 $scan_enables
}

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

# Scan chains
set scan_clock [at_mean_arrival scan_clk]
set_input_delay {*}$scan_clock -max 2000 [get_ports scan_in[*]]
set_input_delay {*}$scan_clock -min 0 [get_ports scan_in[*]]
set_output_delay {*}$scan_clock -max 2000 [get_ports scan_out[*]]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out[*]]

# scan_en does not change during a shift. Like a reset it gets a bound
# with no hold check, which keeps its net to the clock gates short. Both
# name the gates' test inputs, because without -to the bound also ends at
# the last buffers of the scan flops' enable tree, which case analysis
# holds, and their number changes with every layout.
set clock_gate_tests [get_pins -of_objects [get_cells -hierarchical *.u_icg] -filter "name == SE"]
set_max_delay 2000 -ignore_clock_latency -from [get_ports scan_en] -to $clock_gate_tests
set_false_path -hold -from [get_ports scan_en] -to $clock_gate_tests

# The resets are asynchronous and reach only the reset synchronizers. We
# bound each by one period of its functional clock, as in func.sdc.
set_max_delay 800 -ignore_clock_latency -from [get_ports rx_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports cl_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports {rx_rst_n cl_rst_n reg_rst_n}]

# Hub and host ports
set hub_and_host_inputs [get_ports {line_* csr_req csr_we csr_addr[*] csr_wdata[*]}]
set hub_and_host_outputs [get_ports {client_* csr_ack csr_rdata[*] csr_irq}]

# The hub's and the host's registers run on the chip's test clock in a
# capture cycle, so the outputs get the budget of scan_out and the inputs
# that of scan_in.
set_output_delay {*}$scan_clock -max 2000 $hub_and_host_outputs
set_output_delay {*}$scan_clock -min 0 $hub_and_host_outputs
set_input_delay {*}$scan_clock -max 2000 $hub_and_host_inputs
set_input_delay {*}$scan_clock -min 0 $hub_and_host_inputs

source [file join [file dirname [info script]] clocked_registers.tcl]
