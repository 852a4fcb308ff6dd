#!/usr/bin/env bash
# =============================================================================
# ci_steps.sh : run the integration checks and count them
# =============================================================================

set -uo pipefail

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failures=()

# Each step runs to the end; a failing step fails the run
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "   FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
        tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
    fi
}

# Tools from the machine image
step tools bash -c 'for tool in yosys openroad sta verilator iverilog klayout signoff python3; do command -v $tool || exit 1; done'

# Cell list, skew-loss check and model
step cell-list make test-cell-list
step skew-loss-check make test-skew-loss
step model-unit python3 -m unittest model/test_model.py

# Python flow scripts compile
step python-scripts python3 -c "import ast, sys; [ast.parse(open(name).read(), name) for name in sys.argv[1:]]" flow/openroad/antenna_lef.py flow/openroad/wire_shapes.py scripts/handoff_manifest.py scripts/check_clock_views.py scripts/compare_views.py scripts/antenna_gds.py

# The views' clock-tree check on its committed excerpts
step clock-views make test-clock-views

# The stricter antenna check on its small generated case
step antenna-gds-check make test-antenna-gds

# The floorplan document's derived outline bounds
step outline-bounds python3 scripts/outline_bounds.py --check

# Function: lock, design, bench, coverage and mutants of the top, which tests every partition where it stands
step signoff-function signoff run signoff/parana_rpd.toml --only lock,design,bench,coverage,mutants -j "$threads" --out "$log_dir/function"

# ECO 2's function: the patched RTL, model and bench in a copy, judged by
# ECO 2's configuration
step eco2-source make eco2-source eco2-design
step eco2-function signoff run signoff/parana_rpd_eco2.toml --only lock,design,bench -j "$threads" --out "$log_dir/eco2_function"

# Partition through global placement and stitching, and the floorplan and scan targets
step partition-place make THREADS="$threads" build/rpd_part/5_scan_stitch.odb
step partition-floorplan-check make THREADS="$threads" check-floorplan-rpd_part DATABASE=build/rpd_part/5_scan_stitch.odb
step partition-spare-fault make THREADS="$threads" test-spare-reach

# Constraints of every level
step early-rpd_part make THREADS="$threads" early-rpd_part
step early-parana_rpd make THREADS="$threads" early-parana_rpd

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
