#!/usr/bin/env bash
# Proves the link reader of this checkout equivalent to the one before its
# header length got selects of its own (commit 1489d6a).
set -euo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
git show 1489d6a:rtl/link_reader.sv | sed 's/^module link_reader (/module link_reader_before (/' >"$work/before.sv"
cat >"$work/equiv.ys" <<SCRIPT
read_slang rtl/link_arbiter.sv $work/before.sv rtl/link_reader.sv --top link_reader_before --top link_reader
proc
opt_clean
async2sync
equiv_make link_reader_before link_reader equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
SCRIPT
yosys -q -l "$work/equiv.log" "$work/equiv.ys"
grep -E 'Equivalence successfully proven' "$work/equiv.log"
