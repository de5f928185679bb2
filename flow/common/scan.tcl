# Scan flop swap and chain stitching on the database

# Swap every DFFHQN flop for the SDFH of the same drive and flavour, and tie
# its scan enable to the given port. SI stays open until stitching. This
# replaces scan_replace, which crashes on this kit.
proc scan_swap_flops {block enable_port} {
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
      lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavour]
    }
  }

  foreach flop $flops {
    lassign $flop inst scan_name
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrigin {*}$origin
      $scan setOrient $orient
      $scan setPlacementStatus $status
    }
  }
  global_connect
  return [llength $flops]
}

# Scan flops of the block, optionally leaving out names that match a pattern
# (such as a synchroniser's first stage).
proc scan_flops {block {leave_out {}}} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set skip 0
    foreach pattern $leave_out {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend flops $inst
    }
  }
  return $flops
}

# Stitch placed flops into chains by location, one chain from each
# IN[k] to OUT[k]. The die is cut into vertical strips of equal flop count.
# A chain runs up the west half of its strip and down the east half, so it
# starts and ends on the south side. SDFH has only QN, so every stage
# inverts the shifted data, and the shift test must expect that.
proc scan_stitch {block flops in_bus out_bus chain_count {record ""}} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]

  set lengths {}
  set lines {}
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set strip [lrange $located $first $last]
    set middle [expr {[llength $strip] / 2}]
    set up [lsort -integer -increasing -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
    set chain [lmap entry [concat $up $down] {lindex $entry 2}]

    set scan_in [$block findBTerm "$in_bus\[$k\]"]
    set scan_out [$block findBTerm "$out_bus\[$k\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "$in_bus\[$k\]"]
      $scan_in connect $previous
    }

    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
      lappend lines "$k [$inst getName]"
    }

    # The RTL ties each scan output low. Drop that tie before the chain
    # end takes the port.
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tied getBTerms]] == 0} {
        foreach iterm [$tied getITerms] {
          set driver [$iterm getInst]
          if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
            set others 0
            foreach pin [$driver getITerms] {
              if {[$pin getNet] ne "NULL" && [$pin getNet] ne $tied && [$pin isOutputSignal]} {
                incr others
              }
            }
            if {$others == 0 && [llength [$tied getITerms]] == 1} {
              odb::dbInst_destroy $driver
            }
          }
        }
        if {[llength [$tied getITerms]] == 0} {
          odb::dbNet_destroy $tied
        }
      }
    }
    $scan_out connect $previous
    lappend lengths [llength $chain]
  }

  if {$record ne ""} {
    set file [open $record w]
    puts $file [join $lines \n]
    close $file
  }
  return $lengths
}

# Reorder each chain after the clock tree so that neighbours share a clock
# net. Chain ends stay where they are. Flops of one clock net follow each
# other in their old order, and the nets come in the order of their mean
# old position. Links between flops on different branches of the tree need
# hold buffers, so this keeps those links few.
proc scan_reorder {block record new_record} {
  set chains [dict create]
  set file [open $record]
  foreach line [split [string trim [read $file]] \n] {
    set space [string first " " $line]
    set name [string range $line [expr {$space + 1}] end]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan record names $name, which is not in the block"
    }
    dict lappend chains [string range $line 0 [expr {$space - 1}]] $inst
  }
  close $file

  set lines {}
  dict for {k chain} $chains {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set groups [dict create]
    set index 0
    foreach inst [lrange $chain 1 end-1] {
      incr index
      dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
    }
    set ordered {}
    dict for {net members} $groups {
      set sum 0
      foreach member $members {
        incr sum [lindex $member 0]
      }
      lappend ordered [list [expr {double($sum) / [llength $members]}] $members]
    }
    set new_chain [list $first]
    foreach group [lsort -real -index 0 $ordered] {
      foreach member [lindex $group 1] {
        lappend new_chain [lindex $member 1]
      }
    }
    lappend new_chain $last

    set previous [[$first findITerm QN] getNet]
    foreach inst [lrange $new_chain 1 end] {
      set pin [$inst findITerm SI]
      $pin disconnect
      $pin connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    foreach inst $new_chain {
      lappend lines "$k [$inst getName]"
    }
  }

  # Buffers left driving nothing
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![string match BUF* [$master getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }

  set file [open $new_record w]
  puts $file [join $lines \n]
  close $file
  return $removed
}
