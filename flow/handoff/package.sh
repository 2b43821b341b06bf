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
corners=$8
written=$9

cp "$gds" "$folder/$level.gds"

# mode constraints, one file a corner unless every corner has the same figures
for mode in $modes; do
  first=""
  same=1
  for corner in $corners; do
    file="$written/${level}_${mode}_$corner.sdc"
    if [ -z "$first" ]; then
      first=$file
    elif ! cmp -s <(tail -n +2 "$first") <(tail -n +2 "$file"); then
      same=0
    fi
  done
  if [ $same = 1 ]; then
    sed '1s/, [a-z]* corner$/, every corner/' "$first" > "$folder/${level}_$mode.sdc"
  else
    for corner in $corners; do
      cp "$written/${level}_${mode}_$corner.sdc" "$folder/"
    done
  fi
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
  echo "constraints  constraints/${level}_{${modes// /,}}.sdc read on $level.v at each corner, port delays as figures"
  echo "extraction   $rules"
  echo "written      $(date -u '+%Y-%m-%d %H:%M UTC')"
  echo
  (cd "$folder" && sha256sum $(ls | grep -v '^MANIFEST.txt$'))
} > "$folder/MANIFEST.txt"
