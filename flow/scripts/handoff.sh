#!/bin/bash
# Usage: flow/scripts/handoff.sh OUT_DIR
set -euo pipefail
out=${1:?usage: flow/scripts/handoff.sh OUT_DIR}
slice_dir=${HANDOFF_SLICE_DIR:-build/bcd_slice}
top_dir=${HANDOFF_TOP_DIR:-build/anatase_bcd}
signoff_dir=${HANDOFF_SIGNOFF_DIR:-build/signoff}
platform=$FLOW_HOME/platforms/asap7
scripts=$(dirname "$0")

fail() {
  echo "handoff: FAIL $*"
  exit 1
}

# INPUTS
inputs=(
  $slice_dir/bcd_slice.lef $slice_dir/views.sum $slice_dir/final.odb $slice_dir/final.v $slice_dir/final.spef
  $slice_dir/final.gds $top_dir/final.odb $top_dir/final.v $top_dir/final.spef $top_dir/final.gds
  $top_dir/finish.sum $top_dir/final.gds.sum $signoff_dir/bcd_slice/report.json $signoff_dir/anatase_bcd/report.json
  $platform/lef/asap7_tech_1x_201209.lef $platform/rcx_patterns.rules
)
for corner in ss tt ff; do
  inputs+=($slice_dir/bcd_slice_$corner.lib $slice_dir/bcd_slice_$corner.latency)
done
for level in bcd_slice anatase_bcd; do
  inputs+=(constraints/$level.func.sdc constraints/$level.shift.sdc)
done
missing=0
for file in "${inputs[@]}"; do
  if [ ! -s "$file" ]; then
    echo "handoff: missing $file"
    missing=1
  fi
done
[ $missing = 0 ] || fail "inputs missing, and this target builds none of them"

# ONE EXTRACTION FOR EVERY CORNER
# The kit has one rule file with one model, so the finish stage's SPEF serves SS, TT and FF alike.
# Per-corner rules would call for an extraction of final.odb per corner here instead.
rule_files=$(find "$platform" -maxdepth 2 -name '*.rules' | wc -l)
models=$(grep -c '^DensityModel' "$platform/rcx_patterns.rules" || true)
[ "$rule_files" = 1 ] && [ "$models" = 1 ] ||
  fail "the kit now has $rule_files rule files and $models models: the SPEF copies no longer hold"

# ONE BUILD A LEVEL
# The views, netlists, SPEF and GDS must all come from the final database in place. The finish stage
# writes the database first and the GDS step runs after it, so nothing may be older than final.odb.
for file in $slice_dir/final.v $slice_dir/final.spef $slice_dir/final.gds $top_dir/final.v $top_dir/final.spef \
  $top_dir/final.gds; do
  database=$(dirname $file)/final.odb
  [ ! "$file" -ot "$database" ] || fail "$file is older than $database"
done
for file in final.odb final.spef; do
  recorded=$(awk -v name=$file '{count = split($2, parts, "/")} parts[count] == name {print $1}' $slice_dir/views.sum)
  [ "$recorded" = "$(sha256sum < $slice_dir/$file | cut -d' ' -f1)" ] ||
    fail "the slice's views were written from another $file: make abstract-bcd_slice"
done
for file in bcd_slice.lef bcd_slice_{ss,tt,ff}.lib bcd_slice_{ss,tt,ff}.latency; do
  [ ! "$slice_dir/$file" -ot "$slice_dir/views.sum" ] || fail "$slice_dir/$file is older than its views.sum"
done

# BUILT AND SIGNED OFF TOGETHER
# The top's final database must have been built on the slice views handed over (the hashes its
# finish stage recorded), its GDS must hold the slice layout handed over (the hashes its GDS step
# recorded), and each level's last full sign-off run must have read the very files handed over.
digest() {
  sha256sum < "$1" | cut -d' ' -f1
}
recorded() {
  awk -v name="$2" '$2 == name || $2 ~ "/" name "$" {print $1}' "$1" | sort -u
}
for file in bcd_slice.lef bcd_slice_ss.lib bcd_slice_tt.lib bcd_slice_ff.lib; do
  [ "$(recorded $top_dir/finish.sum $file)" = "$(digest $slice_dir/$file)" ] ||
    fail "the top's final.odb was built on another $file than $slice_dir/$file"
done
for file in $slice_dir/final.gds $slice_dir/bcd_slice.lef $top_dir/final.odb; do
  [ "$(recorded $top_dir/final.gds.sum $file)" = "$(digest $file)" ] ||
    fail "$top_dir/final.gds was written from another $file"
