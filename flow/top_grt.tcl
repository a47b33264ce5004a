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
proc partition_obstructions {} {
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
  return $obstructions
}
proc guide_over_partition {obstructions layer x1 y1 x2 y2} {
  if {![dict exists $obstructions $layer]} {
    return 0
  }
  set margin [[ord::get_db_block] getDbUnitsPerMicron]
  foreach rect [dict get $obstructions $layer] {
    lassign $rect ox1 oy1 ox2 oy2
    if {$x1 < $ox2 - $margin && $x2 > $ox1 + $margin && $y1 < $oy2 - $margin && $y2 > $oy1 + $margin} {
      return 1
    }
  }
  return 0
}
proc guides_over_partitions {} {
  set obstructions [partition_obstructions]
  set faults 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[guide_over_partition $obstructions [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] \
          [$box yMax]]} {
        incr faults
        if {$faults <= 10} {
          puts "grt: [$net getName] runs on [[$guide getLayer] getName] above a partition"
        }
      }
    }
  }
  return $faults
}

# Check the guide file that the detailed route reads in the same way
# The straightened nets' guides are written into the file after the global route, so the check above never sees
# them: in run rel-5 one of them ran on M6 through u_lane3.
proc file_guides_over_partitions {file} {
  set obstructions [partition_obstructions]
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set faults 0
  set net ""
  foreach line $lines {
    if {[llength $line] == 5 && [string is integer -strict [lindex $line 0]]} {
      if {[guide_over_partition $obstructions [lindex $line 4] {*}[lrange $line 0 3]]} {
        incr faults
        if {$faults <= 10} {
          puts "grt: $net runs on [lindex $line 4] above a partition in $file"
        }
      }
    } elseif {$line ni {( )} && $line ne ""} {
      set net $line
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

# Take the port reference from the global routes
# The port budgets count from the register nearest the mean clock arrival, which the constraints choose from the
# parasitics present when they are read, and sign-off chooses it again on the extracted layout. Read before the
# route, on placement estimates, the repair pass of trial t1 counted the descriptor inputs from
# u_west_station.station_data[189]_reg, whose segment's trunk then ran 36 ps earlier at FF on the global routes, and
# it found 387 inputs under the hold margin and gave each a delay cell (the top's hold buffers 12.36%). Chosen on
# the same routes (station_data[71]_reg), every descriptor input met the margin (probe on t1's clock-tree database).
array unset ::clock_arrival::chosen
read_constraints constraints/$top.func.sdc

# Estimate M7 with full coupling while slew and capacitance are repaired or judged
# The platform's M7 takes 0.147 fF/um. On the extracted tops of runs top-route-6 and rel-2, the nets over 30 um
# that run mostly on M7 (624 and 625 of them) carry 0.129 fF/um at the median and up to 0.270 and 0.272 fF/um
# where they cross a band beside other crossings, and every pin over the slew limit in rel-2 sat on such a net
# (0.270 to 0.272 fF/um). Slew and capacitance are therefore repaired and judged with M7 at the fully coupled
# figure, and timing is repaired and reported on the platform's figure, since a larger capacitance would make hold
# look easier than it is and would move the estimated clock trunks.
# set_layer_rc takes a resistance left out as zero, so M7 keeps the platform's resistance here: with only the
# capacitance given, the coupled estimate timed M7 without resistance, and the top of run rel-4 kept two nets of
# about 225 um on M7 from the channel under u_lane0 to the south strip unbuffered (2.8 kOhm each), with three pins
# up to 199.8 ps after extraction that global route had read under the limit.
proc estimate_coupled {} {
  global m7_coupled_capacitance platform
  set stream [open $platform/setRC.tcl]
  set text [read $stream]
  close $stream
  if {![regexp {set_layer_rc\s+-layer\s+M7\s+-resistance\s+(\S+)} $text -> resistance]} {
    error "grt: no M7 resistance in $platform/setRC.tcl"
  }
  set_layer_rc -layer M7 -resistance $resistance -capacitance $m7_coupled_capacitance
  estimate_parasitics -global_routing
}
proc estimate_nominal {} {
  global platform
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
}

# Find the nets that the router sends round a band
# A net is taken where its guides run more than detour_min_um and detour_min_share of its pins' half-perimeter beyond
# it, and its pins lie on both sides of a band, so that a route across the band on M7 exists. The guide length counts
# each guide box's length beyond one routing cell. Returns the guide length, the half-perimeter, the pins' centres
# and the driver's centre in database units, or nothing for a net that is not taken.
proc band_between {y1 y2} {
  global band_order
  set block [ord::get_db_block]
  foreach {instance orientation} $band_order {
    set box [[$block findInst $instance] getBBox]
    if {$y1 <= [$box yMin] && $y2 >= [$box yMax]} {
      return 1
    }
  }
  return 0
}
proc net_shape {net pitch} {
  if {[$net isSpecial] || [llength [$net getGuides]] == 0} {
    return {}
  }
  set length 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {$length + max([$box dx], [$box dy]) - $pitch}]
  }
  set pins {}
  set driver {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver [lindex $pins end]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [lindex $pins end]
    }
  }
  if {[llength $pins] < 2 || $driver eq {}} {
    return {}
  }
  set xs [lmap pin $pins { lindex $pin 0 }]
  set ys [lmap pin $pins { lindex $pin 1 }]
  set half_perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set across [band_between [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  return [list $length $half_perimeter $pins $driver $across]
}
proc net_detour {net pitch} {
  global detour_min_um detour_min_share
  set shape [net_shape $net $pitch]
  if {$shape eq {}} {
    return {}
  }
  lassign $shape length half_perimeter pins driver across
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set extra [expr {$length - $half_perimeter}]
  if {$extra < $detour_min_um * $dbu || $extra < $detour_min_share * $half_perimeter} {
    return {}
  }
  if {!$across} {
    return {}
  }
  return [list $length $half_perimeter $pins $driver]
}

# Keep the slew repair off the signal nets whose pins lie on both sides of a band
# The slew repair buffers a net along its global route, and its buffers cannot stand on a band. On a net routed
# round a band it puts the buffers in the column beside the band, and the final pass then finds only short nets
# with no detour left to guide straight. On a net routed straight across a band it puts them on the band, and the
# legalizer moves them into the nearest column, channel or strip, so that the net then runs round the band through
# them: the net from the APB read multiplexer in channel 0 (_3018_, OR4x2) to the south strip crossed u_lane3 straight
# on M7, took three buffers at x = 123 and 138 um, and gave the fair-share partition's cfg_rdata outputs 499.5 ps
# on the top's side against their budget of 458.2 ps (run rel-11). Each signal net whose pins lie on both sides of
# a band within detour_hold_max_um of half-perimeter is therefore held out of the slew repair, whichever way it is
# routed, so that the final route can take it across the band on M7 and the final pass guides it straight across
# where the router still sends it round; a longer net is buffered as before. The nets are held only while
# repair_design runs, since repair_timing stops on a held net (ODB-0372). The held nets are listed in
# reports/STAGE_held.txt. Returns the held nets.
proc hold_detouring_nets {stage} {
  global out detour_hold_max_um
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set columns [[$block getGCellGrid] getGridX]
  set pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set held {}
  set round_count 0
  set report [open $out/reports/${stage}_held.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set detour [net_detour $net $pitch]
    if {$detour ne {}} {
      lassign $detour length half_perimeter
      set way "round"
    } else {
      set shape [net_shape $net $pitch]
      if {$shape eq {} || ![lindex $shape 4]} continue
      lassign $shape length half_perimeter
      set way "across"
    }
    if {$half_perimeter > $detour_hold_max_um * $dbu} continue
    set name [$net getName]
    set sta_net [get_nets -quiet [string map {\\ {}} $name]]
    if {$sta_net eq {}} {
      error "grt: no net $name in the timing graph"
    }
    lappend held $sta_net
    if {$way eq "round"} {
      incr round_count
    }
    puts $report [format "%s guides %.1f um, half-perimeter %.1f um, routed %s a band, held out of the slew repair" \
      $name [expr {double($length) / $dbu}] [expr {double($half_perimeter) / $dbu}] $way]
  }
  close $report
  if {[llength $held] > 0} {
    set_dont_touch $held
  }
  puts "grt: [llength $held] nets across a band held out of the slew repair, $round_count of them routed round it"
  return $held
}
proc release_nets {held} {
  if {[llength $held] > 0} {
    unset_dont_touch $held
  }
}

# Drive the held nets that miss the slew or capacitance limit from their drivers' side
# A held net whose driver cannot drive its crossing is driven harder on the same side of the band, so that the net
# still crosses the band without a buffer on it: a buffer weaker than crossing_driver_cell takes that cell in its own
# threshold flavour in place, and any other driver (the OR4x2 above, a partition pin or a port) gets one
# crossing_driver_cell beside it that drives all the net's loads. A buffer as strong already is left, so that no
# pass stacks a second crossing buffer behind the first; the final pass counts what still misses. The limits are
# judged as the pass's slew repair judges them, with M7 fully coupled and the pass's slew margin. The changes are
# listed in reports/STAGE_held.txt.
proc drive_held_nets {held stage margin} {
  global out top crossing_driver_cell
  if {[llength $held] == 0} {
    return 0
  }
  set stream [open constraints/$top.func.sdc]
  set sdc [read $stream]
  close $stream
  if {![regexp -line {^set_max_transition\s+(\S+)\s+\[current_design\]} $sdc -> limit]} {
    error "grt: no set_max_transition on the design in constraints/$top.func.sdc to judge the held nets against"
  }
  set_max_transition [expr {$limit * (1.0 - $margin / 100.0)}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_max_transition $limit [current_design]
  set held_names [dict create]
  foreach net $held {
    dict set held_names [get_full_name $net] 1
  }
  set missing [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
      if {[get_ports -quiet $name] eq {}} {
        error "grt: no pin or port $name in the slew report"
      }
      continue
    }
    set net_name [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $held_names $net_name]} {
      dict set missing $net_name 1
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report [open $out/reports/${stage}_held.txt a]
  if {![regexp {^BUFx(\d+)f?_} $crossing_driver_cell -> crossing_drive]} {
    error "grt: crossing_driver_cell $crossing_driver_cell is not a buffer"
  }
  set inserted 0
  set swapped 0
  foreach net_name [dict keys $missing] {
    set net [get_nets $net_name]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0 || [llength $drivers] + [llength $ports] != 1} {
      error "grt: held net $net_name misses the limit and has no single driver with loads"
    }
    if {[llength $drivers] == 1} {
      set driver_name [get_full_name $drivers]
      set box [[sta::sta_to_db_pin $drivers] getBBox]
      set cell [get_cells -of_objects $drivers]
      set master [get_property $cell ref_name]
    } else {
      set driver_name [get_full_name $ports]
      set box [[[ord::get_db_block] findBTerm $driver_name] getBBox]
      set master {}
    }
    if {[regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      if {$drive >= $crossing_drive} {
        puts $report "$net_name misses the limit, its driver $driver_name ($master) is left as strong as $crossing_driver_cell"
        continue
      }
      set twin [regsub {_ASAP7_75t_\w+$} $crossing_driver_cell _ASAP7_75t_$flavour]
      set db_master [[ord::get_db] findMaster $twin]
      if {$db_master eq "NULL"} {
        error "grt: no cell $twin for $driver_name"
      }
      [sta::sta_to_db_inst $cell] swapMaster $db_master
      puts $report "$net_name misses the limit, its driver $driver_name takes $twin in place of $master"
      incr swapped
      continue
    }
    insert_buffer -buffer_cell $crossing_driver_cell -load_pins $loads \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name crossing_${stage}_$inserted -net_name crossing_net_${stage}_$inserted
    puts $report "$net_name misses the limit, crossing_${stage}_$inserted ($crossing_driver_cell) beside its driver $driver_name"
    incr inserted
  }
  close $report
  puts "grt: [dict size $missing] held nets miss the limit: $inserted driven by a crossing buffer beside the driver,\
    $swapped by a stronger buffer in place"
  return [expr {$inserted + $swapped}]
}

# Repair on the global routes
# The delay cells are freed for hold repair, as in the clock tree stage.
if {$pass eq "repair"} {
  report_stage_timing grt_routed
  # repair_design leaves a constant net alone, so the case analysis on the scan enable is lifted while it runs.
  unset_case_analysis [get_ports $scan_enable]
  estimate_coupled
  set held [hold_detouring_nets grt_repair]
  repair_design
  release_nets $held
  drive_held_nets $held grt_repair 0
  estimate_nominal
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
  estimate_coupled
  set held [hold_detouring_nets grt_settle_$round]
  repair_design -slew_margin $settle_slew_margin
  release_nets $held
  drive_held_nets $held grt_settle_$round $settle_slew_margin
  estimate_nominal
  set_case_analysis 0 [get_ports $scan_enable]
  repair_timing -setup -setup_margin $settle_setup_margin -repair_tns $clock_repair_tns_percent -max_passes 10 -verbose
  unset_dont_use $hold_delay_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  set_dont_use $hold_delay_cells

  # Delay the paths from partition pins and input ports further
  # Flat timing finds hold on the paths from partition pins a few ps worse than the partitions' views do. An input
  # port's hold counts from its reference register with no common-path credit, so it takes the 5% OCV of both clock
  # paths in full, and the routed leaf nets move the capturing register against the reference. Each endpoint that a
  # partition pin starts gets a delay cell beside it for its shortfall against settle_hold_margin, and each that an
  # input port starts for its shortfall against settle_port_hold_margin.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set masters [lmap partition $partitions { expr {$partition} }]
  set boundary 0
  set from_ports 0
  foreach end [find_timing_paths -path_delay min -corner ff -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max [expr {max($settle_hold_margin, $settle_port_hold_margin)}]] {
    set start [get_property $end startpoint]
    if {[get_property $start is_port]} {
      set margin $settle_port_hold_margin
    } elseif {[get_property [get_cells -of_objects $start] ref_name] in $masters} {
      set margin $settle_hold_margin
    } else {
      continue
    }
    set slack [get_property $end slack]
    if {$slack >= $margin} continue
    set pin [get_property $end endpoint]
    lassign [delay_cell [expr {$margin - $slack}]] cell delay
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name boundary_hold_${round}_$boundary -net_name boundary_hold_net_${round}_$boundary
    incr boundary
    incr from_ports [get_property $start is_port]
  }
  puts "grt: $boundary delay cells on paths from partition pins and input ports, $from_ports of them from ports"
  detailed_placement
  check_placement -verbose
  global_connect
  check_supplies
  write_db $out/6_grt_settle.odb
  exit
}

# Guide straight across the bands the nets that the router sends round them
# Every pin over the slew limit on the routed top of run top-route-5 sat on one of five nets whose routes ran 36 to
# 232 um longer than their pins' half-perimeter (net2031: about 300 um round a band through the west column on M4
# to M6, for 77 um), while M7 above the bands holds at most 11 crossings in 2 um against 31 tracks. Such a net's
# guides are replaced in the guide file that the detailed route reads: a stack from M1 to M7 at each pin's routing
# cell, a jog on M6 along each pin's row to a trunk column, and a trunk on M7 in that column from the lowest jog's
# row to the highest. A pin beside a band first takes an M7 leg in its own column to the nearest row clear of the
# bands. The trunk takes the column nearest the driver whose M7 tracks clear the straps, since the
# straps' pairs stand over some of the channels' buffer columns. A net is taken where its guides run more than
# detour_min_um and detour_min_share of its half-perimeter beyond it, and its pins lie on both sides of a band;
# its global route and its slew estimate are then no longer the router's, so its pins are left out of the misses
# below and listed in reports/grt_straightened.txt. Clock nets are taken too: in run rel-4 the trunk net from
# clock_channel_2_west_0 in the south strip to its buffer in channel 2 (56 um apart) was routed over about 200 um
# (2.5 kOhm) and read 135.7 ps at the buffer's input after extraction, and the settling pass cannot repair a clock
# net.
proc m7_free_columns {} {
  global detour_track_clearance
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set layer [[ord::get_db_tech] findLayer M7]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set clearance [expr {round($detour_track_clearance * [$block getDbUnitsPerMicron])}]
  set free {}
  foreach x0 $columns {
    set count 0
    foreach track [[$block findTrackGrid $layer] getGridX] {
      if {$track < $x0 || $track >= $x0 + $pitch} continue
      incr count [clear_of_straps $track $straps $clearance]
    }
    lappend free $count
  }
  return [list $pitch $free]
}
# Return the row nearest to a pin's row whose jog between two x positions crosses no band on M6
# A pin in the west or east column sits beside a band, and a jog along its own row would run on M6 through the
# band's obstruction: in run rel-5 net4061's jog from the west column crossed u_lane3 and the detailed route kept
# 65 violations on it. Rows that overlap a band by less than its whole height keep the jog, as before.
proc clear_row {row x1 x2 pitch rows bands} {
  for {set step 0} {$step < $rows} {incr step} {
    foreach candidate [list [expr {$row - $step}] [expr {$row + $step}]] {
      if {$candidate < 0 || $candidate >= $rows} continue
      set y1 [expr {$candidate * $pitch}]
      set y2 [expr {$y1 + $pitch}]
      set clear 1
      foreach band $bands {
        lassign $band bx1 by1 bx2 by2
        if {$x1 < $bx2 - $pitch && $x2 > $bx1 + $pitch && $y1 >= $by1 && $y2 <= $by2} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "grt: no row clear of the bands for a jog from row $row"
}
proc straighten_detours {} {
  global out detour_min_free_tracks
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [m7_free_columns] pitch free
  set columns [llength $free]
  set rows [llength [[$block getGCellGrid] getGridY]]
  set straightened [dict create]
  set boxes_of_bands [partition_boxes]
  set report [open $out/reports/grt_straightened.txt w]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set detour [net_detour $net $pitch]
    if {$detour eq {}} continue
    lassign $detour length half_perimeter pins driver
    # Trunk column: the driver's, or the nearest whose M7 tracks clear the straps
    set home [expr {min($columns - 1, [lindex $driver 0] / $pitch)}]
    set trunk -1
    for {set step 0} {$step < $columns && $trunk < 0} {incr step} {
      foreach column [list [expr {$home - $step}] [expr {$home + $step}]] {
        if {$column >= 0 && $column < $columns && [lindex $free $column] >= $detour_min_free_tracks} {
          set trunk $column
          break
        }
      }
    }
    if {$trunk < 0} {
      error "grt: no column with $detour_min_free_tracks free M7 tracks for [$net getName]"
    }
    set boxes {}
    set pin_rows {}
    foreach pin $pins {
      lassign $pin x y
      set column [expr {min($columns - 1, $x / $pitch)}]
      set row [expr {min($rows - 1, $y / $pitch)}]
      foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        lappend boxes [list [expr {$column * $pitch}] [expr {$row * $pitch}] [expr {($column + 1) * $pitch}] \
          [expr {($row + 1) * $pitch}] $layer]
      }
      if {$column == $trunk} {
        lappend pin_rows $row
        continue
      }
      # Take the jog along the nearest row clear of the bands when the pin's own row runs through one
      set jog_row [clear_row $row [expr {min($column, $trunk) * $pitch}] [expr {(max($column, $trunk) + 1) * $pitch}] \
        $pitch $rows $boxes_of_bands]
      if {$jog_row != $row} {
        lappend boxes [list [expr {$column * $pitch}] [expr {min($row, $jog_row) * $pitch}] \
          [expr {($column + 1) * $pitch}] [expr {(max($row, $jog_row) + 1) * $pitch}] M7]
      }
      lappend pin_rows $jog_row
      lappend boxes [list [expr {min($column, $trunk) * $pitch}] [expr {$jog_row * $pitch}] \
        [expr {(max($column, $trunk) + 1) * $pitch}] [expr {($jog_row + 1) * $pitch}] M6]
    }
    lappend boxes [list [expr {$trunk * $pitch}] [expr {[tcl::mathfunc::min {*}$pin_rows] * $pitch}] \
      [expr {($trunk + 1) * $pitch}] [expr {([tcl::mathfunc::max {*}$pin_rows] + 1) * $pitch}] M7]
    dict set straightened [$net getName] $boxes
    puts $report [format "%s guides %.1f um, half-perimeter %.1f um, trunk on M7 at x = %.2f um" [$net getName] \
      [expr {double($length) / $dbu}] [expr {double($half_perimeter) / $dbu}] [expr {double($trunk * $pitch) / $dbu}]]
  }
  close $report
  puts "grt: [dict size $straightened] nets guided straight across a band"
  return $straightened
}

# Replace the straightened nets' guides in the guide file
proc write_straight_guides {file straightened} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set output {}
  set skip 0
  for {set i 0} {$i < [llength $lines]} {incr i} {
    set line [lindex $lines $i]
    if {!$skip && [dict exists $straightened $line] && [lindex $lines [expr {$i + 1}]] eq "("} {
      lappend output $line (
      foreach box [dict get $straightened $line] {
        lappend output [join $box " "]
      }
      lappend output )
      set skip 1
      incr i
      continue
    }
    if {$skip} {
      if {$line eq ")"} {
        set skip 0
      }
      continue
    }
    lappend output $line
  }
  set stream [open $file w]
  puts -nonewline $stream [join $output \n]
  close $stream
}

# Widen the guides of the routing cells that straddle a partition's edge
# The partitions' abstracts obstruct M1 to M6 over their whole area, so a net that meets a partition's pin, or
# steps from its M7 trunk down to M6 beside a partition, can only do it in the part of a straddling routing cell
# (0.57 um) that lies outside the partition. At u_lane3's west edge that part held three M7 tracks, 4.56 to 4.75
# um, under a column of descriptor trunks, and the detailed route of run rel-3 kept one short on M6 there through
# its last iteration: lane_desc_data[385] stepped from an M7 track at x = 4.816 um, above the lane, into the
# lane's M6 obstruction. The detailed route reads guides by whole routing cells, so a guide cannot be cut back
# inside a cell; instead each guide whose part outside a partition is less than one cell deep gains a copy of
# itself, on the same layer, in the next cell outward. The router then has the outer cell's tracks for the step
# and the pin access, and the guide still reaches no deeper into a partition than before.
proc partition_boxes {} {
  global band_order
  set block [ord::get_db_block]
  set boxes {}
  foreach {instance orientation} $band_order {
    set box [[$block findInst $instance] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# Return the copies that widen one guide box outward from every partition edge it straddles
proc edge_guide_copies {box cell boxes die} {
  lassign $box x1 y1 x2 y2
  lassign $die dx1 dy1 dx2 dy2
  set copies {}
  foreach partition $boxes {
    lassign $partition px1 py1 px2 py2
    if {$x1 >= $px2 || $x2 <= $px1 || $y1 >= $py2 || $y2 <= $py1} continue
    if {$x1 < $px1 && $px1 - $x1 < $cell} {
      lappend copies [list [expr {max($dx1, $x1 - $cell)}] $y1 $x1 $y2]
    }
    if {$x2 > $px2 && $x2 - $px2 < $cell} {
      lappend copies [list $x2 $y1 [expr {min($dx2, $x2 + $cell)}] $y2]
    }
    if {$y1 < $py1 && $py1 - $y1 < $cell} {
      lappend copies [list $x1 [expr {max($dy1, $y1 - $cell)}] $x2 $y1]
    }
    if {$y2 > $py2 && $y2 - $py2 < $cell} {
      lappend copies [list $x1 $y2 $x2 [expr {min($dy2, $y2 + $cell)}]]
    }
  }
  # A copy that would enter another partition is dropped
  set kept {}
  foreach copy $copies {
    lassign $copy cx1 cy1 cx2 cy2
    if {$cx2 <= $cx1 || $cy2 <= $cy1} continue
    set clear 1
    foreach partition $boxes {
      lassign $partition px1 py1 px2 py2
      if {$cx1 < $px2 && $cx2 > $px1 && $cy1 < $py2 && $cy2 > $py1} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend kept $copy
    }
  }
  return $kept
}

# Widen the guides in a guide file, in place; returns the number of copies added
proc widen_edge_guides {file} {
  set block [ord::get_db_block]
  set columns [[$block getGCellGrid] getGridX]
  set cell [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set area [$block getDieArea]
  set die [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  set boxes [partition_boxes]
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set output {}
  set added 0
  set nets 0
  set net_widened 0
  foreach line $lines {
    if {[llength $line] == 5 && [string is integer -strict [lindex $line 0]]} {
      lappend output $line
      set copies [edge_guide_copies [lrange $line 0 3] $cell $boxes $die]
      foreach copy $copies {
        lappend output [concat $copy [lindex $line 4]]
        incr added
        set net_widened 1
      }
      continue
    }
    if {$line eq ")"} {
      incr nets $net_widened
      set net_widened 0
    }
    lappend output $line
  }
  set stream [open $file w]
  puts -nonewline $stream [join $output \n]
  close $stream
  puts "guides: $added guide copies widen $nets nets outward from the partitions' edges (cell $cell)"
  return $added
}

set straightened [straighten_detours]

# Judge setup through the straightened nets on their straight guides
# A straightened net's global route is the detour that its new guides replace: in run rel-3 the last two rounds read
# -115.8 and -100.5 ps at SS through net5263, whose 311.8 um of guides this pass then replaced by a straight trunk
# over 70.5 um of half-perimeter, and the rounds were spent on a miss that the detailed route would not have. The
# endpoints in the fanout of a straightened net are therefore read with every wire estimated from placement, where
# the net takes about its half-perimeter as on its straight guides, and every other endpoint from the global
# routes. The figure returned is the worst of both, and reports/grt_final_N_detour_setup.txt lists the endpoints
# read from placement.
proc setup_without_detours {straightened} {
  global out round
  set excluded [dict create]
  dict for {name boxes} $straightened {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq {}} {
      error "grt: no net $name in the timing graph"
    }
    foreach path [find_timing_paths -path_delay max -corner ss -through $net -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set endpoint [get_property $path endpoint]
      dict set excluded [get_full_name $endpoint] $endpoint
    }
  }
  set worst 1e30
  foreach path [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
      -unique_paths_to_endpoint -slack_max 0] {
    if {[dict exists $excluded [get_full_name [get_property $path endpoint]]]} continue
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  set stream [open $out/reports/grt_final_${round}_detour_setup.txt w]
  if {$worst == 1e30} {
    # Every miss lies behind a straightened net; the other endpoints meet setup
    set worst [expr {max(0.0, [sta::worst_slack -max -corner ss])}]
    puts $stream "routes: no endpoint outside the straightened nets' fanout misses setup at SS"
  } else {
    puts $stream [format "routes: setup %.1f ps at SS outside the straightened nets' fanout" $worst]
  }
  if {[dict size $excluded] > 0} {
    estimate_parasitics -placement
    dict for {name endpoint} $excluded {
      set slack [get_property $endpoint slack_max]
      if {$slack eq {} || ![string is double -strict $slack]} {
        error "grt: no setup slack at $name"
      }
      puts $stream [format "placement: %s %.1f" $name $slack]
      set worst [expr {min($worst, $slack)}]
    }
    estimate_nominal
  }
  close $stream
  return $worst
}

# Accept the routes, or send the netlist back to the settling pass
# The final pass repairs nothing, because the router could not take the repaired nets in this session. While setup,
# slew or capacitance misses remain and rounds are left, it exits with status 3 and the settling pass runs again on
# its own output.
report_stage_timing grt_final_$round
estimate_coupled
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set electrical [sta::redirect_string_end]
estimate_nominal
set stream [open $out/reports/grt_final_${round}_coupled_electrical.txt w]
puts $stream $electrical
close $stream
set electrical_misses 0
foreach line [split $electrical \n] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne {} && [dict exists $straightened [get_full_name [get_nets -of_objects $pin]]]} continue
  if {$pin eq {} && [get_ports -quiet $name] eq {}} {
    error "grt: no pin or port $name in the slew report"
  }
  incr electrical_misses
}
set setup_wns [setup_without_detours $straightened]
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
write_straight_guides $out/6_grt.guide $straightened
widen_edge_guides $out/6_grt.guide
set faults [file_guides_over_partitions $out/6_grt.guide]
if {$faults > 0} {
  error "grt: $faults guides below M7 lie above a partition in the guide file"
}
puts "grt: every guide above a partition in the guide file is on M7"
write_db $out/6_grt.odb
