# Scan flop swap
# Usage: source in POST_FLOORPLAN_TCL, in a block with a scan_en port; optional ::scan_exclude_patterns (instance name patterns, default *u_sync*).

# Run in a scope of its own, so that the caller's variables are left alone
apply {{} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Find the scan enable net
  set scan_enable_port [$block findBTerm scan_en]
  if {$scan_enable_port == "NULL"} {
    error "scan_swap: the block has no scan_en port"
  }
  set scan_enable_net [$scan_enable_port getNet]
  if {$scan_enable_net == "NULL"} {
    set scan_enable_net [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable_net
  }

  # Keep synchronizers out of the chains, because a chain must not load or end on their first stage.
  set exclude_patterns {*u_sync*}
  if {[info exists ::scan_exclude_patterns]} {
    set exclude_patterns $::scan_exclude_patterns
  }

  set swapped [dict create]
  set excluded {}
  set unscannable [dict create]

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]

    # Sort out flops without a scan twin
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavor]} {
      if {[string match DFF* $master_name]} {
        dict incr unscannable $master_name
      }
      continue
    }

    set inst_name [$inst getName]
    set skip 0
    foreach pattern $exclude_patterns {
      if {[string match $pattern $inst_name]} {
        set skip 1
      }
    }
    if {$skip} {
      lappend excluded $inst_name
      continue
    }

    # Rebuild as the scan flop of like drive and flavor
    # swapMaster refuses a master with more pins (ODB-0045), so the flop is rebuilt under its own name.
    set scan_master_name SDFHx${drive}_ASAP7_75t_$flavor
    set scan_master [$db findMaster $scan_master_name]
    if {$scan_master == "NULL"} {
      error "scan_swap: no master $scan_master_name for $inst_name"
    }
    set module [$inst getModule]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $inst_name 0 $module]
    dict for {pin net} $nets {
      if {$net != "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }

    # Hold SI on scan_en until stitching, which keeps it driven and adds no wire for the placer to pull on.
    [$inst findITerm SE] connect $scan_enable_net
    [$inst findITerm SI] connect $scan_enable_net
    dict incr swapped $scan_master_name
  }

  # Report the swap
  set total 0
  dict for {name count} $swapped {
    puts "scan_swap: $count flops swapped to $name"
    incr total $count
  }
  puts "scan_swap: $total scan flops, SE and SI on net [$scan_enable_net getName]"
  puts "scan_swap: [llength $excluded] flops kept out of chains by name"
  foreach inst_name $excluded {
    puts "scan_swap:   $inst_name"
  }
  dict for {name count} $unscannable {
    puts "scan_swap: $count flops of $name have no scan twin and stay out of chains"
  }
}}
