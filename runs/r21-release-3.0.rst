r21: release 3.0, laid out anew from synthesis
=============================================

Release 3.0 takes release 2.1's ``STALLS`` saturation into ``rtl/``, mends the admission of a query that ends by
its bound, and builds the spare gates from x1 drives. It is laid out once, from synthesis, on the outline, pins,
macros, clocks, modes and limits of release 2.0. The release build (r21) is ``make final THREADS=8`` of a clean
checkout of ``94e1bd3`` with ``build/`` linked to an empty folder, followed by ``make signoff THREADS=8`` in the
same checkout brought to ``c651033``, which changes no file that a stage reads (the stage stamps were unchanged,
so no stage ran again). The second build (r21b) is one ``make signoff THREADS=8`` of a clean checkout of
``c651033`` in a folder of its own.

The bound end
-------------

The threshold unit decides a termination check from ``t_pair``, which is ``t_next`` behind two registers, and
latches ``t_pair`` as the final t. Before the latch the candidate writer admitted updates against ``t_adm``,
registered from ``t_next`` and so one cycle newer than ``t_pair``. When a posting behind the header had raised t
in the cycle before the decision, the updates classified in the decision cycle were compared with the newer t,
so those in the latched bucket were neither admitted nor counted as lost, and no rebuild followed. ``t_adm`` is
now registered from ``t_live``, so it equals ``t_pair`` in every cycle before any latch (bound, budget or end of
stream), and the latched value from then on.

The endings run of the bench gained the stream that shows it: k 1, shift 5, a document at 250, a header with
bound 240, sixteen documents at 230, a header with bound 10 (true), the first document again at 10 (to bucket 8)
and the sixteen again at 10, at 16 start phases and with 0, 1 or 2 empty beats before the second group. A second
stream has a header bound below the true gain. On a bench built from the old threshold unit:

.. code-block:: text

   [25796.078 ns] endings: bound end while a later posting raises t, 16 start phases, three spacings
   [26018.147 ns] ERROR query 263 (tag 9): doc 5837: highest score sent 230, final score 240
   [26018.147 ns] ERROR query 263 (tag 9): doc 5839: highest score sent 230, final score 240
   [26018.147 ns] ERROR query 263 (tag 9): doc 5897: highest score sent 230, final score 240
   [26018.147 ns] ERROR query 263 (tag 9): doc 5899: highest score sent 230, final score 240
   ...
   [27385.230 ns] too many errors, stopping

Queries 263 to 281, every other start phase, lose the last update of the four odd-bank documents of the decision
cycle. The second stream passes on the old threshold unit too (96 starts, with its leading documents on even and
on odd banks, run with the first stream left out), so it does not reproduce the loss that was reported for a
bound below the true gain. On the mended RTL every run of the bench passes, and the endings run checks 614
queries (262 before the new streams).

Spare cells and the other changes
---------------------------------

The spare gates are now NAND2x1, NOR2x1, AOI21x1, OAI21x1, AOI22x1, OAI22x1, NAND3x1 and NOR3x1, which the
don't-use list allows, in place of the sub-unit drives that it bars (576 of release 2.0's 1,104 spares). The
list's line on scan flops now names the spare script beside the scan swap, since the spare flops are SDFHx1.
From ``reports/spares.txt`` and ``reports/place_summary.txt``:

.. code-block:: text

   groups 52
   register_groups 15
   spare_area_um2 145.79
   farthest_site_um 20.81 at 177.66 176.99
   spare_cells 1116
   utilization_pct 52.27
   utilization_without_spares_pct 51.95

Release 2.0 had 14 groups with the register mix and 115.8 um2 of spares. The new RTL moves some bank-queue
flops, so one more group stands beside 100 or more of them.

