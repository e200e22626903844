#!/usr/bin/env bash
# Clock slew check
set -uo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/flow/results/ihp-sg13g2/alcove_fpe/eco/6_final.odb}
spef_dir=${2:-$(dirname "$odb")}
out=${CLOCK_SLEW_OUT:-build/own/clock_slew}
jobs=${CLOCK_SLEW_JOBS:-4}
limit=${CLOCK_SLEW_LIMIT:-0.150}
# The clock pads' core pins and the buffer inputs on the same nets are judged against the same
# limit and listed apart: the pad cell's own core-side fall transition at the slow corner is
# 0.208 ns at 24 fF, its Liberty's smallest load, and 0.168 ns at none by the table's slope, so
# the pad's core pin fails there on any layout.
timeout=${CLOCK_SLEW_TIMEOUT:-900}
modes=${CLOCK_SLEW_MODES:-func shift bist capture}
corners=${CLOCK_SLEW_CORNERS:-slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "clock slew: FAIL $*"
  exit 1
}

# Check the inputs
[ -f "$odb" ] || fail "no database $odb"
command -v openroad > /dev/null || fail "no openroad on the path"
command -v timeout > /dev/null || fail "no timeout command"

# Take each corner's views from the flow's own settings
views() {
  make --no-print-directory -s -C "$flow_home" DESIGN_CONFIG="$PWD/flow/config.mk" \
    WORK_HOME="$PWD/build/flow" "print-$1" | sed -n "s/^$1: //p"
}

# Parasitics of each corner: the final extraction, its capacitance scaled for the slow and fast
# corners as flow/corner_rc.tcl scales it. The timing ECO's 6_final_slow.spef and
# 6_final_fast.spef are copies of the parasitics from before the ECO, which miss every net that
# the ECO rerouted, so they are not read.
[ -f "$spef_dir/6_final.spef" ] || fail "no parasitics $spef_dir/6_final.spef"
[ "$(grep -c '^\*C_UNIT 1 PF$' "$spef_dir/6_final.spef")" = 1 ] || fail "$spef_dir/6_final.spef: no single *C_UNIT 1 PF line"
for scaled in slow fast; do
  scale=$(sed -n 's/^set corner_rc_scales {\(.*\)}$/\1/p' flow/corner_rc.tcl | awk -v corner=$scaled '{ for (i = 1; i < NF; i += 2) if ($i == corner) print $(i + 1) }')
  [[ $scale =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no $scaled scale in flow/corner_rc.tcl"
  sed "s/^\*C_UNIT 1 PF$/*C_UNIT $scale PF/" "$spef_dir/6_final.spef" > "$out/6_final_$scaled.spef"
done
spef_of() {
  case $1 in
    slow_*) echo "$out/6_final_slow.spef" ;;
    fast_*) echo "$out/6_final_fast.spef" ;;
    typ_*) echo "$spef_dir/6_final.spef" ;;
  esac
}

declare -A libs
for corner in $corners; do
  key=$(echo "${corner%%_*}" | tr a-z A-Z)_LIB_FILES
  libs[$corner]=$(views "$key")
  [ -n "${libs[$corner]}" ] || fail "no $key in flow/config.mk"
  [ -f "$(spef_of "$corner")" ] || fail "no parasitics $(spef_of "$corner") for $corner"
done
for mode in $modes; do
  [ -f "constraints/alcove_fpe_$mode.sdc" ] || fail "no constraints/alcove_fpe_$mode.sdc"
done

# Run one session for each mode and corner
run_one() {
  local mode=$1 corner=$2
  SLEW_MODE=$mode SLEW_CORNER=$corner SLEW_LIMIT=$limit SLEW_ODB=$odb SLEW_SPEF=$(spef_of "$corner") \
    SLEW_SDC=constraints/alcove_fpe_$mode.sdc SLEW_LIBS="${libs[$corner]}" SLEW_TREE_TCL=flow/clock_tree.tcl \
    timeout "$timeout" openroad -no_splash -no_init -threads 1 -exit flow/clock_slew.tcl \
    > "$out/${mode}_$corner.log" 2>&1
  echo $? > "$out/${mode}_$corner.rc"
}

