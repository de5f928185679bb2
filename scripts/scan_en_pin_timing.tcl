# Shift-mode timing of the top's scan_en from the clk pin's shift edge
#
# shift.sdc counts scan_en's 400 ps from the registers' mean clk arrival, as
# the locked limits ask of every port. The tester moves it 400 ps after the
# shift edge at the clk pin, and this check times it so: the extracted top
# with the partitions by their views, shift.sdc, then scan_en's input delay
# replaced by 400 ps from the ideal clk edge (no reference register).

set report_path $::env(SCAN_EN_REPORT)
source [file join [file dirname [info script]] report_lines.tcl]

foreach {variable what} {SCAN_EN_DB database SCAN_EN_SLOW_SPEF "slow SPEF" SCAN_EN_FAST_SPEF "fast SPEF"} {
  if {![file readable $::env($variable)]} {
    give_up "$what missing: $::env($variable)"
  }
}

source flow/mesh/setup.tcl
read_db $::env(SCAN_EN_DB)
read_spef -corner slow $::env(SCAN_EN_SLOW_SPEF)
read_spef -corner fast $::env(SCAN_EN_FAST_SPEF)
set ::clock_tree_built 1
read_sdc flow/mesh/shift.sdc
set_propagated_clock [all_clocks]

# The kit's clock gate with its test enable held at 1 passes only the falling
# edge in the timer, which leaves the registers behind it without a clock.
# Sign-off mends its copy of the Liberty; here test_mode is left free, which
# times the same tree.
unset_case_analysis [get_ports test_mode]

set_input_delay -clock clk -max 400 [get_ports scan_en]
set_input_delay -clock clk -min 400 [get_ports scan_en]
say "scan_en of mesh in $::env(SCAN_EN_DB), shift.sdc with scan_en 400 ps from the clk pin's edge"

# Scan enables of each clock's registers
set port [get_ports scan_en]
set details [file rootname $report_path]_paths.txt
file delete $details
foreach clock {clk pclk} {
  set enables {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -cells]] {
    if {[get_property $pin lib_pin_name] eq "SE"} {
      lappend enables $pin
    }
  }
  say "[llength $enables] $clock scan flop enables"
  if {![llength $enables]} {
    lappend problems "no $clock scan flop enables"
    continue
  }

  foreach {check min_max corner} {setup max slow hold min slow hold min fast} {
    set paths [find_timing_paths -from $port -to $enables -path_delay $min_max -corner $corner \
                 -group_path_count [llength $enables] -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      if {$clock eq "pclk" && $check eq "hold"} {
        # the clk to pclk crossing has no hold check
        continue
      }
      lappend problems "no $check path from scan_en to $clock scan flops at $corner"
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    say [format "%-5s %-4s %-4s %4d of %4d enables, worst %.1f ps at %s" $check $corner $clock \
           [llength $paths] [llength $enables] $slack $endpoint]
    lappend figures scan_en_${check}_${clock}_${corner}_ps [format %.1f $slack]
    if {[llength $paths] < [llength $enables]} {
      lappend problems "[expr {[llength $enables] - [llength $paths]}] $clock enables without a $check check at $corner"
    }
    if {$slack < 0} {
      lappend problems [format "%s slack %.1f ps at %s from scan_en to %s" $check $slack \
                          $corner $endpoint]
    }
    report_checks -from $port -to $endpoint -path_delay $min_max -corner $corner \
      -format full_clock_expanded -digits 1 >> $details
  }
}
say "worst path details in $details"

finish
