# Partition power grid

source flow/kit.tcl
read_db $out/2_floorplan.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2 and straps on M5 and M6
# The M6 straps are the supply pins of the partition.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross each macro's M4 supply pins with M5 straps
if {[llength $macro_masters]} {
  define_pdn_grid -name macro -voltage_domains CORE -macro -cells $macro_masters \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch $macro_strap_pitch -offset 0.6
  add_pdn_connect -grid macro -layers {M4 M5}
  add_pdn_connect -grid macro -layers {M5 M6}
}

pdngen

# Check every supply net
foreach net {VDD VSS} {
  check_power_grid -net $net
}
write_db $out/3_pdn.odb