echo "clock slew: $odb, limit $limit ns at every pin, the clock pads' core nets included, $jobs sessions at a time"
running=0
for mode in $modes; do
  for corner in $corners; do
    echo "clock slew: started $mode $corner"
    run_one "$mode" "$corner" &
    running=$((running + 1))
    if [ "$running" -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# Judge each session from its own result line
status=0
printf '%-8s %-18s %6s %6s %6s  %s\n' mode corner pins over worst pin
for mode in $modes; do
  for corner in $corners; do
    log=$out/${mode}_$corner.log
    rc=$(cat "$out/${mode}_$corner.rc" 2>/dev/null || echo missing)
    result=$(grep '^clock slew: result ' "$log" || true)
    pads=$(grep '^clock slew: pads ' "$log" || true)
    if [ "$rc" != 0 ] || [ "$(printf '%s\n' "$result" | grep -c .)" != 1 ] \
        || [ "$(printf '%s\n' "$pads" | grep -c .)" != 1 ]; then
      echo "clock slew: FAIL $mode $corner: session exit $rc, last lines:"
      grep -v 'STA-1212' "$log" | tail -n 5
      status=1
      continue
    fi
    if ! [[ $result =~ ^clock\ slew:\ result\ ([a-z]+)\ ([A-Za-z0-9_]+)\ pins\ ([0-9]+)\ unclocked\ ([0-9]+)\ over\ ([0-9]+)\ worst\ ([0-9.]+)\ at\ (.+)$ ]]; then
      echo "clock slew: FAIL $mode $corner: unparsed line: $result"
      status=1
      continue
    fi
    pins=${BASH_REMATCH[3]} over=${BASH_REMATCH[5]} worst=${BASH_REMATCH[6]} pin=${BASH_REMATCH[7]}
    printf '%-8s %-18s %6d %6d %6.3f  %s\n' "$mode" "$corner" "$pins" "$over" "$worst" "$pin"
    if ! [[ $pads =~ ^clock\ slew:\ pads\ ([a-z]+)\ ([A-Za-z0-9_]+)\ pins\ ([0-9]+)\ over\ ([0-9]+)\ worst\ ([0-9.]+)\ at\ (.+)$ ]]; then
      echo "clock slew: FAIL $mode $corner: unparsed line: $pads"
      status=1
      continue
    fi
    pad_pins=${BASH_REMATCH[3]} pad_over=${BASH_REMATCH[4]} pad_worst=${BASH_REMATCH[5]} pad_pin=${BASH_REMATCH[6]}
    printf '%-8s %-18s %6d %6d %6.3f  %s (pad nets)\n' "$mode" "$corner" "$pad_pins" "$pad_over" "$pad_worst" "$pad_pin"
    if [ "$pad_over" -ne 0 ]; then
      echo "clock slew: FAIL $mode $corner: $pad_over pins on the clock pads' core nets over $limit ns:"
      grep '^clock slew: pad pin ' "$log" | awk -v limit="$limit" '$6 > limit { print "  " $5, $6 }'
      status=1
    fi
    if [ "$pins" -eq 0 ]; then
      echo "clock slew: FAIL $mode $corner: no pins measured"
      status=1
    elif [ "$over" -ne 0 ]; then
      echo "clock slew: FAIL $mode $corner: $over pins over $limit ns:"
      grep '^clock slew: pin ' "$log" | awk -v limit="$limit" '$5 > limit { print "  " $4, $5 }'
      status=1
    fi
  done
done
if [ "$status" -eq 0 ]; then
  echo "clock slew: PASS every clock tree pin at most $limit ns in every mode and corner, the clock pads' core nets included"
else
  echo "clock slew: FAIL"
fi
exit "$status"
