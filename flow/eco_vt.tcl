# Partition threshold-flavour repair

# The kit's flavours of a cell share its footprint and pin shapes, so a swap needs no new placement or wiring and
# the extracted parasitics stay valid. The filled database is read because it still holds the router's patches.

source flow/kit.tcl
set eco_in $::env(ECO_IN)
set eco_spef $::env(ECO_SPEF)
set eco_out $::env(ECO_OUT)
read_db $eco_in
foreach corner {ss ff} {
  read_spef -corner $corner $eco_spef
}
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
report_stage_timing eco_before

# The SLVT twin of a cell, or "" where the cell is already SLVT or is not a kit logic cell
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt]} {
    return ""
  }
  if {[string match {ICG*} $base] || [string match {TIE*} $base] || [string match {TAP*} $base] || [string match {FILL*} $base] \
      || [string match {DECAP*} $base] || [string match {DLL*} $base] || [string match {DHL*} $base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# True where an output of the instance is on the clock network
proc on_clock_network {inst} {
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# Worst hold slack over the instance's pins, in ps
proc worst_hold_slack {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Swap one instance to its SLVT twin
# The swap stays where the hold slack at the cell's pins, or over the whole design for a clock-tree cell, ends
# above the margin or no lower than before.
set swapped [dict create]
set refused 0
proc try_swap {name {allow_clock 0}} {
  global swapped refused hold_margin
  if {[dict exists $swapped $name]} {
    return 0
  }
  set inst [get_cells $name]
  set master [get_property $inst ref_name]
  set twin [slvt_twin $master]
  if {$twin eq "" || (!$allow_clock && [on_clock_network $inst])} {
    return 0
  }
  set clock_cell [on_clock_network $inst]
  set before [expr {$clock_cell ? [sta::worst_slack -min] : [worst_hold_slack $inst]}]
  replace_cell $inst [lindex [get_lib_cells */$twin] 0]
  set after [expr {$clock_cell ? [sta::worst_slack -min] : [worst_hold_slack $inst]}]
  if {$after < min($before, $hold_margin)} {
    replace_cell $inst [lindex [get_lib_cells */$master] 0]
    incr refused
    return 0
  }
  dict set swapped $name [list $master $twin]
  return 1
}

# Setup: swap the cells on each failing path, worst paths first, until none fails or no swap is left
set eco_rounds 20
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max 0.0]
  if {[llength $ends] == 0} {
    break
  }
  # Collect the cells first, because a swap invalidates the paths that were found
  set names {}
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      if {[get_property $pin is_port]} continue
      lappend names [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set changes 0
  foreach name [lsort -unique $names] {
    incr changes [try_swap $name]
  }
  puts [format "eco: setup round %d, %d failing endpoints, %d cells swapped, WNS %.1f ps" $round \
    [llength $ends] $changes [sta::worst_slack -max -corner ss]]
  if {$changes == 0} {
    break
  }
}

# Slew: swap the driver of each pin over its limit
# A clock buffer whose output slew is over the limit is swapped too: its subtree then arrives a few ps earlier,
# which the skew reports after this stage show.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set pins [slew_violators]
  if {[llength $pins] == 0} {
    break
  }
  set changes 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      incr changes [try_swap [get_full_name [get_cells -of_objects $driver]] 1]
    }
  }
  puts [format "eco: slew round %d, %d pins over the limit, %d drivers swapped" $round [llength $pins] $changes]
  if {$changes == 0} {
    break
  }
}

# Report
set stream [open $out/reports/eco_vt.txt w]
puts $stream "cells_swapped [dict size $swapped]"
puts $stream "swaps_refused_for_hold $refused"
dict for {name pair} $swapped {
  puts $stream "swap $name [lindex $pair 0] [lindex $pair 1]"
}
close $stream
puts "eco: [dict size $swapped] cells swapped to SLVT, $refused swaps refused for hold"
report_stage_timing final
check_constrained
report_cell_classes $out/reports/final_cells.txt

# Report slack at each corner
report_corner_slack $out/reports/final_corners.txt
report_clock_skew -setup -digits 1 > $out/reports/final_clock.txt
report_clock_skew -hold -digits 1 >> $out/reports/final_clock.txt

# Write the layout; the database keeps a temporary name until the session ends
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_db $eco_out.tmp.odb
write_def $eco_out.def
write_verilog -remove_cells $physical_masters $eco_out.v
file rename -force $eco_out.tmp.odb $eco_out.odb
