rtl/models/fakeram_256x128.sv
rtl/models/fakeram7_256x32.sv
rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/clock_ctrl.sv
rtl/common/reset_sync.sv
rtl/common/sram_256x128.sv
rtl/common/sram_256x32.sv
rtl/tile/record_queue.sv
rtl/tile/cell_walker.sv
rtl/tile/edge_eval.sv
rtl/tile/depth_interp.sv
rtl/tile/depth_reduce.sv
rtl/tile/zmax_store.sv
rtl/tile/zmax_update.sv
rtl/tile/survivor_mask.sv
rtl/tile/hiz_tile.sv
rtl/top/bin_ingress.sv
rtl/top/bin_ctrl.sv
rtl/top/prim_buffer.sv
rtl/top/broadcast.sv
rtl/top/result_collect.sv
rtl/top/mask_buffer.sv
rtl/top/dispatcher.sv
rtl/top/axi_regs.sv
rtl/top/euphorbia_hiz.sv
