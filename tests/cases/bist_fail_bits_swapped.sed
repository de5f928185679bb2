# file: the top's final netlist
# expect: apb_fault: expected the result check alone to fail with 0x00400000, got result 0x00200000
# Node 5's fail pins for macros v and e are crossed at the top, so the stuck
# cell planted in u_xp5's macro v reads back as bit 21 of BIST_RESULT.
/^ *xp u_xp5 (/,/;$/ {
  s/^\( *\)\\u_mbist\.xp_fail\[22\] ,/\1SWAPPED ,/
  s/^\( *\)\\u_mbist\.xp_fail\[21\] ,/\1\\u_mbist.xp_fail[22] ,/
  s/^\( *\)SWAPPED ,/\1\\u_mbist.xp_fail[21] ,/
}
