#!/usr/bin/env bash
# One stage of a release run, skipped when it passed before on inputs of the same content
# usage: stage.sh NAME [-i INPUTS] [-o OUTPUTS] [-c CLEAN] [-k TEXT] [-a] -- COMMAND...
set -uo pipefail
shopt -s nullglob

name=$1
shift
inputs=() outputs=() cleans=() keys=() always=0
while (($#)) && [[ $1 != -- ]]; do
    case $1 in
        # files, folders and patterns whose content keys the stage
        -i) read -ra words <<< "$2"; inputs+=("${words[@]}"); shift 2 ;;
        # files that a skip needs, and that a run must write
        -o) read -ra words <<< "$2"; outputs+=("${words[@]}"); shift 2 ;;
        # the stage's own results, removed before it runs
        -c) read -ra words <<< "$2"; cleans+=("${words[@]}"); shift 2 ;;
        # text for the key, such as tool versions
        -k) keys+=("$2"); shift 2 ;;
        # checks: run every time, no stamp
        -a) always=1; shift ;;
        *) echo "stage $name: unknown option $1"; exit 2 ;;
    esac
done
shift
(($#)) || { echo "stage $name: no command"; exit 2; }

# make -n runs a line that holds $(MAKE), so this script prints the stage and stops there.
flags=${MAKEFLAGS:-}
flags=${flags%% *}
if [[ $flags != -* && $flags == *n* ]]; then
    echo "stage $name:$(printf ' %q' "$@")"
    exit 0
fi

stamps=build/stamps
stamp=$stamps/$name.sha256
running=$stamps/$name.running
mkdir -p $stamps

now() { date -u +%FT%TZ; }

log() {
    printf '%-16s %-8s %s  %s  %6s s  %s\n' "$name" "$1" "$2" "$3" "$4" "$5" >> build/stages.log
    echo "stage $name: $1 ($4 s) $5"
}

# A marker left from an earlier start means that run was stopped before the stage ended.
if [[ -e $running ]]; then
    log stopped "$(cat $running)" "-" "-" "found at the next start"
    rm -f $running
fi

start=$(now)
seconds=$SECONDS

paths=()
for pattern in "${inputs[@]}"; do
    matches=($pattern)
    ((${#matches[@]})) || { log failed "$start" "$(now)" 0 "missing input $pattern"; exit 1; }
    paths+=("${matches[@]}")
done
# key: the command, the texts and every input file's path and content
key=$({
    printf 'command'; printf ' %q' "$@"; printf '\n'
    printf 'key %s\n' "${keys[@]}"
    for path in "${paths[@]}"; do
        find -L "$path" -type f -print0 | LC_ALL=C sort -z | xargs -0 -r sha256sum
    done
} | sha256sum | cut -c1-64) || { log failed "$start" "$(now)" 0 "inputs could not be read"; exit 1; }

missing() {
    local path
    for path in "${outputs[@]}"; do
        [[ -s $path ]] || { echo "$path"; return 0; }
    done
    return 1
}

if ((!always)) && [[ $key == "$(cat $stamp 2>/dev/null)" ]] && ! missing > /dev/null; then
    log skipped "$start" "$(now)" 0 "key ${key:0:12} as in $stamp"
    exit 0
fi

# A stage that runs starts from none of its own results, so that the flow's make cannot take a
# file that a stopped step left half written, or one made from other inputs, for a finished one.
rm -f $stamp
echo "$start" > $running
for pattern in "${cleans[@]}"; do
    [[ $pattern == build/?* ]] || { log failed "$start" "$(now)" 0 "will not remove $pattern outside build/"; exit 1; }
    rm -rf -- $pattern
done

# The command sees only its own arguments: settings given to the make that called this script
# would reach it through MAKEFLAGS without being part of the key.
env -u MAKEFLAGS -u MFLAGS "$@"
status=$?
if ((status == 0)) && output=$(missing); then
    echo "stage $name: the command passed but did not write $output"
    status=1
fi
end=$(now)
# The stamp is written last, so a stage stopped at any point before has none.
if ((status == 0)); then
    ((always)) || echo "$key" > $stamp
    log ran "$start" "$end" $((SECONDS - seconds)) "key ${key:0:12}"
else
    log failed "$start" "$end" $((SECONDS - seconds)) "exit $status"
fi
rm -f $running
exit $status
