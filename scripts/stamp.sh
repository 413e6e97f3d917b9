#!/bin/sh
# ============================================================================
# stamp.sh : content stamp of a stage's inputs
# ============================================================================

# Usage: stamp.sh STAMP SETTINGS FILE...
# The stamp holds the settings and the SHA-256 of each input file. It is
# rewritten only when that differs, so make reruns a stage on a change of
# content and never on a change of date.

set -e
stamp=$1
settings=$2
shift 2

fresh="$stamp.new"
{
  printf '%s\n' "$settings"
  sha256sum "$@"
} > "$fresh"

if cmp -s "$fresh" "$stamp"; then
  rm -f "$fresh"
else
  mv "$fresh" "$stamp"
fi
