#!/bin/bash
# ----------------------------------------------------------------------
# case.sh    prepares one bad input of the reset simulation
# ----------------------------------------------------------------------

# case.sh CASE.sed FOLDER
# Writes the edited file, its file list and case.env into FOLDER, and
# fails where the case cannot be applied.

set -eu

case_file=$1
folder=$2

field() {
  sed -n "s/^# $1  *//p" "$case_file"
}

file=$(field file)
level=$(field level)
plusargs=$(field run)
expect=$(field expect)

for name in file level expect; do
  if [ -z "${!name}" ]; then
    echo "$case_file: no '# $name' line"
    exit 1
  fi
done

list=tests/reset/$level.f
if [ ! -f "$list" ] || ! grep -qx "$file" "$list"; then
  echo "$case_file: $file is not in $list"
  exit 1
fi

# Edited copy, which must differ from the original
mkdir -p "$folder"
copy=$folder/$(basename "$file")
sed -f "$case_file" "$file" > "$copy"
if cmp -s "$file" "$copy"; then
  echo "$case_file: leaves $file unchanged"
  exit 1
fi

# File list with the copy in place of the original
sed "s#^$file\$#$copy#" "$list" > "$folder/files.f"

{
  printf 'case_top=%q\n' "${level}_reset_tb"
  printf 'case_plusargs=%q\n' "$plusargs"
  printf 'case_expect=%q\n' "$expect"
} > "$folder/case.env"
