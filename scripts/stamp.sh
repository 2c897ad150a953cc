#!/usr/bin/env bash
# Content stamp of a stage's inputs
#
# The stamp is rewritten only when the inputs' names, contents or the named
# settings change, so a new checkout with new file dates rebuilds nothing.
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
next=$(mktemp)
for input in "$@"; do
  case $input in
    *=*) echo "setting $input" ;;
    *) [ -e "$input" ] || { echo "stamp: missing input $input" >&2; rm -f "$next"; exit 1; }
       echo "$(sha256sum < "$input" | cut -c1-64) $input" ;;
  esac
done > "$next"
if [ -f "$stamp" ] && cmp -s "$next" "$stamp"; then
  rm -f "$next"
else
  mv "$next" "$stamp"
  echo "stamp: $stamp changed"
fi
