r20: ECO 2 in metal alone, and release 2.1
==========================================

ECO 2 makes ``STALLS`` saturate at 0xFFFF_FFFF and adds ``STATUS`` bit 4, in metal alone on release 2.0's final
database, with the spare cells that revision B placed. The patch was written and tried in a development build
(r20 dev) on a copy of run r19's build. The release build (r20) is one ``make signoff THREADS=8`` from a clean
checkout of ``8b26109`` with ``build/`` linked to an empty folder, and the second build is another such
``make signoff`` of ``8b26109`` in a folder of its own, whose detailed route waited for the release build's to
end. Both builds made release 2.0 again and signed it off beside ECO 2.

The patch
---------

Synthesis of the patched RTL gave 59,420 cells (release 2.0: 59,186), its counter mapped afresh. The patch
(``eco/eco2_patch.txt``) was instead written on release 2.0's final netlist and sized against the placed spare
list before a spare was chosen. The compare of the count with 0xFFFF_FFFE takes the flops' inverted outputs, in
pairs, through a tree of NOR and NAND gates; the only base net that already carries an AND of count bits
without the increment is ``_046346_`` (bits 14 and 15), since every carry of the incrementer holds bit 0 and the
event, and the compare needs bit 0 low. The tree, the flag's AOI21 on the existing clear-or-reset net
(``_046363_``), the gated increment, the read leg and the flag's buffer take 35 gates and one flop.

The first mapping put the increment's inverter and NAND2 on spares 20 to 35 um from the event flop. On
placement parasitics it gave -122.1 ps at SS into ``stalls[31]``, because the incrementer is a 12-stage ripple
that had 66.5 ps of slack in release 2.0 and the two spares sit at its start. Two more spares now take the carry
into bit 25 from the carry into bit 12 and the compare's AND of bits 11 to 24 (which may hold bits that the carry
into bit 12 already holds), so the ripple from bit 12 to bit 25 leaves the path. The old gate of that carry
(``_091710_``) stays placed with its inputs as they were and its output cut. The spares were then chosen to
keep every new net short. From ``reports/eco2_patch.txt`` and ``reports/eco2_placed_timing.txt``:

.. code-block:: text

   spares used      36
   pins moved       10
   new nets         36
   nets touched     79
   longest new net  eco2_p11_16 34.7 um (half perimeter of its pins)
   placement parasitics: setup slack 101.6 ps at SS, hold slack 36.5 ps at FF into the patch's endpoints

Every spare's function was checked against its Liberty function with its unjoined inputs at their tie values,
and the patched netlist, with the flag flop named as the register that it holds, was proved equal to the patched
RTL's synthesis by ABC, cut at the registers. The route reroutes the touched nets with every other net held as
obstructions and the fill in place: 0 router markers, and ``make eco2-wires`` finds every other net's wiring as
release 2.0 left it.

The spares used (``reports/eco2_spares_used.txt``) lie in four groups beside the register bridge: 18 in group
1_0, 14 in group 2_0 and two each in groups 1_1 and 2_1. Groups 1_0 and 2_0 keep only flops, buffers and
inverters; 1,068 spares are left in all (``reports/spares_left.txt``).

Timing
------

``make eco2-timing`` times the patch's endpoints in ``func`` on each final database and its extraction:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Release 2.0
     - Release 2.1
   * - ``STALLS`` setup at SS
     - +66.5 ps (``stalls[0]`` to ``stalls[31]``)
     - +151.6 ps (``stall_event`` to ``stalls[24]``, through the gated increment)
   * - ``STALLS`` hold at FF
     - +34.8 ps
     - +36.4 ps
   * - Read data bit 4, setup at SS and hold at FF
     - +409.6 ps, +32.5 ps
     - +352.5 ps, +52.3 ps
   * - ``stalls_full``, setup at SS and hold at FF
     - -
     - +267.2 ps (from the core reset), +66.1 ps

The block's worst paths did not move: sign-off gives +18.3 ps of setup at SS and +4.1 ps of hold at FF at both
levels, on the same endpoints.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS saat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS saat_slice_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   signoff: block passed
   signoff: block-checks FAILED      (layer RC correlation, listed)
   signoff: eco2 passed
   signoff: eco2-checks FAILED       (layer RC correlation, listed; shift simulation without the chain list)
   signoff: eco2-margin passed

