# Jabiru-AFD top global route

source flow/kit.tcl
source flow/top_clock.tcl

# Choose the pass
# The router keeps its first view of the netlist for the whole session, CUGR has no incremental mode, and
# FastRoute's incremental mode finds no track above the partitions (GRT-0232). So the first pass routes, times
# and repairs, and a second session routes the repaired netlist again and reports.
# Between them, a third session repairs hold in shift mode, whose scan ports and scan paths the functional
# constraints leave untimed, and a fourth routes the repaired netlist and repairs hold once more on the routes that
# the clock trunks then take, since each full route moves them.
set pass $::env(GRT_PASS)
if {$pass ni {repair shift settle final}} {
  error "grt: GRT_PASS is $pass, not repair, shift, settle or final"
}
set round [expr {[info exists ::env(GRT_ROUND)] ? $::env(GRT_ROUND) : 1}]
set inputs [dict create repair 5_cts.odb shift 6_grt_repair.odb settle 6_grt_shift.odb final 6_grt_settle.odb]
if {$pass eq "settle" && $round > 1} {
  dict set inputs settle 6_grt_settle.odb
}
read_db $out/[dict get $inputs $pass]

# Time the partitions by their views
foreach partition $partitions {
  set views [file dirname $out]/$partition/views
  read_liberty -corner ss $views/${partition}_SS.lib
  read_liberty -corner ff $views/${partition}_FF.lib
}
source $platform/setRC.tcl
set_dont_use $repair_dont_use
estimate_parasitics -placement
set ::clock_tree_built 1

# Repair hold from the scan inputs in shift mode
# The functional repair has run. In this mode OpenSTA passes no edge through a clock gate whose test enable is held
# at 1, so the top's gated registers drop out of the mean arrival that the port budgets count from, and a general
# hold repair here delayed every descriptor input by a third delay cell, which broke their functional setup (run
# top-grt-2). Only the scan inputs, which no functional path uses, get delay cells here, placed beside their loads,
# until each meets hold by the margin on placement estimates.
if {$pass eq "shift"} {
  read_constraints constraints/$top.shift.sdc
  open_clock_gates_for_shift
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_stage_timing grt_shift
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  foreach port [get_ports scan_in*] {
    set port_name [get_full_name $port]
    for {set round 0} {$round < 8} {incr round} {
      set net_name [[[$block findBTerm $port_name] getNet] getName]
      set net [get_nets $net_name]
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] == 0} {
        error "grt: no load found on $net_name, the net of $port_name"
      }
      set slack 1e9
      foreach pin $loads {
        set slack [expr {min($slack, [get_property $pin slack_min])}]
      }
      # A scan input into a partition is not timed here, since the partitions' views are written in func mode;
      # flat timing and sign-off time it.
      if {$slack >= 1e9} {
        puts "grt: $port_name has no timed hold path at the top (a partition's scan input)"
        break
      }
      if {$slack >= $shift_hold_margin} break
      set box [[sta::sta_to_db_pin [lindex $loads 0]] getBBox]
      set suffix [regsub -all {[^A-Za-z0-9]+} $port_name _]
      insert_buffer -buffer_cell $shift_hold_cell -load_pins $loads \
        -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
        -buffer_name shift_hold_${round}_$suffix -net_name shift_hold_net_${round}_$suffix
      estimate_parasitics -placement
      incr inserted
    }
    puts [format "grt: %s meets shift hold by %.1f ps" $port_name $slack]
  }
  puts "grt: $inserted delay cells on the scan inputs"
  detailed_placement
  check_placement -verbose
  global_connect
  check_supplies
  estimate_parasitics -placement
  report_stage_timing grt_shift_repaired
  write_db $out/6_grt_shift.odb
  exit
}
read_constraints constraints/$top.func.sdc
set block [ord::get_db_block]

