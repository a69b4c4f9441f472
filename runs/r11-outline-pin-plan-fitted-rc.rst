r11: 52% outline, scripted pin plan and fitted layer values
==========================================================

Flow of commit ``34f822b``. The final stage ran with ``flow/multi_corner.tcl`` of ``d1c8484``, which differs
only in the port hold margin, which that stage does not use. The run is the first on the outline of the RTL
freeze and the first whose stages estimate wires with the layer values fitted to r07.

What changed
------------

The core is sized from the frozen post-scan area for 52% (``flow/floorplan.tcl``), 262.28 x 174.96 um in a
die of 266.60 x 179.28 um (47,796 um2), with the accumulator pairs 14.58 um apart inside and 14.04 um
between. ``flow/pins.tcl`` places every port by query: the ring's 265 bits at the same y on both edges, four M6
tracks apart, postings and results in bit order. The three reset synchronisers are placed on free sites
beside their ports and held for global placement, in place of being moved after it. Port budgets are read
again once parasitics exist, and hold repair gives input ports 20 ps more at global route.

The placed check now holds the die to the limits' goal and the pins to the plan. It fails on a copy with a
grown die and on one with a ring output moved by one track (``make check-faults``).

.. code-block:: text

   PASS  die_area: die 266.60 x 179.28 um, 47796 um2 (goal 47300 to 47800)
   PASS  utilization: 52.2% (target 52% +/- 3)
   PASS  ring_pairs: 265 in, 265 out, every pair at one y
   scan stitch: chain 11 takes gen_bank\[6\].u_bank.rec_valid$_SDFF_PP0_ from chain 10, 15.9 um from its middle

Scan stitching first stopped, because chain 11 of the new placement held no flop with a reset to end on. A
chain without one now borrows the nearest of its domain (``1fced9b``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Utilization
   * - Placement
     - -6.6 (r10: -8.5)
     - --
     - 63,365
     - 52.20%
   * - Clock tree
     - -4.2
     - -5.4
     - 66,816
     - 53.16%
   * - Global route
     - +1.0 (r10: +1.0)
     - -6.7
     - 66,872
     - 53.17%
   * - Detailed route
     - -26.5 (r10: +17.4)
     - +5.4
     - 66,872
     - 53.17%
   * - Sign-off
     - -26.5 (6 endpoints)
     - -9.5 (shift, ``ring_rst_n``)
     - 66,872
     - --

Global route had no overflow. Detailed route took 2,318 s at 8 threads and 29.6 GB and left 0 markers.
Sign-off failed only on slack (and on gatesim, from a bench change that was in the working tree and not in
the run's commit):

.. code-block:: text

   fail setup/func/SS: -0.026484 ns (at least 0), gen_bank[0].u_bank.q_tag[2]$_SDFFE_PP0P_/QN to
        gen_bank[3].u_bank.acc_old[6]$_DFF_P_/D; 6 of 24756 endpoints miss
   fail hold/shift/FF: -0.009501 ns (at least 0), ring_rst_n to u_ring_reset.meta$_DFF_P_/D

Setup. The failing path had +24.8 ps at global route. Its data path grew by 50 ps once routed, because every
net on it carried 10 to 35% more capacitance than the estimate gave. Over the 200 worst endpoints the loss
from global route to sign-off was 29.7 ps at the 95th percentile, against 5.3 ps in r10 on the platform's
layer values. The fitted values are lower than the platform's on M2 and M3 (C by 17% on M2), so the estimate
that repair works on is now faster than the extraction. The setup margins are raised to 40 ps at the clock
tree and 30 ps at global route from these figures (``doc/margins.rst``).

Hold. The synchroniser of ``ring_rst_n`` now sits at its port, so the path to its first stage is 19 ps, while
its clock is balanced with the ring's gated branch. At global route it missed by 6.7 ps, and repair inserted
nothing, because the 20 ps port margin asked for more delay than the reset's max delay leaves at SS
(31.8 ps). Reset ports are now left out of the port margin and take the 10 ps of register paths.

ECO on r11
----------

The ECO stage (``flow/eco.tcl``) ran on ``8_route.odb`` with sign-off's SPEF. Its first setup repair stopped
on ``RSZ-0074`` (a buffering move built a tree from global routes that no longer match the routed net). With
setup repaired by sizing, Vt and pin swaps only, it gave:

.. code-block:: text

   eco: before     ss          -26.5      -67.8     12       -4.6       -4.6      1
   eco: before     ff          218.0        0.0      0      -10.4      -10.4      1
   eco: after      ss            6.2        0.0      0       15.5        0.0      0
   eco: after      ff          218.0        0.0      0        5.4        0.0      0
   eco route: 0 router markers (133 s)

Three cells were resized and two hold buffers added, and only the 12 touched nets were rerouted. The wire check
(``make eco-check``) found every other net's wiring unchanged.

Ring wiring and congestion
--------------------------

``scripts/ring_wires.py`` on the final DEF of each run (inputs: port to first stage, middle: first to second
stage, outputs: second stage to port):

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Middle
     - Outputs
     - All ring nets
   * - r10
     - 13,163 um, 74.4% on M6, 5,339 vias
     - 1,585 um, 2,836 vias
     - 19,788 um, 73.5% on M6, 6,415 vias
     - 34,536 um, 70.6% on M6, 14,590 vias
   * - r11
     - 30,689 um, 95.2% on M6, 8,001 vias
     - 799 um, 2,304 vias
     - 1,648 um, 19.1% on M6, 2,806 vias
     - 33,136 um, 89.1% on M6, 13,111 vias

With the pairs at one y the ring runs straight along its M6 tracks, but both stages were placed near the
east edge, so the inputs cross the die. Global-route demand was 15.13% (M6 18.38%) against 14.84% (M6 16.41%)
in r10, with no overflow in either.

The layer RC correlation check on r11 with the r07 fit gave a median of 21.0% and a 95th percentile of
46.8%. The values were then fitted again on r11 (``flow/layer_rc_fitted.tcl``).

Not run or open: TT-corner hold and shift mode in the stage costs; the ECO's sign-off (run separately).
