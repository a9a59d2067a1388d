#!/usr/bin/env bash
# make signoff-1100: the 1.1 GHz grade from an empty build to GDS, each level
# signed off whole with the release bars, and the own checks on its final
# netlists, with the parts side by side where their inputs allow.
#
#   drop-in reference (base 1.1's floorplans)  beside  slice flow, closure ECO and views
#     -> slice sign-off  beside  top flow
#     -> top sign-off (after both)
#     -> own checks
#
# Each part is a make target with a fixed thread count, so that a part gives
# the same layout whatever else runs beside it; its output goes to
# build/logs/signoff-1100/PART.log. A part whose inputs failed is not run and
# counts as failed. The exit status is 1 if any part failed.
set -u
cd "$(dirname "$0")/../.."

MAKE_CMD=${MAKE:-make}
LOGS=build/logs/signoff-1100
FLOW_CORES=${FLOW_CORES:-8}
REFERENCE_CORES=${REFERENCE_CORES:-4}
RUN_CORES=${RUN_CORES:-4}
# The top's sign-off run has the machine to itself. A sign-off run's thread
# count changes only its time, never the layout.
TOP_RUN_CORES=${TOP_RUN_CORES:-12}
export SIGNOFF_RUN_FLAGS=${SIGNOFF_RUN_FLAGS:---release}
unset CLK_PERIOD_PS

mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.status

stamp() { date -u +%H:%M:%S; }

part() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "$(stamp) start $name: make $*"
    "$MAKE_CMD" --no-print-directory "$@" > "$LOGS/$name.log" 2>&1
    local status=$?
    echo "$status" > "$LOGS/$name.status"
    echo "$(stamp) end $name: exit $status after $(( ($(date +%s) - start) / 60 )) min"
    return "$status"
}

ok() {
    local name
    for name in "$@"; do
        [ "$(cat "$LOGS/$name.status" 2>/dev/null)" = 0 ] || return 1
    done
}

skip() {
    echo "$(stamp) not run $1: $2"
    echo skipped > "$LOGS/$1.status"
}

part reference reference-1100 NUM_CORES="$REFERENCE_CORES" &
reference=$!
part slice_build signoff-1100-slice-build NUM_CORES="$FLOW_CORES"
wait "$reference"

if ok slice_build reference; then
    part slice_signoff signoff-1100-slice-run SIGNOFF_CORES="$RUN_CORES" &
    slice_signoff=$!
else
    skip slice_signoff "the grade's slice or the reference was not built"
fi
if ok slice_build; then
    part top_build signoff-1100-top-build NUM_CORES="$FLOW_CORES"
else
    skip top_build "the grade's slice was not built"
fi
[ -n "${slice_signoff:-}" ] && wait "$slice_signoff"
# The top's sign-off reads the slice's whole run, so it waits for it.
if ok top_build reference slice_signoff; then
    part top_signoff signoff-1100-top-run SIGNOFF_CORES="$TOP_RUN_CORES"
else
    skip top_signoff "the grade's top, the reference or the slice's sign-off is missing"
fi
# The own checks read the sign-off runs' files.
if ok slice_build top_build; then
    part own_checks own-checks-1100
else
    skip own_checks "the grade was not built at both levels"
fi

status=0
echo "make signoff-1100 parts:"
for file in "$LOGS"/*.status; do
    name=$(basename "$file" .status)
    result=$(cat "$file")
    echo "  $name: $result"
    [ "$result" = 0 ] || status=1
done
exit "$status"
