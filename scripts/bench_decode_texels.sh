#!/usr/bin/env bash
# Bench at DECODE_TEXELS 8, from a copy of the working tree under build/ that differs from it only in
# the package's DECODE_TEXELS line. Exits non-zero when the bench fails or cannot run.
#   scripts/bench_decode_texels.sh [signoff/vinson_tc.toml | signoff/vinson_tc_slice.toml]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
config=${1:-signoff/vinson_tc.toml}
name=$(basename "$config" .toml)
copy=$root/build/decode_texels_8/$name
package=rtl/common/vinson_tc_pkg.sv
line_4='  localparam int DECODE_TEXELS = 4;'
line_8='  localparam int DECODE_TEXELS = 8;'

if [ "$(grep -cxF -- "$line_4" "$root/$package")" != 1 ]; then
  echo "FAIL: $package does not hold exactly one line '$line_4'"
  exit 1
fi

# tracked and untracked files of the working tree, build/ left out
rm -rf "$copy"
mkdir -p "$copy"
(cd "$root" && git ls-files -z --cached --others --exclude-standard | tar --null -T - -cf -) | tar -xf - -C "$copy"

sed -i "s/^$line_4\$/$line_8/" "$copy/$package"
if [ "$(diff "$root/$package" "$copy/$package" | grep -c '^[<>]')" != 2 ] \
   || [ "$(grep -cxF -- "$line_8" "$copy/$package")" != 1 ]; then
  echo "FAIL: the copy's $package differs in more than its DECODE_TEXELS line"
  exit 1
fi

cd "$copy"
status=0
signoff run "$config" --only bench -j 4 --out build/bench || status=$?

# the bench check itself must have run and passed, whatever the exit status says
verdict=$(python3 -c '
import json, sys
try:
    report = json.load(open(sys.argv[1]))
    print(report["checks"]["bench"]["status"])
except Exception as error:
    print("unread (%s)" % error)
' build/bench/report.json)
echo "bench at DECODE_TEXELS 8 ($name): $verdict, signoff exit $status, logs in $copy/build/bench"
if [ "$status" != 0 ] || [ "$verdict" != pass ]; then
  exit 1
fi
