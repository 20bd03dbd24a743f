#!/usr/bin/env bash
# BIST status crossing with jittered synchronizers (Verilator, power-up runs in Icarus)
#   scripts/status_crossing.sh [--rtl DIR]   ifu_mbist.sv, ifu_reset_sync.sv and ifu_ring.sv (from DIR if given)
#   scripts/status_crossing.sh FILE...       these design files, which must hold the same three modules
set -uo pipefail
cd "$(dirname "$0")/.."

out=${CHECKS_OUT:-build/checks/status_crossing}
seeds=${STATUS_CROSSING_SEEDS:-16}
trials=${STATUS_CROSSING_RUNS:-400}
sweep_seeds=${STATUS_CROSSING_SWEEP_SEEDS:-2}
sweep_phases=${STATUS_CROSSING_SWEEP_PHASES:-200}
power_up_seeds=${STATUS_CROSSING_POWER_UP_SEEDS:-2}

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
for tool in verilator iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done

rm -rf "$out"
mkdir -p "$out/runs"

# build
timeout 600 verilator --binary --timing --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j 4 \
  --x-initial unique --top-module status_crossing_tb --Mdir "$out/obj" -o status_crossing_sim \
  $design tests/sync_jitter.sv tests/status_crossing_tb.sv > "$out/build.log" 2>&1 \
  || { grep '%Error' "$out/build.log" | head -10; fail "Verilator error on $view (log $out/build.log)"; }

# Verilator has two states only, so the power-up runs, which must see every
# flop start unknown, use Icarus.
timeout 300 iverilog -g2012 -s status_crossing_tb -o "$out/status_crossing.vvp" \
  $design tests/sync_jitter.sv tests/status_crossing_tb.sv > "$out/icarus_build.log" 2>&1 \
  || { head -10 "$out/icarus_build.log"; fail "Icarus error on $view (log $out/icarus_build.log)"; }

# Runs go four at a time. The seed also sets the phase of ring_clk against
# clk, the synchronizers' choices and, in Verilator, the power-up state of
# every flop.
names=""
launch() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n
  done
  names="$names $name"
  ( timeout 300 "$@" > "$out/runs/$name.log" 2>&1
    echo $? > "$out/runs/$name.code" ) &
}

sim=$out/obj/status_crossing_sim
for engine in top pred both; do
  for seed in $(seq 1 "$seeds"); do
    phase=$(( (seed * 3719 + 1187) % 10000 ))
    launch ${engine}_$seed "$sim" +engine=$engine +trials=$trials +seed=$seed +sync_seed=$seed \
      +ring_phase_ps=$phase +verilator+rand+reset+2 +verilator+seed+$seed
  done
done

# rst_n pulses swept across the status round trip
for engine in top pred both; do
  for seed in $(seq 1 "$sweep_seeds"); do
    phase=$(( (seed * 5147 + 2903) % 10000 ))
    launch sweep_${engine}_$seed "$sim" +engine=$engine +sweep=$sweep_phases +seed=$seed +sync_seed=$seed \
      +ring_phase_ps=$phase +verilator+rand+reset+2 +verilator+seed+$seed
  done
done

# power-up with rst_n released first, ring_rst_n first, and both together
for order in 0 1 2; do
  for seed in $(seq 1 "$power_up_seeds"); do
    phase=$(( (seed * 6007 + order * 1931 + 411) % 10000 ))
    launch power_up_${order}_$seed vvp -n "$out/status_crossing.vvp" +engine=both +trials=8 +power_up=$order \
      +seed=$seed +sync_seed=$seed +ring_phase_ps=$phase
  done
done
wait

# results
figure() {
  sed -n "s/^FIGURE status_$1 //p" "$2"
}

