# SLVT share of the standard cells at each level and over the whole design

set limit_pct 35.0
set copies 8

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

# Standard cells only: no macros, partitions, taps, endcaps, fill or decap
proc count {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER CORE_ANTENNACELL}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

proc share {slvt cells} {
  return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

lassign [count [load $::env(XP_DB)]] xp_cells xp_slvt
lassign [count [load $::env(MESH_DB)]] mesh_cells mesh_slvt
set all_cells [expr {$copies * $xp_cells + $mesh_cells}]
set all_slvt [expr {$copies * $xp_slvt + $mesh_slvt}]

say "SLVT cells (masters ending _SL) among standard cells"
say "partition $::env(XP_DB)"
say "top $::env(MESH_DB)"
say ""
say [format "%-26s %9s %9s %7s" level cells SLVT share]
foreach {name label cells slvt} [list \
    xp "partition xp" $xp_cells $xp_slvt \
    mesh "top, own cells" $mesh_cells $mesh_slvt \
    design "design, 8 x xp + top" $all_cells $all_slvt] {
  set pct [share $slvt $cells]
  say [format "%-26s %9d %9d %6.1f%%" $label $cells $slvt $pct]
  lappend figures ${name}_slvt_pct [format %.1f $pct]
  if {$cells == 0} {
    lappend problems "$label has no standard cells"
  } elseif {$pct > $limit_pct} {
    lappend problems [format "%s: %.1f%% SLVT, over %.0f%%" $label $pct $limit_pct]
  }
}
say ""

finish
