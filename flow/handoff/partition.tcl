# Abstract, netlist and parasitics of the routed partition

read_db $::env(VIEW_DB)
set views $::env(VIEW_DIR)

# Abstract as flow/mesh/views.tcl writes it for the top's flow
write_abstract_lef -bloat_occupied_layers $views/xp/xp.lef

# Fill, decap and tap cells have no logic and stay out of the netlist, as in the top's final.v.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $views/xp/xp.v

# The kit has one set of extraction rules, so one SPEF serves every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/xp/xp.spef
