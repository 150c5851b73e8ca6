#!/bin/bash
# ----------------------------------------------------------------------------
# revision_b.sh  Copy of the RTL and benches with revision B applied
# ----------------------------------------------------------------------------
set -euo pipefail

copy=build/revision_b
rm -rf "$copy"
mkdir -p "$copy"
cp -r rtl tb designs "$copy"/

# Patches apply in name order from the copy's root
count=0
for patch in eco/revision_b/*.patch; do
    [ -e "$patch" ] || continue
    patch -s -d "$copy" -p1 --no-backup-if-mismatch -r - < "$patch"
    count=$((count + 1))
done
if [ "$count" -eq 0 ]; then
    echo "revision_b.sh: no patch in eco/revision_b" >&2
    exit 1
fi

# The copy's design files name the copy's sources
sed -i "s#\"\\(rtl\\|tb\\)/#\"$copy/\\1/#" "$copy"/designs/*.json
echo "revision B in $copy: $count patches applied"
