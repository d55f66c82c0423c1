#!/bin/sh
# ----------------------------------------------------------------------------
# run.sh    Generate, compile and run the Murphi models
# ----------------------------------------------------------------------------

set -e

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

# Variants of the mailbox model are made by changing its constants.
sed 's/^  SLOW_RING:        false;/  SLOW_RING:        true;/' \
  "$here/mailbox.m" > "$out/mailbox_ring_ratio.m"
sed 's/^  MINIMUM_LENGTH:   true;/  MINIMUM_LENGTH:   false;/' \
  "$here/mailbox.m" > "$out/mailbox_any_length.m"
cp "$here/mailbox.m" "$here/pipeline.m" "$out/"
if ! grep -q '^  SLOW_RING:        true;' "$out/mailbox_ring_ratio.m" ||
   ! grep -q '^  MINIMUM_LENGTH:   false;' "$out/mailbox_any_length.m"; then
  echo "run.sh: a constant of mailbox.m was not found"
  exit 1
fi

# mailbox_any_length must find an error, every other model must pass
status=0
for model in mailbox mailbox_ring_ratio mailbox_any_length pipeline; do
  rumur --quiet --threads "$threads" --deadlock-detection stuck --colour off \
    --output "$out/$model.c" "$out/$model.m"
  cc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  # the verifier exits non-zero on an error, a failed liveness property or
  # a cover that is never hit
  start=$(date +%s)
  if timeout 300 "$out/$model" > "$out/$model.log" 2>&1; then
    found=no
  else
    found=yes
  fi
  seconds=$(( $(date +%s) - start ))
  if [ "$model" = mailbox_any_length ]; then
    if [ $found = yes ] && grep -q 'Assertion failed' "$out/$model.log"; then
      result=pass
    else
      result=FAIL
      status=1
    fi
  elif [ $found = no ]; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  states=$(sed -n 's/^[[:space:]]*\([0-9]* states\),.*/\1/p' "$out/$model.log" | tail -n 1)
  error=$(grep -h -m 1 'Assertion failed\|violated\|not hit' "$out/$model.log" | sed 's/^[[:space:]]*//; s/[^ ]*\.m:[0-9.-]*: //')
  printf '%-19s %-5s %s, %s s %s\n' "$model" "$result" "$states" "$seconds" "$error"
done

exit $status
