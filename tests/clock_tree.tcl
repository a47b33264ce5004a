# Clock insertion and skew over the whole chip

close $report
set report [open $out_dir/clock_tree.rpt w]
puts $report "mode $mode"
puts $report "corner $corner"

# Limits from the specification
set insertion_limit 595.0
set skew_limit 100.0
set lane_insertion_limit 250.0
set fairshare_offset_limit 25.0

# Gather the sinks of the core clock
# Flop clock pins and macro clock pins count, and clock gates are part of the tree. A flop that no clock
# reaches is kept, so that it fails below, and the flops of other clocks are left out. A macro's write clock
# has no clock-to-output arc, so it is found among the macro's pins rather than among the registers.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] == 0 || "clk" in $clocks} {
    lappend sinks $pin
  }
}
set macro_sinks {}
foreach master $macro_masters {
  foreach macro [get_cells -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $macro] {
      if {[sta::is_clock $pin] && "clk" in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
        lappend macro_sinks [get_full_name $pin]
        lappend sinks $pin
      }
    }
  }
}
set sinks [lsort -unique $sinks]

# Take each sink's latest arrival of the rising edge
set arrivals {}
set by_level {}
set unclocked {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop "unparsed clock arrival at $name: $arrival"
  }
  if {abs($arrival) > 1e12 || [llength [get_property $pin clocks]] == 0} {
    lappend unclocked $name
    continue
  }
  set level top
  if {[regexp {^([^/]+)/} $name -> owner] && [dict exists $instances $owner]} {
    set level $owner
  }
  dict set arrivals $name $arrival
  dict lappend by_level $level $arrival
}
if {[dict size $arrivals] == 0} {
  stop "no sink of clk found"
}
check "clock reaches every sink" [expr {[llength $unclocked] == 0}] \
  "[llength $unclocked] of [llength $sinks] sinks without a rising edge [lrange $unclocked 0 2]"

# Judge the flat insertion and skew
set times [dict values $arrivals]
set latest [tcl::mathfunc::max {*}$times]
set earliest [tcl::mathfunc::min {*}$times]
set latest_pin [lindex [lsort -real -decreasing -stride 2 -index 1 $arrivals] 0]
set earliest_pin [lindex [lsort -real -increasing -stride 2 -index 1 $arrivals] 0]
check "insertion" [expr {$latest <= $insertion_limit}] \
  [format "%.1f ps at %s over %d sinks, at most %.0f" $latest $latest_pin [dict size $arrivals] $insertion_limit]
check "skew" [expr {$latest - $earliest <= $skew_limit}] \
  [format "%.1f ps from %s to %s, at most %.0f" [expr {$latest - $earliest}] $earliest_pin $latest_pin $skew_limit]

# Measure each level from its clock pin
# A partition's pin is taken at the top's driver of its clock net, so the top's last wire counts to the partition.
set partition_insertion {}
set level_root {}
dict for {level times} $by_level {
  if {![dict exists $instances $level]} {
    continue
  }
  set net [get_nets -of_objects [get_pins $level/clk]]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    stop "the clock pin of $level has [llength $drivers] drivers"
  }
  set root [get_property $drivers arrival_max_rise]
  dict set level_root $level $root
  dict set partition_insertion $level [expr {[tcl::mathfunc::max {*}$times] - $root}]
}

# Judge each lane tree and the fair-share tree against it
set fairshare ""
dict for {instance partition} $instances {
  if {$partition eq "afd_fairshare" && [dict exists $partition_insertion $instance]} {
    set fairshare [dict get $partition_insertion $instance]
  }
}
if {$fairshare eq ""} {
  stop "no sink of clk in the fair-share partition"
}
dict for {instance partition} $instances {
  if {$partition ne "afd_lane"} {
    continue
  }
  if {![dict exists $partition_insertion $instance]} {
    stop "no sink of clk in $instance"
  }
  set lane [dict get $partition_insertion $instance]
  check "insertion in $instance" [expr {$lane <= $lane_insertion_limit}] \
    [format "%.1f ps from its clock pin, at most %.0f" $lane $lane_insertion_limit]
  check "fair-share against $instance" [expr {abs($fairshare - $lane) <= $fairshare_offset_limit}] \
    [format "%.1f ps against %.1f, within %.0f" $fairshare $lane $fairshare_offset_limit]
}

# Judge the split of the flat skew
# The specification (Clock tree) splits the 100 ps as 40 ps inside a partition, 30 ps between partitions and 30 ps
# for the top. Inside a partition the share is the spread of its sinks, and between partitions the spread of the
# partitions' latest sinks. The top's sinks count against their scheduled arrival: a sink under a branch that the
# tree leads (port_clock_leads, set at SS) is taken that much later, the lead scaled at another corner by the mean
# arrival of the top's other sinks against the tree's insertion target at SS.
set inside_share_limit 40.0
set between_share_limit 30.0
set top_share_limit 30.0
dict for {level times} $by_level {
  if {![dict exists $instances $level]} {
    continue
  }
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  check "skew inside $level" [expr {$spread <= $inside_share_limit}] \
    [format "%.1f ps over %d sinks, at most %.0f" $spread [llength $times] $inside_share_limit]
}
set partition_latest [lmap level [dict keys $level_root] { tcl::mathfunc::max {*}[dict get $by_level $level] }]
set between [expr {[tcl::mathfunc::max {*}$partition_latest] - [tcl::mathfunc::min {*}$partition_latest]}]
check "skew between partitions" [expr {$between <= $between_share_limit}] \
  [format "%.1f ps between the latest sinks of %d partitions, at most %.0f" $between [llength $partition_latest] \
    $between_share_limit]

