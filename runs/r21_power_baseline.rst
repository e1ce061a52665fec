Run r21: release 2.0's power by unit and class, and its core clock tree
=======================================================================

This run measures where release 2.0 spends its power, as the baseline for
the power work of release 2.1.  Nothing in the design changed.  Every power
figure below is sign-off's own instance power, from the workload of the
locked bench at each level's period, grouped by class and by unit with
scripts/power_breakdown.py.  The clock tree figures come from
scripts/clock_tree_levels.tcl on the final layouts at ss.

Inputs
------

The power figures were computed from the sign-off run folders of run r20's
``make signoff`` (commit 1a02033, fresh clone in /work/rc20):
/var/cache/rc20-build/signoff/jse-fast (8 ns), .../jse (10 ns, the same
layout) and .../single (jse-single, 10 ns).  From each folder the script
reads report.json, power/instances.tsv (power of every instance at tt with
the workload's activity), power/macro0.lib and macro1.lib (the SRAM views
that sign-off used), power/mode.sdc, activity/activity.tcl and
layout/final.def.

The clock tree figures were computed from build/jse/final and
build/single/final with their ss SPEF.  Their DEFs are the sign-off
folders' layout/final.def byte for byte (md5 358bf21a... for jse and
jse-fast, caf8c00f... for jse-single).

.. code-block:: sh

    make power-breakdown POWER_RUNS=/var/cache/rc20-build/signoff
    make clock-tree-levels
    CORE_PERIOD_NS=10.0 make clock-tree-levels
    make CONFIG=single clock-tree-levels
    make test-power-breakdown

The first took 15 s for the three levels, each tree run about 45 s with 4
threads.  The report folder was set with ``POWER_DIR``, and make was told
with ``-o`` to take the kit and the final layouts as they were.

Power by class
--------------

The script traces each clock from its port through buffers, inverters and
gates in the DEF's nets.  A register is free when its clock pin toggles at
its clock's full rate in the workload, and behind a gate otherwise.  Every
register that sits behind a gate in the netlist also toggles below full
rate, so the two readings agree here.  An SRAM's clock pin power is the
Liberty energy of a rising and a falling edge times the pin's rising edges
a second.  The rest of its Liberty power (almost all leakage) is "SRAM
other".  Sign-off counts each SRAM at its Liberty power plus 8 mW, and that
8 mW stands as a row of its own.

.. list-table:: Power by class in mW, with the count of instances
   :header-rows: 1

   * - class
     - jse-fast, 8 ns
     - jse, 10 ns
     - jse-single, 10 ns
   * - SRAM clock pins, Liberty
     - 79.78 (14)
     - 63.83 (14)
     - 31.91 (7)
   * - SRAM other, Liberty
     - 0.19 (14)
     - 0.19 (14)
     - 0.09 (7)
   * - SRAM, sign-off's 8 mW each
     - 112.00 (14)
     - 112.00 (14)
     - 56.00 (7)
   * - clock tree buffers and inverters
     - 40.24 (2,678)
     - 33.33 (2,678)
     - 18.13 (1,259)
   * - clock gates
     - 0.42 (110)
     - 0.34 (110)
     - 0.18 (55)
   * - registers behind a gate
     - 16.84 (14,550)
     - 14.98 (14,550)
     - 10.28 (7,275)
   * - free registers
     - 36.33 (6,357)
     - 29.30 (6,357)
     - 16.28 (3,443)
   * - logic
     - 6.37 (59,051)
     - 5.25 (59,051)
     - 3.04 (23,423)
   * - fill, tap, diode and decap
     - 0.00 (180,111)
     - 0.00 (180,111)
     - 0.00 (90,455)
   * - total, and sign-off's ``power_mw``
     - 292.17, 292.17
     - 259.21, 259.21
     - 135.91, 135.91

At every level the classes add up to sign-off's ``power_mw`` within 0.0001
mW.  The script fails when they miss by more than 0.1 mW.

Sign-off's own split has four groups.  Its timer counts an instance as
clock when every net that it drives is a clock net, so the clock gates and
the tree's dummy loads go with the tree.  The classes map onto the four
groups as follows, and each sum equals sign-off's figure within 0.0001 mW
at all three levels:

