# =============================================================================
# ir_slice.tcl          Static IR drop of the slice at the stated load
# =============================================================================

source [file dirname [info script]]/ir_common.tcl

set load        $::env(IR_LOAD)
set budget      [read_ir_budget $::env(SPEC_FILE) slice $load]
set limit       [dict get $budget share_pct]
set load_w      [expr {[dict get $budget load_mw] / 1000.0}]
set total_limit [dict get [read_ir_budget $::env(SPEC_FILE) total $load] share_pct]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_layout $::env(SLICE_DEF)
set_supply_resistance $::env(PLATFORM_DIR) [liberty_ohms [lindex $::env(LIB_FILES) 0]]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Load at the stated multiple of the full-load power
# -----------------------------------------------------------------------------

# Every register file draws its stated power, and the cells share the rest
# by area
set macro_w [expr {[dict get $budget macro_mw] / 1000.0}]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $macro_w
    incr macros
  }
}
set cells_w [expr {$load_w - $macros * $macro_w}]
if {$macros == 0 || $cells_w <= 0} {
  error "$macros register files leave [format %.4g $cells_w] W for the cells"
}
set cells [logic_cells $block]
set area  [spread_by_area $cells $cells_w]
puts [format "Load at %s x: %.1f mW, %d register files at %.2f mW, %.1f mW over %d cells of %.0f um2 by area" \
        $load [expr {$load_w * 1000}] $macros [expr {$macro_w * 1000}] [expr {$cells_w * 1000}] \
        [expr {[llength $cells] / 2}] $area]

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# -----------------------------------------------------------------------------
# Feed where the top's M7 straps meet the supply pins
# -----------------------------------------------------------------------------

# Each placement of the slice has feed files of its own from the top. The
# placements that share a pattern of feed points are solved once.
set level_drops [dict create]
foreach net {VDD VSS} {
  set patterns [dict create]
  foreach path [lsort -dictionary [glob -nocomplain $::env(FEED_DIR)/*.$net.vsrc]] {
    set channel [open $path]
    set points [string trim [read $channel]]
    close $channel
    if {$points eq ""} {
      error "$path holds no feed point"
    }
    dict lappend patterns $points [lindex [split [file tail $path] .] 0]
  }
  if {[dict size $patterns] == 0} {
    error "no feed points of $net in $::env(FEED_DIR)"
  }

  set worst {}
  set drops [dict create]
  dict for {points placements} $patterns {
    set case "[lindex $placements 0]-feeds"
    set vsrc $::env(FEED_DIR)/[lindex $placements 0].$net.vsrc
    puts "Feed of $net: [llength [split $points \n]] points, for [join $placements {, }]"
    set drop [solve_net slice $net $case $load_w $limit 1 -vsrc $vsrc]
    foreach placement $placements {
      dict set drops $placement $drop
    }
    if {$worst eq {} || $drop > [lindex $worst 0]} {
      set worst [list $drop $placements]
    }
  }
  puts [format "IR slice %-3s worst of %d placements: %.3f mV at the feeds of %s" \
          $net [dict size $drops] {*}$worst]
  dict set level_drops $net $drops
}

# -----------------------------------------------------------------------------
# Every supply pin held at its rail
# -----------------------------------------------------------------------------

# As sign-off feeds a block, over its pins, shown beside the real feed and
# not judged
foreach net {VDD VSS} {
  solve_net slice $net pins-held $load_w $limit 0
}

# -----------------------------------------------------------------------------
# Sum of both levels
# -----------------------------------------------------------------------------

# The top's drop at each placement, from the top's report, plus the slice's
# own drop from that placement's feeds, judged against the total share
foreach net {VDD VSS} {
  set path $::env(FEED_DIR)/drops.$net.tsv
  if {![file exists $path]} {
    error "no drops of the top at the slices in $path"
  }
  set channel [open $path]
  set top_drops [dict create]
  while {[gets $channel line] >= 0} {
    lassign [split $line \t] placement drop
    if {[llength [split $line \t]] != 2 || ![string is double -strict $drop] || $drop < 0} {
      error "$path has the line '$line'"
    }
    dict set top_drops $placement $drop
  }
  close $channel
  set drops [dict get $level_drops $net]
  if {[lsort [dict keys $top_drops]] ne [lsort [dict keys $drops]]} {
    error "the top's drops name [lsort [dict keys $top_drops]], and the feeds [lsort [dict keys $drops]]"
  }

  set worst {}
  foreach placement [lsort -dictionary [dict keys $drops]] {
    set top_mv   [dict get $top_drops $placement]
    set slice_mv [dict get $drops $placement]
    set sum_mv   [expr {$top_mv + $slice_mv}]
    if {$worst eq {} || $sum_mv > [lindex $worst 0]} {
      set worst [list $sum_mv $placement $top_mv $slice_mv]
    }
  }
  lassign $worst sum_mv placement top_mv slice_mv
  set pct [expr {100 * $sum_mv / 1000.0 / $supply_volts}]
  if {$pct <= $total_limit} {
    set verdict PASS
  } else {
    set verdict FAIL
    set ::ir_failed 1
  }
  puts [format "IR sum   %-3s %-24s %8.3f mV %7.3f %%  limit %4.2f %%  %-6s at %s (top %.3f + slice %.3f mV)" \
          $net "worst of [dict size $drops]" $sum_mv $pct $total_limit $verdict $placement $top_mv $slice_mv]
}

finish_level slice
