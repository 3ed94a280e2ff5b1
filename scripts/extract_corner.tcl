# ----------------------------------------------------------------------
# extract_corner.tcl
# Parasitics of a routed database at one RC corner, for the own reports
# ----------------------------------------------------------------------
#
# CHECK_ODB     routed database
# CHECK_CORNER  slow, typical or fast: the kit's maximum, nominal or
#               minimum extraction rules, the RC corners that sign-off
#               pairs with its ss, tt and ff corners
# CHECK_SPEF    SPEF to write
#
# Any missing input, unknown corner or failed extraction stops with an
# error, and no SPEF is left behind.

proc stop { text } {
  puts stderr "extract_corner: $text"
  exit 1
}

foreach name {CHECK_ODB CHECK_CORNER CHECK_SPEF PDK_ROOT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name is not set"
  }
}
set rules_dir [file join $::env(PDK_ROOT) sky130A libs.tech openlane]
switch -- $::env(CHECK_CORNER) {
  slow    { set rules rules.openrcx.sky130A.max.calibre }
  typical { set rules rules.openrcx.sky130A.nom.calibre }
  fast    { set rules rules.openrcx.sky130A.min.calibre }
  default { stop "CHECK_CORNER is $::env(CHECK_CORNER), not slow, typical or fast" }
}
set rules [file join $rules_dir $rules]
foreach path [list $::env(CHECK_ODB) $rules] {
  if { ![file isfile $path] } {
    stop "missing input $path"
  }
}
file delete $::env(CHECK_SPEF)
if { [catch {
  read_db $::env(CHECK_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(CHECK_SPEF)
} message] } {
  file delete $::env(CHECK_SPEF)
  stop "extraction failed: $message"
}
if { ![file isfile $::env(CHECK_SPEF)] || [file size $::env(CHECK_SPEF)] == 0 } {
  stop "no SPEF written to $::env(CHECK_SPEF)"
}
puts "extract_corner: $::env(CHECK_CORNER) parasitics from [file tail $rules] in $::env(CHECK_SPEF)"
