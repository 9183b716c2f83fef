# =============================================================================
# pin_order.tcl         South-edge pin order, from west to east
# =============================================================================
# The transaction layer lies west of the spine's foot and the DMA engine
# east of it. Within an interface, pins follow the field layout from the
# lowest bit, with the handshake ahead of the data.

proc bus {name low high} {
  set pins {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}

set transaction_layer_pins [concat \
  cmd_valid cmd_ready \
  [bus cmd_data 0 63]    [bus cmd_data 64 95]   [bus cmd_data 96 127] \
  [bus cmd_data 128 135] [bus cmd_data 136 151] [bus cmd_data 152 159] \
  drd_valid drd_ready \
  [bus drd_data 0 63]    [bus drd_data 64 79]   [bus drd_data 80 87]  [bus drd_data 88 95] \
  cpl_valid cpl_ready \
  [bus cpl_tag 0 7] \
  [bus cpl_data 0 127]   [bus cpl_data 128 255] \
  xlt_req_valid xlt_req_ready \
  [bus xlt_req_data 0 51] [bus xlt_req_data 52 59] [bus xlt_req_data 60 67] [bus xlt_req_data 68 71] \
  xlt_rsp_valid xlt_rsp_ready \
  [bus xlt_rsp_data 0 51] [bus xlt_rsp_data 52 59] [bus xlt_rsp_data 60 67] [bus xlt_rsp_data 68 79]]

set dma_engine_pins [concat \
  dma_valid dma_credit \
  [bus dma_data 0 63]    [bus dma_data 64 88]   [bus dma_data 89 112] \
  [bus dma_data 113 120] [bus dma_data 121 123] [bus dma_data 124 129]]

# Resets, the register ring and test, east of the DMA engine
set control_pins [concat \
  rst_n ring_clk ring_rst_n \
  ring_in_valid [bus ring_in_data 0 55] ring_out_valid [bus ring_out_data 0 55] \
  scan_en test_mode [bus scan_in 0 7] [bus scan_out 0 7]]

# The core clock enters between the transaction layer and the DMA engine
set pin_order [concat $transaction_layer_pins clk $dma_engine_pins $control_pins]