done
verdicts=$(python3 - "$signoff_dir" "$slice_dir" "$top_dir" <<'PYTHON'
import hashlib
import json
import os
import sys

signoff_dir, slice_dir, top_dir = sys.argv[1:]
views = [f"{slice_dir}/bcd_slice.lef", f"{slice_dir}/final.gds"] + \
    [f"{slice_dir}/bcd_slice_{corner}.lib" for corner in ("ss", "tt", "ff")]
needed = {
    "bcd_slice": [f"{slice_dir}/final.odb", f"{slice_dir}/final.gds"],
    "anatase_bcd": [f"{top_dir}/final.odb", f"{top_dir}/final.gds"] + views,
}
failed = False
for name, files in needed.items():
    report = json.load(open(f"{signoff_dir}/{name}/report.json"))
    if report.get("verdict") not in ("PASS", "OPEN", "FAIL"):
        print(f"handoff: FAIL {signoff_dir}/{name}/report.json is a {report.get('verdict')} run, not a full one")
        failed = True
    inputs = {os.path.normpath(path): value for path, value in report.get("inputs", {}).items()}
    for path in files:
        held = inputs.get(os.path.normpath(path))
        own = hashlib.sha256(open(path, "rb").read()).hexdigest()
        if held != own:
            state = "did not read" if held is None else "read another"
            print(f"handoff: FAIL the sign-off run of {name} {state} {path}")
            failed = True
    print(f"{name} SIGNOFF {report.get('verdict')}")
sys.exit(1 if failed else 0)
PYTHON
) || { echo "$verdicts" | grep '^handoff'; fail "the files to hand over are not the ones built and signed off together"; }
echo "$verdicts" | sed 's/^/handoff: /'

# STAGING
# The hand-off is assembled beside its folder and moved in only once complete. The tools' logs stay
# in the staging folder, so that a failed check can be read after the target ends.
staging=$out.new
rm -rf "$staging"
mkdir -p "$staging/bcd_slice" "$staging/anatase_bcd" "$staging/logs"

# TOP ROUTED ON THIS SLICE
SLICE_LEF=$slice_dir/bcd_slice.lef TOP_ODB=$top_dir/final.odb openroad -no_init -threads 2 -exit \
  $scripts/handoff_abstract.tcl > "$staging/logs/abstract.log" 2>&1 ||
  { grep '^handoff\|^  only' "$staging/logs/abstract.log"; fail "slice abstract check, see $staging/logs/abstract.log"; }
grep '^handoff' "$staging/logs/abstract.log"

# SLICE
cp $slice_dir/bcd_slice.lef "$staging/bcd_slice/"
cp $slice_dir/final.v "$staging/bcd_slice/bcd_slice.v"
for corner in ss tt ff; do
  cp $slice_dir/bcd_slice_$corner.lib $slice_dir/bcd_slice_$corner.latency "$staging/bcd_slice/"
  cp $slice_dir/final.spef "$staging/bcd_slice/bcd_slice_$corner.spef"
done
cp constraints/bcd_slice.func.sdc constraints/bcd_slice.shift.sdc "$staging/bcd_slice/"

# TOP
klayout -zz -rd top_gds=$top_dir/final.gds -rd slice_gds=$slice_dir/final.gds -r $scripts/handoff_gds.py \
  > "$staging/logs/gds.log" 2>&1 ||
  { grep '^handoff' "$staging/logs/gds.log"; fail "slice layout in the top's GDS, see $staging/logs/gds.log"; }
grep '^handoff' "$staging/logs/gds.log"
cp $top_dir/final.gds "$staging/anatase_bcd/anatase_bcd.gds"
cp $top_dir/final.v "$staging/anatase_bcd/anatase_bcd.v"
for corner in ss tt ff; do
  cp $top_dir/final.spef "$staging/anatase_bcd/anatase_bcd_$corner.spef"
done
cp constraints/anatase_bcd.func.sdc constraints/anatase_bcd.shift.sdc "$staging/anatase_bcd/"

# MANIFEST
commit=$(git rev-parse HEAD) || fail "no git commit to record"
changed=$(git status --porcelain --untracked-files=no | awk '{print $2}' | paste -sd ' ')
{
  echo "# anatase_bcd hand-off"
  echo "# commit $commit${changed:+, with local changes to $changed}"
  echo "# slice from $slice_dir, top from $top_dir"
  echo "$verdicts" | sed 's/^/# last full sign-off run: /'
  echo "# The SPEF files of a level are one extraction: the kit's rcx_patterns.rules holds a single"
  echo "# model, so SS, TT and FF share its wire parasitics."
  (cd "$staging" && find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | sort | xargs sha256sum)
} > "$staging/MANIFEST.txt"

rm -rf "$out"
mv "$staging" "$out"
echo "handoff: $(grep -vc '^#' "$out/MANIFEST.txt") files in $out"
