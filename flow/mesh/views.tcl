# Abstract and timing view of the partition at one corner, from its placed, clocked or routed database

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(VIEW_CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
set views build/mesh/views
if {[info exists ::env(MESH_BUILD)]} {
  set views $::env(MESH_BUILD)/views
}
file mkdir $views

read_db $::env(XP_ODB)

# One corner per session, because with several loaded every view gets the
# slow corner's clock-to-output.
source $platform/liberty_suppressions.tcl
define_corners $corner
foreach vt {L R SL} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${kit}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${kit}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${kit}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${kit}_nldm_211120.lib.gz
}
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

# Parasitics
# A routed partition is extracted, a placed one estimated.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {$routed} {
  # The extractor annotates nothing in the timer by itself, so its SPEF is
  # read back.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/xp_$corner.spef
  read_spef $views/xp_$corner.spef
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}

# A partition with a clock tree is timed with propagated clocks, and its port
# budgets then count from its registers' mean arrival, as in its own flow.
# The view's clock tree path gives the top that arrival.
set clocked 0
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set clocked 1
    break
  }
}
if {$clocked} {
  set ::clock_tree_built 1
}

# The partition's SDC drives every input with a buffer. A driver on clk
# would add its delay to every arc of the view (about 25 ps), so clk is
# left out of that command while the SDC is read.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set ports [get_ports -quiet [lindex $args end]]
  set kept {}
  foreach port $ports {
    if {[get_full_name $port] ne "clk"} {
      lappend kept $port
    }
  }
  set_driving_cell_all {*}[lrange $args 0 end-1] $kept
}
read_sdc $::env(XP_SDC)
rename set_driving_cell {}
rename set_driving_cell_all set_driving_cell
if {$clocked} {
  set_propagated_clock [all_clocks]
}
puts "View: [expr {$routed ? "extracted" : "estimated"}] parasitics, [expr {$clocked ? "propagated" : "ideal"}] clock"

write_timing_model -library_name xp_$corner -cell_name xp $views/xp_$corner.lib

# Mean register arrival beside the view. The view's clock tree paths give
# only the earliest clock pin (an SRAM) and the latest register, so the top
# balances to this figure. With an ideal clock the arcs count from the clock
# pin itself, and the figure is 0.
set arrival [expr {$clocked ? [mean_clock_arrival clk] : 0.0}]
set file [open $views/xp_$corner.arrival w]
puts $file [format "%.2f" $arrival]
close $file
puts [format "View: registers' mean clock arrival %.1f ps" $arrival]

if {$::env(VIEW_LEF)} {
  write_abstract_lef -bloat_occupied_layers $views/xp.lef
}
