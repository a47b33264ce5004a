# Jabiru-AFD top hold repair on the routed layout

source flow/kit.tcl
source flow/top_clock.tcl

# Choose the pass
# The extract pass extracts the routed layout's parasitics in a session of its own and writes nothing else, since
# extraction drops the router's patches from the session's database, and a database written or routed after it
# breaks those nets (the router stopped on rst_n with a connectivity break, run top-eco-2). The shift pass repairs
# the scan-in paths that only shift mode times and writes the placed cells. The func pass then repairs the
# functional hold misses, with setup checked in func mode, and routes every touched net. Both time on the extract
# pass's parasitics.
set pass $::env(ECO_PASS)
if {$pass ni {extract shift func}} {
  error "eco: ECO_PASS is $pass, not extract, shift or func"
}
read_db $out/[dict get {extract 7_route.odb shift 7_route.odb func 7_eco_shift.odb} $pass]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time the partitions by their final views
foreach partition $partitions {
  set views [file dirname $out]/$partition/$final_view_dir
  read_liberty -corner ss $views/${partition}_SS.lib
  read_liberty -corner ff $views/${partition}_FF.lib
}

# Time on extracted parasitics
# Nets that the shift pass added carry no wires yet, so they are timed by their pins alone.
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
read_constraints constraints/$top.$pass.sdc
if {$pass eq "shift"} {
  open_clock_gates_for_shift
}
set_propagated_clock [all_clocks]
report_stage_timing eco_${pass}_before

# List the endpoints that miss hold by the margin at either corner
proc hold_misses {margin} {
  set misses [dict create]
  foreach corner {ss ff} {
    foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max $margin] {
      set pin [get_property $end endpoint]
      set slack [get_property $end slack]
      set name [get_full_name $pin]
      if {![dict exists $misses $name] || $slack < [lindex [dict get $misses $name] 1]} {
        dict set misses $name [list $pin $slack [get_full_name [get_property $end startpoint]]]
      }
    }
  }
  return $misses
}

# Delay each miss at its endpoint
# In the shift pass only scan inputs and paths from the scan-in ports are taken, since the functional setup of a
# data pin is not timed there. A cell is added only where the endpoint's setup slack at SS covers about three
# times its FF delay and a reserve.
set added {}
set skipped 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set misses [hold_misses $eco_hold_margin]
  set count 0
  dict for {name miss} $misses {
    lassign $miss pin slack start
    if {$pass eq "shift" && ![string match */SI $name] && ![string match scan_in* $start]} continue
    lassign [delay_cell [expr {$eco_hold_margin - $slack}]] cell delay
    set setup [get_property $pin slack_max]
    if {$pass eq "func" && $setup < 3 * $delay + $eco_setup_reserve} {
      puts [format "eco: %s misses hold by %.1f ps, but its setup slack is %.1f ps" $name $slack $setup]
      incr skipped
      continue
    }
    if {!$eco_reroute} {
      puts [format "eco: %s misses the hold margin by %.1f ps from %s, no delay cell without a second route" $name \
        [expr {$eco_hold_margin - $slack}] $start]
      continue
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set suffix "${pass}_${round}_[llength $added]"
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name eco_hold_$suffix -net_name eco_hold_net_$suffix]
    lappend added [get_full_name $buffer]
    incr count
  }
  puts [format "eco: %s round %d, %d endpoints under the margin, %d delay cells added" $pass $round \
    [dict size $misses] $count]
  if {$count == 0} break
}
puts "eco: [llength $added] delay cells in the $pass pass, $skipped endpoints left for setup"

# Slow the paths of the remaining misses by threshold flavour
# Without a second route, a functional miss is taken by swapping one cell on its path for its twin of the next
# slower flavour (SL to L, L to R), which has the same footprint and pins, so every routed wire stays as it is.
# Walking back from the endpoint along the least hold slack, the first cell is taken whose worst setup slack
# covers the reserve, one a miss a round.
proc flavour_twin {master steps} {
  foreach {from to} $steps {
    if {[string match *$from $master]} {
      set twin [string range $master 0 end-[string length $from]]$to
      if {[get_lib_cells -quiet */$twin] ne {}} {
        return $twin
      }
      return {}
    }
  }
  return {}
}
# Walk back from an endpoint for the first cell with a twin in the given direction whose other check keeps its
# reserve: slower twins on the least hold slack with setup kept, faster twins on the least setup slack with hold kept
proc cell_on_path {pin direction} {
  global eco_setup_reserve eco_hold_reserve partitions
  if {$direction eq "slower"} {
    lassign [list {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} slack_max $eco_setup_reserve slack_min] \
      steps kept reserve followed
  } else {
    lassign [list {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} slack_min $eco_hold_reserve slack_max] \
      steps kept reserve followed
  }
  set current $pin
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {$master in $partitions} {
      return {}
    }
    set twin [flavour_twin $master $steps]
    if {$twin ne {} && [get_property $driver $kept] > $reserve} {
      return [list $cell $twin]
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]} {
      return {}
    }
    # Follow the input with the least slack of the check being repaired
    set current {}
    set least 1e30
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [get_property $input $followed]
      if {$slack < $least} {
        set least $slack
        set current $input
      }
    }
    if {$current eq {}} {
      return {}
    }
  }
  return {}
}

