# Rows are cut 5 um around each memory, which keeps cells off its pin edge and its supply ring.
# Row pieces narrower than 30 um, such as those in the gaps between mirrored memory pairs,
# are removed, because one met4 strap pitch (27.14 um) may not cross them with both nets.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 5 -halo_width_y 5 -row_min_width 30
