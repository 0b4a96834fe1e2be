# ---------------------------------------------------------------------------
# lane_stage.tcl : laypnr hook that runs one lane stage
# ---------------------------------------------------------------------------
# The run record judges only the checks that the stage can pass: timing is
# reported, not enforced, before the clock tree.
check_run $::env(LANE_CHECKS)
source flow/lane/$::env(LANE_STAGE).tcl
