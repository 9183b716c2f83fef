# =============================================================================
# ir_power.tcl          Timer's power of each logic cell of a level
# =============================================================================

source [file dirname [info script]]/ir_common.tcl

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_layout $::env(LEVEL_DEF)

# -----------------------------------------------------------------------------
# Power at a stated input activity on extracted wires
# -----------------------------------------------------------------------------

set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEVEL_SDC)
set activity $::env(IR_ACTIVITY)
set_power_activity -input -activity $activity -duty 0.5
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_power

# -----------------------------------------------------------------------------
# Each logic cell
# -----------------------------------------------------------------------------

set scene   [sta::cmd_scene]
set cells   [logic_cells [ord::get_db_block]]
set total_w 0.0
set channel [open $::env(TIMER_POWER) w]
puts $channel "instance\tpower_w\t# input activity $activity, duty 0.5"
foreach {inst cell_area} $cells {
  set name  [$inst getName]
  set power [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
  if {![string is double -strict $power] || $power < 0} {
    close $channel
    file delete $::env(TIMER_POWER)
    error "the timer gives $name the power '$power'"
  }
  puts $channel "$name\t$power"
  set total_w [expr {$total_w + $power}]
}
close $channel
puts [format "Timer's power of %d logic cells of %s: %.1f mW" [expr {[llength $cells] / 2}] \
        [[ord::get_db_block] getName] [expr {$total_w * 1000}]]
