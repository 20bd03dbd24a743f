#!/usr/bin/env bash
# Hand-off views of ifu from the routed databases of both levels
#   flow/scripts/handoff.sh OUT                 write the hand-off folder OUT
#   flow/scripts/handoff.sh --check-sdc LEVEL SDC   check one written SDC alone
set -uo pipefail
cd "$(dirname "$0")/../.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${HANDOFF_THREADS:-3}
top=$(realpath -m "${HANDOFF_TOP:-build/ifu/results/asap7/ifu/base}")
partition=$(realpath -m "${HANDOFF_PARTITION:-build/ifu_predictor/results/asap7/ifu_predictor/base}")
partition_views=$(realpath -m "${HANDOFF_PARTITION_VIEWS:-build/ifu_predictor/views}")

fail() {
  echo "FAIL handoff: $*"
  exit 1
}

# a variable of the flow for one level
flow_var() {
  make -s -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/$1/config.mk" BLOCK_VIEWS="$partition_views" "print-$2" \
    | sed -n "s/^$2: //p"
}

results_of() {
  if [ "$1" = ifu ]; then echo "$top"; else echo "$partition"; fi
}

# An SDC for the core must stand alone: nothing outside the repository or the
# kit, no Tcl of the project, and a fresh OpenSTA session with the netlists
# of the hand-off must read it without a message and hold the same
# constraints afterwards.
check_sdc() {
  local level=$1 sdc=$2 scratch=$3
  local found
  found=$(grep -n -E '^\s*(source|package|proc)\b|/opt/|/work/|/var/|/home/|at_mean_arrival|mean_clock_arrival|::env|\$::' "$sdc" | head -3)
  [ -z "$found" ] || { echo "$sdc: $found"; return 1; }
  grep -q '^create_clock ' "$sdc" || { echo "$sdc: no clock"; return 1; }

  mkdir -p "$scratch"
  local netlists="$partition/6_final.v"
  [ "$level" = ifu ] && netlists="$partition/6_final.v $top/6_final.v"
  cat > "$scratch/reread.tcl" <<EOF
foreach lib {$slow_libs $PLATFORM_DIR/lib/NLDM/fakeregfile_64x64.lib} {
  read_liberty \$lib
}
foreach netlist {$netlists} {
  read_verilog \$netlist
}
link_design $level
puts READ_SDC
if {[catch {read_sdc $sdc} message]} {
  puts "READ_FAILED \$message"
}
puts READ_DONE
write_sdc -no_timestamp -digits 6 $scratch/reread.sdc
EOF
  timeout 900 sta -no_splash -threads 1 -exit "$scratch/reread.tcl" > "$scratch/reread.log" 2>&1
  local messages
  messages=$(sed -n '/^READ_SDC$/,/^READ_DONE$/p' "$scratch/reread.log" | grep -v -E '^READ_(SDC|DONE)$' | head -3)
  [ -z "$messages" ] || { echo "$sdc: $messages"; return 1; }
  grep -q '^READ_DONE$' "$scratch/reread.log" || { tail -3 "$scratch/reread.log"; return 1; }

  # The same constraints once read back, whatever their order
  diff <(grep -v -E '^(#|set_units )' "$sdc" | sort) <(grep -v '^#' "$scratch/reread.sdc" | sort) \
    > "$scratch/reread.diff" \
    || { echo "$sdc: $(wc -l < "$scratch/reread.diff") lines differ once read back, see $scratch/reread.diff"; return 1; }
}

PLATFORM_DIR=$(flow_var ifu PLATFORM_DIR)
slow_libs=$(flow_var ifu_predictor SLOW_LIB_FILES)
[ -d "$PLATFORM_DIR" ] && [ -n "$slow_libs" ] || fail "no platform from $FLOW_HOME"

# single check
if [ "${1:-}" = "--check-sdc" ]; then
  level=${2:?--check-sdc needs LEVEL and SDC}
  sdc=$(realpath "${3:?--check-sdc needs LEVEL and SDC}")
  scratch=${CHECKS_OUT:-build/checks/handoff_sdc}
  if check_sdc "$level" "$sdc" "$scratch"; then
    echo "PASS handoff_sdc: $sdc stands alone"
    exit 0
  fi
  fail "$sdc does not stand alone"
fi

