#!/usr/bin/env bash
# make signoff: the three revisions from an empty build to GDS, each level
# signed off whole, and the own checks on each revision, with the parts side
# by side where their inputs allow.
#
#   slice flow, closure ECO and views (base)
#     -> slice sign-off (base)
#     -> top flow (base) -> top sign-off (base)
#     -> slice ECO and its views -> slice sign-off (ECO)
#   top flow (base) and slice ECO -> top ECO -> top sign-off (ECO)
#   top flow (base) -> top metal-only change -> top sign-off (drop flag)
#   both base sign-off runs -> own checks (base)
#   both ECO sign-off runs -> own checks (ECO)
#   base slice and drop flag top sign-off runs -> own checks (drop flag)
#
# Every sign-off run here is a release run (signoff run --release: the
# release bars, nothing may be open), so that this one run both signs off
# and releases the five configurations.
#
# Each part is a make target with a fixed thread count, so that a part gives
# the same layout whatever else runs beside it; its output goes to
# build/logs/signoff/PART.log, and this script prints when each part starts
# and ends. A part whose inputs failed is not run and counts as failed. The
# exit status is 1 if any part failed.
set -u
cd "$(dirname "$0")/../.."

MAKE_CMD=${MAKE:-make}
LOGS=build/logs/signoff
# Threads of each kind of part: a flow, and a sign-off run beside others.
FLOW_CORES=${FLOW_CORES:-8}
ECO_CORES=${ECO_CORES:-4}
ECO_TOP_CORES=${ECO_TOP_CORES:-6}
RUN_CORES=${RUN_CORES:-4}
# The revised top's sign-off run is the last part but the own checks, and by
# then at most the drop flag top's run is beside it. A sign-off run's thread
# count changes only its time, never the layout.
ECO_TOP_RUN_CORES=${ECO_TOP_RUN_CORES:-10}
export SIGNOFF_RUN_FLAGS=${SIGNOFF_RUN_FLAGS:---release}
METAL_CORES=${METAL_CORES:-4}

mkdir -p "$LOGS"
rm -f "$LOGS"/*.log "$LOGS"/*.status

stamp() { date -u +%H:%M:%S; }

# part NAME TARGET [VARIABLE=VALUE ...]: run one make target, log it, keep
# its exit status in NAME.status.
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

# ok NAME...: every named part ended with exit status 0.
ok() {
    local name
    for name in "$@"; do
        [ "$(cat "$LOGS/$name.status" 2>/dev/null)" = 0 ] || return 1
    done
}

# skip NAME REASON: a part not run because its inputs failed.
skip() {
    echo "$(stamp) not run $1: $2"
    echo skipped > "$LOGS/$1.status"
}

# BASE SLICE
part slice_build signoff-slice-build NUM_CORES="$FLOW_CORES"

if ok slice_build; then
    part slice_signoff signoff-slice-run SIGNOFF_CORES="$RUN_CORES" &
    slice_signoff=$!
    part top_build signoff-top-build NUM_CORES="$FLOW_CORES" &
    top_build=$!
    part eco_slice_build signoff-eco-slice-build NUM_CORES="$ECO_CORES" &
    eco_slice_build=$!

    wait "$eco_slice_build"
    if ok eco_slice_build; then
        part eco_slice_signoff signoff-eco-slice-run SIGNOFF_CORES="$RUN_CORES" &
        eco_slice_signoff=$!
    else
        skip eco_slice_signoff "the revised slice was not built"
    fi

    wait "$top_build"
    if ok top_build; then
        part top_signoff signoff-top-run SIGNOFF_CORES="$RUN_CORES" &
        top_signoff=$!
    else
        skip top_signoff "the base top was not built"
    fi
    if ok top_build; then
        (
            part metal_top_build signoff-metal-top-build NUM_CORES="$METAL_CORES" &&
                part metal_top_signoff signoff-metal-top-run SIGNOFF_CORES="$METAL_CORES" ||
                { ok metal_top_build || skip metal_top_signoff "the drop flag top was not built"; }
        ) &
        metal_top=$!
    else
        skip metal_top_build "the base top was not built"
        skip metal_top_signoff "the drop flag top was not built"
    fi
    if ok top_build eco_slice_build; then
        part eco_top_build signoff-eco-top-build NUM_CORES="$ECO_TOP_CORES"
        if ok eco_top_build; then
            part eco_top_signoff signoff-eco-top-run SIGNOFF_CORES="$ECO_TOP_RUN_CORES" &
            eco_top_signoff=$!
        else
            skip eco_top_signoff "the revised top was not built"
        fi
    else
        skip eco_top_build "the base top or the revised slice was not built"
        skip eco_top_signoff "the revised top was not built"
    fi

    wait "$slice_signoff"
    [ -n "${top_signoff:-}" ] && wait "$top_signoff"
    # The own checks read the sign-off runs' files, so they wait for those
    # runs, whatever their verdicts.
    if ok slice_build top_build; then
        part own_checks own-checks &
        own_checks=$!
    else
        skip own_checks "the base top was not built"
    fi

    [ -n "${metal_top:-}" ] && wait "$metal_top"
    if ok slice_build metal_top_build; then
        part own_checks_metal own-checks-metal &
        own_checks_metal=$!
    else
        skip own_checks_metal "the drop flag top was not built"
    fi

    [ -n "${eco_slice_signoff:-}" ] && wait "$eco_slice_signoff"
    [ -n "${eco_top_signoff:-}" ] && wait "$eco_top_signoff"
    if ok eco_slice_build eco_top_build; then
        part own_checks_eco own-checks-eco
    else
        skip own_checks_eco "the revision was not built at both levels"
    fi
    [ -n "${own_checks:-}" ] && wait "$own_checks"
    [ -n "${own_checks_metal:-}" ] && wait "$own_checks_metal"
else
    for name in slice_signoff top_build top_signoff eco_slice_build eco_slice_signoff eco_top_build eco_top_signoff \
        metal_top_build metal_top_signoff own_checks own_checks_eco own_checks_metal; do
        skip "$name" "the base slice was not built"
    done
fi

status=0
echo "make signoff parts:"
for file in "$LOGS"/*.status; do
    name=$(basename "$file" .status)
    result=$(cat "$file")
    echo "  $name: $result"
    [ "$result" = 0 ] || status=1
done
exit "$status"
