#!/bin/sh
# ============================================================================
# stamp.sh : rewrite a stamp when its inputs' content changes
# ============================================================================

set -eu

if [ $# -lt 3 ]; then
    echo "stamp.sh: give a stamp, a settings line and at least one input" >&2
    exit 2
fi
stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
trap 'rm -f "$stamp.new"' EXIT

# The stamp keeps its date unless the settings or a sum change, so that make
# redoes a stage on new content and never on a new date alone.
{
    printf 'settings %s\n' "$settings"
    sha256sum -- "$@"
} > "$stamp.new"

if ! cmp -s "$stamp.new" "$stamp"; then
    mv "$stamp.new" "$stamp"
    echo "stamp.sh: $stamp changed"
fi
