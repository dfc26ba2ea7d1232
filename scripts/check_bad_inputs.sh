#!/bin/bash
# each of the project's own checks must fail on a damaged input
set -uo pipefail
cd "$(dirname "$0")/.."

bad=build/ci/bad
good=build/flow/lane/global_placed.odb
failures=0

expect_failure() {
  local name="$1"
  local says="$2"
  shift 2
  local output
  if output=$("$@" 2>&1); then
    echo "not caught: ${name} passed on a bad input"
    failures=$((failures + 1))
  elif ! grep -q "$says" <<<"$output"; then
    echo "not caught: ${name} failed without saying '${says}'"
    echo "$output" | tail -n 5
    failures=$((failures + 1))
  else
    echo "caught: ${name} ($(grep -m 1 "$says" <<<"$output"))"
  fi
}

GOOD_DB=$good BAD_DIR=$bad openroad -exit -no_splash -threads 4 scripts/make_bad_inputs.tcl >"$bad.log" 2>&1 || {
  echo "the damaged databases could not be written"
  exit 1
}

expect_failure "floorplan check, a PHY pin on the north edge" "MISS pin phy_rd_valid" \
  env BLOCK=lane CHECK_DB=$bad/pin_north.odb openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl
expect_failure "floorplan check, a cell beyond the core's edge" "cells outside the core" \
  env BLOCK=lane CHECK_DB=$bad/cell_outside.odb CHECK_GLOBAL=1 openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl
expect_failure "placed check, an open supply pin" "on no POWER net" \
  env CHECK_DB=$bad/supply_open.odb openroad -exit -no_splash -threads 4 scripts/check_placed.tcl
expect_failure "placed check, a missing database" "no database" \
  env CHECK_DB=$bad/missing.odb openroad -exit -no_splash -threads 4 scripts/check_placed.tcl
expect_failure "floorplan check, two scan links swapped" "scan flops are on no chain" \
  env BLOCK=lane CHECK_DB=$bad/scan_swapped.odb openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl
expect_failure "scan shift, two scan links swapped" "the chains on ck_core shift" \
  scripts/scan_shift.py lane $bad/scan_swapped.v --out $bad/scan_shift
expect_failure "verdict check, a failing verdict" "no passing verdict" \
  scripts/signoff_verdict.sh echo "SIGNOFF FAIL lane"

# timing scripts on the lane alone, with parasitics estimated from its placement
timing=$bad/timing
{ DEV_DB=$good DEV_OUT=$timing/good openroad -exit -no_splash -threads 4 scripts/timing_dev_inputs.tcl &&
  python3 scripts/make_bad_timing_inputs.py $timing/good $timing; } >"$timing.log" 2>&1 || {
  echo "the damaged timing inputs could not be written"
  exit 1
}

lane_timing() {
  env TIMING_STAGE=final TIMING_TOP=lane TIMING_TOP_DIR=$timing/$1 TIMING_OUT=$timing/$1/out sta -no_splash -exit scripts/$2
}

expect_failure "flat timing, a missing SPEF" "no file .*spef_missing/final.spef" \
  lane_timing spef_missing flat_timing.tcl
expect_failure "flat timing, a net left out of the SPEF" "1 loaded nets without parasitics" \
  lane_timing spef_cut flat_timing.tcl
expect_failure "Gray report, a missing SPEF" "no file .*spef_missing/final.spef" \
  lane_timing spef_missing gray_report.tcl
expect_failure "clock report, rck cut from its registers" "no register of rck found" \
  lane_timing clock_open clock_report.tcl
expect_failure "Gray report, one pointer bit on a long wire" "read_gray .* skew *[0-9.]* ps MISS" \
  lane_timing gray_long gray_report.tcl
expect_failure "Gray report, one pointer bit renamed" "read_gray .* bits 4/5 *MISS" \
  lane_timing gray_bit gray_report.tcl
expect_failure "SLVT report, RVT cells made SLVT" "(limit 28%) MISS" \
  lane_timing slvt slvt_report.tcl

# the violation analysis on a report whose one violation has lost its box
mkdir -p $bad/drc
printf 'u1 SDFHx1_ASAP7_75t_L 1.0 1.0 2.35 1.27\n' > $bad/drc/insts.txt
printf 'violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.1) - on Layer M2\n' > $bad/drc/cut.rpt
expect_failure "violation analysis, a violation without its box" "read 0 of 1 violations" \
  scripts/drc_where.py $bad/drc/insts.txt $bad/drc/cut.rpt

[ "$failures" -eq 0 ]
