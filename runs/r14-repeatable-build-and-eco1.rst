r14: a build that repeats, and functional ECO 1
=================================================

A clean rebuild of commit ``b09ff2b`` gave another layout than r13 (placement 63,449 against 63,323 cells,
sign-off hold +7.0 against +2.1 ps), although every stage input but the bench list of ``design.json`` was the
same and the thread counts were pinned. This run finds the steps that did not repeat, fixes each, and then makes
functional ECO 1 (the ``STALLS`` register) on the rebuilt release 1.0 database.

Where two builds first differed
-------------------------------

Two builds of one commit were run side by side into empty folders (``make scan``, then ``make global_route``,
``THREADS=8``), and each stage's output was compared byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before the fix
     - Cause
     - Fix
   * - Synthesis, floorplan, power grid
     - identical (and equal to r11, r12 and r13)
     - --
     - --
   * - Placement
     - ``InitialPlace`` HPWL 1,038,799,321 against 1,038,798,895 at its first step
     - ``place.tcl`` sorted the reset synchroniser cells with ``lsort`` on their OpenDB handles, which print
       as memory addresses, so the cells took the free sites at the ports in another order in each run
     - cells sorted by name
   * - Clock tree
     - one cell mirrored otherwise (``list_count[293]`` S against FS; 26,550 against 26,549 cells mirrored)
     - ``optimize_mirroring`` breaks ties by the order of objects in memory, which the threads of the steps
       before it change; in a session that only reads the database it gave 4,545 mirrored cells in five runs
       at 1 and 8 threads
     - mirroring moved to ``flow/mirror.tcl``, run in a session of its own after placement and after the clock
       tree, and dropped after global-route repair
   * - Global route
     - 26 bytes differ; DEF and every net's guides are equal
     - ``pin_access`` stores its access points in a thread-dependent order
     - access points cleared before the database is written; the detailed router computes them again
   * - ECO stage
     - read sign-off's SPEF when it was newer than the routed database
     - a file date chose the input
     - the stage always extracts its own input
   * - GDS, SPEF
     - GDS header dates; SPEF ``*DATE`` line
     - dates in the files
     - GDS written without dates; the checksum of a SPEF leaves out its ``*DATE`` line

After the fixes the two builds gave identical databases through the clock tree, and after clearing the access
points their global-route databases were identical too (``a9ab6b81`` for both). ``make checksums`` lists the
SHA-256 of every stage output of the block and of ECO 1; the lists of the two builds are in
``runs/r14-checksums.txt``.

One step still does not repeat. ``optimize_mirroring`` after the clock tree, in its own session on the same
legalized database, mirrored 26,550 cells in six runs (four of them side by side at 1 and 8 threads) and 26,549
in one, with ``list_count[293]`` turned S in one case and FS in the other (HPWL 449,505.6 against 449,506.0 um).
That build (the trial build of commit ``c0cd236``) therefore differs from r14 from the clock tree on. The
detailed route was not run twice from one global-route database (two routes of 30 GB do not fit beside each
other on this machine, and a trial route beside the ECO work was stopped by the memory limit), so the route's
repeatability across builds is not shown. The ECO stage, the final stage and the GDS did run twice on r14's
routed database (below) and gave identical files.

ECO 1 trials on r13's database
------------------------------

