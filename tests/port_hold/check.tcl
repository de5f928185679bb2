# Per-port hold list (scripts/port_hold.tcl) on a small design
#
# top.v: inputs a and b both reach register r only, a's hold path the worst
# there. The list must hold both ports, b's slack at least 40 ps above a's.
# QUERY=port uses port_worst_hold; QUERY=endpoint uses one search from all
# ports with one path per endpoint, which lists a only and so must fail.

set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach pattern {asap7sc7p5t_INVBUF_RVT_FF_nldm_*.lib.gz asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz
                 asap7sc7p5t_SEQ_RVT_FF_nldm_*.lib} {
  set files [glob -nocomplain $nldm/$pattern]
  if {![llength $files]} {
    puts "FAIL no library $nldm/$pattern"
    exit 1
  }
  read_liberty [lindex $files 0]
}
read_verilog [file join [file dirname [info script]] top.v]
link_design top
create_clock -name clk -period 1066 [get_ports clk]
set_input_delay -clock clk -min 0 [get_ports a]
set_input_delay -clock clk -min 40 [get_ports b]
set_input_delay -clock clk -max 100 [get_ports {a b}]

set ports [get_ports {a b}]
if {$::env(QUERY) eq "port"} {
  source [file join [file dirname [info script]] .. .. scripts port_hold.tcl]
  set worst [port_worst_hold $ports]
} elseif {$::env(QUERY) eq "endpoint"} {
  set worst {}
  foreach path_end [find_timing_paths -from $ports -path_delay min -group_path_count 1000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    dict set worst [get_full_name [get_property $path_end startpoint]] \
      [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
} else {
  puts "FAIL QUERY is $::env(QUERY), not port or endpoint"
  exit 1
}
foreach port {a b} {
  if {![dict exists $worst $port]} {
    puts "FAIL no hold path listed for $port"
    exit 1
  }
  lassign [dict get $worst $port] endpoint slack($port)
  puts "$port: $endpoint [format %.2f $slack($port)] ps"
  if {$endpoint ne "r/D"} {
    puts "FAIL $port ends at $endpoint, not r/D"
    exit 1
  }
}
if {$slack(b) - $slack(a) < 40.0} {
  puts "FAIL b's slack [format %.2f $slack(b)] is not 40 ps above a's [format %.2f $slack(a)]"
  exit 1
}
puts PASS
