#!/bin/bash
# Runs tie_offsets.tcl on one stage database of a build, as the flow runs its stages (openroad -no_init -exit).
# Usage: run_probe.sh DATABASE OUTPUT [repair]   ("repair" runs the flow's repair_tie_fanout first)
set -eu
db=$1; out=$2
here=$(cd "$(dirname "$0")" && pwd)
export FLOW_DIR=$here/../../flow
export FLOW_BUILD=$(mktemp -d)
export TIE_DB=$db
export TIE_REPAIR=$([ "${3:-}" = repair ] && echo 1 || echo 0)
nice openroad -no_init -exit "$here/tie_offsets.tcl" > "$out" 2>&1
