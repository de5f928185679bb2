# The east column of partitions moved 1 um further east
# expect: FAIL channel u_xp2 to u_xp3 is
read_db $::env(CASE_INPUT)
set block [ord::get_db_block]
foreach name {u_xp3 u_xp7} {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + [$block getDbUnitsPerMicron]}] $y
  $inst setPlacementStatus LOCKED
}
write_db $::env(CASE_OUTPUT)
