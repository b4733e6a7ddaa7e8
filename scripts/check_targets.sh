#!/usr/bin/env bash
# Usage: scripts/check_targets.sh LAYOUT.def|LAYOUT.odb [EXTRA.lef ...]
set -o pipefail
if [ $# -lt 1 ] || [ ! -f "$1" ]; then
    echo "usage: $0 LAYOUT.def|LAYOUT.odb [EXTRA.lef ...]; no layout '${1:-}'" >&2
    exit 2
fi
repo=$(cd "$(dirname "$0")/.." && pwd)
layout=$(realpath "$1")
shift
lefs=()
for lef in "$@"; do
    lefs+=("$(realpath "$lef")")
done

# The top reads the partition's abstract, from the build folder unless given.
if [ ${#lefs[@]} -eq 0 ] && grep -q -m 1 '^DESIGN hj_engine ;' "$layout" 2>/dev/null; then
    lefs=("$repo/build/hj_partition/views/hj_partition.lef")
fi

export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
export TARGET_LAYOUT=$layout
export TARGET_LEFS="${lefs[*]}"
openroad -no_init -no_splash -exit -threads "${TARGET_THREADS:-2}" "$repo/scripts/check_targets.tcl" 2>&1 |
    grep -v -E '^\[(INFO|WARNING) (ODB|ORD)-'
