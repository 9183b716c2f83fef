# =============================================================================
# macro_exceptions.tcl  Multicycle paths counted with the slices as macros
# =============================================================================

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design sgl_walker
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
source $::env(EXCEPTION_SCRIPT)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

exception_report [get_property [get_clocks clk] period]
puts "MACRO $::env(SIGNOFF_MODE) $::env(TIMING_CORNER) exceptions [llength $::exception_list]"
