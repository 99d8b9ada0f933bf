#!/bin/sh
# a copy of a hand-off folder made of links to its views, with the third argument's view removed and
# the fourth's emptied
set -e
source=$1
target=$2
removed=$3
emptied=$4

mkdir -p "$target"
for view in "$source"/bcd*; do
  ln -s "$(readlink -f "$view")" "$target/$(basename "$view")"
done

if [ -n "$removed" ]; then
  rm "$target/$removed"
fi
if [ -n "$emptied" ]; then
  rm "$target/$emptied"
  : > "$target/$emptied"
fi
