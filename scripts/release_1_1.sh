#!/bin/bash
# ----------------------------------------------------------------------------
# release_1_1.sh  Copy of one revision's RTL and benches with release 1.1 applied
# ----------------------------------------------------------------------------
# Usage: release_1_1.sh a|b
# Revision A starts from the project's rtl/, tb/ and designs/, revision B
# from its own copy (scripts/revision_b.sh). The patches of eco/release_1_1
# apply in name order, then those of eco/release_1_1/<revision>/ if any.
set -euo pipefail

revision="${1:?usage: release_1_1.sh a|b}"
case "$revision" in
    a) base=. ;;
    b) bash scripts/revision_b.sh > /dev/null; base=build/revision_b ;;
    *) echo "release_1_1.sh: revision must be a or b, not $revision" >&2; exit 2 ;;
esac

# The copy is made beside the last one and only changed files replace it,
# so that a run reading the last copy sees no file vanish, and two runs at
# once each work in a folder of their own.
copy=build/release_1_1/$revision
mkdir -p "$copy"
work=$(mktemp -d "$copy".XXXXXX)
cp -r "$base"/rtl "$base"/tb "$base"/designs "$work"/

count=0
for patch in eco/release_1_1/*.patch eco/release_1_1/"$revision"/*.patch; do
    [ -e "$patch" ] || continue
    patch -s -d "$work" -p1 --no-backup-if-mismatch -r - < "$patch"
    count=$((count + 1))
done
if [ "$count" -eq 0 ]; then
    echo "release_1_1.sh: no patch in eco/release_1_1" >&2
    exit 1
fi

# The copy's design files name the copy's sources
sed -i -e "s#\"build/revision_b/#\"#" -e "s#\"\\(rtl\\|tb\\)/#\"$copy/\\1/#" "$work"/designs/*.json
rsync -a --checksum --delete "$work"/ "$copy"/
rm -rf "$work"
echo "release 1.1 of revision ${revision^^} in $copy: $count patches applied"
