rtl/sgl_pkg.sv
rtl/sgl_clock_gate.sv
rtl/sgl_store_ram.sv
model/cells/ICGx1_ASAP7_75t_R.sv
model/macro/fakeregfile_128x64.sv
rtl/sgl_cmd_ctx.sv
rtl/sgl_xlt_tags.sv
rtl/sgl_release.sv
tests/unit/back/tb_back.sv
