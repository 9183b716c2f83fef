# =============================================================================
# ir_slice.tcl          Static IR drop of the slice at the stated load
# =============================================================================

source [file dirname [info script]]/ir_common.tcl

set budget [read_ir_budget $::env(SPEC_FILE) slice]
set limit  [dict get $budget share_pct]
set load_w [expr {[dict get $budget load_mw] / 1000.0}]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(SLICE_ODB)
set_supply_resistance $::env(PLATFORM_DIR)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Load at 1.25 times the full-load power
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
puts [format "Load: %.1f mW, %d register files at %.2f mW, %.1f mW over %d cells of %.0f um2 by area" \
        [expr {$load_w * 1000}] $macros [expr {$macro_w * 1000}] [expr {$cells_w * 1000}] \
        [expr {[llength $cells] / 2}] $area]

set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0

# -----------------------------------------------------------------------------
# Feed where the top's M7 straps meet the supply pins
# -----------------------------------------------------------------------------

# Each placement of the slice has feed files of its own from the top. The
# placements that share a pattern of feed points are solved once.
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
  dict for {points placements} $patterns {
    set case "[lindex $placements 0]-feeds"
    set vsrc $::env(FEED_DIR)/[lindex $placements 0].$net.vsrc
    puts "Feed of $net: [llength [split $points \n]] points, for [join $placements {, }]"
    set drop [solve_net slice $net $case $load_w $limit 1 -vsrc $vsrc]
    if {$worst eq {} || $drop > [lindex $worst 0]} {
      set worst [list $drop $placements]
    }
  }
  puts [format "IR slice %-3s worst of %d placements: %.3f mV at the feeds of %s" \
          $net [llength [concat {*}[dict values $patterns]]] {*}$worst]
}

# -----------------------------------------------------------------------------
# Every supply pin held at its rail
# -----------------------------------------------------------------------------

# As sign-off feeds a block, shown beside the real feed and not judged
foreach net {VDD VSS} {
  solve_net slice $net pins-held $load_w $limit 0 -fed_at_ports
}

finish_level slice
