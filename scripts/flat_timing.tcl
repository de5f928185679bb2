# Flat timing of mesh across the partition boundary, one mode and corner a session

source [file join [file dirname [info script]] flat_design.tcl]

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc endpoints {min_max count args} {
  return [find_timing_paths -path_delay $min_max -group_path_count $count \
            -endpoint_path_count 1 -sort_by_slack {*}$args]
}

proc start_of {path_end} {
  return [[[$path_end path] start_path] pin]
}

# The partition holding a pin, or top for the top's own cells and ports
proc level_of {pin} {
  if {[regexp {^(u_xp[0-7])/} [get_full_name $pin] -> inst]} {
    return $inst
  }
  if {[$pin is_top_level_port]} {
    return port
  }
  return top
}

proc kind_of {path_end} {
  set from [level_of [start_of $path_end]]
  set to [level_of [$path_end pin]]
  if {$from eq $to} {
    return inside
  }
  if {[string match u_xp* $from] && [string match u_xp* $to]} {
    return link
  }
  if {[string match u_xp* $to]} {
    return ${from}_to_xp
  }
  return xp_to_$to
}

say "Flat timing of mesh, mode $mode, corner $corner ($kit)"
say "top netlist $::env(FLAT_MESH_NETLIST)"
say "partition netlist $::env(FLAT_XP_NETLIST)"
if {$spef_read} {
  say "SPEF $::env(FLAT_MESH_SPEF), and $::env(FLAT_XP_SPEF) on u_xp0 to u_xp7"
  say "partition SPEF read through scripts/spef_port_caps.py: [regsub {^spef_port_caps: } $flat_spef_note {}]"
} else {
  say "no SPEF read: no wire parasitics, so these are stand-in figures only"
}
say "clocks $::env(FLAT_CLOCKS)"
say "registers: [llength $top_registers] in the top, [llength $partition_registers] in the partitions"
say ""

# Whole design
foreach {check min_max} {setup max hold min} {
  set wns [sta::worst_slack -$min_max]
  set tns [sta::total_negative_slack -$min_max]
  say [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $check $wns $tns]
  lappend figures flat_${mode}_${corner}_${check}_wns_ps [format %.1f $wns]
  lappend figures flat_${mode}_${corner}_${check}_tns_ps [format %.1f $tns]
  if {$wns < 0} {
    lappend problems "$check WNS [format %.1f $wns] ps"
  }
}
say ""

# Paths that cross the boundary, by kind
# Each kind must have paths, or the register groups or pin lists are wrong.
# A link is selected by its start register, because two -through lists that
# meet on one wire between partitions match nothing.
set all_inputs [all_inputs -no_clocks]
set kinds [list \
  link [list -from $partition_registers -through $partition_inputs] \
  top_to_xp [list -from $top_registers -through $partition_inputs] \
  port_to_xp [list -from $all_inputs -through $partition_inputs] \
  xp_to_top [list -through $partition_outputs -to $top_register_cells] \
  xp_to_port [list -through $partition_outputs -to [all_outputs]]]
say [format "%-11s %6s %12s %12s %10s" kind paths "setup (ps)" "hold (ps)" "hold fails"]
foreach {kind selection} $kinds {
  set worst(max) ""
  set worst(min) ""
  set found 0
  foreach min_max {max min} {
    foreach path_end [endpoints $min_max 200 {*}$selection] {
      if {[kind_of $path_end] ne $kind} continue
      incr found
      set worst($min_max) [ps [$path_end slack]]
      set worst_path($kind,$min_max) $path_end
      break
    }
  }
  set failing 0
  foreach path_end [endpoints min 100000 -slack_max 0 {*}$selection] {
    if {[kind_of $path_end] eq $kind} {
      incr failing
    }
  }
  if {$found < 2} {
    lappend problems "no $kind paths found"
  }
  if {$failing} {
    lappend problems "$failing $kind endpoints fail hold"
  }
  say [format "%-11s %6s %12s %12s %10d" $kind [expr {$found == 2 ? "found" : "none"}] \
         $worst(max) $worst(min) $failing]
  if {$worst(max) ne ""} {
    lappend figures flat_${mode}_${corner}_${kind}_setup_ps $worst(max)
    lappend figures flat_${mode}_${corner}_${kind}_hold_ps $worst(min)
  }
  lappend figures flat_${mode}_${corner}_${kind}_hold_fails $failing
}
say ""

# Inside each partition, for comparison with the partition's own run
say [format "%-11s %12s %12s" partition "setup (ps)" "hold (ps)"]
set inside_hold ""
foreach pin $partition_registers {
  dict lappend registers_of [level_of $pin] [$pin instance]
}
foreach node {0 1 2 3 4 5 6 7} {
  set registers [expr {[dict exists $registers_of u_xp$node] ? [dict get $registers_of u_xp$node] : {}}]
  set row [list u_xp$node]
  foreach min_max {max min} {
    set path_end [lindex [endpoints $min_max 1 -from $registers -to $registers] 0]
    if {$path_end eq ""} {
      lappend problems "no register paths inside u_xp$node"
      lappend row -
      continue
    }
    set slack [ps [$path_end slack]]
    lappend row $slack
    if {$min_max eq "min" && ($inside_hold eq "" || $slack < $inside_hold)} {
      set inside_hold $slack
    }
  }
  say [format "%-11s %12s %12s" {*}$row]
}
if {$inside_hold ne ""} {
  lappend figures flat_${mode}_${corner}_inside_hold_ps $inside_hold
}
say ""

# Worst 20 endpoints on paths through partition pins
set boundary [concat $partition_inputs $partition_outputs]
foreach {check min_max} {setup max hold min} {
  say "Worst 20 $check paths through partition pins"
  set listed [endpoints $min_max 20 -through $boundary]
  if {![llength $listed]} {
    lappend problems "no $check paths through partition pins"
  }
  foreach path_end [lrange $listed 0 19] {
    say [format "  %8s ps  %-10s %s -> %s" [ps [$path_end slack]] [kind_of $path_end] \
           [get_full_name [start_of $path_end]] [get_full_name [$path_end pin]]]
  }
  say ""
}

# Full reports of the worst link and edge paths
set details [file rootname $report_path]_paths.txt
set channel [open $details w]
close $channel
foreach kind {link top_to_xp port_to_xp} {
  foreach min_max {min max} {
    if {![info exists worst_path($kind,$min_max)]} continue
    set selection [dict get $kinds $kind]
    report_checks -path_delay $min_max -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 {*}$selection >> $details
  }
}
say "worst path details in $details"
say ""

finish
