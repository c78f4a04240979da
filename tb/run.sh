#!/usr/bin/env bash
# usage: tb/run.sh [goldeye_fgp|fgp_slice ...]
set -u
cd "$(dirname "$0")/.."

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
out=${BENCH_OUT:-build/bench}
mkdir -p "$out"
designs=("$@")
[ ${#designs[@]} -eq 0 ] && designs=(goldeye_fgp fgp_slice)

passed=0
failed=0

for design in "${designs[@]}"; do
  json=designs/$design.json
  if [ ! -f "$json" ]; then
    echo "$design: $json is missing"
    failed=$((failed + 1))
    continue
  fi

  # sources, bench top and runs from the design file
  read_json() { python3 -c "import json,sys; d=json.load(open('$json')); $1" ; }
  rtl=$(read_json "print(' '.join(d['files']))")
  bench_top=$(read_json "print(d['bench']['top'])")
  bench_files=$(read_json "print(' '.join(d['bench']['files']))")
  period=$(read_json "print(d['clocks'][0]['period_ns'])")
  mapfile -t runs < <(read_json "print('\n'.join(p if isinstance(p, str) else ' '.join(p) for p in d['bench'].get('plusargs') or ['']))")

  # build: the plain-write SRAM models stand in for the kit's, which OR each write into the old word
  obj=$out/$design
  rm -rf "$obj"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -j 4 --x-initial unique --x-assign unique \
      --top-module "$bench_top" --Mdir "$obj" -o bench \
      tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv \
      "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
      $rtl $bench_files > "$out/$design.build.log" 2>&1; then
    grep -m 5 "%Error" "$out/$design.build.log"
    echo "$design: the bench does not build (see $out/$design.build.log)"
    failed=$((failed + ${#runs[@]}))
    continue
  fi

  # runs, one log each
  for args in "${runs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' ' ',' | tr '/=' '_-')
    log=$out/$design.$name.log
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 600 "$obj/bench" +verilator+seed+1 $args "+period_ns=$period" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -v -E "^- |^$|^FIGURE |^SIGNOFF " "$log" | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
      passed=$((passed + 1))
      printf '%-12s %-48s pass %6.1f s\n' "$design" "$args" "$seconds"
    else
      failed=$((failed + 1))
      printf '%-12s %-48s FAIL %6.1f s  %s\n' "$design" "$args" "$seconds" "$(grep -m 1 "BENCH FAIL\|%Error" "$log" | cut -c 1-150)"
    fi
    grep "^FIGURE " "$log" | sed "s/^/             /"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
