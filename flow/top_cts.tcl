# Jabiru-AFD top clock tree

source flow/kit.tcl
source flow/top_clock.tcl
read_db $out/4_place.odb

# Time the partitions by their views
foreach partition $partitions {
  set views [file dirname $out]/$partition/views
  read_liberty -corner ss $views/${partition}_SS.lib
  read_liberty -corner ff $views/${partition}_FF.lib
}
read_constraints constraints/$top.func.sdc
source $platform/setRC.tcl
set_dont_use $repair_dont_use
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin] && [get_property $pin direction] eq "input"} {
      return $pin
    }
  }
  error "cts: [$inst getName] has no clock input"
}

proc db_pin {pin} {
  return [sta::sta_to_db_pin $pin]
}

proc pin_location {pin} {
  set box [[db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
}

proc input_loads {net} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    }
  }
  return $loads
}

proc name_suffix {name} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
}

# Find the clock root, the bands, the channels and the station columns
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set root_x [expr {double([[[lindex [$clock_port getBPins] 0] getBBox] xCenter]) / $dbu}]
set core [$block getCoreArea]
set core_west [expr {double([$core xMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
lassign $block_halo_um halo_x halo_y
set bands {}
set band_west $core_east
set band_east $core_west
foreach {instance orientation} $band_order {
  set box [[$block findInst $instance] getBBox]
  lappend bands [list $instance [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  set band_west [expr {min($band_west, double([$box xMin]) / $dbu)}]
  set band_east [expr {max($band_east, double([$box xMax]) / $dbu)}]
}
set bands [lsort -real -index 1 $bands]
set strip_top [expr {[lindex $bands 0 1] - $halo_y}]
set root_y [expr {($core_bottom + $strip_top) / 2}]
set channels {}
for {set i 1} {$i < [llength $bands]} {incr i} {
  lappend channels [expr {([lindex $bands [expr {$i - 1}] 2] + [lindex $bands $i 1]) / 2}]
}
set west_x [expr {($core_west + $band_west - $halo_x) / 2}]
set east_x [expr {($band_east + $halo_x + $core_east) / 2}]
puts [format "cts: root at (%.3f, %.3f), columns at x %.3f and %.3f, channels at y %s" $root_x $root_y \
  $west_x $east_x [join [lmap y $channels { format %.3f $y }] ", "]]

# Name the area that holds a point
# The columns are cut where the channels meet them, the channels and the south strip at the clock pin.
proc area_of {x y} {
  global band_west band_east halo_x channels strip_top root_x channel_max_um
  set below [llength [lmap channel $channels { expr {$channel < $y ? 1 : [continue]} }]]
  if {$x < $band_west - $halo_x} {
    return west_$below
  }
  if {$x > $band_east + $halo_x} {
    return east_$below
  }
  set side [expr {$x < $root_x ? "west" : "east"}]
  if {$y < $strip_top} {
    return strip_$side
  }
  foreach channel $channels {
    if {abs($y - $channel) < $channel_max_um / 2} {
      return channel_[lsearch $channels $channel]_$side
    }
  }
  error [format "cts: (%.3f, %.3f) lies in no column, channel or strip" $x $y]
}

# Plan the buffer stops from the root to a point
# A point in a column is reached along the south strip and then up the column, any other point up the middle
# of the die and then along its channel. The partitions leave only M7 free above them, so between two channels
# the route is a vertical M7 wire, and a buffer stands in every channel that it passes.
proc add_leg {stops_name x y} {
  global clock_stage_um
  upvar $stops_name stops
  lassign [lindex $stops end] from_x from_y
  set length [expr {abs($x - $from_x) + abs($y - $from_y)}]
  set count [expr {int(ceil($length / $clock_stage_um - 1e-6))}]
  for {set i 1} {$i <= $count} {incr i} {
    lappend stops [list [expr {$from_x + ($x - $from_x) * $i / $count}] [expr {$from_y + ($y - $from_y) * $i / $count}]]
  }
}

proc route_stops {x y offset} {
  global root_x root_y west_x east_x band_west band_east halo_x channels channel_max_um
  set middle [expr {$root_x + $offset}]
  set stops [list [list $middle $root_y]]
  if {$x < $band_west - $halo_x || $x > $band_east + $halo_x} {
    set column [expr {$x < $band_west ? $west_x : $east_x}]
    add_leg stops $column $root_y
    add_leg stops $column $y
  } else {
    foreach channel $channels {
      if {$channel < $y + $channel_max_um / 2} {
        lappend stops [list $middle $channel]
        set level $channel
      }
    }
    if {[info exists level]} {
      add_leg stops $x $level
    } else {
      add_leg stops $x $root_y
    }
  }
  if {[llength $stops] > 1} {
    lset stops end [list $x $y]
  } else {
    lappend stops [list $x $y]
  }
  return $stops
}

# Build a branch of buffers along its stops, from the loads back to the root
proc build_branch {name stops loads end_cell} {
  global clock_trunk_buffer
  set suffix [name_suffix $name]
  set buffers {}
  set stage [llength $stops]
  foreach stop [lreverse $stops] {
    incr stage -1
    set cell [expr {$stage == [llength $stops] - 1 ? $end_cell : $clock_trunk_buffer}]
    # A stop gives the buffer's centre in x, so that a trunk's buffers stand where its position was chosen
    set half [expr {double([[[ord::get_db] findMaster $cell] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] / 2}]
    set stop [list [expr {[lindex $stop 0] - $half}] [lindex $stop 1]]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $loads -location $stop \
      -buffer_name clock_${suffix}_$stage -net_name clock_${suffix}_$stage]]
    set buffers [linsert $buffers 0 $buffer]
    set loads [clock_input $buffer]
  }
  puts [format "cts: branch %s with %d buffers, stops %s" $name [llength $buffers] \
    [join [lmap stop $stops { format "(%.1f, %.1f)" {*}$stop }] " "]]
  return $buffers
}

# Find each partition's clock pin and its root gate
# A root gate is the clock gate whose output drives the partition's clock pin and whose clock input is on the
# clock port's net.
set partition_pins [partition_clock_pins]
set root_gates [dict create]
dict for {instance pin} $partition_pins {
  set gate [clock_driver [[db_pin $pin] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] ne $root_net} {
    error "cts: [get_full_name $pin] is not driven by a clock gate on the clock port"
  }
  dict set root_gates $instance $gate
}

# Move the root gates and their enable registers to the root
# Each gate keeps its enable register and any single-load buffer or inverter between the two beside it.
set index 0
set enable_register_x [dict create]
foreach {instance gate} $root_gates {
  set x [expr {$root_x + ($index - ([dict size $root_gates] - 1) / 2.0) * 2 * $clock_trunk_spacing_um}]
  set movers [list $gate]
  set net [[$gate findITerm ENA] getNet]
  while {[set driver [clock_driver $net]] ne ""} {
    lappend movers $driver
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  foreach inst $movers {
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($root_y * $dbu)}]
    $inst setPlacementStatus PLACED
  }
  puts "cts: [join [lmap inst $movers { $inst getName }] {, }] moved to the root for $instance"
  dict set enable_register_x [lindex $movers end] $x
  incr index
}

# Move the enable logic after its registers
# Placement put the logic of each enable beside most of its inputs, and so lane 0's next to lane 0, 53 um north of
# the fair-share partition's pins: fs_rsp_valid[0] ran north to it and back before its 225 um to the register at the
# root, and took 461.8 ps of the top's 383.2 ps budget share (run t4). The logic that feeds only the enable
# registers now follows them, so that each of its inputs runs straight to the strip. Its buffers, and the buffers
# that drive its inputs, go first, since they lie along the old routes; the repair below buffers the new nets along
# their own routes. Moved at placement instead, half of the cells were pulled back north by the placement's later
# steps, and as a placement region they changed the whole placement (probes gate-logic-1 to -3).
proc is_register {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}
proc enable_logic {registers} {
  set logic [dict create]
  set grown 1
  while {$grown} {
    set grown 0
    set sinks [concat [lmap register $registers { $register findITerm D }] \
      [concat {*}[lmap inst [dict values $logic] { $inst getITerms }]]]
    foreach sink $sinks {
      if {![$sink isInputSignal] || [$sink getNet] eq "NULL"} continue
      set driver [clock_driver [$sink getNet]]
      if {$driver eq "" || [dict exists $logic [$driver getName]] || [is_register $driver]} continue
      set only_enable 1
      foreach output [$driver getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        if {[llength [[$output getNet] getBTerms]]} {
          set only_enable 0
        }
        foreach load [[$output getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          set load_inst [$load getInst]
          if {!([dict exists $logic [$load_inst getName]] ||
                ($load_inst in $registers && [[$load getMTerm] getName] eq "D"))} {
            set only_enable 0
          }
        }
      }
      if {$only_enable} {
        dict set logic [$driver getName] $driver
        set grown 1
      }
    }
  }
  return [dict values $logic]
}
set enable_registers [dict keys $enable_register_x]
foreach register $enable_registers {
  if {[$register findITerm D] eq "NULL" || ![is_register $register]} {
    error "cts: [$register getName], which drives a root gate's enable, is not a register with a D input"
  }
}
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
set buffers [dict create]
set frontier [enable_logic $enable_registers]
while {[llength $frontier]} {
  set inst [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {[is_buffer $inst]} {
    dict set buffers [$inst getName] 1
  }
  # A buffer that drives the logic's inputs also goes, whatever else it drives: placement put it on the old route.
  foreach input [$inst getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
    set driver [clock_driver [$input getNet]]
    if {$driver ne "" && [is_buffer $driver] && ![dict exists $buffers [$driver getName]]} {
      lappend frontier $driver
    }
  }
}
set buffers [lmap name [dict keys $buffers] { get_cells $name }]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
set moved 0
foreach inst [enable_logic $enable_registers] {
  # Each cell goes to the mean x of the registers that it feeds.
  set reached [dict create]
  set frontier [list $inst]
  while {[llength $frontier]} {
    set next [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach output [$next getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      foreach load [[$output getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        set load_inst [$load getInst]
        if {$load_inst in $enable_registers} {
          dict set reached $load_inst 1
        } elseif {![dict exists $reached $load_inst]} {
          dict set reached $load_inst 0
          lappend frontier $load_inst
        }
      }
    }
  }
  set xs [lmap register $enable_registers {
    expr {[dict exists $reached $register] && [dict get $reached $register] ? [dict get $enable_register_x $register] : [continue]}
  }]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] * $dbu)}] [expr {round($root_y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr moved
}
puts "cts: [llength $buffers] buffers of the root gates' enable logic removed and its $moved cells moved to the root"

# Clone the top's gates by area
# A gate whose sinks lie in more than one area gets a clone, on the same enable and test enable, for each
# further area. Each gated tree then stays compact and is balanced as a branch of its own, because one that
# spanned a channel and the strip spread its sinks over 55 ps once routed.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || $inst in [dict values $root_gates]} continue
  if {[[$inst findITerm CLK] getNet] ne $root_net} continue
  set gated [[$inst findITerm GCLK] getNet]
  set areas [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      dict lappend areas [area_of [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] $iterm
    }
  }
  if {[dict size $areas] < 2} continue
  foreach area [lrange [dict keys $areas] 1 end] {
    set sinks [dict get $areas $area]
    set name [$inst getName]_$area
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clock]
    [$clone findITerm GCLK] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    set xs [lmap iterm $sinks { expr {[[$iterm getBBox] xCenter]} }]
    set ys [lmap iterm $sinks { expr {[[$iterm getBBox] yCenter]} }]
    $clone setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $clone setPlacementStatus PLACED
    puts "cts: [$inst getName] cloned as $name for [llength $sinks] sinks"
  }
}

# Group the top's own loads of the core clock
# Each clock gate of the top is a group of its own, so that its gated tree is balanced as a whole. Other loads
# are grouped by the column segment, channel half or strip half that holds them.
set groups [dict create]
foreach pin [input_loads $root_net] {
  set inst [[db_pin $pin] getInst]
  if {$inst in [dict values $root_gates]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set groups gate_[name_suffix [$inst getName]] [list $pin]
  } else {
    dict lappend groups [area_of {*}[pin_location $pin]] $pin
  }
}

# Build every branch
# Partition branches end at the partition's clock pin, gate branches at the gate and area branches at a head
# buffer in the middle of their loads, under which the tree builder works. The head is of a type that the
# builder does not use itself, since it skips a net whose driver is one of its own buffers.
set branches [dict create]
set middle_routes [expr {[dict size $partition_pins] + [llength [lsearch -all -regexp [dict keys $groups] {^(channel|gate)}]]}]

# Stand the middle trunks clear of the M7 straps
# Above a partition a trunk runs on M7 in one column from channel to channel, since the partition leaves no layer
# below for a jog. In the rebuild rel-8 the buffers of channel 2's west trunk stood at x = 70.8 um, where a VSS strap
# takes all but three or four M7 tracks of each routing cell near them, and the first global route sent the trunk
# from the strip to channel 0 round by the east column (204 um of guides over 56 um of half-perimeter, 58.6 ps at
# FF against 19.0). The hold repair on that route then delayed 351 descriptor inputs that the straight trunk of the
# later routes did not need delayed, and the top's hold buffers rose from 8.74% (rel-7) to 12.09%. With the 32
# middle trunk buffers that stood in such cells moved to the nearest cell with six or more free tracks, the same
# route kept every trunk straight and read hold +7.3 ps at FF against -15.5 (probe on rel-8's clock-tree database).
# So each middle trunk takes an x position at least clock_trunk_strap_clearance_um from every M7 strap and at least
# clock_trunk_spacing_um from the others, the positions nearest the root first, taken west to east in route order.
proc m7_strap_spans {} {
  global dbu
  set layer [[ord::get_db_tech] findLayer M7]
  set spans [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getDY] < [$box getDX]} continue
        dict set spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]] 1
      }
    }
  }
  if {[dict size $spans] == 0} {
    error "cts: no M7 strap found to keep the trunks clear of"
  }
  return [dict keys $spans]
}
proc trunk_positions {count} {
  global root_x clock_trunk_spacing_um clock_trunk_strap_clearance_um band_west band_east
  set spans [m7_strap_spans]
  set step 0.054
  set taken {}
  for {set k 0} {[llength $taken] < $count} {incr k} {
    foreach x [list [expr {$root_x + $k * $step}] [expr {$root_x - ($k + 1) * $step}]] {
      if {[llength $taken] >= $count} break
      if {$x < $band_west || $x > $band_east} {
        error "cts: no room for $count trunks clear of the M7 straps between the columns"
      }
      set clear [clear_of_straps $x $spans $clock_trunk_strap_clearance_um]
      foreach other $taken {
        if {abs($x - $other) < $clock_trunk_spacing_um - 1e-6} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend taken $x
      }
    }
  }
  return [lsort -real $taken]
}
set middle_positions [trunk_positions $middle_routes]
puts "cts: middle trunks at x [join [lmap x $middle_positions { format %.2f $x }] {, }]"
set middle_index 0
proc middle_offset {} {
  global middle_index middle_positions root_x
  set offset [expr {[lindex $middle_positions $middle_index] - $root_x}]
  incr middle_index
  return $offset
}
foreach {instance pin} $partition_pins {
  lassign [pin_location $pin] x y
  set buffers [build_branch $instance [route_stops $x $y [middle_offset]] [list $pin] $clock_trunk_buffer]
  dict set branches $instance [dict create kind partition buffers $buffers pad_at [lindex $buffers 0]]
}
dict for {group loads} $groups {
  set points [lmap pin $loads { pin_location $pin }]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
  set offset [expr {[regexp {^(channel|gate)} $group] ? [middle_offset] : 0.0}]
  if {[string match gate_* $group]} {
    set buffers [build_branch $group [route_stops $x $y $offset] $loads $clock_trunk_buffer]
    set end [[db_pin [lindex $loads 0]] getInst]
  } else {
    set buffers [build_branch $group [route_stops $x $y $offset] $loads $clock_head_buffer]
    set end [lindex $buffers end]
  }
  dict set branches $group [dict create kind top buffers $buffers pad_at [lindex $buffers end] end $end]
}

