#!/bin/sh
# Reference slice sources from a commit
set -eu

commit=$1
prefix=$2
out=$3

# Take the file list of the slice as it stood at that commit
rm -rf "$out"
mkdir -p "$out"
git show "$commit:designs/ems_slice.json" | jq -r '.files[]' | grep '^rtl/' > "$out/sources.txt"

# Copy each file out of git under the prefix
: > "$out/files.f"
while read -r file; do
  copy="$out/$prefix$(basename "$file")"
  git show "$commit:$file" > "$copy"
  echo "$copy" >> "$out/files.f"
done < "$out/sources.txt"

# Rename every module that the copies define, so that both slices can be compiled together.
# The cell models are not defined in these files and keep their names.
sed -n 's/^[[:space:]]*module[[:space:]]\{1,\}\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' $(cat "$out/files.f") | sort -u > "$out/modules.txt"
if [ ! -s "$out/modules.txt" ]; then
  echo "compare: no module found in the sources of $commit"
  exit 1
fi
sed "s/.*/s\/\\\\<&\\\\>\/$prefix&\/g/" "$out/modules.txt" > "$out/rename.sed"
sed -i -f "$out/rename.sed" $(cat "$out/files.f")

echo "$commit" > "$out/commit"
echo "compare: reference slice of $commit, $(wc -l < "$out/modules.txt") modules renamed with $prefix, in $out"
