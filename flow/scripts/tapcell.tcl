# Global routing works on 6.9 um tiles (15 met2 tracks) from the die origin. A tile
# that a macro edge cuts has no capacity across that edge, and cells in its free part
# overflowed there, so the rows stop a tile's width short of every macro.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 6.9 -halo_width_y 6.9
