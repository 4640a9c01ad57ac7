#!/bin/sh
# expect: SCAN SHIFT FAIL: 1 of 16 chains
# the scan input of the middle flop of chain 7 is left open
set -eu
report=$1
netlist=$2
out=$3

name=$(awk -F'\t' '$1 == 7 { flops[n++] = $3 } END { print flops[int(n / 2)] }' "$report")
pattern=$(printf '%s' "$name" | sed 's/[][\/.^$*]/\\&/g')
sed "/ \\\\$pattern  *(/,/;/ s/\.SI([^)]*)/.SI()/" "$netlist" > "$out"

if cmp -s "$netlist" "$out"; then
  echo "scan_chain_cut: $name not found in $netlist" >&2
  exit 1
fi
echo "scan_chain_cut: opened SI of $name"
