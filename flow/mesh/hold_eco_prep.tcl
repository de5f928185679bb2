# Parasitics and netlist of the top for the flat timing that chooses the
# agent inputs to delay (flow/mesh/hold_eco.tcl): estimated from the global
# route before detailed routing (HOLD_STAGE=grt), extracted after it
# (HOLD_STAGE=route)

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/mesh
if {[info exists ::env(MESH_BUILD)]} {
  set build $::env(MESH_BUILD)
}
set_thread_count [expr {[info exists ::env(MESH_THREADS)] ? $::env(MESH_THREADS) : 4}]

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "route"}]
if {$stage eq "grt"} {
  source [file join [file dirname [info script]] setup.tcl]
  read_db $build/grt.odb

  # Global-route estimates, as the top's repair at that stage reads them.
  # One SPEF is written for each corner (grt_hold_slow.spef, grt_hold_fast.spef).
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
  set ::clock_tree_built 1
  read_sdc flow/mesh/flow.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing -spef_file $build/grt_hold.spef
  set netlist $build/grt_hold.v
} elseif {$stage eq "route"} {
  read_db $build/route_eco.odb

  # One extraction, as the partition views' is made (flow/mesh/views.tcl)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/hold_eco.spef
  set netlist $build/hold_eco.v
} else {
  error "hold_eco_prep: HOLD_STAGE is $stage, not grt or route"
}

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
write_verilog -remove_cells $physical $netlist
