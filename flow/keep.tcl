# Cells that repair must keep

# The forwarded clock's driver is its own cell in the RTL. Mark it so that the floorplan's
# remove_buffers, which strips the synthesis buffers, leaves the res_clk branch in place.
set_dont_touch [get_cells -hierarchical *u_res_clk_buf.u_buf]

# The macro input test points drive nothing until the chains are stitched. Keep them through
# the floorplan's dead-logic removal, which took all 62 flops and their parity cells.
set_dont_touch [get_cells -hierarchical *.tp_q*]
