#!/bin/bash
# Held-net route of the kit update's second post-route pass (flow/eco_route.tcl, three tries). If
# a marker stays after the last try, the nets around it are released as well (eco/kit_release.tcl)
# and the last try runs once more from its own starting database.
# Environment: BUILD (the ECO's folder), THREADS, ECO_OUTPUT and what flow/eco_route.tcl reads.
set -u -o pipefail
stem=$(basename "${ECO_OUTPUT%.odb}")
log=$BUILD/logs/eco_route_${stem#5_}.log
( time openroad -no_init -no_splash -exit -threads "$THREADS" flow/eco_route.tcl ) 2>&1 | tee "$log"
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
    exit 0
fi
if [ ! -f "$BUILD/${stem}_try2.odb" ] || [ ! -f "$BUILD/${stem}_failed.odb" ]; then
    echo "kit post route: failed before its last try, see $log" >&2
    exit 1
fi
ECO_RELEASE_DB=$BUILD/${stem}_try2.odb ECO_RELEASE_REPORT=$BUILD/reports/${stem}_drc.rpt \
    ECO_RELEASE_NETS=$BUILD/${stem}_try2.nets ECO_RELEASE_HALO=1.5 \
    openroad -no_init -no_splash -exit -threads "$THREADS" eco/kit_release.tcl 2>&1 | tee "$BUILD/logs/kit_release_${stem#5_}.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
( time ECO_ROUTE_TRY=3 openroad -no_init -no_splash -exit -threads "$THREADS" flow/eco_route.tcl ) 2>&1 \
    | tee "$BUILD/logs/eco_route_${stem#5_}_release.log"
exit "${PIPESTATUS[0]}"