# Drive the top branches from one buffer, and it and the root gates from one buffer at the clock pin
# The top branches share their padding ahead of that buffer.
set top_loads [lmap {group branch} $branches { expr {[dict get $branch kind] eq "top" ? [clock_input [lindex [dict get $branch buffers] 0]] : [continue]} }]
set top_root [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_head_buffer -load_pins $top_loads \
  -location [list $root_x [expr {$root_y + 1.0}]] -buffer_name clock_top -net_name clock_top]]
set root_loads [input_loads $root_net]
set clock_root [sta::sta_to_db_inst [insert_buffer -buffer_cell $clock_root_buffer -load_pins $root_loads \
  -location [list $root_x $core_bottom] -buffer_name clock_root -net_name clock_root]]
puts "cts: [$clock_root getName] drives [llength $root_loads] loads at the clock pin, [$top_root getName] drives [llength $top_loads]"
detailed_placement

# Build the trees under the area heads, the top's gates and the APB clock
# Only these nets are listed, so the builder leaves the branches as they are. Each gated net is listed, since
# an unlisted one gets no tree.
set tree_nets {}
dict for {group branch} $branches {
  if {[dict get $branch kind] eq "top" && ![string match gate_* $group]} {
    lappend tree_nets [[[lindex [dict get $branch buffers] end] findITerm Y] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ni [dict values $root_gates]} {
    lappend tree_nets [[$inst findITerm GCLK] getNet]
  }
}
lappend tree_nets [[$block findBTerm pclk] getNet]
set tree_nets [lmap net $tree_nets { $net getName }]
puts "cts: trees for [join $tree_nets {, }]"
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read each partition's own insertion at both corners
set view_corners {ss SS ff FF}
set partition_insertion [dict create]
foreach {instance pin} $partition_pins {
  set master [[[$block findInst $instance] getMaster] getName]
  foreach {corner view_corner} $view_corners {
    set view [file dirname $out]/$master/views/${master}_$view_corner.lib
    dict set partition_insertion $instance $corner [view_insertion $view [get_name [$pin port]]]
  }
  set capacitance [get_property [lindex [get_lib_pins $master/[get_name [$pin port]]] 0] capacitance]
  if {$capacitance > $clock_view_pin_limit_ff} {
    error [format "cts: the clock pin of %s loads %.1f fF, so its view was written before its tree" $master $capacitance]
  }
  puts "cts: $instance own insertion [dict get $partition_insertion $instance] ps"
}

# Assign the top's own sinks of the core clock to their branches
# A sink belongs to the first branch end found above it: an area head or a gate of the top.
set branch_ends [dict create]
dict for {group branch} $branches {
  if {[dict get $branch kind] eq "top"} {
    dict set branch_ends [dict get $branch end] $group
  }
}
set branch_sinks [dict create]
foreach pin [top_clock_sinks] {
  set net [[db_pin $pin] getNet]
  set group ""
  while {[set driver [clock_driver $net]] ne ""} {
    if {[dict exists $branch_ends $driver]} {
      set group [dict get $branch_ends $driver]
      break
    }
    set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  if {$group eq ""} {
    error "cts: [get_full_name $pin] lies under no branch"
  }
  dict lappend branch_sinks $group $pin
}
dict for {group pins} $branch_sinks {
  puts "cts: branch $group has [llength $pins] sinks"
}

# Measure every branch from the clock port to its earliest and latest sink
# A partition's branch ends at its sinks, which its view gives from the clock pin.
proc branch_arrivals {corner {only ""}} {
  global partition_pins partition_insertion branch_sinks
  sta::worst_slack_cmd max
  set arrivals [dict create]
  foreach {instance pin} $partition_pins {
    if {$only ne "" && $instance ne $only} continue
    set arrival [clock_arrival $pin $corner max]
    lassign [dict get $partition_insertion $instance $corner] own_early own_late
    dict set arrivals $instance [list [expr {$arrival + $own_early}] [expr {$arrival + $own_late}]]
  }
  dict for {group pins} $branch_sinks {
    if {$only ne "" && $group ne $only} continue
    set times [lmap pin $pins { clock_arrival $pin $corner max }]
    dict set arrivals $group [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $arrivals
}

# Pad a branch ahead of one of its buffers towards a target
# Buffers are added while that brings the branch nearer the target, and the last one is then replaced by the
# type that comes nearest. Inserted and removed buffers keep the estimated parasitics up to date, which a
# swapped master does not, so a new type is tried by removing the buffer and inserting another.
proc pad_ahead {name head target measure} {
  global clock_delay_buffer clock_pad_cells dbu
  set suffix [name_suffix $name]
  set location [lmap value [$head getLocation] { expr {double($value) / $dbu} }]
  set arrival [{*}$measure]
  set pads 0
  set cell $clock_delay_buffer
  while {$pads < 64} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [clock_input $head] -location $location \
      -buffer_name clock_pad_${suffix}_$pads -net_name clock_pad_${suffix}_$pads]
    set next [{*}$measure]
    if {abs($target - $next) >= abs($target - $arrival)} {
      remove_buffers [get_full_name $buffer]
      break
    }
    set last $buffer
    set arrival $next
    incr pads
  }
  if {$pads} {
    set best [list [expr {abs($target - $arrival)}] $cell]
    foreach candidate $clock_pad_cells {
      set load [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $last]/Y]] -filter "direction == input"]
      remove_buffers [get_full_name $last]
      set last [insert_buffer -buffer_cell $candidate -load_pins $load -location $location \
        -buffer_name clock_pad_${suffix}_$pads -net_name clock_pad_${suffix}_$pads]
      set error [expr {abs($target - [{*}$measure])}]
      if {$error < [lindex $best 0]} {
        set best [list $error $candidate]
      }
    }
    set load [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $last]/Y]] -filter "direction == input"]
    remove_buffers [get_full_name $last]
    insert_buffer -buffer_cell [lindex $best 1] -load_pins $load -location $location \
      -buffer_name clock_pad_${suffix}_$pads -net_name clock_pad_${suffix}_$pads
  }
  puts [format "cts: %-20s padded by %2d buffers to %6.1f ps" $name $pads [{*}$measure]]
  return $pads
}

