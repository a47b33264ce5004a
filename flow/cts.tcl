# Partition clock tree

source flow/kit.tcl
read_db $out/4_place.odb
# A level may set the flavour of the clock gates that synthesis adds (named ICG, in the kit's LVT); the gates that
# the RTL instantiates are of another flavour and keep it.
if {[info exists clock_gate_vt]} {
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(ICGx[0-9a-z]+)_ASAP7_75t_L$} [[$inst getMaster] getName] -> base]} {
      set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$clock_gate_vt]
      if {$master eq "NULL"} { error "cts: no master ${base}_ASAP7_75t_$clock_gate_vt" }
      $inst swapMaster $master
      incr swapped
    }
  }
  puts "cts: $swapped clock gates to flavour $clock_gate_vt"
}
read_constraints constraints/$top.func.sdc
source $platform/setRC.tcl
set_dont_use $repair_dont_use

# Estimate clock wires on the trunk layer
# The kit estimates clock wires at 51 ohm/um, close to M2, while the tree is routed on M4 to M6 (M5 has 19).
set_wire_rc -clock -layer $clock_wire_layer

# Find the macro clock pins
sta::worst_slack_cmd max
set macro_clock_pins {}
set macro_cells {}
if {[llength $macro_masters]} {
  set macro_cells [get_cells -filter "ref_name == [join $macro_masters { || ref_name == }]"]
}
foreach inst $macro_cells {
  foreach pin [get_pins -of_objects $inst] {
    if {[sta::is_clock $pin]} {
      lappend macro_clock_pins [get_full_name $pin]
    }
  }
}

# Drive each macro clock pin from a buffer beside it
# A macro clock pin is the only load of its gate, which the tree builder skips, and the kit's gate drives its
# 25 fF with a 400 ps slew at SS.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name $macro_clock_pins {
  set pin [get_pins $name]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set suffix [regsub -all {[^A-Za-z0-9]+} $name _]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins $pin \
    -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
    -buffer_name clkbuf_$suffix -net_name clknet_$suffix
  puts "cts: $macro_clock_buffer drives $name"
}
detailed_placement

# Build the tree from the clock pin
# The builder takes each clock gate as a sink whose subtree delay it balances with delay buffers.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Move far-reaching leaf buffers to their sinks
# The builder's tree can leave a leaf buffer far from a small group of scattered flops. In the 132.948 um lane one
# such net reached 78 um, and its far clock pins had 70.7 ps at TT against sign-off's 60 (run lane-signoff-6). A leaf
# buffer whose farthest sink pin lies beyond the setting is moved to the middle of its sink pins, with its dummy
# loads.
if {[info exists clock_leaf_reach_um]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set points {}
    set dummies {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match clkbuf* [$load getName]] || [[$load getMaster] isBlock]} {
        set leaf 0
        break
      }
      if {[string match clkload* [$load getName]]} {
        lappend dummies $load
        continue
      }
      set box [$iterm getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
    if {!$leaf || ![llength $points]} continue
    set box [$inst getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0.0
    foreach point $points {
      lassign $point x y
      set reach [expr {max($reach, double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu)}]
    }
    if {$reach <= $clock_leaf_reach_um} continue
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    foreach cell [concat [list $inst] $dummies] {
      set master [$cell getMaster]
      $cell setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
      $cell setPlacementStatus PLACED
    }
    puts [format "cts: %s reached %.1f um, moved to the middle of its %d sinks" [$inst getName] $reach [llength $points]]
    incr moved
  }
  puts "cts: $moved leaf clock buffers moved"
  detailed_placement
  estimate_parasitics -placement
}

