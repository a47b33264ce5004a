# Fair-share partition, functional mode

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

# Port environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_max_transition 120 [current_design]

# Budgets against the mean clock arrival
# Every port meets a station register of the top, which takes 40% of the period on its side unless the third round
# of budgets below says otherwise. A minimum delay is the time after the mean arrival before which an input may change
# or up to which an output must hold. An output's delays count from the reference registers' late mean arrival in
# setup and their early mean arrival in hold, as at_mean_arrival gives them, and the third round's figures for
# outputs are read the same way.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $period}]

# Requests and returns from the lanes
set_input_delay {*}$outside -max $budget [get_ports {fs_req_* fs_ret_*}]
set_input_delay {*}$outside -min 0 [get_ports {fs_req_* fs_ret_*}]

# Responses to the lanes
# Third round: at SS the response stations drive fs_rsp_* to the outer lanes over up to 354.9 ps, while the
# partition took 219.8 ps (run rel-4c), so the responses take 46% outside. At FF the stations need the old response
# until 38.9 ps after the partition's mean arrival, while the partition changed it as early as 33.9 ps. The
# partition must hold fs_rsp_* until 44 ps, which needs delay cells on its earliest bits.
set_output_delay {*}$outside -max [expr {0.46 * $period}] [get_ports {fs_rsp_*}]
set_output_delay {*}$outside -min -44 [get_ports {fs_rsp_*}]

# Reset
# Third round: the reset register in the south strip takes the clock 36 ps after the partition's mean arrival at SS
# and took 339.7 ps outside (run rel-4c), so rst takes 60% outside as in the lanes.
set_input_delay {*}$outside -max [expr {0.6 * $period}] [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# Busy
# Third round: busy feeds the root gate enable register, 35 ps ahead of the partition's mean arrival at SS, after
# 414.3 ps on the top's side, while the partition took 417.0 ps (run rel-4c), which leaves 1.7 ps of the period.
# Busy takes 53% outside, so the partition's own path to the pin must become 26 ps shorter.
set_output_delay {*}$outside -max [expr {0.53 * $period}] [get_ports busy]
set_output_delay {*}$outside -min 0 [get_ports busy]

# Register port
# Third round: the partition decodes cfg_* into clock gate enables straight from its pins, and the register block
# in the south strip takes the clock up to 40 ps after the partition's mean arrival at SS (run rel-4c). The valid
# and write flags took up to 455.2 ps inside and 324.4 ps outside, the address 434.4 and 386.1 ps, the write data
# 388.0 and 434.0 ps and the read data 186.5 and 402.1 ps. Each group takes its own share, and the address and write
# data keep only 5 to 6 ps of margin on each side.
set_input_delay {*}$outside -max [expr {0.42 * $period}] [get_ports {cfg_valid cfg_write}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_valid cfg_write}]
set_input_delay {*}$outside -max [expr {0.471 * $period}] [get_ports {cfg_addr[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_addr[*]}]
set_input_delay {*}$outside -max [expr {0.528 * $period}] [get_ports {cfg_wdata[*]}]
set_input_delay {*}$outside -min 0 [get_ports {cfg_wdata[*]}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {cfg_rdata[*]}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_rdata[*]}]

# Scan chain ends
set_input_delay {*}$outside -max $budget [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max $budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
