# mesh detailed route

# No timing here, so no Liberty is read.
set build build/mesh
if {[info exists ::env(MESH_BUILD)]} {
  set build $::env(MESH_BUILD)
}
set_thread_count [expr {[info exists ::env(MESH_THREADS)] ? $::env(MESH_THREADS) : 4}]

read_db $build/grt_hold.odb
set_routing_layers -signal M2-M7 -clock M4-M7

file mkdir $build/reports
# The router stops after its eighth iteration. On 8 threads its markers
# fell from 11,494 to 11 by then, and twelve more iterations left 5, all
# spacing between signal wires and the grid's own shapes at the die edges,
# while its memory grew to 34 GB (runs/mesh_route.rst).
detailed_route \
  -droute_end_iter 8 \
  -output_drc $build/reports/route_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

# Router violations, from its own report
set violations 0
if {[file exists $build/reports/route_drc.rpt]} {
  set report [open $build/reports/route_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "Router violations: $violations"

write_db $build/route.odb
