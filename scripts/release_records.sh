#!/bin/bash
# Release 1.2's stage records, compared with those of its release commit without a rebuild. Each
# record holds its settings line and the digests of the files it names, so the records stay as they
# were when every record rule expands as it did and every committed file it names, with the source
# that the ECO copies and patches, is unchanged. Build files it names follow from those by induction.
set -u
release=$1
work=$2
rm -rf "$work"
mkdir -p "$work"
git worktree prune
git worktree add -q --detach "$work/release" "$release" || { echo "FAIL no worktree of $release"; exit 1; }
git worktree add -q --detach "$work/current" HEAD || { echo "FAIL no worktree of HEAD"; exit 1; }

# the records' commands, one line each
for tree in release current; do
    (cd "$work/$tree" && mkdir -p build && {
        make -n -B THREADS=8 build/flow/9_eco/inputs.sha256 build/eco/flow/1_synth/inputs.sha256
        make -n -B THREADS=8 eco-layout
    } 2>/dev/null | sed -e ':a' -e '/\\$/N; s/\\\n//; ta' | grep 'stage_inputs.sh' | sort -u) > "$work/$tree.rules"
done
status=0
count=$(wc -l < "$work/current.rules")
if [ "$count" -lt 10 ]; then echo "FAIL only $count record rules found"; status=1; fi
if ! cmp -s "$work/release.rules" "$work/current.rules"; then
    diff "$work/release.rules" "$work/current.rules" | head -n 20
    echo "FAIL the record rules expand differently"; status=1
fi

# the committed files they name, the ECO's patches and the source it copies
files=$(tr ' \t' '\n\n' < "$work/current.rules" | grep -v '^build/' | grep -E '^[a-z].*\.(tcl|sdc|v|py|sh)$' | sort -u)
changed=$(git diff --name-only "$release" HEAD -- $files eco rtl model tb tests scripts/sram_views.tcl)
if [ -n "$changed" ]; then echo "$changed" | sed 's/^/changed: /'; echo "FAIL files of the records changed"; status=1; fi
git worktree remove --force "$work/release"
git worktree remove --force "$work/current"
if [ $status -eq 0 ]; then
    echo "PASS $count record rules expand as at $release, and none of the $(echo "$files" | wc -l) files they name nor eco, rtl, model, tb and tests changed"
fi
exit $status
