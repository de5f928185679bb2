# Extraction of the routed top for the slew repair (flow/mesh/slew_eco.tcl):
# one extraction, as the routed hold stage's (flow/mesh/hold_eco_prep.tcl)

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/mesh
if {[info exists ::env(MESH_BUILD)]} {
  set build $::env(MESH_BUILD)
}
set_thread_count [expr {[info exists ::env(MESH_THREADS)] ? $::env(MESH_THREADS) : 4}]

read_db $build/route_hold_trim.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/slew_eco.spef
