#!/bin/bash
# GDS, mode constraints and manifest of a level's hand-off folder
set -eo pipefail

level=$1
folder=$2
database=$3
gds=$4
model_sdc=$5
rules=$6
modes=$7

cp "$gds" "$folder/$level.gds"

# mode constraints and the files that they source from their own folder
for mode in $modes; do
  cp "constraints/${level}_$mode.sdc" "$folder/"
done
sourced=$(sed -n 's/^source \[file join \[file dirname \[info script\]\] \(.*\)\]$/\1/p' "$folder"/*.sdc | sort -u)
for file in $sourced; do
  cp "constraints/$file" "$folder/"
done

checkout=$(git rev-parse HEAD)
if ! git diff --no-ext-diff --quiet HEAD; then
  checkout="$checkout, with uncommitted changes"
fi

{
  echo "Hand-off views of $level"
  echo
  echo "checkout     $checkout"
  echo "database     $database"
  echo "             sha256 $(sha256sum < "$database" | cut -d' ' -f1)"
  echo "GDS          $gds"
  echo "timing model constraints/$model_sdc without its set_driving_cell lines"
  echo "extraction   $rules"
  echo "written      $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo
  (cd "$folder" && sha256sum $(ls | grep -v '^MANIFEST.txt$'))
} > "$folder/MANIFEST.txt"
