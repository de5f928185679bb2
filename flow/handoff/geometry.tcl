# Outline, pins, M7 reserve and supply straps of a database, one shape a line (um)

proc box_um {box dbu} {
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  return [format "%.3f %.3f %.3f %.3f" {*}[lmap value $corners {expr {double($value) / $dbu}}]]
}

proc write_geometry {block path} {
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $path w]
  puts $channel "die [box_um [$block getDieArea] $dbu]"

  # Signal and supply pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel [format "pin %s %s %s %s %s" [$bterm getName] [$bterm getIoType] [$bterm getSigType] \
                         [[$box getTechLayer] getName] [box_um $box $dbu]]
      }
    }
  }

  # Chip reservation on M7
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $channel "obstruction [[$box getTechLayer] getName] [box_um $box $dbu]"
  }

  # Supply straps above M6
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M7 M8 M9}} continue
        puts $channel "strap [$net getName] [$net getSigType] $layer [box_um $box $dbu]"
      }
    }
  }
  close $channel
}
