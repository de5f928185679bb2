# Worst hold path of each given input port, with its endpoint
#
# port_worst_hold returns a dict: port name -> {endpoint slack}, with one
# entry for every port that has a hold path. Each port gets a path group of
# its own (group_path -from the port), and one search returns the single
# worst path of each group. A search from all ports at once with one path
# per endpoint keeps at each endpoint only the port whose path is worst
# there: a second port into the same register is then missing from the list
# until a repair has made the first port's path longer (tests/port_hold
# shows both on a small design). A search -from each port in turn gives the
# same list but took 1.4 s a port on the flat top (53 min for its 2,280
# agent inputs).
#
# The groups stay defined in the session; they change which report a path
# appears in, not its timing.
proc port_worst_hold {ports} {
  set names {}
  foreach port $ports {
    set name [get_full_name $port]
    dict set names $name 1
    group_path -name "port_hold:$name" -from $port
  }
  set worst {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path_end startpoint]]
    if {![dict exists $names $name]} continue
    set slack [get_property $path_end slack]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 1]} {
      dict set worst $name [list [get_full_name [get_property $path_end endpoint]] $slack]
    }
  }
  return $worst
}
