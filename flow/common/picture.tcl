# =============================================================================
# picture.tcl           Placement picture from a DEF
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Cells and macros only: every metal and cut layer is hidden
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  lappend hidden -display_option [list Layers/[$layer getName] false]
}
# Microns a pixel
set resolution 0.1
if {[info exists ::env(RESOLUTION)]} {
  set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution {*}$hidden $::env(IMAGE)
