#!/usr/bin/env bash
# Run a command in one of a few slots, each held by a lock file, waiting for a free one
# usage: top_slot.sh LOCK_DIR SLOTS COMMAND...
set -u
lock_dir=$1
slots=$2
shift 2
mkdir -p "$lock_dir"

# flock -n returns 75 here when its slot is taken, and the command's own status otherwise
while true; do
  for slot in $(seq 1 "$slots"); do
    flock -n -E 75 "$lock_dir/top_$slot.lock" "$@"
    status=$?
    if [ $status -ne 75 ]; then
      exit $status
    fi
  done
  sleep 15
done