proc branch_latest {name} {
  return [lindex [dict get [branch_arrivals ss $name] $name] 1]
}

proc top_latest {} {
  global partition_pins
  set times [lmap {branch times} [branch_arrivals ss] { expr {[dict exists $partition_pins $branch] ? [continue] : [lindex $times 1]} }]
  return [tcl::mathfunc::max {*}$times]
}

# Balance every branch to the insertion target
# The top branches are first padded at their ends to the latest of them, and then together ahead of their
# shared buffer. Partition branches are padded at the root, right after their gate. A branch that is already
# later than the target sets the target for all.
set natural [branch_arrivals ss]
dict for {branch times} $natural {
  puts [format "cts: %-20s %6.1f ps before padding" $branch [lindex $times 1]]
}
# The descriptor station's branches aim the port clock lead ahead of the other top branches.
proc branch_lead {name} {
  global port_clock_leads
  if {[dict exists $port_clock_leads $name]} {
    return [dict get $port_clock_leads $name]
  }
  return 0.0
}
set top_natural 0.0
dict for {branch times} $natural {
  if {[dict get $branches $branch kind] eq "top"} {
    set top_natural [expr {max($top_natural, [lindex $times 1] + [branch_lead $branch])}]
  }
}
set target [tcl::mathfunc::max $clock_insertion_target {*}[lmap {branch times} $natural { lindex $times 1 }]]
if {$target > $clock_insertion_limit} {
  error [format "cts: the latest branch reaches %.1f ps, over the limit of %.1f" $target $clock_insertion_limit]
}
puts [format "cts: balancing every branch to %.1f ps at SS, the top's branches first to %.1f ps less their lead" \
  $target $top_natural]
