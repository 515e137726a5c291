#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

usage() {
  echo "usage: scripts/antenna_gds.sh plane|top [--gds GDS] [--odb ODB] [--topcell NAME] [--threads N]" >&2
  echo "FAIL antenna_gds usage"
  exit 2
}

[ $# -ge 1 ] || usage
level=$1
shift
case $level in
  plane)
    topcell=rawenc_plane
    gds=build/plane/results/ihp-sg13g2/rawenc_plane/eco/6_final.gds
    odb=build/plane/results/ihp-sg13g2/rawenc_plane/eco/6_final.odb
    ;;
  top)
    topcell=rawenc_top
    gds=build/top/results/ihp-sg13g2/rawenc_top/base/6_final.gds
    odb=build/top/results/ihp-sg13g2/rawenc_top/base/6_final.odb
    ;;
  *) usage ;;
esac
threads=${THREADS:-4}
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case $1 in
    --gds) gds=$2 ;;
    --odb) odb=$2 ;;
    --topcell) topcell=$2 ;;
    --threads) threads=$2 ;;
    *) usage ;;
  esac
  shift 2
done

# KLayout takes a relative report path from the GDS's folder.
work=${ANTENNA_WORK:-build/checks/antenna_gds/$level}
rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")
report=$work/report.txt

fail() {
  echo "$*" | tee -a "$report"
  echo "FAIL antenna_gds $level cannot run" | tee -a "$report"
  exit 1
}

command -v klayout >/dev/null || fail "klayout is not installed"
command -v openroad >/dev/null || fail "openroad is not installed"
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || fail "$deck_dir/antenna.drc not found"
[ -f "$gds" ] || fail "$gds not found"
[ -f "$odb" ] || fail "$odb not found"

# STRICT DECK
# The kit's deck credits a diode, or a driver's drain, to every layer once it
# is joined at any layer. In this copy a diffusion counts only from the layer
# at which the metal joins it, and the limit without a diode applies
# throughout, which shows the nets whose gates lie inside a macro.
strict=$work/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" >"$strict"
expect() {
  local count
  count=$(grep -cF -- "$1" "$strict")
  [ "$count" -eq "$2" ] || fail "strict deck: '$1' found $count times, expected $2"
}
expect "area(d) > 0.16 ? 1 : 0" 0
expect "put('has_diode', 0)" 1
expect '{ "d" => diode, var =>' 1
expect "area(d) > 0.16 ? 0 : area(#{var})" 1
expect "script_dir = '$deck_dir'" 1

# DECK RUN
lyrdb=$work/antenna.lyrdb
start=$SECONDS
timeout "${ANTENNA_TIMEOUT:-10800}" klayout -b -r "$strict" -rd input="$gds" -rd topcell="$topcell" \
  -rd report="$lyrdb" -rd threads="$threads" >"$work/klayout.log" 2>&1
status=$?
[ "$status" -eq 124 ] && fail "klayout timed out after $((SECONDS - start)) s"
[ "$status" -eq 0 ] || fail "klayout exited with $status (see $work/klayout.log)"
[ -s "$lyrdb" ] || fail "klayout wrote no report"
echo "deck run $((SECONDS - start)) s on $gds" >"$report"

# ITEMS
python3 scripts/antenna_gds.py "$lyrdb" "$work/items.csv" >>"$report" || fail "report not read"
if [ "$(wc -l <"$work/items.csv")" -gt 1 ]; then
  ANTENNA_ITEMS=$work/items.csv ANTENNA_ODB=$odb \
    openroad -no_init -exit scripts/antenna_gds.tcl >"$work/locate.log" 2>&1 || fail "items not located"
  grep -E '^(net|item) ' "$work/locate.log" | sed 's/^item //' >>"$report"
fi
cat "$report"
grep -q '^antenna items 0$' "$report" && echo "PASS antenna_gds $level" && exit 0
echo "FAIL antenna_gds $level"
exit 1
