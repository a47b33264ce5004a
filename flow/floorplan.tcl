# Partition floorplan

source flow/kit.tcl
source flow/scan.tcl
read_kit_lef
read_verilog $out/1_synth.v
link_design $top
read_constraints constraints/$top.func.sdc

# Size the die
# The row count keeps the core's top edge on the M4 track grid, so macro pins flush with it land on tracks.
set core_top [expr {$core_margin + $core_rows * 0.27}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, %d rows" $die_width $die_height $core_rows]

# Find the macros by master
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    lappend macros [list [$inst getName] $inst]
  }
}
set macros [lsort -dictionary -index 0 $macros]

# Place them in a cluster flush with the north edge of the core
# Each pair faces its pins across a channel, and the pairs stand back to back at the middle of the die.
if {[llength $macros]} {
  set master [[lindex $macros 0 1] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set macro_width [expr {double([$master getWidth]) / $dbu}]
  set macro_height [expr {double([$master getHeight]) / $dbu}]
  set cluster_width [expr {[llength $macros] / 2 * (2 * $macro_width + $macro_channel)}]
  set x [expr {round(($die_width - $cluster_width) / 2 / 0.048) * 0.048}]
  set y [expr {$core_top - $macro_height}]
  set orientation MY
  foreach macro $macros {
    lassign $macro name inst
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s at (%.3f, %.3f) %s" $name $x $y $orientation]
    if {$orientation eq "MY"} {
      set x [expr {$x + $macro_width + $macro_channel}]
      set orientation R0
    } else {
      set x [expr {$x + $macro_width}]
      set orientation MY
    }
  }
}

# Add tap cells and cut rows around macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Check that every row segment has a tap
set taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set untapped 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach span [dict get $taps [$box yMin]] {
      lassign $span x0 x1
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    puts "floorplan: row [$row getName] has no tap"
    incr untapped
  }
}
if {$untapped} {
  error "floorplan: $untapped rows have no tap"
}
puts "floorplan: every one of [llength [[ord::get_db_block] getRows]] row segments has a tap"

# Place pins evenly along a stretch of an edge, in the order given
# A pin's location is its centre, so each pin is set half its length inside the die.
proc spread_pins {names edge from to} {
  set count [llength $names]
  if {$count == 0} {
    error "floorplan: no port for $edge $from $to"
  }
  set step [expr {($to - $from) / $count}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set track [expr {0.012 + round(($position - 0.012) / 0.048) * 0.048}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0.096 $track] -pin_size {0.192 0.024} }
      east  { place_pin -pin_name $name -layer M4 -location [list [expr {$width - 0.096}] $track] -pin_size {0.192 0.024} }
      south { place_pin -pin_name $name -layer M5 -location [list $track 0.096] -pin_size {0.024 0.192} }
      north { place_pin -pin_name $name -layer M5 -location [list $track [expr {$height - 0.096}]] -pin_size {0.024 0.192} }
    }
    set position [expr {$position + $step}]
  }
}

# Place pins by group
# The patterns are Tcl glob patterns on port names, so an exact bus bit is written with escaped brackets.
set port_names [lmap port [[ord::get_db_block] getBTerms] { $port getName }]
foreach group $pin_groups {
  lassign $group edge from to patterns
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lsearch -all -inline -glob $port_names $pattern]]
  }
  spread_pins $names $edge $from $to
}

# Check that every port is placed
foreach port [[ord::get_db_block] getBTerms] {
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$port getName] has no place"
  }
}

# Swap flops for scan flops
scan_swap $scan_enable

# Report and write
report_cell_classes $out/reports/floorplan_cells.txt
report_design_area
write_db $out/2_floorplan.odb
