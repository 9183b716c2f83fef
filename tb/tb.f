rtl/sgl_pkg.sv
rtl/sgl_clock_gate.sv
rtl/sgl_cmd_ctx.sv
rtl/sgl_cpl_router.sv
rtl/sgl_decode.sv
rtl/sgl_desc_store.sv
rtl/sgl_dma_merge.sv
rtl/sgl_fetch.sv
rtl/sgl_mbist.sv
rtl/sgl_merge_turn.sv
rtl/sgl_release.sv
rtl/sgl_req_arb.sv
rtl/sgl_reset_sync.sv
rtl/sgl_reset_tree.sv
rtl/sgl_ring_node.sv
rtl/sgl_row_buffer.sv
rtl/sgl_slice.sv
rtl/sgl_spine_merge.sv
rtl/sgl_store_ram.sv
rtl/sgl_sync.sv
rtl/sgl_walker.sv
rtl/sgl_xlt_tags.sv
model/macro/fakeregfile_128x64.sv
model/cells/ICGx1_ASAP7_75t_R.sv
model/sgl_ref_pkg.sv
tb/sgl_tb_pkg.sv
tb/sgl_walker_tb.sv
