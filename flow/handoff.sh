#!/bin/bash
# ----------------------------------------------------------------------
# handoff.sh    hand-off folder of one level with its manifest
# ----------------------------------------------------------------------

# handoff.sh FOLDER TOP 'MODES' FILE...
set -euo pipefail
folder=$1
top=$2
modes=$3
shift 3

fail() {
  echo "handoff: $folder: $1"
  exit 1
}

# Copies under the level's name
rm -rf "$folder"
mkdir -p "$folder"
for file in "$@"; do
  name=$(basename "$file")
  case $name in
    finish.*) name=$top.${name#finish.} ;;
  esac
  [ -e "$folder/$name" ] && fail "two files named $name"
  cp "$file" "$folder/$name"
done

# Exactly the expected views, none empty
expected="$top.gds $top.v $top.lef $top.spef"
for corner in SS TT FF; do
  expected="$expected ${top}_$corner.lib"
done
for mode in $modes; do
  expected="$expected $top.$mode.sdc"
done
for name in $expected; do
  [ -s "$folder/$name" ] || fail "$name is missing or empty"
done
count=$(find "$folder" -type f | wc -l)
[ "$count" -eq "$(wc -w <<< "$expected")" ] || fail "$count files where $(wc -w <<< "$expected") are expected"

# Each view names the level
grep -q "^module $top " "$folder/$top.v" || fail "$top.v has no module $top"
grep -q "^MACRO $top\$" "$folder/$top.lef" || fail "$top.lef has no macro $top"
grep -q "^\*DESIGN \"$top\"" "$folder/$top.spef" || fail "$top.spef is not the parasitics of $top"
for corner in SS TT FF; do
  grep -q "^library (${top}_$corner)" "$folder/${top}_$corner.lib" || fail "${top}_$corner.lib is not library ${top}_$corner"
  grep -q "cell (\"$top\")" "$folder/${top}_$corner.lib" || fail "${top}_$corner.lib has no cell $top"
done

# Manifest
manifest=$folder/manifest.txt
{
  printf '%-24s %12s  %s\n' file bytes sha256
  for name in $(printf '%s\n' $expected | sort); do
    printf '%-24s %12d  %s\n' "$name" "$(stat -c %s "$folder/$name")" "$(sha256sum "$folder/$name" | cut -d ' ' -f 1)"
  done
} > "$manifest.new"
mv "$manifest.new" "$manifest"

echo "$folder"
cat "$manifest"
