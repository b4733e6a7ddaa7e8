#!/usr/bin/env bash
# Runs each named make target as one check and closes with the count line
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()
for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target" >"build/ci/$target.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
        failures+=("$target")
    fi
    echo "$result $target ($(( $(date +%s) - start )) s)"
    if [ "$result" = FAIL ]; then
        tail -n 30 "build/ci/$target.log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
