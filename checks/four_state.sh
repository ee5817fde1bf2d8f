#!/bin/bash
set -u
cd "$(dirname "$0")/.."

drop_reset=0
netlist=0
for argument in "$@"; do
  case $argument in
    --drop-reset) drop_reset=1 ;;
    --netlist) netlist=1 ;;
    *) echo "four-state: unknown option $argument"; exit 2 ;;
  esac
done

name=four_state
[ $netlist = 1 ] && name=${name}_netlist
[ $drop_reset = 1 ] && name=${name}_drop_reset
out=build/checks/power/$name
rm -rf "$out"
mkdir -p "$out"

# design sources
if [ $netlist = 1 ]; then
  top_netlist=${TOP_NETLIST:-build/ntd_top/results/1_2_yosys.v}
  lane_netlist=${LANE_NETLIST:-build/ntd_lane/base/1_2_yosys.v}
  for file in "$top_netlist" "$lane_netlist"; do
    [ -f "$file" ] || { echo "four-state: no netlist $file"; exit 2; }
  done
  python3 checks/ir_netlist.py --cells "$out/cells.v" "$out/netlists.v" "$top_netlist" "$lane_netlist" \
    > "$out/prepare.log" 2>&1 || { echo "four-state: netlist preparation failed, see $out/prepare.log"; exit 2; }
  sources=("$out/netlists.v" "$out/cells.v" checks/ir_cell_models.v macros/*.v)
else
  sources=(rtl/*.v macros/*.v)
fi

# the merge's lane pointer loses its reset in a copy of its file
if [ $drop_reset = 1 ]; then
  [ $netlist = 0 ] || { echo "four-state: --drop-reset works on the RTL"; exit 2; }
  sed 's/lane <= 2.d0;/lane <= lane_next;/' rtl/ntd_merge.v > "$out/ntd_merge.v"
  if cmp -s rtl/ntd_merge.v "$out/ntd_merge.v"; then
    echo "four-state: the edit matched nothing in rtl/ntd_merge.v"
    exit 2
  fi
  sources=($(printf '%s\n' "${sources[@]}" | grep -v '^rtl/ntd_merge.v$') "$out/ntd_merge.v")
fi

# build and run
if ! iverilog -g2012 -o "$out/sim.vvp" -s four_state_tb "${sources[@]}" checks/four_state_tb.v \
    > "$out/build.log" 2>&1; then
  echo "four-state: Icarus could not build the simulation, see $out/build.log"
  exit 2
fi
vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1
status=$?
grep '^four-state:' "$out/run.log"
verdict=$(grep '^FOUR-STATE' "$out/run.log" | tail -n 1)
echo "${verdict:-four-state: the simulation ended without a verdict (exit $status), see $out/run.log}"

# exit 1 for unknown outputs, 2 where the check could not run
if [ $status -ne 0 ] || [ -z "$verdict" ]; then
  exit 2
fi
case $verdict in
  "FOUR-STATE PASS") exit 0 ;;
  "FOUR-STATE FAIL watchdog") exit 2 ;;
  *) exit 1 ;;
esac
