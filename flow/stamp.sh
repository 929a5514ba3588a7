#!/bin/sh
# ============================================================================
# stamp.sh : content stamp of a stage's inputs
# ============================================================================

# Usage: stamp.sh STAMP FILE.. [-- WORD..]
# The stamp is rewritten only when the files' contents or the words change,
# so make redoes a stage on a change of content and never on a date alone.

stamp=$1
shift
files=""
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  files="$files $1"
  shift
done
[ "$1" = "--" ] && shift

for file in $files; do
  [ -f "$file" ] || { echo "stamp.sh: missing input $file" >&2; exit 1; }
done

mkdir -p "$(dirname "$stamp")"
sum=$( { sha256sum $files; echo "$*"; } | sha256sum | cut -d' ' -f1 )
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$sum" ]; then
  echo "$sum" > "$stamp"
fi
