# mesh placement: global placement, scan stitching, port buffers, repair and legalisation

source [file join [file dirname [info script]] setup.tcl]

read_db $build/floorplan.odb
read_sdc flow/mesh/flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# M8 and M9 carry only the grid. The platform gives them no resistance,
# which stops grid analysis, so they get the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

# scan_en branches
source [file join [file dirname [info script]] scan_en_split.tcl]
scan_en_split [ord::get_db_block] BUFx4_ASAP7_75t_R

# Global placement
global_placement -density 0.60 -timing_driven -routability_driven

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole die.
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
repair_design

# Setup repair at the slow corner
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
repair_design

# Legalisation
detailed_placement
check_placement
optimize_mirroring

# Reports
estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 > $build/reports/place_hold.txt
report_tns > $build/reports/place_summary.txt
report_wns >> $build/reports/place_summary.txt
report_worst_slack -max >> $build/reports/place_summary.txt
report_worst_slack -min >> $build/reports/place_summary.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build/reports/place_summary.txt
report_design_area >> $build/reports/place_summary.txt

write_db $build/place.odb

# Use of margins and channels
# Cells, taps and endcaps by their centre, over the rows of each region
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc box {inst} {
  return [[[ord::get_db_block] findInst $inst] getBBox]
}
set regions [dict create \
  west [list [$die xMin] [$die yMin] [[box u_xp0] xMin] [$die yMax]] \
  east [list [[box u_xp3] xMax] [$die yMin] [$die xMax] [$die yMax]] \
  south [list [[box u_xp0] xMin] [$die yMin] [[box u_xp3] xMax] [[box u_xp0] yMin]] \
  north [list [[box u_xp4] xMin] [[box u_xp4] yMax] [[box u_xp7] xMax] [$die yMax]] \
  horizontal [list [[box u_xp0] xMin] [[box u_xp0] yMax] [[box u_xp3] xMax] [[box u_xp4] yMin]] \
  vertical_1 [list [[box u_xp0] xMax] [[box u_xp0] yMin] [[box u_xp1] xMin] [[box u_xp4] yMax]] \
  vertical_2 [list [[box u_xp1] xMax] [[box u_xp1] yMin] [[box u_xp2] xMin] [[box u_xp5] yMax]] \
  vertical_3 [list [[box u_xp2] xMax] [[box u_xp2] yMin] [[box u_xp3] xMin] [[box u_xp6] yMax]]]

proc inside {x y region} {
  lassign $region x1 y1 x2 y2
  return [expr {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2}]
}

dict for {name region} $regions {
  set row_area($name) 0.0
  set cell_area($name) 0.0
  set cells($name) 0
}
foreach row [$block getRows] {
  set rbox [$row getBBox]
  dict for {name region} $regions {
    lassign $region x1 y1 x2 y2
    set width [expr {min([$rbox xMax], $x2) - max([$rbox xMin], $x1)}]
    set centre [expr {([$rbox yMin] + [$rbox yMax]) / 2}]
    if {$width > 0 && $centre >= $y1 && $centre < $y2} {
      set row_area($name) [expr {$row_area($name) + double($width) * [$rbox dy]}]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set ibox [$inst getBBox]
  set x [expr {([$ibox xMin] + [$ibox xMax]) / 2}]
  set y [expr {([$ibox yMin] + [$ibox yMax]) / 2}]
  dict for {name region} $regions {
    if {[inside $x $y $region]} {
      set cell_area($name) [expr {$cell_area($name) + double([$master getWidth]) * [$master getHeight]}]
      incr cells($name)
      break
    }
  }
}
set scale [expr {double($dbu) * $dbu}]
set report [open $build/reports/place_regions.txt w]
puts $report [format "%-12s %8s %12s %12s %6s" region cells cell_um2 rows_um2 util]
dict for {name region} $regions {
  puts $report [format "%-12s %8d %12.1f %12.1f %5.1f%%" $name $cells($name) \
    [expr {$cell_area($name) / $scale}] [expr {$row_area($name) / $scale}] \
    [expr {$row_area($name) > 0 ? 100.0 * $cell_area($name) / $row_area($name) : 0}]]
}
close $report

