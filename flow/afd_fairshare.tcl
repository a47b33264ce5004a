# Fair-share partition settings

# Synthesis
set top afd_fairshare
# SLVT is left to timing repair here, because the mapper takes it for nearly half the cells when offered.
set synth_vts {LVT RVT}
set macro_masters {}
set clock_gate_cell ICGx1_ASAP7_75t_L
set clock_gate_min_flops 4
set abc_style map
set abc_target 0
set scan_enable scan_en

# Floorplan
set die_width 132.948
set core_margin 0.54
# 221 rows put 58.5% of the synthesised cells and taps over the core (40,585 cells at NUM_CLASSES = 5).
set core_rows 221
set die_height [expr {$core_rows * 0.27 + 2 * $core_margin}]
set macro_halo 2.0
set middle [expr {$die_width / 2}]

# List the request pins of one lane, then its response and return pins
proc lane_pins {lane} {
  set request [list [format {fs_req_valid\[%d\]} $lane]]
  set response [list [format {fs_rsp_valid\[%d\]} $lane] [format {fs_ret_valid\[%d\]} $lane]]
  for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
    lappend request [format {fs_req_class\[%d\]} $bit]
    lappend response [format {fs_rsp_class\[%d\]} $bit] [format {fs_ret_class\[%d\]} $bit]
  }
  for {set bit [expr {14 * $lane}]} {$bit < 14 * $lane + 14} {incr bit} {
    lappend request [format {fs_req_len\[%d\]} $bit]
    lappend response [format {fs_ret_len\[%d\]} $bit]
  }
  for {set bit [expr {16 * $lane}]} {$bit < 16 * $lane + 16} {incr bit} {
    lappend response [format {fs_rsp_share\[%d\]} $bit]
  }
  return [list $request $response]
}

# Lanes 0 and 1 lie north, lanes 2 and 3 south; the nearer lane takes the stretch next to the middle.
lassign [lane_pins 0] lane0_request lane0_response
lassign [lane_pins 1] lane1_request lane1_response
lassign [lane_pins 2] lane2_request lane2_response
lassign [lane_pins 3] lane3_request lane3_response
set pin_groups [list \
  [list north [expr {$middle - 30}] [expr {$middle - 16}] $lane0_request] \
  [list north [expr {$middle - 15}] [expr {$middle - 1}] $lane1_request] \
  [list north [expr {$middle + 1}] [expr {$middle + 16}] $lane1_response] \
  [list north [expr {$middle + 17}] [expr {$middle + 32}] $lane0_response] \
  [list south $middle $middle {clk}] \
  [list south [expr {$middle - 15}] [expr {$middle - 1}] $lane2_request] \
  [list south [expr {$middle - 30}] [expr {$middle - 16}] $lane3_request] \
  [list south [expr {$middle + 1}] [expr {$middle + 16}] $lane2_response] \
  [list south [expr {$middle + 17}] [expr {$middle + 32}] $lane3_response] \
  [list south [expr {$middle - 50}] [expr {$middle - 31}] {rst scan_*}] \
  [list south [expr {$middle + 33}] [expr {$middle + 62}] {cfg_* busy}] \
]

# Power grid
set strap_pitch 5.4

# Placement
set place_density 0.66
# The placer's first timing pass buffers every long net while the cells are still spread (63% overflow), and
# kept 10,900 buffers. Only the second pass's buffers, made on a nearly settled placement, are kept.
set place_keep_resize_overflow 0.4
set repair_tns_percent 100
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFASRHQNx1*}
set scan_in scan_in
set scan_out scan_out
set scan_strip_width 4.0
set scan_avoid_last {*sync_meta*}
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}

# Clock tree
# The tree's buffers and the clock gates that synthesis adds are SLVT, as in the lane. With LVT this partition's
# sinks spread over 42.3 ps alone at SS against its 40 ps share, and its latest sink ended 63.3 ps after the SLVT
# lane's flat against the clock check's 25 ps (runs fairshare-9 and top-9). The gates that the RTL instantiates keep
# their own flavour.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_gate_vt SL
set clock_wire_layer M5
set macro_clock_buffer BUFx8_ASAP7_75t_SL
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_balance_tolerance 8
# The partitions' latest sinks must lie within 25 ps of each other flat. The SLVT lane's latest sink is 199.4 ps
# from its pin flat (run top-9). This partition's latest sink came out 8.5 ps after its median at the clock-tree
# stage (254.2 ps to 262.7 ps flat, runs fairshare-9 and top-9), and its LVT tree's own median was 228.6 ps, which
# SLVT should bring near 190 ps. The root is padded only where the median falls below 182 ps (the target less the
# tolerance), which keeps an unexpectedly short tree from launching the boundary registers early.
set clock_insertion_target 190
set clock_repair_tns_percent 100
# Hold inside a partition came out 4 to 6 ps worse in flat timing than alone.
set hold_margin 8
# Detailed routing and extraction cost up to 10.6 ps of setup and 16% of slew after the global-route repair (runs
# lane-route-1 and fairshare-route-1), so the tree and global-route repairs aim 20 ps and 20% inside the limits.
set route_setup_margin 20
set route_slew_margin 20
set hold_buffer_percent 10

# Global route
set signal_layers M2-M6
set clock_layers M4-M6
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
