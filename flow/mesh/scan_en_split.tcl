# Two scan_en branches from the pin
#
# Sourced by flow/mesh/place.tcl before global placement. Chain 19's flops
# on pclk must see scan_en within the clk to pclk bound, while every other
# scan enable has the whole shift period. On one net, the buffering of
# placement and design repair chains them all, and the pclk flops ended up
# about 1.5 ns of buffers down the chain. So the pin drives two buffers, one
# for the pclk flops and one for the rest, and each branch is buffered on
# its own.

proc scan_en_split {block cell} {
  set port_net [[$block findBTerm scan_en] getNet]

  set pclk_pins {}
  foreach register [all_registers -clock pclk -cells] {
    set enable [[sta::sta_to_db_inst $register] findITerm SE]
    if {$enable ne "NULL" && [$enable getNet] eq $port_net} {
      lappend pclk_pins $enable
    }
  }
  set other_pins {}
  foreach iterm [$port_net getITerms] {
    if {[lsearch -exact $pclk_pins $iterm] < 0} {
      lappend other_pins $iterm
    }
  }
  if {[llength $pclk_pins] == 0 || [llength $other_pins] == 0} {
    error "scan_en: [llength $pclk_pins] pclk and [llength $other_pins] other loads on the pin's net"
  }

  set master [[ord::get_db] findMaster $cell]
  foreach {branch pins} [list pclk $pclk_pins clk $other_pins] {
    set buffer [odb::dbInst_create $block $master scan_en_${branch}_buffer]
    set net [odb::dbNet_create $block scan_en_$branch]
    foreach pin $pins {
      $pin disconnect
      $pin connect $net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    puts "Scan: scan_en_${branch}_buffer drives [llength $pins] loads"
  }
}
