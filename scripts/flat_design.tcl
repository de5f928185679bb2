# mesh with its eight partitions, flat in sta: one corner, one mode

set report_path $::env(FLAT_REPORT)
source [file join [file dirname [info script]] report_lines.tcl]

set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(FLAT_CORNER)
set kit [dict get {slow SS fast FF} $corner]
set mode $::env(FLAT_MODE)
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
sta::set_thread_count 1
suppress_msg 1212

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    give_up "$what missing: $path"
  }
}

source [file join [file dirname [info script]] asap7_corner.tcl]

# Netlists
need_file $::env(FLAT_MESH_NETLIST) "top netlist"
need_file $::env(FLAT_XP_NETLIST) "partition netlist"
read_verilog $::env(FLAT_XP_NETLIST)
read_verilog $::env(FLAT_MESH_NETLIST)
link_design mesh

set partitions {}
foreach node {0 1 2 3 4 5 6 7} {
  set inst [get_cells -quiet u_xp$node]
  if {[llength $inst] != 1 || [get_property $inst ref_name] ne "xp"} {
    lappend problems "u_xp$node is not an instance of xp"
  }
  lappend partitions u_xp$node
}

# Every leaf must have a timing view. Taps, fill and decap may stay black boxes.
set blind {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} continue
  if {[[$inst cell] liberty_cell] eq "NULL"} {
    set cell [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr blind $cell
    }
  }
}
dict for {cell count} $blind {
  lappend problems "$count instances of $cell have no Liberty"
}

# Parasitics
# The top's SPEF first, then the partition's once per copy.
set spef_read 0
if {$::env(FLAT_MESH_SPEF) ne "" || $::env(FLAT_XP_SPEF) ne ""} {
  need_file $::env(FLAT_MESH_SPEF) "top SPEF"
  need_file $::env(FLAT_XP_SPEF) "partition SPEF"
  read_spef $::env(FLAT_MESH_SPEF)
  # The partition's coupling capacitors on its port nodes would be dropped
  # at the hierarchical pins, so they are read as grounded ones
  # (scripts/spef_port_caps.py), from a copy that is deleted after reading.
  set xp_spef [exec mktemp --tmpdir flat_xp_XXXXXX.spef]
  if {[catch {exec python3 [file join [file dirname [info script]] spef_port_caps.py] \
                $::env(FLAT_XP_SPEF) $xp_spef} message]} {
    if {![regexp {^spef_port_caps: \d+ nets, \d+ coupling} $message]} {
      file delete $xp_spef
      give_up "partition SPEF not converted: $message"
    }
  }
  set flat_spef_note [string trim $message]
  puts $flat_spef_note
  foreach inst $partitions {
    read_spef -path $inst $xp_spef
  }
  file delete $xp_spef
  set spef_read 1
} elseif {$::env(FLAT_REQUIRE_SPEF)} {
  give_up "no SPEF given, and this run requires it"
}

# Constraints
# With the tree built, the SDC's port budgets count from the mean register
# arrival, which here is the mean over both levels.
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc flow/mesh/$mode.sdc
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Drivers without parasitics
# The extractor writes nothing for a net without loads, such as a tree's
# dummy load, a tie cell or an unused input, so only drivers with a load fail.
if {$spef_read} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set count ""
  set unreadable {}
  set loaded {}
  set unloaded {}
  foreach line [split [string trimright $annotation \n] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} continue
    if {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} break
    set pin NULL
    if {$count ne "" && [regexp {^ (\S+)$} $line -> name]} {
      set pin [sta::find_pin $name]
    }
    if {$pin eq "NULL"} {
      lappend unreadable $line
      break
    }
    set has_load 0
    set iterator [$pin connected_pin_iterator]
    while {!$has_load && [$iterator has_next]} {
      set other [$iterator next]
      set has_load [expr {$other ne $pin && [$other is_load]}]
    }
    $iterator finish
    if {$has_load} {
      lappend loaded $name
    } else {
      lappend unloaded $name
    }
  }

  set listed [expr {[llength $loaded] + [llength $unloaded]}]
  if {[llength $unreadable]} {
    lappend problems "report_parasitic_annotation gave a line that is neither a count nor a pin: '[lindex $unreadable 0]'"
  } elseif {$count eq ""} {
    lappend problems "report_parasitic_annotation gave no count of unannotated drivers"
  } elseif {$count != $listed} {
    lappend problems "report_parasitic_annotation counted $count unannotated drivers and listed $listed"
  } else {
    if {[llength $unloaded]} {
      say "[llength $unloaded] drivers without parasitics drive no load and are skipped, such as [join [lrange $unloaded 0 3]]"
    }
    if {[llength $loaded]} {
      set more [expr {[llength $loaded] > 5 ? " ..." : ""}]
      lappend problems "[llength $loaded] drivers with loads have no parasitics: [join [lrange $loaded 0 4]]$more"
    }
  }
}

# Register groups
proc in_partition {name} {
  return [regexp {^u_xp[0-7]/} $name]
}
set top_registers {}
set top_register_cells {}
set partition_registers {}
foreach pin [all_registers -clock_pins] {
  if {[in_partition [get_full_name $pin]]} {
    lappend partition_registers $pin
  } else {
    lappend top_registers $pin
    lappend top_register_cells [$pin instance]
  }
}
set partition_inputs [get_pins -filter "direction == input" u_xp*/*]
set partition_outputs [get_pins -filter "direction == output" u_xp*/*]

# A planted case of the self-test edits the timing here
if {[info exists ::env(FLAT_CASE)] && $::env(FLAT_CASE) ne ""} {
  source $::env(FLAT_CASE)
}