The ECO was first run on r13's final database (release 1.0 as first built), and judged with
``signoff run signoff/saat_slice_eco1.toml``. Equivalence with the resynthesised RTL, ``rtl``, ``frozen``,
``structure``, ``crossings``, bench, gate simulation, coverage, mutants, ``clocks``, ``sdc``, ``goals`` and the
rest passed; these failed, each fixed at its cause before r14:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause
     - Fix
   * - ``lvs``
     - 4 shorts, two of them between a held net and the inside of a new ``stalls`` flop
     - new cells placed on sites under the M1 pin-access wires and V1 landings of held nets
     - those shapes are placement blockages while the new cells are legalized, and the stage fails if a new
       cell still stands on one (217,495 shapes on r14's database)
   * - ``electrical``
     - 171 pins over the 320 ps slew limit, one output 1.4% over its capacitance limit
     - the patch reused database nets for its 32-bit read selects, hanging up to 34 loads on a held ``OR3x1``
     - a database net is reused only for at most four loads; the first round repairs slew and capacitance with
       a 20% margin
   * - ``slack``
     - -36 ps at SS on ``stall_event`` to ``stalls[31]``, the counter's carry chain
     - sizing alone on the extraction; the placement estimate of the patch's nets had shown the chain 90 ps
       better than its extraction
     - the first round repairs setup on placement parasitics with a 100 ps margin, with buffering and only the
       patch's endpoints timed
   * - ``routing``, ``drc``
     - 54 corner-spacing faults on M2 to M5, 3 end-of-line keep-outs and 7 shorts on M2 between new wires and
       held ones
     - the route of the patch's nets against every other net held as special wiring; the router does not hold
       corner spacing or end-of-line rules to special wiring
     - open (below)


Run r14
-------

``make signoff THREADS=8`` from a clean checkout of commit ``f4ff5f6`` with ``build/`` linked to an empty
folder. The checkout was moved to commit ``b40181f`` while the detailed route ran, before the ECO stage: that
commit changes the ECO route (held nets as obstructions, ``runs/eco-route-obstructions.rst``), one comment of
``flow/eco.tcl`` and documents, and no file of an earlier stage. Because the ECO stage's stamp had been taken
at the start, the own checks ran the ECO stage, the final stage and the GDS a second time; the second run's
``9_final.odb`` and ``9_final.gds`` have the SHA-256 that sign-off recorded for the first
(``runs/r14-checksums.txt``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Utilization
   * - Placement
     - -18.5
     - --
     - 63,407
     - 52.19%
   * - Clock tree
     - +0.3
     - -0.1
     - --
     - --
   * - Global route
     - +13.1
     - -5.4
     - 68,602
     - 53.44%
   * - Detailed route (extracted)
     - +15.5
     - -8.2
     - 68,602
     - 53.44%
   * - ECO
     - +15.5
     - +5.8
     - 68,605
     - 53.44%
   * - Sign-off
     - +15.5
     - +5.8
     - 68,605
     - --

The detailed route took 2,575 s at 8 threads and 29.8 GB and left no marker. The ECO stage repaired two hold
endpoints with three buffers and rerouted 6 nets (held as obstructions) in 90 s.

``signoff run signoff/saat_slice.toml``: **SIGNOFF PASS**, 28 checks passed (frozen, antenna, rebuilt, levels,
faults and record not applicable):

.. code-block:: text

   setup/func/SS   0.015454 ns, fill_list$_SDFFE_PP0P_/QN to u_writer.u_cand_1.u_macro/ce_in
   hold/func/FF    0.005791 ns, gen_bank[2].u_bank.pend_payload[11]$_DFF_P_/QN to ...acc_impact[0]$_DFF_P_/D
   hold/func/SS    0.021025 ns, scan_in[12] to ring_mid_tag[0]$_DFF_P_/SI
   setup/shift/SS  5.1966 ns
   slew/func/SS    0 pins over; worst bridge_rdata[3]$_SDFFCE_PN0P_/SI 0.317 ns (at most 0.32)
   drop/VDD        1.5287 % (at most 2.5);  drop/VSS 1.5504 %
   power total     94.79 mW on the run test=workload, mode func, corner TT
   mutants         30 of 30, 18 of 20 (survivors 102 and 109)

Against r13 the figures moved by: setup -1.4 ps, hold -1.2 ps, cell area -0.2%, wire length +1.8%, power
-0.03%; every one within the record check's 2% (``runs/signoff.csv`` renewed with ``--record``). The thin
margins were read in the reports only: the worst slew is at ``bridge_rdata[3]``/SI, the first flop of core
chain 1, which the buffer of ``scan_in[1]`` drives over the wire from the pin (global-route repair, with its
10% slew margin, did not list it on its estimate); the worst hold at SS is ``scan_in[12]`` to the first flop
of the ring chain. Neither was changed in this run.

The own checks passed but the layer RC correlation, the listed miss: ECO wire check, scan check and shift
simulation of ``9_final.odb``, four-state simulation of the RTL and of ``9_final.v``, SLVT share, stage margin,
views (10 items), clock report. The correlation gave 20.5% at the median and 44.8% at the 95th percentile per
net, with M7's capacitance 5.1% off on 1,334 um.

ECO 1 on r14
------------

The ECO stages ran in the same ``make signoff`` on r14's final database:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Change as synthesized
     - 77 changed register inputs (32 ``bridge_rdata``, 32 ``apb_prdata``, ``apb_pslverr`` and the APB
       handshake and address registers), 33 new flops; 350 cells on 632 nets in the new netlist's cones, 290
       cells on 534 nets in 1.0's cones of the changed inputs
   * - Patch
     - 326 new cells and 33 scan flops, 359 new nets, 23 database nets reused, 212 dead gates removed, 666 nets
       changed; simulation check, equivalence cut at the registers (``NETLIST_CEC: PASS``) and scan check pass
   * - Chains
     - 12 core chains from 915 to 917 flops before, 918 to 919 after (within 5%)
   * - Placement
     - no existing cell moved; 217,470 M1 shapes of held nets blocked; new cells 0.55 um from their first
       location on average, 7.54 um at most
   * - First round
     - 93 buffers for slew and capacitance (35 nets), 9 for setup, 2 resized cells outside the scope restored;
       782 nets to route
   * - Route of the patch
     - **failed**: after 2,112 s (28.2 GB) the router left 5 shorts on M2, each between a new net and a held
       net's obstruction at a pin of a new cell, and the stage stopped
   * - Second round, views, sign-off, own checks of ECO 1
     - not run

The shorts are at the pins of cells placed by the ECO (patch cells and first-round buffers): a held M2 wire
passes over the pin, so the pin has no access that does not touch it, and the router may not move the held
wire. The M1 blockage keeps new cells off held M1 wiring, but nothing yet keeps a new pin clear of held M2
wiring, and the first round's buffers are legalized without the blockage at all. Both are open.

ECO 1 is therefore not signed off, ``signoff/saat_slice_eco1.toml`` was not run on r14, and release 1.1 was not
made. ``signoff/saat_slice_eco1.frozen.toml`` was written from r14's lists (212 removed gates, 33 new flops),
and the goals' bounds are those of the change as synthesized on r14's database.

Checks of the project's own seen to fail: ``scripts/stage_checksums.sh`` on a missing file;
``scripts/compare_lef.py`` on a copy of r13's abstract with ``apb_clk`` two tracks along (``make eco1-lef-bad``
does the same on the ECO's views, which r14 did not reach); the patch check and the equivalence check cut at
the registers on a patch with one connection dropped (``tests/cases/eco1/drop_connection.tcl``). CI
(``.ci/run``, empty ``HOME``) passed on a clean clone of ``f4ff5f6``, 6 steps.
