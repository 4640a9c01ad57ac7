#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$(cd "$here/../.." && pwd)/build/model}
mkdir -p "$out"

status=0
for model in messages pipeline; do
  # the cycle model checks safety only, its inputs can stop at any cycle
  deadlock=stuttering
  if [ "$model" = pipeline ]; then
    deadlock=off
  fi

  rumur --threads 4 --value-type int32_t --deadlock-detection "$deadlock" \
    --output "$out/$model.c" "$here/$model.m"
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  start=$(date +%s)
  if timeout 300 "$out/$model" > "$out/$model.log" 2>&1 && grep -q "No error found" "$out/$model.log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$out/$model.log" | tail -1)
  echo "$model: $result, ${states:-?} states, ${seconds} s (log $out/$model.log)"
done

exit $status
