# mesh slew repair on the routed top: nets whose load pins are over a slew
# target on the routed extraction are split, their loads grouped by place,
# each group behind a buffer of its own
#
# The scan-enable tree of the top is built by the placement stages' repair,
# which reads estimated wires. Routed and extracted, some of its nets are
# far slower at their far loads than at their drivers: in layout 11 net303
# (a BUFx24 at u_edge2's response relay driving 69 scan-enable pins over
# 10.5 x 28 um) had 53.9 ps at its driver and up to 356.1 ps at its loads
# at FF (0.32 ns limit), all of it in the wire, and eight more such nets
# were over 270 ps (runs/port_defects.rst, "Slew repair of the top").
# Sizing the driver cannot help there; shorter nets can.
#
# This extraction (flow/mesh/slew_eco_prep.tcl, the same rules as the
# sign-off's) read layout 11's worst pin at 356.081 ps, as the sign-off did
# at FF. Every net with a load over the target (270 ps, 50 ps under the
# limit, at the slow or the fast corner) has its loads split in two along
# the longer side of their bounding box, again and again, until each group
# holds at most max_loads pins within max_span um a side. Each group gets a
# buffer_cell at the fill nearest its centre of gravity, driven from the
# old net, which keeps only the buffers.
#
# The buffers go into runs of fill as in the routed hold stage
# (flow/mesh/hold_eco.tcl): those fill cells go, every other cell stays,
# the gaps get fill without decap, the global route follows the edits, the
# wires of the split nets are taken out, and flow/mesh/route_incremental.tcl
# routes the nets without wires. With no net over the target the database
# goes on unchanged. The sign-off judges the result.

source [file join [file dirname [info script]] setup.tcl]

set input route_hold_trim.odb
set output slew_eco_placed.odb
set prefix slew_eco
set target 270.0
set max_loads 16
set max_span 12.0
set buffer_cell BUFx12f_ASAP7_75t_R

read_db $build/$input
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $dont_use
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1
set_routing_layers -signal M2-M7 -clock M4-M7

read_spef -corner slow $build/slew_eco.spef
read_spef -corner fast $build/slew_eco.spef
set ::clock_tree_built 1
read_sdc flow/mesh/flow.sdc
set_propagated_clock [all_clocks]

# Load pins over the target, at either corner, and their nets
set_max_transition $target [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set report [sta::redirect_string_end]
set nets {}
set worst 0.0
foreach line [split $report \n] {
  if {[string trim $line] eq "" || [string match "max slew*" $line] || [string match "Pin *" $line] || [string match "---*" $line]} continue
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
    error "slew_eco: unread line in the slew report: $line"
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "slew_eco: no pin $name from the slew report"
  }
  set net [get_nets -of_objects $pin]
  dict set nets [get_full_name $net] 1
  if {$slew > $worst} {
    set worst $slew
  }
}
set list_file [open $build/reports/${prefix}.txt w]
puts $list_file "# nets with a load over $target ps (routed extraction, slow and fast corners): net, driver, loads, groups, worst load slew before (ps)"
set count_file [open $build/reports/${prefix}_count.txt w]
puts $count_file [dict size $nets]
close $count_file
puts "Slew repair: [dict size $nets] nets with a load over $target ps, worst [format %.1f $worst] ps"
if {![dict size $nets]} {
  close $list_file
  write_db $build/$output
  exit
}

# Groups of loads: {iterm x y} lists split at the median of the longer side
proc bbox_of {loads} {
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
            [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc split_loads {loads} {
  global max_loads max_span dbu
  lassign [bbox_of $loads] x0 y0 x1 y1
  set width [expr {double($x1 - $x0) / $dbu}]
  set height [expr {double($y1 - $y0) / $dbu}]
  if {[llength $loads] <= $max_loads && $width <= $max_span && $height <= $max_span} {
    return [list $loads]
  }
  if {[llength $loads] < 2} {
    return [list $loads]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_loads [lrange $sorted $half end]]]
}

# Fill cells of the routed top, row by row, and the nearest run of fill
# that holds a cell: the same search as the routed hold stage's.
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
      set start [expr {$rx + int(ceil(double($x0 - $rx) / $site_width)) * $site_width}]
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

# Each net's groups and their places are read before any edit.
set work {}
dict for {name _} $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "slew_eco: no net $name in the database"
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "slew_eco: net $name has no driving cell"
  }
  set loads {}
  set worst_net 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend loads [list $iterm $x $y]
    set pin [get_pins [$iterm getName]]
    set slew [get_property $pin slew_max]
    if {$slew > $worst_net} {
      set worst_net $slew
    }
  }
  if {[$net getBTerms] ne ""} {
    error "slew_eco: net $name reaches a port, which this repair does not move"
  }
  set groups [split_loads $loads]
  puts $list_file [format "%-16s %-28s %3d %2d %7.1f" $name [[$driver getInst] getName] [llength $loads] [llength $groups] $worst_net]
  lappend work [list $name $groups]
}
close $list_file

global_route -start_incremental
set buffer_width [[$db findMaster $buffer_cell] getWidth]
set reach [expr {20 * $dbu}]
set buffers 0
set moved_max 0
set index 0
set touched {}
foreach item $work {
  lassign $item name groups
  set k 0
  foreach group $groups {
    set pins {}
    set sx 0
    set sy 0
    foreach load $group {
      lassign $load iterm x y
      lappend pins [get_pins [$iterm getName]]
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    set span [fill_span $cx $cy $buffer_width $reach]
    if {![llength $span]} {
      error "slew_eco: no fill within [expr {$reach / $dbu}] um of rows of ($cx, $cy) for net $name"
    }
    lassign $span x y cost first last
    if {$cost > $moved_max} {
      set moved_max $cost
    }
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
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${prefix}_${index}_$k -net_name ${prefix}_net_${index}_$k
    set first_iterm [lindex [lindex $group 0] 0]
    set buffer [[[$first_iterm getNet] getFirstOutput] getInst]
    if {![string match ${prefix}_${index}_$k* [$buffer getName]] || [[$buffer getMaster] getName] ne $buffer_cell} {
      error "slew_eco: [$first_iterm getName] is driven by [$buffer getName], not by a new buffer"
    }
    foreach load $group {
      if {[[[lindex $load 0] getNet] getFirstOutput] ne [[$first_iterm getNet] getFirstOutput]}  {
        error "slew_eco: [[lindex $load 0] getName] is not behind [$buffer getName]"
      }
    }
    $buffer setOrient [lindex [dict get $rows $y] 1]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set box [$buffer getBBox]
    if {[$box xMin] != $x || [$box yMin] != $y} {
      error "slew_eco: [$buffer getName] at ([$box xMin], [$box yMin]), not ($x, $y)"
    }
    lappend kept [list $x [expr {$x + $buffer_width}] $buffer 0]
    dict set row_cells $y [lsort -integer -index 0 $kept]
    incr buffers
    incr k
  }
  lappend touched $name
  incr index
}
puts "Slew repair: $index nets split by $buffers buffers, at most [format %.2f [expr {double($moved_max) / $dbu}]] um (x plus y) from their groups' centres"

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

set split 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr split
  }
}
puts "Slew repair: wires of $split split nets taken out"
write_db $build/$output