# Balance the gated subtrees and the ungated flops
# The builder pads branches with chains of single-load buffers to match its estimate of the gated subtrees, and
# overshoots by up to 35 ps. Chain buffers are bypassed above groups that arrive late, and each gate whose sinks
# arrive early on average gets a buffer at its clock input.
proc clock_arrival {pin} {
  set arrival 0.0
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ ss \S+ clk \^ \(clock prop} [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  return $arrival
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Group the clock sinks by the gate above them, with their arrivals at SS
proc clock_groups {pins} {
  sta::worst_slack_cmd max
  set groups [dict create]
  foreach pin $pins {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ungated
    while {[set driver [clock_driver $net]] ne ""} {
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set gate [$driver getName]
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    dict lappend groups $gate [list $pin [clock_arrival $pin]]
  }
  return $groups
}

proc latest {members} {
  return [tcl::mathfunc::max {*}[lmap member $members { lindex $member 1 }]]
}

proc median_arrival {groups} {
  set times [lsort -real [lmap member [concat {*}[dict values $groups]] { lindex $member 1 }]]
  return [lindex $times [expr {[llength $times] / 2}]]
}

set sink_pins [lsort -unique [concat [sta::all_registers -clock_pins] [lmap name $macro_clock_pins { get_pins $name }]]]

proc clock_input {gate} {
  foreach pin [get_pins -of_objects [get_cells $gate]] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      return $pin
    }
  }
}

proc mean {members} {
  set times [lmap member $members { lindex $member 1 }]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Bypass chain buffers above late groups
# Only a buffer that drives nothing but the group's own chain is taken out.
for {set pass 0} {$pass < 5} {incr pass} {
  set groups [clock_groups $sink_pins]
  set median [median_arrival $groups]
  set bypassed 0
  dict for {gate members} $groups {
    if {[latest $members] <= $median + $clock_balance_tolerance} continue
    set start [expr {$gate eq "ungated" ? [lindex $members 0 0] : [clock_input $gate]}]
    set net [[sta::sta_to_db_pin $start] getNet]
    set chain ""
    while {[set driver [clock_driver $net]] ne ""} {
      if {[llength [$net getITerms]] > 2 && $gate ne "ungated"} break
      set output $net
      if {[llength [$output getITerms]] == 2 && [string match BUF* [[$driver getMaster] getName]]} {
        set chain $driver
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    if {$chain eq ""} continue
    set input [[$chain findITerm A] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $chain} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    puts [format "cts: bypass %s above %s, latest %.1f ps" [$chain getName] $gate [latest $members]]
    odb::dbInst_destroy $chain
    odb::dbNet_destroy $output
    incr bypassed
  }
  puts [format "cts: median sink %.1f ps, %d buffers bypassed" $median $bypassed]
  if {!$bypassed} break
  estimate_parasitics -placement
}

# Delay the gates whose sinks arrive early
# Macro gates are left early, because the read data starts the longest paths and the macro inputs need hold, unless
# the level balances them too (clock_balance_macro_gates).
if {![info exists clock_balance_macro_gates]} { set clock_balance_macro_gates 0 }
for {set pass 0} {$pass < 4} {incr pass} {
  set groups [clock_groups $sink_pins]
  set median [median_arrival $groups]
  set padded 0
  dict for {gate members} $groups {
    if {$gate eq "ungated"} continue
    if {!$clock_balance_macro_gates && [get_full_name [lindex $members 0 0]] in $macro_clock_pins} continue
    if {[mean $members] > $median - 2 * $clock_balance_tolerance} continue
    set box [[$block findInst $gate] getBBox]
    set clock_pin [clock_input $gate]
    set suffix [regsub -all {[^A-Za-z0-9]+} $gate _]
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $clock_pin \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name clkdelay_${pass}_$suffix -net_name clkdelaynet_${pass}_$suffix
    incr padded
  }
  puts [format "cts: median sink %.1f ps, %d gates delayed" $median $padded]
  if {!$padded} break
  estimate_parasitics -placement
}

# Pad the root up to the insertion target
# The top balances the partitions' trees only within a tolerance, so a tree much shorter than its neighbours'
# launches its boundary registers early into the top's hold paths.
if {[info exists clock_insertion_target]} {
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set root_location [list [expr {double([$port_box xCenter]) / $dbu}] [expr {double([$port_box yCenter]) / $dbu + 1.0}]]
  for {set pass 0} {$pass < 6} {incr pass} {
    set median [median_arrival [clock_groups $sink_pins]]
    if {$median >= $clock_insertion_target - $clock_balance_tolerance} break
    set root_loads [get_pins -of_objects [get_nets [[[$block findBTerm clk] getNet] getName]] -filter "direction == input"]
    insert_buffer -buffer_cell $clock_delay_buffer -load_pins $root_loads -location $root_location \
      -buffer_name clkroot_$pass -net_name clkrootnet_$pass
    estimate_parasitics -placement
    puts [format "cts: median sink %.1f ps against a target of %.1f, root padded" $median $clock_insertion_target]
  }
  puts [format "cts: median sink %.1f ps after root padding" [median_arrival [clock_groups $sink_pins]]]
}
detailed_placement

# Time against the built tree
# The port budgets follow the mean register arrival once the tree exists, so the SDC is read again.
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
estimate_parasitics -placement
report_stage_timing cts_tree

# Repair setup, then hold at both corners
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_timing -setup -setup_margin $route_setup_margin -repair_tns $clock_repair_tns_percent -max_passes 10 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Count the hold buffers against the standard-cell area
set hold_count 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {![dict exists $cells_before [$inst getName]] && [string match hold* [$inst getName]]} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set stream [open $out/reports/cts_hold_buffers.txt w]
puts $stream [format "hold_buffers %d\nhold_buffer_area_um2 %.1f\ncell_area_um2 %.1f\nhold_buffer_share_pct %.2f" \
  $hold_count $hold_area $cell_area $hold_share]
close $stream
puts [exec cat $out/reports/cts_hold_buffers.txt]

# Report clock arrivals at flops and macro clock pins
# Each line gives the earliest and latest arrival of the rising clock over one group of sinks, in ps.
estimate_parasitics -placement
sta::worst_slack_cmd max
set arrivals [dict create]
set flop_clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni $macro_masters} {
    lappend flop_clock_pins [get_full_name $pin]
  }
}
set sink_groups [expr {[llength $macro_clock_pins] ? {flop macro} : {flop}}]
foreach group $sink_groups {
  foreach name [set ${group}_clock_pins] {
    set vertex [lindex [[get_pins $name] vertices] 0]
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop} [$path tag] -> corner]} {
          dict lappend arrivals "$corner $group $side" [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
}
set stream [open $out/reports/cts_clock.txt w]
puts $stream [format "%-7s %-6s %-6s %8s %8s %8s" corner sinks side first last spread]
foreach corner {ss ff} {
  foreach group [concat $sink_groups all] {
    foreach side {min max} {
      if {$group eq "all"} {
        set times [concat {*}[lmap sinks $sink_groups { dict get $arrivals "$corner $sinks $side" }]]
      } else {
        set times [dict get $arrivals "$corner $group $side"]
      }
      set first [tcl::mathfunc::min {*}$times]
      set last [tcl::mathfunc::max {*}$times]
      puts $stream [format "%-7s %-6s %-6s %8.1f %8.1f %8.1f" $corner $group $side $first $last [expr {$last - $first}]]
    }
  }
}
close $stream
puts [exec cat $out/reports/cts_clock.txt]
report_clock_skew -setup -digits 1 > $out/reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $out/reports/cts_skew.txt

# Report
report_stage_timing cts
check_constrained
report_cell_classes $out/reports/cts_cells.txt
report_design_area
write_db $out/5_cts.odb
