#!/bin/sh
# =============================================================================
# ooc.sh : out-of-context synthesis and place and route of one core unit
# =============================================================================
# usage: ooc.sh TOP BUILD_DIR [extra nextpnr options]
set -e
top=$1
out=$2
shift 2
rtl=$(cd "$(dirname "$0")/../../../rtl" && pwd)
mkdir -p "$out"

sources="$rtl/common/switch_pkg.sv $rtl/common/secded_pkg.sv $rtl/common/secded_enc.sv"
sources="$sources $rtl/common/secded_dec.sv $(ls $rtl/core/*.sv | tr '\n' ' ')"
yosys -l "$out/$top.yosys.log" -q \
  -p "read_slang $sources --top $top" \
  -p "synth_ecp5 -top $top -json $out/$top.json" \
  -p "tee -o $out/$top.stat.txt stat"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
  --json "$out/$top.json" --freq 125 --threads 1 \
  --log "$out/$top.pnr.log" "$@" > /dev/null 2>&1 || { tail -3 "$out/$top.pnr.log"; exit 1; }
grep -E "Max frequency for clock|Device utilisation" -A0 "$out/$top.pnr.log" | tail -2
