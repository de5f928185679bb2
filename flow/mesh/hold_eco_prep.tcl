# mesh hold ECO, first step: the routed top's extraction and netlist, for
# the flat timing that chooses the inputs to delay (flow/mesh/hold_eco.tcl)

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/mesh
if {[info exists ::env(MESH_BUILD)]} {
  set build $::env(MESH_BUILD)
}
set_thread_count [expr {[info exists ::env(MESH_THREADS)] ? $::env(MESH_THREADS) : 4}]

read_db $build/route_eco.odb

# One extraction, as the partition views' is made (flow/mesh/views.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/hold_eco.spef

# Fill, decap and tap cells have no logic and stay out of the netlist, as in
# the final netlist (flow/mesh/final.tcl).
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $build/hold_eco.v
