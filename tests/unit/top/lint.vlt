`verilator_config
// Response bits 79:68 are ignored by definition
lint_off -rule UNUSEDSIGNAL -file "*rtl/sgl_cpl_router.sv" -match "*xlt_rsp_data*"
// The package serves every level; each module uses part of it
lint_off -rule UNUSEDPARAM -file "*rtl/sgl_pkg.sv"
