#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# grt.sh : top global route and repair, in as many sessions as it needs
# ----------------------------------------------------------------------------
# grt.tcl exits with status 3 when the incremental router stops a repair
# with GRT-0183. It has then saved its legalized database as
# 5_grt.resume.odb, and the next session routes that database afresh and
# repairs again. Each session keeps the repairs of the one before, so the
# work left shrinks; the stage fails after four sessions, or at once on any
# other status.
set -u
resume="$BUILD_DIR/5_grt.resume.odb"
rm -f "$resume"
for session in 1 2 3 4; do
    echo "grt.sh: session $session"
    openroad -no_init -no_splash -exit flow/top/grt.tcl
    status=$?
    if [ "$status" -ne 3 ]; then
        rm -f "$resume"
        exit "$status"
    fi
    if [ ! -f "$resume" ]; then
        echo "grt.sh: session $session exited with status 3 and saved no database"
        exit 1
    fi
done
echo "grt.sh: the incremental router stopped the repair in all 4 sessions"
exit 1
