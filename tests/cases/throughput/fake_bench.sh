#!/bin/bash
# Stands in for the testbench: workload lines for seeds 1 to 3, with slice 2 of seed 3 at 399 per kcycle
# and seed 4 ending without figures.
seed=1
for argument in "$@"; do
  case $argument in
    +seed=*) seed=${argument#+seed=} ;;
  esac
done
case $seed in
  1) echo "NOTE cycle 11780: workload window 10000 cycles, events per slice 4230 4231 4229 4230, 128 opened" ;;
  2) echo "NOTE cycle 11780: workload window 10000 cycles, events per slice 4100 4120 4110 4105, 128 opened" ;;
  3) echo "NOTE cycle 11780: workload window 10000 cycles, events per slice 4200 4210 3999 4205, 128 opened" ;;
  *) echo "BENCH FAIL watchdog"; exit 0 ;;
esac
case $seed in
  1) echo "FIGURE events_per_kcycle 1692" ;;
  2) echo "FIGURE events_per_kcycle 1643" ;;
  3) echo "FIGURE events_per_kcycle 1661" ;;
esac
echo "BENCH PASS"