# Swap the capturing register for its slower twin where its data path has no cell left to slow
# In run rel-4 two descriptor inputs kept -0.14 and -0.01 ps of hold at FF after their input buffers and delay
# cells had all been swapped to R; their station registers in R instead of L hold them by +1.7 and +1.9 ps, with
# setup from the register's outputs over 179 ps. The register is taken only where the setup slack of its outputs
# keeps the reserve, and the swap is undone unless the endpoint's hold slack grows.
proc slower_capture_register {pin slack} {
  global eco_setup_reserve
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(DFF|SDF)} $master]} {
    return {}
  }
  set twin [flavour_twin $master {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}]
  if {$twin eq {}} {
    return {}
  }
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set setup [get_property $output slack_max]
    if {[string is double -strict $setup] && $setup <= $eco_setup_reserve} {
      return {}
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  set after [get_property $pin slack_min]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  if {$after <= $slack} {
    return {}
  }
  return [list $cell $twin]
}

# Swap the capturing register of a setup share for its faster twin where the top's cells of its path are spent
# The lanes' busy paths end at the root gates' enable registers beside the clock pin, whose clock comes about 87 ps
# before the lanes' registers' at SS, and their top-side cells can all be SLVT buffers after the long-wire repair.
# An enable register in SLVT for LVT sets up about 5 ps sooner and keeps over 35 ps of hold at FF on its data and
# its output. The register is taken where the hold slack of its data pin and its outputs keeps the reserve after the
# swap; the caller keeps the swap only where the share's slack grows.
proc faster_capture_register {end} {
  global eco_hold_reserve partitions
  set data [lindex [[$end path] pins] 0]
  set cell [get_cells -of_objects $data]
  set master [get_property $cell ref_name]
  if {$master in $partitions || ![regexp {^(DFF|SDF)} $master]} {
    return {}
  }
  set twin [flavour_twin $master {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
  if {$twin eq {}} {
    return {}
  }
  replace_cell $cell [lindex [get_lib_cells */$twin] 0]
  set kept 1
  foreach pin [concat [list $data] [get_pins -of_objects $cell -filter "direction == output"]] {
    set hold [get_property $pin slack_min]
    if {[string is double -strict $hold] && $hold <= $eco_hold_reserve} {
      set kept 0
    }
  }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  if {!$kept} {
    return {}
  }
  return [list $cell $twin]
}

# Balance the top's own branches on the extracted layout by threshold flavour
# The clock tree balances the top's branches on placement estimates, and routing then moves them apart: in the
# rebuild rel-8 the branches with no lead spread 34.7 ps at SS once routed (channel 3's trunks, on M7 above the
# partitions, at 489 ps; the east column's segments 3 and 4, whose trunks run beside the column's crowded signal
# wires, at up to 523.9 ps), where the tree had held them within about 15 ps, against the top's 30 ps share of the
# skew (the specification, Clock tree). Each branch that starts early against its schedule (its arrival plus its
# lead) has the buffers of its own trunk swapped one at a time, from the root outward, for their twins of the next
# slower flavour, which keep the footprint and pins, so that no wire moves. A swap is kept while the branch's
# latest sink stays no later than the latest branch; the branch stops once its earliest sink is within
# eco_clock_spread_aim of the latest. The partitions' trunks are balanced first, on their latest sinks (the clock
# pin's arrival and the view's own latest insertion), to within eco_partition_spread_aim of the earliest, by faster
# twins on the late ones, since a later partition clock takes the partitions further from the top's registers that
# their port budgets meet (trial t1 broke 7 rows with the later pins, against 6 in rel-8): in trial
# t1 the trunks of u_lane1, u_fairshare and u_lane2, in the strap-free columns at x = 54.6 to 56.8 um, carried
# about 6 fF of coupling to signal wires on their neighbouring tracks (10.4 fF against 6.5 on the same length in
# rel-8, whose trunks stood beside the straps), and the partitions' latest sinks spread 31.8 ps at SS against
# their 30 ps share.
proc top_branch_chains {} {
  set block [ord::get_db_block]
  set top_root [$block findInst clock_top]
  if {$top_root eq "NULL"} {
    set top_root {}
    foreach inst [$block getInsts] {
      if {[regexp {^clock_top\d*$} [$inst getName]]} {
        set top_root $inst
      }
    }
  }
  if {$top_root eq {}} {
    error "eco: no clock_top buffer found for the clock balance"
  }
  set chains [dict create]
  foreach iterm [[[$top_root findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^clock_(.+)_0\d*$} [$inst getName] -> group]} {
      error "eco: clock_top drives [$inst getName], which starts no branch"
    }
    set chain {}
    while {1} {
      lappend chain $inst
      if {[string match ICG* [[$inst getMaster] getName]]} break
      set loads [lmap it [[[$inst findITerm Y] getNet] getITerms] { expr {[$it isInputSignal] ? $it : [continue]} }]
      if {[llength $loads] != 1} break
      set next [[lindex $loads 0] getInst]
      if {![regexp {^(BUF|ICG)} [[$next getMaster] getName]]} break
      set inst $next
    }
    dict set chains $group $chain
  }
  return $chains
}
# Assign the top's sinks to the branch whose chain lies above them
proc top_branch_sinks {chains} {
  set owner [dict create]
  dict for {group chain} $chains {
    foreach inst $chain {
      dict set owner [$inst getName] $group
    }
  }
  set sinks [dict create]
  foreach pin [top_clock_sinks] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver {}
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
          set driver [$it getInst]
        }
      }
      if {$driver eq {}} {
        error "eco: [get_full_name $pin] lies under no top branch"
      }
      if {[dict exists $owner [$driver getName]]} {
        dict lappend sinks [dict get $owner [$driver getName]] $pin
        break
      }
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      set net [$input getNet]
    }
  }
  return $sinks
}
proc branch_window {pins lead} {
  sta::worst_slack_cmd max
  set times [lmap pin $pins { clock_arrival $pin ss max }]
  return [list [expr {[tcl::mathfunc::min {*}$times] + $lead}] [expr {[tcl::mathfunc::max {*}$times] + $lead}]]
}
# Swap a chain's buffers one at a time for twins of another flavour to bring a branch towards a bound
# The measure returns the branch's earliest and latest sink. Slower twins are taken while the branch's earliest sink
# lies more than the aim before the bound (the latest branch), and a swap is kept while its latest sink stays no
# later than the bound; faster twins while its latest sink lies more than the aim after the bound (the earliest
# branch), and a swap is kept while its earliest sink stays no earlier than the bound.
proc balance_chain {chain measure bound aim direction} {
  global balanced
  set steps [dict get {
    slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
    faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
  } $direction]
  lassign [{*}$measure] early late
  foreach inst $chain {
    if {$direction eq "slower" ? $early >= $bound - $aim : $late <= $bound + $aim} break
    set master [[$inst getMaster] getName]
    set twin [flavour_twin $master $steps]
    if {$twin eq {}} continue
    set cell [get_cells [$inst getName]]
    replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    lassign [{*}$measure] new_early new_late
    if {$direction eq "slower" ? $new_late > $bound : $new_early < $bound} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      continue
    }
    lappend balanced [list [$inst getName] $master $twin]
    lassign [list $new_early $new_late] early late
  }
  return [list $early $late]
}

