#!/bin/bash
# Trial-16b continued: scan, tree, balance, repair and global route of main's flow on the trial's placement.
set -e
cd /work/main
export FLOW_DIR=/work/main/flow FLOW_BUILD=/var/cache/cric/t16p2/flow
mkdir -p $FLOW_BUILD/logs
for stage in 4_1_scan:scan_stitch 4_1_tree:cts 4_2_balance:clock_balance 4_cts:cts_repair 5_1_grt:global_route; do
  name=${stage%%:*}; script=${stage##*:}
  start=$(date +%s)
  taskset -c 11-14 nice -n 5 openroad -no_init -exit flow/$script.tcl > $FLOW_BUILD/logs/$name.log 2>&1
  echo "$name $(( $(date +%s) - start )) s" >> /var/cache/cric/t16p2/stage_times.txt
done
