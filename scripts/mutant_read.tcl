# =============================================================================
# mutant_read.tcl       Slice RTL as the mutant check reads it
# =============================================================================

# Macros and clock gates stay boxes
foreach lib $::env(LIB_FILES) {
  yosys read_liberty -lib $lib
}

# Front end and clean-up
yosys read_slang --top sgl_slice -j 1 --single-unit --compat vcs --timescale 1ns/1ps --ignore-timing \
  --ignore-assertions --unroll-limit 100000 -Irtl {*}$::env(RTL_FILES)
yosys setattr -unset keep_hierarchy -unset keep
yosys setattr -mod -unset keep_hierarchy -unset keep
yosys proc
yosys flatten
yosys chformal -remove
yosys delete t:\$print t:\$scopeinfo
yosys tribuf
yosys opt_expr -mux_undef -mux_bool
yosys opt_clean
yosys opt_reduce -fine
yosys wreduce
yosys opt_expr -mux_undef -mux_bool
yosys opt_clean
yosys wreduce
yosys opt_clean

yosys write_json $::env(OUT)
