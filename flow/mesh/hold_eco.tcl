# mesh hold repair of the agent inputs whose flat hold at FF is short: delay
# buffers before detailed routing (HOLD_STAGE=grt, make's grt_hold.odb), and
# again on the routed top for what the first pass left (HOLD_STAGE=route),
# where the top's own registers that launch a path under 3 ps of hold at FF
# are also swapped to a slower threshold flavour (below)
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
# Before this stage, flow/mesh/hold_eco_prep.tcl writes the top's netlist
# and parasitics (global-route estimates, or the routed extraction), and scripts/flat_ports.tcl times the flat design at
# FF in func, shift and bist, one mode a session, writing each agent input's
# worst hold (reports/hold_flat_MODE_ports.txt). Here every agent input
# whose worst flat hold is under the target gets a chain of BUFx2 (RVT,
# about 11.5 ps at FF each, measured on the first ECO) between its driver
# and its partition pin, one buffer for each 10 ps or part of it that it
# lacks. An input whose setup at SS through the pin is under 60 ps in the
# top's own timing is refused, since each buffer costs about 30 ps there.
#
# Only the new buffers are placed, each in a run of fill cells near its
# driver: those fill cells go, every other cell and fill cell stays where it
# was, and the gap left beside a buffer gets fill without decap. The global
# route follows the edits incrementally, the wires of the nets that the
# buffers split are taken out, and flow/mesh/route_incremental.tcl routes the
# nets without wires with every other wire in place (make's route_hold.odb).
# The grid trim runs again on its markers, and the flat timing and the
# sign-off judge the result.
#
# The first two forms took all fill out, legalised the buffers, placed fill
# again and routed the whole top from its guides (1 h 14 min to 1 h 31 min
# on 10 threads, 55 to 62 markers left). Fill placed again lands elsewhere, and decaps carry
# M1 shapes, so an incremental route of that database met new markers and
# pins without access points everywhere (runs/mesh_route.rst).

# Before detailed routing, the global-route estimates read every agent
# input's flat hold 4.8 to 9.9 ps worse than the routed extraction did
# (mean 7.1 ps over 2,272 inputs of the fourth layout, runs/mesh_route.rst),
# so the target there is 1 ps: an input left at 1 ps reads about 5.8 ps or
# more once routed, above the routed stage's target of 5 ps. The routed
# stage then finds nothing to do unless the layout's drift differs, and its
# database is the routed one unchanged.
#
# The lists hold each input's own worst path (scripts/port_hold.tcl). Until
# clean 3 they held the worst path of each endpoint, so an input was missed
# wherever another input's path into the same register was worse: the
# eight rx_snp_valid inputs were not listed at all, and 40 more were listed
# with a better path to another register. On clean 3's global route the
# rx_req_vc inputs, which share their arrive register with rx_req_valid,
# read -2.4 to 4.2 ps in func mode in their own list against 19.9 to 26.5 ps
# in the old one; agent0_rx_req_vc was left unbuffered and came up at 3.42 ps once
# routed, under the routed target, which sent that run through an
# incremental route (runs/clean_run.rst).

source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(HOLD_STAGE)] ? $::env(HOLD_STAGE) : "route"}]
if {$stage eq "grt"} {
  set input grt.odb
  set prefix grt_hold
  set spef(slow) $build/grt_hold_slow.spef
  set spef(fast) $build/grt_hold_fast.spef
  set output grt_hold.odb
  set flat_target 1.0
} elseif {$stage eq "route"} {
  set input route_eco.odb
  set prefix hold_eco
  set spef(slow) $build/hold_eco.spef
  set spef(fast) $build/hold_eco.spef
  set output hold_eco_placed.odb
  set flat_target 5.0
} else {
  error "hold_eco: HOLD_STAGE is $stage, not grt or route"
}

read_db $build/$input
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set_routing_layers -signal M2-M7 -clock M4-M7

set buffer_step 10.0
set setup_floor 60.0
set buffer_cell BUFx2_ASAP7_75t_R

