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

    # The capture edge of each path end, in ps: its required time less the
    # capturing clock's arrival, to the nearest period, since the setup or
    # hold time and the uncertainty between them are far below half a period
    set ends [find_timing_paths {*}$through -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint]
    set edges {}
    foreach end $ends {
      set clock_path [$end target_clk_path]
      if {$clock_path eq "NULL" || $clock_path eq ""} {
        error "multicycle path $index: a path end without a capturing clock"
      }
      set offset [expr {([$end data_required_time] - [$clock_path arrival]) * 1e12}]
      set edge [expr {$period * round($offset / $period)}]
      dict incr edges [format %.1f $edge]
    }
    set count [llength $ends]

    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set edge_list [join [lmap {edge number} [lsort -stride 2 -real $edges] {format "%s:%d" $edge $number}] ","]
    puts [format "EXCEPTION %d %s x%s period %s endpoints %d capture %s" $index $check $multiplier \
            $period $count [expr {$count ? $edge_list : "none"}]]
  }
}