# Find each partition's trunk, from its root gate to its clock pin
proc partition_chains {} {
  set chains [dict create]
  dict for {instance pin} [partition_clock_pins] {
    set chain {}
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
      set driver {}
      foreach it [$net getITerms] {
        if {[$it isOutputSignal]} {
          set driver [$it getInst]
        }
      }
      if {$driver eq {}} {
        error "eco: the clock pin of $instance has no root gate above it"
      }
      if {[string match ICG* [[$driver getMaster] getName]]} break
      set chain [linsert $chain 0 $driver]
      set net [[$driver findITerm A] getNet]
    }
    dict set chains $instance $chain
  }
  return $chains
}
# The latest sink of a partition: its clock pin's arrival and its own latest insertion from its view
proc partition_window {pin own_late} {
  sta::worst_slack_cmd max
  set latest [expr {[clock_arrival $pin ss max] + $own_late}]
  return [list $latest $latest]
}

set balanced {}
if {$pass eq "func" && !$eco_reroute} {
  set stream [open $out/reports/eco_func_clock_balance.txt w]

  # Partitions first, on their latest sinks
  set pins [partition_clock_pins]
  set chains [partition_chains]
  set windows [dict create]
  dict for {instance pin} $pins {
    set master [[[$block findInst $instance] getMaster] getName]
    set own_late [lindex [view_insertion [file dirname $out]/$master/$final_view_dir/${master}_SS.lib \
      [get_name [$pin port]]] 1]
    dict set windows $instance [list $pin $own_late]
  }
  set earliest [tcl::mathfunc::min {*}[lmap {instance window} $windows { lindex [partition_window {*}$window] 1 }]]
  puts $stream [format "earliest partition's latest sink at SS: %.1f ps, aim %.1f ps" $earliest $eco_partition_spread_aim]
  dict for {instance window} $windows {
    set before [lindex [partition_window {*}$window] 1]
    set after [lindex [balance_chain [dict get $chains $instance] [list partition_window {*}$window] $earliest \
      $eco_partition_spread_aim faster] 1]
    puts $stream [format "%-24s latest sink %6.1f ps before, %6.1f ps after" $instance $before $after]
  }

  # Then the top's own branches, against their schedule
  set chains [top_branch_chains]
  set branch_sinks [top_branch_sinks $chains]
  set leads [dict create]
  dict for {group pins} $branch_sinks {
    dict set leads $group [expr {[dict exists $port_clock_leads $group] ? [dict get $port_clock_leads $group] : 0.0}]
  }
  set latest [tcl::mathfunc::max {*}[lmap {group pins} $branch_sinks { lindex [branch_window $pins [dict get $leads $group]] 1 }]]
  puts $stream [format "latest top branch against its schedule at SS: %.1f ps, aim %.1f ps" $latest $eco_clock_spread_aim]
  dict for {group pins} $branch_sinks {
    set before [branch_window $pins [dict get $leads $group]]
    set after [balance_chain [dict get $chains $group] [list branch_window $pins [dict get $leads $group]] $latest \
      $eco_clock_spread_aim slower]
    puts $stream [format "%-24s %4d sinks, %6.1f to %6.1f ps before, %6.1f to %6.1f ps after" $group [llength $pins] \
      {*}$before {*}$after]
  }
  foreach item $balanced {
    puts $stream "swap [join $item { }]"
  }
  close $stream
  puts [exec cat $out/reports/eco_func_clock_balance.txt]
  sta::find_timing -full_update
}

