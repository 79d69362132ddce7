#!/bin/sh
# A reading, not a check: every 30 s, the time, the memory in use (MB, from free) and the load average,
# appended to the file named as the first argument, until the process is killed. It ran beside the
# release run of route-8, whose record gives its peak.
out=${1:?usage: memory_sampler.sh FILE}
while true; do
  echo "$(date +%H:%M:%S) $(free -m | awk '/Mem:/{print $3}') $(cut -d' ' -f1 /proc/loadavg)" >> "$out"
  sleep 30
done
