#!/usr/bin/env bash
# Run make targets in turn, log each, and close with a count
set -u

log_dir=${STEP_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
passed=0
failed=0

for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
    status=pass
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
  fi
  printf '%-24s %s  %5d s\n' "$step" "$status" $(( $(date +%s) - start ))
  if [ "$status" = FAIL ]; then
    tail -n 25 "$log_dir/$step.log" | sed 's/^/    /'
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
