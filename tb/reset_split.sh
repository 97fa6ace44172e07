#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

RTL_DIR=${1:-${RTL_DIR:-rtl}}
RTL_DIR=${RTL_DIR%/}
OUT=${TB_OUT:-build/reset_split}
mkdir -p "$OUT"

for tool in yosys yosys-config iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || { echo "FAIL reset split: missing tool $tool"; exit 1; }
done

# RTL
# design.json names the files under rtl/, which is replaced by the chosen directory.
RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s#\brtl/#$RTL_DIR/#g")
MODELS=$(ls "$RTL_DIR"/models/cells/*.sv "$RTL_DIR"/models/*.sv 2> /dev/null)
for file in $RTL; do
  [ -f "$file" ] || { echo "FAIL reset split: no $file"; exit 1; }
done
[ -n "$MODELS" ] || { echo "FAIL reset split: no models in $RTL_DIR/models"; exit 1; }

# SYNTHESIS
# The macro and cell models stay black boxes here and are simulated from their own source.
cat > "$OUT/synth.ys" <<EOF
read_verilog -sv -lib $(echo $MODELS)
read_slang -D SYNTHESIS --ignore-assertions --top quadrille_hist $(echo $RTL)
hierarchy -check -top quadrille_hist
synth -top quadrille_hist -flatten
opt_clean -purge
stat
write_verilog -noattr -noexpr $OUT/netlist.v
EOF
rm -f "$OUT/netlist.v"
yosys -q -l "$OUT/synth.log" -s "$OUT/synth.ys" > /dev/null 2>&1 \
  || { tail -20 "$OUT/synth.log"; echo "FAIL reset split: synthesis of $RTL_DIR"; exit 1; }

# DELAYED READERS
synchronizers=$(cat $RTL | grep -c '^\s*reset_sync\s')
python3 tb/reset_split_delay.py "$OUT/netlist.v" "$OUT/netlist_split.v" --expect "$synchronizers" > "$OUT/delay.log" 2>&1 \
  || { tail -5 "$OUT/delay.log"; echo "FAIL reset split: no delayed netlist"; exit 1; }
grep -v '^  ' "$OUT/delay.log"
splits=$(tail -n 1 "$OUT/delay.log" | sed -n 's/^splits \([0-9]*\)$/\1/p')
[ -n "$splits" ] || { echo "FAIL reset split: no split count in $OUT/delay.log"; exit 1; }

# SIMULATION
iverilog -g2012 -o "$OUT/sim.vvp" -s quadrille_hist_reset_split tb/quadrille_hist_reset_split.sv "$OUT/netlist_split.v" \
  $MODELS "$(yosys-config --datdir)/simcells.v" > "$OUT/iverilog.log" 2>&1 \
  || { tail -20 "$OUT/iverilog.log"; echo "FAIL reset split: the testbench does not build"; exit 1; }

# Each split delays another half of the readers of every synchronizer output. Two run at a time.
rm -f "$OUT"/split_*.log
seq 0 $((splits - 1)) | xargs -P 2 -I {} sh -c "timeout 600 vvp -n '$OUT/sim.vvp' +split={} > '$OUT/split_{}.log' 2>&1"

# A split passes on its verdict line and no failed step.
status=0
for split in $(seq 0 $((splits - 1))); do
  log="$OUT/split_$split.log"
  if grep -qx 'RESET SPLIT PASS' "$log" && ! grep -q 'FAIL' "$log"; then
    echo "PASS split $split: $(grep -c '^case [1-4] step' "$log") steps"
    continue
  fi
  status=1
  echo "FAIL split $split: $(grep -m 1 '^RESET SPLIT' "$log" || echo "no verdict, see $log")"
  for number in 1 2 3 4; do
    failed=$(grep -c "^case $number step .*: FAIL" "$log")
    [ "$failed" -gt 0 ] || continue
    echo "  case $number: $failed of $(grep -c "^case $number step" "$log") steps, first $(grep -m 1 "^case $number step .*: FAIL" "$log" | cut -c 1-150)"
  done
done

if [ $status -eq 0 ]; then
  echo "RESET SPLIT PASS on $RTL_DIR, $splits splits"
else
  echo "RESET SPLIT FAIL on $RTL_DIR"
fi
exit $status
