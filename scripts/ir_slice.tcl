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
# Workload power of each instance
# -----------------------------------------------------------------------------

# The slice's sign-off run gives each instance its power on the workload. It
# is taken only from a run on this DEF, and a GDS that the run names must be
# the slice's own.
package require json
set run     $::env(SLICE_SIGNOFF)
set summary $run/report.json
set table   $run/power/instances.tsv
foreach path [list $summary $table] {
  if {![file exists $path]} {
    error "$path is missing"
  }
}
if {[file mtime $table] > [file mtime $summary]} {
  error "$table is newer than $summary"
}
set channel [open $summary]
set report  [json::json2dict [read $channel]]
close $channel
if {![dict exists $report top] || [dict get $report top] ne [$block getName]} {
  error "$summary is not a run of [$block getName]"
}
if {![dict exists $report checks power status] || [dict get $report checks power status] ne "pass"} {
  error "$summary has no passed power check"
}
if {![dict exists $report figures power_mw] || ![string is double -strict [dict get $report figures power_mw]]} {
  error "$summary gives no power_mw"
}

set layouts [dict create .def $::env(SLICE_DEF) .gds $::env(SLICE_GDS)]
set named   [dict create]
dict for {path digest} [dict get $report inputs] {
  set extension [file extension $path]
  if {![dict exists $layouts $extension]} {
    continue
  }
  set layout [dict get $layouts $extension]
  if {![file exists $layout]} {
    error "$summary names $path, and $layout is missing"
  }
  if {$digest ne [lindex [exec sha256sum $layout] 0]} {
    error "$summary names $path by sha256 $digest, which is not that of $layout"
  }
  dict set named $extension $path
}
if {![dict exists $named .def]} {
  error "$summary names no DEF among its inputs"
}

# Instances by the names that sign-off writes, without escapes
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

# Each register file draws its stated power on top of its Liberty power, as
# in sign-off's IR check
set macro_w    [expr {[dict get $budget macro_mw] / 1000.0}]
set macros     0
set powers     [dict create]
set workload_w 0.0
set channel    [open $table]
set header     [gets $channel]
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  close $channel
  error "$table starts with '$header'"
}
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  lassign $fields name cell - - - power
  if {[llength $fields] != 6 || ![string is double -strict $power] || $power < 0} {
    close $channel
    error "$table has the line '$line'"
  }
  if {![dict exists $instances $name]} {
    close $channel
    error "$table names $name, which $::env(SLICE_DEF) does not hold"
  }
  set inst   [dict get $instances $name]
  set master [$inst getMaster]
  if {[$master getName] ne $cell} {
    close $channel
    error "$table gives $name as $cell, and $::env(SLICE_DEF) as [$master getName]"
  }
  if {[dict exists $powers $inst]} {
    close $channel
    error "$table names $name twice"
  }
  if {[$master getType] eq "BLOCK"} {
    set power [expr {$power + $macro_w}]
    incr macros
  }
  dict set powers $inst $power
  set workload_w [expr {$workload_w + $power}]
}
close $channel
if {[dict size $powers] != [dict size $instances]} {
  error "$table gives [dict size $powers] instances, and $::env(SLICE_DEF) holds [dict size $instances]"
}
if {$macros == 0 || $load_w <= $macros * $macro_w} {
  error "$macros register files at [format %.4g $macro_w] W leave nothing of [format %.4g $load_w] W for the cells"
}
set signoff_w [expr {[dict get $report figures power_mw] / 1000.0}]
if {abs($workload_w - $signoff_w) > 0.001 * $signoff_w} {
  error [format "the instances of %s and %d register files at %.2f mW add up to %.3f mW, and its power check to %.3f mW" \
           $table $macros [expr {$macro_w * 1000}] [expr {$workload_w * 1000}] [expr {$signoff_w * 1000}]]
}

# -----------------------------------------------------------------------------
# Load at the stated multiple of the full-load power
# -----------------------------------------------------------------------------

# Every instance keeps its share of the workload's power. A share by area
# gave the clock root buffer a twentieth of its workload power.
set scale   [expr {$load_w / $workload_w}]
set highest {}
dict for {inst power} $powers {
  if {$power > 0} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * $scale}]
  }
  if {[[$inst getMaster] getType] ne "BLOCK" && ($highest eq {} || $power > [lindex $highest 1])} {
    set highest [list [$inst getName] $power]
  }
}
puts [format "Load at %s x: %.1f mW, the workload's %.1f mW of %s times %.4f, %d register files at %.2f mW over Liberty's" \
        $load [expr {$load_w * 1000}] [expr {$workload_w * 1000}] $run $scale $macros [expr {$macro_w * 1000}]]
puts [format "Load of the highest cell: %s at %.1f uW" [lindex $highest 0] [expr {[lindex $highest 1] * $scale * 1e6}]]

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
