#!/bin/bash
# ----------------------------------------------------------------------------
# revision_b.sh  Copy of the RTL and benches with revision B applied
# ----------------------------------------------------------------------------
set -euo pipefail

# The copy is made beside the last one and only changed files replace it,
# so that a run reading the last copy sees no file vanish, and two runs at
# once each work in a folder of their own.
copy=build/revision_b
mkdir -p "$copy"
work=$(mktemp -d build/revision_b.XXXXXX)
cp -r rtl tb designs "$work"/

# Patches apply in name order from the copy's root
count=0
for patch in eco/revision_b/*.patch; do
    [ -e "$patch" ] || continue
    patch -s -d "$work" -p1 --no-backup-if-mismatch -r - < "$patch"
    count=$((count + 1))
done
if [ "$count" -eq 0 ]; then
    echo "revision_b.sh: no patch in eco/revision_b" >&2
    exit 1
fi

# The copy's design files name the copy's sources
sed -i "s#\"\\(rtl\\|tb\\)/#\"$copy/\\1/#" "$work"/designs/*.json
rsync -a --checksum --delete "$work"/ "$copy"/
rm -rf "$work"
echo "revision B in $copy: $count patches applied"
