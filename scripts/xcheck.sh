#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

# DESIGN FILES
# --rtl replaces the design's sources, so that a small faulty top shows that the check fails.
if [ "${1:-}" = "--rtl" ]; then
  rtl_files=$2
  work=${CHECK_WORK:-build/checks}/xcheck/case
else
  # DESIGN_JSON names another design file, such as a patched copy's.
  design=${DESIGN_JSON:-design.json}
  rtl_files=$(python3 -c "import json; print(' '.join(json.load(open('$design'))['files']))") ||
    fail "cannot read the RTL list from $design"
  work=${CHECK_WORK:-build/checks}/xcheck
fi
mkdir -p "$work"

# COMPILE
# Icarus notes that a constant part-select makes an always_comb wake on the whole vector, which costs only time,
# so those lines are left out of the listing.
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s vbp_xcheck_tb $rtl_files tb/fakeregfile_128x64.sv tb/icg_model.v \
    tb/vbp_xcheck_tb.sv > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -20
  fail "iverilog stopped"
fi

# SIMULATE
timeout 600 vvp -n "$work/xcheck.vvp" > "$work/xcheck.log" 2>&1
status=$?
grep "^XCHECK" "$work/xcheck.log"
if [ $status -ne 0 ]; then
  fail "vvp ended with status $status"
fi
if grep -q "^XCHECK FAIL" "$work/xcheck.log" || ! grep -qx "XCHECK PASS" "$work/xcheck.log"; then
  fail "see $work/xcheck.log"
fi