The routing-stage margin is now the clock tree's setup margin of ``doc/margins.rst`` (40 ps) in the document as
in the check, and ``make stage-margin`` runs the stage costs and the check with its per-endpoint part, after
sign-off in ``make signoff``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 3.0 (r21)
   * - Synthesis
     - 59,052 cells (release 2.0: 59,186; the patched RTL of release 2.1: 59,420)
   * - Placement
     - 64,309 cells with 1,116 spares, utilization 52.27%, setup WNS -24.5 ps at SS (release 2.0: -70.1 ps)
   * - Clock tree
     - setup WNS +0.1 ps at SS, hold +0.0 ps at FF; ``clk`` insertion 300.6 ps, spread 50.4 ps at SS
   * - Global route
     - setup +11.9 ps at SS, hold -4.9 ps at FF (one endpoint), no overflow
   * - Detailed route
     - 0 markers, setup +18.7 ps at SS, hold +4.1 ps at FF
   * - ECO round
     - 4 hold buffers, 8 nets rerouted, 0 markers; hold -7.6 ps at FF before, +4.5 ps after on the ECO's extraction
   * - Final
     - setup +18.7 ps at SS, hold +7.6 ps at FF (flow's timing); 69,669 cells, utilization 53.56%

Sign-off
--------

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 244 s
   PASS  slack        36 of 36 items passed, 307 s
   PASS  corners      11 of 11 items passed, 307 s
   PASS  bench        17 of 17 items passed, 1800 s
   PASS  coverage     3 of 3 items passed, 1875 s
   PASS  ir           2 of 2 items passed, 2150 s
   PASS  gatesim      24 of 24 items passed, 2238 s
   PASS  routing      6 of 6 items passed, 2242 s
   SIGNOFF PASS saat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold in every mode and corner, on the extraction of each layout (sign-off's ``report.json``; release
2.1's figures are run r20's, of which only the worst setup and hold and the functional hold at FF were
recorded):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.1 (r20), before
     - Release 3.0 (r21), after
   * - Setup at SS, ``func``
     - +18.3 ps (``u_input.op_rptr`` to ``gen_bank[1].u_bank.read_payload[3]``)
     - +18.7 ps (``u_input.op_rptr`` to ``gen_bank[1].u_bank.read_payload[0]``)
   * - Setup at FF, ``func``
     - not recorded
     - +208.2 ps
   * - Setup at SS and FF, ``shift``
     - not recorded
     - +1,579.0 ps and +1,755.8 ps
   * - Hold at FF, ``func``
     - +6.3 ps
     - +7.6 ps (``gen_bank[6].u_bank.read_payload[11]`` to ``pend_payload[11]``)
   * - Hold at SS, ``func``
     - not recorded
     - +20.0 ps
   * - Hold at FF, ``shift``
     - +4.1 ps (``ring_rst_n`` to ``u_ring_reset.meta``)
     - +3.7 ps (the same path)
   * - Hold at SS, ``shift``
     - not recorded
     - +19.8 ps

Other figures: 59,052 synthesized and 69,669 placed cells, 99.3% of lines and 98.0% of branches covered, 30 of
30 mutants and 18 of 20 in control logic (survivors 102 and 109, as before), worst slew 299 ps against 320 ps,
IR drop 1.40% on VDD and 1.35% on VSS, 95.4 mW at TT on the bench workload, 0 DRC violations and 0 router
markers.

Own checks and stage margin
---------------------------

.. code-block:: text

   CHECK_ECO_WIRES: PASS
   CHECK_SCAN: PASS
   SCAN SHIFT: PASS
   XSTATE PASS                 (the RTL and 9_final.v)
   CHECK_SLVT: PASS
   CHECK_VIEWS: PASS (10 items)
   CLOCK_REPORT: PASS          (SS and FF)
   check_rc_correlation: 6815 of 6815 nets and 60965 driver-load pairs compared
   check_rc_correlation: FAIL: median delay error 21.3% over 5%
   check_rc_correlation: FAIL: 95th-percentile delay error 44.6% over 15%
   CHECK_SPARES: PASS
   SPARE_LIST: PASS            (spare coverage: 97 of ECO 1's 442 cells find a spare within 25 um)
   SATURATION: PASS (3 targets) (the RTL, 1_synth.v and 9_final.v)
   signoff: block passed
   signoff: block-checks FAILED  (the layer RC correlation alone, listed)
   signoff: margin passed

``make signoff`` ran from 13:35 to 14:49 on the finished stages. Outside it, on the sources of ``e1d4740``: the
saturation proof passes with its three controls failing, ``make saturation-faults`` catches 7 of 7 planted
faults, and ``tests/cases/stalls/run_faults.sh`` catches 7 of 7 ``STALLS`` faults with every run passing on the
unchanged copy.

``make stage-margin`` ran the stage costs of the build and then the margin check with its per-endpoint part:

.. code-block:: text

   stage_margin: routing-stage margin 40.0 ps
   stage_margin: post-tree setup_wns_ss_ps +0.1 ps from build/saat_slice/reports/cts_summary.txt
   stage_margin: signed-off setup WNS +18.7 ps (setup_slack_func_SS_ns) from build/signoff/saat_slice/report.json
   stage_margin: WNS after the tree less signed-off WNS -18.6 ps against 40.0 ps allowed
   stage_margin: per-endpoint cost from the tree to sign-off over 200 endpoints: p95 +25.2 ps, worst +36.6 ps
   STAGE MARGIN: PASS

The 95th percentile of 25.2 ps lies within the clock tree's margin of 40 ps, and above the 20 ps that the clock
tree's margin was before run r11 raised it.

Repeatable build and release
----------------------------

The second build gave the same file as the release build at every stage, 15 files from synthesis to GDS
(``runs/r21-checksums.txt``). Its ``make signoff`` ran from 13:38 to 16:08 (150 minutes, with the release build's
sign-off, the release run and a CI run beside it) and gave the same result: SIGNOFF PASS (28 checks) with the
same figures in ``report.json`` but the RTL simulation time, every own check passing but the layer RC correlation
(21.3% and 44.6%, the same report), and the stage margin passing with the same figures.

``signoff run signoff/saat_slice.toml --release --out build/signoff/saat_slice_release -j 6`` on the release
build, from a clean checkout of ``3d906e9``, which adds to ``c651033`` the recorded figures, the pending row, the
CI's install of ``jq`` and documents, ran from 14:50 to 15:34, beside the second build and a CI run:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2645 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS saat_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

**Release 3.0 is made** from run r21.

What failed or went unchecked
-----------------------------

- The layer RC correlation misses its limits, as listed (``layer_rc`` in ``signoff/pending``), so the block is
  not signed off under the statement of work.
- The bench's second new stream (a bound below the true gain) passes on the old admission as well; only the
  first stream shows the fault.
- Release 2.1's figures for setup at FF, for ``shift`` setup and for hold at SS were not recorded, and its build
  is gone from this machine, so those columns of the comparison are empty.
- Under the saturation testbench's wrapper, bench run ``test=resets`` with seed 3 and Verilator's random reset
  values fails at time 0 on the crossbar's assertion on uncontended postings; the same run passes in the
  bench of ``design.json``. The saturation checks do not judge it, and its cause was not found.
- The planted ``STALLS`` fault ``clear_late`` is caught by one bench run only (``test=apb``).
- The proof ``rebuild_start`` was not run again on release 3.0's RTL; ``slot_write`` and ``rebuild_pass`` pass
  on it with their controls failing (``tests/proofs/run.sh``, after the release run).
- The per-endpoint loss from the clock tree to sign-off, 25.2 ps at the 95th percentile, is within the clock
  tree's margin of 40 ps and would not meet 20 ps.