# Route on the top's layers
# The partitions' abstracts block M1 to M6 over their whole area, so a route that crosses a partition does it on
# M7, the clock trunks included. The CUGR router is used, because FastRoute takes M7 as a transition layer and
# clears its capacity wherever M6 is obstructed, which leaves no track above the partitions (1,702 guides then
# ran on M2 to M6 across them, with 8,051 overflows).
set_routing_layers -signal $signal_layers -clock $clock_route_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Check that every route above a partition is on M7
# Only R0, MX, MY and R180 occur in the band stack. A guide on a lower layer may reach into a partition's
# obstruction of that layer by less than a routing cell, since guides follow the cells; any deeper reach is a
# fault.
proc guides_over_partitions {} {
  global band_order
  set block [ord::get_db_block]
  set obstructions [dict create]
  foreach {instance orientation} $band_order {
    set inst [$block findInst $instance]
    set bounds [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    foreach box [[$inst getMaster] getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      dict lappend obstructions [$layer getName] [list [expr {[$bounds xMin] + $x1}] [expr {[$bounds yMin] + $y1}] \
        [expr {[$bounds xMin] + $x2}] [expr {[$bounds yMin] + $y2}]]
    }
  }
  set margin [expr {[$block getDbUnitsPerMicron]}]
  set faults 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {![dict exists $obstructions $layer]} continue
      set box [$guide getBox]
      foreach rect [dict get $obstructions $layer] {
        lassign $rect x1 y1 x2 y2
        if {[$box xMin] < $x2 - $margin && [$box xMax] > $x1 + $margin \
            && [$box yMin] < $y2 - $margin && [$box yMax] > $y1 + $margin} {
          incr faults
          if {$faults <= 10} {
            puts "grt: [$net getName] runs on $layer above a partition"
          }
        }
      }
    }
  }
  return $faults
}
# Route every net, report the overflow and check the partition crossings
proc route_globally {stage} {
  global out
  utl::teeStringBegin
  global_route -congestion_report_file $out/reports/${stage}_congestion.rpt -allow_congestion -verbose -use_cugr
  set messages [utl::teeStringEnd]
  set overflow -1
  foreach line [split $messages \n] {
    regexp {^Total wire overflow:\s*(\d+)} $line -> overflow
  }
  set stream [open $out/reports/${stage}_overflow.txt w]
  puts $stream "overflow $overflow"
  close $stream
  puts "grt: overflow $overflow"
  if {$overflow < 0} {
    error "grt: no overflow figure in the router's report"
  }
  set faults [guides_over_partitions]
  if {$faults > 0} {
    error "grt: $faults guides below M7 lie above a partition"
  }
  puts "grt: every route above a partition is on M7"
}
route_globally grt_$pass
estimate_parasitics -global_routing

# Repair on the global routes
# The delay cells are freed for hold repair, as in the clock tree stage.
if {$pass eq "repair"} {
  report_stage_timing grt_routed
  # repair_design leaves a constant net alone, so the case analysis on the scan enable is lifted while it runs.
  unset_case_analysis [get_ports $scan_enable]
  repair_design
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -repair_tns $clock_repair_tns_percent -max_passes 10 -verbose
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  set_dont_use $hold_delay_cells
  detailed_placement
  check_placement -verbose
  global_connect
  check_supplies
  write_db $out/6_grt_repair.odb
  exit
}

# Repair again on the settled routes
# Each full route moves the clock trunks and the long nets' detours, so slew, setup and hold are repaired once more,
# with margins, on routes close to those that the final pass will take.
if {$pass eq "settle"} {
  report_stage_timing grt_settle_routed_$round
  unset_case_analysis [get_ports $scan_enable]
  repair_design -slew_margin $settle_slew_margin
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -setup_margin $settle_setup_margin -repair_tns $clock_repair_tns_percent -max_passes 10 -verbose
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  set_dont_use $hold_delay_cells

  # Delay the paths from partition pins further
  # Flat timing finds hold on these paths a few ps worse than the partitions' views do, so each endpoint that a
  # partition pin starts gets a delay cell beside it for its shortfall against the larger margin.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters [lmap partition $partitions { expr {$partition} }]
  set boundary 0
  foreach end [find_timing_paths -path_delay min -corner ff -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max $settle_hold_margin] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port] || [get_property [get_cells -of_objects $start] ref_name] ni $masters} continue
    set pin [get_property $end endpoint]
    lassign [delay_cell [expr {$settle_hold_margin - [get_property $end slack]}]] cell delay
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name boundary_hold_$boundary -net_name boundary_hold_net_$boundary
    incr boundary
  }
  puts "grt: $boundary delay cells on paths from partition pins"
  detailed_placement
  check_placement -verbose
  global_connect
  check_supplies
  write_db $out/6_grt_settle.odb
  exit
}

# Accept the routes, or send the netlist back to the settling pass
# The final pass repairs nothing, because the router could not take the repaired nets in this session. While setup,
# slew or capacitance misses remain and rounds are left, it exits with status 3 and the settling pass runs again on
# its own output.
report_stage_timing grt_final_$round
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [sta::redirect_string_end]
set electrical_misses [regexp -all -line {\(VIOLATED\)} $electrical]
set setup_wns [sta::worst_slack -max -corner ss]
puts [format "grt: round %d of %d, setup %.1f ps at SS, %d slew or capacitance misses" $round $settle_rounds \
  $setup_wns $electrical_misses]
if {($setup_wns < 0 || $electrical_misses > 0) && $round < $settle_rounds} {
  exit 3
}

# Report
report_stage_timing grt
check_top_constrained $unconstrained_by_design
report_clock_arrivals $out/reports/grt_clock.txt views
report_clock_skew -setup -digits 1 > $out/reports/grt_skew.txt
report_clock_skew -hold -digits 1 >> $out/reports/grt_skew.txt
report_cell_classes $out/reports/grt_cells.txt
report_design_area
write_guides $out/6_grt.guide
write_db $out/6_grt.odb
