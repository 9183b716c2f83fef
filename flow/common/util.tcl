# =============================================================================
# util.tcl              Database queries shared by the stages
# =============================================================================

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}
}

proc snap {value step} {
  expr {$step * round($value / $step)}
}

# Scan twin of a rising-edge flop: DFFHQNxN becomes SDFHxN of the same Vt
proc scan_twin {master} {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]} {
    return NULL
  }
  [ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt
}

proc get_macros {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "no instance of $master_name"
  }
  return $found
}

# Macros grouped by the store instance that holds them: {store {names}}
proc group_macros {macros} {
  set stores {}
  foreach macro $macros {
    set name [$macro getName]
    regexp {^(.*)\.[^.]+$} $name -> store
    dict lappend stores $store $name
  }
  return $stores
}

# Each DFFHQN is replaced by its SDFH twin on the same nets, with the scan
# enable on SE. SI stays open until the chains are stitched.
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr count
  }
  puts "Scan flops swapped in: $count"
  return $count
}

# Global routing may use only this share of a layer over each macro
proc limit_layer_over_macros {layer share} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set region [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      expr {$value / double($dbu)}
    }]
    set_global_routing_region_adjustment $region -layer $layer -adjustment [expr {1.0 - $share}]
  }
}

# Scan chains by place: the flops are cut into one horizontal band for each
# chain, south to north, and each band is walked in strips of alternating
# direction. Every link goes from a flop's QN to the next SI, so the chains
# invert at each flop. Chain i starts at scan_in[i]. With ends "ports" it
# ends at scan_out[i]; with "splice" it ends where scan_in[i] led before,
# such as the chains of the slices at the top. With tails, a list of name
# patterns, each chain ends on the band's register nearest the end of its
# walk whose name matches one, so that its scan output carries a control
# register's value in functional mode rather than data that may be unknown.
proc stitch_scan_chains {chains strip_height ends {tails {}}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  set strip [expr {int($strip_height * $dbu)}]
  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last  [expr {($chain + 1) * $count / $chains - 1}]
    set band  [lrange $flops $first $last]
    lappend lengths [llength $band]
    set ordered [lsort -command [list snake_order $strip] $band]
    if {[llength $tails]} {
      set tail -1
      for {set at [expr {[llength $ordered] - 1}]} {$at >= 0 && $tail < 0} {incr at -1} {
        set name [[lindex $ordered $at 0] getName]
        foreach pattern $tails {
          if {[string match $pattern $name]} {
            set tail $at
            break
          }
        }
      }
      if {$tail < 0} {
        set names {}
        foreach flop $band {
          regsub -all {\\\[[0-9]+\\\]} [[lindex $flop 0] getName] {} name
          regsub {\$_.*} $name {} name
          lappend names $name
        }
        puts "Scan chain $chain: its band holds [join [lsort -unique $names] {, }]"
        error "Scan chain $chain: no register of its band matches the tail patterns $tails"
      }
      set last_flop [lindex $ordered $tail]
      set ordered [linsert [lreplace $ordered $tail $tail] end $last_flop]
      puts [format "Scan chain %d ends on %s, %d places from the end of its walk" $chain \
              [[lindex $last_flop 0] getName] [expr {[llength $ordered] - 1 - $tail}]]
    }
    set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set onward [lmap iterm [$head getITerms] {set iterm}]
    foreach iterm $onward {
      $iterm disconnect
    }
    set previous $head
    foreach flop $ordered {
      set inst [lindex $flop 0]
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    if {$ends eq "splice"} {
      foreach iterm $onward {
        $iterm connect $previous
      }
      continue
    }
    foreach iterm $onward {
      $iterm connect $head
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    remove_dangling_driver $old
  }
  puts "Scan chains stitched: $chains of $lengths flops"
  return $lengths
}

proc snake_order {strip a b} {
  set row_a [expr {[lindex $a 2] / $strip}]
  set row_b [expr {[lindex $b 2] / $strip}]
  if {$row_a != $row_b} {
    return [expr {$row_a - $row_b}]
  }
  set way [expr {$row_a % 2 ? -1 : 1}]
  return [expr {$way * ([lindex $a 1] - [lindex $b 1])}]
}

# A net left without loads loses its driver, such as a tie cell
proc remove_dangling_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      return
    }
  }
  foreach inst $drivers {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# Cells of each threshold flavour, against the SLVT share of the specification
proc report_vt_mix {file} {
  set counts {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set total [expr [join [dict values $counts] +]]
  set channel [open $file w]
  foreach {flavour name} {R RVT L LVT SL SLVT} {
    set line [format "%-5s %7d %6.1f%%" $name [dict get $counts $flavour] \
                [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
    puts $channel $line
    puts $line
  }
  close $channel
}

# Timing on extracted wires. The constraints find the mean clock arrival
# again on them, and the port loads that they set count once the wires are
# read again.
proc time_extracted_wires {} {
  extract_for_timing
  read_constraints
  propagate_clocks
  extract_for_timing
}

# Worst hold ends of every mode and corner
proc report_hold_by_scene {label} {
  foreach scene [get_scenes *] {
    set name [get_full_name $scene]
    puts "$label, scene $name"
    report_checks -path_delay min -scenes $name -format end -group_path_count 3 -digits 1
  }
}

# The buffer trees of ports that the constraints hold constant, kept as they
# are built. The timer gives their nets ideal slews, so later repairs would
# take their buffers for free to remove or rebuild: at the top, setup repair
# left one scan enable buffer with 21 loads at 352 ps against 320.
proc keep_test_trees {ports {command set_dont_touch}} {
  set block [ord::get_db_block]
  set nets  [dict create]
  set cells [dict create]
  set front [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $front]} {
    set net   [lindex $front 0]
    set front [lrange $front 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isCore] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      dict set cells [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend front [$output getNet]
        }
      }
    }
  }
  if {[dict size $cells]} {
    $command [get_cells [dict keys $cells]]
  }
  $command [get_nets [dict keys $nets]]
  puts "Test port trees: $command on [dict size $nets] nets and [dict size $cells] buffers"
}

# The test ports' trees repaired on routed wires as switching nets, until
# the constraints are read again
proc release_test_trees {ports} {
  keep_test_trees $ports unset_dont_touch
  unset_case_analysis [get_ports $ports]
}
