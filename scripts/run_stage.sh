#!/bin/sh
# ==============================================================================
# run_stage.sh
# Reruns a build step when its inputs' content changes
# ==============================================================================
#
# run_stage.sh STAMP OUTPUT LOG "INPUTS" "SETTINGS" COMMAND...
#
# The stamp holds an MD5 sum over the settings, the command line and the
# content of every input. The step is skipped while the sum is unchanged and
# its output exists.

stamp=$1
output=$2
log=$3
inputs=$4
settings=$5
shift 5

sum=$({
    printf '%s\n' "$settings" "$*"
    for input in $inputs; do
        md5sum "$input" || echo "missing $input"
    done
} | md5sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$sum" ]; then
    echo "up to date: $output"
    exit 0
fi

for input in $inputs; do
    if [ ! -e "$input" ]; then
        echo "missing input: $input" >&2
        exit 1
    fi
done

rm -f "$stamp"
mkdir -p "$(dirname "$log")" "$(dirname "$output")"
echo "running: $output (log $log)"
if ! sh -c "$*" > "$log" 2>&1; then
    tail -n 30 "$log" >&2
    echo "failed: $output, see $log" >&2
    exit 1
fi
if [ ! -e "$output" ]; then
    echo "failed: $output was not written, see $log" >&2
    exit 1
fi
echo "$sum" > "$stamp"
