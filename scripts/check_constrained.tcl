# ----------------------------------------------------------------------
# check_constrained.tcl
# Fail on unconstrained endpoints or ports in one mode
# ----------------------------------------------------------------------

foreach name {CHECK_ODB CHECK_SDC CHECK_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_constrained: $name is not set"
    exit 1
  }
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)

# Endpoints without a clock, ports without a delay, loops and clocks that
# reach a register twice all count as failures.
if {![check_setup -verbose]} {
  puts "check_constrained: FAIL [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)]"
  exit 1
}
puts "check_constrained: PASS [file tail $::env(CHECK_SDC)] on [file tail $::env(CHECK_ODB)]"