set pad_count 0
dict for {name branch} $branches {
  if {[dict get $branch kind] eq "top"} {
    set aim [expr {$top_natural - [branch_lead $name]}]
    incr pad_count [pad_ahead $name [dict get $branch pad_at] $aim [list branch_latest $name]]
  }
}

# Pad the early leaves of the top's trees
# A leaf is the cell that drives sinks of the top. One whose latest sink is early by more than the tolerance,
# usually where a gated tree is shallower than its neighbours, is padded ahead of it.
proc leaf_latest {pins} {
  sta::worst_slack_cmd max
  return [tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin ss max }]]
}
set leaves [dict create]
set leaf_groups [dict create]
dict for {group pins} $branch_sinks {
  foreach pin $pins {
    set leaf [[clock_driver [[db_pin $pin] getNet]] getName]
    dict lappend leaves $leaf $pin
    dict set leaf_groups $leaf $group
  }
}
dict for {leaf pins} $leaves {
  set aim [expr {$top_natural - [branch_lead [dict get $leaf_groups $leaf]]}]
  if {$aim - [leaf_latest $pins] > $clock_leaf_tolerance} {
    incr pad_count [pad_ahead leaf_$leaf [$block findInst $leaf] $aim [list leaf_latest $pins]]
  }
}
incr pad_count [pad_ahead top $top_root $target top_latest]
dict for {name branch} $branches {
  if {[dict get $branch kind] eq "partition"} {
    incr pad_count [pad_ahead $name [dict get $branch pad_at] $target [list branch_latest $name]]
  }
}
puts "cts: $pad_count pad buffers"
detailed_placement
estimate_parasitics -placement

