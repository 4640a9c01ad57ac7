#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$(cd "$here/../.." && pwd)/build/model}
mkdir -p "$out"

# messages_counts is the message model with doorbells of 1 and 2 and no
# retire or core reset, which would take it past five minutes
sed -e 's/^  COUNT_MAX: 1;$/  COUNT_MAX: 2;/' -e 's/^  RETIRES: true;$/  RETIRES: false;/' \
  "$here/messages.m" > "$out/messages_counts.m"
if [ "$(grep -c -e '^  COUNT_MAX: 2;$' -e '^  RETIRES: false;$' "$out/messages_counts.m")" -ne 2 ]; then
  echo "messages_counts: the constants of messages.m have changed" >&2
  exit 1
fi

status=0
for model in messages messages_counts pipeline; do
  source=$here/$model.m
  if [ "$model" = messages_counts ]; then
    source=$out/$model.m
  fi

  # the cycle model checks safety only, its inputs can stop at any cycle
  deadlock=stuttering
  if [ "$model" = pipeline ]; then
    deadlock=off
  fi

  rumur --threads 4 --value-type int32_t --deadlock-detection "$deadlock" \
    --output "$out/$model.c" "$source"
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
