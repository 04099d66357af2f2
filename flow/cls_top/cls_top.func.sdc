# CLOCKS
create_clock -name clk -period 833 [get_ports clk]

# aclk is divided from clk outside the block, its rising edges on every other
# clk edge, so the two are timed together as one synchronous pair. Sign-off
# is told the same by the top configuration's related clocks.
create_clock -name aclk -period 1666 -waveform {0 833} [get_ports aclk]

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
# Scan enable is low in functional operation.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]
# The data slew limit at SS (0.32 ns), which the flow's repairs otherwise
# leave to the library's own limit (bank-16: 22 pins up to 0.360 ns).
set_max_transition 320 [current_design]

# DERATES
# The partitions' views are written for each corner, so no instance here
# has a typical view only.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival aclk]

# key and result streams
set_input_delay {*}$core -max 290 [get_ports {key_valid key_data* key_tag* res_ready}]
set_input_delay {*}$core -min 0 [get_ports {key_valid key_data* key_tag* res_ready}]
set_output_delay {*}$core -max 330 [get_ports {key_ready res_valid res_tag* res_hit res_rule*}]
set_output_delay {*}$core -min 0 [get_ports {key_ready res_valid res_tag* res_hit res_rule*}]

# core reset and scan, with the budgets of the key stream
set_input_delay {*}$core -max 290 [get_ports {rst_n scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {rst_n scan_in*}]
set_output_delay {*}$core -max 330 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# scan_en is held low here, so no SI pin is selected and the scan inputs
# carry no functional data. Every load behind a scan_in port is an SI pin
# or a partition's scan input, and every SE is driven from scan_en (scan
# isolation in scripts/check_layout.tcl). The partitions' scan input arcs
# carry the delay cells of their own hold budgets, so their setup check is
# taken away. Hold stays timed, as in shift, and so do the top's own SI pins.
set_false_path -setup -from [get_ports scan_in*] -to [get_pins {u_bank*/scan_in* u_walker/scan_in*}]

# AXI4-Lite and its reset
set axi_inputs [get_ports {aresetn axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$host -max 830 $axi_inputs
set_input_delay {*}$host -min 0 $axi_inputs
set_output_delay {*}$host -max 830 $axi_outputs
set_output_delay {*}$host -min 0 $axi_outputs
