# Partition global route

source flow/kit.tcl
read_db $out/5_cts.odb
source $platform/setRC.tcl
set_dont_use $repair_dont_use
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc

# Route on the partition's layers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
utl::teeStringBegin
global_route -congestion_report_file $out/reports/grt_congestion.rpt -allow_congestion -verbose
set messages [utl::teeStringEnd]

# Report usage and overflow by layer
set stream [open $out/reports/grt_overflow.txt w]
set table 0
set overflow -1
foreach line [split $messages \n] {
  if {[string match "*Final congestion report*" $line]} {
    set table 1
  }
  if {$table && [regexp {^\s*(Layer|-+$|M\d|Total)} $line]} {
    puts $stream $line
    if {[regexp {^Total\s.*/\s*(\d+)\s*$} $line -> overflow]} {
      set table 0
    }
  }
}
puts $stream "overflow $overflow"
close $stream
puts [exec cat $out/reports/grt_overflow.txt]
if {$overflow < 0} {
  error "grt: no overflow figure in the router's report"
}

# Time on the global routes
estimate_parasitics -global_routing
report_stage_timing grt_routed

# Repair on the global routes
# The repair runs ahead of the incremental route, because inside it the router's update failed with GRT-0228.
# The functional constraints hold scan_en constant, which repair_design skips, so the case analysis is lifted
# around it as in placement.
unset_case_analysis [get_ports $scan_enable]
repair_design -slew_margin $route_slew_margin
set_case_analysis 0 [get_ports $scan_enable]
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $clock_repair_tns_percent -max_passes 10 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose

# Upsize clock buffers whose nets run near the slew limit
# repair_design leaves clock nets alone, and on the global routes the H-tree net of a large gated group reached
# 121 ps at FF against 120 (run lane-grt-3), where placement estimates gave 77. The driver of each clock net within
# 10% of the SDC's limit takes the next larger clock buffer. This follows the repairs, because a repair after a swap
# on the global routes stops with EST-0104, and the incremental route then legalizes the buffers.
set clock_slew_limit 120.0
set clock_upsize {}
foreach vt {L R SL} {
  lappend clock_upsize BUFx4_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx8_ASAP7_75t_$vt BUFx12f_ASAP7_75t_$vt \
    BUFx12f_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt BUFx16f_ASAP7_75t_$vt BUFx24_ASAP7_75t_$vt
}
# A driver is upsized again while its net stays near the limit and a larger buffer is left. On the 132.948 um
# floorplan one gated tree's root, with 16 loads over 26 um, stayed at 133 ps at SS as BUFx16f (run lane-grt-5).
proc worst_load_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $clock_upsize $master]} continue
  set driver [get_pins [$inst getName]/Y]
  if {![sta::is_clock $driver]} continue
  while {[dict exists $clock_upsize $master] && [set worst [worst_load_slew $driver]] >= 0.9 * $clock_slew_limit} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[dict get $clock_upsize $master]] 0]
    puts [format "grt: %s from %s to %s, %.1f ps" [$inst getName] $master [dict get $clock_upsize $master] $worst]
    set master [dict get $clock_upsize $master]
    incr upsized
  }

  # Take input capacitance off a net that stays near the limit at the largest driver
  # The large clock buffers load 2.26 fF an input against 0.82 for BUFx8, so each load is made a BUFx8 where its
  # own net then stays inside 90% of the limit.
  if {[worst_load_slew $driver] < 0.9 * $clock_slew_limit} continue
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    set load_master [get_property $load_cell ref_name]
    if {![regexp {^BUFx(12f|16f|24)_ASAP7_75t_(L|R|SL)$} $load_master -> size vt]} continue
    replace_cell $load_cell [lindex [get_lib_cells */BUFx8_ASAP7_75t_$vt] 0]
    set load_output [get_pins -of_objects $load_cell -filter "direction == output"]
    if {[worst_load_slew $load_output] >= 0.9 * $clock_slew_limit} {
      replace_cell $load_cell [lindex [get_lib_cells */$load_master] 0]
      continue
    }
    puts [format "grt: %s from %s to %s" [get_full_name $load_cell] $load_master BUFx8_ASAP7_75t_$vt]
    incr upsized
  }
  puts [format "grt: %s net at %.1f ps after its loads" [$inst getName] [worst_load_slew $driver]]
}

# Upsize clock gates in the same way, since a small gated group's net hangs from its gate directly
set gate_upsize {}
foreach vt {L R SL} {
  lappend gate_upsize ICGx1_ASAP7_75t_$vt ICGx2_ASAP7_75t_$vt ICGx2_ASAP7_75t_$vt ICGx3_ASAP7_75t_$vt \
    ICGx3_ASAP7_75t_$vt ICGx4_ASAP7_75t_$vt
}
foreach driver [get_pins -quiet */GCLK] {
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {![sta::is_clock $driver]} continue
  while {[dict exists $gate_upsize $master] && [set worst [worst_load_slew $driver]] >= 0.9 * $clock_slew_limit} {
    replace_cell $cell [lindex [get_lib_cells */[dict get $gate_upsize $master]] 0]
    puts [format "grt: %s from %s to %s, %.1f ps" [get_full_name $cell] $master [dict get $gate_upsize $master] $worst]
    set master [dict get $gate_upsize $master]
    incr upsized
  }
}
puts "grt: $upsized clock buffers and gates resized"

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/grt_congestion_repair.rpt
check_placement -verbose
global_connect
check_supplies

# Report
estimate_parasitics -global_routing
report_stage_timing grt
check_constrained
report_clock_latency -digits 1 > $out/reports/grt_clock.txt
report_clock_skew -setup -digits 1 >> $out/reports/grt_clock.txt
report_clock_skew -hold -digits 1 >> $out/reports/grt_clock.txt
report_cell_classes $out/reports/grt_cells.txt
report_design_area
write_guides $out/6_grt.guide
write_db $out/6_grt.odb
