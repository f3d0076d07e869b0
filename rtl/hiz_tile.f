rtl/common/clock_gate.sv
rtl/tile/record_queue.sv
rtl/tile/cell_walker.sv
rtl/tile/edge_eval.sv
rtl/tile/depth_interp.sv
rtl/tile/depth_reduce.sv
rtl/tile/zmax_store.sv
rtl/tile/zmax_update.sv
rtl/tile/survivor_mask.sv
rtl/tile/hiz_tile.sv
