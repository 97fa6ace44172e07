#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${TB_OUT:-build/tb}
mkdir -p "$OUT"
# The macro and cell models stand in for what sign-off takes from the kit and its [[macro]] entries.
RTL="$(ls rtl/models/cells/*.sv rtl/models/*.sv) $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"

# VERILATOR BENCH
# The gate monitors take part only in the runs of the extra bench, which read their flags.
verilator --binary --timing -j 2 -Wno-fatal --top-module quadrille_hist_tb -Mdir "$OUT/obj" \
  $RTL tb/quadrille_hist_tb.sv tb/quadrille_hist_gates.sv > "$OUT/build.log" 2>&1 || { tail -20 "$OUT/build.log"; exit 1; }

status=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$OUT/$name.log"
  "$OUT/obj/Vquadrille_hist_tb" $plusargs +period_ns=1 > "$log" 2>&1
  if grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name: $(grep -m 1 'BENCH FAIL' "$log")"
    status=1
  fi
done <<'RUNS'
+test=traffic +seed=1
+test=traffic +seed=2 +ready=full
+test=hits
+test=forward +fe_period_ps=900
+test=review
+test=bus
+test=backpressure
+test=reset_alone
+test=reset_together +seed=3
+test=reset_together +seed=4
+test=reset_handshake
+test=workload
+test=gating
+test=backpressure +bus_period_ps=7000
+test=locked +case=bus +fe_period_ps=8000
RUNS

# FOUR-STATE CHECK
four_state() {
  local name=$1
  shift
  iverilog -g2012 -o "$OUT/$name.vvp" -s quadrille_hist_xcheck_tb "$@" tb/quadrille_hist_xcheck_tb.sv \
    > "$OUT/${name}_build.log" 2>&1 || { tail -20 "$OUT/${name}_build.log"; exit 1; }
  vvp -n "$OUT/$name.vvp" > "$OUT/$name.log" 2>&1
}

four_state xcheck $RTL
if grep -qx 'BENCH PASS' "$OUT/xcheck.log"; then
  echo "PASS xcheck"
else
  echo "FAIL xcheck: $(grep -m 1 'BENCH FAIL' "$OUT/xcheck.log")"
  status=1
fi

# BAD CASES
# A case edits one RTL file through a sed script. The copy goes to $OUT/NAME,
# and the RTL list with the copy in the file's place is printed. A case that
# changes nothing fails.
patched_rtl() {
  local name=$1 case=$2 file=$3
  local copy="$OUT/$name/$(basename "$file")"
  mkdir -p "$OUT/$name"
  sed -f "$case" "$file" > "$copy"
  if cmp -s "$file" "$copy"; then
    return 1
  fi
  echo "$RTL" | tr ' ' '\n' | sed "s#^$file\$#$copy#"
}

# The case leaves tvalid without its reset in a copy of the RTL, and the
# four-state check must see it unknown.
case=tests/cases/xcheck_unreset_tvalid.sed
if ! case_rtl=$(patched_rtl xcheck_case "$case" rtl/axis_output.sv); then
  echo "FAIL xcheck case: $case changes nothing"
  status=1
else
  four_state xcheck_case $case_rtl
  if grep -q 'BENCH FAIL unknown control output' "$OUT/xcheck_case.log"; then
    echo "PASS xcheck case: $case rejected"
  else
    echo "FAIL xcheck case: $case accepted, but tvalid has no reset"
    status=1
  fi
fi

# The case holds every channel's clk_core gate open in a copy of the RTL, and
# the gating run must see a gate pass edges while the block is idle.
case=tests/cases/gating_open_channel.sed
if ! case_rtl=$(patched_rtl gating_case "$case" rtl/hist_channel.sv); then
  echo "FAIL gating case: $case changes nothing"
  status=1
else
  verilator --binary --timing -j 2 -Wno-fatal --top-module quadrille_hist_tb -Mdir "$OUT/gating_case/obj" \
    $case_rtl tb/quadrille_hist_tb.sv tb/quadrille_hist_gates.sv > "$OUT/gating_case/build.log" 2>&1 \
    || { tail -20 "$OUT/gating_case/build.log"; exit 1; }
  "$OUT/gating_case/obj/Vquadrille_hist_tb" +test=gating +period_ns=1 > "$OUT/gating_case.log" 2>&1
  if grep -q 'BENCH FAIL gate .* while it must be closed' "$OUT/gating_case.log"; then
    echo "PASS gating case: $case rejected"
  else
    echo "FAIL gating case: $case accepted, but the channel gates never close"
    status=1
  fi
fi

exit $status