.. list-table:: Sign-off's groups in mW
   :header-rows: 1

   * - sign-off figure
     - classes summed
     - jse-fast
     - jse
     - jse-single
   * - ``clock_power_mw``
     - tree buffers and inverters, clock gates
     - 40.66
     - 33.67
     - 18.31
   * - ``sequential_power_mw``
     - registers behind a gate, free registers
     - 53.17
     - 44.28
     - 26.56
   * - ``combinational_power_mw``
     - logic, fill, tap, diode and decap
     - 6.37
     - 5.25
     - 3.04
   * - ``macro_power_mw``
     - SRAM clock pins, SRAM other, 8 mW each
     - 191.97
     - 176.01
     - 88.01

At 8 ns the SRAM clock pins take 79.8 mW, 44% of the 180.2 mW that
sign-off computes from the views (``power_mw`` less the 112 mW it adds).
The tree, the gates and the registers take 93.8 mW together, and the logic
6.4 mW.  The 6,357 free registers take 36.3 mW, more than twice the 16.8 mW
of the 14,550 registers behind gates.  Of the ``clk`` tree's 38.8 mW, 9.6 mW
is below a gate.  The receive trees take 0.78 mW (``rx0_clk``) and 0.70 mW
(``rx1_clk``).

By unit
-------

Tree buffers and inverters count as "clock tree" wherever they lie.  Gates
and registers count in their own unit.  "Top level" holds the repair, port
and antenna buffers that the layout adds outside the units, and the fill.

.. list-table:: jse-fast at 8 ns by unit, mW
   :header-rows: 1

   * - unit
     - SRAM Liberty
     - SRAM 8 mW
     - gates
     - registers behind a gate
     - free registers
     - logic
     - total
   * - ``u_channel0/u_averager``
     - 20.77
     - 24.00
     - 0.02
     - 0.01
     - 4.82
     - 0.19
     - 49.80
   * - ``u_channel0/u_spectrum``
     - 19.22
     - 32.00
     - 0.04
     - 0.62
     - 2.15
     - 0.57
     - 54.60
   * - ``u_channel0/u_filter``
     -
     -
     - 0.09
     - 7.65
     - 4.11
     - 0.76
     - 12.61
   * - ``u_channel0/u_frontend``
     -
     -
     -
     -
     - 2.29
     - 0.28
     - 2.57
   * - ``u_channel0/u_fifo``
     -
     -
     - 0.02
     - 0.11
     - 0.96
     - 0.02
     - 1.12
   * - ``u_channel0/u_capture``, ``u_rx_reset``
     -
     -
     -
     -
     - 0.21
     -
     - 0.21
   * - ``u_channel0``, its own registers
     -
     -
     -
     -
     - 1.93
     - 0.03
     - 1.96
   * - ``u_channel0``, all units
     - 39.99
     - 56.00
     - 0.17
     - 8.39
     - 16.48
     - 1.84
     - 122.86
   * - ``g_channel1.u_channel1``, all units
     - 39.99
     - 56.00
     - 0.17
     - 8.45
     - 16.40
     - 1.86
     - 122.85
   * - ``u_host``
     -
     -
     - 0.08
     - 0.00
     - 3.44
     - 0.06
     - 3.58
   * - ``u_reset_sync``
     -
     -
     -
     -
     - 0.01
     -
     - 0.01
   * - clock tree
     -
     -
     -
     -
     -
     -
     - 40.24
   * - top level
     -
     -
     -
     -
     -
     - 2.62
     - 2.62

Channel 1's units are each within 0.1 mW of channel 0's.  By top unit the
three levels compare as follows (mW):

.. list-table::
   :header-rows: 1

   * - unit
     - jse-fast
     - jse
     - jse-single
   * - ``u_channel0``
     - 122.86
     - 110.40
     - 114.08
   * - ``g_channel1.u_channel1``
     - 122.85
     - 110.43
     -
   * - ``u_host``
     - 3.58
     - 2.87
     - 2.70
   * - ``u_reset_sync``
     - 0.01
     - 0.01
     - 0.01
   * - clock tree
     - 40.24
     - 33.33
     - 18.13
   * - top level
     - 2.62
     - 2.17
     - 0.99

The SRAM wrappers (``u_*_ram`` without their macro) were also summed from
the same classification in a one-off Python session: at 8 ns their 556 free
registers take 2.90 mW (2.33 mW at 10 ns), and 970 registers behind their
capture and bypass gates take 0.10 mW.

SRAM clock pins
---------------

