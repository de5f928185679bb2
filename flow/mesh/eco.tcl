# mesh timing ECO on the routed top: threshold swaps on the clock trunk
#
# The clock-tree stage balances the eight partition clock pins on placement
# estimates (2.2 ps of spread in the fourth layout). Routed and extracted,
# the pins spread 11.9 ps at SS and 10.2 ps at FF (limit 10 ps), the west
# columns late and the east column early, and the partitions' registers were
# clocked 13.4 ps after the top's at SS. The latest pins also made the hold
# misses at FF on agent inputs into u_xp1 (-2.7 ps, runs/mesh_route.rst).
#
# Trunk buffers swapped from LVT to SLVT, with the pin arrivals of the
# routed fourth layout read on the sign-off's SPEF, one corner a session
# (SS / FF, ps; u_xp0 to u_xp7):
#   before: 337.3 339.8 334.3 328.8 335.7 338.8 333.6 327.8 (spread 12.0)
#           223.6 226.1 222.2 216.7 222.1 225.2 221.6 215.8 (spread 10.3)
#   after:  323.5 325.7 327.0 328.8 321.9 324.8 326.3 327.9 (spread 6.9)
#           218.9 221.2 219.6 216.8 217.4 220.4 219.0 215.9 (spread 5.3)
# Worst hold of the top at FF went from -2.67 to +2.08 ps; hold at SS
# (+2.61 ps) and setup (+97.1 ps at SS) did not move. A swap between
# flavours keeps the cell's footprint and pins, so no wire changes.
# Swapping the east column buffer to RVT instead over-delayed it
# (+11.2 ps at SS, spread 8.7 ps but hold at FF still -0.23 ps).
#
# The figures are this layout's; the clock report (make clock-report) and
# the sign-off judge the result, and a new layout needs a new reading.

set build build/mesh
if {[info exists ::env(MESH_BUILD)]} {
  set build $::env(MESH_BUILD)
}
read_db $build/route_trim.odb
set block [ord::get_db_block]
set db [ord::get_db]

set swaps {
  clk_trunk_west_2     SL
  clk_trunk_column_0_1 SL
  clk_trunk_column_1_1 SL
  clk_trunk_column_2_1 SL
}
foreach {name vt} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  set from [[$inst getMaster] getName]
  if {![regsub {_(L|R|SL)$} $from "_$vt" to]} {
    error "eco: $name is a $from, which has no threshold suffix"
  }
  set master [$db findMaster $to]
  if {$master eq "NULL"} {
    error "eco: no master $to for $name"
  }
  $inst swapMaster $master
  puts "ECO: $name $from -> $to"
}
write_db $build/route_eco.odb
