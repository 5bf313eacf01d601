#!/usr/bin/env bash
name=$1
log=$2
shift 2
mkdir -p "$(dirname "$log")"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
grep -E "^(pass|FAIL|note)|^\[ERROR|^Error" "$log"
seconds=$(( $(date +%s) - start ))
if grep -q "^FAIL" "$log"; then
  echo "$name failed ($seconds s), see $log"
  exit 1
fi
if [ $status -ne 0 ]; then
  echo "FAIL $name/tool exited with $status, see $log"
  exit 1
fi
if ! grep -q "^pass" "$log"; then
  echo "FAIL $name/report nothing reported, see $log"
  exit 1
fi
echo "$name passed ($seconds s)"
