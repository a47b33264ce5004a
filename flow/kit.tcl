# Kit views and corners

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl
set_thread_count $::env(FLOW_THREADS)
file mkdir $out/reports

# Read technology and cell views, unless a database brings them
proc read_kit_lef {} {
  global platform macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform/lef/$master.lef
  }
}

# Quiet two warnings on the kit's Liberty
# One file has a timing group on an output pin, and the fast RVT file of simple cells is a later release whose
# XOR arcs differ from the slow file's.
suppress_message STA 1212
suppress_message STA 1111

# Read the slow and fast corners
# The macro Liberty is typical-only, so both corners read it and the SDC derates it.
define_corners ss ff
foreach corner {ss ff} {
  set process [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
      set name [string map [list % ${vt}_${process}_nldm] $group]
      read_liberty -corner $corner $::env(KIT_LIB)/asap7sc7p5t_$name.lib
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$master.lib
  }
}

# Count cells by class
proc report_cell_classes {file} {
  set counts [dict create flop 0 clock_gate 0 buffer 0 inverter 0 tie 0 tap 0 logic 0 macro 0]
  set areas $counts
  set vt_counts [dict create L 0 R 0 SL 0]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set class macro
    } elseif {[string match TAPCELL* $name]} {
      set class tap
    } elseif {[string match TIE* $name]} {
      set class tie
    } elseif {[string match ICG* $name]} {
      set class clock_gate
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
      set class flop
    } elseif {[regexp {^(BUF|HB)} $name]} {
      set class buffer
    } elseif {[string match INV* $name]} {
      set class inverter
    } else {
      set class logic
    }
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    if {$class ni {macro tap} && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr vt_counts $vt
    }
  }
  set cells [expr {[tcl::mathop::+ {*}[dict values $vt_counts]]}]
  set stream [open $file w]
  puts $stream [format "%-12s %8s %10s" class cells area_um2]
  dict for {class count} $counts {
    puts $stream [format "%-12s %8d %10.1f" $class $count [dict get $areas $class]]
  }
  dict for {vt count} $vt_counts {
    puts $stream [format "vt %-9s %8d %9.1f%%" $vt $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
  }
  close $stream
  puts [exec cat $file]
}

# Report slack at both corners
proc report_stage_timing {stage} {
  global out
  set file $out/reports/${stage}_timing.txt
  set setup_wns [sta::worst_slack -max -corner ss]
  set setup_tns [sta::total_negative_slack -max -corner ss]
  set hold_wns [sta::worst_slack -min -corner ff]
  set hold_tns [sta::total_negative_slack -min -corner ff]
  set stream [open $file w]
  puts $stream [format "setup_wns_ss_ps %.1f" $setup_wns]
  puts $stream [format "setup_tns_ss_ps %.1f" $setup_tns]
  puts $stream [format "hold_wns_ff_ps %.1f" $hold_wns]
  puts $stream [format "hold_tns_ff_ps %.1f" $hold_tns]
  close $stream
  puts [exec cat $file]
  report_checks -path_delay max -corner ss -group_path_count 10 -fields {fanout capacitance slew} \
    -format full_clock_expanded > $out/reports/${stage}_setup_paths.txt
  report_checks -path_delay max -corner ss -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 200 -unique_paths_to_endpoint -format end > $out/reports/${stage}_register_paths.txt
  report_checks -path_delay min -corner ff -group_path_count 10 -fields {fanout capacitance slew} \
    > $out/reports/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_electrical.txt
}

# Report slack at each corner
proc report_corner_slack {file} {
  set stream [open $file w]
  puts $stream [format "%-7s %12s %12s %12s %12s" corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
  foreach corner {ss ff} {
    puts $stream [format "%-7s %12.1f %12.1f %12.1f %12.1f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $stream
  puts [exec cat $file]
}

# Read an SDC and stop on any object that matches nothing
proc read_constraints {file} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list read_sdc $file]} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  set unmatched [regexp -all -line {not found} $messages]
  if {$unmatched > 0} {
    error "constraints: $unmatched objects in $file match nothing"
  }
}

# Stop on any timing endpoint without a constraint
proc check_constrained {} {
  sta::redirect_string_begin
  set failed [catch {check_setup -unconstrained_endpoints -verbose} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error $result
  }
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "constraints: unconstrained endpoints found"
  }
  puts "constraints: every endpoint is constrained"
}

# Stop on any instance whose supply pins are not on a supply net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supplies: $open supply pins are unconnected"
  }
  puts "supplies: every supply pin is connected"
}

# Stop on any macro that is unplaced, off grid, outside the core or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults 0
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      puts "macros: [$inst getName] is not fixed"
      incr faults
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      puts "macros: [$inst getName] is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macros: [$inst getName] is outside the core"
      incr faults
    }
    foreach other $macros {
      if {$other ne $inst && [$inst getName] < [$other getName]} {
        set box2 [$other getBBox]
        if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
          puts "macros: [$inst getName] overlaps [$other getName]"
          incr faults
        }
      }
    }
  }
  if {$faults > 0} {
    error "macros: $faults illegal macro placements"
  }
  puts "macros: [llength $macros] macros placed legally"
}

# Clear the wires of every net of the given new cells and guide each for the router
# Each net keeps its global-route guides and gains a box, with a 2 um margin, around its new cells and, where a new
# cell drives it, around its loads too; the box is on guide_layers for a net that has guides and on new_net_layers
# for a new one. Returns the touched nets as a dictionary by name.
proc clear_and_guide_nets {cells guide_layers new_net_layers} {
  set block [ord::get_db_block]
  set margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set touched [dict create]
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set new_driver 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] getName] in $cells} {
        set new_driver 1
      }
    }
    set x1 [$die xMax]
    set y1 [$die yMax]
    set x2 [$die xMin]
    set y2 [$die yMin]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {!$new_driver && [$inst getName] ni $cells} continue
      set box [$inst getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    set rect [odb::new_Rect [expr {max([$die xMin], $x1 - $margin)}] [expr {max([$die yMin], $y1 - $margin)}] \
      [expr {min([$die xMax], $x2 + $margin)}] [expr {min([$die yMax], $y2 + $margin)}]]
    set layers [expr {[llength [$net getGuides]] ? $guide_layers : $new_net_layers}]
    foreach layer_name $layers {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer $rect 0
    }
  }
  return $touched
}
