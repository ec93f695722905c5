# one named step of a check script: its output goes to a log, a failure shows the log's tail
passed=0
failed=0
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "$prefix: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "$prefix: $name FAILED in $((SECONDS - start)) s"
    tail -n 40 "$log_dir/$name.log"
  fi
}

# the sign-off command's step, run in the background, counts once it ends; then the totals
finish() {
  local command_pid=$1
  wait "$command_pid"
  local command_status=$?
  cat "$log_dir/signoff.step"
  if [ "$command_status" -eq 0 ] && grep -q "^$prefix: signoff passed" "$log_dir/signoff.step"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$prefix: $SECONDS s in all"
  echo "$prefix: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
