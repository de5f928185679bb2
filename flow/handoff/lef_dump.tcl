# Pins and obstructions of a block's abstract as OpenROAD reads it, one shape a line (um)

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF_FILE)

set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $::env(LEF_MACRO)]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "Error: $::env(LEF_FILE) has no macro $::env(LEF_MACRO)"
  exit 1
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

set channel [open $::env(LEF_DUMP) w]
puts $channel "size [um [$master getWidth]] [um [$master getHeight]]"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts $channel [format "pin %s %s %s %s %s %s %s %s" [$mterm getName] [$mterm getIoType] [$mterm getSigType] \
                       [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
foreach box [$master getObstructions] {
  puts $channel [format "obstruction %s %s %s %s %s" [[$box getTechLayer] getName] \
                   [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $channel
