#!/bin/sh
# Content stamp of a stage's inputs
# Usage: stamp.sh STAMP FILE...
# The stamp is rewritten only when the hash of the files' contents changes,
# so make reruns a stage on a change of content, never on a touch.
stamp=$1
shift
for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp: missing input $file" >&2
        exit 1
    fi
done
new=$(sha256sum "$@" | sha256sum | cut -c1-64)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$new" ]; then
    mkdir -p "$(dirname "$stamp")"
    echo "$new" > "$stamp"
    echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
fi
