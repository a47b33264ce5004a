# Partition slew repair on the routed layout

# The finish's flavour repair takes a slew miss by the driver's SLVT twin, which leaves a miss whose driver is SLVT
# already. In the rebuild rel-7 one such net of the fair-share partition (net24912, a BUFx10 SLVT driving 18 loads
# about 20 um away) came out of the detailed route at 143.7 ps at FF against 120 ps, where global route had read it
# under the limit, and sign-off failed on its 9 pins. This stage splits each such net: a buffer placed among the
# loads over the limit drives them, and the touched nets are routed again.
#
# Three sessions. As in the top's post-route repair, the extract pass extracts the routed layout and writes nothing
# else, since extraction drops the router's patches from the session's database, and the repair pass times on that
# extraction. The route pass routes in a session without timing: routed in the repair pass's session, the router's
# step after its guide query held 21 GB and had not finished after 20 minutes (21 s in the first route).

source flow/kit.tcl
set pass $::env(ECO_PASS)
if {$pass ni {extract repair route}} {
  error "part_eco: ECO_PASS is $pass, not extract, repair or route"
}
if {$pass eq "route" && ![file exists $out/7_eco_placed.odb]} {
  file copy -force $out/7_route.odb $out/7_eco.odb
  file mtime $out/7_eco.odb [clock seconds]
  exit
}
read_db $out/[expr {$pass eq "route" ? "7_eco_placed.odb" : "7_route.odb"}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {$pass eq "route"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -droute_end_iter $route_iterations -output_drc $out/reports/eco_drc.rpt -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $out/reports/eco_antennas.txt]
  global_connect
  check_supplies
  set stream [open $out/reports/eco.txt a]
  puts $stream "drc_violations $violations"
  puts $stream "antenna_nets $antenna_nets"
  close $stream
  puts [exec cat $out/reports/eco.txt]
  report_design_area
  if {$violations > 0 || $antenna_nets > 0} {
    write_db $out/7_eco_failed.odb
    error "part_eco: $violations DRC violations and $antenna_nets antenna nets remain, see $out/reports/eco_drc.rpt"
  }
  write_db $out/7_eco.odb
  exit
}
source $platform/setRC.tcl
if {$pass eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/7_eco_route.spef
  exit
}
foreach corner {ss ff} {
  read_spef -corner $corner $out/7_eco_route.spef
}
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
set_propagated_clock [all_clocks]
set_dont_use $repair_dont_use
report_stage_timing eco_slew_before

# The buffer that takes the far loads, and the share of the limit above which a load counts as far
set eco_slew_buffer BUFx6f_ASAP7_75t_SL
set eco_far_share 0.9

# Pins over the slew limit at either corner, with the limit
proc slew_misses {} {
  set misses [dict create]
  foreach corner {ss ff} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -corner $corner
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
        if {![dict exists $misses $name] || $slew > [lindex [dict get $misses $name] 1]} {
          dict set misses $name [list $limit $slew]
        }
      }
    }
  }
  return $misses
}

# Worst slew of a pin over both corners and both edges, in ps
proc pin_slew {pin} {
  return [get_property $pin slew_max]
}

# Group the misses by net and split each net whose driver is an SLVT logic cell
set misses [slew_misses]
puts "part_eco: [dict size $misses] pins over the slew limit"
set nets [dict create]
dict for {name miss} $misses {
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    puts "part_eco: $name is not a cell input, left"
    continue
  }
  dict set nets [get_full_name [get_nets -of_objects $pin]] [lindex $miss 0]
}
set added {}
dict for {net_name limit} $nets {
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1 || [sta::is_clock $driver]} {
    puts "part_eco: $net_name has no single data driver, left"
    continue
  }
  set driver_master [get_property [get_cells -of_objects $driver] ref_name]
  if {![string match *_ASAP7_75t_SL $driver_master]} {
    puts "part_eco: $net_name is driven by $driver_master, whose SLVT twin the flavour repair takes"
    continue
  }
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set far {}
  set worst 0.0
  set x 0.0
  set y 0.0
  foreach load $loads {
    set slew [pin_slew $load]
    if {$slew < $eco_far_share * $limit} continue
    lappend far $load
    set worst [expr {max($worst, $slew)}]
    set box [[sta::sta_to_db_pin $load] getBBox]
    set x [expr {$x + double([$box xCenter]) / $dbu}]
    set y [expr {$y + double([$box yCenter]) / $dbu}]
  }
  set count [llength $far]
  set suffix [llength $added]
  set buffer [insert_buffer -buffer_cell $eco_slew_buffer -load_pins $far \
    -location [list [expr {$x / $count}] [expr {$y / $count}]] \
    -buffer_name eco_slew_$suffix -net_name eco_slew_net_$suffix]
  lappend added [get_full_name $buffer]
  puts [format "part_eco: %s (%s, %d loads) split, its %d loads over %.0f%% of the limit (up to %.1f ps) to %s" \
    $net_name $driver_master [llength $loads] $count \
    [expr {100 * $eco_far_share}] $worst [get_full_name $buffer]]
}

# Keep the routed layout where nothing was added
# A split routes the whole partition again, which costs as long as the first detailed route.
if {[llength $added] == 0} {
  set stream [open $out/reports/eco.txt w]
  puts $stream "buffers_added 0"
  puts $stream "nets_touched 0"
  puts $stream "drc_violations 0"
  puts $stream "antenna_nets 0"
  close $stream
  puts "part_eco: no slew miss to split, so the layout is kept as routed"
  file delete -force $out/7_eco_placed.odb
  exit
}

# Legalize the new cells only, with every routed cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Clear and guide every net of a new cell
# Each touched net keeps its global-route guides and gains a box around the new cell and, for the new net, around
# its loads, on the layers from the pins up to the level's top signal layer.
set guide_layers {M1 M2 M3 M4}
set new_net_guide_layers {M1 M2 M3 M4 M5 M6}
set touched [clear_and_guide_nets $added $guide_layers $new_net_guide_layers]
puts "part_eco: [dict size $touched] nets cleared and guided"

# Clear every other net's wires too
# The router takes every net again in any case, so it starts from the global-route guides alone, as the first route
# did.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr cleared
}
puts "part_eco: $cleared more nets cleared"

# Report, and write the placed layout for the route pass
set stream [open $out/reports/eco.txt w]
puts $stream "buffers_added [llength $added]"
puts $stream "nets_touched [dict size $touched]"
foreach name $added {
  puts $stream "cell $name [[[$block findInst $name] getMaster] getName]"
}
close $stream
write_db $out/7_eco_placed.odb
