#!/usr/bin/env bash
passed=0
failed=0
failures=()
while (($# >= 2)); do
  name=$1
  command=$2
  shift 2
  echo "=== $name"
  start=$SECONDS
  if bash -c "$command"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
done
for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "$passed passed, $failed failed"
((failed == 0))
