#!/bin/sh
# Bench runs in one copy

# usage: run_bench.sh COPY RUNS LOGS, with the simulator's command in BENCH_SIM
mode=list
if [ "$1" = "--one" ]; then
  mode=one
  shift
fi
copy=$1
runs=$2
logs=$3
shift 3
label=$(basename "$copy")

# run one line of plusargs and write its verdict
run_one() {
  name=$(echo "$*" | sed 's/+//g; s/ /,/g')
  log="$logs/$name.log"
  ( cd "$copy" && $BENCH_SIM "$@" ) > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "^BENCH FAIL" "$log"; then
    echo "$name PASS" > "$logs/$name.verdict"
    echo "eco-bench $label $name: PASS"
  else
    echo "$name FAIL" > "$logs/$name.verdict"
    reason=$(grep -m1 "^first failing check" "$log")
    [ -n "$reason" ] || reason=$(grep -m1 -E "^(ERROR|%Error)" "$log")
    [ -n "$reason" ] || reason="the simulator exited $status without a verdict"
    echo "eco-bench $label $name: FAIL ($reason)"
  fi
}

if [ "$mode" = one ]; then
  run_one "$@"
  exit 0
fi

# run the list, a few at a time
mkdir -p "$logs"
rm -f "$logs"/*.verdict
echo "eco-bench $label: $(wc -l < "$runs") runs, ${ECO_JOBS:-4} at a time"
export BENCH_SIM
xargs -L 1 -P "${ECO_JOBS:-4}" sh "$0" --one "$copy" "$runs" "$logs" < "$runs"