# Speed the paths of setup misses by threshold flavour
# A routed top can miss setup by a few ps where global route had met it: the top of run top-route-10 (run top-eco-7)
# read -7.6 ps at SS on the path from u_lane2/busy through three long-wire buffers to
# u_clocks.gate_enable[2]_reg, which flat timing had already shown as the top's most critical (+2.3 ps in run
# flat-6). Such a miss is taken before the hold swaps by swapping one cell on its path for its twin of the next
# faster flavour (R to L, L to SL), with the same footprint and pins, so no wire moves. Walking back from the
# endpoint along the least setup slack, the first cell is taken whose worst hold slack at FF covers
# eco_hold_reserve, one a miss a round.
set sped {}
if {$pass eq "func" && !$eco_reroute} {
  for {set round 0} {$round < $eco_setup_rounds} {incr round} {
    set count 0
    foreach end [find_timing_paths -path_delay max -corner ss -group_path_count 2000 -endpoint_path_count 1 \
        -slack_max 0] {
      set pin [get_property $end endpoint]
      set name [get_full_name $pin]
      set slack [get_property $pin slack_max]
      if {$slack >= 0} continue
      set choice [cell_on_path $pin faster]
      if {$choice eq {}} {
        puts [format "eco: %s misses setup by %.1f ps and has no cell left to speed" $name [expr {-$slack}]]
        continue
      }
      lassign $choice cell twin
      set from [get_property $cell ref_name]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      lappend sped [list [get_full_name $cell] $from $twin]
      puts [format "eco: %s misses setup by %.1f ps, %s swapped from %s to %s" $name [expr {-$slack}] \
        [get_full_name $cell] $from $twin]
      incr count
    }
    puts "eco: setup swap round $round, $count cells sped"
    if {$count == 0} break
  }
  # The worst slack that the swaps leave is read after a full update: read incrementally after replace_cell it gave
  # -4,254.7 ps on a layout whose worst path met setup (run top-eco-7).
  sta::find_timing -full_update
  report_corner_slack $out/reports/eco_func_sped_corners.txt
}

set swapped {}
set setup_before_hold_swaps [sta::worst_slack -max -corner ss]
if {$pass eq "func" && !$eco_reroute} {
  for {set round 0} {$round < $eco_rounds} {incr round} {
    set count 0
    dict for {name miss} [hold_misses $eco_hold_margin] {
      lassign $miss pin slack start
      set choice [cell_on_path $pin slower]
      if {$choice eq {}} {
        set choice [slower_capture_register $pin $slack]
      }
      if {$choice eq {}} {
        puts [format "eco: %s misses the hold margin by %.1f ps and has no cell left to slow" $name \
          [expr {$eco_hold_margin - $slack}]]
        continue
      }
      lassign $choice cell twin
      set from [get_property $cell ref_name]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      lappend swapped [list [get_full_name $cell] $from $twin]
      puts [format "eco: %s misses the hold margin by %.1f ps, %s swapped from %s to %s" $name \
        [expr {$eco_hold_margin - $slack}] [get_full_name $cell] $from $twin]
      incr count
    }
    puts "eco: swap round $round, $count cells slowed"
    if {$count == 0} break
  }
  sta::find_timing -full_update
  report_corner_slack $out/reports/eco_func_swapped_corners.txt
  # The hold swaps must not make setup worse than they found it; a miss that the setup swaps left is reported
  # and judged at sign-off.
  set setup_after [sta::worst_slack -max -corner ss]
  if {[llength $swapped] > 0 && $setup_after < 0 && $setup_after < $setup_before_hold_swaps} {
    error "eco: the hold swaps take setup from $setup_before_hold_swaps to $setup_after ps"
  }
  if {$setup_after < 0} {
    puts [format "eco: setup stays at %.1f ps at SS" $setup_after]
  }
}

