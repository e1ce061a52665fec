#!/bin/sh
# SRAM wrapper against an earlier release's: sram_wrapper_proof.sh BASE WRAPPER_RTL WORK
#
# Both copies use the current clock gate wrapper, with the gate cell modelled
# as a latch, and the macro cut out at its pins (tests/formal). The base case
# starts both with equal values in the registers that they share, and the
# step is by k-induction. A cover run then shows that the harness reaches an
# extra port 0 edge, a read while port 0 is gated and a bypassed read.

base=$1
wrapper=$2
work=$3

fail() {
    echo "sram_wrapper_proof: FAIL: $*"
    exit 1
}

[ $# -eq 3 ] || fail "usage: sram_wrapper_proof.sh BASE WRAPPER_RTL WORK"
root=$(cd "$(dirname "$0")/.." && pwd)
[ -f "$wrapper" ] || fail "$wrapper: no such file"

module=$(sed -n 's/^module \(jse_sram_[0-9]*x32\) (.*$/\1/p' "$wrapper" | head -1)
case "$module" in
    jse_sram_256x32) defines="-D ADDR_BITS=8 -D WRITE_MASK" ;;
    jse_sram_512x32) defines="-D ADDR_BITS=9" ;;
    *) fail "$wrapper holds neither jse_sram_256x32 nor jse_sram_512x32" ;;
esac

rm -rf "$work"
mkdir -p "$work"
git -C "$root" show "$base:rtl/$module.sv" > "$work/wrapper_base.sv" 2> "$work/git.log" || fail "no rtl/$module.sv in $base"
sed -i "s/^module $module (/module ${module}_base (/" "$work/wrapper_base.sv"
grep -q "^module ${module}_base (" "$work/wrapper_base.sv" || fail "no module $module in $base's rtl/$module.sv"
cp "$wrapper" "$work/wrapper.sv"
for file in rtl/jse_clock_gate.sv tests/formal/clock_gate_cell.sv tests/formal/sram_macro_pins.sv \
            tests/formal/sram_wrapper_clock.v tests/formal/sram_wrapper_harness.sv; do
    cp "$root/$file" "$work/" || fail "$file: no such file"
done

# The harness holds six assertions and three covers, and the model must keep them all.
cat > "$work/wrapper.sby" <<SCRIPT
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 10
cover: mode cover
cover: depth 16
multiclock on

[engines]
smtbmc yices

[script]
read_verilog -formal sram_wrapper_clock.v
read_slang --extern-modules $defines -D SRAM_WRAPPER=$module -D SRAM_WRAPPER_BASE=${module}_base wrapper_base.sv wrapper.sv jse_clock_gate.sv clock_gate_cell.sv sram_macro_pins.sv sram_wrapper_harness.sv --top sram_wrapper_harness
prep -top sram_wrapper_harness
select -assert-count 6 t:\$check r:FLAVOR=assert %i
select -assert-count 3 t:\$check r:FLAVOR=cover %i

[files]
sram_wrapper_clock.v
wrapper_base.sv
wrapper.sv
jse_clock_gate.sv
clock_gate_cell.sv
sram_macro_pins.sv
sram_wrapper_harness.sv
SCRIPT

cd "$work" || fail "no folder $work"

# Induction
start=$(date +%s)
timeout 600 sby -j 2 -f wrapper.sby prove > prove.log 2>&1
echo "prove: exit $?" > status.txt
seconds=$(($(date +%s) - start))
if grep -q 'DONE (FAIL' prove.log; then
    for line in $(sed -n 's/^.*summary: *failed assertion .* at sram_wrapper_harness\.sv:\([0-9]*\)\..*$/\1/p' prove.log | sort -un); do
        echo "  harness line $line: $(sed -n "${line}p" sram_wrapper_harness.sv | sed 's/^ *//')"
    done
    fail "the wrappers differ, counterexample in $work/wrapper_prove (${seconds} s)"
fi
grep -q 'DONE (PASS, rc=0)' prove.log && grep -q 'successful proof by k-induction' prove.log ||
    fail "no decided proof after ${seconds} s ($(cat status.txt), $work/prove.log)"
echo "sram_wrapper_proof: prove: k-induction passed in ${seconds} s"

# Reachability
start=$(date +%s)
timeout 600 sby -j 2 -f wrapper.sby cover > cover.log 2>&1
echo "cover: exit $?" >> status.txt
seconds=$(($(date +%s) - start))
reached=$(grep -c 'Reached cover statement' cover.log)
grep -q 'DONE (PASS, rc=0)' cover.log && [ "$reached" -eq 3 ] ||
    fail "$reached of 3 cover cases reached after ${seconds} s ($(tail -1 status.txt), $work/cover.log)"
echo "sram_wrapper_proof: cover: 3 of 3 cases reached in ${seconds} s"
echo "sram_wrapper_proof: PASS: $wrapper matches $base's $module at read_data and at every active macro edge"
