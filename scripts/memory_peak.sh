#!/bin/sh
# Runs a command and samples the machine's used memory every 30 s while it runs. The samples go to the file given,
# the peak to the last line of the command's output, and the command's exit status is returned.
set -u
samples=$1
shift
: > "$samples"
(
    while :; do
        printf '%s %s\n' "$(date +%H:%M:%S)" "$(free -m | awk '/^Mem:/ { print $3 }')" >> "$samples"
        sleep 30
    done
) &
sampler=$!
status=0
"$@" || status=$?
kill "$sampler" 2>/dev/null
wait "$sampler" 2>/dev/null
peak=$(sort -k2,2n "$samples" | tail -1 | awk '{ printf "%.1f GB at %s", $2 / 1024, $1 }')
echo "memory peak: ${peak:-no sample} (machine's used memory, sampled every 30 s into $samples)"
exit $status
