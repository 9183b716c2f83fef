# =============================================================================
# clock_rows.tcl        Register rows and slice pins of the top's clock
# =============================================================================

# Clock pins of the registers below each row's root, through buffers,
# inverters and clock gates
proc register_rows {roots} {
  set block [ord::get_db_block]
  set found {}
  foreach root $roots {
    set front [list [[$block findInst $root] findITerm Y]]
    while {[llength $front]} {
      set front [lassign $front output]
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
          dict lappend found $root [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc slice_pin_arrivals {} {
  lmap pin [get_pins u_slice_*/clk] {get_property $pin arrival_max_rise}
}

# Mean late arrival of each row's registers
proc row_means {row_pins} {
  dict map {root pins} $row_pins {
    mean [lmap pin $pins {get_property $pin arrival_max_rise}]
  }
}
