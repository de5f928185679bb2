# mesh hold ECO on the routed top: delay buffers on the agent inputs whose
# flat hold at FF is short
#
# The top's flow and sign-off time each partition through its timing view.
# Flat timing across the hierarchy (both netlists, each copy's SPEF) reads
# the agent inputs into the partitions' port registers 8 to 20 ps worse at
# FF than the view does at the partition pin, and the gap differs from bit
# to bit: after the trunk ECO, agent1_rx_dat_flit[112] held +1.5 ps at the
# pin and -5.8 ps flat; after a first ECO that buffered every input under
# 14 ps at the pin (298 inputs), agent1_rx_dat_flit[146], at +14.5 ps at the
# pin, still read -2.7 ps flat (runs/mesh_route.rst). The view cannot choose
# the inputs, so the flat timing does.
#
# Before this stage, flow/mesh/hold_eco_prep.tcl extracts the routed top and
# writes its netlist, and scripts/flat_ports.tcl times the flat design at
# FF in func, shift and bist, one mode a session, writing each agent input's
# worst hold (reports/hold_flat_MODE_ports.txt). Here every agent input
# whose worst flat hold is under the target gets a chain of BUFx2 (RVT,
# about 11.5 ps at FF each, measured on the first ECO) between its driver
# and its partition pin, one buffer for each 10 ps or part of it that it
# lacks. An input whose setup at SS through the pin is under 60 ps in the
# top's own timing is refused, since each buffer costs about 30 ps there.
#
# Only the new buffers move; fill is taken out for them and put back. The
# global route follows the edits incrementally, and the detailed router then
# routes the top again from the guides, as the route stage does. The grid
# trim runs again on its markers (make's route_hold_trim.odb), and the flat
# timing and the sign-off judge the result.

source [file join [file dirname [info script]] setup.tcl]

read_db $build/route_eco.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set_routing_layers -signal M2-M7 -clock M4-M7

set flat_target 5.0
set buffer_step 10.0
set setup_floor 60.0
set buffer_cell BUFx2_ASAP7_75t_R

# Flat hold of each agent input, worst over the modes
set flat {}
set flat_where {}
foreach mode {func shift bist} {
  set path $build/reports/hold_flat_${mode}_ports.txt
  if {![file readable $path]} {
    error "hold_eco: no flat hold list $path"
  }
  set handle [open $path]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string match "#*" $line]} continue
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      error "hold_eco: unread line in $path: $line"
    }
    lassign $line port endpoint slack
    incr count
    if {![dict exists $flat $port] || $slack < [dict get $flat $port]} {
      dict set flat $port $slack
      dict set flat_where $port "$mode $endpoint"
    }
  }
  close $handle
  if {!$count} {
    error "hold_eco: $path lists no input"
  }
}

# The top's own timing on the prepared extraction, for the setup check
read_spef -corner slow $build/hold_eco.spef
read_spef -corner fast $build/hold_eco.spef
set ::clock_tree_built 1
read_sdc flow/mesh/flow.sdc
set_propagated_clock [all_clocks]

# The partition pins that a port reaches through the top's buffers
proc partition_pins {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "hold_eco: no port $port"
  }
  set found {}
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^u_xp[0-7]$} [$inst getName]]} {
          lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Inputs under the target, with their partition pin
set chosen {}
dict for {port slack} $flat {
  if {$slack >= $flat_target} continue
  set pins [partition_pins $port]
  if {[llength $pins] != 1} {
    error "hold_eco: $port reaches [llength $pins] partition pins ([join $pins])"
  }
  set count [expr {int(ceil(($flat_target - $slack) / $buffer_step))}]
  dict set chosen [lindex $pins 0] [list $port $slack $count]
}
if {![dict size $chosen]} {
  error "hold_eco: no agent input under $flat_target ps of flat hold at FF"
}

# Fill comes out first, and the global router then follows every edit.
remove_fillers
global_route -start_incremental

set list_file [open $build/reports/hold_eco.txt w]
puts $list_file "# agent inputs given $buffer_cell: port, partition pin, flat hold at FF before (ps), mode and endpoint, buffers, setup at SS through the pin before (ps)"
set refused 0
set index 0
set buffers 0
set touched {}
dict for {pin entry} $chosen {
  lassign $entry port slack count
  set setup_paths [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow -group_path_count 1]
  if {![llength $setup_paths]} {
    error "hold_eco: no setup path through $pin"
  }
  set setup [get_property [lindex $setup_paths 0] slack]
  puts $list_file [format "%-28s %-28s %6.2f %-60s %d %7.2f" $port $pin $slack \
    [dict get $flat_where $port] $count $setup]
  if {$setup < $setup_floor} {
    puts "Refused: $port has $setup ps of setup at SS"
    incr refused
    continue
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "hold_eco: no pin $pin"
  }
  # Each buffer goes in just ahead of the pin, so that a chain forms, placed
  # at the driver of the pin's net, which legalisation moves to the nearest
  # free site.
  for {set k 0} {$k < $count} {incr k} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "hold_eco: net [$net getName] has no driving cell"
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name hold_eco_${index}_$k -net_name hold_eco_net_${index}_$k
    lappend touched [$net getName]
    incr buffers
  }
  incr index
}
close $list_file
if {$refused} {
  error "hold_eco: $refused inputs refused for their setup (list in $build/reports/hold_eco.txt)"
}
puts "Hold ECO: $index agent inputs, $buffers buffers"

# Legalisation of the new buffers alone: every other cell is locked, and
# the fill goes back after.
set unlocked {}
foreach inst [$block getInsts] {
  if {[string match hold_eco_* [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend unlocked $inst
  }
}
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement

global_route -end_incremental -congestion_report_file $build/reports/hold_eco_congestion.rpt

set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# A fresh session of the detailed router on the routed database, with the
# fill taken out and put back, counted 210,000 markers a tenth into its
# first pass, with every net's guides and with only the split and new
# nets' guides alike; on the final database with the fill left alone it
# counted about 500 and then stopped on a pin without an access point
# (DRT-1231) on an untouched net. So the incremental route is not used:
# every signal wire goes, the global route's guides stay (the incremental
# global route has given the split and new nets theirs), and the detailed
# router routes the whole top again.
set missing 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    incr missing
  }
}
if {$missing} {
  error "hold_eco: $missing nets with pins have no global route"
}
write_db $build/hold_eco_placed.odb

# Eight iterations (numbered 0 to 7). The router's ninth, its first
# "stubborn tiles" iteration, which the route stage's -droute_end_iter 8
# includes, took its memory from 18 GB to past 38 GB within nine minutes on
# this database, twice (with 12 iterations the kernel killed it at 49 GB);
# the eighth had left 62 markers, and the report after the sixth held 71,
# of which four (one net alone) named no supply net.
detailed_route \
  -droute_end_iter 7 \
  -output_drc $build/reports/hold_eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose 1

set violations 0
if {[file exists $build/reports/hold_eco_drc.rpt]} {
  set report [open $build/reports/hold_eco_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $report
}
puts "Router violations after the hold ECO: $violations"

write_db $build/route_hold.odb
