# Partition finish

source flow/kit.tcl
read_db $out/7_eco.odb
report_cell_classes $out/reports/fill_cells.txt

# Fill the rows
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

# Write the filled layout
# The database is written ahead of extraction, which drops the router's patches. The flavour repair that follows
# reads it in a session of its own and writes the final database, DEF and netlist.
write_db $out/8_fill.odb

# Extract parasitics
# The rules hold no via resistance, so the kit's cut resistances are set first, as sign-off sets them.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_final.spef

# Time on the extracted parasitics
# The SPEF is read once a corner, since a single read leaves the fast corner's hold a few ps off sign-off's.
foreach corner {ss ff} {
  read_spef -corner $corner $out/8_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
set_propagated_clock [all_clocks]
report_stage_timing fill
check_constrained

# Report slack at each corner
report_corner_slack $out/reports/fill_corners.txt
report_design_area
