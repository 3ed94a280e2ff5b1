# ----------------------------------------------------------------------
# taps.tcl
# Row cut at the macros, well taps
# ----------------------------------------------------------------------

# Rows stop 4 um short of a macro side and three rows short of its faces.
# Global routing overflowed in the gcell row beside each read face, where
# the dout1 pins need vertical access and placed cells took it.
# Taps at 14 um in a checkerboard keep every cell within 15 um of a tap in
# both wells, also in the single rows that border a macro face.
tapcell \
  -distance 14 \
  -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
  -halo_width_x 4.0 \
  -halo_width_y 8.16
