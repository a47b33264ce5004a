# Jabiru-AFD top power grid

source flow/kit.tcl
read_db $out/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the station columns
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set band_west $die_width
set band_east 0.0
foreach {instance orientation} $band_order {
  set box [[$block findInst $instance] getBBox]
  set band_west [expr {min($band_west, double([$box xMin]) / $dbu)}]
  set band_east [expr {max($band_east, double([$box xMax]) / $dbu)}]
}
lassign $block_halo_um halo_x halo_y
set pair_width [expr {2 * $m7_width_um + $m7_spacing_um}]
set west_offset [expr {($band_west - $halo_x - $pair_width) / 2}]
set east_offset [expr {($band_east + $halo_x + $die_width - $pair_width) / 2}]
if {$west_offset < 0 || $east_offset + $pair_width > $die_width} {
  error "pdn: a station column is too narrow for a pair of M7 straps"
}
set centre [expr {($band_west + $band_east) / 2}]
set centre_offset [expr {$centre - ($m7_width_um + $m7_spacing_um) / 2}]
set band_offset [expr {$centre_offset - floor(($centre_offset - $band_west) / $m7_pitch_um) * $m7_pitch_um}]
set m7_count [expr {int(floor(($band_east - $band_offset - $pair_width) / $m7_pitch_um)) + 1}]
set middle_offset [expr {$centre_offset - ($m7_middle_pairs - 1) * $m7_pitch_um / 2}]
puts [format "pdn: M7 pairs at %.3f um in the west column, from %.3f um every %.3f um (%d), at %.3f um \
  in the east column, and %d more from %.3f um every %.3f um" $west_offset $band_offset $m7_pitch_um $m7_count \
  $east_offset $m7_middle_pairs $middle_offset $m7_pitch_um]

# Build the core grid
# Rails follow the rows of the columns, channels and south strip, and rise to M7 straps. One M7 pair lies in each
# station column, so that every row segment reaches one. Over the bands the pairs are centred on the die's middle,
# where sign-off feeds each lane's M6 pins, and m7_middle_pairs more halve the pitch over the middle of the die,
# where the clock root and the first buffers of the middle trunks draw from the south strip's rails. M8 and M9 take
# straps at a quarter of the M7 pitch, because the deck caps both at 2 um wide, and each bump then covers three
# straps of its supply.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width_um -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width_um -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width_um -spacing $m7_spacing_um -pitch $m7_pitch_um \
  -offset $west_offset -number_of_straps 1
add_pdn_stripe -grid top -layer M7 -width $m7_width_um -spacing $m7_spacing_um -pitch $m7_pitch_um \
  -offset $band_offset -number_of_straps $m7_count
add_pdn_stripe -grid top -layer M7 -width $m7_width_um -spacing $m7_spacing_um -pitch $m7_pitch_um \
  -offset $middle_offset -number_of_straps $m7_middle_pairs
add_pdn_stripe -grid top -layer M7 -width $m7_width_um -spacing $m7_spacing_um -pitch $m7_pitch_um \
  -offset $east_offset -number_of_straps 1
add_pdn_stripe -grid top -layer M8 -width $m8_width_um -spacing $m8_spacing_um -pitch $m8_pitch_um \
  -offset $m8_offset_um
add_pdn_stripe -grid top -layer M9 -width $m9_width_um -spacing $m9_spacing_um -pitch $m9_pitch_um \
  -offset $m9_offset_um
add_pdn_connect -grid top -layers {M1 M2}
# The stacked vias from the M2 rails to the M7 straps take the deck's 45 nm between V6 cuts, and two cuts a row.
# A stack as wide as the strap (seven cuts, 0.51 um of M3) closed the M3 tracks above a cell's M2 pin beside the
# rail: in the rebuild rel-6 the detailed route kept one M3 spacing violation for 50 iterations between the scan
# enable net's via on the SE pin of u_west_station.station_data[86]_reg and the VSS stack above it.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 straps from the M7 straps
# The default V6 arrays stand closer than the deck allows, so the cuts are spread.
define_pdn_grid -name partitions -macro -cells $partitions -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check both supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out/3_pdn.odb
