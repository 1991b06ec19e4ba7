#!/usr/bin/env bash
set -uo pipefail

if [ $# -eq 0 ]; then
  echo "usage: scripts/check_sdc_view.sh VIEW.sdc..."
  exit 2
fi

# The chip reads a view as plain SDC, so outside comments every line must be an SDC command whose
# only bracketed commands are object queries.
status=0
for view in "$@"; do
  if [ ! -s "$view" ]; then
    echo "FAIL $view is missing or empty"
    status=1
    continue
  fi
  awk '
    BEGIN {
      split("if elseif else for foreach while switch expr proc", keywords, " ")
      split("get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers", names, " ")
      for (i in names) queries[names[i]] = 1
    }
    /^[ \t]*(#|$)/ { next }
    {
      where = FILENAME ":" FNR
      for (i in keywords) {
        if ($0 ~ ("(^|[][;{}])[ \t]*" keywords[i] "([ \t{]|$)")) {
          print "FAIL " where ": Tcl condition or loop (" keywords[i] ")"
          found = 1
        }
      }
      if (index($0, "$") || $0 ~ /(^|[][;{}])[ \t]*set[ \t]/) {
        print "FAIL " where ": variable"
        found = 1
      }
      if (index($0, "{*}")) {
        print "FAIL " where ": argument expansion"
        found = 1
      }
      if ($0 ~ /info[ \t]+exists/) {
        print "FAIL " where ": info exists"
        found = 1
      }
      if ($0 ~ /(^|[][;{}])[ \t]*source([ \t]|$)/) {
        print "FAIL " where ": source line"
        found = 1
      }
      rest = $0
      while (match(rest, /\[[A-Za-z_:][A-Za-z0-9_:]*/)) {
        name = substr(rest, RSTART + 1, RLENGTH - 1)
        if (!(name in queries)) {
          print "FAIL " where ": bracketed command (" name ")"
          found = 1
        }
        rest = substr(rest, RSTART + RLENGTH)
      }
    }
    END { exit found }
  ' "$view" || status=1
done

if [ $status -eq 0 ]; then
  echo "sdc views plain: $*"
fi
exit $status
