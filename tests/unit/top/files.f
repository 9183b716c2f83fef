rtl/sgl_pkg.sv
tests/unit/top/tb_top_pkg.sv
model/macro/fakeregfile_128x64.sv
model/cells/ICGx1_ASAP7_75t_R.sv
rtl/sgl_clock_gate.sv
rtl/sgl_store_ram.sv
rtl/sgl_sync.sv
rtl/sgl_reset_sync.sv
rtl/sgl_reset_tree.sv
rtl/sgl_row_buffer.sv
rtl/sgl_merge_turn.sv
rtl/sgl_spine_merge.sv
rtl/sgl_req_arb.sv
rtl/sgl_dma_merge.sv
rtl/sgl_cpl_router.sv
rtl/sgl_mbist.sv
rtl/sgl_ring_node.sv
rtl/sgl_walker.sv
tests/unit/top/sgl_slice_standin.sv
tests/unit/top/tb_top.sv
