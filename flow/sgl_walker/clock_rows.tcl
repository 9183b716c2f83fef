# =============================================================================
# clock_rows.tcl        Register rows and slice pins of the top's clock
# =============================================================================

# Clock pins of the registers below each root, through buffers, inverters
# and clock gates, each with the cell that drives it: a list of root, driver
# and pin
proc register_sinks {roots} {
  set block [ord::get_db_block]
  set found {}
  foreach root $roots {
    set front [list [[$block findInst $root] findITerm Y]]
    while {[llength $front]} {
      set front [lassign $front output]
      set driver [[$output getInst] getName]
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV)} $master] || [string match $::clock_gate_cell $master]} {
          foreach next [$inst getITerms] {
            if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
              lappend front $next
            }
          }
        } else {
          lappend found [list $root $driver [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
        }
      }
    }
  }
  return $found
}

# Buffers, inverters and clock gates below the roots, with the nets that
# they drive
proc register_tree {roots} {
  set block [ord::get_db_block]
  set cells {}
  set front [lmap root $roots {[$block findInst $root] findITerm Y}]
  while {[llength $front]} {
    set front [lassign $front output]
    foreach iterm [[$output getNet] getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isInputSignal] && ([regexp {^(BUF|INV)} $master] || [string match $::clock_gate_cell $master])} {
        lappend cells [$inst getName]
        foreach next [$inst getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend front $next
          }
        }
      }
    }
  }
  set cells [get_cells $cells]
  list $cells [get_nets -of_objects [get_pins -of_objects $cells -filter "direction == output"]]
}

proc hold_register_tree {roots command} {
  lassign [register_tree $roots] cells nets
  $command $cells
  $command $nets
  return [llength $cells]
}

# The registers' clock pins by row root, or by the cell that drives them
proc register_rows {roots {by root}} {
  set found {}
  foreach sink [register_sinks $roots] {
    lassign $sink root driver pin
    dict lappend found [set $by] $pin
  }
  return $found
}

# A size step of a cell, or a pad buffer ahead of its clock input, placed
# offset um below it
proc clock_move {move name {offset 0.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign $move kind inst cell
  if {$kind eq "size"} {
    replace_cell $inst $cell
    return
  }
  set input $inst/A
  if {[string match $::clock_gate_cell [get_property [get_cells $inst] ref_name]]} {
    set input $inst/CLK
  }
  lassign [[$block findInst $inst] getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $input] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) - $offset}]] \
                -buffer_name $name -net_name ${name}_net
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}
