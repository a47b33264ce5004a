# Jabiru-AFD top placement

source flow/kit.tcl
source flow/scan.tcl
read_db $out/3_pdn.odb

# Time the partitions by their views
foreach partition $partitions {
  set views [file dirname $out]/$partition/views
  read_liberty -corner ss $views/${partition}_SS.lib
  read_liberty -corner ff $views/${partition}_FF.lib
}
read_constraints constraints/$top.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

# Place globally
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# Give every tie load its own tie cell
# Synthesis leaves one tie cell for each constant, and the lanes' number inputs and constant class bits then ran
# across the bands from it at up to 435 ps (run top-grt-5).
foreach tie $tie_cells {
  repair_tie_fanout -separation 0.5 $tie
}

# Find the top flops of one clock
# A flop belongs to the clock port that its clock pin reaches back to through clock gates.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set gate [$driver getInst]
      foreach pin {CLK A} {
        set input [$gate findITerm $pin]
        if {$input ne "NULL"} {
          return [clock_port_of $input]
        }
      }
    }
  }
  return ""
}
proc flops_of_clock {clock} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_port_of [$inst findITerm CLK]] eq $clock} {
      lappend flops $inst
    }
  }
  return $flops
}

# Stitch the top chains by clock and location
foreach {scan_in scan_out clock} $top_chains {
  scan_stitch $scan_in $scan_out $scan_strip_width $scan_avoid_last [flops_of_clock $clock]
}

# Buffer the ports
# buffer_ports leaves out inputs under case analysis, so scan_en gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pin_box [[lindex [[[ord::get_db_block] findBTerm $scan_enable] getBPins] 0] getBBox]
set scan_enable_location [list [expr {double([$pin_box xCenter]) / $dbu}] [expr {double([$pin_box yCenter]) / $dbu + 1.0}]]
set scan_enable_input [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $scan_enable -location $scan_enable_location \
  -buffer_name scan_enable_input -net_name scan_enable_buffered]

# Distribute the scan enable
# A chain of buffers runs north from the south strip, one buffer in the strip and one in each channel, and each
# takes the scan enable loads nearest to it: the root gates and their enable registers in the strip, and the
# partitions' scan_en pins and the top's flops beside each channel. Left to repair, the net reached the root gates
# from a buffer three bands to the north (169 ps at SS, run top-signoff-4).
set block [ord::get_db_block]
set bands [lsort -real -index 1 [lmap {instance orientation} $band_order {
  set box [[$block findInst $instance] getBBox]
  list $instance [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}]]
set core_box [$block getCoreArea]
set region_y [list [expr {(double([$core_box yMin]) / $dbu + [lindex $bands 0 1]) / 2}]]
for {set band 1} {$band < [llength $bands]} {incr band} {
  lappend region_y [expr {([lindex $bands [expr {$band - 1}] 2] + [lindex $bands $band 1]) / 2}]
}
proc scan_enable_region {y} {
  global region_y
  set best 0
  for {set region 1} {$region < [llength $region_y]} {incr region} {
    if {abs($y - [lindex $region_y $region]) < abs($y - [lindex $region_y $best])} {
      set best $region
    }
  }
  return $best
}
set region_loads [dict create]
set scan_enable_net [get_nets -of_objects [get_pins [get_full_name $scan_enable_input]/Y]]
foreach pin [get_pins -of_objects $scan_enable_net -filter "direction == input"] {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  dict lappend region_loads [scan_enable_region [expr {double([$box yCenter]) / $dbu}]] $pin
}
set die_box [$block getDieArea]
set chain_x [expr {$scan_enable_chain_x * double([$die_box dx]) / $dbu}]
set previous ""
set chain_buffers [list $scan_enable_input]
for {set region [expr {[llength $region_y] - 1}]} {$region >= 0} {incr region -1} {
  set loads [expr {[dict exists $region_loads $region] ? [dict get $region_loads $region] : {}}]
  if {$previous ne ""} {
    lappend loads [get_pins [get_full_name $previous]/A]
  }
  if {![llength $loads]} continue
  set previous [insert_buffer -buffer_cell $scan_enable_buffer -load_pins $loads \
    -location [list $chain_x [lindex $region_y $region]] -buffer_name scan_enable_$region -net_name scan_enable_$region]
  lappend chain_buffers $previous
  puts [format "place: scan enable buffer %d at y %.3f drives %d loads" $region [lindex $region_y $region] [llength $loads]]
}

# Repair slew, capacitance and fanout
# The functional constraints hold scan_en constant, and repair_design leaves a constant net alone, so the
# case analysis is lifted while the scan enable tree is built.
estimate_parasitics -placement
unset_case_analysis [get_ports $scan_enable]
repair_design
set_case_analysis 0 [get_ports $scan_enable]

# Legalize, then hold the scan enable chain where it stands
# improve_placement moved the buffer of the channel between u_lane2 and u_lane3 into the south strip (the
# placement of run top-route-4), so each chain buffer is set FIRM once legalized, and no later placement moves it.
detailed_placement
foreach buffer $chain_buffers {
  [$block findInst [get_full_name $buffer]] setPlacementStatus FIRM
}
puts "place: [llength $chain_buffers] scan enable chain buffers held FIRM"
improve_placement
optimize_mirroring

# Repair setup, then the slew that its moves leave
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10 -verbose
repair_design
detailed_placement
check_placement -verbose

# Report
estimate_parasitics -placement
report_stage_timing place
report_cell_classes $out/reports/place_cells.txt
report_design_area
write_db $out/4_place.odb
write_def $out/4_place.def