# Keep the top's side of each partition pin within its port budget
# The partitions' constraints budget each port against the mean arrival of their registers, and flat timing judges
# both sides (the specification, Port budgets). In rel-8 and trial t2 sign-off met setup and hold everywhere while
# flat timing broke 6 and 7 budget rows on the top's side by 1.2 to 18.2 ps: the lanes' busy to the root gates'
# enable registers through three long-wire buffers and an OR3x1 in R, and the fair-share station's return class
# through a BUFx3 in R. The views cannot tell the top's share: their clock latency inside a partition differs from
# flat timing's by up to about 12 ps (trial t3 read the descriptor inputs' hold share 11.6 ps better on the views),
# so the shares are taken from flat sessions of the layout as it stands, the project's own flat timing with its
# budget check, at SS for setup and FF for hold. A pin whose share falls under eco_budget_margin has the cells of the
# top's part of its worst path swapped one at a time, nearest the pin first, for faster twins (setup) or slower ones
# (hold), keeping the other check's reserve as the swaps above do, until its slack through the pin on the views has
# grown by the shortfall. A shortfall larger than eco_budget_reach is left to the report, since a few flavour swaps
# cannot take it: fs_rsp_valid[0] to the root gates' enable registers missed by about 78 ps at SS before the enable
# logic moved to the root with its registers.
proc budget_flat_shares {round} {
  global out partitions eco_budget_threads
  set physical_masters {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_masters [$master getName]
      }
    }
  }
  set dir $out/eco_budget/round_$round
  file delete -force $dir
  file mkdir $dir
  set netlist $dir/jabiru_afd.v
  write_verilog -remove_cells $physical_masters $netlist
  set environment [list FLAT_MODE=func FLAT_OUT=$dir FLAT_TOP_NETLIST=$netlist FLAT_TOP_SPEF=$out/7_eco_route.spef]
  foreach partition $partitions {
    set key [string toupper [string map {afd_ ""} $partition]]
    lappend environment FLAT_${key}_NETLIST=[file dirname $out]/$partition/8_final.v \
      FLAT_${key}_SPEF=[file dirname $out]/$partition/8_final.spef
  }
  # Both corners run side by side; a session exits 1 when any of its checks fails, which a broken budget row does,
  # so each is judged by its share list being complete instead.
  set script ""
  foreach corner {SS FF} {
    append script "env $environment FLAT_CORNER=$corner sta -no_splash -threads $eco_budget_threads -exit " \
      "tests/flat_timing.tcl > $dir/flat_$corner.log 2>&1 & "
  }
  append script "wait"
  exec sh -c $script
  set shares [dict create]
  foreach corner {SS FF} check {setup hold} {
    set file $dir/func_$corner/port_shares.rpt
    if {![file readable $file]} {
      error "eco: the flat session at $corner wrote no $file, see $dir/flat_$corner.log"
    }
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[lindex $lines end] ne "end"} {
      error "eco: $file stops before its end, see $dir/flat_$corner.log"
    }
    foreach line [lrange $lines 0 end-1] {
      if {[regexp {^#} $line]} continue
      if {[llength $line] != 5 || [lindex $line 3] ne $check || ![string is double -strict [lindex $line 4]]} {
        error "eco: unparsed line in $file: $line"
      }
      lassign $line pin group direction - slack
      dict set shares "$pin $check" $slack
    }
  }
  return $shares
}
# The worst path through a partition pin for a check, as a path end, or {} where none is timed
proc budget_path {pin check} {
  lassign [expr {$check eq "setup" ? {max ss} : {min ff}}] delay corner
  set side [expr {[get_property $pin direction] eq "input" ? "-to" : "-through"}]
  return [lindex [find_timing_paths -path_delay $delay -corner $corner $side $pin -group_path_count 1 \
    -sort_by_slack] 0]
}
proc budget_slack {pin check} {
  set end [budget_path $pin $check]
  return [expr {$end eq {} ? {} : [sta::time_sta_ui [$end slack]]}]
}
# The cells of the top's part of a path, nearest the partition pin first
# The path's pins run from its end to its start. An input pin of a partition ends the path, so the top's part lies
# before it; for an output pin it lies after it, up to the endpoint. Clock pins and the partitions' own cells are
# left out.
proc budget_cells {end pin} {
  global partitions
  set pins [[$end path] pins]
  set index [lsearch -exact $pins $pin]
  if {$index < 0} {
    return {}
  }
  if {[get_property $pin direction] eq "input"} {
    set part [lrange $pins [expr {$index + 1}] end]
  } else {
    set part [lreverse [lrange $pins 0 [expr {$index - 1}]]]
  }
  set cells {}
  foreach other $part {
    if {[get_property $other direction] ne "output" || [sta::is_clock $other]} continue
    set cell [get_cells -of_objects $other]
    if {[get_property $cell ref_name] in $partitions} {
      break
    }
    lappend cells [list $cell $other]
  }
  return $cells
}
# Place a partition's clock within its hold window
# A partition's input hold shares (the top launches, the partition captures) and its output hold shares (the
# partition launches, the top captures) move in opposite ways with the partition's clock, and the two leave it a
# window of about 10 ps against the top's registers at FF: the fair-share partition's fs_req_* input hold and
# fs_rsp_* output hold shares read 1.8 and 8.2 ps in run rel-11, and 14.4 and -4.4 ps in run rel-12, whose routed
# trunk brought its clock pin 25 ps earlier at SS (333.0 against 358.5 ps). No cell of the top's side of an output
# that drives a station register directly can take the shortfall. So before the budget rounds, a partition whose
# hold shares on one side fall under eco_budget_margin while the other side has room has its trunk's buffers
# swapped one at a time, from the root outward, for slower twins (a late clock, for its outputs) or faster ones (an
# early clock, for its inputs), towards the middle of the window at FF. The shift is bounded so that the setup shares
# that a shift takes from (the outputs' for a later clock, the inputs' for an earlier one) keep the margin, scaled
# from FF to SS by the clock pin's arrivals, and at most eco_partition_shift_max. A swap is undone where it takes the
# partitions' latest sinks at SS, as the clock balance above counts them, more than eco_partition_shift_spread apart:
# in run rel-13 the four swaps from L to R on the fair-share partition's trunk moved its clock pin 9.8 ps later at FF
# and about 34 ps at SS, and flat timing read 38.7 ps between the partitions' latest sinks at SS against their 30 ps
# share. Only flavours change, so no wire moves.
proc partition_ff_window {pin} {
  sta::worst_slack_cmd min
  set arrival [clock_arrival $pin ff min]
  return [list $arrival $arrival]
}
# The spread of the partitions' latest sinks at SS, as the clock balance above counts them
proc partition_ss_spread {windows} {
  set latest [lmap {instance window} $windows { lindex [partition_window {*}$window] 1 }]
  return [expr {[tcl::mathfunc::max {*}$latest] - [tcl::mathfunc::min {*}$latest]}]
}
set clock_shifted {}
if {$pass eq "func" && !$eco_reroute} {
  sta::find_timing -full_update
  set shares [budget_flat_shares clock]
  set stream [open $out/reports/eco_func_partition_clocks.txt w]
  puts $stream "margin $eco_budget_margin ps, shifts of at most $eco_partition_shift_max ps, shares from flat\
    sessions in $out/eco_budget/round_clock"
  set balanced_before [llength $balanced]
  set chains [partition_chains]
  dict for {instance pin} [partition_clock_pins] {
    set worst [dict create]
    foreach key {input_hold output_hold input_setup output_setup} {
      dict set worst $key 1e9
    }
    dict for {key slack} $shares {
      lassign $key name check
      if {![string match $instance/* $name]} continue
      set direction [get_property [get_pins $name] direction]
      if {$direction ni {input output}} continue
      set side ${direction}_$check
      dict set worst $side [expr {min([dict get $worst $side], $slack)}]
    }
    lassign [list [dict get $worst input_hold] [dict get $worst output_hold] [dict get $worst input_setup] \
      [dict get $worst output_setup]] in_hold out_hold in_setup out_setup
    sta::worst_slack_cmd max
    set ss [clock_arrival $pin ss max]
    set ff [lindex [partition_ff_window $pin] 0]
    set scale [expr {$ss / $ff}]
    # A positive shift makes the partition's clock later at FF
    set shift 0.0
    if {$out_hold < $eco_budget_margin && $in_hold > $eco_budget_margin} {
      set shift [expr {min(($in_hold - $out_hold) / 2.0, ($out_setup - $eco_budget_margin) / $scale)}]
    } elseif {$in_hold < $eco_budget_margin && $out_hold > $eco_budget_margin} {
      set shift [expr {-min(($out_hold - $in_hold) / 2.0, ($in_setup - $eco_budget_margin) / $scale)}]
    }
    puts $stream [format "%-12s hold in %.1f out %.1f ps, setup in %.1f out %.1f ps, pin %.1f ps at FF, shift %.1f ps" \
      $instance $in_hold $out_hold $in_setup $out_setup $ff $shift]
    set shift [expr {max(-$eco_partition_shift_max, min($eco_partition_shift_max, $shift))}]
    if {abs($shift) < 1.0} continue
    set tolerance 1.0
    set target [expr {$ff + $shift}]
    set steps [expr {$shift > 0 ? {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} :
      {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}}]
    set now $ff
    foreach inst [dict get $chains $instance] {
      if {$shift > 0 ? $now >= $target - $tolerance : $now <= $target + $tolerance} break
      set master [[$inst getMaster] getName]
      set twin [flavour_twin $master $steps]
      if {$twin eq {}} continue
      set cell [get_cells [$inst getName]]
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      set moved [lindex [partition_ff_window $pin] 0]
      set spread [partition_ss_spread $windows]
      if {($shift > 0 ? $moved > $target + $tolerance : $moved < $target - $tolerance) ||
          $spread > $eco_partition_shift_spread} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        puts $stream [format "%-12s %s to %s left: clock pin %.1f ps at FF, partitions' latest sinks spread %.1f ps\
          at SS" $instance [$inst getName] $twin $moved $spread]
        continue
      }
      lappend balanced [list [$inst getName] $master $twin]
      set now $moved
    }
    set after [lindex [partition_ff_window $pin] 0]
    lappend clock_shifted [list $instance $ff $after]
    puts $stream [format "%-12s clock pin %.1f ps before, %.1f ps after at FF, aim %.1f ps" $instance $ff $after $target]
  }
  foreach item [lrange $balanced $balanced_before end] {
    puts $stream "swap [join $item { }]"
  }
  close $stream
  puts [exec cat $out/reports/eco_func_partition_clocks.txt]
  sta::find_timing -full_update
}

set budget_swapped {}
if {$pass eq "func" && !$eco_reroute} {
  sta::find_timing -full_update
  set stream [open $out/reports/eco_func_budgets.txt w]
  puts $stream "margin $eco_budget_margin ps, reach $eco_budget_reach ps, shares from flat sessions in $out/eco_budget"
  for {set round 0} {$round <= $eco_budget_rounds} {incr round} {
    set shares [budget_flat_shares $round]
    set misses [dict filter $shares script {key slack} { expr {$slack < $eco_budget_margin} }]
    puts $stream "round $round: [dict size $shares] shares, [dict size $misses] under the margin"
    dict for {key slack} $misses {
      puts $stream [format "round %d: share %s %.1f ps" $round $key $slack]
    }
    if {[dict size $misses] == 0 || $round == $eco_budget_rounds} break
    set count 0
    dict for {key slack} $misses {
      lassign $key name check
      set shortfall [expr {$eco_budget_margin - $slack}]
      set pin [get_pins $name]
      # Beyond the reach only the capturing register of an output's setup share is tried
      set beyond [expr {$shortfall > $eco_budget_reach}]
      if {$beyond && ($check ne "setup" || [get_property $pin direction] ne "output")} {
        puts $stream [format "round %d: %s %s is %.1f ps short, beyond reach" $round $name $check $shortfall]
        continue
      }
      set end [budget_path $pin $check]
      if {$end eq {}} {
        puts $stream "round $round: $name $check has no path through it on the views"
        continue
      }
      set start [sta::time_sta_ui [$end slack]]
      lassign [expr {$check eq "setup" ? [list {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} slack_min \
        $eco_hold_reserve] : [list {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} slack_max \
        $eco_setup_reserve]}] steps kept reserve
      set gained 0.0
      set candidates {}
      if {!$beyond} {
        set candidates [budget_cells $end $pin]
      }
      foreach candidate $candidates {
        if {$gained >= $shortfall} break
        lassign $candidate cell driver
        set master [get_property $cell ref_name]
        set twin [flavour_twin $master $steps]
        set other [get_property $driver $kept]
        if {$twin eq {} || ![string is double -strict $other] || $other <= $reserve} continue
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
        set now [budget_slack $pin $check]
        if {$now eq {} || $now <= $start + $gained} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          continue
        }
        set gained [expr {$now - $start}]
        lappend budget_swapped [list [get_full_name $cell] $master $twin]
        puts $stream [format "round %d: %s %s, %.1f ps short, %s swapped from %s to %s, %.1f ps gained" $round \
          $name $check $shortfall [get_full_name $cell] $master $twin $gained]
        incr count
      }
      if {$gained < $shortfall && $check eq "setup" && [get_property $pin direction] eq "output"} {
        set end [budget_path $pin $check]
        set choice {}
        if {$end ne {}} {
          set choice [faster_capture_register $end]
        }
        if {$choice ne {}} {
          lassign $choice cell twin
          set master [get_property $cell ref_name]
          replace_cell $cell [lindex [get_lib_cells */$twin] 0]
          set now [budget_slack $pin $check]
          if {$now eq {} || $now <= $start + $gained} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
          } else {
            set gained [expr {$now - $start}]
            lappend budget_swapped [list [get_full_name $cell] $master $twin]
            puts $stream [format \
              "round %d: %s %s, %.1f ps short, capturing register %s swapped from %s to %s, %.1f ps gained" \
              $round $name $check $shortfall [get_full_name $cell] $master $twin $gained]
            incr count
          }
        }
      }
      if {$gained < $shortfall} {
        set note [expr {$beyond ? ", beyond the reach of the path's cells" : ""}]
        puts $stream [format "round %d: %s %s keeps %.1f of its %.1f ps shortfall%s, no cell left to swap" $round \
          $name $check [expr {$shortfall - $gained}] $shortfall $note]
      }
    }
    puts $stream "round $round: $count cells swapped"
    puts "eco: budget round $round, [dict size $misses] shares under the margin, $count cells swapped"
    sta::find_timing -full_update
    if {$count == 0} break
  }
  close $stream
  report_corner_slack $out/reports/eco_func_budget_corners.txt
  puts [exec tail -40 $out/reports/eco_func_budgets.txt]
}

