# Every cell of the partition that has an SLVT twin swapped to it
# expect: FAIL partition xp:
read_db $::env(CASE_INPUT)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $name _SL twin]} continue
  set master [$db findMaster $twin]
  if {$master ne "NULL"} {
    $inst swapMaster $master
  }
}
write_db $::env(CASE_OUTPUT)
