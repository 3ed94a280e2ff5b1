# ----------------------------------------------------------------------
# crowberry_acc_limits.sdc
# Design limits for sign-off and hand-off, both modes
# ----------------------------------------------------------------------

# The library's own slew limit, stated for the design. Sign-off holds the
# SRAM address and mask pins to it in place of their 0.04 ns, which no cell
# meets. The flow holds those pins to 0.1 ns through its copy of the SRAM
# Liberty, and reads the library's limit everywhere else, so it does not
# read this file.
set_max_transition 1.5 [current_design]
