# mesh power grid: M1/M2 rails, M7 straps, M8/M9 mesh under the bumps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 pattern
# The partitions repeat every column pitch, so one strap pair every fifth of
# it lands a pair in the middle of every vertical channel, where it picks up
# the channel's rails. The M7 routing reserved for the chip sits half a
# period away from the straps.
set column0 [[$block findInst u_xp0] getBBox]
set column1 [[$block findInst u_xp1] getBBox]
set column_pitch [expr {double([$column1 xMin] - [$column0 xMin]) / $dbu}]
# A sixth of it also lands a pair over the middle of every partition, three
# periods from the channel centre. The IR solver feeds a hardened
# partition's current into each of its M6 supply pins at the partition's
# middle, so a strap pair there keeps that current off the pins' length:
# with a fifth of the pitch the pairs stood 17 um either side of the middle,
# and most of the top's 26 mV of drop at the partitions was along the pins
# (runs/mesh_route.rst).
# A twelfth keeps those places and halves the rail length that each stack
# feeds: in the second layout the worst VSS drop (2.13%) was in the north
# row of port buffers, on rails fed by stacks 28.8 um apart. The straps then
# take about 9% of the M7 tracks, within the fifth that the plan allows.
set period [expr {$column_pitch / 12}]
set channel_centre [expr {([$column0 xMax] + [$column1 xMin]) / 2.0 / $dbu}]
set phase [expr {fmod($channel_centre, $period)}]

set strap_width 0.544
set strap_spacing 1.0
# pdngen counts strap offsets from the core's lower left corner
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_offset [expr {fmod($phase - $strap_spacing / 2 - $strap_width - $core_left + $period, $period)}]

# M7 tracks are 64 nm apart, starting at 16 nm
set m7_pitch 0.064
set m7_offset 0.016
set m7_tracks [expr {int(floor(($die_width - $m7_offset) / $m7_pitch)) + 1}]
set band_start [expr {fmod($phase + $period / 2, $period)}]
set bands [expr {int(ceil(($die_width - $band_start) / $period))}]
# The last band may be cut at the die edge, so each band grows by a track
# until the bands together hold a third of the tracks: in the third layout,
# bands sized as a third over the band count held 33.1% (runs/mesh_route.rst).
proc band_span {band} {
  global band_start period m7_offset m7_pitch band_tracks m7_tracks
  set first [expr {int(ceil(($band_start + $band * $period - $m7_offset) / $m7_pitch))}]
  set last [expr {min($first + $band_tracks, $m7_tracks) - 1}]
  return [list $first $last]
}
set reserved_tracks [expr {int(ceil($m7_tracks / 3.0))}]
set band_tracks [expr {int(ceil($m7_tracks / 3.0 / $bands))}]
while 1 {
  set held 0
  for {set band 0} {$band < $bands} {incr band} {
    lassign [band_span $band] first last
    incr held [expr {$last - $first + 1}]
  }
  if {$held >= $reserved_tracks} break
  incr band_tracks
}
set band_width [expr {$band_tracks * $m7_pitch}]

# Rails
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Straps and mesh
add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
  -pitch $period -offset $strap_offset -extend_to_boundary
