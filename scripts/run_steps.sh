#!/usr/bin/env bash
# Runs the named checks of a make target and holds each result against signoff/pending.
#
# Usage: scripts/run_steps.sh STEPFILE
# Each line of STEPFILE is "NAME COMMAND...". A check that fails is a miss; a miss whose name stands
# in signoff/pending as an own row is counted as listed and does not stop the run, and a listed row
# whose check passes is an error, because the row must then be removed. With STRICT=1 every miss
# fails the run, listed or not (the sign-off target). LOG_DIR sets the folder of the logs.

set -u
step_file=$1
pending=signoff/pending
log_dir=${LOG_DIR:-build/ci}
mkdir -p "$log_dir"

passed=0
failed=0
listed=0
unlisted_failures=""
stale_rows=""

while read -r name command; do
  case "$name" in ''|'#'*) continue ;; esac
  log=$log_dir/$name.log
  start=$(date +%s)
  echo "== $name: $command"
  if bash -c "$command" >"$log" 2>&1; then
    status=pass
  else
    status=fail
  fi
  seconds=$(( $(date +%s) - start ))
  tail -n 5 "$log" | sed 's/^/   | /'
  row=no
  if [ -f "$pending" ] && grep -q "^$name[[:space:]]" "$pending"; then
    row=yes
  fi
  if [ $status = pass ]; then
    passed=$((passed + 1))
    if [ $row = yes ]; then
      stale_rows="$stale_rows $name"
    fi
    echo "== $name passed in ${seconds}s"
  elif [ $row = yes ]; then
    failed=$((failed + 1))
    listed=$((listed + 1))
    echo "== $name failed in ${seconds}s (listed in $pending)"
  else
    failed=$((failed + 1))
    unlisted_failures="$unlisted_failures $name"
    echo "== $name FAILED in ${seconds}s (not listed)"
  fi
done <"$step_file"

echo
if [ -n "$stale_rows" ]; then
  echo "pending rows whose check passed, remove them:$stale_rows"
fi
if [ -n "$unlisted_failures" ]; then
  echo "unlisted failures:$unlisted_failures"
fi
echo "checks: $passed passed, $failed failed"
if [ -n "$stale_rows" ] || [ -n "$unlisted_failures" ]; then
  exit 1
fi
if [ "${STRICT:-0}" = 1 ] && [ $failed -gt 0 ]; then
  echo "strict: $failed checks failed"
  exit 1
fi
exit 0
