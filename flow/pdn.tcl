# ----------------------------------------------------------------------
# pdn.tcl
# Power grid of crowberry_acc
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------

# met4 straps sit midway between the reserved met4 tracks (x = 0.46 + 3.68k
# from the die origin), so every strap centre is at 2.30 + 3.68k. pdngen
# counts the offset from the core edge to the first strap's centre line.
set block          [ord::get_db_block]
set dbu            [$block getDbUnitsPerMicron]
set core_lx        [expr { [[$block getCoreArea] xMin] / double($dbu) }]
set reserved_pitch 3.68
set met4_width     1.60
set met4_pitch     [expr { 8 * $reserved_pitch }]
set met4_spacing   [expr { 4 * $reserved_pitch - $met4_width }]
set first_centre   [expr { 2.30 + $reserved_pitch * ceil(($core_lx + 4.0 - 2.30) / $reserved_pitch) }]
set met4_offset    [expr { $first_centre - $core_lx }]

set met5_width     1.60
set met5_pitch     27.20
set met5_offset    13.60

# ----------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch \
  -spacing $met4_spacing -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch \
  -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------

# The core met5 straps run over the SRAMs and land on their met4 rings.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells sky130_sram_1kbyte_1rw1r_32x256_8 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
