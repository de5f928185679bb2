# Utilisation, die areas, channels and aspect ratio of both levels

set target_pct 54.0
set channel_limit_um 12.0
# The outline is to be about 2:1, which we take as within a tenth of it.
set aspect_low 1.8
set aspect_high 2.2

set report_path $::env(REPORT)
source [file join [file dirname [info script]] report_lines.tcl]

proc load {path} {
  if {![file readable $path]} {
    give_up "database missing: $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Cells, taps and macros over the core, without fill and decap
proc utilisation {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
}

proc box_of {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    give_up "no instance $name in the top"
  }
  return [$inst getBBox]
}

# Partition
set xp [load $::env(XP_DB)]
set die [$xp getDieArea]
set width [um $xp [$die dx]]
set height [um $xp [$die dy]]
set xp_pct [utilisation $xp]
say "Partition $::env(XP_DB)"
say [format "  die %.3f x %.3f um, %.0f um2" $width $height [expr {$width * $height}]]
say [format "  utilisation %.1f%% (cells, taps and macros over the core), target %.0f%%" $xp_pct $target_pct]
lappend figures xp_die_area_um2 [format %.0f [expr {$width * $height}]]
lappend figures xp_utilisation_pct [format %.1f $xp_pct]
# The target sized the floorplan, so the final figure is reported against it
# and not judged.
lappend figures xp_utilisation_over_target_pct [format %.1f [expr {$xp_pct - $target_pct}]]
if {[$die dx] != [$die dy]} {
  lappend problems [format "the partition is not square (%.3f x %.3f um)" $width $height]
}
say ""

# Top
set mesh [load $::env(MESH_DB)]
set die [$mesh getDieArea]
set width [um $mesh [$die dx]]
set height [um $mesh [$die dy]]
set aspect [expr {$width / $height}]
set mesh_pct [utilisation $mesh]
say "Top $::env(MESH_DB)"
say [format "  die %.3f x %.3f um, %.0f um2, aspect %.2f:1" $width $height [expr {$width * $height}] $aspect]
say [format "  utilisation %.1f%% (cells, taps and the partitions over the core)" $mesh_pct]
lappend figures mesh_die_area_um2 [format %.0f [expr {$width * $height}]]
lappend figures mesh_utilisation_pct [format %.1f $mesh_pct]
lappend figures mesh_aspect_ratio [format %.2f $aspect]
if {$aspect < $aspect_low || $aspect > $aspect_high} {
  lappend problems [format "aspect ratio %.2f:1 is outside %.1f to %.1f" $aspect $aspect_low $aspect_high]
}

# Channels between partition boxes
set channels {}
foreach {west east} {0 1 1 2 2 3 4 5 5 6 6 7} {
  lappend channels "u_xp$west to u_xp$east" \
    [um $mesh [expr {[[box_of $mesh u_xp$east] xMin] - [[box_of $mesh u_xp$west] xMax]}]]
}
foreach column {0 1 2 3} {
  set north [expr {$column + 4}]
  lappend channels "u_xp$column to u_xp$north" \
    [um $mesh [expr {[[box_of $mesh u_xp$north] yMin] - [[box_of $mesh u_xp$column] yMax]}]]
}
say ""
say [format "  %-16s %10s" channel "width (um)"]
set widest 0.0
set narrowest ""
foreach {name gap} $channels {
  say [format "  %-16s %10.3f" $name $gap]
  set widest [expr {max($widest, $gap)}]
  set narrowest [expr {$narrowest eq "" ? $gap : min($narrowest, $gap)}]
  # One database unit of slack covers the rounding of the conversion.
  if {$gap > $channel_limit_um + 0.001} {
    lappend problems [format "channel %s is %.3f um, over %.0f um" $name $gap $channel_limit_um]
  }
  if {$gap <= 0} {
    lappend problems [format "partitions %s overlap" $name]
  }
}
lappend figures mesh_channel_min_um [format %.3f $narrowest]
lappend figures mesh_channel_max_um [format %.3f $widest]
say ""

finish
