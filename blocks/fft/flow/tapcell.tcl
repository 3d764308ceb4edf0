# ROWS
# The two-port SRAMs draw n-well up to their left edge. Rows cut at the
# default distance ended 2 um short of it, and a cell's own n-well then left a
# p-well gap of 1.76 um (NW.b1 asks for 1.8 um), so rows stop 4 um away.
cut_rows -halo_width_x 4
