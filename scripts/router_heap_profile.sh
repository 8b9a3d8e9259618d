#!/bin/bash
# Heap profile of the detailed router in its first pass.
#
# Usage: scripts/router_heap_profile.sh GRT_ODB OUT_DIR [STOP_PERCENT]
#
# Runs the flow's detailed_route (eight threads, the flow's report arguments) on a global-route
# database under jemalloc with its sampled heap profile (one sample per MB allocated on average)
# and a dump after every 8 GB allocated, samples the router's resident memory every 10 s, and
# stops the router once pass 0 reports STOP_PERCENT (default 40) per cent of its tiles. Each dump
# is then read with scripts/heap_profile.py. A probe, not part of the flow or of make signoff.
set -euo pipefail
if [ $# -lt 2 ]; then
  sed -n 2,11p "$0"
  exit 2
fi
odb=$(realpath "$1")
out=$2
stop=${3:-40}
jemalloc=/usr/lib/x86_64-linux-gnu/libjemalloc.so.2
test -e "$odb" || { echo "router_heap_profile.sh: $odb is missing"; exit 1; }
test -e "$jemalloc" || { echo "router_heap_profile.sh: $jemalloc is missing (package libjemalloc2)"; exit 1; }
mkdir -p "$out"
out=$(realpath "$out")
cat > "$out/drt.tcl" <<EOF
source /opt/orfs/flow/platforms/asap7/liberty_suppressions.tcl
read_db $odb
set_thread_count 8
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log -droute_end_iter 1 -verbose 1
exit
EOF
MALLOC_CONF=prof:true,lg_prof_sample:20,lg_prof_interval:33,prof_prefix:$out/jeprof \
  LD_PRELOAD=$jemalloc openroad -no_init -exit "$out/drt.tcl" > "$out/router.log" 2>&1 &
pid=$!
: > "$out/rss.txt"
while kill -0 $pid 2>/dev/null; do
  ps -o rss= -p $pid | awk -v t="$(date +%s)" '{print t, $1}' >> "$out/rss.txt" || true
  if grep -q "Completing $stop%" "$out/router.log"; then
    kill $pid
    break
  fi
  sleep 10
done
wait $pid || true
grep -q "Completing $stop%" "$out/router.log" || { echo "router_heap_profile.sh: the router ended before $stop% of pass 0"; exit 1; }
echo "router_heap_profile.sh: $(ls "$out"/jeprof.*.heap | wc -l) dumps in $out"
