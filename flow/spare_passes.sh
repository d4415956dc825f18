#!/bin/sh
# Assignment passes of the metal-only change. Each pass is made on a copy of the start database and timed, and the
# next pass weights its wires by the slack of every net in all trials so far. The pass with the best setup slack
# through the changed nets is kept.
# Environment: BUILD_DIR, BASE_BUILD, LAYOUT (the layout command line, which may open with settings), LIBERTY and
# PASSES.
set -e
mkdir -p "$BUILD_DIR/reports" "$BUILD_DIR/logs"
weights=""
best=""
best_slack=""
pass=1
while [ "$pass" -le "$PASSES" ]; do
    SPARE_WEIGHTS="$weights" python3 flow/spare_assign.py "$BASE_BUILD/final.v" "$BASE_BUILD/final.def" \
        "$BUILD_DIR/eco_patch.txt" "$BUILD_DIR/spare_map/spare_mapped.v" "$BUILD_DIR/spare_changes_$pass.txt" \
        "$BUILD_DIR/reports/spare_dry_run_$pass.txt" $LIBERTY
    SPARE_STAGE=eco_trial_$pass SPARE_CHANGE_LIST=spare_changes_$pass.txt env $LAYOUT flow/spare_eco.tcl \
        > "$BUILD_DIR/logs/eco_trial_$pass.log" 2>&1
    SPARE_STAGE=eco_trial_$pass SPARE_CHANGE_LIST=spare_changes_$pass.txt env $LAYOUT flow/report_spare_paths.tcl \
        > "$BUILD_DIR/logs/eco_trial_${pass}_paths.log" 2>&1
    line=$(grep "^spare paths" "$BUILD_DIR/logs/eco_trial_${pass}_paths.log")
    echo "pass $pass: $line"
    slack=$(echo "$line" | sed 's/.*changed nets \([-0-9.]*\) ps.*/\1/')
    if [ -z "$best" ] || [ "$(echo "$slack > $best_slack" | bc)" = 1 ]; then
        best=$pass
        best_slack=$slack
    fi
    weights="$weights $BUILD_DIR/reports/eco_trial_${pass}_net_slack.txt"
    pass=$((pass + 1))
done
echo "pass $best kept, worst setup through the changed nets $best_slack ps"
cp "$BUILD_DIR/spare_changes_$best.txt" "$BUILD_DIR/spare_changes.txt"
cp "$BUILD_DIR/reports/spare_dry_run_$best.txt" "$BUILD_DIR/reports/spare_dry_run.txt"
