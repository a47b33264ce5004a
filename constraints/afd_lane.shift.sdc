# Lane partition, scan shift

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

# The SRAM macro has only a typical view, so it takes a 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 120 [current_design]

# Budgets against the mean clock arrival
# Every port meets a station register of the top, which takes 40% of the period on its side unless a later round of
# budgets below says otherwise. The functional ports take the shares and hold budgets of functional mode, because
# their hold figures are the same in both modes.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# Descriptor, west
set_input_delay {*}$outside -max $budget [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min -11 [get_ports {desc_valid desc_data[*]}]

# Verdict, east
set_output_delay {*}$outside -max $budget [get_ports {verdict[*]}]
set_output_delay {*}$outside -min -60 [get_ports {verdict[*]}]

# Fair-share request and return valid bits
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {fs_req_valid fs_ret_valid}]
set_output_delay {*}$outside -min -31 [get_ports {fs_req_valid fs_ret_valid}]

# Fair-share request and return data
set_output_delay {*}$outside -max $budget [get_ports {fs_req_class[*] fs_req_len[*]}]
set_output_delay {*}$outside -min -58 [get_ports {fs_req_class[*] fs_req_len[*]}]
set_output_delay {*}$outside -max $budget [get_ports {fs_ret_class[*] fs_ret_len[*]}]
set_output_delay {*}$outside -min -48 [get_ports {fs_ret_class[*] fs_ret_len[*]}]

# Fair-share response
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {fs_rsp_*}]
set_input_delay {*}$outside -min 0 [get_ports {fs_rsp_*}]

# Reset, epoch and lane number
set_input_delay {*}$outside -max [expr {0.6 * $period}] [get_ports {rst epoch[*] lane_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst epoch[*] lane_id[*]}]

# Busy
set_output_delay {*}$outside -max [expr {0.49 * $period}] [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# Register port
set_input_delay {*}$outside -max [expr {0.57 * $period}] [get_ports {cfg_valid cfg_write}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write}]
set_input_delay {*}$outside -max [expr {0.686 * $period}] [get_ports {cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max [expr {0.76 * $period}] [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*]}]

# Scan chain ends
# Third round: the top takes its own 2.0 ns from the scan pads against its mean arrival and then routes the chain
# to the partition pin, which took up to 2293.4 ps outside the lane (run rel-4c), so the chain ends take
# 2.5 ns outside. At FF the top changes scan_in as early as 3.9 ps before the lanes' mean arrival and the lane
# needs it until 20.5 ps before, so the hold budget lies between them.
set_input_delay {*}$outside -max 2500 [get_ports scan_in]
set_input_delay {*}$outside -min -12 [get_ports scan_in]
set_output_delay {*}$outside -max 2500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