status=0
failed=0
count=0
reads=0
ends=0
cuts=0
clears=0
ring_cuts=0
ring_cut_starts=0
sweep_pulses=0
known_runs=0
oldest=0
hidden=0
latency=0
closest=-1
closest_sweep=-1
for name in $names; do
  log=$out/runs/$name.log
  code=$(cat "$out/runs/$name.code" 2>/dev/null)
  result=$(grep -x 'PASS\|FAIL' "$log" | tail -n 1)
  count=$((count + 1))

  # The figures count even from a failing run.
  run_gap=$(figure take_gap_ps "$log")
  if [ -n "$run_gap" ] && [ "$run_gap" -ge 0 ]; then
    if [ "$closest" -lt 0 ] || [ "$run_gap" -lt "$closest" ]; then
      closest=$run_gap
    fi
    case $name in
      sweep_*)
        if [ "$closest_sweep" -lt 0 ] || [ "$run_gap" -lt "$closest_sweep" ]; then
          closest_sweep=$run_gap
        fi ;;
    esac
  fi

  complete=1
  for key in reads run_ends reset_cuts old_word_edges ring_cuts ring_cut_starts ring_hidden_edges clear_runs \
             done_latency_edges sweep_pulses takes take_gap_ps known_checks; do
    [ -n "$(figure $key "$log")" ] || complete=0
  done
  if [ "$code" = 0 ] && [ "$result" = PASS ] && [ $complete = 1 ]; then
    reads=$((reads + $(figure reads "$log")))
    ends=$((ends + $(figure run_ends "$log")))
    cuts=$((cuts + $(figure reset_cuts "$log")))
    clears=$((clears + $(figure clear_runs "$log")))
    ring_cuts=$((ring_cuts + $(figure ring_cuts "$log")))
    ring_cut_starts=$((ring_cut_starts + $(figure ring_cut_starts "$log")))
    sweep_pulses=$((sweep_pulses + $(figure sweep_pulses "$log")))
    [ "$(figure old_word_edges "$log")" -gt "$oldest" ] && oldest=$(figure old_word_edges "$log")
    [ "$(figure ring_hidden_edges "$log")" -gt "$hidden" ] && hidden=$(figure ring_hidden_edges "$log")
    [ "$(figure done_latency_edges "$log")" -gt "$latency" ] && latency=$(figure done_latency_edges "$log")
    case $name in
      power_up_*) [ "$(figure known_checks "$log")" -gt 0 ] && known_runs=$((known_runs + 1)) ;;
    esac
    continue
  fi
  status=1
  failed=$((failed + 1))
  if [ "$code" = 124 ]; then
    echo "run $name timed out (log $log)"
  elif [ "$result" != FAIL ]; then
    echo "run $name gave no result (exit ${code:-?}, log $log)"
  else
    grep -m 1 '^ERROR ' "$log"
    echo "run $name failed, $(grep '^ERRORS ' "$log" | awk '{n += $2} END {print n + 0}') reads or events in error (log $log)"
  fi
done

if [ $status -ne 0 ]; then
  echo "problems over all runs:"
  cat "$out"/runs/*.log | sed -n 's/^ERRORS \([0-9]*\): /\1 /p' \
    | awk '{n = $1; $1 = ""; total[substr($0, 2)] += n} END {for (k in total) printf "  %6d  %s\n", total[k], k}' \
    | sort -k1,1nr
  fail "$view, $failed of $count runs failed, closest take of u_ring.status_q $closest ps after a change" \
    "($closest_sweep ps in the rst_n sweep, at least 1176 ps needed)"
fi
[ "$ring_cuts" -gt 0 ] || fail "$view, no run placed a ring_rst_n pulse"
[ "$clears" -gt 0 ] || fail "$view, no run wrote a start bit back to 0 before the end of the run"
[ "$sweep_pulses" -ge "$sweep_phases" ] || fail "$view, only $sweep_pulses rst_n pulses in the sweep"
[ "$known_runs" -gt 0 ] || fail "$view, no Icarus power-up run checked for unknown values"
[ "$closest" -ge 0 ] || fail "$view, no edge that takes the status word was seen"

echo "PASS status_crossing: $view, $ends BIST runs of one engine or both ($clears with the start bit written back to 0" \
  "within eight ring_clk cycles) and $cuts cut by rst_n, read back to back ($reads reads, seeds 1 to $seeds)" \
  "across $ring_cuts ring_rst_n pulses ($ring_cut_starts of them swallowing a start write) and $sweep_pulses rst_n" \
  "pulses swept against the status handshake, every word whole and from the started run, an old word read at most" \
  "$oldest ring_clk edges after it changed, done read at most $latency edges after the engine finished, results" \
  "hidden at most $hidden edges after ring_rst_n rose, every take of u_ring.status_q at least $closest ps after it" \
  "changed ($closest_sweep ps in the rst_n sweep), and no unknown status from the first accepted access in" \
  "$known_runs power-up runs (Icarus)"