# Report clock arrivals by branch
# Each line gives the earliest and latest sink of one branch at late delays, and for a partition its clock pin
# and its own insertion from the view.
proc report_branches {file} {
  global partition_pins partition_insertion
  set stream [open $file w]
  puts $stream [format "%-7s %-22s %9s %9s %9s %9s %9s" corner branch pin own_early own_late earliest latest]
  foreach corner {ss ff} {
    set arrivals [branch_arrivals $corner]
    dict for {branch times} $arrivals {
      lassign $times earliest latest
      if {[dict exists $partition_pins $branch]} {
        lassign [dict get $partition_insertion $branch $corner] own_early own_late
        puts $stream [format "%-7s %-22s %9.1f %9.1f %9.1f %9.1f %9.1f" $corner $branch \
          [clock_arrival [dict get $partition_pins $branch] $corner max] $own_early $own_late $earliest $latest]
      } else {
        puts $stream [format "%-7s %-22s %9s %9s %9s %9.1f %9.1f" $corner $branch - - - $earliest $latest]
      }
    }
    set partition_latest [lmap {branch times} $arrivals { expr {[dict exists $partition_pins $branch] ? [lindex $times 1] : [continue]} }]
    set top_times [concat {*}[lmap {branch times} $arrivals { expr {[dict exists $partition_pins $branch] ? [continue] : $times} }]]
    set all_times [concat {*}[dict values $arrivals]]
    puts $stream [format "%-7s insertion %.1f, flat skew %.1f, between partitions %.1f, top %.1f" $corner \
      [tcl::mathfunc::max {*}$all_times] \
      [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}] \
      [expr {[tcl::mathfunc::max {*}$partition_latest] - [tcl::mathfunc::min {*}$partition_latest]}] \
      [expr {[tcl::mathfunc::max {*}$top_times] - [tcl::mathfunc::min {*}$top_times]}]]
  }
  close $stream
  puts [exec cat $file]
}
report_branches $out/reports/cts_tree_clock.txt

