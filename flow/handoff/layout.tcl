# Abstract, parasitics and boundary geometry of the routed top

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
set views $::env(VIEW_DIR)
file mkdir $views/work

# Raw abstract, whose signal pins the post-processing keeps
write_abstract_lef $views/work/mesh_raw.lef

# Boundary geometry for the abstract and its check
source [file join [file dirname [info script]] geometry.tcl]
write_geometry $block $views/work/mesh_geometry.txt

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
set platform $::env(FLOW_HOME)/platforms/asap7
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mesh.spef
