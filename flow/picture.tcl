# Layout dump of the placed top with its partitions

set out [open $::env(PICTURE_DUMP) w]

# List one block's cells by class, in the top's coordinates
proc dump_cells {block stream transform} {
  lassign $transform x0 y0 height mirrored
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set class macro
    } elseif {[string match TAP* $name]} {
      continue
    } elseif {[regexp {^(SDF|DFF|ICG)} $name]} {
      set class flop
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set class buffer
    } else {
      set class logic
    }
    set box [$inst getBBox]
    set low [$box yMin]
    set high [$box yMax]
    if {$mirrored} {
      set low [expr {$height - [$box yMax]}]
      set high [expr {$height - [$box yMin]}]
    }
    puts $stream "$class [expr {$x0 + [$box xMin]}] [expr {$y0 + $low}] [expr {$x0 + [$box xMax]}] [expr {$y0 + $high}]"
  }
}

# Read the top and each partition in a database of its own
set top_db [odb::dbDatabase_create]
odb::read_db $top_db $::env(TOP_DB)
set top [[$top_db getChip] getBlock]
set die [$top getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
dump_cells $top $out {0 0 0 0}

# Draw each partition's cells inside its band
foreach inst [$top getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists ::env(DB_$master)]} {
    continue
  }
  set part_db [odb::dbDatabase_create]
  odb::read_db $part_db $::env(DB_$master)
  set part [[$part_db getChip] getBlock]
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  puts $out "band [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  dump_cells $part $out [list [$box xMin] [$box yMin] [[$part getDieArea] dy] $mirrored]
  odb::dbDatabase_destroy $part_db
}
close $out
puts "picture: wrote $::env(PICTURE_DUMP)"
