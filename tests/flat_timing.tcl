# Flat timing across the hierarchy

# Read the session's inputs
proc input {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    stop "$name is not set"
  }
  return $default
}

# Stop the session on an input that can't be read
proc stop {message} {
  puts "flat: FAIL $message"
  exit 1
}

set mode [input FLAT_MODE]
set corner [input FLAT_CORNER]
set out_dir [input FLAT_OUT build/own_checks/flat]/${mode}_$corner
set sdc [input FLAT_SDC constraints/jabiru_afd.$mode.sdc]
file mkdir $out_dir
set report [open $out_dir/timing.rpt w]
puts $report "mode $mode"
puts $report "corner $corner"
set results {}

# Record one check in the log and the report
proc check {name passed detail} {
  global report results
  set word [expr {$passed ? "PASS" : "FAIL"}]
  lappend results $passed
  puts "flat: $word $name: $detail"
  puts $report "check $word $name: $detail"
  flush $report
}

# Report the session's time so far
proc elapsed {} {
  return "[expr {[clock seconds] - $::start_time}] s"
}
set start_time [clock seconds]

# Read the cell and macro views of the corner
# One corner a session, because a view read at several corners mixes their clock arrivals.
source flow/jabiru_afd.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
if {$corner ni {SS FF}} {
  stop "corner $corner is neither SS nor FF"
}
suppress_msg 1212 1111
foreach vt {LVT RVT SLVT} {
  foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $family]
  }

  # Mend the clock gate's falling arc
  # The arc's condition disables the default arc, so a gate held open by scan_en passes no rising edge and
  # every register behind it goes untimed in shift mode. The copy drops the condition.
  set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set stream [open $platform/lib/NLDM/$name]
  set text [read $stream]
  close $stream
  set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1}]
  if {$mended eq $text} {
    stop "no clock gate arc to mend in $name"
  }
  file mkdir $out_dir/liberty
  set stream [open $out_dir/liberty/$name w]
  puts -nonewline $stream $mended
  close $stream
  read_liberty $out_dir/liberty/$name
}
foreach master $macro_masters {
  read_liberty $platform/lib/NLDM/$master.lib
}
puts "flat: $corner views read after [elapsed]"

# Link the top over the partition netlists
set netlists [list [input FLAT_TOP_NETLIST]]
foreach partition $partitions {
  lappend netlists [input FLAT_[string toupper [string map {afd_ ""} $partition]]_NETLIST]
}
foreach netlist $netlists {
  if {![file readable $netlist]} {
    stop "cannot read the netlist $netlist"
  }
  read_verilog $netlist
  puts $report "netlist $netlist"
}
sta::redirect_string_begin
link_design $top
set messages [sta::redirect_string_end]
puts -nonewline $messages

# Allow black boxes only for cells without logic
set missing [regexp -all -inline -line {module (\S+) not found} $messages]
set unknown [lsort -unique [lmap {line name} $missing { expr {[regexp {^(TAPCELL|FILLER|DECAP)} $name] ? [continue] : $name} }]]
check "netlists linked" [expr {[llength $unknown] == 0}] \
  "[llength [get_cells -hierarchical *]] instances, modules not found: [expr {[llength $unknown] ? $unknown : {none}}]"
puts "flat: linked after [elapsed]"

# Find the partition instances
set instances {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[get_property $cell ref_name] in $partitions} {
    dict set instances [get_full_name $cell] [get_property $cell ref_name]
  }
}
check "partition instances" [expr {[dict size $instances] == 5}] "[dict keys $instances]"

# Read the parasitics of every level
# A partition's parasitics are read once for each copy, under that copy's path.
set top_spef [input FLAT_TOP_SPEF]
set spef_files [list $top_spef ""]
dict for {instance partition} $instances {
  lappend spef_files [input FLAT_[string toupper [string map {afd_ ""} $partition]]_SPEF] $instance
}
sta::redirect_string_begin
foreach {spef path} $spef_files {
  if {![file readable $spef]} {
    sta::redirect_string_end
    stop "cannot read the parasitics $spef"
  }
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}
set messages [sta::redirect_string_end]
puts -nonewline $messages
foreach {spef path} $spef_files {
  puts $report "parasitics [expr {$path eq {} ? {top} : $path}] $spef"
}
set spef_warnings [regexp -all -line {^Warning} $messages]
check "parasitics read" [expr {$spef_warnings == 0}] "[expr {[llength $spef_files] / 2}] files with $spef_warnings warnings"

# Count loaded drivers without parasitics
# Drivers whose net has no load, such as unused inputs and dummy clock loads, have no parasitics in any layout.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set messages [sta::redirect_string_end]
set bare {}
foreach line [split $messages \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # Find a port's net by the port's name, as the netlists name them
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop "unparsed line in the annotation report: $line"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend bare $name
  }
}
check "parasitics complete" [expr {[llength $bare] == 0}] \
  "[llength $bare] loaded drivers without parasitics [lrange $bare 0 2]"
puts "flat: parasitics read after [elapsed]"

# Read the top constraints on the built tree
if {![file readable $sdc]} {
  stop "cannot read the constraints $sdc"
}
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$failed} {
  stop "$sdc: $message"
}
puts $report "constraints $sdc"
check "constraints read" [expr {![regexp -line {not found} $messages]}] "$sdc, [regexp -all -line {not found} $messages] objects match nothing"

# Derate the macros
# The SRAM has only a typical view, so it takes the 10% derate of the lane constraints, which the top's omit.
foreach master $macro_masters {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}
set_propagated_clock [all_clocks]

# Report slack and the worst paths
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
puts "flat: timed after [elapsed]"
check "setup" [expr {$setup_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
check "hold" [expr {$hold_wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.rpt

# Report the worst paths into and out of each partition
# The clock pin is left out, since paths through it are clock paths.
set crossing_files {}
dict for {instance partition} $instances {
  foreach direction {input output} {
    set pins [get_pins -filter "direction == $direction" $instance/*]
    set pins [lsearch -all -inline -not -exact $pins [get_pins $instance/clk]]
    foreach {delay word} {max setup min hold} {
      set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        check "$word across $instance ${direction}s" 0 "no path crosses"
        continue
      }
      set worst [lindex $ends 0]
      set slack [sta::time_sta_ui [$worst slack]]
      # Take the last clock pin ahead of the data as the startpoint, since the path begins at the clock source
      set start_pin ""
      foreach pin [lreverse [[$worst path] pins]] {
        if {$start_pin ne "" && ![sta::is_clock $pin]} {
          break
        }
        set start_pin [get_full_name $pin]
      }
      set end_pin [get_full_name [[$worst vertex] pin]]
      check "$word across $instance ${direction}s" [expr {$slack >= 0}] \
        [format "%.1f ps from %s to %s" $slack $start_pin $end_pin]
      report_checks -path_delay $delay -through $pins -group_path_count 3 -fields {slew cap fanout} -digits 1 \
        >> $out_dir/crossing_${word}_paths.rpt
    }
  }
}
puts "flat: crossings reported after [elapsed]"

# Measure the clock trees and the port budgets in the same session
source tests/clock_tree.tcl
source tests/clock_slew.tcl
source tests/port_budgets.tcl
close $report

# Summarize
set passed [llength [lsearch -all $results 1]]
set failed [expr {[llength $results] - $passed}]
puts "flat: $mode $corner [expr {$failed ? {FAIL} : {PASS}}], reports in $out_dir"
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
