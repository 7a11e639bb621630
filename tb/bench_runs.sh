#!/usr/bin/env bash
# Runs every entry of tb/bench.json with the command after "--"; each must exit 0 and end in BENCH PASS.
# usage: tb/bench_runs.sh LOG_DIR "FLAGS FOR RANDOM-START RUNS" -- COMMAND...
set -u
logs=$1
random=$2
shift 3
mkdir -p "$logs"
failed=0
while read -r run; do
    name=$(printf '%s' "$run" | tr -d '+' | tr ' ' ',')
    extra=""
    case "$run" in
        *rand+reset*) extra=$random ;;
    esac
    start=$(date +%s.%N)
    "$@" $extra $run +period_ns=7.142 > "$logs/$name.log" 2>&1
    status=$?
    seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')
    last=$(grep -v '^- ' "$logs/$name.log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
        printf '%-40s pass %7s s\n' "$name" "$seconds"
    else
        failed=1
        printf '%-40s FAIL %7s s  %s\n' "$name" "$seconds" "$(grep -m 1 -i 'error\|BENCH FAIL' "$logs/$name.log")"
    fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("tb/bench.json"))["plusargs"]))')
exit $failed
