r15: ECO 1 signed off, and release 1.1
========================================

Run r14 stopped ECO 1 at the route of its patch, with five shorts on M2 at pins of new cells, and one step of
the block's build still did not repeat. This run finds the cause of both and fixes them, then rebuilds release
1.0 and makes ECO 1 on it. It was meant as release 1.1, one ``make signoff THREADS=8`` from a clean checkout with
``build/`` linked to an empty folder followed by ``signoff run signoff/saat_slice_eco1.toml --release``; faults
found on the way made it three starts of ``make signoff`` in one folder and a finish by hand (The build, below),
so release 1.1 is not made.

Shorts at the pins of new cells
-------------------------------

The ECO route holds every net that it does not change as obstructions, and the router cannot move them. In
r14's first-round layout, ``pin_access`` was run once more on the placed patch and each pin's preferred access
point was compared with the held M2 wiring. Of the 3,354 pins on changed nets, 128 had their preferred V1
landing under a held M2 wire (a held shape within the 31 nm end-of-line spacing of the via's M2 enclosure along
its track), and each of the five shorts lay at one of them: three output pins of first-round buffers and two
inputs of patch cells (``eco1_cell_183``/B and ``eco1_cell_236``/A2, which had no free landing on any track).
The router reached each of those pins at its preferred access point, where the held wire left it no room.

``flow/eco_sites.tcl`` now legalizes every new or resized cell of an ECO round, in ``flow/eco1_apply.tcl`` and in
each round of ``flow/eco.tcl``:

- held M1 wiring is a placement blockage, as before;
- a cell is blocked where it stands and placed again when one of its pins has its preferred access point under
  held M2, or when its own M2 (the inner M2 of flops and clock gates, pins and obstructions alike) meets a held
  M2 wire;
- the access points come from one ``pin_access`` run, learned for each class of master, orientation and
  track offset, so that the rounds of placement between runs cost seconds; once every cell is clear,
  ``pin_access`` runs again and every cell is checked on its real access points.

A trial of ECO 1 on r14's database with the access-point check (and not yet the M2 check) placed 77 of the 359
patch cells again in its first round, and all were clear after 14 rounds and three ``pin_access`` runs; the
first ECO round placed 46 of its 107 new cells again. The route of the 785 changed nets then ended with 0
router markers after 645 s (r14: 5 markers after 1,994 s), at the same 28.2 GB.

.. code-block:: text

   eco sites: round 1, 77 of 359 cells placed again (pin_access access points)
   eco sites: round 9, 3 of 359 cells placed again (pin_access access points)
   eco sites: round 14, 0 of 359 cells placed again (pin_access access points)
   eco route: 0 router markers (645 s)

Sign-off of that trial failed only ``lvs``, with two shorts into new flops:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 345 s
         fail shorts: 2 shorts: eco1_net_54 to eco1_net_94 to net8803 to the inside of u_bridge.stalls[17]$_SDFF_PP0_,
         _004169_ to _023302_ to net2485 to the inside of u_bridge.stall_event$_SDFF_PP0_

The GDS of ``SDFHx1`` holds M2 inside the cell on the routing tracks (the LEF lists it as obstruction), and held
M2 wires of ``_004169_``, ``_023302_`` and ``net8803`` crossed the new flops there. The router sees the cells'
obstructions only against the wires it routes, so nothing stopped a new flop from being placed under a held
wire. The M2 check above was added for this; on the trial's layout it finds these two flops and
``stalls[30]``, whose inner M2 stands within 31 nm of a held wire.

Mirroring that repeats
----------------------

``optimize_mirroring`` gave one of two results on r14's legalized clock-tree database, and which one followed the
length of the run folder's path: names of one to eight characters gave 26,549 mirrored cells in every session,
nine or more gave 26,550. Turning address randomisation off (``setarch -R``) changed nothing, since it moves
every object by the same amount; the environment and path move the objects against each other, and the step
orders nets of equal wire length by their place in memory. ``flow/mirror.tcl`` now mirrors cells of its own: in
name order, a cell is flipped about its vertical axis when that strictly shortens the half-perimeter wire length
of its nets, until a pass flips none.

