# Crosspoint partition fill

set build_dir [expr {[info exists ::env(XP_BUILD_DIR)] ? $::env(XP_BUILD_DIR) : "build/xp"}]

read_db $build_dir/5_2_route.odb
source flow/common/platform.tcl
source flow/xp/settings.tcl

# Each flavour's rows need fillers of their own implant.
filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/5_3_fill.odb

# Parasitics for the ECO. They are extracted only after the database is
# written, because extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_3_fill.spef
