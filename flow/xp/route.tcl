# Crosspoint partition detailed route

set build_dir [expr {[info exists ::env(XP_BUILD_DIR)] ? $::env(XP_BUILD_DIR) : "build/xp"}]

read_db $build_dir/5_1_grt.odb
source flow/common/platform.tcl
source flow/xp/settings.tcl
# The thread count comes from make (XP_ROUTE_THREADS in flow/xp.mk), where
# it is pinned: the router's result repeats exactly only at one count.
if {![info exists ::env(XP_ROUTE_THREADS)]} {
  error "route: XP_ROUTE_THREADS is not set (flow/xp.mk pins it)"
}
set_thread_count $::env(XP_ROUTE_THREADS)

# Detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer \
  -clock $clock_min_layer-$max_routing_layer
file mkdir $build_dir/reports
detailed_route \
  -output_drc $build_dir/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1
write_db $build_dir/5_2_route.odb