# Edge pairs: one more strap pair between each die edge and the first band,
# so that the rails of the west and east margins are fed from both ends. In
# the third layout the west margin's rails ran 13 um from the core edge to
# the first strap pair and read the chip's worst VDD drop (2.07% at x = 0.9
# um), and the east margin's rail pieces had a single via stack each, which
# the grid trim had to keep beside its router markers (runs/mesh_route.rst).
set edge_gap 1.5
set first_pair [expr {$core_left + $strap_offset}]
set last_pair [expr {$first_pair + floor(($die_width - $first_pair) / $period) * $period}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set west_pair [expr {$core_left + $edge_gap}]
set east_pair [expr {$die_width - $core_left - $edge_gap - $pair_width}]
foreach {name at previous} [list west $west_pair $first_pair east $east_pair $last_pair] {
  # clear of the neighbouring pair and of every reserved band
  if {abs($at - $previous) < $pair_width + 2 * $strap_spacing} {
    puts "M7 $name edge pair: none, the periodic pair at $previous um is near enough"
    continue
  }
  for {set band 0} {$band < $bands} {incr band} {
    lassign [band_span $band] first last
    set band_left [expr {$m7_offset + $first * $m7_pitch - $m7_pitch / 2}]
    set band_right [expr {$m7_offset + $last * $m7_pitch + $m7_pitch / 2}]
    if {$at < $band_right && $at + $pair_width > $band_left} {
      error "M7 $name edge pair at $at um overlaps reserved band $band ($band_left to $band_right um)"
    }
  }
  puts [format "M7 %s edge pair at %.3f um" $name $at]
  add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_spacing \
    -pitch $period -offset [expr {$at - $core_left}] -number_of_straps 1 -extend_to_boundary
}
# M8 and M9: a VDD and a VSS strap every 5 um, 1.5 um wide with 1 um
# between them (the deck allows 2 um at most and wants 1 um beside wide
# metal), so that each net covers 30% of both layers. The bumps stand on a
# 50 um grid centred on the die (flow/mesh/bumps.tcl); the M9 VDD straps sit
# 1.25 um below a multiple of 5 um from a bump column and the VSS straps
# 1.25 um above, so that three straps of its own net lie under every 16 um
# pad, VDD and VSS alike. M8 follows the bump rows the same way.
set bump_pitch 50.0
set mesh_pitch 5.0
set mesh_width 1.5
set mesh_spacing 1.0
set die_height [expr {double([$die yMax]) / $dbu}]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set bump_x0 [expr {($die_width - (floor($die_width / $bump_pitch) - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - (floor($die_height / $bump_pitch) - 1) * $bump_pitch) / 2}]
set m9_offset [expr {fmod($bump_x0 - $mesh_pitch / 4 - $mesh_width / 2 - $core_left + 10 * $mesh_pitch, $mesh_pitch)}]
set m8_offset [expr {fmod($bump_y0 - $mesh_pitch / 4 - $mesh_width / 2 - $core_bottom + 10 * $mesh_pitch, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m8_offset -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $m9_offset -extend_to_boundary

# Vias
# Cut pitches keep V6/V7 cuts 46 nm apart and V8 cuts 74 nm apart, which
# pdngen's default arrays do not. The rails' stacks up to M7 need it too:
# without it their V6 arrays broke V6.S.1-2-3 24,626 times.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition supply pins on M6
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "xp"} {
    lappend partitions [$inst getName]
  }
}
define_pdn_grid -name partition -macro -instances $partitions -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Reserved M7 routing
set blocked 0
for {set band 0} {$band < $bands} {incr band} {
  lassign [band_span $band] first last
  set left [expr {$m7_offset + $first * $m7_pitch - $m7_pitch / 2}]
  set right [expr {$m7_offset + $last * $m7_pitch + $m7_pitch / 2}]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
    [expr {round($left * $dbu)}] [$die yMin] [expr {round($right * $dbu)}] [$die yMax]
  incr blocked [expr {$last - $first + 1}]
}

# Strap tracks, counted as the tracks a strap and its spacing take
set strap_tracks 0
foreach swire [$block getNets] {
  if {![$swire isSpecial]} continue
  foreach wire [$swire getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set width [expr {double([$box getDX]) / $dbu}]
      if {$width < 0.1} continue
      incr strap_tracks [expr {int(ceil(($width + 0.032) / $m7_pitch))}]
    }
  }
}

puts [format "M7 tracks %d, reserved %d (%.1f%%) in %d bands of %.3f um every %.3f um" \
  $m7_tracks $blocked [expr {100.0 * $blocked / $m7_tracks}] $bands $band_width $period]
puts [format "M7 straps take %d tracks (%.1f%%)" \
  $strap_tracks [expr {100.0 * $strap_tracks / $m7_tracks}]]
