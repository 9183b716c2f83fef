# =============================================================================
# pin_order.tcl         South-edge pin order, from west to east
# =============================================================================

source $::env(FLOW_DIR)/common/pin_file.tcl

set pin_file constraints/sgl_walker.pins.tsv
set pin_rows [read_pin_file $pin_file]

# The floorplan lays one run along the south edge, so each place holds one pin
set place 0
foreach row $pin_rows {
  incr place
  if {[dict get $row edge] ne "south"} {
    error "$pin_file puts [dict get $row pin] on the [dict get $row edge] edge, where the top has no pins"
  }
  if {[dict get $row order] != $place} {
    error "$pin_file gives [dict get $row pin] order [dict get $row order] at place $place"
  }
}

set pin_order [lmap row $pin_rows {dict get $row pin}]
