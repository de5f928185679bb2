# The first net of the top that a cell drives into a load, left out of the top's SPEF (tclsh)
# expect: FAIL 1 drivers with loads have no parasitics
set input [open $::env(CASE_INPUT)]
set output [open $::env(CASE_OUTPUT) w]
set names {}
set in_name_map 0
set section {}
set dropped ""
while {[gets $input line] >= 0} {
  if {$dropped ne "" || ($section eq {} && ![string match {[*]D_NET *} $line])} {
    if {$line in {*NAME_MAP *PORTS}} {
      set in_name_map [expr {$line eq "*NAME_MAP"}]
    } elseif {$in_name_map && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
      dict set names $index $name
    }
    puts $output $line
    continue
  }

  # One net, kept whole until its *END
  lappend section $line
  if {$line ne "*END"} continue

  # A partition pin drives nothing in the flat design, where the partition's
  # own SPEF covers the net's driver, so the driver must be a cell of the top.
  set driven 0
  set loaded 0
  foreach entry $section {
    if {[regexp {^\*I \S+ O \*D (\S+)} $entry -> cell] && $cell ne "xp"} {
      set driven 1
    }
    if {[regexp {^\*(I \S+ I|P \S+ O)( |$)} $entry]} {
      set loaded 1
    }
  }
  if {$driven && $loaded} {
    regexp {^\*D_NET (\S+)} [lindex $section 0] -> dropped
  } else {
    puts $output [join $section \n]
  }
  set section {}
}
close $input
close $output

if {$dropped eq ""} {
  error "no net in $::env(CASE_INPUT) with a cell driving a load"
}
set name $dropped
if {[dict exists $names $dropped]} {
  set name [dict get $names $dropped]
}
puts "left out net $name ($dropped)"
