#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# collect.sh
# Final files of each level copied into the hand-off
# ----------------------------------------------------------------------------
# collect.sh DIR SOURCE NAME [SOURCE NAME]...
# A NAME of - marks an input that is read later but not copied. Every source
# is looked for before anything is removed or copied, so a missing one
# leaves the hand-off folder as it was.
set -eu -o pipefail

dir=$1
shift
if [ $(($# % 2)) -ne 0 ]; then
    echo "collect.sh: sources and names must come in pairs" >&2
    exit 2
fi

# Inputs
missing=0
arguments=("$@")
for ((index = 0; index < ${#arguments[@]}; index += 2)); do
    source=${arguments[index]}
    if [ ! -s "$source" ]; then
        echo "handoff: missing $source, which the flow writes; build that stage first"
        missing=$((missing + 1))
    fi
done
if [ $missing -ne 0 ]; then
    echo "handoff: $missing inputs missing, nothing copied"
    exit 1
fi

# Copies
rm -rf "$dir/rast_tile" "$dir/rast_top" "$dir/logs" "$dir/MANIFEST.tsv" "$dir/READBACK.txt"
mkdir -p "$dir/logs"
for ((index = 0; index < ${#arguments[@]}; index += 2)); do
    source=${arguments[index]}
    name=${arguments[index + 1]}
    if [ "$name" = - ]; then
        echo "input  $source" >> "$dir/logs/collect.log"
        continue
    fi
    mkdir -p "$dir/$(dirname "$name")"
    cp -p "$source" "$dir/$name"
    echo "copied $source to $name" >> "$dir/logs/collect.log"
done
echo "handoff: $(grep -c '^copied' "$dir/logs/collect.log") files copied into $dir"
