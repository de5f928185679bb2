# mesh grid trim: the routed top's last router markers between a signal wire
# and the grid's rail via stacks
#
# The router cannot move the grid. Its last markers on the routed top were
# all metal spacing between signal wires and the M2-to-M7 via stacks that
# join an M1/M2 rail to an M7 strap: on M3 beside the margin logic and on M5
# beside agent pins at the die edges (runs/mesh_route.rst). Each such stack
# is one of many on its rail (one at every M7 strap of its net), so this
# stage takes out the stacks that a marker names, and only those: the
# rail stays fed from its other straps. Markers on other shapes are
# counted and left to the sign-off's routing check.

set build build/mesh
if {[info exists ::env(MESH_BUILD)]} {
  set build $::env(MESH_BUILD)
}

# The stage runs after the route stage and again after the hold ECO's
# route, on that stage's database and router report.
set input route.odb
set report_name route_drc.rpt
set output route_trim.odb
if {[info exists ::env(TRIM_INPUT)]} {
  set input $::env(TRIM_INPUT)
  set report_name $::env(TRIM_REPORT)
  set output $::env(TRIM_OUTPUT)
}

read_db $build/$input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The router's last report
set report_file $build/reports/$report_name
if {![file exists $report_file]} {
  error "no router report $report_file"
}
set markers {}
set sources {}
set handle [open $report_file]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {[string match "violation type:*" $line]} {
    set sources {}
  } elseif {[regexp {^srcs:(.*)$} $line -> list]} {
    set sources {}
    foreach item [split [string trim $list]] {
      if {[regexp {^net:(.*)$} $item -> name]} {
        lappend sources $name
      }
    }
  } elseif {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} \
               $line -> x0 y0 x1 y1 layer]} {
    lappend markers [list $sources $layer $x0 $y0 $x1 $y1]
  } elseif {$line ne ""} {
    error "unread line in $report_file: $line"
  }
}
close $handle
puts "Router markers: [llength $markers]"

# Rail via stacks: via boxes of a supply net below M7, keyed by net, the
# strap's x span and the rail's y
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set order {M1 1 M2 2 M3 3 M4 4 M5 5 M6 6 M7 7 M8 8 M9 9}

# Rail stacks (M2-M3 vias) on the M2 rail piece of the net under (x, y)
proc rail_stacks {net x y} {
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2"} continue
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
      lappend pieces [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $pieces] != 1} {
    error "[llength $pieces] M2 rail pieces of [$net getName] under ($x, $y)"
  }
  lassign [lindex $pieces 0] left right rail_y
  set count 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      lassign [via_layers $box] bottom top
      if {$bottom ne "M2"} continue
      set vx [expr {([$box xMin] + [$box xMax]) / 2}]
      set vy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$vx >= $left && $vx <= $right && abs($vy - $rail_y) < 10} {
        incr count
      }
    }
  }
  return $count
}

set margin [expr {round(0.1 * $dbu)}]
set removed 0
set trimmed_markers 0
set left_markers 0
foreach marker $markers {
  lassign $marker names layer x0 y0 x1 y1
  set supply {}
  foreach name $names {
    if {$name eq "VDD" || $name eq "VSS"} {
      lappend supply $name
    }
  }
  if {[llength $supply] != 1} {
    incr left_markers
    puts "Left: $names on $layer at ($x0, $y0) - ($x1, $y1)"
    continue
  }
  set net [$block findNet [lindex $supply 0]]
  set mx0 [expr {round($x0 * $dbu) - $margin}]
  set my0 [expr {round($y0 * $dbu) - $margin}]
  set mx1 [expr {round($x1 * $dbu) + $margin}]
  set my1 [expr {round($y1 * $dbu) + $margin}]
  set level [dict get $order $layer]

  # The via next to the marker, on the marker's layer
  set hit {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      lassign [via_layers $box] bottom top
      if {[dict get $order $top] > 7} continue
      if {[dict get $order $bottom] != $level && [dict get $order $top] != $level} continue
      if {[$box xMax] < $mx0 || [$box xMin] > $mx1 || [$box yMax] < $my0 || [$box yMin] > $my1} continue
      lappend hit $box
    }
  }
  if {![llength $hit]} {
    incr left_markers
    puts "Left (no rail via of [lindex $supply 0] there): $names on $layer at ($x0, $y0) - ($x1, $y1)"
    continue
  }

  # Its whole stack: every via of the net below M7 at the same rail and
  # strap, and the metal patches that pdngen adds inside the stack on M3 to
  # M6. A rail piece in a margin or channel may have no other stack (rails
  # stop at the partitions): such a stack stays, and so does its marker.
  set doomed {}
  set kept 0
  foreach box $hit {
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[rail_stacks $net $cx $cy] < 2} {
      set kept 1
      continue
    }
    foreach swire [$net getSWires] {
      foreach other [$swire getWires] {
        set ox [expr {([$other xMin] + [$other xMax]) / 2}]
        set oy [expr {([$other yMin] + [$other yMax]) / 2}]
        if {abs($ox - $cx) > $margin || abs($oy - $cy) > $margin / 4} continue
        if {[$other isVia]} {
          lassign [via_layers $other] bottom top
          if {[dict get $order $top] > 7} continue
        } else {
          set level_other [dict get $order [[$other getTechLayer] getName]]
          if {$level_other < 3 || $level_other > 6} continue
          # patches only, never a strap or rail
          if {[$other getDX] > 2 * $margin && [$other getDY] > 2 * $margin} continue
          if {[$other getDX] > 10 * $margin || [$other getDY] > 10 * $margin} continue
        }
        if {[lsearch -exact $doomed $other] < 0} {
          lappend doomed $other
        }
      }
    }
  }
  if {$kept && ![llength $doomed]} {
    incr left_markers
    puts "Left (the only stack on its rail piece): $names on $layer at ($x0, $y0) - ($x1, $y1)"
    continue
  }
  foreach box $doomed {
    set what [expr {[$box isVia] ? "[via_layers $box] via" : "[[$box getTechLayer] getName] patch"}]
    puts [format "Removed %s %s at (%.3f, %.3f)" [$net getName] $what \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    odb::dbSBox_destroy $box
    incr removed
  }
  incr trimmed_markers
}

puts "Grid trim: $trimmed_markers markers at rail via stacks, $removed vias removed, $left_markers markers left"
write_db $build/$output
