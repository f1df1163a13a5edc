#!/bin/bash
# Runs the protocol models with rumur: every "-- run" line of each model, or only the runs named
set -eu -o pipefail

cd "${0%/*}/.."
build=${MODEL_BUILD:-build/murphi}

if ! command -v rumur > /dev/null; then
    echo "model: rumur is not installed (apt package rumur)" >&2
    exit 1
fi
mkdir -p "$build"

runs=0
for model in model/murphi/*.m; do
    while IFS= read -r line; do
        name=${line%%:*}
        rest=${line#*: }
        expect=${rest#*=> }
        edits=${rest%%=>*}
        if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
            continue
        fi

        # constant changes, each of which must name a constant of the model
        script=
        for edit in $edits; do
            constant=${edit%=*}
            if ! grep -q "^  $constant : .*;" "$model"; then
                echo "model $name: no constant $constant in $model" >&2
                exit 1
            fi
            script+="s/^  $constant : .*;/  $constant : ${edit#*=};/;"
        done
        sed "$script" "$model" > "$build/$name.m"

        # Failing runs use one thread so that they stop at the same counterexample every time.
        passing=false
        threads=1
        if [ "$expect" = "No error found" ]; then
            passing=true
            threads=4
        fi
        rumur --threads $threads --deadlock-detection off "$build/$name.m" -o "$build/$name.c"
        cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

        status=0
        env time -f '%e s' -o "$build/$name.time" "$build/$name" > "$build/$name.log" || status=$?
        if ! grep -qF "$expect" "$build/$name.log" || { $passing && [ $status != 0 ]; } \
            || { ! $passing && [ $status = 0 ]; }; then
            echo "model $name: expected '$expect', exit status $status, see $build/$name.log" >&2
            exit 1
        fi
        states=$(sed -n 's/^\t\([0-9]*\) states, .*/\1/p' "$build/$name.log")
        echo "model $name: $expect, $states states, $(tail -n 1 "$build/$name.time")"
        runs=$((runs + 1))
    done < <(sed -n 's/^-- run //p' "$model")
done

if [ $runs = 0 ]; then
    echo "model: no run found" >&2
    exit 1
fi
