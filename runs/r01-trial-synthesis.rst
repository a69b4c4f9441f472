r01: trial synthesis and the bank count
=======================================

The first complete RTL was synthesized flat with ``make synth`` (Yosys, Liberty at SS, LVT and RVT cells,
don't-use list ``flow/dont_use.txt``), with ``BANKS`` = 8.

.. code-block:: text

   synth: 59250 cells, 11576 flops, 10 macros, 22021.7 um2 with macros

The count includes the ten macros and no scan flops, since scan flops are swapped in at the floorplan. The
standard cells take 7,674 um2, against the plan's estimate of about 6,500 um2. Flops are a fifth of the cells:
the histogram's 64 counts (1,152 flops), the candidate writer's two drain contexts (1,838), the drain's hold
register (1,607), the bank queues and pipelines (about 5,700 for eight banks) and the ring's two stages (530).

Each bank with its queue and pipeline comes to about 700 flops and 4,000 cells, and the histogram and writer
grow with the number of update slots. Ten banks would therefore give roughly 68,000 to 70,000 cells, against
59,250 with eight. Eight banks is nearer the specification's 50,000 instances, so ``BANKS`` stays at 8.

Not checked in this run: timing (see r02) and the scan flops' area (see r02, where they are in).
