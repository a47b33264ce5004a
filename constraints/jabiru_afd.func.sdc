# Jabiru-AFD functional constraints

# Core and APB clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Functional mode
# Hold scan_en low so that every clock gate follows its enable and no register shifts.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# The partitions' 120 ps slew limit holds at the top too. The register block's nets to the far lanes run some 250 um
# and reached 571 ps under the kit's own limit (run top-grt-4), so their delay depended on the router's detours.
set_max_transition 120 [current_design]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Descriptor inputs and verdict outputs
set desc_ports [get_ports {desc_valid[*] desc_data[*]}]
set_input_delay {*}$clk_outside -max 375 $desc_ports
set_input_delay {*}$clk_outside -min 0 $desc_ports
set verdict_ports [get_ports {verdict_data[*]}]
set_output_delay {*}$clk_outside -max 415 $verdict_ports
set_output_delay {*}$clk_outside -min 0 $verdict_ports

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$pclk_outside -max 4000 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$pclk_outside -max 4000 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan chain ends
# Chain 6 runs on pclk and the others on clk. The chains carry data only in shift mode, where they are
# timed to their budget, so in this mode the paths from scan_in and to scan_out are false.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$clk_outside -max 2000 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 2000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$pclk_outside -max 2000 [get_ports {scan_in[6]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$pclk_outside -max 2000 [get_ports {scan_out[6]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[6]}]
set_false_path -from [get_ports {scan_in[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# Asynchronous resets
# rst_n and presetn are sampled only by two-flop synchronizers, so their arrival is bounded to one core
# period and never checked for hold.
set reset_ports [get_ports {rst_n presetn}]
set_max_delay 833 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# APB and core crossing
# The four-phase handshake holds address, data and read data stable while req or ack is high, and req and
# ack pass two-flop synchronizers, so each crossing path needs only to settle within one core period
# regardless of clock latency, and has no hold relation between the asynchronous clocks. The slave's synchronized
# APB reset crosses the same way, into the two-flop synchronizer that resets the clk half of the handshake.
set_max_delay 833 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
