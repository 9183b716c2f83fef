# =============================================================================
# clock_latency.tcl     Clock arrival at a pin, early and late
# =============================================================================

# Rising edge of the clock at a clock pin, midway between its early and late
# arrival, in ps
proc clock_latency {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late  {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop" [$path tag]]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$side eq "min"} {
        lappend early $time
      } else {
        lappend late $time
      }
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}
}
