r16: ECO 1 signed off, and release 1.1
========================================

Run r15 left ECO 1 with one corner-spacing fault at sign-off's ``routing`` check and a held setup path 48 ps
slower than in release 1.0. This run finds the cause of both and fixes them in the ECO's placement and first
round, and builds release 1.0 and ECO 1 again: one ``make signoff THREADS=8`` from a clean checkout of
``b140626`` in ``/work/r16`` with ``build/`` linked to an empty folder, then ``signoff run
signoff/saat_slice_eco1.toml --release`` on that build from a clean checkout of ``fbb0acc``, and a second clean
``make signoff THREADS=8`` of ``fbb0acc`` in ``/work/r17``. ``fbb0acc`` differs from ``b140626`` only in
``signoff/pending`` and ``runs/signoff.csv``, which no stage of the flow reads.

The corner-spacing fault of r15, at cause
-----------------------------------------

Sign-off's ``routing`` fault in r15's ECO 1 lay between ``net7832``'s V2 landing on M2 (x to 60.863 um, on the
track at 19.359 um) and the M2 pin ``D`` of the new flop ``u_bridge.stalls[8]`` (``SDFHx1``, pin from 60.872 um on
the track at 19.323 um): 9 nm apart along the track and 18 nm across it, under M2's 20 nm convex-corner spacing.
Neither shape is a wire of the ECO route: the pin is part of the cell and the held net is an obstruction there,
and the router checks no pair of fixed shapes, so it had nothing to mark. ``eco1_net_129``, named by sign-off, is
the net of that pin. The site check of ``flow/eco_sites.tcl`` held a cell's own M2 to the 31 nm end-to-end
spacing on its own tracks only. It now also holds each M2 *pin* shape of a new or resized cell to the corner
spacing against held M2 on the next track: a held shape 18 nm away across the track whose span lies 0 to 19 nm
from the pin's span along it sends the cell to another site.

``scripts/eco_sites_probe.tcl`` judges every cell with M2 of a routed layout against the wiring of all other nets,
as an ECO would judge a new cell standing there:

.. list-table::
   :header-rows: 1

   * - Layout
     - Former check
     - First form (pins and obstructions, any held line end within 20 nm)
     - Check as committed (pins, spans 0 to 19 nm apart)
   * - r15 ECO 1 (fails sign-off ``routing`` at this flop)
     - 0 of 11,610
     - not run
     - 1 of 11,610: ``u_bridge.stalls[8]``
   * - r15 release 1.0 (passes sign-off ``routing``)
     - 0 of 11,577
     - 4,311 of 11,577
     - 0 of 11,577

The first form flagged 4,311 flops of a layout that passes sign-off, so it was narrowed: limited to spans 0 to
19 nm apart it still flagged three flops of release 1.0 (13 to 16 nm from a wire on the next track), all through
an M2 *obstruction* of ``SDFHx1``, which sign-off does not hold to that rule; so obstructions keep the same-track
rule only. A trial of ECO 1's placement on r15's release 1.0 with the new check placed ``u_bridge.stalls[8]``
again in its first round ("M2 inside").

Held nets in the first round's repair
-------------------------------------

ECO 1's worst setup path in r15 was a held one, ``gen_bank[0].u_bank.q_tag[7]`` to
``gen_bank[6].u_bank.acc_old[5]``: +7.5 ps at SS, against +55.2 ps for the same path in release 1.0 (timed
on each level's sign-off extraction with sign-off's libraries and SDC). In 1.0, ``place10239`` (BUFx3) drove six
loads, 34 fF at 142 ps of slew, and the path reached the XOR gate at 618.7 ps; in ECO 1 it drove one load, behind
it ``wire13761`` and ``load_slew13760`` (BUFx12), and the path reached the same gate at 667.5 ps. Both buffers came
from ``repair_design`` in the ECO's first round, which runs on placement parasitics for every net: routed held
nets read worse there than extracted, and it buffered 37 nets with 102 buffers. The first
round now marks every net outside the patch don't-touch for ``repair_design`` and releases them after it; on
r15's release 1.0 with ECO 1 placed (a trial of this round's repair, stopped before its route), it then
buffered 21 nets of the patch with 73 buffers, so about 16 nets and 29 buffers of r15's were held ones.

The build
---------

``make signoff THREADS=8`` ran once, from 13:56 to 16:06 (130 minutes), from a clean checkout of ``b140626`` with
``build/`` linked to an empty folder, and nothing was run by hand in that folder before its sign-off ended. The
block's stages from synthesis to the final views gave the same files as r15's release build, byte for byte (SPEF
without its ``*DATE`` line), from synthesis through detailed route, the ECO stage, the final database, DEF,
netlist, SPEF and GDS (``runs/r16-checksums.txt``). r15's build ran in ``/work/r15-release`` from ``180d793``,
whose inputs to those stages equal ``b140626``'s but for ``flow/eco.tcl`` and ``flow/eco_sites.tcl``, which the
block's ECO stage reads and whose changes touch only code that it does not reach (the patch's first round, and
M2 pins, which hold buffers lack). So the detailed route, which r15 could not compare, repeats in two builds.

.. code-block:: text

   signoff: block passed
   signoff: block-checks FAILED      (layer RC correlation, listed)
   signoff: eco1 FAILED              (the stale pending row, below)
   signoff: eco1-checks FAILED       (layer RC correlation, listed)

Release 1.0, rebuilt
--------------------

Sign-off of ``saat_slice`` gave the figures of r15, as its layout is the same:

