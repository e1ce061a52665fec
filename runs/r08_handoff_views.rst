Run 8: hand-off views and the abutment trial
============================================

In the clone of run r07, brought to commit 06c2bf3 (the layout's inputs
unchanged, so nothing was rebuilt before the views): ``make handoff`` (4.2
minutes), ``make test-handoff-checks`` (1.7 minutes), ``make
abutment-trial`` and ``make test-abutment-trial`` (about a second each),
and ``make handoff IR_DIR=build/empty_ir``.  The final DEF had the same
checksum as the one built in another checkout from the same inputs.

Before this run the hand-off held one SDC, the functional mode as the
flow wrote it after the tree, with ``scan_en`` free, a driving cell naming
the slow library (so it did not load at ff), and the flow's own parasitics,
on which single endpoints timed up to 0.37 ns away from sign-off.  The
models written from them were up to 163 ps optimistic on hold.  The
abutment trial, first run on those views, failed with 200 router DRC
violations: four scan pins faced the PHY, the abstract's obstruction
covered the 0.5 um between each notch edge and its inset pins, and the two
views' obstructions met along the notch edges.

Hand-off SDC
------------

``jse_func.sdc`` and ``jse_shift.sdc`` are the project's constraints per
mode, resolved by the timer, with no ``source`` line.  Each was timed in a
fresh timer session with only the hand-off netlist, SPEF and Liberty, and
compared with run r07's sign-off reports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - worst setup, fresh / sign-off (ns)
     - worst hold, fresh / sign-off (ns)
     - largest endpoint difference
   * - func ss
     - +0.4825 / +0.4825
     - +0.4026 / +0.4026
     - 4.7 ps
   * - func ff
     - +3.2621 / +3.2608
     - +0.0870 / +0.0870
     - 5.3 ps
   * - shift ss
     - +15.5663 / +15.5679
     - +0.4026 / +0.4026
     - 4.7 ps
   * - shift ff
     - +18.2621 / +18.2608
     - +0.0870 / +0.0870
     - 5.3 ps

The first pass of this check held every endpoint to 5 ps and failed at ff:
48 endpoints of channel 0's port paths differed by up to 5.3 ps, though
worst slack agreed within 1.3 ps.  Sign-off takes the port budgets'
reference register afresh in each corner's session, nearest that corner's
mean arrival, while one hand-off SDC must name one register for all three
corners.  Worst slack keeps the 5 ps bound; endpoints are now held to 10 ps
(commit 06c2bf3).  The check failed as it must on the functional SDC
without ``set_case_analysis 0 [get_ports {scan_en}]`` (worst setup 19.1 ns
off, 20,977 endpoints timed that sign-off does not time) and without the
setup uncertainty of ``clk`` (300 ps off).

Timing models
-------------

Each corner's model, in a wrapper, against the routed block's own port
timing with the same SPEF and SDC: setup and hold of the receive and host
inputs, clock-to-output of the host outputs, rise and fall, 640 arcs a
corner.  The bound is 10 ps where the model is optimistic and 40 ps where it
is pessimistic (the layout tool that writes the models times some host
input holds up to 33 ps higher than the timer).

.. list-table::
   :header-rows: 1

   * - corner
     - worst difference, model less block
     - arcs beyond the bounds
   * - ss
     - -7.5 ps, clock-to-output early fall of ``host_out_data[10]``, pessimistic
     - 0
   * - tt
     - +6.0 ps, clock-to-output late fall of ``host_out_data[8]``, pessimistic
     - 0
   * - ff
     - +3.9 ps, clock-to-output late fall of ``host_out_data[8]``, pessimistic
     - 0

The check failed as it must on a copy of the slow model with the setup arc
of ``host_in_valid`` moved by 50 ps ("over: host_in_valid setup rise").

Hand-off folder
---------------

``make handoff`` packed the GDS, LEF, the three models and SPEF files, the
two SDC files, the netlist, pin order, PHY black box, the timing, limits,
antenna, cell-list, IR, SDC-check and model-check reports, and the cell-list
script with its list.  With ``IR_DIR`` pointing at an empty folder it
stopped before building anything:

::

    handoff: FAIL: no IR report build/empty_ir/VPWR.log; run make signoff, or set IR_DIR to the ir folder of a whole sign-off run
    make: *** [flow/backend.mk:241: handoff-sources] Error 1

Abutment trial
--------------

The hand-off abstract and the PHY black box were placed in a top of 2,946.4
by 2,828.4 um, the block 78.2 um in from the corner and the PHY at its
origin.  Each of the 136 receive pins was wired to its PHY pin, each of the
104 outer-edge signal pins to a top pin on the nearest edge, and both
supplies to a met5 ring from the block's met5 pins.  Routing on met1 to met4
with four threads:

::

    abutment: 136 receive pairs and 284 pin order rows checked
    abutment: 0 router DRC violations
    abutment: 480 of 480 signal pins joined to their net's first pin
    abutment: VGND: 22 of 22 block pin shapes joined to the top pin, 458 grid shapes
    abutment: VPWR: 22 of 22 block pin shapes joined to the top pin, 458 grid shapes
    abutment: PASS: every pin joined, no router DRC violation, supplies joined to their top pins

It failed as it must on a copy of the views with the PHY pin
``rx0_video0[3]`` moved 0.46 um (it no longer faces its partner, and one
router DRC violation) and on one with the PHY pin ``rx1_hd`` taken out.

.. list-table::
   :header-rows: 1

   * - views
     - router DRC
     - signal pins joined
     - result
   * - commit 7936514
     - 200
     - 472 of 472, four scan pins unreachable
     - fail
   * - scan pins moved, slots in the abstract, PHY obstruction 1.6 um back
     - 0
     - 480 of 480
     - pass

Not checked here: DRC or LVS of a merged GDS of the trial top, so the
block's real metal near the slots is judged from the final DEF only (the
nearest wire to a notch edge is a met2 jog 0.23 um from it at y 1,435, far
from any pin); antennas and timing across the boundary; the PHY's
supplies, which its black box does not model.
