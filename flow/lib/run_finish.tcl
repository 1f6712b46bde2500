# =============================================================================
# run_finish.tcl : filler cells, final database, netlist and GDS
# =============================================================================

source $::env(FLOW_DIR)/lib/stage.tcl

open_stage $build_dir/5_route.odb

# Fillers only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

save_stage 6_final
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
