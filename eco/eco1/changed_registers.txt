# Registers of release 1.1 whose next state or enable the patch changes through logic that no added
# register feeds: the window capture control, which a buffer flush now cancels.
g_lane\[[0-3]\]\.u_window\.(armed|writing|finishing|wr_en_q)
g_lane\[[0-3]\]\.u_window\.write_index\[[0-8]\]
g_lane\[[0-3]\]\.u_window\.wr_addr_q\[[0-8]\]
