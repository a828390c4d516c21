#!/bin/sh
# ----------------------------------------------------------------------------
# stamp.sh    Content stamp for make, rewritten only on change
# ----------------------------------------------------------------------------
# Usage: scripts/stamp.sh STAMP FILE...
# STAMP receives the SHA-256 of every FILE's content and name. It is rewritten
# only when that sum changes, so a rule that depends on STAMP is redone when
# its inputs' content changes and not when only their dates do.
set -eu

stamp=$1
shift

for file in "$@"; do
    if [ ! -f "$file" ]; then
        echo "stamp.sh: missing input $file" >&2
        exit 1
    fi
done

mkdir -p "$(dirname "$stamp")"
new=$(for file in "$@"; do printf '%s  ' "$file"; sha256sum < "$file"; done | sha256sum | cut -d' ' -f1)

if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$new" ]; then
    exit 0
fi
echo "$new" > "$stamp"