.. list-table::
   :header-rows: 1

   * - Input
     - ``optimize_mirroring``
     - Own pass
     - Sessions, own pass
   * - r14 placement (HPWL 421,900.2 um)
     - 416,996.3 um, one result
     - 416,754.2 um, one result
     - 14 (folder names of 1 to 12 characters, address randomisation on and off, 1 and 8 threads, empty
       environment)
   * - r14 clock tree (HPWL 455,763.3 um)
     - 449,505.6 or 449,506.0 um
     - 449,359.4 um, one result
     - 28, as above

The pass takes about 17 s a session against 7 s.

Slew on the scan inputs
-----------------------

The worst slew of r14 was 317 ps against the 320 ps limit at ``bridge_rdata[3]``/SI, the head of core chain 1.
The ``scan_in`` pins sit together on the south edge between 166 and 181 um, while the chains are cut in strips
across the core, so the BUFx2 behind ``scan_in[1]`` drove 139 um of wire to a flop at 48 um. Global-route
parasitics read that slew more than 10% low, so repair at global route, with its 10% margin, did not buffer it.
``flow/global_route.tcl`` now gives each buffer on a ``scan_in`` path whose net spans more than 50 um the BUFx6f
of its Vt before the global route; on r14's clock-tree database that is seven buffers (``scan_in[0]`` to
``[4]``, ``[12]`` and ``[13]``). A first attempt swapped them inside the incremental route, where
``repair_design`` stopped on inconsistent parasitics (EST-0104); they are now swapped and legalized before any
parasitics exist.

The build
---------

``make signoff THREADS=8`` ran from a clean checkout of ``180d793`` in ``/work/r15-release`` with ``build/``
linked to an empty folder. It stopped at the block's ECO stage:

.. code-block:: text

   eco: 5 cells added, 0 resized, 0 removed (95 s)
   eco sites: round 1, 0 of 5 cells placed again (pin_access access points)
   eco: wires of 10 touched nets encoded (347 s)
   FLOW ERROR: eco: 69423 nets unrouted

The block's round had opened an incremental global route before repair, and ``pin_access``, which the new
legalization runs, was called inside it. Four sessions on the routed database showed the cause: with
``pin_access`` between ``global_route -start_incremental`` and ``-end_incremental``, the end left 0 of 69,428
nets with wiring, whatever else ran between; without it, all 69,428 kept theirs. A round now routes every net
globally at its close, as the patch's rounds already did, and only the touched nets take the new routes. The
checkout was moved to ``c4dda5a`` (that fix alone) and ``make signoff THREADS=8`` was started again in the same
build folder, which rebuilt from the ECO stage on, since no input of an earlier stage had changed.

That second start signed off release 1.0 (below) and took ECO 1 through its route with 0 router markers, but the
extraction of the patch's first round showed one setup miss that its second round, which may only size cells,
could not mend:

.. code-block:: text

   eco: before     ss          -11.8      -11.8      1       25.4        0.0      0
   eco: 0 cells added, 0 resized, 0 removed (103 s)

   Startpoint: ring_rst_n (input port clocked by ring_clk)
   Endpoint: u_ring_reset.meta$_DFF_P_
     8.5  794.1 ^ _058195_/Y (INVx4_ASAP7_75t_L)
    25.3  819.4 ^ rebuffer13854/Y (BUFx2_ASAP7_75t_R)
           -11.8   slack (VIOLATED)

The inverted ring reset also feeds two gates on the patch's paths. The first round times only the patch's
endpoints, so its setup repair put ``rebuffer13854`` ahead of the synchroniser's first flop to unload the net for
those gates, and added 25 ps to the max delay from ``ring_rst_n``, which is the block's thinnest path (12 to
14 ps at sign-off). The first round now removes every setup buffer that drives held cells only, once repair
is done. The checkout was moved to ``7eec67c`` and ``make signoff THREADS=8`` started a third time in the same
folder. Since ``flow/eco.tcl`` is an input of the block's ECO stage too, that stage, the final stage and the
block's sign-off ran again.

Release 1.0, rebuilt
--------------------

The third start signed off ``saat_slice`` again on the same layout as the second (its stages before the ECO
stage were not run again):

