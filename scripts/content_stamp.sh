#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# content_stamp.sh : rewrite a stamp when its inputs' content changes
# ---------------------------------------------------------------------------
# The stamp holds the sha256 of every input and is rewritten only when one
# changes, so a stage that depends on it reruns on content, not on a date.
set -euo pipefail

stamp=$1
shift
for file in "$@"; do
    if [[ ! -f $file ]]; then
        echo "content_stamp: missing input $file" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$stamp")"
new=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$new"' EXIT
sha256sum "$@" > "$new"

if [[ -f $stamp ]] && cmp -s "$new" "$stamp"; then
    exit 0
fi
mv "$new" "$stamp"
trap - EXIT
