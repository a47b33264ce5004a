# Lane partition, functional mode

# Clock
set period 833
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Mode
# Hold scan_en low: every flop takes D and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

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
# budgets below says otherwise. A minimum delay is the time after the mean arrival before which an input may change
# or up to which an output must hold. An output's delays count from the reference registers' late mean arrival in
# setup and their early mean arrival in hold, as at_mean_arrival gives them, and the third round's figures for
# outputs are read the same way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# Descriptor, west
# Third round: the west station takes the clock ahead of the lanes, so at FF it changes desc_* as early as 6.6 ps
# before the lanes' mean arrival, and the lane needs the old value until 15.5 ps before it (run rel-4c). The hold
# budget lies between them.
set_input_delay {*}$outside -max $budget [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$outside -min -11 [get_ports {desc_valid desc_data[*]}]

# Verdict, east
# Third round: at FF the east station registers need the old verdict until 54.0 ps after the lanes' mean arrival,
# while the lane changed verdict as early as 43.9 ps (run rel-4c). The lane must hold verdict until 60 ps, which
# needs delay cells on its earliest bits.
set_output_delay {*}$outside -max $budget [get_ports {verdict[*]}]
set_output_delay {*}$outside -min -60 [get_ports {verdict[*]}]

# Fair-share request and return valid bits
# Third round: both valid bits also reach the root gate enable register in the south strip, which takes the clock
# up to 36 ps ahead of the lanes' mean arrival at SS, and the return valid passes a hold cell of the top. The top
# took up to 533.3 ps of the period (run rel-4c), so the valid bits take 70% outside. At FF the top needs the old
# valid bits until 20.8 ps after the mean arrival, and the lane changed them no earlier than 41.0 ps.
set valid_budget [expr {0.70 * $period}]
set_output_delay {*}$outside -max $valid_budget [get_ports {fs_req_valid fs_ret_valid}]
set_output_delay {*}$outside -min -31 [get_ports {fs_req_valid fs_ret_valid}]

# Fair-share request and return data
# Third round: at FF the request and return stations need the old class and length until 46.0 and 44.8 ps after the
# lanes' mean arrival, and the lane changed them no earlier than 70.4 and 51.3 ps (run rel-4c).
set_output_delay {*}$outside -max $budget [get_ports {fs_req_class[*] fs_req_len[*]}]
set_output_delay {*}$outside -min -58 [get_ports {fs_req_class[*] fs_req_len[*]}]
set_output_delay {*}$outside -max $budget [get_ports {fs_ret_class[*] fs_ret_len[*]}]
set_output_delay {*}$outside -min -48 [get_ports {fs_ret_class[*] fs_ret_len[*]}]

# Fair-share response
# Third round: the response station next to the fair-share partition drives fs_rsp_* to the outer lanes over up to
# 336.2 ps (run rel-4c), so the response takes 45% outside.
set_input_delay {*}$outside -max [expr {0.45 * $period}] [get_ports {fs_rsp_*}]
set_input_delay {*}$outside -min 0 [get_ports {fs_rsp_*}]

# Reset, epoch and lane number
# Third round: the reset and epoch registers in the south strip take the clock up to 53 ps after the lanes' mean
# arrival at SS and reach the farthest lane after up to 429.4 ps (run rel-4c), so these inputs take 60% outside.
set_input_delay {*}$outside -max [expr {0.6 * $period}] [get_ports {rst epoch[*] lane_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {rst epoch[*] lane_id[*]}]

# Busy
# Third round: busy feeds the root gate enable register, 29 ps ahead of the lanes' mean arrival at SS, after 383.0 ps
# on the top's side, while the lane took up to 455.8 ps (run rel-4c), more than the period together. Busy takes 49%
# outside, so the lane's own path to the pin must become 31 ps shorter.
set_output_delay {*}$outside -max [expr {0.49 * $period}] [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# Register port
# Second round of budgets: the lane registers cfg_* at its pins, and flat timing measured the top's side at up to 36%
# of the period from the register block in the south strip to the farthest lane (run flat-1), so cfg_* took 50%.
# Third round: the register block takes the clock up to 50 ps after the lanes' mean arrival at SS, and its address
# and write data reach the farthest lane after up to 562.2 ps, its write flag after 440.1 ps and its read data
# capture after 602.7 ps (run rel-4c), so the read data take 76% outside. The input budgets split at the lane's
# slowest inputs, the valid and write flags (318.5 ps inside), so the address and write data keep only 8.8 ps of
# margin inside and 9.2 ps outside.
set control_budget [expr {0.57 * $period}]
set data_budget [expr {0.686 * $period}]
set_input_delay {*}$outside -max $control_budget [get_ports {cfg_valid cfg_write}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write}]
set_input_delay {*}$outside -max $data_budget [get_ports {cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max [expr {0.76 * $period}] [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*]}]

# Scan chain ends
set_input_delay {*}$outside -max $budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
