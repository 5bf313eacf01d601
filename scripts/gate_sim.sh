#!/usr/bin/env bash
set -u
mode=$1
source_file=$2
chain_report=${3:-}
work=${CHECK_DIR:-build/checks}/$mode
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog
openroad=${OPENROAD:-openroad}

fail() {
  echo "FAIL $mode/$1 $2"
  exit 1
}

rm -rf "$work"
mkdir -p "$work"

# netlist
if [ ! -f "$source_file" ]; then
  fail input "$source_file missing"
fi
case $source_file in
  *.odb)
    NETLIST_DB=$source_file NETLIST_OUT=$work/written.v \
      $openroad -no_init -exit -threads 4 scripts/write_netlist.tcl > "$work/write_netlist.log" 2>&1 \
      || fail netlist "write_verilog from $source_file failed, see $work/write_netlist.log"
    grep -E "^(pass|FAIL) netlist/" "$work/write_netlist.log"
    netlist=$work/written.v
    ;;
  *.v)
    netlist=$source_file
    ;;
  *)
    fail input "$source_file is neither a database nor a netlist"
    ;;
esac
echo "note: netlist from $source_file"

# The platform ships Verilog models of the RVT cells only. The LVT and SLVT
# cells have the same functions, so the netlist is simulated with each
# flavour renamed to its RVT twin.
sed -E -e 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' \
  -e 's/^(\s*)((SDFHx|DFFHQNx)[1-4]|DFFHQx4)_ASAP7_75t_R /\1\2_ASAP7_75t_R_delayed /' "$netlist" > "$work/netlist.v"

# Icarus cannot parse the edge-sensitive path in the SRAM models' specify
# block, so a copy without that block is simulated.
cells=()
for file in "$models"/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$models"/stdcell/empty.v; do
  [ -f "$file" ] || fail models "$file missing"
  cells+=("$file")
done
for macro in fakeram_256x64 fakeram_256x128; do
  [ -f "$models/$macro.v" ] || fail models "$models/$macro.v missing"
  sed '/^ *specify/,/^ *endspecify/d' "$models/$macro.v" > "$work/$macro.v"
done

# scan chain lengths
plusargs=()
if [ "$mode" = scan ]; then
  [ -f "$chain_report" ] || fail chains "$chain_report missing"
  total=0
  count=0
  while read -r chain length; do
    plusargs+=("+length$chain=$length")
    total=$((total + length))
    count=$((count + 1))
  done < <(sed -nE 's/^chain ([0-9]+): ([0-9]+) flops.*/\1 \2/p' "$chain_report")
  [ "$count" -eq 8 ] || fail chains "$chain_report lists $count chains, expected 8"
  scan_flops=$(grep -cE '^\s*SDFH' "$work/netlist.v")
  if [ "$scan_flops" -ne "$total" ]; then
    fail chains "$chain_report lists $total flops, the netlist has $scan_flops scan flops"
  fi
  echo "pass scan/chains $count chains of $total flops, as many as the netlist's scan flops"
fi

# simulation
bench=scripts/${mode/xprop/reset}_tb.sv
iverilog -g2012 -o "$work/sim.vvp" -s "${mode/xprop/reset}_tb" "$bench" "$work/netlist.v" \
  scripts/sim_flops.v "${cells[@]}" "$work"/fakeram_*.v > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || grep -q "error" "$work/compile.log"; then
  grep -m 5 "error" "$work/compile.log"
  fail compile "iverilog failed, see $work/compile.log"
fi
vvp -n "$work/sim.vvp" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
grep -E "^(pass|FAIL|note)" "$work/sim.log"
[ $status -eq 0 ] || fail simulation "vvp exited with $status, see $work/sim.log"
grep -q '\$finish called' "$work/sim.log" || fail simulation "bench did not finish, see $work/sim.log"
passed=$(grep -c "^pass" "$work/sim.log")
expected=$([ "$mode" = scan ] && echo 8 || echo 7)
if grep -q "^FAIL" "$work/sim.log" "$work/write_netlist.log" 2>/dev/null; then
  exit 1
fi
[ "$passed" -eq "$expected" ] || fail simulation "$passed of $expected items reported, see $work/sim.log"
