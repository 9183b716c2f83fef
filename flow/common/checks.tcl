# =============================================================================
# checks.tcl            Checks that stop a stage
# =============================================================================

# Every instance has both supply pins on a net, and each net forms one grid
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      if {[$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are unconnected, first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
  puts "Supplies: every supply pin connected, VDD and VSS grids whole"
}

# Every macro sits inside the core on the manufacturing grid, turned by no
# more than a mirror, and overlaps no other macro
proc check_macros {} {
  set block  [ord::get_db_block]
  set core   [$block getCoreArea]
  set grid   [[ord::get_db_tech] getManufacturingGrid]
  set boxes  {}
  set faults {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    set orientation [$inst getOrient]
    if {$orientation ni {R0 R180 MX MY}} {
      lappend faults "$name is turned to $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $faults]} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "Macros: [expr {[llength $boxes] / 2}] legal"
}

# Every timing endpoint has a constraint
proc check_endpoints {} {
  with_output_to_variable report {check_setup -unconstrained_endpoints -verbose}
  puts $report
  if {[regexp -nocase {unconstrained} $report]} {
    error "unconstrained endpoints, see the report above"
  }
  puts "Endpoints: all constrained"
}
