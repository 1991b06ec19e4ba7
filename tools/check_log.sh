#!/bin/sh
# Fails a stage whose constraints named an object that does not exist: the timer only warns of it.
log=$1
if grep -E '^\[WARNING (STA-0349|STA-0366|STA-0350|STA-0351|STA-0352|STA-0471)\]' "$log"; then
  echo "constraints name objects that the netlist lacks ($log)" >&2
  exit 1
fi
