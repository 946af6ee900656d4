#!/usr/bin/env bash
# Check runner

set -u
passed=0
failed=0
missed=()

# Run each named make target and count the outcome
for target in "$@"; do
    echo "check: $target"
    start=$(date +%s)
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "check: $target passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        missed+=("$target")
        echo "check: $target FAILED in $(( $(date +%s) - start )) s"
    fi
done

# Report the outcome
if [ ${#missed[@]} -gt 0 ]; then
    echo "checks that failed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
