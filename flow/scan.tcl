# Scan swap and stitch

# Swap every flop for the scan flop of the same drive and threshold
# The scan flop has two more pins than the flop, so odb cannot swap the master in place.
proc scan_swap {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDFH* $name] || ![regexp {^(DFF|DHL|DLL)} $name]} continue
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
      error "scan: [$inst getName] is a $name, which has no scan twin"
    }
    set instance_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $instance_name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: swapped $swapped flops to scan flops"
  return $swapped
}

# Give a pin a net, creating one named after the pin if it has none
proc scan_net_of {iterm_or_bterm name} {
  set net [$iterm_or_bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm_or_bterm connect $net
  }
  return $net
}

# Stitch one chain by location, snaking through vertical strips
# The strip count is even, so the chain starts and ends on the south side near the scan ports.
# With no list of flops given, the chain takes every scan flop of the block.
proc scan_stitch {scan_in scan_out strip_width avoid_last {members {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set strips [expr {max(2, 2 * round($width / $strip_width / 2))}]
  set pitch [expr {$width / $strips}]

  # Sort flops into strips, alternately upward and downward
  if {[llength $members] == 0} {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend members $inst
      }
    }
  }
  set flops {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set strip [expr {min($strips - 1, int($x / $dbu / $pitch))}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend flops [list $strip $key $x $inst]
  }
  set order {}
  foreach flop [lsort -integer -index 0 [lsort -real -index 1 [lsort -integer -index 2 $flops]]] {
    lappend order [lindex $flop 3]
  }

  # Keep a synchronizer's first stage off the end of the chain
  set last [lindex $order end]
  if {[string match $avoid_last [$last getName]]} {
    set order [linsert [lrange $order 0 end-1] 0 $last]
  }

  # Connect scan_in, each flop's output to the next scan input, and the last output to scan_out
  set previous [scan_net_of [$block findBTerm $scan_in] $scan_in]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [scan_net_of [$inst findITerm QN] [$inst getName]_QN]
  }
  set port [$block findBTerm $scan_out]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL"} {
    scan_remove_idle_tie $tie_net
  }
  $port connect $previous
  puts "scan: stitched [llength $order] flops from $scan_in to $scan_out in $strips strips"
  return [llength $order]
}

# Remove a tie cell whose net has no load left
proc scan_remove_idle_tie {net} {
  if {[llength [$net getBTerms]] > 0} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
