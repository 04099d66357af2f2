# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# aclk keeps its edges on clk's while the chains shift.
create_clock -name aclk -period 10000 [get_ports aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# OFFSET BETWEEN THE CLOCK PINS
# The chip may deliver each aclk edge up to 40 ps before or after the clk
# edge that it pairs with (integration notes, Clocks). The paths between
# the two clocks, the request and acknowledge pair and their data, are
# timed as one-period synchronous paths in both directions: an aclk that is
# late takes the offset off the setup of the paths from aclk and off the
# hold of the paths into it, and an early one the reverse. The uncertainty
# of the paths between the clocks, in each direction, carries it on top of
# the clock's own.
set_clock_uncertainty -from clk -to aclk -setup 65
set_clock_uncertainty -from clk -to aclk -hold 50
set_clock_uncertainty -from aclk -to clk -setup 65
set_clock_uncertainty -from aclk -to clk -hold 50

# MODE
# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The data slew limit at SS (0.32 ns), which the flow's repairs otherwise
# leave to the library's own limit (bank-16: 22 pins up to 0.360 ns).
set_max_transition 320 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival aclk]

set axi_inputs [get_ports {aresetn axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set core_inputs [get_ports {rst_n scan_en scan_in* key_valid key_data* key_tag* res_ready}]
set core_outputs [get_ports {scan_out* key_ready res_valid res_tag* res_hit res_rule*}]

set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$host -max 2500 $axi_inputs
set_input_delay {*}$host -min 0 $axi_inputs
set_output_delay {*}$host -max 2500 $axi_outputs
set_output_delay {*}$host -min 0 $axi_outputs
