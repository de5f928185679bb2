# mesh incremental detailed route: nets without wires on a routed top are
# routed with every other wire, the fill and the grid in place
#
# Used twice after the hold ECO: first on the ECO's database, whose new and
# split nets have no wires (flow/mesh/hold_eco.tcl takes them out), then
# after the second grid trim on the signal nets that its last markers name,
# whose wires this stage takes out itself.
#
# The fill stays where it was. Decaps carry M1 shapes, and fill that is
# taken out and placed again lands elsewhere: on the first hold ECO's
# database, whose fill had been placed again, this stage counted 242
# markers at 70% of its first pass (only 4 nets routed again) and then
# stopped on a pin without an access point (DRT-1231).
#
# The router can still stop on DRT-1231 on a net that was not touched. The
# make rule then adds the pin to REPAIR_PINS_FILE and runs the stage again,
# and that pin's net is routed again too.
#
# Inputs (environment): REPAIR_INPUT (database in the build folder),
# REPAIR_REPORT (router report) and REPAIR_OUTPUT, and optionally
# REPAIR_TRIM_LOG (a grid trim's log: the signal nets in its "Left" lines
# are routed again) and REPAIR_PINS_FILE (instance/pin names from DRT-1231
# stops, one a line, as the router prints them).

set build build/mesh
if {[info exists ::env(MESH_BUILD)]} {
  set build $::env(MESH_BUILD)
}
set_thread_count [expr {[info exists ::env(MESH_THREADS)] ? $::env(MESH_THREADS) : 4}]
foreach name {REPAIR_INPUT REPAIR_REPORT REPAIR_OUTPUT} {
  if {![info exists ::env($name)]} {
    error "route_incremental: $name not set"
  }
}

read_db $build/$::env(REPAIR_INPUT)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

set names {}
proc add_net {name} {
  global names
  if {$name ne "VDD" && $name ne "VSS" && [lsearch -exact $names $name] < 0} {
    lappend names $name
  }
}

# Signal nets named by the markers that a grid trim left
if {[info exists ::env(REPAIR_TRIM_LOG)]} {
  set handle [open $::env(REPAIR_TRIM_LOG)]
  set text [read $handle]
  close $handle
  if {![regexp {Grid trim: \d+ markers at rail via stacks, \d+ vias removed, (\d+) markers left} $text -> left]} {
    error "route_incremental: no summary line in $::env(REPAIR_TRIM_LOG)"
  }
  set lines 0
  foreach line [split $text "\n"] {
    if {![regexp {^Left[^:]*: (.*) on (M\d) at } $line -> nets layer]} continue
    incr lines
    foreach name $nets {
      add_net $name
    }
  }
  if {$lines != $left} {
    error "route_incremental: $lines Left lines for $left markers left"
  }
  if {$left && ![llength $names]} {
    error "route_incremental: $left markers left, none names a signal net"
  }
  puts "Route repair: $left markers left by the grid trim"
  if {!$left} {
    puts "Route repair: nothing to route"
    close [open $build/reports/$::env(REPAIR_REPORT) w]
    write_db $build/$::env(REPAIR_OUTPUT)
    exit
  }
}

# Nets of pins on which an earlier run stopped. The router prints a name's
# brackets escaped, as the database holds them.
if {[info exists ::env(REPAIR_PINS_FILE)]} {
  set handle [open $::env(REPAIR_PINS_FILE)]
  foreach line [split [read $handle] "\n"] {
    set pin [string trim $line]
    if {$pin eq ""} continue
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "route_incremental: no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "route_incremental: pin $pin on no net"
    }
    add_net [$net getName]
  }
  close $handle
}

foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route_incremental: no net $name"
  }
  if {[$net isSpecial]} {
    error "route_incremental: $name is a supply net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Route repair: wires of [llength $names] signal nets taken out: [join $names]"

# Every net with pins and no wire is routed, and must have guides.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} {
    error "route_incremental: [$net getName] has no wire and no global-route guides"
  }
  incr unrouted
}
puts "Route repair: $unrouted nets without wires"
if {!$unrouted} {
  error "route_incremental: nothing to route"
}

detailed_route \
  -droute_end_iter 7 \
  -output_drc $build/reports/$::env(REPAIR_REPORT) \
  -drc_report_iter_step 5 \
  -verbose 1

set violations 0
if {[file exists $build/reports/$::env(REPAIR_REPORT)]} {
  set report [open $build/reports/$::env(REPAIR_REPORT)]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "Router violations after the incremental route: $violations"
# A repair that ends with more markers than it was given has made the
# layout worse, and its database is not written.
if {[info exists left] && $violations > $left} {
  error "route_incremental: $violations markers after the repair route, more than the $left it was to clear"
}
write_db $build/$::env(REPAIR_OUTPUT)
