#!/usr/bin/env bash
# Negative test of the checks on sign-off's outputs: flat-timing, scan-enable and clock-tree must each fail, with the
# missing file named, where a level's sign-off export (layout/final.v) or extraction (parasitics/CORNER.spef) is
# missing, instead of timing the flow's files in its place. It runs on a build folder in which `make signoff` has
# finished, at the slow corner with the platform's Liberty.
#
# The top's cases use scratch sign-off folders of links (build/signoff/neg_no_export, neg_no_spef). The partition's
# sign-off folder is fixed in the checks, so its cases rename sign-off's file for the length of the case and put it
# back; the script compares each file's SHA-256 before and after, and puts the files back on any exit.
# Exit status 0 only if every case failed with the expected message; each case's log is in build/checks_neg.
set -uo pipefail
cd "$(dirname "$0")/.."

WORK=build/checks_neg
SIGNED=build/signoff
PARTITION_SPEF=$SIGNED/head_group/parasitics/slow_1p08V_125C.spef
PARTITION_EXPORT=$SIGNED/head_group/layout/final.v
for file in $SIGNED/verifier/layout/final.v $SIGNED/verifier/parasitics/slow_1p08V_125C.spef \
    $PARTITION_SPEF $PARTITION_EXPORT; do
  [ -f "$file" ] || { echo "signed-inputs-negative: FAIL: $file does not exist; run make signoff first"; exit 2; }
done

rm -rf "$WORK" $SIGNED/neg_no_export $SIGNED/neg_no_spef
mkdir -p "$WORK" $SIGNED/neg_no_export $SIGNED/neg_no_spef
ln -s ../verifier/parasitics $SIGNED/neg_no_export/parasitics
ln -s ../verifier/layout $SIGNED/neg_no_spef/layout

moved=()
restore() {
  local file
  for file in "${moved[@]}"; do
    [ -f "$file.away" ] && mv "$file.away" "$file"
  done
  moved=()
}
trap restore EXIT
hide() {
  moved+=("$1")
  mv "$1" "$1.away"
}
sums() {
  sha256sum "$PARTITION_SPEF" "$PARTITION_EXPORT"
}
before=$(sums)

passed=0
failed=0
# case NAME PATTERN COMMAND...: the command must fail and its output must hold PATTERN (an extended regex)
case_() {
  local name=$1 pattern=$2
  shift 2
  local log=$WORK/$name.log
  if "$@" >"$log" 2>&1; then
    echo "FAIL  $name: the check passed (log $log)"
    failed=$((failed + 1))
  elif grep -Eq "$pattern" "$log"; then
    echo "PASS  $name: failed with: $(grep -Em1 "$pattern" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL  $name: failed without the expected message /$pattern/ (log $log):"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
}
checks() {
  make --no-print-directory CHECKS_WORK=$WORK CORNER=slow "$@"
}

# the top's export missing
case_ top_export_flat 'flat-timing: FAIL: build/signoff/neg_no_export/layout/final.v does not exist' \
  checks flat-timing TOP_SIGNOFF=neg_no_export
case_ top_export_scan_enable 'scan-enable: FAIL: build/signoff/neg_no_export/layout/final.v does not exist' \
  checks scan-enable TOP_SIGNOFF=neg_no_export
# the top's extraction missing
case_ top_spef_flat 'flat-timing: missing verifier SPEF at slow \(build/signoff/neg_no_spef/parasitics/slow_1p08V_125C.spef\)' \
  checks flat-timing TOP_SIGNOFF=neg_no_spef
case_ top_spef_scan_enable 'scan-enable: missing verifier SPEF at slow \(build/signoff/neg_no_spef/parasitics/slow_1p08V_125C.spef\)' \
  checks scan-enable TOP_SIGNOFF=neg_no_spef
case_ top_spef_clock_tree 'clock-tree: FAIL: verifier has no slow parasitics in .*build/signoff/neg_no_spef/parasitics' \
  checks clock-tree TOP_SIGNOFF=neg_no_spef
# the partition's export missing
hide "$PARTITION_EXPORT"
case_ partition_export_flat 'flat-timing: FAIL: build/signoff/head_group/layout/final.v does not exist' \
  checks flat-timing
case_ partition_export_scan_enable 'scan-enable: FAIL: build/signoff/head_group/layout/final.v does not exist' \
  checks scan-enable
restore
# the partition's extraction missing
hide "$PARTITION_SPEF"
case_ partition_spef_flat 'flat-timing: missing head_group SPEF at slow \(build/signoff/head_group/parasitics/slow_1p08V_125C.spef\)' \
  checks flat-timing
case_ partition_spef_scan_enable 'scan-enable: missing head_group SPEF at slow \(build/signoff/head_group/parasitics/slow_1p08V_125C.spef\)' \
  checks scan-enable
case_ partition_spef_clock_tree 'clock-tree: FAIL: head_group has no slow parasitics in .*build/signoff/head_group/parasitics' \
  checks clock-tree
restore

rm -rf $SIGNED/neg_no_export $SIGNED/neg_no_spef
if [ "$(sums)" != "$before" ]; then
  echo "signed-inputs-negative: FAIL: the partition's sign-off files differ from before the test"
  exit 2
fi
echo "signed-inputs-negative: $passed of $((passed + failed)) cases failed as they must"
[ $failed -eq 0 ]