Every one of the 28 clock pins of jse sees every clock edge in the workload
(125 rising edges a microsecond at 8 ns, 100 at 10 ns), whatever its chip
select does.  The views give one energy an edge on each pin under every
``when`` condition, and the script fails on a view where they differ.
Port 0 is ``clk0`` (write) and port 1 ``clk1`` (read).

.. list-table:: SRAM clock pins of jse, mW per pin
   :header-rows: 1

   * - macro (``/u_macro``)
     - pJ an edge
     - port 0, 8 ns
     - port 1, 8 ns
     - port 0, 10 ns
     - port 1, 10 ns
   * - ``u_channel0/u_averager/u_line_ram``
     - 13.808
     - 3.452
     - 3.452
     - 2.762
     - 2.762
   * - ``u_channel0/u_averager/u_frame_ram0``
     - 13.808
     - 3.452
     - 3.452
     - 2.762
     - 2.762
   * - ``u_channel0/u_averager/u_frame_ram1``
     - 13.808
     - 3.452
     - 3.452
     - 2.762
     - 2.762
   * - ``u_channel0/u_spectrum/u_ring_ram``
     - 9.590
     - 2.397
     - 2.397
     - 1.918
     - 1.918
   * - ``u_channel0/u_spectrum/u_bank_a_ram``
     - 9.590
     - 2.397
     - 2.397
     - 1.918
     - 1.918
   * - ``u_channel0/u_spectrum/u_bank_b_ram``
     - 9.590
     - 2.397
     - 2.397
     - 1.918
     - 1.918
   * - ``u_channel0/u_spectrum/u_accum_ram``
     - 9.590
     - 2.397
     - 2.397
     - 1.918
     - 1.918
   * - ``g_channel1.u_channel1/u_averager/u_line_ram``
     - 13.808
     - 3.452
     - 3.452
     - 2.762
     - 2.762
   * - ``g_channel1.u_channel1/u_averager/u_frame_ram0``
     - 13.808
     - 3.452
     - 3.452
     - 2.762
     - 2.762
   * - ``g_channel1.u_channel1/u_averager/u_frame_ram1``
     - 13.808
     - 3.452
     - 3.452
     - 2.762
     - 2.762
   * - ``g_channel1.u_channel1/u_spectrum/u_ring_ram``
     - 9.590
     - 2.397
     - 2.397
     - 1.918
     - 1.918
   * - ``g_channel1.u_channel1/u_spectrum/u_bank_a_ram``
     - 9.590
     - 2.397
     - 2.397
     - 1.918
     - 1.918
   * - ``g_channel1.u_channel1/u_spectrum/u_bank_b_ram``
     - 9.590
     - 2.397
     - 2.397
     - 1.918
     - 1.918
   * - ``g_channel1.u_channel1/u_spectrum/u_accum_ram``
     - 9.590
     - 2.397
     - 2.397
     - 1.918
     - 1.918
   * - all 28 pins
     -
     - 39.89
     - 39.89
     - 31.91
     - 31.91

jse-single's seven macros give the same figures per pin at 10 ns, 31.91 mW
for its 14 pins.

Clock gates
-----------

jse has 110 gates: 94 on ``clk`` and 8 on each receive clock (the FIFO
entries).  14,550 register clock pins and no SRAM clock pin lie behind
them, and no gate lies behind another.  The span of a gate is the width
plus the height of the box around its registers' cell origins in the DEF.
Its duty is its GCLK rising edges over its CLK rising edges in the
workload.  The columns "tree" and "registers" give the power of the tree
buffers below the gate and of its registers at 8 ns.

