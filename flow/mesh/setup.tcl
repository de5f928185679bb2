# Liberty for the mesh stages, slow and fast corners

set platform $::env(FLOW_HOME)/platforms/asap7
set build build/mesh
if {[info exists ::env(MESH_BUILD)]} {
  set build $::env(MESH_BUILD)
}
set views $build/views
if {[info exists ::env(MESH_VIEWS)]} {
  set views $::env(MESH_VIEWS)
}

source $platform/liberty_suppressions.tcl

define_corners slow fast
foreach {corner kit view} {slow SS xp_slow.lib fast FF xp_fast.lib} {
  foreach vt {L R SL} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}VT_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${kit}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}VT_${kit}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}VT_${kit}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $views/$view
}

# Cells kept out of repair and the tree, as in synthesis. A stage sets them
# once its design is read.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

set threads 4
if {[info exists ::env(MESH_THREADS)]} {
  set threads $::env(MESH_THREADS)
}
set_thread_count $threads