# Time against the built tree
# The port budgets follow the mean register arrival once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
array unset ::clock_arrival::chosen
read_constraints constraints/$top.func.sdc
estimate_parasitics -placement
report_port_reference
report_stage_timing cts_tree

# Repair slew and capacitance, then setup, then hold at both corners
# The moved enable registers leave long nets to their logic and scan neighbours, which need buffers first.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_design
repair_timing -setup -repair_tns $clock_repair_tns_percent -max_passes 10 -verbose

# Free the delay cells for hold repair
# A descriptor input misses hold by about 40 ps at FF even at the mean arrival, because its budget counts from
# the register nearest the mean, and about 300 ps of unshared tree carry 5% OCV; the station's lead takes most of
# the rest. One delay cell an input costs far less area than the buffer chains that the platform's cells would need.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
set_dont_use $hold_delay_cells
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
set stream [open $out/reports/cts_hold_buffers.txt w]
puts $stream [format "hold_buffers %d\nhold_buffer_area_um2 %.1f\ncell_area_um2 %.1f\nhold_buffer_share_pct %.2f" \
  $hold_count $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}]]
close $stream
puts [exec cat $out/reports/cts_hold_buffers.txt]

# Report
estimate_parasitics -placement
report_clock_arrivals $out/reports/cts_clock.txt views
report_clock_skew -setup -digits 1 > $out/reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $out/reports/cts_skew.txt
report_stage_timing cts
check_top_constrained $unconstrained_by_design
report_cell_classes $out/reports/cts_cells.txt
report_design_area
write_db $out/5_cts.odb