# Flat hold of each agent input, worst over the modes
set flat {}
set flat_where {}
foreach mode {func shift bist} {
  set path $build/reports/${prefix}_flat_${mode}_ports.txt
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
read_spef -corner slow $spef(slow)
read_spef -corner fast $spef(fast)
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

# The top's own registers (HOLD_STAGE=route only). The repair at global
# route (flow/mesh/grt.tcl, 10 ps of hold margin) works on estimates, and
# routing can still take a path between two of the top's registers under
# zero at FF: in clean 4 a scan hop from u_edge0's request relay to
# u_apb.u_clear_req_sync.stage1 (QN straight to SI, capture clock 69 ps
# later through the column's delay chain) read -3.6 ps at FF in the
# sign-off, in every mode (runs/clean_run.rst). Each endpoint of the
# top under swap_target at FF on the routed extraction, launched by a
# register of the top, has that register swapped to the next slower
# threshold flavour (SLVT to LVT, LVT to RVT): the footprint and pins are
# the same, so no wire changes and no route follows. A register whose
# setup at SS, over every path from it, is under swap_setup_floor is
# refused, as is one that is already RVT; both are listed, and the stage
# fails if such a path is under zero, since only buffers and a route can
# help there. Paths launched in a partition or at a port are the first
# pass's and the partition's to meet.
set swap_target 3.0
set swap_setup_floor 40.0
set swap_list [open $build/reports/${prefix}_swaps.txt w]
puts $swap_list "# registers of the top swapped to a slower threshold flavour: register, from, to, hold at FF before (ps), endpoint, setup at SS from the register before (ps)"
set swapped 0
if {$stage eq "route"} {
  set next_vt {SL L L R}
  set kept {}
  for {set round 1} {$round <= 4} {incr round} {
    set path_ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000 \
                     -endpoint_path_count 1 -sort_by_slack -slack_max $swap_target]
    # A later search frees these path ends, so their figures are read first.
    set candidates {}
    foreach path_end $path_ends {
      set end_pin [get_property $path_end endpoint]
      set start_pin [get_property $path_end startpoint]
      set end_name [get_full_name $end_pin]
      set start_name [get_full_name $start_pin]
      if {[regexp {^u_xp[0-7]/} $end_name]} continue
      if {[regexp {^u_xp[0-7]/} $start_name] || [$start_pin is_top_level_port]} continue
      lappend candidates [list [$start_pin instance] $end_name [get_property $path_end slack]]
    }
    set round_swaps {}
    foreach candidate $candidates {
      lassign $candidate sta_inst end_name slack
      set inst [sta::sta_to_db_inst $sta_inst]
      set from [[$inst getMaster] getName]
      if {[dict exists $round_swaps [$inst getName]] || [dict exists $kept [$inst getName]]} continue
      if {![regexp {^(.*)_(SL|L|R)$} $from -> base vt] || ![dict exists $next_vt $vt]} {
        puts $swap_list [format "%-70s %-24s %-24s %6.2f %-70s %8s" [$inst getName] $from "kept (no slower flavour)" $slack $end_name -]
        dict set kept [$inst getName] $slack
        continue
      }
      set to ${base}_[dict get $next_vt $vt]
      set master [$db findMaster $to]
      if {$master eq "NULL"} {
        error "hold_eco: no master $to for [$inst getName]"
      }
      set setup_paths [find_timing_paths -from $sta_inst -path_delay max -corner slow -group_path_count 1]
      set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e6}]
      puts $swap_list [format "%-70s %-24s %-24s %6.2f %-70s %8.2f" [$inst getName] $from $to \
        $slack $end_name $setup]
      if {$setup < $swap_setup_floor} {
        puts $swap_list "  kept: [format %.2f $setup] ps of setup at SS, under $swap_setup_floor"
        dict set kept [$inst getName] $slack
        continue
      }
      dict set round_swaps [$inst getName] [list $inst $master]
    }
    if {![dict size $round_swaps]} break
    dict for {name entry} $round_swaps {
      lassign $entry inst master
      $inst swapMaster $master
      incr swapped
    }
  }
  set left [find_timing_paths -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  puts "Hold repair (route): $swapped registers of the top swapped to a slower flavour; worst hold at FF now [format %.2f [get_property [lindex $left 0] slack]] ps"
  set misses {}
  dict for {name slack} $kept {
    if {$slack < 0} {
      lappend misses "$name ([format %.2f $slack] ps)"
    }
  }
  if {[llength $misses]} {
    close $swap_list
    error "hold_eco: hold misses at FF launched by registers that cannot be swapped: [join $misses {, }] (list in $build/reports/${prefix}_swaps.txt)"
  }
}
close $swap_list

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
set count_file [open $build/reports/${prefix}_count.txt w]
puts $count_file [dict size $chosen]
close $count_file
if {![dict size $chosen]} {
  puts "Hold repair: no agent input under $flat_target ps of flat hold at FF"
  close [open $build/reports/${prefix}.txt w]
  write_db $build/$output
  exit
}

# Fill cells of the routed top, row by row: each row's cells in x order, as
# {xmin xmax instance is_fill}
set site_width 0
set rows {}
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] rx ry
  dict set rows $ry [list $rx [$row getOrient] [$row getBBox]]
}
set row_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set name [$master getName]
  set is_fill [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst $is_fill]
}
foreach y [dict keys $row_cells] {
  dict set row_cells $y [lsort -integer -index 0 [dict get $row_cells $y]]
}

