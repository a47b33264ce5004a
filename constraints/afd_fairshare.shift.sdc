# Fair-share partition, scan shift

# Clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# Hold scan_en high: every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 120 [current_design]

# Budgets against the mean clock arrival
# Every port meets a station register of the top, which takes 40% of the period on its side unless the third round
# of budgets below says otherwise. The functional ports take the shares and hold budgets of functional mode, because
# their hold figures are the same in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# Requests and returns from the lanes
set_input_delay {*}$outside -max $budget [get_ports {fs_req_* fs_ret_*}]
set_input_delay {*}$outside -min 0 [get_ports {fs_req_* fs_ret_*}]

# Responses to the lanes
set_output_delay {*}$outside -max [expr {0.46 * $period}] [get_ports {fs_rsp_*}]
set_output_delay {*}$outside -min -44 [get_ports {fs_rsp_*}]

# Reset
set_input_delay {*}$outside -max [expr {0.6 * $period}] [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# Busy
set_output_delay {*}$outside -max [expr {0.53 * $period}] [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# Register port
set_input_delay {*}$outside -max [expr {0.42 * $period}] [get_ports {cfg_valid cfg_write}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write}]
set_input_delay {*}$outside -max [expr {0.471 * $period}] [get_ports {cfg_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_addr[*]}]
set_input_delay {*}$outside -max [expr {0.528 * $period}] [get_ports {cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_wdata[*]}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*]}]

# Scan chain ends
# Third round: the top takes its own 2.0 ns from the scan pads against its mean arrival and then routes the chain
# to the partition pin, which took up to 2202.2 ps outside the partition (run rel-4c), so the chain ends take 2.5 ns
# outside.
set_input_delay {*}$outside -max 2500 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 2500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
