# CLOCKS
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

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
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# requests from the fan-out registers facing the bank
set_input_delay {*}$core -max 250 [get_ports {req_valid* req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid* req_data*}]

# responses, credits and events to the return registers facing the bank
set_output_delay {*}$core -max 200 [get_ports {rsp_valid rsp_data* crd_return* evt_*}]
set_output_delay {*}$core -min 0 [get_ports {rsp_valid rsp_data* crd_return* evt_*}]

# configuration, reset and scan, from the region under the walker
set_input_delay {*}$core -max 400 [get_ports {cfg_valid cfg_op* cfg_addr* cfg_data* rst_n scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {cfg_valid cfg_op* cfg_addr* cfg_data* rst_n scan_in*}]
set_output_delay {*}$core -max 400 [get_ports {cfg_ready cfg_done cfg_err scan_out*}]
set_output_delay {*}$core -min 0 [get_ports {cfg_ready cfg_done cfg_err scan_out*}]
