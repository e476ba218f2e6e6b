#!/usr/bin/env bash
# Clock-path slew at each corner and mode against the SDC's limit
# usage: clock_slew.sh DATABASE
set -uo pipefail

export OWN_DB=${1:-}
threads=${THREADS:-4}
mkdir -p build/own

result() {
    echo "OWN clock_slew: $*" | tee build/own/clock_slew.txt
    [[ $1 == PASS ]]
    exit
}

[[ -n $OWN_DB && -s $OWN_DB ]] || result FAIL "missing input ${OWN_DB:-(no database named)}"
constraints=${OWN_SDC_DIR:-flow/constraints}
sdcs=($constraints/*.sdc)
[[ -s ${sdcs[0]} ]] || result FAIL "no SDC in $constraints"
if ! grep -hvE '^\s*#' "${sdcs[@]}" | grep -E 'set_max_transition' | grep -q -- '-clock_path'; then
    result FAIL "no clock-path slew limit is set (no set_max_transition -clock_path in ${sdcs[*]})"
fi

verdict=PASS
lines=()
for mode in func shift; do
    for corner in slow fast; do
        stem=clock_slew_${mode}_$corner
        rm -f build/own/$stem.txt
        OWN_MODE=$mode OWN_CORNER=$corner timeout 3600 openroad -exit -no_splash -threads "$threads" \
            scripts/own/clock_slew.tcl > build/own/$stem.log 2>&1
        line=$(cat build/own/$stem.txt 2>/dev/null)
        [[ -n $line ]] || line="OWN $stem: FAIL no result, see build/own/$stem.log"
        [[ $line == *": PASS "* ]] || verdict=FAIL
        lines+=("$mode $corner ${line#OWN $stem: }")
    done
done
joined=$(printf ' | %s' "${lines[@]}")
result $verdict "${joined:3}"