.. list-table:: The 20 largest gates of jse
   :header-rows: 1

   * - gate (``/u_cell``)
     - registers
     - span (um)
     - duty, 8 ns
     - duty, 10 ns
     - tree (mW)
     - registers (mW)
   * - ``g_channel1.u_channel1/u_spectrum/u_datapath_gate``
     - 1,240
     - 3,130
     - 0.059
     - 0.066
     - 0.33
     - 0.57
   * - ``u_channel0/u_spectrum/u_datapath_gate``
     - 1,240
     - 2,291
     - 0.059
     - 0.066
     - 0.26
     - 0.57
   * - ``g_channel1.u_channel1/u_filter/u_delay/g_group[0].u_gate``
     - 560
     - 2,550
     - 0.298
     - 0.332
     - 0.80
     - 1.07
   * - ``g_channel1.u_channel1/u_filter/u_delay/g_group[1].u_gate``
     - 560
     - 851
     - 0.298
     - 0.332
     - 0.52
     - 1.01
   * - ``g_channel1.u_channel1/u_filter/u_delay/g_group[2].u_gate``
     - 560
     - 869
     - 0.298
     - 0.332
     - 0.53
     - 1.01
   * - ``g_channel1.u_channel1/u_filter/u_delay/g_group[3].u_gate``
     - 560
     - 841
     - 0.298
     - 0.332
     - 0.50
     - 1.01
   * - ``g_channel1.u_channel1/u_filter/u_delay/g_group[4].u_gate``
     - 560
     - 829
     - 0.298
     - 0.332
     - 0.57
     - 1.01
   * - ``g_channel1.u_channel1/u_filter/u_delay/g_group[5].u_gate``
     - 560
     - 723
     - 0.298
     - 0.332
     - 0.54
     - 1.02
   * - ``g_channel1.u_channel1/u_filter/u_delay/g_group[6].u_gate``
     - 560
     - 890
     - 0.298
     - 0.332
     - 0.52
     - 1.04
   * - ``u_channel0/u_filter/u_delay/g_group[0].u_gate``
     - 560
     - 1,702
     - 0.298
     - 0.332
     - 0.63
     - 1.02
   * - ``u_channel0/u_filter/u_delay/g_group[1].u_gate``
     - 560
     - 1,955
     - 0.298
     - 0.332
     - 0.61
     - 1.01
   * - ``u_channel0/u_filter/u_delay/g_group[2].u_gate``
     - 560
     - 2,207
     - 0.298
     - 0.332
     - 0.62
     - 1.01
   * - ``u_channel0/u_filter/u_delay/g_group[3].u_gate``
     - 560
     - 2,156
     - 0.298
     - 0.332
     - 0.64
     - 1.01
   * - ``u_channel0/u_filter/u_delay/g_group[4].u_gate``
     - 560
     - 1,854
     - 0.298
     - 0.332
     - 0.60
     - 1.01
   * - ``u_channel0/u_filter/u_delay/g_group[5].u_gate``
     - 560
     - 1,613
     - 0.298
     - 0.332
     - 0.60
     - 1.01
   * - ``u_channel0/u_filter/u_delay/g_group[6].u_gate``
     - 560
     - 1,561
     - 0.298
     - 0.332
     - 0.63
     - 1.03
   * - ``g_channel1.u_channel1/u_filter/u_halfband/u_history_gate``
     - 242
     - 368
     - 0.037
     - 0.042
     - 0.03
     - 0.08
   * - ``u_channel0/u_filter/u_halfband/u_history_gate``
     - 242
     - 335
     - 0.037
     - 0.042
     - 0.03
     - 0.08
   * - ``g_channel1.u_channel1/u_filter/u_halfband/u_datapath_gate``
     - 180
     - 396
     - 0.112
     - 0.124
     - 0.06
     - 0.15
   * - ``u_channel0/u_filter/u_halfband/u_datapath_gate``
     - 180
     - 522
     - 0.112
     - 0.124
     - 0.07
     - 0.15

