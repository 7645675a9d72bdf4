#!/usr/bin/env bash
# ============================================================================
# ci.sh: landing checks with one result line per step
# ============================================================================

set -uo pipefail

cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
export THREADS=$jobs
logs=build/ci
levels=(vpi_partition_north vpi_partition_east vpi_top)
passed=0
failed=0

mkdir -p "$logs"
rm -f "$logs/summary.txt"

# A step that fails does not stop the run, so that one landing reports
# every failure. Its log stays in build/ci.
step() {
    local name=$1
    shift
    local log=$logs/$name.log
    local start=$SECONDS
    echo "----- $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "pass  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL  $name ($((SECONDS - start)) s), log $log"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

# ----------------------------------------------------------------------------
# Locked files
# ----------------------------------------------------------------------------

step lock signoff lock

# ----------------------------------------------------------------------------
# Design and bench
# ----------------------------------------------------------------------------

for level in "${levels[@]}"; do
    step "$level-bench" signoff run "signoff/$level.toml" --only lock,design,bench,coverage,mutants \
        --out "$logs/$level-bench" -j "$jobs"
done

# ----------------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------------

step pytest python3 -m pytest -q tests

# ----------------------------------------------------------------------------
# Flow through global placement and equivalence
# ----------------------------------------------------------------------------

step flow make ci-flow
step equivalence make equivalence-ci

# ----------------------------------------------------------------------------
# Constraints before routing
# ----------------------------------------------------------------------------

step place-vpi_partition_north make build/vpi_partition_north/place.def
step synth-vpi_partition_east make synth-vpi_partition_east
step synth-vpi_top make synth-vpi_top

step early-vpi_partition_north signoff run signoff/vpi_partition_north.toml \
    --early build/vpi_partition_north/place.def --out "$logs/vpi_partition_north-early" -j "$jobs"
step early-vpi_partition_east signoff run signoff/vpi_partition_east.toml \
    --early build/vpi_partition_east/synth.v --out "$logs/vpi_partition_east-early" -j "$jobs"
step early-vpi_top signoff run signoff/vpi_top.toml \
    --early build/vpi_top/synth.v --out "$logs/vpi_top-early" -j "$jobs"

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

step floorplan python3 scripts/check_floorplan.py build/vpi_partition_north/place.def \
    flow/vpi_partition_north/config.mk

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

echo "$passed passed, $failed failed" | tee "$logs/summary.txt"
[ "$failed" -eq 0 ]