# Repair the slew that extraction shows
# Global route estimates some long M7 nets well below their extracted slew, so the functional pass repairs slew on
# the extracted parasitics as well, with the case analysis on the scan enable lifted. Each cell that the repair adds
# or resizes is legalized and routed with the delay cells.
set slew_cells {}
# Without a second route, a pin whose extracted slew comes within eco_slew_margin percent of the limit has the driver
# of its net swapped for its twin of the next faster flavour, which drives harder on the same footprint and pins,
# where the driver's hold slack keeps eco_hold_reserve: in trial t1b the net from place1824 (BUFx2, LVT) across the
# south strip to u_reg_block.top_rdata[15]_reg/D read 127.1 ps at SS once extracted, where the final global route
# had read it under the limit with M7 fully coupled, and sign-off failed on that one pin.
set slew_swapped {}
if {$pass eq "func" && !$eco_reroute} {
  set stream [open constraints/$top.$pass.sdc]
  set sdc [read $stream]
  close $stream
  if {![regexp -line {^set_max_transition\s+(\S+)\s+\[current_design\]} $sdc -> limit]} {
    error "eco: no set_max_transition on the design in constraints/$top.$pass.sdc to repair slew against"
  }
  set_max_transition [expr {$limit * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
  for {set round 0} {$round < $eco_rounds} {incr round} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set count 0
    set seen [dict create]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} continue
      set pin [get_pins -quiet $name]
      if {$pin eq {}} {
        if {[get_ports -quiet $name] eq {}} {
          error "eco: no pin or port $name in the slew report"
        }
        puts "eco: port $name is near the slew limit and has no driver to swap"
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1 || [dict exists $seen [get_full_name $driver]]} continue
      dict set seen [get_full_name $driver] 1
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      set twin [flavour_twin $master {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}]
      set hold [get_property $driver slack_min]
      if {$twin eq {} || $master in $partitions || ![string is double -strict $hold] || $hold <= $eco_hold_reserve} {
        puts [format "eco: %s is near the slew limit and its driver %s (%s) has no faster twin to take" $name \
          [get_full_name $cell] $master]
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$twin] 0]
      lappend slew_swapped [list [get_full_name $cell] $master $twin]
      puts [format "eco: %s is near the slew limit, %s swapped from %s to %s" $name [get_full_name $cell] $master $twin]
      incr count
    }
    puts "eco: slew swap round $round, $count drivers sped"
    if {$count == 0} break
  }
  set_max_transition $limit [current_design]
  sta::find_timing -full_update
  report_check_types -max_slew -max_capacitance -violators
}
if {$pass eq "func" && $eco_reroute} {
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  unset_case_analysis [get_ports $scan_enable]
  repair_design -slew_margin $eco_slew_margin
  set_case_analysis 0 [get_ports $scan_enable]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      lappend slew_cells $name
    }
  }
  puts "eco: [llength $slew_cells] cells added or resized by the slew repair"
}
set changed [lsort -unique [concat $added $slew_cells]]

