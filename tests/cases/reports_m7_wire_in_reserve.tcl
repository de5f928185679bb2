# One signal wire on M7 run down the middle of the first reserved band
# expect: FAIL 1 signal or clock nets have M7 metal in a reserved band
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
lassign [lindex [lsort -integer -index 0 $bands] 0] left right
set grid [$block findTrackGrid $m7]
foreach x [$grid getGridX] {
  if {$x > ($left + $right) / 2} break
}
set net [[[$block findInst u_xp0] findITerm w_rx_req_valid] getNet]
if {[$net getWire] ne "NULL"} {
  odb::dbWire_destroy [$net getWire]
}
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $m7 ROUTED
$encoder addPoint $x 20000
$encoder addPoint $x 60000
$encoder end
write_db $::env(CASE_OUTPUT)
