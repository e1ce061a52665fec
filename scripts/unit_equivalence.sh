#!/bin/sh
# RTL unit against an earlier release's: unit_equivalence.sh BASE TOP WORK FILE...
#
# FILE... are the unit's sources. The other copy of each is the same path at
# commit BASE, or rtl/NAME for a file outside rtl/, with the patches that
# BASE_PATCHES lists applied: the function changes made since BASE, each
# against BASE's file. Registers pair
# by name, so a pass means that the copies stay equal from any state in
# which their registers start equal. The clock gate cell is a latch and an
# AND, every clock becomes logic on one global step, and scan_en is held at
# 0, so that a gated register meets its enable-muxed copy. The SRAM wrappers
# are black boxes with BASE's ports, compared at their inputs.

fail() {
    echo "unit_equivalence: FAIL: $*"
    exit 1
}

[ $# -ge 4 ] || fail "usage: unit_equivalence.sh BASE TOP WORK FILE..."
base=$1
top=$2
work=$3
shift 3
root=$(cd "$(dirname "$0")/.." && pwd)

[ -n "$work" ] && [ "$work" != "/" ] || fail "no work folder given"
rm -rf "$work"
mkdir -p "$work/base" "$work/unit"
git -C "$root" rev-parse --verify -q "$base^{commit}" > /dev/null || fail "no commit $base"
for file in "$@"; do
    [ -f "$file" ] || fail "$file: no such file"
    name=$(basename "$file")
    path=$(realpath "$file")
    case $path in
        "$root"/rtl/*) path=${path#"$root"/} ;;
        *) path=rtl/$name ;;
    esac
    cp "$file" "$work/unit/$name"
    git -C "$root" show "$base:$path" > "$work/base/$name" 2> /dev/null || fail "no $path in $base"
done

# Function changes since BASE
for change in $BASE_PATCHES; do
    [ -f "$root/$change" ] || fail "$change: no such patch"
    target=$(sed -n 's|^+++ b/rtl/\([^[:space:]]*\).*|\1|p' "$root/$change")
    [ -n "$target" ] || fail "$change: names no file under rtl/"
    for name in $target; do
        [ -f "$work/base/$name" ] || fail "$change: $name is not among the listed files"
    done
    patch -s -d "$work/base" -p2 < "$root/$change" > "$work/patch.log" 2>&1 || fail "$change does not apply to $base's copy ($(head -1 "$work/patch.log"))"
    echo "unit_equivalence: $base's copy patched with $change"
done

# SRAM wrappers as black boxes with BASE's ports
for wrapper in jse_sram_256x32 jse_sram_512x32; do
    git -C "$root" show "$base:rtl/$wrapper.sv" > "$work/$wrapper.full" 2> /dev/null || fail "no rtl/$wrapper.sv in $base"
    {
        echo "(* blackbox *)"
        sed -n "/^module $wrapper (/,/^);/p" "$work/$wrapper.full"
        echo "endmodule"
    } > "$work/$wrapper.sv"
    grep -q "^);" "$work/$wrapper.sv" || fail "no port list of $wrapper in $base"
done
grep -q "^module $top\b" "$work/unit/"*.sv || fail "no module $top in the listed files"

cp "$root/tests/formal/clock_gate_cell.sv" "$work/clock_gate_cell.sv" || fail "tests/formal/clock_gate_cell.sv: no such file"

# Each copy is read, flattened and renamed on its own, because both hold
# the same module names
read_copy() {
    folder=$1
    copy=$2
    sources=$(cd "$work" && ls "$folder"/*.sv | tr '\n' ' ')
    cat <<SCRIPT
read_slang --ignore-assertions $sources clock_gate_cell.sv jse_sram_256x32.sv jse_sram_512x32.sv --top $top
hierarchy -top $top
proc
memory -nomap
flatten
setattr -mod -unset top $top
rename $top $copy
SCRIPT
    if sed -n "/^module $top\b/,/^);/p" "$work/$folder/"*.sv | grep -q "\bscan_en\b"; then
        cat <<SCRIPT
select -assert-count 1 $copy/w:scan_en
delete -port $copy/scan_en
cd $copy
connect -set scan_en 1'b0
cd
SCRIPT
    fi
}

{
    read_copy base gold
    echo "design -stash gold_design"
    read_copy unit gate
    cat <<SCRIPT
design -copy-from gold_design -as gold gold
opt_clean
clk2fflogic
memory_map -formal
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2 * t:jse_sram_256x32 t:jse_sram_512x32 %u %d
equiv_status
SCRIPT
} > "$work/proof.ys"

cd "$work" || fail "no folder $work"
# Proof, 600 s unless PROOF_SECONDS says otherwise
limit=${PROOF_SECONDS:-600}
start=$(date +%s)
timeout "$limit" yosys -q -l proof.log proof.ys > /dev/null 2>&1
status=$?
seconds=$(($(date +%s) - start))
[ $status -ne 124 ] || fail "$top: no result within $limit s (proof.log)"
[ $status -eq 0 ] || fail "$top: the proof stopped with exit $status ($(grep -m 1 'ERROR' proof.log))"

summary=$(grep -E '^ +Of those cells [0-9]+ are proven and [0-9]+ are unproven\.$' proof.log | tail -1)
[ -n "$summary" ] || fail "$top: no count of compared signals in proof.log"
proven=$(echo "$summary" | awk '{print $4}')
unproven=$(echo "$summary" | awk '{print $8}')
echo "unit_equivalence: $top: $proven signals proven, $unproven unproven, in $seconds s"
if [ "$unproven" -ne 0 ]; then
    grep -E '^ +Unproven \$equiv' proof.log | head -5
    fail "$top: $unproven signals not proven equal to $base's, either different or beyond a two-step induction"
fi
[ "$proven" -ge 1 ] || fail "$top: no signal compared"
echo "unit_equivalence: PASS: $top equals $base's"