By size, 16 gates have 500 registers or more, 6 have 100 to 499, 48 have
30 to 99 and 40 fewer than 30.  By duty at 8 ns, 14 gates never opened in
the workload (the SRAM wrappers' bypass gates), 52 more have a duty under
0.01 (among them each spectrum engine's first-segment gate, at 0.00001), 26
are under 0.1 and 18 between 0.1 and 0.30.  The 14 delay-line groups alone
take 14.3 mW of the 16.8 mW of registers behind gates at 8 ns, and 8.3 mW
of tree below them, with spans up to 2.55 mm.
jse-single has 55 gates (47 on ``clk``) with 7,275 registers behind them.
Every gate's full row, jse-single's included, is in the script's report.

Clock tree
----------

The core clock's tree was walked from the ``clk`` port in the timer at ss
with the final SPEF and propagated clocks.  A level is a cell between the
port and a register clock pin, buffers, inverters and gates alike.  Latency
is the mean of the early and late rising arrival at a clock pin, as
scripts/check_clock_tree.tcl takes it.  The run at 10 ns gave the same
figures as the one at 8 ns, since the period moves no arrival.

Regions are assigned by unit name.  The host strip holds ``u_host`` and
``u_reset_sync``, which the Charmeuse-JSE floorplan (section "Packing")
places in the upper strip right of centre, beside the clock root, rather
than in a corner.  Channel 0's region is its units under its two macro
rows, channel 1's its units in the lower arm, the pocket and the upper
strip's right end.  The front-end region holds each channel's
``u_frontend`` and ``u_fifo`` (its ``clk`` side) against the two notch
edges.  On jse the median register origin of each region, counted once
over the final DEF in a one-off Python session, agrees with that: host strip (2,082, 1,692) um, channel 0 (1,174,
1,643), channel 1 (2,364, 1,523), front end 0 (789, 1,499) and front end 1
(1,305, 925).

.. list-table:: ``clk`` tree at ss
   :header-rows: 1

   * - figure
     - jse (jse-fast and jse)
     - jse-single
   * - register clock pins, SRAM clock pins
     - 19,909, 28
     - 10,219, 14
   * - tree buffers and inverters, gates
     - 2,469, 94
     - 1,144, 47
   * - levels, min / mean / max
     - 19 / 19.60 / 22
     - 16 / 16.01 / 17
   * - registers at each level
     - 19: 8,847; 20: 10,275; 21: 753; 22: 34
     - 16: 10,109; 17: 110
   * - insertion, min / mean / max (ns)
     - 5.978 / 6.070 / 6.324
     - 4.983 / 5.051 / 5.369
   * - SRAM clock pins, mean against the registers' (ns)
     - +0.058
     - +0.087
   * - host strip: registers, mean level, mean (ns), offset (ns)
     - 1,015, 20.14, 6.057, -0.013
     - 772, 16.05, 5.055, +0.004
   * - channel 0: the same
     - 8,946, 19.23, 6.073, +0.004
     - 8,946, 16.01, 5.051, +0.000
   * - channel 1: the same
     - 8,946, 19.86, 6.071, +0.002
     -
   * - front ends: the same
     - 1,002, 19.99, 6.035, -0.035
     - 501, 16.00, 5.037, -0.013

The 34 registers at level 22 and the host strip's maximum of 22 are the
late host capture registers behind their own buffer.  The clock figures
equal the report that ``make clock-tree`` left beside each final layout
(jse 19,909 sinks at 6.070 ns, SRAM pins +0.058 ns, jse-single 10,219 at
5.051 ns, +0.087 ns).

Checks of the scripts
---------------------

``make test-power-breakdown`` passed.  Both scripts passed on their small
good cases under tests/cases/power_breakdown, and each bad case failed with
its message:

.. list-table::
   :header-rows: 1

   * - case
     - message
   * - instances.tsv cut in its last line
     - ``instances.tsv:11: unparsed line``
   * - instances.tsv without ``leakage_w``
     - ``instances.tsv:1: no column leakage_w``
   * - an activity line without its duty
     - ``activity.tcl:7: unparsed line``
   * - an SRAM view whose clk0 energy reads ``five``
     - ``macro1.lib:21: rise_power of clk0 does not parse: five``
   * - a DEF component without its closing semicolon
     - ``final.def:16: unparsed line``
   * - report.json removed
     - ``report.json: no such file``
   * - ``power_mw`` 1 mW above the instances
     - ``the classes add up to 22.613 mW, sign-off's power_mw ... is 23.613 mW``
   * - tree: ``clk`` reaching only a data pin
     - ``clk reaches no register clock pin``
   * - tree: no SPEF
     - ``no SPEF .../tree_case_ss_100C_1v60.spef``
   * - tree: a SPEF line that does not parse
     - ``tree_case_ss_100C_1v60.spef line 38, syntax error``
   * - tree: the buffered clock net left out of the SPEF
     - ``the parasitics leave out clock net clk_buffered``

With ``POWER_BREAKDOWN=true`` the target itself failed at the first bad
case, as it must.

Not computed
------------

* The tree at tt and ff, and the receive trees' levels.  Only ``clk`` at ss
  was walked.
* The enable duty of free registers, that is, how often a free register
  loads a new value.  The classes say which registers are clocked in every
  cycle, not which of them could be gated.
* The split of the tree's power by region.  Only the part below each gate
  is given.
* The power at ss or ff.  Sign-off computes power at tt only.
* Power and timing of the SRAMs rest on their typical views, so every SRAM
  figure above is an estimate.
* The activity is sign-off's own from the locked bench's workload, read as
  recorded and not simulated again.
