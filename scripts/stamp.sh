#!/usr/bin/env bash
# Content stamp of a stage's inputs
#
# The stamp is rewritten only when the inputs' names, contents or the named
# settings change, so a new checkout with new file dates rebuilds nothing. An
# input FILE@Section stands for one section of a settings file: the paragraph
# that begins with the comment line "# Section" (underscores read as spaces).
set -euo pipefail
stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
next=$(mktemp)
for input in "$@"; do
  case $input in
    *=*) echo "setting $input" ;;
    *@*) file=${input%@*}
         heading="# ${input#*@}"
         heading=${heading//_/ }
         [ -e "$file" ] || { echo "stamp: missing input $file" >&2; rm -f "$next"; exit 1; }
         section=$(awk -v heading="$heading" 'BEGIN { RS = "" } { split($0, lines, "\n"); if (lines[1] == heading) print }' "$file")
         [ -n "$section" ] || { echo "stamp: no section '$heading' in $file" >&2; rm -f "$next"; exit 1; }
         echo "$(printf '%s\n' "$section" | sha256sum | cut -c1-64) $input" ;;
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