# Legalize the new cells only
# Every other cell is locked, so that no routed cell moves.
set new_cells [lmap name $changed { $block findInst $name }]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_cells} {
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

# Record the pass
set stream [open $out/reports/eco_$pass.txt w]
puts $stream "delay_cells [llength $added]"
puts $stream "slew_cells [llength $slew_cells]"
puts $stream "swapped_cells [llength $swapped]"
foreach item $swapped {
  puts $stream "swap [join $item { }]"
}
puts $stream "sped_cells [llength $sped]"
foreach item $sped {
  puts $stream "speed [join $item { }]"
}
puts $stream "slew_swapped_cells [llength $slew_swapped]"
foreach item $slew_swapped {
  puts $stream "slew_swap [join $item { }]"
}
puts $stream "budget_swapped_cells [llength $budget_swapped]"
foreach item $budget_swapped {
  puts $stream "budget_swap [join $item { }]"
}
puts $stream "clock_balance_cells [llength $balanced]"
foreach item $balanced {
  puts $stream "clock_swap [join $item { }]"
}
puts $stream "left_for_setup $skipped"
foreach name $changed {
  puts $stream "cell $name [[[$block findInst $name] getMaster] getName]"
}
close $stream
# Write the pass's database, or copy the routed one where nothing changed
# Extraction drops the router's patches from the session's database, so an unchanged layout is copied from its
# file rather than written from this session, with the time of the copy so that make takes the stage as done.
if {$pass eq "shift"} {
  if {[llength $added] == 0} {
    file copy -force $out/7_route.odb $out/7_eco_shift.odb
    file mtime $out/7_eco_shift.odb [clock seconds]
  } else {
    write_db $out/7_eco_shift.odb
  }
  exit
}

# Keep the routed layout where neither pass added a cell
# The router takes every net again, which costs as long as the first detailed route.
set shift_count 0
set shift_report [open $out/reports/eco_shift.txt]
regexp {delay_cells (\d+)} [read $shift_report] -> shift_count
close $shift_report
if {$shift_count == 0 && [llength $changed] == 0} {
  set stream [open $out/reports/eco.txt w]
  puts $stream "nets_touched 0"
  puts $stream "drc_violations 0"
  puts $stream "antenna_nets 0"
  puts $stream "swapped_cells [llength $swapped]"
  puts $stream "sped_cells [llength $sped]"
  close $stream
  if {[llength $swapped] + [llength $sped] + [llength $balanced] + [llength $slew_swapped] + [llength $budget_swapped] > 0} {
    puts "eco: [llength $swapped] cells slowed, [llength $sped] sped, [llength $slew_swapped] sped for slew, [llength $budget_swapped] swapped for port budgets and [llength $balanced] clock buffers swapped in place, no wire touched"
    write_db $out/7_eco.odb
    exit
  }
  puts "eco: no hold miss on the routed layout, so it is kept as routed"
  file copy -force $out/7_route.odb $out/7_eco.odb
  file mtime $out/7_eco.odb [clock seconds]
  exit
}

# Clear and guide every net of a new cell
# Each touched net keeps its global-route guides and gains a box around its new cells, and around its loads where a
# new cell drives it, so that the router reaches the new pins. The box is on M1 to M4 for a net that has guides,
# and on M1 to M7 for a new one, since a buffer that the slew repair adds can drive across a band, where only M7 is
# free. The shift pass's cells are included, since their nets have no wires yet.
set guide_layers {M1 M2 M3 M4}
set new_net_guide_layers {M1 M2 M3 M4 M5 M6 M7}
set shift_cells {}
set shift_report [open $out/reports/eco_shift.txt]
foreach line [split [read $shift_report] \n] {
  if {[regexp {^cell (\S+)} $line -> name]} {
    lappend shift_cells $name
  }
}
close $shift_report
set eco_cells [concat $shift_cells $changed]
set touched [clear_and_guide_nets $eco_cells $guide_layers $new_net_guide_layers]
puts "eco: [dict size $touched] nets cleared and guided"

# Route the touched nets
set_routing_layers -signal $signal_layers -clock $clock_route_layers
detailed_route -droute_end_iter $route_iterations -output_drc $out/reports/eco_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $out/reports/eco_antennas.txt]
global_connect
check_supplies

# Report
set stream [open $out/reports/eco.txt w]
puts $stream "nets_touched [dict size $touched]"
puts $stream "drc_violations $violations"
puts $stream "antenna_nets $antenna_nets"
close $stream
puts [exec cat $out/reports/eco.txt]
report_design_area
if {$violations > 0 || $antenna_nets > 0} {
  write_db $out/7_eco_failed.odb
  error "eco: $violations DRC violations and $antenna_nets antenna nets remain, see $out/reports/eco_drc.rpt"
}
write_db $out/7_eco.odb
