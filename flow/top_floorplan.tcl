# Jabiru-AFD top floorplan

source flow/kit.tcl
source flow/scan.tcl
read_kit_lef

# Read the partition views
foreach partition $partitions {
  set views [file dirname $out]/$partition/views
  read_lef $views/$partition.lef
  read_liberty -corner ss $views/${partition}_SS.lib
  read_liberty -corner ff $views/${partition}_FF.lib
}

# Link the synthesized top
read_verilog $out/1_synth.v
link_design $top
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Swap flops for scan flops
scan_swap $scan_enable

# Measure the partitions
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no abstract for $name"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
set band_width 0.0
set band_height_sum 0.0
foreach {instance orientation} $band_order {
  set master_name [[[$block findInst $instance] getMaster] getName]
  lassign [master_size $master_name] width height
  set band_size($instance) [list $width $height]
  set band_width [expr {max($band_width, $width)}]
  set band_height_sum [expr {$band_height_sum + $height}]
  puts [format "floorplan: %-12s %-14s %8.3f x %7.3f um" $instance $master_name $width $height]
}

# Derive the outline
# The die is exactly twice as tall as wide. It is as narrow as the bands and their station columns allow,
# unless the stack of bands with the narrowest channels and strip needs more height, in which case both
# columns widen alike so that the bands stay centred under the clock pin. Rounding to whole rows goes to
# the west column. Channels stay one track margin under their limit, because each band may move by up
# to a track to put its pins on the top's tracks, and the strip keeps one track margin for the same reason.
set channel_count [expr {[llength $band_order] / 2 - 1}]
set least_width [expr {$west_column_um + $band_width + $east_column_um}]
set least_height [expr {$band_height_sum + $channel_count * $channel_min_um + $strip_min_um + $track_margin_um \
  + 2 * $core_margin_um}]
set die_width [expr {ceil(max($least_width, $least_height / $aspect_ratio) / $die_step_um - 1e-6) * $die_step_um}]
set die_height [expr {$aspect_ratio * $die_width}]
set widening [expr {floor(($die_width - $least_width) / 2 / $die_step_um) * $die_step_um}]
set east_column [expr {$east_column_um + $widening}]
set west_column [expr {$die_width - $band_width - $east_column}]
set spare_height [expr {$die_height - 2 * $core_margin_um - $band_height_sum}]
set channel [expr {min($channel_max_um - $track_margin_um, \
  ($spare_height - $strip_min_um - $track_margin_um) / $channel_count)}]
set channel [expr {floor($channel * $dbu / 4) * 4 / double($dbu)}]
set strip [expr {$spare_height - $channel_count * $channel}]
puts [format "floorplan: die %.3f x %.3f um, west column %.3f, east column %.3f, channels %.3f, south strip %.3f" \
  $die_width $die_height $west_column $east_column $channel $strip]
if {$channel < $channel_min_um - $track_margin_um || $strip < $strip_min_um} {
  error "floorplan: the bands do not fit a die twice as tall as wide"
}

# Create the rows and tracks
# The core stops one row short of the south and north edges, so that no rail lies on the die edge.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_margin_um $die_width [expr {$die_height - $core_margin_um}]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Place the bands from north to south
# Each band is first placed where the outline puts it, then moved west and south by less than one track
# so that its pins on the first horizontal and vertical pin layers lie on the top's tracks, whatever
# its orientation.
proc track_shift {inst direction} {
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getDirection] ne $direction} {
      continue
    }
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {$direction eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set tracks [$grid getGridX]
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    return [expr {($center - [lindex $tracks 0]) % $pitch}]
  }
  return 0
}
set top_edge [expr {$die_height - $core_margin_um}]
foreach {instance orientation} $band_order {
  lassign $band_size($instance) width height
  set x $west_column
  set y [expr {$top_edge - $height}]
  place_macro -macro_name $instance -location [list $x $y] -orientation $orientation -exact
  set inst [$block findInst $instance]
  set track_x [expr {$x - double([track_shift $inst VERTICAL]) / $dbu}]
  set track_y [expr {$y - double([track_shift $inst HORIZONTAL]) / $dbu}]
  $inst setPlacementStatus NONE
  place_macro -macro_name $instance -location [list $track_x $track_y] -orientation $orientation -exact
  set top_edge [expr {$y - $channel}]
}

# Check the bands and measure the channels
set previous_bottom ""
foreach {instance orientation} $band_order {
  set inst [$block findInst $instance]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    error "floorplan: $instance is [$inst getOrient], not $orientation"
  }
  set bottom [expr {double([$box yMin]) / $dbu}]
  set top [expr {double([$box yMax]) / $dbu}]
  if {$previous_bottom ne ""} {
    set gap [expr {$previous_bottom - $top}]
    puts [format "floorplan: channel above %-12s %6.3f um" $instance $gap]
    if {$gap < 0 || $gap > $channel_max_um} {
      error "floorplan: channel above $instance is $gap um"
    }
  }
  puts [format "floorplan: %-12s at (%.3f, %.3f) %s" $instance [expr {double([$box xMin]) / $dbu}] $bottom $orientation]
  set previous_bottom $bottom
}
puts [format "floorplan: south strip %.3f um" [expr {$previous_bottom - $core_margin_um}]]

