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

# resends is the message model with the event queue, the resend table and
# INFLIGHT_LIMIT writes, without retire or core reset and with credits plus
# in flight at most 2. resends_rev1 takes revision 1's room rule and must fail
# the drain, which is the hang of release 1.0.
for revision in 2 1; do
  name=resends
  if [ "$revision" = 1 ]; then
    name=resends_rev1
  fi
  sed -e 's/^  CREDIT_MAX: 3;$/  CREDIT_MAX: 2;/' -e 's/^  RETIRES: true;$/  RETIRES: false;/' \
    -e 's/^  RESENDS: false;$/  RESENDS: true;/' -e "s/^  REVISION: 2;\$/  REVISION: $revision;/" \
    "$here/messages.m" > "$out/$name.m"
  if [ "$(grep -c -e '^  CREDIT_MAX: 2;$' -e '^  RETIRES: false;$' -e '^  RESENDS: true;$' \
    -e "^  REVISION: $revision;\$" "$out/$name.m")" -ne 4 ]; then
    echo "$name: the constants of messages.m have changed" >&2
    exit 1
  fi
done

status=0
for model in messages messages_counts resends resends_rev1 pipeline; do
  source=$here/$model.m
  case $model in
    messages_counts|resends*) source=$out/$model.m ;;
  esac

  # the cycle model checks safety only, its inputs can stop at any cycle
  deadlock=stuttering
  if [ "$model" = pipeline ]; then
    deadlock=off
  fi

  rumur --threads 4 --value-type int32_t --deadlock-detection "$deadlock" \
    --output "$out/$model.c" "$source"
  cc -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  start=$(date +%s)
  timeout 300 "$out/$model" > "$out/$model.log" 2>&1 || true
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$out/$model.log" | tail -1)

  # the run of revision 1's rule passes only when the drain fails
  if [ "$model" = resends_rev1 ]; then
    if grep -q 'liveness property "all posted work drains" violated' "$out/$model.log" &&
      ! grep -q 'error trace for the error' "$out/$model.log"; then
      result="pass, the drain fails as expected"
    else
      result="FAIL, the hang of revision 1 was not found"
      status=1
    fi
  elif grep -q "No error found" "$out/$model.log"; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  echo "$model: $result, ${states:-?} states, ${seconds} s (log $out/$model.log)"

  if [ "$model" = resends_rev1 ]; then
    echo "  counterexample, rules from the start state:"
    sed -n '/liveness property .* violated/,$s/^Rule \(.*\) fired\.$/    \1/p' "$out/$model.log"
  fi
done

exit $status
