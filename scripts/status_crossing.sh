#!/usr/bin/env bash
# BIST status crossing with jittered synchronizers (Verilator)
#   scripts/status_crossing.sh [--rtl DIR]   ifu_mbist.sv, ifu_reset_sync.sv and ifu_ring.sv (from DIR if given)
#   scripts/status_crossing.sh FILE...       these design files, which must hold the same three modules
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECKS_OUT:-build/checks/status_crossing}
seeds=${STATUS_CROSSING_SEEDS:-16}
trials=${STATUS_CROSSING_RUNS:-400}

fail() {
  echo "FAIL status_crossing: $*"
  exit 1
}

rtl_dir=rtl
if [ "${1:-}" = "--rtl" ]; then
  rtl_dir=${2:?--rtl needs a directory}
  shift 2
fi
if [ $# -eq 0 ]; then
  set -- "$rtl_dir/ifu_mbist.sv" "$rtl_dir/ifu_reset_sync.sv" "$rtl_dir/ifu_ring.sv"
  view="rtl ($rtl_dir)"
else
  view="$*"
fi

# design files
# The synchronizers are always the jittered model, so any ifu_sync.sv in the
# list is left out.
design=""
for file in "$@"; do
  [ -f "$file" ] || fail "missing $file"
  [ "$(basename "$file")" = ifu_sync.sv ] && continue
  design="$design $file"
done
for tool in verilator timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done

rm -rf "$out"
mkdir -p "$out/runs"

# build
timeout 600 verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
  --x-initial unique --top-module status_crossing_tb --Mdir "$out/obj" -o status_crossing_sim \
  $design tests/sync_jitter.sv tests/status_crossing_tb.sv > "$out/build.log" 2>&1 \
  || { grep '%Error' "$out/build.log" | head -10; fail "Verilator error on $view (log $out/build.log)"; }

# Every engine and seed, four runs at a time. The seed also sets the phase of
# ring_clk against clk and the power-up state of every flop.
names=""
for engine in top pred; do
  for seed in $(seq 1 "$seeds"); do
    while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
      wait -n
    done
    name=${engine}_$seed
    names="$names $name"
    phase=$(( (seed * 3719 + 1187) % 10000 ))
    ( timeout 300 "$out/obj/status_crossing_sim" +engine=$engine +trials=$trials +seed=$seed +sync_seed=$seed \
        +ring_phase_ps=$phase +verilator+rand+reset+2 +verilator+seed+$seed > "$out/runs/$name.log" 2>&1
      echo $? > "$out/runs/$name.code" ) &
  done
done
wait

# results
status=0
reads=0
ends=0
cuts=0
ring_cuts=0
ring_cut_starts=0
oldest=0
hidden=0
for name in $names; do
  log=$out/runs/$name.log
  code=$(cat "$out/runs/$name.code" 2>/dev/null)
  result=$(tail -n 1 "$log")
  run_reads=$(sed -n 's/^FIGURE status_reads //p' "$log")
  run_ends=$(sed -n 's/^FIGURE status_run_ends //p' "$log")
  run_cuts=$(sed -n 's/^FIGURE status_reset_cuts //p' "$log")
  run_oldest=$(sed -n 's/^FIGURE status_old_word_edges //p' "$log")
  run_ring_cuts=$(sed -n 's/^FIGURE status_ring_cuts //p' "$log")
  run_ring_cut_starts=$(sed -n 's/^FIGURE status_ring_cut_starts //p' "$log")
  run_hidden=$(sed -n 's/^FIGURE status_ring_hidden_edges //p' "$log")
  if [ "$code" = 0 ] && [ "$result" = PASS ] && [ -n "$run_reads" ] && [ -n "$run_ends" ] \
     && [ -n "$run_cuts" ] && [ -n "$run_oldest" ] && [ -n "$run_ring_cuts" ] && [ -n "$run_ring_cut_starts" ] \
     && [ -n "$run_hidden" ]; then
    reads=$((reads + run_reads))
    ends=$((ends + run_ends))
    cuts=$((cuts + run_cuts))
    ring_cuts=$((ring_cuts + run_ring_cuts))
    ring_cut_starts=$((ring_cut_starts + run_ring_cut_starts))
    [ "$run_oldest" -gt "$oldest" ] && oldest=$run_oldest
    [ "$run_hidden" -gt "$hidden" ] && hidden=$run_hidden
    continue
  fi
  status=1
  if [ "$code" = 124 ]; then
    echo "run $name timed out (log $log)"
  elif [ "$result" != FAIL ]; then
    echo "run $name gave no result (exit ${code:-?}, log $log)"
  else
    grep -m 2 '^ERROR ' "$log"
    echo "run $name failed, $(grep '^ERRORS ' "$log" | awk '{n += $2} END {print n + 0}') reads or accesses in error (log $log)"
  fi
done

[ $status -ne 0 ] || [ "$ring_cuts" -gt 0 ] || fail "$view, no run placed a ring_rst_n pulse"
if [ $status -ne 0 ]; then
  fail "$view, a BIST_STATUS read showed a word that the engine never had, a stale word or an earlier run's result," \
    "or the ring port took, answered or dropped an access against its reset rules"
fi
echo "PASS status_crossing: $view, $ends BIST runs of both engines and $cuts cut by rst_n, read back to back" \
  "($reads reads, seeds 1 to $seeds) across $ring_cuts ring_rst_n pulses ($ring_cut_starts of them swallowing a" \
  "start write), every word whole and from the started run, an old word read at most $oldest ring_clk edges" \
  "after it changed, results hidden at most $hidden edges after ring_rst_n rose"
