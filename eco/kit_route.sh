#!/bin/bash
# Routing of the kit update's ECO by the post-route ECO stage (flow/eco_route.tcl), in rounds.
# With the unchanged half of the nets keeping their wires, the router stopped in its second pass
# with DRT-1231 (a pin without access point) on pins of unchanged flops (trials kit-1, kit-2), and
# on other pins in each round after those nets had lost their wires too (kit-4). So every signal
# net first loses its wires and keeps its guides (eco/kit_unroute.tcl), and the whole die is routed
# from the guides. Should DRT-1231 still stop a round, the nets on the pins named so far are listed
# (eco/kit_access.tcl) and routing starts again; a round that stops for any other reason, or names
# no new net, fails the stage.
# Environment: BUILD (the ECO's folder), THREADS, and what flow/eco_route.tcl reads.
set -u -o pipefail
rounds=3
pins=$BUILD/5_eco_access.pins
nets=$BUILD/5_eco_access.nets
rm -f "$pins" "$nets" "$BUILD"/5_eco_r[0-9]*.odb
mkdir -p "$BUILD/logs"
# flow/eco_route.tcl reads <stem>_repair.odb beside its output <stem>.odb
ECO_UNROUTE_IN=$BUILD/5_eco_repair.odb ECO_UNROUTE_OUT=$BUILD/5_eco_r1_repair.odb \
    openroad -no_init -no_splash -exit -threads "$THREADS" eco/kit_unroute.tcl || exit 1
count=0
for round in $(seq 1 $rounds); do
    output=$BUILD/5_eco_r$round.odb
    if [ "$round" -gt 1 ]; then
        ECO_ACCESS_IN=$BUILD/5_eco_r1_repair.odb ECO_ACCESS_OUT=${output%.odb}_repair.odb \
            ECO_ACCESS_PINS=$pins ECO_ACCESS_NETS=$nets \
            openroad -no_init -no_splash -exit -threads "$THREADS" eco/kit_access.tcl || exit 1
        previous=$count
        count=$(wc -l < "$nets")
        echo "kit route round $round: $count nets on DRT-1231 pins lose their wires (round before: $previous)"
        if [ "$count" -le "$previous" ]; then
            echo "kit route: round $((round - 1)) named no new net" >&2
            exit 1
        fi
    fi
    log=$BUILD/logs/eco_route_$round.log
    echo "kit route round $round: $output"
    ( time ECO_OUTPUT=$output openroad -no_init -no_splash -exit -threads "$THREADS" flow/eco_route.tcl ) 2>&1 | tee "$log"
    if [ "${PIPESTATUS[0]}" -eq 0 ]; then
        mv "${output%.odb}.spef" "$BUILD/5_eco.spef"
        mv "$output" "$BUILD/5_eco.odb"
        echo "kit route: routed in round $round"
        exit 0
    fi
    # pins named in DRT-1231, as the database spells them (brackets escaped)
    found=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log")
    if [ -z "$found" ]; then
        echo "kit route: round $round failed without DRT-1231, see $log" >&2
        exit 1
    fi
    printf '%s\n' "$found" >> "$pins"
    echo "kit route: round $round stopped on DRT-1231 at $(printf '%s\n' "$found" | wc -l) pins"
done
echo "kit route: still stopped after $rounds rounds" >&2
exit 1
