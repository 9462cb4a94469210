#!/bin/sh
# Testbench runs on a netlist

# Arguments: netlist, cell model list, results folder, optionally
# --only PLUSARGS (one run) and --extra FILE (a further bench file), then --
# and the simulator's command for one run, to which the plusargs are added
set -u
netlist=$1
cells=$2
results=$3
shift 3
only=""
extra=""
while [ "$1" != "--" ]; do
  case "$1" in
    --only) only=$2; shift 2 ;;
    --extra) extra=$2; shift 2 ;;
    *) echo "netlist-bench: unknown argument $1"; exit 2 ;;
  esac
done
shift
mkdir -p "$results"

# List the files of the run
repository=$(pwd)
{
  cat "$cells"
  case "$netlist" in
    /*) echo "$netlist" ;;
    *) echo "$repository/$netlist" ;;
  esac
  python3 -c 'import json; d = json.load(open("design.json")); [print("+incdir+" + i) for i in d["bench"]["inc"]]; [print(f) for f in d["bench"]["files"]]'
  [ -n "$extra" ] && echo "$extra"
} > "$results/run.f"
sed -i "s|^+incdir+\([^/]\)|+incdir+$repository/\1|; s|^\(model/\)|$repository/\1|; s|^\(tb/\)|$repository/\1|" "$results/run.f"

# Run every plusargs entry of design.json with the core period last
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
if [ -n "$only" ]; then
  echo "$only" > "$results/plusargs.txt"
else
  python3 -c 'import json; [print(a) for a in json.load(open("design.json"))["bench"]["plusargs"]]' > "$results/plusargs.txt"
fi
passed=0
failed=0
number=0
while read -r plusargs; do
  number=$((number + 1))
  log="$results/run_$number.log"
  echo "netlist-bench: run $number, $plusargs"
  # shellcheck disable=SC2086
  (cd "$results" && "$@" $plusargs +period_ns=$period) > "$log" 2>&1 < /dev/null
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "netlist-bench: run $number passed"
  else
    failed=$((failed + 1))
    tail -n 5 "$log"
    echo "netlist-bench: run $number failed, see $log"
  fi
done < "$results/plusargs.txt"
echo "$passed passed, $failed failed"
[ "$number" -gt 0 ] && [ "$failed" -eq 0 ]
