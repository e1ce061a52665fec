#!/bin/sh
# Host unit against an earlier release's: host_equivalence.sh BASE HOST_RTL WORK
#
# Both copies run with the current response queue and configuration
# registers, and the clock gate cell is an AND of clock and enable, the same
# on both sides. The induction step pairs every signal of the same name; a
# register that only one side has (the payload count) is covered through
# the signals that it drives. The base, from reset, is a bounded check of
# the ports.

base=$1
host=$2
work=$3

fail() {
    echo "host_equivalence: FAIL: $*"
    exit 1
}

rm -rf "$work"
mkdir -p "$work"
git show "$base:rtl/jse_host.sv" > "$work/host_base.sv" 2> "$work/git.log" || fail "no rtl/jse_host.sv in $base"
sed -i 's/^module jse_host #(/module jse_host_base #(/' "$work/host_base.sv"
grep -q '^module jse_host_base #(' "$work/host_base.sv" || fail "no module jse_host in $base's host unit"
[ -f "$host" ] || fail "$host: no such file"
cp "$host" "$work/host.sv"
cp rtl/jse_response_fifo.sv rtl/jse_config_register.sv rtl/jse_clock_gate.sv "$work/"
cat > "$work/clock_gate_cell.sv" <<'CELL'
module sky130_fd_sc_hd__sdlclkp_4 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
    assign GCLK = CLK & (GATE | SCE);
endmodule
CELL

cat > "$work/read.ys" <<'SCRIPT'
read_slang --ignore-assertions -D SYNTHESIS host_base.sv host.sv jse_response_fifo.sv jse_config_register.sv jse_clock_gate.sv clock_gate_cell.sv --top jse_host_base --top jse_host
setattr -mod -unset top jse_host jse_host_base
proc
memory
flatten
opt_clean
async2sync
SCRIPT

# Induction step
cat > "$work/step.ys" <<'SCRIPT'
script read.ys
equiv_make jse_host_base jse_host equiv
hierarchy -top equiv
opt_clean
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status
SCRIPT

# Base: three cycles from reset, the first in reset
cat > "$work/base.ys" <<'SCRIPT'
script read.ys
dffunmap
miter -equiv -flatten -make_outputs -ignore_gold_x jse_host_base jse_host miter
hierarchy -top miter
opt -fast
sat -verify -seq 3 -set-at 1 in_rst_n 0 -set-init-undef -enable_undef -set-def-inputs -prove trigger 0 miter
SCRIPT

cd "$work" || fail "no folder $work"
timeout 600 yosys -q -l step.log step.ys > /dev/null 2>&1
echo "step: exit $?" > status.txt
timeout 600 yosys -q -l base.log base.ys > /dev/null 2>&1
echo "base: exit $?" >> status.txt

summary=$(grep -E '^ +Of those cells [0-9]+ are proven and [0-9]+ are unproven\.$' step.log | tail -1)
[ -n "$summary" ] || fail "the induction step ended without a count of compared signals (step.log, $(head -1 status.txt))"
proven=$(echo "$summary" | awk '{print $4}')
unproven=$(echo "$summary" | awk '{print $8}')
echo "host_equivalence: induction step: $proven signals proven, $unproven unproven"
if [ "$unproven" -ne 0 ]; then
    grep -E '^ +Unproven \$equiv' step.log | head -5
    fail "$unproven signals unproven against $base"
fi
[ "$proven" -ge 1000 ] || fail "only $proven signals compared"
grep -q '^SAT proof finished - no model found: SUCCESS!$' base.log || fail "the ports differ within three cycles of reset, or the base check did not finish ($(tail -1 status.txt))"
echo "host_equivalence: base: ports equal for three cycles from reset"
echo "host_equivalence: PASS: $host equals $base's host unit"
