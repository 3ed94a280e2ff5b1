#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_layout_cases.sh
# Layout checks on their clean and failing cases
# ----------------------------------------------------------------------

# usage: tests/cases/run_layout_cases.sh [output folder], from the project root

set -uo pipefail

out=${1:-build/layout_cases}
mkdir -p "$out"

lef=$FLOW_HOME/platforms/sky130hd/lef
lib=$PDK_ROOT/sky130A/libs.ref
sram=sky130_sram_1kbyte_1rw1r_32x256_8
slow_lib=$lib/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export CHECK_LEFS="$lef/sky130_fd_sc_hd.tlef $lef/sky130_fd_sc_hd_merged.lef $lib/sky130_sram_macros/lef/$sram.lef"

misses=0

# run NAME STATUS PATTERN COMMAND...: COMMAND must exit with STATUS (0 or
# 1) and print a line matching PATTERN
run() {
  local name=$1 status=$2 pattern=$3
  shift 3
  "$@" > "$out/$name.log" 2>&1
  local got=$?
  [ "$got" -ne 0 ] && got=1
  if [ "$got" -eq "$status" ] && grep -E -q -- "$pattern" "$out/$name.log"; then
    echo "PASS  $name: $(grep -E -m1 -- "$pattern" "$out/$name.log")"
  else
    echo "FAIL  $name: exit $got, expected $status and a line matching '$pattern' (see $out/$name.log)"
    misses=$((misses + 1))
  fi
}

# ----------------------------------------------------------------------
# Compliance
# ----------------------------------------------------------------------

compliance() {
  CHECK_DEF=tests/cases/$1/compliance_case.def \
  CHECK_TRACKS=tests/cases/$1/reserved_tracks.rpt \
  CHECK_LIBS="$slow_lib $lib/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib" \
  CHECK_REPORT=$out/$1.rpt \
    openroad -no_splash -threads 4 -exit scripts/compliance.tcl
}

# the clean case with an interruption list that does not exist
compliance_unlisted() {
  CHECK_DEF=tests/cases/compliance_clean/compliance_case.def \
  CHECK_TRACKS=tests/cases/compliance_clean/missing.rpt \
  CHECK_LIBS="$slow_lib $lib/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib" \
  CHECK_REPORT=$out/compliance_unlisted.rpt \
    openroad -no_splash -threads 4 -exit scripts/compliance.tcl
}

run compliance_clean    0 '^compliance: PASS'                                          compliance compliance_clean
run compliance_face     1 '^compliance: shapes on reserved tracks [1-9].*at macro faces [1-9]' \
                                                                                      compliance compliance_face
run compliance_track    1 '^compliance: shapes on reserved tracks [1-9].*pins [1-9].*elsewhere [1-9]' \
                                                                                      compliance compliance_track
run compliance_trunk    1 '^compliance: clock trunk shapes .* [1-9][0-9]*$'            compliance compliance_trunk
run compliance_padding  1 '^compliance: padded cells missing their padding [1-9]'      compliance compliance_padding
run compliance_report   1 'is not an interruption'                                     compliance compliance_report
run compliance_empty    1 'lists no interruption'                                      compliance compliance_empty
run compliance_unlisted 1 '^compliance: missing input .*missing.rpt'                   compliance_unlisted

# ----------------------------------------------------------------------
# Reserved track openings closed in the route check
# ----------------------------------------------------------------------

run reserved_access_clean 0 'FLW-9761\] reserved track openings: [1-9][0-9]* keep-outs removed, no routed shape' \
  env CASE_MODE=clean openroad -no_splash -exit tests/cases/reserved_access_case.tcl
run reserved_access_left  1 'ERROR FLW-9761\] 1 routed met4 shapes on closed reserved track openings' \
  env CASE_MODE=left openroad -no_splash -exit tests/cases/reserved_access_case.tcl

# ----------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------

clock() {
  CHECK_DEF=tests/cases/$1/clock_case.def \
  CHECK_SDC=tests/cases/$1/clock_case.sdc \
  CHECK_CORNER=slow CHECK_LIBS=$slow_lib \
  CHECK_REPORT=$out/$1.rpt \
    openroad -no_splash -threads 4 -exit scripts/clock_report.tcl
}

run clock_balanced 0 '^clock_report: PASS +clk'  clock clock_balanced
run clock_skew     1 '^clock_report: FAIL +clk'  clock clock_skew

# ----------------------------------------------------------------------
# SRAM pin slew
# ----------------------------------------------------------------------

sram_slew() {
  CHECK_DEF=tests/cases/$1/sram_case.def \
  CHECK_SDC=tests/cases/$1/sram_case.sdc \
  CHECK_CONFIG=tests/cases/$1/sram_case.toml \
  CHECK_CORNER=slow CHECK_LIBS="$slow_lib $lib/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib" \
  CHECK_REPORT=$out/$1.rpt \
    openroad -no_splash -threads 4 -exit scripts/sram_pin_slew.tcl
}

# the clean case with a parasitics file that does not exist
sram_slew_unextracted() {
  CHECK_SPEF=tests/cases/sram_slew_near/missing.spef sram_slew sram_slew_near
}

run sram_slew_near    0 '^sram_pin_slew: PASS slow'               sram_slew sram_slew_near
run sram_slew_far     1 '^sram_pin_slew: FAIL slow'               sram_slew sram_slew_far
run sram_slew_missing 1 '^sram_pin_slew: missing input .*missing' sram_slew_unextracted

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

run utilization_low 1 '^utilization: FAIL' \
  env CHECK_DEF=tests/cases/utilization_low/utilization_case.def \
  openroad -no_splash -threads 4 -exit scripts/utilization.tcl

echo "layout cases: $misses missed"
[ "$misses" -eq 0 ]
