#!/bin/sh
# The floorplan check must fail on a placed design whose first buffer SRAM is turned back to R0, so
# that its pins face away from the channel.
set -u
placed=${1:-build/place/cygnus_demod.def}
floorplan=${2:-build/floorplan/cygnus_demod.def}
chains=${3:-build/place/scan_chains.txt}
dir=build/place
mkdir -p $dir
bad=$dir/wrong_orientation.def

sed '0,/\(fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) FN ;/s//\1 N ;/' "$placed" > $bad
if cmp -s "$placed" $bad; then
  echo "FAIL check_floorplan_bad: no mirrored buffer SRAM to turn in $placed"
  exit 1
fi

python3 scripts/check_floorplan.py --floorplan "$floorplan" --placed $bad --chains "$chains" > $dir/wrong_orientation.log
status=$?
if [ $status -eq 1 ] && grep -q '^FAIL buffer_orientation' $dir/wrong_orientation.log; then
  echo "PASS check_floorplan_bad: the turned SRAM fails buffer_orientation (exit 1)"
  exit 0
fi
echo "FAIL check_floorplan_bad: exit $status on the turned SRAM, see $dir/wrong_orientation.log"
exit 1
