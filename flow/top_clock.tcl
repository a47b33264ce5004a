# Top clock arrivals

# Read a partition's own insertion from its view
# The view gives the earliest and latest arrival of the rising clock at the partition's sinks, measured from its
# clock pin, as min_clock_tree_path and max_clock_tree_path.
proc view_insertion {file pin} {
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set first [lsearch -regexp $lines "^\\s*pin\\(\"?$pin\"?\\)"]
  if {$first < 0} {
    error "clock: no pin $pin in $file"
  }
  set insertion {}
  foreach side {min max} {
    set type [lsearch -start $first -regexp $lines "timing_type : ${side}_clock_tree_path"]
    set values [lsearch -start [expr {max($type, 0)}] -regexp $lines {values\("}]
    if {$type < 0 || $values < 0 || ![regexp {values\("([-0-9.]+)"\)} [lindex $lines $values] -> value]} {
      error "clock: no ${side}_clock_tree_path on $pin in $file"
    }
    lappend insertion $value
  }
  return $insertion
}

# Take the arrival of the rising core clock at a pin
proc clock_arrival {pin corner side} {
  set arrival ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp "^\\S+ $corner \\S+ clk \\^ \\(clock prop" [$path tag]]} {
      set arrival [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {$arrival eq ""} {
    error "clock: no clk arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Find each partition's clock pin
proc partition_clock_pins {} {
  global band_order
  set pins [dict create]
  foreach {instance orientation} $band_order {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      if {[sta::is_clock $pin]} {
        dict set pins $instance $pin
      }
    }
    if {![dict exists $pins $instance]} {
      error "clock: $instance has no clock pin"
    }
  }
  return $pins
}

# List the top's own register clock pins on the core clock
proc top_clock_sinks {} {
  global partitions
  set sinks {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [get_name [[$pin instance] cell]]
    if {$cell in $partitions || [string match ICG* $cell]} continue
    if {"clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} continue
    lappend sinks $pin
  }
  return $sinks
}

# Report the arrival at every partition and at the top's sinks
# A partition's sinks are its clock pin's arrival plus the insertion that its view in view_dir gives. All
# arrivals are taken at late delays.
proc report_clock_arrivals {file view_dir} {
  global out
  set block [ord::get_db_block]
  set pins [partition_clock_pins]
  set sinks [top_clock_sinks]
  sta::worst_slack_cmd max
  set stream [open $file w]
  puts $stream [format "%-7s %-12s %9s %9s %9s %9s %9s %9s" corner branch pin own_early own_late earliest latest mean]
  foreach {corner view_corner} {ss SS ff FF} {
    set partition_latest {}
    set all {}
    dict for {instance pin} $pins {
      set master [[[$block findInst $instance] getMaster] getName]
      set view [file dirname $out]/$master/$view_dir/${master}_$view_corner.lib
      lassign [view_insertion $view [get_name [$pin port]]] own_early own_late
      set arrival [clock_arrival $pin $corner max]
      set earliest [expr {$arrival + $own_early}]
      set latest [expr {$arrival + $own_late}]
      puts $stream [format "%-7s %-12s %9.1f %9.1f %9.1f %9.1f %9.1f %9s" $corner $instance $arrival $own_early \
        $own_late $earliest $latest -]
      lappend partition_latest $latest
      lappend all $earliest $latest
    }
    set times [lmap pin $sinks { clock_arrival $pin $corner max }]
    set first [tcl::mathfunc::min {*}$times]
    set last [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $stream [format "%-7s %-12s %9s %9s %9s %9.1f %9.1f %9.1f" $corner top - - - $first $last $mean]
    lappend all $first $last
    puts $stream [format "%-7s insertion %.1f, flat skew %.1f, between partitions %.1f, top %.1f, %d top sinks" $corner \
      [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
      [expr {[tcl::mathfunc::max {*}$partition_latest] - [tcl::mathfunc::min {*}$partition_latest]}] \
      [expr {$last - $first}] [llength $sinks]]
  }
  close $stream
  puts [exec cat $file]
}

# Stop on any unconstrained endpoint that the top's constraints do not leave open by design
# The func constraints set scan_in false and give the asynchronous reset pins no input delay, so the first flop
# or partition pin of each chain and the first stage of each reset synchronizer stay unconstrained.
proc check_top_constrained {allowed} {
  sta::redirect_string_begin
  set failed [catch {check_setup -unconstrained_endpoints -verbose} result]
  set messages [sta::redirect_string_end]
  if {$failed} {
    error $result
  }
  set open 0
  set unexpected {}
  foreach line [split $messages \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match "Warning*" $pin]} continue
    set matched 0
    foreach pattern $allowed {
      if {[string match $pattern $pin]} {
        set matched 1
        break
      }
    }
    if {$matched} {
      incr open
    } else {
      lappend unexpected $pin
    }
  }
  if {[llength $unexpected]} {
    puts -nonewline $messages
    error "constraints: [llength $unexpected] unconstrained endpoints found, first [lindex $unexpected 0]"
  }
  puts "constraints: every endpoint is constrained but $open left open by design"
}

# Report the register that the port budgets count from
proc report_port_reference {} {
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "clock: port budgets of [lindex [split $key ,] 0] count from [get_full_name $pin]"
  }
}

# Pick a delay cell for a shortfall at FF
# The table gives each cell's delay at FF into a light load, and the longest cell serves any larger shortfall.
proc delay_cell {shortfall} {
  global hold_cell_delays
  foreach {cell delay} $hold_cell_delays {
    if {$delay >= $shortfall} {
      return [list $cell $delay]
    }
  }
  return [list $cell $delay]
}

# Let shift-mode timing pass the clock through the clock gates
# In shift mode scan_en holds every clock gate's test enable at 1, and OpenSTA then passes no rising edge through
# the gate, so every register behind a gate is left untimed: the scan input of the APB chain was, and the shift
# hold repair found no path from scan_in[6] (sign-off, which times them, read -0.25 ps there, run top-signoff-5).
# A test enable set to 0 instead leaves the gate's enable free, so the clock passes as through an open gate, which
# is what the test enable does. This stands only in the flow's own shift sessions; the shift constraints keep
# scan_en at 1.
proc open_clock_gates_for_shift {} {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
  if {![llength $gates]} {
    error "clock: no clock gate found to open for shift timing"
  }
  set_case_analysis 0 [lmap gate $gates { get_pins [get_full_name $gate]/SE }]
  puts "clock: [llength $gates] clock gates timed as open in shift mode"
}

# Tell whether a vertical line at x stands clear of every strap span {a b} by the clearance
proc clear_of_straps {x straps clearance} {
  foreach strap $straps {
    lassign $strap a b
    if {$x > $a - $clearance && $x < $b + $clearance} {
      return 0
    }
  }
  return 1
}
