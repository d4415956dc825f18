#!/bin/sh
# Assignment passes of the metal-only change. Each pass is made on a copy of the start database and timed, and the
# next pass weights its wires by the slack and slew of every net in all trials so far. Of the passes whose worst
# slew stays under SLEW_TARGET ps, the one with the best setup slack through the changed nets is kept, or, where
# none does, the one with the lowest worst slew.
# Environment: BUILD_DIR, BASE_BUILD, LAYOUT (the layout command line, which may open with settings), LIBERTY,
# PASSES and SLEW_TARGET.
set -e
export PYTHONHASHSEED=0
mkdir -p "$BUILD_DIR/reports" "$BUILD_DIR/logs"
weights=""
best=""
best_slack=""
pass=1
while [ "$pass" -le "$PASSES" ]; do
    SPARE_WEIGHTS="$weights" SPARE_NETLIST="$BUILD_DIR/spare_map/spare_assigned_$pass.v" python3 flow/spare_assign.py "$BASE_BUILD/final.v" "$BASE_BUILD/final.def" \
        "$BUILD_DIR/eco_patch.txt" "$BUILD_DIR/spare_map/spare_mapped.v" "$BUILD_DIR/spare_changes_$pass.txt" \
        "$BUILD_DIR/reports/spare_dry_run_$pass.txt" $LIBERTY
    SPARE_STAGE=eco_trial_$pass SPARE_CHANGE_LIST=spare_changes_$pass.txt env $LAYOUT flow/spare_eco.tcl \
        > "$BUILD_DIR/logs/eco_trial_$pass.log" 2>&1
    SPARE_STAGE=eco_trial_$pass SPARE_CHANGE_LIST=spare_changes_$pass.txt env $LAYOUT flow/report_spare_paths.tcl \
        > "$BUILD_DIR/logs/eco_trial_${pass}_paths.log" 2>&1
    line=$(grep "^spare paths" "$BUILD_DIR/logs/eco_trial_${pass}_paths.log")
    echo "pass $pass: $line"
    slack=$(echo "$line" | sed 's/.*changed nets \([-0-9.]*\) ps.*/\1/')
    slew=$(echo "$line" | sed 's/.*worst slew \([-0-9.]*\) ps.*/\1/')
    if [ "$(echo "$slew <= $SLEW_TARGET" | bc)" = 1 ]; then
        score=$slack
    else
        score=$(echo "-1000000 - $slew" | bc)
    fi
    if [ -z "$best" ] || [ "$(echo "$score > $best_score" | bc)" = 1 ]; then
        best=$pass
        best_slack=$slack
        best_slew=$slew
        best_score=$score
    fi
    weights="$weights $BUILD_DIR/reports/eco_trial_${pass}_net_slack.txt"
    pass=$((pass + 1))
done
echo "pass $best kept, worst setup through the changed nets $best_slack ps, worst slew $best_slew ps"
cp "$BUILD_DIR/spare_changes_$best.txt" "$BUILD_DIR/spare_changes.txt"
cp "$BUILD_DIR/reports/spare_dry_run_$best.txt" "$BUILD_DIR/reports/spare_dry_run.txt"
cp "$BUILD_DIR/spare_map/spare_assigned_$best.v" "$BUILD_DIR/spare_map/spare_assigned.v"
