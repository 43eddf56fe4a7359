# Scan chain stitching
# Usage: set ::scan_chain_count (chains, at most 300 flops each), ::scan_report_file (report path) and optionally ::scan_first_chain (index of the first port, default 0) and ::scan_group_by_gate (1 to keep the flops of each clock gate and module together, default 0), then source after global placement (POST_GLOBAL_PLACE_TCL) in a block with ports scan_in[N-1:0] and scan_out[N-1:0] whose flops went through scan_swap.tcl.

# Run in a scope of its own, so that the caller's variables are left alone
apply {{} {
  set block [ord::get_db_block]
  set chain_count $::scan_chain_count
  set first_port 0
  if {[info exists ::scan_first_chain]} {
    set first_port $::scan_first_chain
  }
  set group_by_gate 0
  if {[info exists ::scan_group_by_gate]} {
    set group_by_gate $::scan_group_by_gate
  }
  set max_length 300

  # Find the row grid
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]

  # Sort the row segments into bands
  # Macros cut the rows into segments. Consecutive rows cut alike form a band,
  # and each band is run one segment column at a time, so that a chain never
  # steps sideways across a macro.
  set segments [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [expr {([$box yMin] - $core_bottom) / $row_height}] [list [$box xMin] [$box xMax]]
  }
  set band -1
  set previous ""
  foreach index [lsort -integer [dict keys $segments]] {
    set cut [lsort -integer -index 0 [dict get $segments $index]]
    if {$cut ne $previous} {
      incr band
      set previous $cut
    }
    set band_of($index) $band
    set cut_of($index) $cut
  }

  # Collect the scan flops of each clock with their serpentine keys
  set clock_roots [dict create]
  set clock_gates [dict create]
  set module_count [dict create]
  set module_sum_x [dict create]
  set module_sum_y [dict create]
  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {![$inst isPlaced]} {
      error "scan_stitch: [$inst getName] is not placed"
    }

    # Trace the clock back through buffers and clock gates to its port
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_name [$clock_net getName]
    if {![dict exists $clock_roots $clock_name]} {
      set net $clock_net
      set root ""
      set gate ""
      for {set depth 0} {$root == "" && $depth < 100} {incr depth} {
        set ports [$net getBTerms]
        set driver [$net getFirstOutput]
        if {[llength $ports] > 0} {
          set root [[lindex $ports 0] getName]
        } elseif {$driver == "NULL"} {
          set root [$net getName]
        } else {
          set driver_inst [$driver getInst]
          set driver_master [[$driver_inst getMaster] getName]
          if {[string match ICG* $driver_master]} {
            if {$gate == ""} {
              set gate [$driver_inst getName]
            }
            set net [[$driver_inst findITerm CLK] getNet]
          } elseif {[string match BUF* $driver_master]} {
            set net [[$driver_inst findITerm A] getNet]
          } else {
            set root [$net getName]
          }
        }
      }
      dict set clock_roots $clock_name $root
      dict set clock_gates $clock_name $gate
    }
    set root [dict get $clock_roots $clock_name]
    set gate [dict get $clock_gates $clock_name]

    # Run even rows left to right and odd rows right to left, and the
    # segment columns of a band up and down in turn
    lassign [$inst getLocation] x y
    set module [lindex [split [$inst getName] .] 0]
    set group [list $module $gate]
    dict incr module_count [list $root $module]
    dict incr module_sum_x [list $root $module] $x
    dict incr module_sum_y [list $root $module] $y
    set row [expr {($y - $core_bottom) / $row_height}]
    set column 0
    set band 0
    if {[info exists band_of($row)]} {
      set band $band_of($row)
      foreach segment $cut_of($row) {
        if {$x < [lindex $segment 1]} break
        incr column
      }
      set column [expr {min($column, [llength $cut_of($row)] - 1)}]
    }
    set rank [expr {$column % 2 ? -$row : $row}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    dict lappend flops $root [list $band $column $rank $x $inst $group]
  }

  # Give each clock the chains that the length limit needs, then the rest to the longest chains
  # Chains never mix clocks, because the trees are not balanced against each other for shift.
  set roots [lsort [dict keys $flops]]
  set allocation [dict create]
  set used 0
  foreach root $roots {
    set count [llength [dict get $flops $root]]
    set chains [expr {($count + $max_length - 1) / $max_length}]
    dict set allocation $root $chains
    incr used $chains
  }
  if {$used > $chain_count} {
    error "scan_stitch: $used chains needed at one clock and at most $max_length flops a chain, $chain_count given"
  }
  while {$used < $chain_count} {
    set longest ""
    set longest_length 0.0
    foreach root $roots {
      set count [llength [dict get $flops $root]]
      set chains [dict get $allocation $root]
      if {$chains < $count && double($count) / $chains > $longest_length} {
        set longest $root
        set longest_length [expr {double($count) / $chains}]
      }
    }
    if {$longest == ""} {
      error "scan_stitch: more chains ($chain_count) than scan flops"
    }
    dict incr allocation $longest
    incr used
  }

  # Cut each clock's serpentine into chains of equal length and stitch them
  set report {}
  set chain 0
  foreach root $roots {
    set ordered [dict get $flops $root]
    foreach key {3 2 1 0} {
      set ordered [lsort -integer -index $key $ordered]
    }

    # Keep each clock gate's flops together, module by module from south to north
    # A link between flops behind different gates sees the skew between their
    # branches in shift and needs hold buffers, so the chain changes gate only at
    # the end of a group. Every other group runs backwards, so that it starts
    # where the group before it ended.
    if {$group_by_gate} {
      set module_order {}
      dict for {key count} $module_count {
        lassign $key module_root module
        if {$module_root eq $root} {
          lappend module_order [list $module \
            [expr {[dict get $module_sum_y $key] / $count}] [expr {[dict get $module_sum_x $key] / $count}]]
        }
      }
      set module_order [lsort -integer -index 2 $module_order]
      set module_order [lsort -integer -index 1 $module_order]
      set members_of [dict create]
      foreach member $ordered {
        dict lappend members_of [lindex $member 5] $member
      }
      set grouped {}
      set index 0
      foreach entry $module_order {
        set module [lindex $entry 0]
        set gates {}
        foreach group [dict keys $members_of] {
          if {[lindex $group 0] eq $module} {
            lappend gates [lindex $group 1]
          }
        }
        foreach gate [lsort -dictionary $gates] {
          set members [dict get $members_of [list $module $gate]]
          if {$index % 2} {
            set members [lreverse $members]
          }
          lappend grouped {*}$members
          incr index
        }
      }
      set ordered $grouped
    }

    set chains [dict get $allocation $root]
    set start 0
    for {set k 0} {$k < $chains} {incr k} {
      set length [expr {([llength $ordered] - $start) / ($chains - $k)}]
      set members [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length

      set port [expr {$first_port + $chain}]
      set in_port [$block findBTerm "scan_in\[$port\]"]
      set out_port [$block findBTerm "scan_out\[$port\]"]
      if {$in_port == "NULL" || $out_port == "NULL"} {
        error "scan_stitch: no port scan_in\[$port\] or scan_out\[$port\]"
      }

      # Start at the scan_in port
      set previous [$in_port getNet]
      if {$previous == "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $in_port connect $previous
      }

      # Chain SI to the QN before, so that every stage inverts
      foreach member $members {
        set inst [lindex $member 4]
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous == "NULL"} {
          set previous [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $previous
        }
      }

      # Remove the constant behind scan_out, with any buffer that only served it
      set net [$out_port getNet]
      if {$net != "NULL"} {
        $out_port disconnect
      }
      while {$net != "NULL"} {
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads > 0} {
          break
        }
        set driver [$net getFirstOutput]
        set next "NULL"
        if {$driver != "NULL"} {
          set driver_inst [$driver getInst]
          set driver_master [[$driver_inst getMaster] getName]
          if {![regexp {^(BUF|TIE)} $driver_master]} {
            break
          }
          if {[string match BUF* $driver_master]} {
            set next [[$driver_inst findITerm A] getNet]
          }
          odb::dbInst_destroy $driver_inst
        }
        odb::dbNet_destroy $net
        set net $next
      }

      # End at the scan_out port
      $out_port connect $previous
      lappend report [list $port $root [llength $members] \
        [[lindex $members 0 4] getName] [[lindex $members end 4] getName]]
      incr chain
    }
  }

  # Write the chain report
  file mkdir [file dirname $::scan_report_file]
  set file [open $::scan_report_file w]
  puts $file [format "%-6s %-8s %-7s %-44s %s" chain clock length first last]
  set total 0
  foreach line $report {
    lassign $line chain root length first last
    puts $file [format "%-6d %-8s %-7d %-44s %s" $chain $root $length $first $last]
    puts "scan_stitch: chain $chain on $root, $length flops, $first to $last"
    incr total $length
  }
  close $file
  puts "scan_stitch: $total flops in [llength $report] chains, report in $::scan_report_file"
}}