.. code-block:: text

   setup/func/SS   0.012106 ns, ring_rst_n to u_ring_reset.meta$_DFF_P_/D
   hold/func/FF    0.005456 ns, gen_bank[2].u_bank.pend_payload[11]$_DFF_P_/QN to ...acc_impact[0]$_DFF_P_/D
   hold/func/SS    0.027374 ns, scan_in[12] to ring_mid_tag[0]$_DFF_P_/SI
   setup/shift/SS  5.1932 ns
   slew/func/SS    0 pins over; worst place10178/A 0.2733 ns (at most 0.32)
   drop/VDD        1.5226 % (at most 2.5);  drop/VSS 1.5466 %
   SIGNOFF PASS saat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - r15
   * - Setup at SS (``func``)
     - +15.5 ps
     - +12.1 ps (``ring_rst_n`` to its synchroniser)
   * - Hold at FF, at SS
     - +5.8 ps, +21.0 ps
     - +5.5 ps, +27.4 ps
   * - Worst slew at SS
     - 317 ps at ``bridge_rdata[3]``/SI
     - 273 ps at ``place10178``/A
   * - Placed cells, cell area
     - 68,605, 9,922 um2
     - 68,609, 9,923 um2
   * - Wire length
     - 519,663 um
     - 519,321 um
   * - Power at TT
     - 94.79 mW
     - 94.78 mW
   * - Static IR drop, VDD and VSS
     - 1.53%, 1.55%
     - 1.52%, 1.55%
   * - ECO stage
     - 3 hold buffers, 6 nets rerouted
     - 5 hold buffers, 10 nets rerouted

The stage table: placement 63,407 cells at 52.19%, setup +0.3 ps and hold -0.1 ps at FF after the tree, +13.1 and
-5.4 ps at global route, +18.8 and +5.5 ps after the detailed route, +13.9 and +5.5 ps after the ECO stage.


