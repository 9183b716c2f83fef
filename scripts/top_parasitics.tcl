# =============================================================================
# top_parasitics.tcl    Routed top netlist and extracted parasitics
# =============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(TOP_DEF)

write_verilog $::env(OUT_DIR)/sgl_walker.v

# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_DIR)/sgl_walker.spef
