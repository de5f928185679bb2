# Boundary-net capacitance in flat timing, with and without scripts/spef_port_caps.py
#
# A top (hier.v) holds one copy s of a block sub. Net w runs from the
# block's output port y to a buffer in the top: 10 fF in the top's SPEF,
# 5 fF grounded in the block's, and in the block's SPEF a 7 fF coupling
# capacitor on the port node y and an 11 fF one on the inner node y:1.
# Net x runs into the block's input a. Read as flat timing reads them (the
# top's SPEF, then the block's with -path), net w must carry all
# 10 + 5 + 7 + 11 = 33 fF. SUB_SPEF names the block's SPEF to read, and
# EXPECT_W the wire capacitance of w that must be seen (fF).

set lib [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz]
read_liberty [lindex $lib 0]
read_verilog [file join [file dirname [info script]] hier.v]
link_design top
read_spef [file join [file dirname [info script]] top.spef]
read_spef -path s $::env(SUB_SPEF)

# with_output_to_variable sees no variables, so the command is substituted first
foreach net {w x} {
  with_output_to_variable text "report_net -digits 4 $net"
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap($net)]} {
    puts "FAIL no wire capacitance for $net in:\n$text"
    exit 1
  }
}
set w $cap(w)
set x $cap(x)
puts "net w: $w fF, net x: $x fF"
if {abs($w - $::env(EXPECT_W)) > 0.01} {
  puts "FAIL net w carries $w fF, expected $::env(EXPECT_W)"
  exit 1
}
# Net x's copy of both capacitors lies on its own inner node a:1, and is kept.
if {abs($x - 41.0) > 0.01} {
  puts "FAIL net x carries $x fF, expected 41"
  exit 1
}
puts PASS
