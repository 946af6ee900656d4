#!/usr/bin/env bash
# Stage stamp

set -euo pipefail
stamp=$1
saved=$2
previous=${3:-}
stage=$(basename "$stamp")
mkdir -p "$(dirname "$stamp")"

# Start a dry run's stamp from the saved one
if [ "$stamp" != "$saved" ]; then
    rm -f "$stamp"
    if [ -e "$saved" ]; then
        cp -p "$saved" "$stamp"
    fi
fi

# Rerun after an earlier stage that reruns in a dry run
# That stage's output is known only once it has run, so this stage is taken to rerun as well.
read -r output _ <<< "$STAMP_FILES"
if [ -n "$previous" ] && { [ ! -e "$output" ] || [ "$previous" -nt "$output" ]; }; then
    echo "stamp: $stage reruns after $(basename "$previous")"
    touch "$stamp"
    exit 0
fi

# List the settings and the digest of every file
{
    printf '%s\n' "$STAMP_SETTINGS" | sed -e 's/^ //' -e '/^$/d'
    md5sum $STAMP_FILES
} > "$stamp.new"

# Keep the stamp while its content holds
if cmp -s "$stamp.new" "$stamp"; then
    rm "$stamp.new"
    exit 0
fi

# Name what changed and renew the stamp
if [ -e "$stamp" ]; then
    mapfile -t changed < <(diff "$stamp" "$stamp.new" | sed -nE 's/^[<>] ([0-9a-f]+  )?([^=]*).*/\2/p' | sort -u)
    more=""
    if [ ${#changed[@]} -gt 6 ]; then
        more=" and $(( ${#changed[@]} - 6 )) more"
    fi
    echo "stamp: $stage reruns, changed ${changed[*]:0:6}$more"
else
    echo "stamp: $stage reruns, no stamp yet"
fi
mv "$stamp.new" "$stamp"
