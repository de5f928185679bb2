# Setup and hold of the scan enable network in shift mode, from the scan_en pin

set report_path $::env(SCAN_EN_REPORT)
source [file join [file dirname [info script]] report_lines.tcl]

set database $::env(SCAN_EN_DB)
set sdc $::env(SCAN_EN_SDC)
foreach {path what} [list $database database $sdc SDC] {
  if {![file readable $path]} {
    give_up "$what missing: $path"
  }
}

# Design and constraints
read_db $database
source flow/common/platform.tcl
source $platform_dir/setRC.tcl
read_sdc $sdc
estimate_parasitics -placement
say "scan_en of xp in $database with $sdc, placement parasitics, ideal clock"

# Clock gates held open
# With test_mode at 1 the kit's clock gate passes only the falling edge in the
# timer, so the registers behind it have no clock. Sign-off mends its copy of
# the Liberty. Here each gate's output carries a generated copy of the clock
# on its input instead, which gives the same checks while clocks are ideal.
set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set clock [lindex [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] clocks] 0]
  if {$clock ne ""} {
    dict lappend gates [get_name $clock] [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
  }
}
dict for {clock outputs} $gates {
  create_generated_clock -name ${clock}_gated -source [get_property [get_clocks $clock] sources] \
    -divide_by 1 $outputs
  say "[llength $outputs] clock gates on $clock held open"
}

# Scan flop enables
set enables {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDF*" *]] {
  if {[get_property $pin lib_pin_name] eq "SE"} {
    lappend enables $pin
  }
}
say "[llength $enables] scan flops"
if {![llength $enables]} {
  give_up "no scan flops found"
}

# Worst path and timed enables, setup at the slow corner and hold at the fast one
set details [file rootname $report_path]_paths.txt
file delete $details
set port [get_ports scan_en]
foreach {check min_max corner} {setup max slow hold min fast} {
  set worst [lindex [find_timing_paths -from $port -path_delay $min_max -corner $corner \
                       -group_path_count 1 -sort_by_slack] 0]
  if {$worst eq ""} {
    set loose [find_timing_paths -from $port -path_delay $min_max -corner $corner \
                 -group_path_count 1 -unconstrained]
    if {[llength $loose]} {
      lappend problems "scan_en has only unconstrained $check paths"
    } else {
      lappend problems "no $check path from scan_en"
    }
    say "$check: none"
    continue
  }

  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  say [format "%-5s worst slack %.1f ps, scan_en -> %s" $check $slack $endpoint]
  lappend figures scan_en_${check}_slack_ps [format %.1f $slack]
  if {$slack < 0} {
    lappend problems [format "%s slack %.1f ps from scan_en to %s" $check $slack $endpoint]
  }
  report_checks -from $port -path_delay $min_max -corner $corner -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $details

  set timed {}
  foreach path_end [find_timing_paths -from $port -to $enables -path_delay $min_max -corner $corner \
                      -group_path_count [llength $enables] -endpoint_path_count 1] {
    dict set timed [get_full_name [get_property $path_end endpoint]] 1
  }
  set untimed [expr {[llength $enables] - [dict size $timed]}]
  say "$check: [dict size $timed] of [llength $enables] scan flop enables timed"
  if {$untimed} {
    lappend problems "$untimed scan flop enables have no $check check from scan_en"
  }
}
say "worst path details in $details"

finish
