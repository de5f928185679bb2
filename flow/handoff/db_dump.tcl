# Boundary geometry of a final database, as flow/handoff/layout.tcl writes it for the abstract

read_db $::env(VIEW_DB)
source [file join [file dirname [info script]] geometry.tcl]
write_geometry [ord::get_db_block] $::env(GEOMETRY)
