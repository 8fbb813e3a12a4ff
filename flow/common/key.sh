#!/bin/sh
# ----------------------------------------------------------------------------
# key.sh
# Rewrites a stage key when its inputs change
# ----------------------------------------------------------------------------
# key.sh KEY FILE... [-- SETTING...]
# The key lists the hash of every input file, each setting and the tool
# versions. It is rewritten only when that list changes, so make reruns a
# stage on new content and never on a new file date.
set -eu
key=$1
shift

listing=$(
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        hash=$(sha256sum < "$1") || exit 1
        printf 'file %s %s\n' "${hash%% *}" "$1"
        shift
    done
    [ $# -gt 0 ] && shift
    for setting in "$@"; do
        printf 'setting %s\n' "$setting"
    done
    printf 'tool %s\n' "$(yosys -V)"
    printf 'tool openroad %s\n' "$(openroad -version)"
)

if [ ! -f "$key" ] || [ "$(cat "$key")" != "$listing" ]; then
    printf '%s\n' "$listing" > "$key"
fi
