#!/bin/bash
# usage: tools/gates_unit.sh UNIT UNGATED_RTL GATED_RTL OUT
# OUT must be a real path: eqcheck refuses a symbolic link on the way.
# A unit is a module, or MODULE:NAME for one of its parameter sets.
set -uo pipefail

unit=$1
module=${unit%%:*}
ungated_rtl=$(realpath "$2")
gated_rtl=$(realpath "$3")
out=$4/$unit
repo=$(pwd)
cuts=$(realpath "${GATES_CUTS:-tests/gates/cuts.tsv}")
library=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

parameters=$(awk -F'\t' -v unit="$unit" '$1 == unit {print $2}' tests/gates/units.tsv)
clocks=$(awk -F'\t' -v unit="$unit" '$1 == unit {print $3}' tests/gates/units.tsv)
resets=$(awk -F'\t' -v unit="$unit" '$1 == unit {print $4}' tests/gates/units.tsv)
if [ -z "$clocks" ]; then
    echo "$unit: not in tests/gates/units.tsv"
    exit 1
fi
[ "$parameters" = "-" ] && parameters=""
parameters=${parameters//,/ }

rm -rf "$out"
mkdir -p "$out"
: > "$out/result.tsv"

# both releases of the unit, each as netlist and reference
synthesize() {
    local files
    files="$1/dcc_pkg.sv $(ls "$1"/*.sv | grep -v '/dcc_pkg.sv$' | sort | tr '\n' ' ')"
    GATES_TOP=$module GATES_OUT=$out/$2 GATES_THREADS=1 GATES_PARAMETERS="$parameters" GATES_RTL="$files" \
        gatesyn "$repo/tools/gates_unit.tcl" > "$out/$2.log" 2>&1
}

if ! synthesize "$ungated_rtl" ungated || ! synthesize "$gated_rtl" gated; then
    printf '%s\tsynthesis\t5\t0\tsynthesis failed, see %s\n' "$unit" "$out" >> "$out/result.tsv"
    exit 1
fi

# job file lists: quoted names, and names held at a value
quoted() {
    local name list=""
    for name in $1; do list="$list, '$name'"; done
    echo "${list#, }"
}

held() {
    local name list=""
    for name in $1; do list="$list, $name: $2"; done
    echo "${list#, }"
}

# one proof: name, template, golden, candidate, hints, held inputs, and
# the options of the preparation (none, or the cuts with or without names)
prove() {
    local name=$1 template=$2 golden=$3 candidate=$4 hints=$5 constants=$6 prepare=$7
    local job=$out/$name
    mkdir -p "$job/in"
    cp "$golden" "$job/in/golden.v"
    cp "$out/ungated/reference.v.boxes" "$job/in/golden.v.boxes"
    cp "$candidate" "$job/in/candidate.v"
    [ -n "$hints" ] && cp -r "$hints" "$job/in/stages"
    if [ "$prepare" != none ]; then
        python3 "$repo/tests/gates/prepare_unit.py" --unit "$unit" --cuts "$cuts" \
            --golden "$job/in/golden.v" --candidate "$job/in/candidate.v" ${prepare#cuts} > "$job/prepare.log" 2>&1 \
            || { printf '%s\t%s\t5\t0\tpreparation failed: %s\n' "$unit" "$name" "$(tail -1 "$job/prepare.log")" >> "$out/result.tsv"; return; }
    fi
    sed -e "s|@TOP@|$module|" -e "s|@LIBRARY@|$library|" -e "s|@CLOCKS@|$(quoted "$clocks")|" \
        -e "s|@CONSTANTS@|$constants|" -e "s|@RESETS@|$(held "$resets" 0)|" -e '/^constants: {}$/d' \
        "$repo/tools/$template" > "$job/job.yaml"
    [ -n "$hints" ] && echo "hints: ['in/stages']" >> "$job/job.yaml"

    local start=$SECONDS status
    (cd "$job" && eqcheck --config job.yaml > run.log 2>&1)
    status=$?
    local verdict
    verdict=$(grep -h "Verdict:" "$job/equivalence.log" 2>/dev/null | tail -1 | sed 's/.*Verdict: //' | cut -c1-160)
    if [ "$status" -ne 0 ]; then
        local points
        points=$(grep -h "diagnosis: points that differ" "$job/equivalence.log" 2>/dev/null | head -1 | sed 's/.*diagnosis: //' | cut -c1-200)
        [ -n "$points" ] && verdict="$verdict; $points"
    fi
    printf '%s\t%s\t%s\t%s\t%s\n' "$unit" "$name" "$status" "$((SECONDS - start))" "${verdict:-no verdict}" >> "$out/result.tsv"
}

gated_inputs="scan_en: 0"
resets_off=$(held "$resets" 1)

# register by register: each register's load against its twin, the
# resets held off, since a gate that is open in reset loads data that
# the clear overrides
prove registers gates_registers.yaml.in "$out/ungated/netlist.v" "$out/gated/netlist.v" "" \
    "$gated_inputs, $resets_off" "cuts --register-names"

# the ports and the reset, from a reset on, against the ungated RTL
prove from_reset gates_reset.yaml.in "$out/ungated/reference.v" "$out/gated/netlist.v" "$out/gated/stages" \
    "$gated_inputs" cuts

# each netlist against its own RTL, with nothing cut
prove netlist_${GATES_BEFORE:-1.1} gates_reset.yaml.in "$out/ungated/reference.v" "$out/ungated/netlist.v" "$out/ungated/stages" \
    "" none
prove netlist_${GATES_AFTER:-1.2} gates_reset.yaml.in "$out/gated/reference.v" "$out/gated/netlist.v" "$out/gated/stages" \
    "$gated_inputs" none

! awk -F'\t' '$3 != 0' "$out/result.tsv" | grep -q .
