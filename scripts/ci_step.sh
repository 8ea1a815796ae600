#!/bin/sh
# ==============================================================================
# ci_step.sh
# One step of the CI run, logged and summarized
# ==============================================================================
#
# ci_step.sh FOLDER NAME COMMAND...
#
# The command's output goes to FOLDER/logs/NAME.log, and one line with its
# verdict and time to FOLDER/summary.txt. A failure prints the end of the log
# and the summary so far, and exits 1. With KEEP_GOING=1 it exits 0 after a
# failure, so that later steps still run; the summary then holds the verdict.

folder=$1
name=$2
shift 2

mkdir -p "$folder/logs"
log="$folder/logs/$name.log"
start=$(date +%s)
printf '%-16s running\n' "$name"

if "$@" > "$log" 2>&1; then
    verdict=PASS
else
    verdict=FAIL
fi
seconds=$(( $(date +%s) - start ))
printf '%-4s  %-16s %5d s  %s\n' "$verdict" "$name" "$seconds" "$log" >> "$folder/summary.txt"

if [ "$verdict" = FAIL ]; then
    echo "---- end of $log"
    tail -n 40 "$log"
    echo "---- summary"
    cat "$folder/summary.txt"
    echo "ci: FAILED at $name"
    [ "${KEEP_GOING:-0}" = 1 ] && exit 0
    exit 1
fi
