# Netlist of a placed database for the scan shift simulation

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# The partition's stitcher keeps the buffer that tied each scan_out low in
# the RTL, and that buffer's dead net still carries the port's name, so
# write_verilog turns it into a second driver of the port. These netlists
# are for development only, so such nets and their tie buffers are removed
# here. A final netlist is simulated as written.
set removed 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$bterm getNet] eq $net || [llength [$net getBTerms]] > 0} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
    incr removed
  }
}
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
puts "removed $removed dead nets named like ports"

write_verilog $::env(NETLIST_OUT)
