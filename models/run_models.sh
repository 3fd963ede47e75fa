#!/usr/bin/env bash
# Model check the ordering models, clean and with each planted fault.
set -u

build=build/models
threads=4
limit=300
mkdir -p "$build"

for tool in rumur cc timeout; do
  command -v "$tool" > /dev/null || { echo "$tool not found (the checker is the Debian package rumur)" >&2; exit 1; }
done

# model and the fault numbers its FAULT constant plants
runs=(
  "orb_messages 0 1 2 3"
  "orb_pipeline 0 1 2 3 4"
)

summary=$build/summary.txt
: > "$summary"
printf '%-14s %-6s %-10s %10s %8s  %s\n' model fault result states seconds first_error | tee -a "$summary"
failed=0

for entry in "${runs[@]}"; do
  read -r model faults <<< "$entry"
  for fault in $faults; do
    name=${model}_fault$fault
    sed "s/^  FAULT : 0;/  FAULT : $fault;/" "models/$model.m" > "$build/$name.m"
    if ! grep -q "^  FAULT : $fault;" "$build/$name.m"; then
      echo "$model: no FAULT constant to set" >&2
      failed=1
      continue
    fi

    rumur --quiet --threads "$threads" --deadlock-detection off \
      --output "$build/$name.c" "$build/$name.m" || { failed=1; continue; }
    cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || { failed=1; continue; }

    start=$(date +%s%N)
    timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
    status=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s%N)" 'BEGIN { printf "%.1f", (b - a) / 1e9 }')

    states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -1)
    first_error=$(grep -m1 -A2 -E 'error trace for|violated' "$build/$name.log" \
      | grep -v -E 'error trace for|^$' | head -1 | sed 's/^[[:space:]]*//')

    # a time-out, a crash or an unread summary is never a pass
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
      result=pass
    elif [ "$status" -eq 1 ] && grep -q 'error(s) found' "$build/$name.log"; then
      result=violation
    elif [ "$status" -eq 124 ]; then
      result=timeout
    else
      result=broken
    fi

    if [ "$fault" -eq 0 ]; then
      expected=pass
    else
      expected=violation
    fi
    [ "$result" = "$expected" ] || failed=1

    printf '%-14s %-6s %-10s %10s %8s  %s\n' "$model" "$fault" "$result" "${states:-?}" "$seconds" \
      "${first_error:-}" | tee -a "$summary"
  done
done

if [ "$failed" -ne 0 ]; then
  echo "model check FAILED: a clean model found an error or a planted fault went undetected" | tee -a "$summary"
  exit 1
fi
echo "model check passed: clean models hold, every planted fault found" | tee -a "$summary"
