#!/bin/bash
# ----------------------------------------------------------------------
# start.sh    rebuilt B2 top against its release manifest
# ----------------------------------------------------------------------

# start.sh MANIFEST NAME=FILE...
# Every file is compared whole. None of them carries a write date: the
# stream writes zero time fields into the GDS, and the netlist has no
# date line.
set -euo pipefail
manifest=$1
shift

refuse() {
  echo "start: refused, $1"
  exit 1
}

[ -s "$manifest" ] || refuse "no manifest $manifest"
head -n 1 "$manifest" | grep -q '^file  *bytes  *sha256$' || refuse "$manifest has no header line"

for pair in "$@"; do
  name=${pair%%=*}
  file=${pair#*=}
  [ -s "$file" ] || refuse "$file is missing or empty"
  line=$(awk -v name="$name" '$1 == name' "$manifest")
  [ -n "$line" ] || refuse "$manifest names no $name"
  read -r _ bytes hash <<< "$line"
  [[ $bytes =~ ^[0-9]+$ && $hash =~ ^[0-9a-f]{64}$ ]] || refuse "unread line of $manifest: $line"
  size=$(stat -c %s "$file")
  sum=$(sha256sum "$file" | cut -d ' ' -f 1)
  if [ "$size" != "$bytes" ] || [ "$sum" != "$hash" ]; then
    refuse "$file ($size bytes, $sum) is not the released $name ($bytes bytes, $hash)"
  fi
  echo "start: $file is the released $name ($bytes bytes, $hash)"
done
echo "start: the rebuilt base is the one that $manifest names"
