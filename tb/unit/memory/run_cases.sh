#!/bin/sh
set -u

expect_fail=0
miss_pattern=""
if [ "${1:-}" = "--expect-fail" ]; then
    expect_fail=1
    shift
elif [ "${1:-}" = "--listed-miss" ]; then
    expect_fail=2
    miss_pattern=$2
    shift 2
fi
binary=$1
logs=$2
shift 2
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$logs"
[ -x "$binary" ] || { echo "FAIL testbench binary $binary missing"; exit 1; }

status=0
for name in "$@"; do
    log="$logs/$name.log"
    timeout 1800 "$binary" +case="$here/../../../tests/cases/memory/$name.txt" > "$log" 2>&1
    code=$?
    # a case passes only on exit status 0 and a RESULT PASS line
    if [ $code -eq 0 ] && grep -q "^RESULT PASS" "$log" && ! grep -q "RESULT FAIL" "$log"; then
        passed=1
    else
        passed=0
    fi
    if [ $expect_fail -eq 0 ]; then
        if [ $passed -eq 1 ]; then echo "PASS $name"; else echo "FAIL $name (exit $code, see $log)"; status=1; fi
    elif [ $expect_fail -eq 2 ]; then
        # A listed miss must fail on its known errors alone, every one of
        # them printed and matching the pattern.
        counted=$(sed -n 's/.*RESULT FAIL \([0-9]*\) errors.*/\1/p' "$log" | head -n 1)
        printed=$(grep -c " ERROR " "$log")
        matching=$(grep " ERROR " "$log" | grep -c -E "$miss_pattern")
        if [ $passed -eq 0 ] && [ -n "$counted" ] && [ "$counted" -gt 0 ] \
            && [ "$printed" -eq "$counted" ] && [ "$matching" -eq "$counted" ]; then
            echo "PASS $name fails as listed: $counted errors, all matching '$miss_pattern'"
        else
            echo "FAIL $name was listed to fail on '$miss_pattern' alone (exit $code, ${counted:-no} errors counted, $printed printed, $matching matching, see $log)"
            status=1
        fi
    else
        if [ $passed -eq 0 ] && grep -q "RESULT FAIL" "$log"; then
            echo "PASS $name fails as it must: $(grep -m1 'RESULT FAIL' "$log")"
        else
            echo "FAIL $name was expected to fail (exit $code, see $log)"
            status=1
        fi
    fi
done
exit $status
