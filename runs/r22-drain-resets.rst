r22: release 3.0 rebuilt, with the bench that resets the core during a drain
==========================================================================

Run r22 is one ``make signoff THREADS=8`` of a clean checkout of ``dccb44a`` with ``build/`` linked to an empty
folder, on a machine with no earlier build. Before the build reached its sign-off step the checkout was brought
to ``8de5d70``, which changes the bench, the fault cases, the Makefile's fault targets, CI and documents, and no
file that a stage reads, so the stages are those of ``dccb44a`` and the sign-off and own checks ran with the new
bench. The design and layout are release 3.0's: the 15 stage files from ``1_synth.v`` to ``9_final.gds`` have the
SHA-256 sums of r21 and r21b (``runs/r21-checksums.txt``).

The missing test
----------------

``rtl/result_drain.sv`` keeps three flags of its candidate read pipeline: ``read_q`` (a read of the candidate
memory is under way), ``land_q`` (a word lands at the memory's output) and ``held_q`` (a landed word waits for
the entry hold register). Each is cleared by the core reset. A flag that kept its value through a reset would
let the word at the memory's output be taken into the hold register after the reset; the drain sends held
entries in the first bucket of the next query, so that query would carry candidates of the query before the
reset. No run reset the core while a drain was reading, so the lost reset of ``read_q`` passed all twelve runs.

The resets run now has a step that resets the core 0 to 31 cycles after the first result beat of a query of 512
postings (k 64) is taken, with ``result_ready`` high in even passes and high half the time in odd ones, and runs
a query of 256 postings (k 16) after each reset, whose candidates and trailer are checked in full. The three lost
resets are planted by ``make drain-faults`` (``tests/cases/drain``), which CI runs:

.. code-block:: text

   drain_faults: clean                    PASS       0 of 12 runs failed
   drain_faults: held_flag_no_reset       CAUGHT     3 of 12 runs failed
   drain_faults: land_flag_no_reset       CAUGHT     3 of 12 runs failed
   drain_faults: read_flag_no_reset       CAUGHT     3 of 12 runs failed
   DRAIN FAULTS: PASS

The failing runs are the three ``test=resets`` runs, for example
``ERROR query 0 (tag 1): candidate 0: doc 4889 never had score 171 in the scored postings`` (seed 1, lost reset
of ``read_q``). With the bench of ``dccb44a`` (``BENCH_DIR`` set to a copy of its ``tb/``) the same script gives
``0 of 12 runs failed`` for each of the three faults and ``DRAIN FAULTS: FAIL``. ``land_q`` is high for one cycle
as each word lands: with 12 passes of the step no run failed on its lost reset, and with 32 all three resets runs
do. The step adds about 0.6 s of CPU time to each resets run (2.0 s to 2.6 s for seed 1); the twelve runs took
14.5 s together in r22's sign-off.

Results
-------

``make signoff`` gave SIGNOFF PASS (28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable), with the figures of r21: setup +18.7 ps at SS in ``func``, hold +3.7 ps at FF in ``shift``, 59,052
synthesized cells, 69,669 placed, IR drop 1.40%, power 95.4 mW, 0 DRC and 0 router markers. The bench's twelve
runs pass on the RTL, on ``1_synth.v`` and on ``9_final.v`` (gatesim, 24 of 24 items); coverage 99.3% of lines
and 98.0% of branches; mutants 30 of 30 and 18 of 20 in control logic, the survivors 102 and 109 as before.
The own checks of ``make signoff`` pass but the layer RC correlation, which misses with r21's figures (median
21.3% and 95th percentile 44.6% over all 6,815 nets; M2 +18.2% and M4 -5.8% in routed resistance, M7 -9.8% in
C), so ``make signoff`` ends with ``signoff: block-checks FAILED`` and ``signoff: margin passed``. Among them:
saturation on the RTL, ``1_synth.v`` and ``9_final.v`` (PASS, 3 targets), scan check and shift simulation,
four-state runs, views, clock report, spare check, spare coverage 97 of 442 cells (17 flops), and the stage
margin (WNS +0.1 ps after the tree, +18.7 ps signed off; per-endpoint p95 25.2 ps, worst 36.6 ps; PASS).

CI (``.ci/run`` with an empty ``HOME``, a clean clone of ``8de5d70``): 8 steps passed, 0 failed, in 51 minutes
beside r22.
