#!/usr/bin/env bash
# The project's own checks on the final database, against tb/pending
set -uo pipefail

usage="usage: scripts/own_checks.sh [DB [SPEF [NETLIST]]]
Runs each of the project's own checks (make targets) on the routed database DB
(default build/psc/final.odb), its extracted parasitics SPEF (default
build/psc/final.spef) and its netlist NETLIST (default build/psc/final.v), and
prints one line a check. A check that fails passes here only while
tb/pending, the project's one list of open items, holds a row under its key (a
key without a colon: the check's name, after OWN_KEY_PREFIX for the ECO and the
speed grade); a row whose check passes is an error too, as it is for the
sign-off command's own rows.
Logs go to build/checks/own/NAME.log. Exits 1 on any error. For another
design, OWN_VIEWS names its view folder, OWN_RTL its RTL folder and
OWN_PENDING its pending list, OWN_KEY_PREFIX the prefix of its keys there,
OWN_RATE_RUN the bench run of pixel-rate, OWN_SDC its function-mode
constraints (default constraints/func.sdc) and OWN_PERIOD_NS its clock period
in ns (default 0.941), and OWN_PORT_LIMIT_PS bounds the stream port registers'
clock arrival against the flop mean (clock-report, unbounded by default).
To see it fail, name a database that does not exist:
  scripts/own_checks.sh build/psc/none.odb"
case "${1:-}" in
  -h|--help) echo "$usage"; exit 0 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
db=${1:-build/psc/final.odb}
spef=${2:-build/psc/final.spef}
netlist=${3:-build/psc/final.v}
pending=${OWN_PENDING:-tb/pending}
prefix=${OWN_KEY_PREFIX:-}
views=${OWN_VIEWS:-build/views}
rtl=${OWN_RTL:-rtl}
sdc=${OWN_SDC:-constraints/func.sdc}
period=${OWN_PERIOD_NS:-0.941}
logs=build/checks/own
export PIXEL_RATE_RUN=${OWN_RATE_RUN:-}
mkdir -p "$logs"

# name and make command line of each check
checks=(
  "onecycle-paths|onecycle-paths DB=$db SPEF=$spef SDC=$sdc"
  "slvt-share|slvt-share DB=$db"
  "scan-shift|scan-shift NETLIST=$netlist"
  "clock-report|clock-report DB=$db SPEF=$spef SDC=$sdc${OWN_PORT_LIMIT_PS:+ PORT_LIMIT_PS=$OWN_PORT_LIMIT_PS}"
  "check-floorplan|check-floorplan PLACED_ODB=$db -o $db"
  "compare-views|compare-views DB=$db VIEW_DIR=$views PERIOD_NS=$period"
  "four-state|four-state FOUR_STATE_FILES=$rtl/*.v"
  "pixel-rate|pixel-rate PIXEL_RATE_RTL=$rtl PERIOD_NS=$period"
)

pending_reason() {
  [ -f "$pending" ] || return 1
  awk -v key="$1" '$1 == key { $1 = ""; sub(/^ +/, ""); print; found = 1 } END { exit !found }' "$pending"
}

errors=0
for entry in "${checks[@]}"; do
  name=${entry%%|*}
  command=${entry#*|}
  if [ ! -f "$db" ] && [ "$name" != four-state ] && [ "$name" != pixel-rate ]; then
    result=1
    echo "no database $db" > "$logs/$name.log"
  else
    # shellcheck disable=SC2086
    make --no-print-directory $command > "$logs/$name.log" 2>&1
    result=$?
  fi
  if reason=$(pending_reason "$prefix$name"); then
    if [ $result -eq 0 ]; then
      echo "ERROR $name: passes, but $pending holds a row $prefix$name for it"
      errors=$((errors + 1))
    else
      echo "OPEN  $name: failed, pending: $reason"
    fi
  elif [ $result -eq 0 ]; then
    echo "PASS  $name"
  else
    echo "FAIL  $name (see $logs/$name.log)"
    errors=$((errors + 1))
  fi
done

if [ $errors -gt 0 ]; then
  echo "OWN CHECKS FAIL ($errors)"
  exit 1
fi
echo "OWN CHECKS PASS"