out=${1:?usage: flow/scripts/handoff.sh OUT}
out=$(realpath -m "$out")
work=${HANDOFF_WORK:-$out.work}
view_sdc=$(realpath -m "${HANDOFF_VIEW_SDC:-constraints/ifu.sdc}")

# inputs
for file in "$top"/6_final.{odb,gds,v,spef} "$partition"/6_final.{odb,v,spef} \
    "$partition_views"/ifu_predictor_{slow,typical,fast}.lib "$view_sdc" \
    constraints/ifu.sdc constraints/ifu_predictor.sdc upf/ifu.upf flow/ifu/bumps.csv; do
  [ -s "$file" ] || fail "missing $file"
done

# Folders are emptied only when an earlier hand-off wrote them. The views are
# gathered in the work folder and replace OUT only once every check passed.
if [ -d "$out" ] && [ -n "$(ls -A "$out")" ] && [ ! -f "$out/manifest.tsv" ]; then
  fail "$out holds files but no manifest.tsv, so it is left alone"
fi
if [ -d "$work" ] && [ -n "$(ls -A "$work")" ] && [ ! -f "$work/.handoff" ]; then
  fail "$work holds files of something else, so it is left alone"
fi
rm -rf "$work"
stage=$work/stage
mkdir -p "$stage" "$work/orfs/views"
touch "$work/.handoff"

commit=$(git rev-parse HEAD) || fail "no commit"
git diff --quiet HEAD || commit="$commit with local changes"

# the run behind each level, by number where it is given
run_of() {
  local label=$2
  [ -n "$label" ] && { echo "run $label"; return; }
  echo "final stage of $(date -r "$(results_of "$1")/6_final.odb" '+%Y-%m-%d %H:%M')"
}
top_run=$(run_of ifu "${HANDOFF_TOP_RUN:-}")
partition_run=$(run_of ifu_predictor "${HANDOFF_PARTITION_RUN:-}")

manifest=()
record() {
  manifest+=("$1"$'\t'"$2"$'\t'"$3")
}

# GDS, netlists and UPF
cp "$top/6_final.gds" "$stage/ifu.gds"
record ifu.gds "$top_run" "flow final stage, ifu_predictor merged"
cp "$top/6_final.v" "$stage/ifu.v"
record ifu.v "$top_run" "flow final stage"
cp "$partition/6_final.v" "$stage/ifu_predictor.v"
record ifu_predictor.v "$partition_run" "flow final stage"
cp upf/ifu.upf "$stage/ifu.upf"
record ifu.upf repository upf/ifu.upf
cp flow/ifu/bumps.csv "$stage/ifu_bumps.csv"
record ifu_bumps.csv repository flow/ifu/bumps.csv

# The register files are empty cells in the kit's GDS, so only the partition
# is required to hold shapes.
"${PYTHON_EXE:-python3}" - "$stage/ifu.gds" > "$work/gds.log" 2>&1 <<'EOF'
import sys
import klayout.db as db

layout = db.Layout()
layout.read(sys.argv[1])
tops = [cell.name for cell in layout.top_cells()]
if tops != ["ifu"]:
    sys.exit(f"top cells {tops}, expected ifu alone")
partition = layout.cell("ifu_predictor")
if partition is None:
    sys.exit("no cell ifu_predictor")
shapes = sum(partition.shapes(layer).size() for layer in layout.layer_indexes())
if shapes == 0:
    sys.exit("cell ifu_predictor is empty")
box = layout.top_cells()[0].dbbox()
print(f"GDS ifu {box.width():.3f} by {box.height():.3f} um, ifu_predictor {shapes} shapes")
EOF
[ $? -eq 0 ] || fail "GDS: $(tail -1 "$work/gds.log")"

# SPEF
# The kit's extraction rules hold one corner, so the flow's extraction is
# the parasitics of every corner. A second corner in the rules stops here.
rcx_rules=$(flow_var ifu RCX_RULES)
[ "$(grep -c '^DensityModel' "$rcx_rules")" = 1 ] || fail "$rcx_rules holds more than one corner"
for level in ifu ifu_predictor; do
  results=$(results_of $level)
  run=$top_run
  [ $level = ifu_predictor ] && run=$partition_run
  for corner in SS TT FF; do
    cp "$results/6_final.spef" "$stage/${level}_$corner.spef"
    record "${level}_$corner.spef" "$run" "flow extraction with $(basename "$rcx_rules")"
  done
done

