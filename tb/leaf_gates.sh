#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${TB_OUT:-build/tb_leaf}
NETLIST=${1:-${NETLIST:-}}
mkdir -p "$OUT"
RTL="$(ls rtl/models/cells/*.sv rtl/models/*.sv) $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')"
BENCH="tb/quadrille_hist_tb.sv tb/quadrille_hist_gates.sv tb/quadrille_hist_leaf_gates.sv"

# A bench is built into $OUT/NAME from the design files given, with the gate monitors.
build() {
  local name=$1
  shift
  mkdir -p "$OUT/$name"
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module quadrille_hist_tb -Mdir "$OUT/$name/obj" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" "$@" $BENCH > "$OUT/$name/build.log" 2>&1
}

# A run passes on BENCH PASS as its last line, no BENCH FAIL, and the leaf monitors' own verdict.
run() {
  local name=$1 plusargs=$2
  local log="$OUT/$name/$(echo "$plusargs" | sed 's/^+//; s/ +/,/g').log"
  "$OUT/$name/obj/Vquadrille_hist_tb" $plusargs +period_ns=1 > "$log" 2>&1
  if grep -v '^- ' "$log" | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' "$log" \
     && grep -q '^LEAF GATES PASS' "$log"; then
    echo "PASS $name $plusargs: $(grep -m 1 '^LEAF GATES PASS' "$log")"
  else
    echo "FAIL $name $plusargs: $(grep -m 1 'BENCH FAIL' "$log" || echo "no leaf gate verdict, see $log")"
    return 1
  fi
}

RUNS=("+test=gating" "+test=workload" "+test=traffic +seed=1")
status=0

# RTL
if build rtl $RTL; then
  for plusargs in "${RUNS[@]}"; do
    run rtl "$plusargs" || status=1
  done
else
  tail -20 "$OUT/rtl/build.log"
  echo "FAIL rtl: the bench does not build"
  status=1
fi

# NETLIST
# Cells come from the functions of the netlist's own Liberty. Yosys skips the clock gates, whose
# state table it cannot read, so each ICG cell of the netlist takes the project's model of its size.
if [ -n "$NETLIST" ]; then
  work="$OUT/netlist"
  mkdir -p "$work"
  lib_dir=${LIB_DIR:-$(dirname "$NETLIST")/lib}
  libs=$(ls "$lib_dir"/*_SS_*.lib 2>/dev/null)
  if [ ! -f "$NETLIST" ] || [ -z "$libs" ]; then
    echo "FAIL netlist: no netlist $NETLIST or no SS Liberty in $lib_dir"
    exit 1
  fi

  for lib in $libs; do echo "read_liberty -ignore_miss_func $lib"; done > "$work/cells.ys"
  echo "write_verilog -noattr $work/cells.v" >> "$work/cells.ys"
  yosys -q -s "$work/cells.ys" > "$work/cells.log" 2>&1 || { tail -20 "$work/cells.log"; exit 1; }

  : > "$work/clock_gates.sv"
  for cell in $(grep -o '^ *ICG\w*' "$NETLIST" | sort -u); do
    size=${cell%%_*}
    if [ ! -f "rtl/models/cells/${size}_ASAP7_75t_L.sv" ]; then
      echo "FAIL netlist: no model for $cell"
      exit 1
    fi
    sed "s/${size}_ASAP7_75t_L/$cell/" "rtl/models/cells/${size}_ASAP7_75t_L.sv" >> "$work/clock_gates.sv"
  done

  if build netlist "$work/cells.v" "$work/clock_gates.sv" rtl/models/*.sv "$NETLIST"; then
    for plusargs in "${RUNS[@]}"; do
      run netlist "$plusargs" || status=1
    done
  else
    tail -20 "$OUT/netlist/build.log"
    echo "FAIL netlist: the bench does not build on $NETLIST"
    status=1
  fi
fi

# BAD CASES
# A case edits rtl/histogram_ram.sv through a sed script into a copy under $OUT/NAME, and the
# gating run on that copy must fail for its rule. A case that changes nothing fails.
bad_case() {
  local case=$1 expected=$2
  local name=$(basename "$case" .sed)
  local copy="$OUT/$name/histogram_ram.sv"
  mkdir -p "$OUT/$name"
  sed -f "$case" rtl/histogram_ram.sv > "$copy"
  if cmp -s rtl/histogram_ram.sv "$copy"; then
    echo "FAIL $case changes nothing"
    return 1
  fi
  if ! build "$name" $(echo "$RTL" | tr ' ' '\n' | sed "s#^rtl/histogram_ram.sv\$#$copy#"); then
    tail -20 "$OUT/$name/build.log"
    echo "FAIL $case: the bench does not build"
    return 1
  fi
  "$OUT/$name/obj/Vquadrille_hist_tb" +test=gating +period_ns=1 > "$OUT/$name/test=gating.log" 2>&1
  if grep -q "BENCH FAIL leaf gate .*$expected" "$OUT/$name/test=gating.log"; then
    echo "PASS $case rejected: $(grep -m 1 'BENCH FAIL' "$OUT/$name/test=gating.log")"
  else
    echo "FAIL $case accepted, see $OUT/$name/test=gating.log"
    return 1
  fi
}

bad_case tests/cases/leaf_gates_read_open.sed 'held back 0 clock edges' || status=1
bad_case tests/cases/leaf_gates_shift_closed.sed 'with scan_en high' || status=1

exit $status
