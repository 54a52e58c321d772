#!/bin/sh
# usage: scripts/own_checks.sh [RESULTS_DIR]
# runs the project's own checks on the final layout and prints one verdict line each; exits 1 if any fails
# for release 1.1's ECO: FLOORPLAN_ODB names release 1.0's floorplan database, FOUR_STATE_ARGS the patched RTL and
# its start below one sample, OWN_CHECKS_LOGS another log folder

results=${1:-build/flow/results/ihp-sg13g2/aude_pct/base}
floorplan_odb=${FLOORPLAN_ODB:-$results/2_floorplan.odb}
logs=${OWN_CHECKS_LOGS:-build/own_checks}
mkdir -p "$logs"
rm -f "$logs"/*.verdict

# the checks run side by side on 15 threads in all, each with its own time-out
check() {
  name=$1
  limit=$2
  shift 2
  (
    # the exit code and the last verdict line must both say so
    if timeout "$limit" "$@" > "$logs/$name.log" 2>&1 && grep -E "^(PASS|FAIL)" "$logs/$name.log" | tail -n 1 | grep -q "^PASS"; then
      echo PASS > "$logs/$name.verdict"
    else
      echo FAIL > "$logs/$name.verdict"
    fi
  ) &
}

spef=$results/6_final.spef
check floorplan 3600 openroad -python -no_init -no_splash -threads 1 -exit scripts/check_floorplan.py "$results/6_final.odb" "$floorplan_odb"
check four_state 3600 python3 scripts/four_state_sim.py --out "$logs/four_state" $FOUR_STATE_ARGS
check scan_shift 3600 python3 scripts/scan_shift_sim.py --netlist "$results/6_final.v" --chains "$results/scan_chains.txt"
check gray_bus 3600 env ODB="$results/6_final.odb" SPEF="$spef" openroad -no_init -no_splash -threads 2 -exit scripts/gray_bus.tcl
check clock_tree_slow 3600 env ODB="$results/6_final.odb" SPEF="$spef" CORNER=slow openroad -no_init -no_splash -threads 2 -exit scripts/clock_tree.tcl
check clock_tree_fast 3600 env ODB="$results/6_final.odb" SPEF="$spef" CORNER=fast openroad -no_init -no_splash -threads 2 -exit scripts/clock_tree.tcl
check capture_timing_slow 7200 env ODB="$results/6_final.odb" SPEF="$spef" CORNER=slow openroad -no_init -no_splash -threads 3 -exit scripts/capture_timing.tcl
check capture_timing_fast 7200 env ODB="$results/6_final.odb" SPEF="$spef" CORNER=fast openroad -no_init -no_splash -threads 3 -exit scripts/capture_timing.tcl
wait

failed=0
for name in floorplan four_state scan_shift gray_bus clock_tree_slow clock_tree_fast capture_timing_slow capture_timing_fast; do
  verdict=$(cat "$logs/$name.verdict" 2>/dev/null || echo FAIL)
  [ "$verdict" = PASS ] || failed=1
  echo "$verdict $name ($logs/$name.log)"
done
if [ $failed -ne 0 ]; then
  echo "own checks: FAIL"
  exit 1
fi
echo "own checks: PASS"
