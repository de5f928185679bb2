# Split of clock leaf nets whose sinks lie far apart
#
# Sourced by flow/xp/cts.tcl right after the tree is built. A net driven by
# a clock buffer whose pins span more than max_span (half perimeter, um) is
# cut into squares of group_span a side, and the sinks in each square form a
# group. The group
# nearest the buffer keeps it; every other group gets a copy of the buffer,
# same cell, fed from the same net, placed at the group's centre (the
# detailed placement after this legalises it). Each sink then hangs on a
# short net, and the copies sit at the same level as the buffer they copy,
# so the branch keeps its depth.
#
# Returns the list of nets that were split.

proc clock_split_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_split_leaves {block max_span group_span} {
  set dbu [$block getDbUnitsPerMicron]
  set max_span_dbu [expr {round($max_span * $dbu)}]
  set group_span_dbu [expr {round($group_span * $dbu)}]

  # Candidates first, since the split adds nets
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lappend sinks $iterm
    }
    if {[llength $sinks] < 2} continue
    # The span counts the buffer too
    set xs {}
    set ys {}
    foreach iterm [concat [list $driver] $sinks] {
      lassign [clock_split_centre $iterm] x y
      lappend xs $x
      lappend ys $y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
    set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
    if {$dx + $dy > $max_span_dbu} {
      lappend candidates [list $net $driver_inst $sinks]
    }
  }

  set split {}
  set index 0
  foreach candidate $candidates {
    lassign $candidate net driver_inst sinks
    set input_net [[$driver_inst findITerm A] getNet]
    if {$input_net eq "NULL"} {
      error "clock buffer [$driver_inst getName] has no input net"
    }

    # Sinks into squares of group_span from the lower left of their span
    set xmin 1e12
    set ymin 1e12
    foreach iterm $sinks {
      lassign [clock_split_centre $iterm] x y
      set xmin [expr {min($xmin, $x)}]
      set ymin [expr {min($ymin, $y)}]
    }
    set buckets [dict create]
    foreach iterm $sinks {
      set centre [clock_split_centre $iterm]
      lassign $centre x y
      set key [list [expr {int(($x - $xmin) / $group_span_dbu)}] [expr {int(($y - $ymin) / $group_span_dbu)}]]
      dict lappend buckets $key [list 0 $iterm $centre]
    }
    set groups {}
    foreach key [lsort -dictionary [dict keys $buckets]] {
      lappend groups [dict get $buckets $key]
    }
    if {[llength $groups] < 2} continue

    # Centre of each group, and the group that keeps the buffer
    lassign [$driver_inst getLocation] driver_x driver_y
    set centres {}
    set keep 0
    set best 1e30
    set number 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign [lindex $entry 2] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      lappend centres $centre
      set distance [expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}]
      if {$distance < $best} {
        set best $distance
        set keep $number
      }
      incr number
    }

    set master [$driver_inst getMaster]
    set rule [$net getNonDefaultRule]
    set number 0
    foreach group $groups centre $centres {
      if {$number != $keep} {
        set copy [odb::dbInst_create $block $master clock_split_$index]
        set copy_net [odb::dbNet_create $block clock_split_net_$index]
        $copy_net setSigType CLOCK
        if {$rule ne "NULL"} {
          $copy_net setNonDefaultRule $rule
        }
        [$copy findITerm A] connect $input_net
        [$copy findITerm Y] connect $copy_net
        foreach entry $group {
          set iterm [lindex $entry 1]
          $iterm disconnect
          $iterm connect $copy_net
        }
        lassign $centre x y
        $copy setLocation [expr {$x - [$master getWidth] / 2}] $y
        $copy setPlacementStatus PLACED
        incr index
      }
      incr number
    }
    puts [format "CTS: split %s (%d sinks) into %d groups" [$net getName] [llength $sinks] [llength $groups]]
    lappend split [$net getName]
  }
  return $split
}
