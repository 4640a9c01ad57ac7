#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_BUILD:-$root/build/model}/faults

# each patch plants one fault in a copy of the message model, whose run
# must stop on the assertion that the patch names
status=0
found=0
for patch in "$root"/tests/cases/murphi_*.patch; do
  [ -f "$patch" ] || continue
  found=$((found + 1))
  name=$(basename "$patch" .patch)
  copy=$out/$name
  rm -rf "$copy"
  mkdir -p "$copy/model/murphi"
  cp "$here/messages.m" "$copy/model/murphi/"
  if ! patch -s -d "$copy" -p1 < "$patch"; then
    echo "$name: the patch does not apply"
    status=1
    continue
  fi
  expected=$(sed -n 's/^# expect: //p' "$patch")

  rumur --threads 4 --value-type int32_t --deadlock-detection stuttering \
    --output "$copy/checker.c" "$copy/model/murphi/messages.m"
  cc -O2 -mcx16 -o "$copy/checker" "$copy/checker.c" -lpthread
  timeout 300 "$copy/checker" > "$copy/checker.log" 2>&1 || true

  if grep -q "No error found" "$copy/checker.log" || ! grep -q -F "$expected" "$copy/checker.log"; then
    echo "$name: not caught ($(grep -m1 -A2 'error trace for' "$copy/checker.log" | tail -1 | sed 's/^[[:space:]]*//'))"
    status=1
  else
    steps=$(grep -c '^Rule .* fired\.$' "$copy/checker.log" || true)
    echo "$name: caught, \"$expected\" after $steps rules (log $copy/checker.log)"
  fi
done

if [ "$found" -eq 0 ]; then
  echo "no planted faults in tests/cases" >&2
  exit 1
fi
exit $status
