# Crosspoint partition floorplan: outline, SRAMs, taps, grid, pins and scan flops

set build_dir [expr {[info exists ::env(XP_BUILD_DIR)] ? $::env(XP_BUILD_DIR) : "build/xp"}]

read_db $build_dir/1_synth.odb
source flow/common/platform.tcl
source flow/xp/settings.tcl
read_sdc flow/xp/flow.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]

# Outline
# The die is fixed at die_side (settings.tcl). The derivation below gives the
# core that the planned utilisation would need, and the utilisation that the
# fixed core gives, counting cells, taps and SRAMs. The flops become scan
# flops before placement, so their growth is counted now.
set row_height 0.27
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]

set macro_area 0.0
set cell_area 0.0
set scan_growth 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $scan_area - $area}]
    incr flop_count
  }
}

# Taps: one every tap distance in each row, plus an end cap at each end
proc tap_estimate {core_side row_height tap_distance tap_area} {
  set rows [expr {floor($core_side / $row_height)}]
  return [expr {$rows * (ceil($core_side / $tap_distance) + 2) * $tap_area}]
}

# Core that the planned utilisation would need
set planned_side [expr {sqrt(($macro_area + $cell_area + $scan_growth) / $target_utilisation)}]
for {set pass 0} {$pass < 4} {incr pass} {
  set tap_planned [tap_estimate $planned_side $row_height $tap_distance $tap_area]
  set planned_side [expr {sqrt(($macro_area + $cell_area + $scan_growth + $tap_planned) / $target_utilisation)}]
}

# Fixed outline
set die_side [expr {double($die_side)}]
set core_side [expr {$die_side - 2 * $core_margin}]
set tap_total [tap_estimate $core_side $row_height $tap_distance $tap_area]
set utilisation [expr {($macro_area + $cell_area + $scan_growth + $tap_total) / ($core_side * $core_side)}]

puts "Outline derivation"
puts [format "  standard cells         %9.1f um2" $cell_area]
puts [format "  scan growth            %9.1f um2 (%d flops)" $scan_growth $flop_count]
puts [format "  taps, estimated        %9.1f um2" $tap_total]
puts [format "  SRAMs                  %9.1f um2" $macro_area]
puts [format "  core at %.0f%% would be  %9.2f um a side" [expr {$target_utilisation * 100}] $planned_side]
puts [format "  core, fixed            %9.2f um a side" $core_side]
puts [format "  die, %.2f um margin    %9.2f um a side, %.0f um2" $core_margin $die_side [expr {$die_side * $die_side}]]
puts [format "  utilisation            %9.1f%%" [expr {$utilisation * 100}]]
if {abs($utilisation - $target_utilisation) > $utilisation_tolerance} {
  error [format "utilisation %.1f%% of the fixed core is more than %.0f points from the planned %.0f%%" \
    [expr {$utilisation * 100}] [expr {$utilisation_tolerance * 100}] [expr {$target_utilisation * 100}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_side}] [expr {$core_margin + $core_side}]]
set track_platform $platform_dir
source flow/common/tracks.tcl

# SRAMs
# Each SRAM sits in the corner next to its port. All its pins are on one
# edge, so the west pair is mirrored to face that edge to the centre column.
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

foreach {port corner orient} {w south_west MY a north_west MY e north_east R0 v south_east R0} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "u_port_$port.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM under u_port_$port, found [llength $found]"
  }
  set inst [lindex $found 0]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set x [expr {[string match *west $corner] ? $core_llx : $core_urx - $width}]
  set y [expr {[string match south* $corner] ? $core_lly : $core_ury - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM

  set margin [expr {round($macro_halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# Taps
# Rows are cut around each SRAM by its halo, which keeps cells out of it.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um. In the fourth run, with 5.4 um, the worst IR drop
# (8.2 mV VDD, 7.6 mV VSS, limit 4.2 mV) was at rail ends next to the east
# SRAMs' halo, fed from one side over 4.2 to 4.4 um of M1 rail from the
# last strap, and the worst elsewhere (4.0 and 4.1 mV) at cells beside a
# single via stack. The halved pitch leaves at most 1.9 um to a rail end
# and gives each stack half the current.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The SRAM supplies are horizontal M4 rails, crossed here by M5 straps.
# The grid's halo is smaller in y than the rows' halo, so that the core's M5
# straps cross the first rail beyond each SRAM. With the rows' halo here the
# straps stopped short of that rail, which was fed only from the centre
# column and dropped 19.5% at sign-off (runs/xp_route.rst).
define_pdn_grid -name sram -macro -cells fakeram7_64x256 -voltage_domains CORE \
  -halo [list $macro_halo $macro_grid_halo_y $macro_halo $macro_grid_halo_y]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Pins
source flow/xp/pins.tcl

# Scan flops
source flow/common/scan.tcl
set swapped [scan_swap_flops $block scan_en]
puts "Scan: $swapped flops swapped for scan flops"

report_design_area
write_db $build_dir/2_floorplan.odb
