# =============================================================================
# top_parasitics.tcl    Routed top netlist and extracted parasitics
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(TOP_DEF)

write_verilog $::env(OUT_DIR)/sgl_walker.v

# Via resistance
# Neither the extraction rules nor the technology LEF give any, and the DEF
# drops what the flow set, so each cut layer takes the platform's value
# again. Without it the top's register clock arrives about 15 ps early at FF,
# and its spread reads 4 ps narrow.
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set platform_rc [read $channel]
close $channel
set via_values [regexp -all -line -inline \
    {^\s*set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)} $platform_rc]
if {![llength $via_values]} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
foreach {-> layer kilohms} $via_values {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/sgl_walker.spef