# corner libraries of each level
declare -A libs
for level in ifu ifu_predictor; do
  for corner in SS:SLOW TT:TYPICAL FF:FAST; do
    libs[$level,${corner%:*}]=$(flow_var $level "${corner#*:}_LIB_FILES")
    [ -n "${libs[$level,${corner%:*}]}" ] || fail "no ${corner#*:} libraries for $level"
  done
done

# SDC of each mode
plain_sdc() {
  local level=$1 mode=$2 sdc=$3 target=$4 views=${5:-}
  env ${mode:+SIGNOFF_MODE=$mode} ${views:+IFU_VIEWS=1} PLAIN_CORNERS="SS TT FF" \
    PLAIN_LIBS_SS="${libs[$level,SS]}" PLAIN_LIBS_TT="${libs[$level,TT]}" PLAIN_LIBS_FF="${libs[$level,FF]}" \
    PLAIN_ODB="$(results_of $level)/6_final.odb" PLAIN_SPEF="$(results_of $level)/6_final.spef" \
    PLAIN_SDC="$sdc" PLAIN_OUT="$target" \
    timeout 1800 openroad -exit -no_splash -threads "$threads" scripts/write_plain_sdc.tcl \
    > "$work/$(basename "$target" .sdc).log" 2>&1
  [ -s "$target" ] || fail "no $target, see $work/$(basename "$target" .sdc).log"
}

# The Liberty views must be written without input drivers, or
# write_timing_model adds the clock driver's delay to every arc.
unset SIGNOFF_MODE
plain_sdc ifu "" "$view_sdc" "$work/views_constraints.sdc" views
grep -q '^set_driving_cell' "$work/views_constraints.sdc" \
  && fail "$view_sdc keeps set_driving_cell with IFU_VIEWS set, so the Liberty views would carry the driver"

# the modes that sign-off times at each level
modes_of() {
  awk '/^\[\[mode\]\]/ {wanted = 1; next} /^\[/ {wanted = 0} wanted && /^name *=/ {gsub(/^[^"]*"|".*$/, ""); print}' \
    "signoff/$1.toml"
}

for level in ifu ifu_predictor; do
  run=$top_run
  [ $level = ifu_predictor ] && run=$partition_run
  modes=$(modes_of $level)
  [ -n "$modes" ] || fail "no [[mode]] in signoff/$level.toml"
  for mode in $modes; do
    target=$stage/${level}_$mode.sdc
    plain_sdc $level $mode "$PWD/constraints/$level.sdc" "$target"
    check_sdc $level "$target" "$work/check_${level}_$mode" || fail "${level}_$mode.sdc does not stand alone"
    record "${level}_$mode.sdc" "$run" "constraints/$level.sdc in $mode, scripts/write_plain_sdc.tcl"
  done
done

# Liberty and LEF
# One session a corner through the flow's view script, which reads that
# corner alone. The views are written in the flow's own mode, with the test
# controls free, so the models keep the scan ports' arcs. Each corner has a
# library of the slowest paths for setup (read_liberty -max) and one of the
# fastest for hold (read_liberty -min), with clock-to-output arcs that end at
# the port. Measuring the boundary arcs of the top takes about half an hour
# a corner, so the three sessions run side by side.
pids=()
for corner in slow typical fast; do
  IFU_VIEW_ARCS_AT_PORTS=1 IFU_VIEW_MIN_LIBRARY=1 timeout 5400 make -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/ifu/config.mk" \
    WORK_HOME="$work/orfs" RESULTS_DIR="$top" BLOCK_VIEWS="$partition_views" IFU_SDC="$view_sdc" \
    NUM_CORES="$threads" run RUN_SCRIPT="$PWD/flow/scripts/write_views.tcl" \
    CORNERS=$corner VIEW_STAGE=6_final RUN_LOG_NAME_STEM=views_$corner > "$work/views_$corner.log" 2>&1 &
  pids+=($!)
done
for index in 0 1 2; do
  wait "${pids[$index]}" || fail "views, see $work/views_*.log"
