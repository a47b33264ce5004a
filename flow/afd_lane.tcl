# Lane partition settings

# Synthesis
set top afd_lane
set synth_vts {LVT RVT SLVT}
set macro_masters {fakeregfile_128x64}
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set abc_style map
set abc_target 0
set scan_enable scan_en

# Floorplan
set die_width 132.948
set core_margin 0.54
# 182 rows put 51.7% of cells, taps and macros over the core, and a count of 8k + 6 rows keeps the core's top
# edge on the M4 track grid for the macro pins.
set core_rows 182
set die_height [expr {$core_rows * 0.27 + 2 * $core_margin}]
# Each 12 um channel keeps 8 um of rows between the halos of two facing pin edges.
set macro_channel 12.0
set macro_halo 2.0
set middle [expr {$die_width / 2}]
set pin_groups [list \
  [list west 1.0 [expr {$die_height - 1.0}] {desc_valid desc_data*}] \
  [list east 1.0 [expr {$die_height - 1.0}] {verdict*}] \
  [list south $middle $middle {clk}] \
  [list south [expr {$middle - 14}] [expr {$middle - 1}] {fs_req_*}] \
  [list south [expr {$middle + 1}] [expr {$middle + 16}] {fs_rsp_* fs_ret_*}] \
  [list south [expr {$middle - 40}] [expr {$middle - 15}] {epoch* rst lane_id* scan_*}] \
  [list south [expr {$middle + 17}] [expr {$middle + 50}] {cfg_* busy}] \
]

# Power grid
set strap_pitch 5.4
set macro_strap_pitch 2.16

# Placement
set place_density 0.62
set repair_tns_percent 100
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFASRHQNx1*}
set scan_in scan_in
set scan_out scan_out
set scan_strip_width 4.0
set scan_avoid_last {*sync_meta*}
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
# Clock tree
# The tree's buffers and the clock gates that synthesis adds are SLVT: with LVT the latest sink was 256.9 ps from
# the pin flat against the plan's 250 ps (run rel-4c), and SLVT takes 43.7 ps off it (run lane-cts-8). The gates
# that the RTL instantiates keep their own flavour.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_vt SL
set clock_wire_layer M5
set macro_clock_buffer BUFx8_ASAP7_75t_SL
# The macro gates are balanced like every other gate. Left early on purpose, bank 3's gates spread the lane's sinks
# over 51.0 ps against the plan's 40 ps (run rel-4c); delayed by one buffer the spread is 25.7 ps with setup
# +36.3 ps (run lane-tree-8).
set clock_balance_macro_gates 1
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 8
# A leaf buffer whose farthest sink pin lies beyond this is moved to its sinks.
set clock_leaf_reach_um 45.0
set clock_repair_tns_percent 100
# Routing took 1.5 to 3.5 ps of hold after the global-route repair (runs lane-route-1, fairshare-route-1).
set hold_margin 8
# Detailed routing and extraction cost up to 10.6 ps of setup and 16% of slew after the global-route repair (runs
# lane-route-1 and fairshare-route-1), so the tree and global-route repairs aim 15 ps and 20% inside the limits.
set route_setup_margin 15
set route_slew_margin 20
set hold_buffer_percent 10

# Global route
set signal_layers M2-M6
set clock_layers M4-M6
# At the kit's 0.25 the router kept 58 one-track overflows in the middle of the die, where the register port and
# fair-share pins meet the macro cluster; at 0.10 it found none with 70% of every layer free.
set route_adjustment 0.10

# Detailed route
set route_iterations 64
set antenna_iterations 3

# Finish
# Plain fillers only, because decap cells placed after routing can break M1 spacing to the router's wires. The
# placer matches each gap's threshold implant, so every flavour is listed.
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Views
# The top crosses a partition on M7 only, so the abstract blocks each layer that the partition uses over its
# whole area.
set abstract_options {-bloat_occupied_layers}
