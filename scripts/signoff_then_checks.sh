#!/bin/sh
# Usage: scripts/signoff_then_checks.sh MAKE LOG
# Runs `MAKE signoff-record` (the sign-off run) with its output in LOG, and starts
# `MAKE -k -j 2 own-checks views` once the sign-off run's rtl check has ended, or once the run
# has ended if it never reports one. Exits 1 if either fails. POLL_SECONDS sets the poll interval.
#
# Why the wait: in run pass-13 the rtl check failed with the own checks and views beside it, and
# passed on the same database with the sign-off run alone (probe-13f). Run pass-14's rtl check ended
# 2,352 s into a 4,453 s run; the own checks and views took 1,359 s after it.
set -u
make_cmd=$1
log=$2
poll_seconds=${POLL_SECONDS:-20}
rtl_line='^(PASS|FAIL|OPEN|ERROR) +rtl '

$make_cmd signoff-record > "$log" 2>&1 &
signoff_pid=$!
echo "sign-off run started (process $signoff_pid), output in $log"

rtl_ended() {
  grep -q -E "$rtl_line" "$log"
}
while kill -0 "$signoff_pid" 2>/dev/null && ! rtl_ended; do
  sleep "$poll_seconds"
done
if rtl_ended; then
  echo "sign-off rtl check ended: $(grep -E "$rtl_line" "$log" | head -n 1)"
else
  echo "sign-off run ended with no rtl line"
fi

echo "own checks and views started"
checks_status=0
$make_cmd -k -j 2 own-checks views || checks_status=1

signoff_status=0
wait "$signoff_pid" || signoff_status=1
echo "sign-off run output:"
cat "$log"
if [ "$signoff_status" -ne 0 ] || [ "$checks_status" -ne 0 ]; then
  echo "make signoff: sign-off run status $signoff_status, own checks and views status $checks_status"
  exit 1
fi