# Cut the rows around the bands
lassign $block_halo_um halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 1.0

# Place taps in every row segment
# tapcell leaves the short rows beside a block without taps, so every segment gets its own, from its
# west end and then every tap pitch.
set tap [$db findMaster $tap_master]
set tap_width [$tap getWidth]
set tap_pitch [expr {round($tap_pitch_um * $dbu)}]
set tap_count 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set pitch [expr {$tap_pitch / $site_width * $site_width}]
  set row_taps 0
  for {set x [$box xMin]} {$x + $tap_width <= [$box xMax]} {incr x $pitch} {
    set inst [odb::dbInst_create $block $tap TAP_[$row getName]_$row_taps]
    $inst setOrient [$row getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr row_taps
  }
  if {$row_taps == 0} {
    error "floorplan: row [$row getName] has no tap"
  }
  incr tap_count $row_taps
}
puts "floorplan: $tap_count taps in [llength [$block getRows]] row segments"

# Place descriptor and verdict pins level with their lane pins
proc place_level_pin {port edge_x lane_pin} {
  set box [$lane_pin getBBox]
  set mpin [lindex [[$lane_pin getMTerm] getMPins] 0]
  set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  set length [expr {double([$box dx]) / $dbu}]
  set width [expr {double([$box dy]) / $dbu}]
  set x [expr {$edge_x == 0 ? $length / 2 : $edge_x - $length / 2}]
  place_pin -pin_name $port -layer [$layer getName] -location [list $x $y] \
    -pin_size [list $length $width] -force_to_die_boundary
}
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {[regexp {^desc_data\[(\d+)\]$} $port -> bit]} {
    set lane [expr {$bit / 128}]
    set lane_pin [[$block findInst u_lane$lane] findITerm "desc_data\[[expr {$bit % 128}]\]"]
    place_level_pin $port 0 $lane_pin
  } elseif {[regexp {^desc_valid\[(\d+)\]$} $port -> lane]} {
    place_level_pin $port 0 [[$block findInst u_lane$lane] findITerm desc_valid]
  } elseif {[regexp {^verdict_data\[(\d+)\]$} $port -> bit]} {
    set lane [expr {$bit / 8}]
    set lane_pin [[$block findInst u_lane$lane] findITerm "verdict\[[expr {$bit % 8}]\]"]
    place_level_pin $port $die_width $lane_pin
  }
}

# Place the south pins in groups
# The clock enters at the middle of the edge, under the trunks; the register block's pins lie west of
# it and the core reset and scan pins east of it.
set south_tracks [[$block findTrackGrid [[$db getTech] findLayer $south_pin_layer]] getGridX]
set track_offset [expr {double([lindex $south_tracks 0]) / $dbu}]
set track_pitch [expr {double([lindex $south_tracks 1] - [lindex $south_tracks 0]) / $dbu}]
proc south_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "floorplan: no port matches $pattern"
    }
    lappend ports {*}[lsort -dictionary $matched]
  }
  return $ports
}
proc place_south_row {ports from to} {
  upvar south_pin_layer layer track_offset offset track_pitch pitch
  set step [expr {($to - $from) / max(1, [llength $ports] - 1)}]
  set x $from
  foreach port $ports {
    set track_x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $port -layer $layer -location [list $track_x 0.042] -pin_size {0.024 0.084} -force_to_die_boundary
    set x [expr {$x + $step}]
  }
}
foreach {group patterns} $south_pin_groups {
  set ports [south_ports $patterns]
  switch $group {
    west { lassign $south_west_span from to }
    east { lassign $south_east_span from to }
    middle { set from 0.5; set to 0.5 }
  }
  place_south_row $ports [expr {$from * $die_width}] [expr {$to * $die_width}]
}

# Check that every signal port has a pin
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    puts "floorplan: port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced} {
  error "floorplan: $unplaced ports have no pin"
}

# Report the starting utilization
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set band_area 0.0
foreach {instance orientation} $band_order {
  lassign $band_size($instance) width height
  set band_area [expr {$band_area + $width * $height}]
}
set outside_area [expr {$die_width * $die_height - $band_area}]
puts [format "floorplan: top cells %.1f um2 over %.1f um2 outside the partitions, utilization %.1f%% (target %.0f%%)" \
  $cell_area $outside_area [expr {100 * $cell_area / $outside_area}] [expr {100 * $top_utilization_target}]]

# Report and write
report_cell_classes $out/reports/floorplan_cells.txt
write_db $out/2_floorplan.odb
