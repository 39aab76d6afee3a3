#!/bin/sh
# =============================================================================
# ooc.sh : out-of-context place and route of a unit group
# =============================================================================
# usage: ooc.sh TOP OUT_DIR FREQ_MHZ "SEEDS" [extra sources]
# Synthesis runs once, then one nextpnr process per seed, side by side.
set -e
top=$1
out=$2
freq=$3
seeds=$4
shift 4
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

sources="$root/rtl/common/switch_pkg.sv $root/rtl/common/secded_pkg.sv"
sources="$sources $root/rtl/common/secded_enc.sv $root/rtl/common/secded_dec.sv"
sources="$sources $(ls "$root"/rtl/core/*.sv | tr '\n' ' ') $*"
yosys -q -l "$out/yosys.log" \
  -p "read_slang -D SYNTHESIS $sources --top $top" \
  -p "synth_ecp5 -nowidelut -top $top -json $out/$top.json" \
  -p "tee -q -o $out/stat.txt stat"

for seed in $seeds; do
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --json "$out/$top.json" --freq "$freq" --threads 1 --seed "$seed" \
    --report "$out/report$seed.json" --log "$out/pnr$seed.log" > /dev/null 2>&1 &
done
wait

status=0
for seed in $seeds; do
  line=$(grep "Max frequency for clock" "$out/pnr$seed.log" | tail -1)
  [ -n "$line" ] || { echo "seed $seed: no timing result in $out/pnr$seed.log"; status=1; continue; }
  echo "seed $seed: ${line#*: }"
  case "$line" in *PASS*) ;; *) status=1 ;; esac
done
exit $status
