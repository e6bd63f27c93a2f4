#!/bin/sh
# Runs formal tasks, each given as FILE.sby:TASK (an empty task runs every task of the file), and fails
# when any of them does not end as its file expects
#
# formal.sh "SBY COMMAND" OUT_DIR FILE.sby:TASK...
set -u
run=$1
out=$2
shift 2

mkdir -p "$out"
failed=""
for item in "$@"; do
  file=${item%%:*}
  task=${item#*:}
  name=${file%.sby}${task:+_$task}
  start=$(date +%s)
  if $run --prefix "$out/$name" "formal/$file" $task > "$out/$name.log" 2>&1; then
    echo "PASS formal $file ${task:-all tasks} in $(( $(date +%s) - start )) s"
  else
    echo "FAIL formal $file ${task:-all tasks}: see $out/$name.log"
    failed="$failed $name"
  fi
done
if [ -n "$failed" ]; then
  echo "FAIL formal:$failed"
  exit 1
fi
echo "PASS formal: $# task sets"
