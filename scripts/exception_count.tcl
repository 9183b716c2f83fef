# =============================================================================
# exception_count.tcl   Endpoints bound by each multicycle path
# =============================================================================

# Sourced ahead of read_sdc. Each multicycle path is recorded as the SDC sets
# it, so that exception_report can count the endpoints of its paths and the
# clock edge that captures each.
set ::exception_list {}
rename set_multicycle_path ::sdc_set_multicycle_path
proc set_multicycle_path {args} {
  lappend ::exception_list $args
  ::sdc_set_multicycle_path {*}$args
}

proc exception_report {period} {
  set index 0
  foreach arguments $::exception_list {
    incr index
    set side max
    set multiplier ""
    set through {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      switch -- $word {
        -setup { set side max }
        -hold  { set side min }
        -from - -through - -to {
          lappend through $word [lindex $arguments [incr i]]
        }
        default {
          if {![string is integer -strict $word]} {
            error "multicycle path $index: unexpected argument '$word'"
          }
          set multiplier $word
        }
      }
    }
    if {$multiplier eq "" || ![llength $through]} {
      error "multicycle path $index: no multiplier or no path"
    }

    # The second clock edge of each path report is the capture edge
    with_output_to_variable text {
      report_checks {*}$through -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                    -unique_paths_to_endpoint -format full -digits 1
    }
    set edges {}
    set count 0
    foreach block [lrange [split [string map [list "Startpoint:" "\x01"] $text] "\x01"] 1 end] {
      set found [regexp -all -inline -line {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((?:rise|fall) edge\)} $block]
      if {[llength $found] < 4} {
        error "multicycle path $index: a path report without launch and capture edges"
      }
      dict incr edges [lindex $found 3]
      incr count
    }

    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set edge_list [join [lmap {edge number} [lsort -stride 2 -real $edges] {format "%s:%d" $edge $number}] ","]
    puts [format "EXCEPTION %d %s x%s period %s endpoints %d capture %s" $index $check $multiplier \
            $period $count [expr {$count ? $edge_list : "none"}]]
  }
}
