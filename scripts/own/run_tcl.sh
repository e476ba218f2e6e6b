#!/usr/bin/env bash
# Runs one own openroad check (Tcl, or Python with odb) and passes on its summary line
# usage: run_tcl.sh NAME (with OWN_DB and the check's other variables in the environment)
set -uo pipefail

name=$1
mkdir -p build/own
rm -f build/own/$name.txt
command -v openroad >/dev/null || { echo "OWN $name: FAIL no openroad on PATH" | tee build/own/$name.txt; exit 1; }
script=scripts/own/$name.tcl
python=
if [[ -f scripts/own/$name.py ]]; then
    script=scripts/own/$name.py
    python=-python
fi
timeout 3600 openroad $python -exit -no_splash -threads "${THREADS:-4}" $script > build/own/$name.log 2>&1
status=$?
line=$(cat build/own/$name.txt 2>/dev/null)
if [[ -z $line ]]; then
    line="OWN $name: FAIL openroad exit $status without a result, see build/own/$name.log"
    echo "$line" > build/own/$name.txt
fi
echo "$line"
[[ $status -eq 0 && $line == "OWN $name: PASS "* ]]
