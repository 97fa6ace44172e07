#!/bin/sh
set -e
stamp=$1
sections=$2
extra=$3
shift 3

# Hashes of the input files, of the stage's sections of the settings and of the
# tool versions and options. A section counts when its whole name, one word or
# more (CLOCK TREE), stands in the list. The stamp is rewritten only when one
# of them changes.

mkdir -p "$(dirname "$stamp")"
{
  sha256sum "$@"
  awk -v list=" $sections " '
    /^# [A-Z][A-Z ]*$/ { inside = index(list, " " substr($0, 3) " ") > 0 }
    inside' flow/settings.tcl | sha256sum | sed "s|-\$|settings:$sections|"
  printf '%s\n' "$extra" | sha256sum | sed 's|-$|options|'
} > "$stamp.new"

if cmp -s "$stamp.new" "$stamp"; then
  rm "$stamp.new"
else
  mv "$stamp.new" "$stamp"
  echo "inputs of $(basename "$stamp" .sha256) changed"
fi
