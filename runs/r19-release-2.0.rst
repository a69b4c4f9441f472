r19: revision B, the base for release 2.0
=========================================

Revision B takes ECO 1's register ``STALLS`` into the RTL, model and bench, and places spare cells in every
standard-cell region, so that a later change of function can be made in metal alone. It is implemented again from
synthesis on the outline, pins, macros, clocks, modes and limits of release 1.0. Run r18 was the working build of
the new flow in ``/work/main``; run r19 is one ``make signoff THREADS=8`` from a clean checkout of ``65ef64f`` in
``/work/r19``, with ``build/`` linked to an empty folder and nothing run by hand in that folder before its
sign-off ended.

Sources
-------

``STALLS`` came from ``eco/eco1.patch`` of release 1.1, applied to ``rtl/`` and ``tb/`` as it stood
(``0167114``). Synthesis gave 59,186 cells, against 58,842 for release 1.0. ``signoff run ... --only
lock,design,bench,coverage,mutants`` passed on the new RTL: 12 runs, 99.5% of lines and 98.2% of branches, 30 of
30 mutants and 18 of 20 in control logic, with the same two survivors (102 and 109) as release 1.0. None of the
drawn mutants falls in the ``STALLS`` logic, so the bench was measured there by faults planted in copies of the
RTL. Release 1.1's bench caught 3 of these 7 one-cycle faults and missed the event flop skipped. The bench now
places every ``STALLS`` read and clear at its ``clk`` edge from the APB and bridge timing, and every read of the
twelve runs is then exact; all 7 faults are caught (``make stalls-faults``).

Spare cells
-----------

``flow/spares.tcl`` runs in the placement stage after global placement and repair, before legalization. Its grid
of 9 by 6 points over the core is moved to the nearest row site outside the macro halos and 5 um clear of every
port pin. Two points over the candidate macros find no site within 15 um, so 52 groups stand. From
``reports/spares.txt`` and ``reports/place_summary.txt``:

.. code-block:: text

   groups 52
   register_groups 14
   spare_area_um2 115.82
   farthest_site_um 20.81 at 177.66 176.99
   spare_cells 1104
   spare_share_pct 1.18
   utilization_pct 52.63
   utilization_without_spares_pct 52.38

The first form put the register mix (eight flops) in every group with 20 or more flops of the register bridge,
query control and bank queues within 25 um: 23 groups and 174 um2, 1.9% of the cell area. The mix now grows
with that count (one flop for every 30, eight at most; more buffers and gates beside 100 or more), which gave
116 um2 and 140 flops, with 14 groups in the larger mix. ``global_connect`` passes over don't-touch cells, so the
first placement stopped with 1,928 unconnected supply pins; the supplies are now joined before the gates and
ties are held.

The placement's worst setup path is new: ``u_input.op_rptr`` through the bank queues' room logic to
``u_crossbar.gen_queue[1].count[3]``, -70.1 ps (release 1.0's build had +56.8 ps at that endpoint and -18.5 ps
worst). A placement of the same netlist without spares, in a scratch folder, gave the same -70.1 ps and TNS, so
the change of the posting input's synthesis moved it and the spares did not. After the tree the worst slack was
-4.0 ps (r16: +0.3 ps), +13.2 ps at global route (r16: +13.1 ps).

Coverage of a change the size of ECO 1
--------------------------------------

``make spare-coverage`` maps the 442 cells that ECO 1 added in release 1.1 (r16's build, committed as
``tests/cases/spares/eco1_patch.txt``) onto the spares, each by a recipe of spare types that is checked against
the Liberty functions, and each within 25 um of the cell's place in release 1.1. On the final database:

.. code-block:: text

   patch cells                          442
   cells covered, flops                 17
   cells covered, logic                 37
   cells covered, buffers               44
   cells covered                        98
   cells not covered                    344
   longest new net                      net13735 217.955 um
   longest new net on covered cells     _008694_ 94.975 um
   largest growth over held pins        eco1_net_52 107.229 um

ECO 1's patch lies almost wholly in two 30 um squares beside the register bridge, and it needs more NOR2, INV and
OAI22 spares than the block holds in all. A change of that size still needs an all-layer ECO; the spares serve
changes of a few tens of cells. The mapping places the patch at its release 1.1 positions and does not time the
spares.

The build
---------

``make signoff THREADS=8`` ran from 20:20 to 22:04 (104 minutes). Every stage gave the same file as r18's
working build, byte for byte, from synthesis through detailed route, the ECO stage, the final database, DEF,
netlist, SPEF and GDS, and the two runs' stage stamps are equal (``runs/r19-checksums.txt``). r18 ran in
``/work/main``, r19 in ``/work/r19``, folders of different path length.

.. code-block:: text

   SIGNOFF PASS saat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: block passed
   signoff: block-checks FAILED      (layer RC correlation, listed)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r16)
     - Revision B (r19)
   * - Synthesized cells
     - 58,842
     - 59,186
   * - Placed cells, cell area (um2)
     - 68,609, 9,923
     - 70,455, 10,136
   * - Setup slack at SS
     - +12.1 ps (``ring_rst_n``)
     - +18.3 ps (``u_input.op_rptr`` to ``gen_bank[1].u_bank.read_payload[3]``)
   * - Hold slack at FF
     - +5.5 ps
     - +4.1 ps (``shift``, ``ring_rst_n`` to ``u_ring_reset.meta``), +6.3 ps in ``func``
   * - Worst slew at SS
     - 273 ps
     - 275 ps
   * - IR drop, VDD and VSS
     - 1.52%, 1.55%
     - 1.20%, 1.46%
   * - Power at TT
     - 94.8 mW
     - 95.4 mW
   * - ``clk`` register spread at SS
     - 36.3 ps
     - 31.8 ps (spare flops 48.6 ps)
   * - Core chains
     - 918 to 919 flops (ECO 1)
     - 918 to 920 flops, 140 spare flops on no chain
   * - ECO stage
     - 10 nets
     - 4 nets, 0 router markers

The project's own checks passed but the layer RC correlation, which stays listed: median 21.2% and 95th
percentile 47.0% per net, M7 C -17.0% on 772 um, 3,473 nets not compared. The scan check passed on the stitched
and final databases with its ``spare_flops`` line (``140 spare flops, 0 off the clk tree, untied, loaded or
chained``), the shift simulation passed on ``9_final.odb``, and ``make spare-check`` passed every item. The clock
report of r19's build ran with the script of ``65ef64f``, which counts the spare flops among the registers
(50.4 ps); the figures above come from ``make clock-report`` of ``4bb0c27`` on the same layout.

Release
-------

``runs/signoff.csv`` took r19's recorded figures in ``4bb0c27``, which changes nothing that a stage or a check
reads but the record. ``signoff run signoff/saat_slice.toml --release --out build/signoff/saat_slice_release -j
6``, from a clean checkout of ``4bb0c27`` in ``/work/r19rel`` with ``build/`` linked to r19's build, ran from
22:01 to 22:32:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1850 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS saat_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 2.0 is made from run r19. The CI run (``.ci/run`` with an empty home folder, on a clean clone of
``4bb0c27``) passed its 4 steps.

Not run or not judged
---------------------

The first metal-only ECO on these spares is not made, so the clock-leaf rule for a spare flop and the frozen
table with an exception for each moved clock sink are written but untested. The spares are not timed as
stand-ins for the patch's cells. ``rebuild_start``, the proof that mutant 102 needs, was not run on the revision
B RTL; it was undecided on z3 for release 1.1.
