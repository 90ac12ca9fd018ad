#!/bin/bash
# Runs one probe script as flow.mk runs the hold stage (openroad -no_init -exit), niced, outputs here.
# Usage: run_probe.sh NAME SCRIPT
set -eu
name=$1; script=$2
here=/var/cache/cric/exp_hold
b11=/var/cache/cric/b11/flow
mkdir -p $here/build_$name $here/out_$name $here/logs
export FLOW_DIR=/work/main/flow
export FLOW_BUILD=$here/build_$name
export HOLD_INPUT=${HOLD_INPUT:-$b11/5_4_eco.odb}
export HOLD_PARASITICS=${HOLD_PARASITICS:-$b11/hold_parasitics/parasitics}
export PROBE_DIR=$here/out_$name
echo "start $(date -u +%FT%TZ)" > $here/logs/$name.time
/usr/bin/time -v nice -n 10 openroad -no_init -exit $script > $here/logs/$name.log 2>&1
echo "end $(date -u +%FT%TZ) rc=$?" >> $here/logs/$name.time
