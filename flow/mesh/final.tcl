# mesh hand-off files: database, DEF and netlist of the routed top

# No timing here, so no Liberty is read.
set build build/mesh
if {[info exists ::env(MESH_BUILD)]} {
  set build $::env(MESH_BUILD)
}
set_thread_count [expr {[info exists ::env(MESH_THREADS)] ? $::env(MESH_THREADS) : 4}]

set input route_eco.odb
if {[info exists ::env(MESH_FINAL_INPUT)]} {
  set input $::env(MESH_FINAL_INPUT)
}
read_db $build/$input

# Supplies of every cell, fill and decap included. global_connect skips
# dont_touch instances, which the scan repeaters are until here, so they
# are released first (sign-off found their 472 supply pins on no net).
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "final: $unconnected supply pins on no net"
}
check_placement

write_db $build/final.odb
write_def $build/final.def

# Fill, decap and tap cells have no logic and stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

report_design_area