The third start took ECO 1 through its first round again, and the log showed the fix at work (``eco: 1 buffers
ahead of held cells only removed: rebuffer13854``), but that round wrote its database under the name of an
object handle: the new check had reused the variable that holds the round's output file. After that fix
(``66e35ab``) the ECO 1 stages were run with ``make RUN_DIR=build/none THREADS=8 eco1`` and
``make RUN_DIR=build/none THREADS=8 eco1-final`` (``RUN_DIR=build/none`` keeps make from rebuilding the block,
whose ECO stage reads ``flow/eco.tcl`` too, although the change touches only the patch's first round), and
ECO 1 was signed off by ``signoff run signoff/saat_slice_eco1.toml --record`` with its own checks run by
``make``, all in the same folder.

ECO 1
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Change as synthesized
     - 77 changed register inputs and 33 new flops; 350 cells on 632 nets in the new netlist's cones, 291
       cells on 535 nets in 1.0's cones of the changed inputs (r14: 290 and 534)
   * - Patch
     - 326 new cells and 33 scan flops, 359 new nets, 212 dead gates removed, 667 nets changed; simulation
       check, equivalence cut at the registers (``NETLIST_CEC: PASS``) and scan check pass
   * - Chains
     - 12 core chains from 915 to 917 flops before, 918 to 919 after
   * - Placement
     - no existing cell moved; 79 of 359 new cells placed again after the first ``pin_access``, all clear
       after 11 rounds and three runs of it; 0.82 um from the first location on average, 8.71 um at most
   * - First round
     - on placement parasitics, only the patch's endpoints timed: slew and capacitance, then setup repaired;
       112 cells added, 2 resized, 3 resized cells outside the scope given their masters back, and
       ``rebuffer13854`` removed as a setup buffer ahead of held cells only; 46 of 114 cells placed again after the
       first ``pin_access``, all clear after 15 rounds and five runs of it; setup at SS -135.4 to -113.1 ps on
       placement parasitics (826 and 627 endpoints under the 100 ps margin); 795 nets to route
   * - Route of the patch
     - 0 router markers after 695 s, 28.4 GB; 324 held wires destroyed and routed again with the new nets; on its
       extraction setup +7.5 ps at SS and +205.0 ps at FF, hold +25.4 ps at SS and +5.4 ps at FF
   * - Second round
     - no endpoint under the margins (setup 5 ps, hold 0 ps), so ``8_eco1.odb`` is the first round's database;
       the final stage read +7.5 ps setup at SS and +5.4 ps hold at FF
   * - Sign-off
     - **SIGNOFF FAIL**: 28 checks passed (``lvs``, ``frozen``, ``drc``, ``equiv``, ``slack``, ``electrical``,
       bench, gate simulation, coverage, mutants and goals among them) and ``routing`` failed on one corner
       spacing; goals 0 cells moved, 471 added (at most 479), 212 removed (at most 290), 1,007 nets rerouted
       (at most 1,199)

.. code-block:: text

   setup/func/SS   0.007494 ns, gen_bank[0].u_bank.q_tag[7]$_SDFFE_PP0P_/QN to gen_bank[6].u_bank.acc_old[5]$_DFF_P_/D
   hold/func/FF    0.005439 ns, gen_bank[2].u_bank.pend_payload[11]$_DFF_P_/QN to ...acc_impact[0]$_DFF_P_/D
   hold/func/SS    0.027327 ns, scan_in[12] to ring_mid_tag[0]$_DFF_P_/SI
   slew/func/SS    0 pins over; worst ring_mid_data[70]$_DFF_P_/D 0.2726 ns (at most 0.32)
   FAIL  routing   5 of 6 items passed
         fail rules/Corner_Spacing/M2: 1: eco1_net_129 and net7832 at 60.867 19.341 um
   SIGNOFF FAIL saat_slice_eco1 (not signed off): 28 passed; failed: routing

.. list-table::
   :header-rows: 1

   * - Corner
     - Before (1.0, r15)
     - After (ECO 1)
   * - Setup at SS
     - +12.1 ps
     - +7.5 ps
   * - Hold at SS
     - +27.4 ps
     - +27.3 ps
   * - Setup at FF
     - +205.3 ps (ECO stage)
     - +204.1 ps (final stage)
   * - Hold at FF
     - +5.5 ps
     - +5.4 ps
   * - Router markers, judged DRC markers
     - 0, 0
     - 0, 0; sign-off ``routing`` 1 corner spacing

The corner-spacing fault lies between a V1 landing of the new net ``eco1_net_129`` (60.907 to 60.935 um on
the M2 track at 19.323 um) and the line end of the held net ``net7832`` on the next track (to 60.863 um at
19.359 um). The route had held ``net7832`` as an obstruction and reported no marker there; why the router's
rule and sign-off's differ at this corner was not read. The worst setup path of the ECO is a held one in the
accumulator banks, 4.6 ps worse than the block's own worst path; that was not read further either.

The own checks of ECO 1 passed but the listed layer RC correlation: scan check and shift simulation, four-state
simulation of the patched RTL and of the ECO netlist, the ECO wire check (every unchanged net's wiring equal to
1.0's), views (10 items), the LEF comparison (and its bad case), clock report and SLVT share. The correlation
gave 21.5% and 47.4%, and could not compare 3,310 nets. Those of the block passed as well but the correlation
(21.3%, 47.1%, 3,344 nets not compared); ``make eco-check`` found 10 nets rerouted by the block's ECO stage and
every other net's wiring unchanged.

Two builds
----------

The second build, a clean checkout of ``595841a`` in ``/work/r15`` with a shorter path, ran to global route; it
was moved to ``180d793`` for that stage after the first commit's global route had stopped on EST-0104, and no
input of the stages before differs between the two commits. Its databases from synthesis through global route
equal the release build's (``runs/r15-checksums.txt``). Its detailed route was started beside the release
build and the memory of the two (29 GB each) ran out, so the route and later stages were not compared.

Not done
--------

- ``signoff run signoff/saat_slice_eco1.toml --release`` was not run, and the build was not one clean
  ``make signoff``, so release 1.1 is not made.
- The routing fault above and the cost of the ECO on held setup paths are open.
- The ECO stages add about 10 minutes of ``pin_access`` to each round (two to five runs of 2.6 minutes), and the
  route of 795 nets still takes 28 GB.