# The free place nearest to (tx, ty) for a cell of the given width: a span
# of abutting fill cells in a row within reach rows of ty, on the site grid.
# Returns {x y cost first last} (indices into the row's list) or {}.
proc fill_span {tx ty width reach} {
  global row_cells rows site_width
  set best {}
  dict for {y cells} $row_cells {
    if {abs($y - $ty) > $reach} continue
    if {![dict exists $rows $y]} continue
    set rx [lindex [dict get $rows $y] 0]
    set count [llength $cells]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $cells $i] x0 x1 inst fill
      if {!$fill} continue
      # Earliest site in this fill cell
      set start [expr {$rx + int(ceil(double($x0 - $rx) / $site_width)) * $site_width}]
      # Grow the run of abutting fill cells until it holds the width
      set end $x1
      set j $i
      while {$end < $start + $width && $j + 1 < $count} {
        lassign [lindex $cells [expr {$j + 1}]] nx0 nx1 ninst nfill
        if {!$nfill || $nx0 != $end} break
        incr j
        set end $nx1
      }
      if {$end < $start + $width} continue
      set cost [expr {abs($start - $tx) + abs($y - $ty)}]
      if {![llength $best] || $cost < [lindex $best 2]} {
        set best [list $start $y $cost $i $j]
      }
    }
  }
  return $best
}

# The global router follows every edit.
global_route -start_incremental

set list_file [open $build/reports/${prefix}.txt w]
puts $list_file "# agent inputs given $buffer_cell: port, partition pin, flat hold at FF before (ps), mode and endpoint, buffers, setup at SS through the pin before (ps)"
set refused 0
set index 0
set buffers 0
set touched {}
set moved_max 0
set buffer_width [[$db findMaster $buffer_cell] getWidth]
set reach [expr {20 * $dbu}]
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
  # Each buffer goes in just ahead of the pin, so that a chain forms, in the
  # fill nearest the pin's driver.
  for {set k 0} {$k < $count} {incr k} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "hold_eco: net [$net getName] has no driving cell"
    }
    set dbox [[$driver getInst] getBBox]
    set tx [$dbox xMin]
    set ty [$dbox yMin]
    set span [fill_span $tx $ty $buffer_width $reach]
    if {![llength $span]} {
      error "hold_eco: no fill within [expr {$reach / $dbu}] um of rows of [[$driver getInst] getName]"
    }
    lassign $span x y cost first last
    if {$cost > $moved_max} {
      set moved_max $cost
    }
    # The fill cells under the buffer go, and the row's list follows.
    set cells [dict get $row_cells $y]
    set kept {}
    for {set i 0} {$i < [llength $cells]} {incr i} {
      set cell [lindex $cells $i]
      lassign $cell x0 x1 inst fill
      if {$i >= $first && $i <= $last && $x1 > $x && $x0 < $x + $buffer_width} {
        odb::dbInst_destroy $inst
        continue
      }
      lappend kept $cell
    }
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_${index}_$k -net_name ${prefix}_net_${index}_$k
    # The buffer now drives the pin's net (the tool may add a number to the
    # name that it is given).
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    if {![string match ${prefix}_${index}_$k* [$buffer getName]] || [[$buffer getMaster] getName] ne $buffer_cell} {
      error "hold_eco: $pin is driven by [$buffer getName], not by a new buffer"
    }
    $buffer setOrient [lindex [dict get $rows $y] 1]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set box [$buffer getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      error "hold_eco: [$buffer getName] at ([$box xMin], [$box yMin]), not ($x, $y)"
    }
    lappend kept [list $x [expr {$x + $buffer_width}] $buffer 0]
    dict set row_cells $y [lsort -integer -index 0 $kept]
    lappend touched [$net getName]
    incr buffers
  }
  incr index
}
close $list_file
if {$refused} {
  error "hold_eco: $refused inputs refused for their setup (list in $build/reports/${prefix}.txt)"
}
puts "Hold repair ($stage): $index agent inputs, $buffers buffers, at most [format %.2f [expr {double($moved_max) / $dbu}]] um (x plus y) from their drivers"

# The gaps beside the buffers get fill without decap, so that no new M1
# shape stands where wires run.
set gap_fill {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend gap_fill ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $gap_fill
global_connect
check_placement

global_route -end_incremental -congestion_report_file $build/reports/${prefix}_congestion.rpt

# The nets that the buffers split keep the wires that ran to the old pins:
# those go. New nets have none yet.
set split 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr split
  }
}
puts "Hold repair ($stage): wires of $split split nets taken out"
write_db $build/$output
