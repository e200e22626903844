# Kept cells before the tree

# The tree builder rewires the forwarded clock's buffer input and stops on a dont_touch cell,
# so release the mark here. The hook after the tree sets it again.
unset_dont_touch [get_cells -hierarchical *u_res_clk_buf.u_buf]
