#!/bin/sh
# Runs a command once one of COUNT slots in SLOT_DIR is free, and holds the
# slot until the command ends: make signoff runs its three sides side by
# side, and with three sign-off runs at once the kernel's out-of-memory
# killer stopped one of them (run S22, 47 GB). The command's own exit status
# is returned; a slot held by another run is retried every 20 s.
# Usage: signoff_slot.sh COUNT SLOT_DIR COMMAND [ARGUMENTS...]
set -u
count=$1; dir=$2; shift 2
busy=97
mkdir -p "$dir" || exit 1
while :; do
  i=1
  while [ "$i" -le "$count" ]; do
    status=0
    flock -n -E $busy "$dir/slot$i" "$@" || status=$?
    [ "$status" -ne $busy ] && exit "$status"
    i=$((i + 1))
  done
  sleep 20
done
