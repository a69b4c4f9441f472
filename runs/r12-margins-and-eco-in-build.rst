r12: margins from r11 and the ECO stage in the build
===================================================

One ``make signoff`` from a clean checkout of commit ``b5a928e``, with ``build/`` linked to an empty folder,
8 threads. Against r11 the run has the layer values fitted to r11, the setup margins of 40 ps at the clock tree
and 30 ps at global route, hold margins of 15 and 10 ps, reset ports left out of the port hold margin, and the
ECO stage in the default build.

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
     - +6.9
     - --
     - 63,398
     - 52.21%
   * - Clock tree
     - +4.9
     - -0.7
     - 68,749
     - 53.48%
   * - Global route
     - +15.2
     - -6.0 (``ring_rst_n``)
     - 68,756
     - 53.48%
   * - Detailed route
     - +15.8
     - +4.6
     - 68,756
     - 53.48%
   * - ECO
     - +15.8
     - +6.8
     - 68,759
     - --
   * - Sign-off
     - +15.8
     - +6.8
     - --
     - --

The setup margins held: global route to sign-off gained 0.6 ps at the worst endpoint, where r11 lost 27.5 ps.
Repair at global route could not reach its 30 ps everywhere and stopped at +15.2 ps, on the max delay from
``ring_rst_n``. To gain setup there it sized up the reset's input path, which took the hold of the same path
to -6.0 ps at FF. The ECO stage then repaired it on the extraction:

.. code-block:: text

   eco: before     ss           15.8        0.0      0       -3.6       -3.6      1
   eco: before     ff          214.8        0.0      0       -7.8       -7.8      2
   eco: after      ss           15.8        0.0      0       10.1        0.0      0
   eco: after      ff          204.5        0.0      0        6.8        0.0      0
   eco route: 0 router markers (66 s)

Three hold buffers were added and 6 nets rerouted in 172 s. Sign-off's routing check passed on the result.
Detailed route took 2,535 s and 29.8 GB.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL saat_slice (not signed off): 26 passed; failed: slack, electrical
   fail slew/func/SS: 6 pins over; worst _101432_/A 0.3216 ns (at most 0.32)
   fail pending/hold/*: nothing fails under the pending row saat_slice:slack:hold/*: remove the row

Slack failed only on the pending row of r10, which had nothing left to cover. The six pins over the slew
limit are the inputs of the buffers that drive ``result_data[55:50]``, which are constant. Synthesis leaves one
``TIELOx1`` for every constant in the design, and its net ran to all six buffers. The flow now gives every tie
load a tie cell of its own after global placement (``repair_tie_fanout``, commit ``22a8366``), and the row is
taken out of ``signoff/pending``.

Every other check passed, the die-area goal among them (47,796 um2). Setup +15.8 ps at SS, hold +6.8 ps at FF,
power 94.8 mW, cell area 9,942.5 um2.

The project's own checks in the same ``make signoff`` all passed except ``rc-correlation``: the ECO wire check
(6 nets touched, every other net's wiring unchanged, 0 markers), the scan check and shift simulation of
``9_final.odb``, the four-state simulation of the RTL and of ``9_final.v``, the SLVT share (0%), the stage
margin (-10.9 ps after the tree to sign-off, 40 ps allowed), the views (10 items, the pin plan among them) and
the clock report. The layer RC check of the r11 fit on this layout gave a per-net median of 21.3% and a 95th
percentile of 44.9% (``doc/layer_rc.rst``).