# Find the led branch above each of the top's sinks
# The walk follows the clock's drivers towards the pin and stops at the first buffer named for a led branch
# (clock_BRANCH_ and the stage and number that the flow appends), at a clock gate or at the port.
proc led_branch {pin} {
  global port_clock_leads
  set net [get_nets -of_objects $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
    if {[regexp {^clock_(.+)_\d+$} [get_name $cell] -> branch] && [dict exists $port_clock_leads $branch]} {
      return $branch
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      return ""
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      stop "the clock driver [get_name $cell] of [get_full_name $pin] has [llength $inputs] inputs"
    }
    set net [get_nets -of_objects $inputs]
  }
  stop "no clock source found above [get_full_name $pin]"
}
set led_sinks {}
set unled_times {}
foreach {name arrival} $arrivals {
  if {[regexp {^([^/]+)/} $name -> owner] && [dict exists $instances $owner]} {
    continue
  }
  set branch [led_branch [get_pins [string map {[ \\[ ] \\]} $name]]]
  if {$branch eq ""} {
    lappend unled_times $arrival
  } else {
    dict lappend led_sinks $branch $arrival
  }
}
if {[llength $unled_times] == 0} {
  stop "every sink of the top lies under a led branch"
}
set unled_mean [expr {[tcl::mathop::+ {*}$unled_times] / [llength $unled_times]}]
set lead_scale [expr {$unled_mean / $clock_insertion_target}]
set scheduled $unled_times
puts $report [format "split: the top's sinks under no led branch: %d, %.1f to %.1f ps, mean %.1f ps, lead scale %.3f" \
  [llength $unled_times] [tcl::mathfunc::min {*}$unled_times] [tcl::mathfunc::max {*}$unled_times] $unled_mean \
  $lead_scale]
dict for {branch lead} $port_clock_leads {
  if {![dict exists $led_sinks $branch]} {
    stop "no sink of the top lies under the led branch $branch"
  }
  set times [dict get $led_sinks $branch]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "split: the top's sinks under %s: %d, %.1f to %.1f ps, %.1f ps ahead of the others' mean, scheduled %.1f" \
    $branch [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
    [expr {$unled_mean - $mean}] [expr {$lead * $lead_scale}]]
  lappend scheduled {*}[lmap time $times { expr {$time + $lead * $lead_scale} }]
}
set top_share [expr {[tcl::mathfunc::max {*}$scheduled] - [tcl::mathfunc::min {*}$scheduled]}]
check "skew of the top's own sinks" [expr {$top_share <= $top_share_limit}] \
  [format "%.1f ps over %d sinks against their scheduled arrival, at most %.0f (%.1f ps as they arrive)" \
    $top_share [llength $scheduled] $top_share_limit \
    [expr {[tcl::mathfunc::max {*}[dict get $by_level top]] - [tcl::mathfunc::min {*}[dict get $by_level top]]}]]

# Tabulate the insertion from the top's clock pin and from each partition's own pin
# Times count from the clock edge at the top pin, so they include the driving cell that the top's constraints put
# on every input.
set port_arrival [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
proc insertion_row {kind name times top_pin level_pin} {
  global report
  set least [tcl::mathfunc::min {*}$times]
  set largest [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts $report [format "%-9s %-50s %6d %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $kind $name [llength $times] \
    $level_pin [expr {$least - $top_pin}] [expr {$mean - $top_pin}] [expr {$largest - $top_pin}] \
    [expr {$least - $level_pin}] [expr {$mean - $level_pin}] [expr {$largest - $level_pin}]]
}
set title "insertion of the rising edge of clk at %s in ps, late arrival, from the top pin (%.1f ps) and the level's pin"
puts $report [format $title $corner $port_arrival]
puts $report [format "%-9s %-50s %6s %7s %8s %8s %8s %8s %8s %8s" kind name sinks pin_ps top_min top_mean top_max \
  pin_min pin_mean pin_max]
insertion_row top $top [dict get $by_level top] $port_arrival $port_arrival
foreach level [lsort [dict keys $level_root]] {
  insertion_row partition $level [dict get $by_level $level] $port_arrival [dict get $level_root $level]
}
foreach name [lsort $macro_sinks] {
  regexp {^([^/]+)/} $name -> level
  if {![dict exists $arrivals $name]} {
    puts $report "macro     $name unclocked"
    continue
  }
  insertion_row macro $name [list [dict get $arrivals $name]] $port_arrival [dict get $level_root $level]
}
insertion_row flat all [dict values $arrivals] $port_arrival $port_arrival
puts $report [format "skew %.1f ps over %d sinks" [expr {$latest - $earliest}] [dict size $arrivals]]
puts "flat: clock tree measured after [elapsed]"
