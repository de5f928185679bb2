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
