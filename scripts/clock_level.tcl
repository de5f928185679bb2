# Clock arrivals of one level alone (xp or mesh), one corner a session

set report_path $::env(REPORT)
source [file join [file dirname [info script]] report_lines.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set kit [dict get {slow SS fast FF} $corner]
set pin_spread_limit 10.0

if {![file readable $::env(CLOCK_DB)]} {
  give_up "database missing: $::env(CLOCK_DB)"
}
read_db $::env(CLOCK_DB)
source $platform/liberty_suppressions.tcl
source [file join [file dirname [info script]] asap7_corner.tcl]
if {$level eq "mesh"} {
  if {![file readable $::env(CLOCK_XP_VIEW)]} {
    give_up "partition timing view missing: $::env(CLOCK_XP_VIEW)"
  }
  read_liberty $::env(CLOCK_XP_VIEW)
}

# Parasitics
if {$::env(CLOCK_SPEF) ne ""} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    give_up "SPEF missing: $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  set parasitics "SPEF $::env(CLOCK_SPEF)"
} elseif {$::env(CLOCK_REQUIRE_SPEF)} {
  give_up "no SPEF given, and this run requires it"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "no SPEF: placement estimates, stand-in figures only"
}

set ::clock_tree_built 1
read_sdc flow/$level/func.sdc
set_propagated_clock [all_clocks]

say "Clock clk of $level alone at $corner ($kit)"
say "database $::env(CLOCK_DB)"
say $parasitics
say ""

# A built tree leaves no flop or clock gate on the clock port's own net.
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set on_root 0
foreach iterm [$root getITerms] {
  if {[regexp {^(DFF|SDF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
    incr on_root
  }
}
if {$on_root} {
  lappend problems "$on_root flops and clock gates hang on the clock port's net: no clock tree"
}

set registers [all_registers -clock [get_clocks clk] -clock_pins]
if {![llength $registers]} {
  give_up "no clk registers found"
}
lassign [say_arrivals "registers" $registers] low mean high
lappend figures ${level}_${corner}_insertion_min_ps [format %.1f $low]
lappend figures ${level}_${corner}_insertion_mean_ps [format %.1f $mean]
lappend figures ${level}_${corner}_insertion_max_ps [format %.1f $high]
lappend figures ${level}_${corner}_skew_ps [format %.1f [expr {$high - $low}]]

# SRAMs
# Their clock is meant to arrive ahead of the register mean, about 60 ps at
# SS and 30 ps at FF, to cover the macro's hold time.
if {$level eq "xp"} {
  set srams [sram_clock_pins]
  if {[llength $srams] != 4} {
    lappend problems "[llength $srams] SRAM clock pins found, not 4"
  }
  set latest ""
  foreach pin $srams {
    set offset [expr {[arrival $pin] - $mean}]
    say [format "  %-34s %+7.1f ps from the register mean" [get_full_name $pin] $offset]
    set latest [expr {$latest eq "" ? $offset : max($latest, $offset)}]
  }
  if {$latest ne ""} {
    lappend figures xp_${corner}_sram_offset_ps [format %.1f $latest]
    if {$latest >= 0} {
      lappend problems [format "an SRAM clock arrives %.1f ps after the register mean, not ahead of it" $latest]
    }
  }
}

# Partition clock pins on the trunk
if {$level eq "mesh"} {
  set pins [get_pins u_xp*/clk]
  if {[llength $pins] != 8} {
    lappend problems "[llength $pins] partition clock pins found, not 8"
  }
  foreach pin $pins {
    say [format "  %-34s %7.1f ps" [get_full_name $pin] [arrival $pin]]
  }
  lassign [say_arrivals "partition clock pins" $pins] pin_low pin_mean pin_high
  set pin_spread [expr {$pin_high - $pin_low}]
  lappend figures mesh_${corner}_partition_pin_spread_ps [format %.1f $pin_spread]
  lappend figures mesh_${corner}_partition_pin_mean_ps [format %.1f $pin_mean]
  lappend figures mesh_${corner}_registers_after_pins_ps [format %.1f [expr {$mean - $pin_mean}]]
  if {$pin_spread > $pin_spread_limit} {
    lappend problems [format "partition clock pins spread over %.1f ps, over %.0f ps" $pin_spread $pin_spread_limit]
  }
}
say ""

finish
