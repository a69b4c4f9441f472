r13: release 1.0
================

One ``make signoff THREADS=8`` from a clean checkout of commit ``22a8366`` with ``build/`` linked to an empty
folder, followed by ``signoff run signoff/saat_slice.toml --release`` on the same build from a clean checkout of
commit ``3be79b3``. The two commits differ in the bench (``tb/``, the bench runs of ``design.json``), the proofs
and the documents, and in no file that a stage of the flow reads except ``design.json``, whose bench list the
synthesis stamp also covers. The release run therefore judges r13's layout with the final bench.

Against r12 the flow gives every tie load a tie cell of its own (``repair_tie_fanout`` after global
placement), and ``signoff/pending`` no longer holds the hold row of r10.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
     - Utilization
   * - Placement
     - +6.9
     - --
     - 63,449
     - 52.21%
   * - Clock tree
     - +4.9
     - -0.7
     - 68,786
     - 53.48%
   * - Global route
     - +15.2
     - -6.0 (``ring_rst_n``)
     - 68,794
     - 53.48%
   * - Detailed route
     - +20.0
     - +2.2
     - 68,794
     - 53.48%
   * - ECO
     - +16.6
     - +7.0
     - 68,797
     - 53.48%
   * - Sign-off
     - +16.9
     - +7.0
     - 68,797
     - --

Placement added 52 tie cells (``RSZ-0042``). Detailed route took 2,369 s at 8 threads and 29.4 GB and left no
marker. The ECO stage repaired the hold of ``ring_rst_n`` to its synchroniser and one more endpoint with three
buffers, and rerouted 6 nets in 260 s:

.. code-block:: text

   eco: before     ss           20.0        0.0      0       -3.6       -3.6      1
   eco: before     ff          214.9        0.0      0       -7.8       -7.8      2
   eco: after      ss           16.6        0.0      0        8.8        0.0      0
   eco: after      ff          204.3        0.0      0        7.0        0.0      0
   eco route: 0 router markers (65 s)

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS saat_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``make signoff`` recorded the figures in ``runs/signoff.csv``. Setup +16.9 ps at SS in ``func`` (``ring_rst_n``
to its synchroniser's first stage) and +1.58 ns in ``shift``; hold +7.0 ps at FF and +9.9 ps at SS; worst slew
286 ps against 320 ps; static IR drop 0.97% on VDD and 1.26% on VSS; 0 judged DRC markers; LVS and routing
clean; power 94.8 mW on the bench workload at TT; die 266.60 x 179.28 um (47,796 um2) within the outline goal;
bench 4,000 postings per 1,000 cycles; coverage 99.5% of lines and 98.2% of branches; mutants 29 of 30 and
17 of 20 in control logic with the bench of ``22a8366``.

The project's own checks in the same ``make signoff`` all passed but one, so ``make signoff`` ended with exit
status 2:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ECO wire check (``make eco-check``)
     - pass: 6 nets touched and rewired, 69,692 nets with unchanged wiring, 0 other nets changed, 0 markers
   * - Scan check and shift simulation of ``9_final.odb``
     - pass: 14 chains, 11,575 flops
   * - Four-state simulation of the RTL and of ``9_final.v``
     - pass
   * - SLVT share
     - pass: 0%
   * - Stage margin
     - pass: +4.9 ps after the tree, +16.9 ps signed off (-12.0 ps against 40 ps allowed)
   * - Views (``make views``)
     - pass: 10 items, the pin plan among them
   * - Clock report
     - pass: ``clk`` registers 276.9 ps at SS, skew 40.4 ps (``doc/integration.rst``)
   * - Layer RC correlation
     - fail: per net median 21.4%, 95th percentile 44.5% (limits 5% and 15%); M2's route overhead +8.6%, M7 C
       -16.2% on 718 um; pending as ``layer_rc``

Release run
-----------

``signoff run signoff/saat_slice.toml --release`` from a clean checkout of ``3be79b3``, with ``build/`` linked
to r13's build folder:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS saat_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

With the final bench (12 runs) the mutant check caught 30 of 30 mutants and 18 of 20 in control logic. It
still lists mutants 102 and 109 as survivors, which its own short proof cannot decide; ``tests/proofs/run.sh``
proves both equivalent (``doc/spec.rst``, Verification). Every other figure equals the ``make signoff`` run
above. The release verdict holds for the sign-off command's checks. The project's layer RC correlation check
fails as above, so the block is released from this layout with that item open, as the README says.

The layout picture in ``doc/layout.png`` is drawn from this run's GDS (``make routed-image``).
