# Crosspoint partition abstract and timing view at one corner

set build_dir [expr {[info exists ::env(XP_BUILD_DIR)] ? $::env(XP_BUILD_DIR) : "build/xp"}]
set corner $::env(VIEW_CORNER)
set kit [dict get {slow SS typical TT fast FF} $corner]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $build_dir/views

read_db $build_dir/final.odb

# One corner per session, because with several loaded every view gets the
# slow corner's clock-to-output and hides hold misses at the top.
source $platform_dir/liberty_suppressions.tcl
define_corners $corner
foreach vt {L R SL} {
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${kit}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${kit}_nldm_220122.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${kit}_nldm_211120.lib.gz
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${kit}_nldm_211120.lib.gz
}
read_liberty $platform_dir/lib/NLDM/fakeram7_64x256.lib

# A driving cell on clk would add its delay to every arc of the view
# (about 25 ps), so clk is left out of that command while the SDC is read.
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  set kept {}
  foreach port [get_ports -quiet [lindex $args end]] {
    if {[get_full_name $port] ne "clk"} {
      lappend kept $port
    }
  }
  set_driving_cell_all {*}[lrange $args 0 end-1] $kept
}
set ::clock_tree_built 1
read_sdc flow/xp/flow.sdc
rename set_driving_cell {}
rename set_driving_cell_all set_driving_cell
set_propagated_clock [all_clocks]

read_spef $build_dir/final.spef

write_timing_model -library_name xp_$corner -cell_name xp $build_dir/views/xp_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/xp.lef
}
