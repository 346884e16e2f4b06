#!/bin/bash
# Content stamp
# Rewrites the stamp only when the contents of the files differ from what it holds, so that make redoes a
# stage when its inputs change and not when only their dates do.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
new=$(sha256sum "$@")
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
    exit 0
fi
printf '%s\n' "$new" > "$stamp"
echo "content_stamp: the inputs of $(basename "$stamp") changed"