done
for corner in slow:SS typical:TT fast:FF; do
  name=${corner%:*}
  label=${corner#*:}
  for side in max:"" min:_min; do
    [ -s "$work/orfs/views/ifu_$name${side#*:}.lib" ] || fail "no ${side%:*} Liberty view at $name"
    cp "$work/orfs/views/ifu_$name${side#*:}.lib" "$stage/ifu_${label}_${side%:*}.lib"
    record "ifu_${label}_${side%:*}.lib" "$top_run" "flow/scripts/write_views.tcl, $label alone, ${side%:*} paths"
  done
done
[ -s "$work/orfs/views/ifu.lef" ] || fail "no LEF"
cp "$work/orfs/views/ifu.lef" "$stage/ifu.lef"
record ifu.lef "$top_run" "flow/scripts/write_views.tcl, abstract"

# Each view is read on its own, has cell ifu and no supply pin, and the two
# of a corner have the same pins.
cat > "$work/liberty.tcl" <<EOF
foreach corner {SS TT FF} {
  foreach side {max min} {
    set file $stage/ifu_\${corner}_\$side.lib
    set stream [open \$file]
    regexp {library *\( *"?([^")]+)"? *\)} [gets \$stream] -> library
    close \$stream
    read_liberty \$file
    set cell [get_lib_cells \$library/ifu]
    set pins [lsort [lmap pin [get_lib_pins -of_objects \$cell] {get_name \$pin}]]
    set supplies [lsearch -all -inline -glob \$pins V*]
    puts "LIBERTY \$corner \$side cells [llength \$cell] pins [llength \$pins] supplies [llength \$supplies]"
    dict set names \$side \$pins
  }
  puts "SAME_PINS \$corner [expr {[dict get \$names max] eq [dict get \$names min]}]"
}
EOF
timeout 600 sta -no_splash -threads 1 -exit "$work/liberty.tcl" > "$work/liberty.log" 2>&1
liberty_ok=$(grep -c '^LIBERTY .* cells 1 pins [1-9][0-9]* supplies 0$' "$work/liberty.log")
same_pins=$(grep -c '^SAME_PINS .* 1$' "$work/liberty.log")
[ "$liberty_ok" = 6 ] && [ "$same_pins" = 3 ] \
  || fail "Liberty views: $(grep -E '^LIBERTY|^SAME_PINS|Error' "$work/liberty.log" | head -3)"

# pins
cat > "$work/pins.tcl" <<EOF
set block [ord::get_db_block]
set die [\$block getDieArea]
set stream [open $stage/ifu_pins.csv w]
puts \$stream "pin,direction,edge,layer,x_um,y_um"
foreach bterm [\$block getBTerms] {
  if {[\$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [\$bterm getBPins] {
    foreach box [\$bpin getBoxes] {
      set distances [list \\
        north [expr {[\$die yMax] - [\$box yMax]}] south [expr {[\$box yMin] - [\$die yMin]}] \\
        west [expr {[\$box xMin] - [\$die xMin]}] east [expr {[\$die xMax] - [\$box xMax]}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 \$distances] 0]
      puts \$stream [format "%s,%s,%s,%s,%.3f,%.3f" [\$bterm getName] [string tolower [\$bterm getIoType]] \$edge \\
        [[\$box getTechLayer] getName] [ord::dbu_to_microns [expr {([\$box xMin] + [\$box xMax]) / 2}]] \\
        [ord::dbu_to_microns [expr {([\$box yMin] + [\$box yMax]) / 2}]]]
    }
  }
}
close \$stream
EOF
timeout 600 openroad -exit -no_splash -threads 1 -db "$top/6_final.odb" "$work/pins.tcl" > "$work/pins.log" 2>&1
[ "$(wc -l < "$stage/ifu_pins.csv" 2>/dev/null || echo 0)" -gt 1 ] || fail "no pin list, see $work/pins.log"
record ifu_pins.csv "$top_run" "flow/scripts/handoff.sh, pin shapes of the final database"

# manifest
{
  printf 'file\tbytes\tsha256\tcommit\trun\tmade by\n'
  for entry in "${manifest[@]}"; do
    IFS=$'\t' read -r file run made <<< "$entry"
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "$(stat -c %s "$stage/$file")" \
      "$(sha256sum "$stage/$file" | cut -d' ' -f1)" "$commit" "$run" "$made"
  done
} > "$stage/manifest.tsv"

listed=$(( $(wc -l < "$stage/manifest.tsv") - 1 ))
present=$(( $(ls "$stage" | wc -l) - 1 ))
[ "$listed" = "$present" ] || fail "$present files but $listed in the manifest"

rm -rf "$out"
mv "$stage" "$out"
echo "PASS handoff: $listed files in $out from $top_run (ifu) and $partition_run (ifu_predictor), commit $commit"
