# Jabiru-AFD top finish

source flow/kit.tcl
source flow/top_clock.tcl
read_db $out/7_eco.odb

# Fill the rows
filler_placement $filler_cells
check_placement -verbose
global_connect
check_supplies

# Write the layout
# The database and DEF are written ahead of extraction, which drops the router's patches. The database keeps a
# temporary name until the session ends, so that make never takes a half-finished stage for done.
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_db $out/8_final.tmp.odb
write_def $out/8_final.def
write_verilog -remove_cells $physical_masters $out/8_final.v

# Extract parasitics
# The rules hold no via resistance, so the kit's cut resistances are set first, as sign-off sets them.
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/8_final.spef

# Time the partitions by their final views
foreach partition $partitions {
  set views [file dirname $out]/$partition/$final_view_dir
  read_liberty -corner ss $views/${partition}_SS.lib
  read_liberty -corner ff $views/${partition}_FF.lib
}

# Time on the extracted parasitics
# The SPEF is read once a corner, since a single read leaves the fast corner's hold a few ps off sign-off's.
foreach corner {ss ff} {
  read_spef -corner $corner $out/8_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/$top.func.sdc
set_propagated_clock [all_clocks]
report_stage_timing final
check_top_constrained $unconstrained_by_design

# Report slack at each corner
report_corner_slack $out/reports/final_corners.txt
report_clock_arrivals $out/reports/final_clock.txt $final_view_dir
report_clock_skew -setup -digits 1 > $out/reports/final_skew.txt
report_clock_skew -hold -digits 1 >> $out/reports/final_skew.txt
report_cell_classes $out/reports/final_cells.txt
report_design_area

# Release the database
file rename -force $out/8_final.tmp.odb $out/8_final.odb