.. code-block:: text

   setup/func/SS   0.012106 ns, ring_rst_n to u_ring_reset.meta$_DFF_P_/D
   hold/func/FF    0.005456 ns, gen_bank[2].u_bank.pend_payload[11]$_DFF_P_/QN to ...acc_impact[0]$_DFF_P_/D
   hold/func/SS    0.027374 ns, scan_in[12] to ring_mid_tag[0]$_DFF_P_/SI
   setup/shift/SS  5.1932 ns
   slew/func/SS    0 pins over; worst place10178/A 0.2733 ns (at most 0.32)
   SIGNOFF PASS saat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed but the listed layer RC correlation (21.3%, 47.1%, M7 C -15.5%, 3,344 nets not compared).

ECO 1
-----

.. list-table::
   :header-rows: 1

   * - Step
     - r15
     - r16
   * - Patch
     - 326 new cells and 33 scan flops, 212 dead gates removed, 667 nets changed
     - the same; simulation check, equivalence cut at the registers (``NETLIST_CEC: PASS``) and scan check pass
   * - Placement
     - 79 of 359 new cells placed again after the first ``pin_access``
     - 80 of 359, ``u_bridge.stalls[8]`` among them for its M2 pin; all clear after 11 rounds and three runs of
       ``pin_access``; no existing cell moved
   * - First round, repair
     - 37 nets buffered with 102 buffers; 112 cells added
     - 21 patch nets buffered with 73 buffers, 68,976 held nets don't-touch; 83 cells added, 2 resized,
       ``rebuffer13825`` removed as a setup buffer ahead of held cells only
   * - First round, route
     - 795 nets, 0 router markers, 695 s, 28.4 GB
     - 750 nets, 0 router markers, 582 s; the round peaked at 22.1 GB
   * - After the route (extraction)
     - setup +7.5 ps at SS, hold +5.4 ps at FF
     - setup +13.9 ps at SS, hold +5.4 ps at FF
   * - Second round
     - nothing under its margins
     - nothing under its margins; ``8_eco1.odb`` is the first round's database
   * - Goals
     - 471 added, 212 removed, 1,007 nets rerouted
     - 0 moved, 442 added (at most 479), 212 removed (at most 290), 962 nets rerouted (at most 1,199)

Sign-off of ``saat_slice_eco1`` in the ``make signoff`` run:

.. code-block:: text

   setup/func/SS   0.0121 ns, ring_rst_n to u_ring_reset.meta$_DFF_P_/D
   hold/func/FF    0.005449 ns, gen_bank[2].u_bank.pend_payload[11]$_DFF_P_/QN to ...acc_impact[0]$_DFF_P_/D
   hold/func/SS    0.026259 ns, u_bridge.status_tag[3]$_DFF_P_/QN to u_bridge.stalls[20]$_SDFF_PP0_/SI
   setup/shift/SS  5.1756 ns
   slew/func/SS    0 pins over; worst place10178/A 0.2733 ns (at most 0.32)
   FAIL  routing   6 of 7 items passed
         fail pending/*: nothing fails under the pending row saat_slice_eco1:routing: remove the row
   SIGNOFF FAIL saat_slice_eco1 (not signed off): 28 passed; failed: routing

Every routing rule passed; the check failed only because ``signoff/pending`` still listed r15's fault, and a
pending row under which nothing fails must go. ``fbb0acc`` removes it and commits the figures that this run
recorded. ECO 1's worst setup path is now the block's own (``ring_rst_n`` to its synchroniser, +12.1 ps), and the
endpoint of r15's worst path, ``gen_bank[6].u_bank.acc_old[5]``, has +39.7 ps, as in release 1.0. The own checks of ECO 1 passed but the listed layer RC
correlation (21.4%, 47.4%, M7 C -14.6%, 3,318 nets not compared): scan check and shift simulation, four-state
simulation of the patched RTL and of the ECO netlist, the ECO wire check, views, the LEF comparison and its bad
case, clock report and SLVT share.

Release run
-----------

``signoff run signoff/saat_slice_eco1.toml --release --out build/signoff/saat_slice_eco1_release -j 6`` from a
clean checkout of ``fbb0acc`` in ``/work/r16rel``, with ``build/`` linked to r16's build folder, 16:08 to 16:40:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS saat_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.1 is ECO 1 of run r16. The mutant check caught 30 of 30 mutants and 18 of 20 in control logic, and
lists mutants 102 and 109 as survivors, which its own short proof cannot decide (README, Open). Every other
figure equals the ``make signoff`` run above.

Second build
------------

``make signoff THREADS=8`` from a clean checkout of ``fbb0acc`` in ``/work/r17``, with ``build/`` linked to an empty
folder, 16:07 to 18:15 (128 minutes), beside the release run for its first half hour:

.. code-block:: text

   SIGNOFF PASS saat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS saat_slice_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its files equal r16's at every stage of both levels, ECO 1's placement, route and final views included
(``runs/r16-checksums.txt``), and its ``--record`` left ``runs/signoff.csv`` as committed. So one clean
``make signoff`` of the release commit signs off both levels, and the ECO's stages repeat as the block's do.
Its own checks of both levels passed but the listed layer RC correlation, as in r16.

Not done
--------

- The layer RC correlation stays open (``layer_rc`` in ``signoff/pending``): the 3,344 nets that it cannot compare
  are not caused by the ECO stage's global route, as that row had guessed; each load named in r15's report
  straddles a gcell edge (30 of 30, against 22% of all input pins), and ``pin_access`` ahead of the estimate
  changed nothing. Why r14 showed none was not read.
- None of the mutants that sign-off draws falls in the ``STALLS`` logic, and a planted count one cycle late is
  not caught (README, Open).