The release build ran from 00:33 to 02:48 (135 minutes), with the second build beside it. Sign-off's items at
the ECO level, from ``build/signoff/saat_slice_eco2/report.json``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``saat_slice_eco2``
   * - ``frozen``
     - ports, pins, pin order, outline, placement, clock tree and base layers: 0 changes each; cells added,
       removed, resized and moved 0; nets rerouted 80
   * - ``equiv``
     - the final netlist equal to the patched RTL's synthesis, the spare flop matched to ``stalls_full``
   * - ``bench``, ``gatesim``
     - 12 runs pass on the patched RTL, ``1_synth.v`` and ``9_final.v``, from three random starts and all ones
   * - ``coverage``
     - 99.3% of lines (1,165 of 1,173), 98.0% of branches (392 of 400); the flag's set branch is not reached
   * - ``mutants``
     - 30 of 30, 18 of 20 in control logic (survivors 102 and 109, as in release 2.0)
   * - ``slack``, ``corners``
     - setup +18.3 ps at SS, hold +4.1 ps at FF, as in release 2.0
   * - ``electrical``, ``ir``
     - worst slew 275 ps (at most 320), IR drop 1.20% on VDD and 1.46% on VSS
   * - ``drc``, ``lvs``, ``routing``
     - clean

Own checks
----------

Every own check of the ECO level passed in the release build but two. The shift simulation of its final
database found no chain list, since the level's folder did not hold release 2.0's ``scan_chains.txt``; commit
``315936e`` copies the chain and synchroniser lists in the patch stage, and the simulation then passed on the
release build's ECO database (run from a checkout of ``148323f``). The layer RC correlation misses its targets at
both levels, as listed. Among the checks that passed:

.. code-block:: text

   ECO2 RECIPES: PASS                  36 spares checked against SS Liberty
   NETLIST_CEC: PASS                   the patched netlist against the patched RTL's synthesis
   CHECK_ECO_WIRES: PASS               70,324 nets with unchanged wiring, 79 touched nets with new wiring
   CHECK_SPARES: PASS                  placed 1104, used 36, left 1068
   CHECK_SCAN: PASS                    used_flops: 1 spare flop in use (spare_1_0_SDFHx1_1), on no chain
   CHECK_CLOCK_SINKS: PASS             216 registers reach clk through buffers alone, on 34 leaf nets
   ECO2 SATURATION: PASS (3 targets)   RTL, 1_synth.v, 9_final.v
   ECO2 FAULTS: PASS                   6 of 6 planted faults caught
   PROOFS: PASS                        stalls_saturation, its three controls failing
   XSTATE PASS                         the patched RTL and 9_final.v
   CHECK_VIEWS: PASS (10 items)        and the LEF abstract equal to release 2.0's

Each fault case of the level failed as it should: the recipe check on an AOI22 joined at A2, the equivalence on a
compare that reads bit 0 twice, the spare check on an unlisted spare and on an opened input, the scan check on a
loaded unused flop, the clock check on a ``ring_clk`` register, and the spares-left report on a base register.

The layer RC check of ``2400676`` (every routed net over 20 um), run on the release build's final databases from a
checkout of ``148323f``:

.. code-block:: text

   level             nets over 20 um   compared   left out   median   95th percentile
   saat_slice             6854           6854          0       21.5%        45.3%
   saat_slice_eco2        6897           6897          0       21.5%        45.5%

M2's estimate is 7.1% above the routed resistance and M7's 5.3% below it, and M7's capacitance is 17.0% low on
772 um, at both levels. The block's figures equal those of r19's final database, which the release build
reproduces. The check of ``8b26109`` that ran in both builds' ``make signoff`` left 3,473 nets out, as before.

Repeatable build and release
----------------------------

The second build gave the same file as the release build at every stage of both levels, 25 files from synthesis
to GDS (``runs/r20-checksums.txt``), and the block's files equal run r19's. Its block signed off (SIGNOFF PASS,
28 checks). The machine's disk filled at about 03:00, while its ECO level was signing off, so that run and its
own checks stopped on write errors (``no space left on device``). Once space was freed, the second build's ECO
level was signed off again on the same files (``signoff run signoff/saat_slice_eco2.toml --record``: SIGNOFF
PASS, 29 checks, the same recorded figures as the release build), its ECO checks were run again
(``make signoff-eco2-checks``, with release 2.0's chain lists in the level's folder as ``315936e`` puts them:
all pass but the layer RC correlation), and so were the block checks that the full disk had stopped (scan
simulation and both four-state simulations pass). Its stage margin check passed.

``signoff run signoff/saat_slice_eco2.toml --release`` on the release build, from a clean checkout of ``148323f``:
SIGNOFF PASS, 30 checks (the record check among them). **Release 2.1 is made** from run r20. The first attempt of
this run stopped in ``equiv`` and ``bench`` on the same full disk and was run again.

What failed or went unchecked
-----------------------------

- The saturation testbench reaches inside the design, so it runs as a project check; sign-off's twelve bench
  runs never reach the top of the count, and its coverage lists the flag's set branch as not reached.
- No netlist stores a counter bit inverted, so the testbench's handling of that case is untested.
- The compare's gates and the flag flop are not scan-tested (the flop is on no chain).
- The layer RC correlation misses its targets at both levels, as listed in ``signoff/pending``.
