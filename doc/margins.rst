Setup margins by stage
======================

The core clock period is 0.937 ns. Every stage of the flow times setup at the SS corner with 5% derates and
28 ps of setup uncertainty, so these are already inside each stage's WNS and are not part of the margins below.
What a stage cannot see is the delay that later stages add. Each row gives what a stage is expected to cost
against the estimate of the stage before it, and the margin that the stage must keep, which is the sum of the
costs of the stages after it. You should close each stage with a setup WNS at SS of at least its margin, so
that the signed-off WNS is not negative. The margins hold in picoseconds for every clock, because a stage's WNS
is taken over all of them.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 66

   * - Stage
     - Cost (ps)
     - Margin (ps)
     - Reason
   * - Synthesis
     - --
     - 190
     - Synthesis maps the logic without wires, so its netlist must keep the sum of every later cost, about 20%
       of the period.
   * - Placement
     - 90
     - 100
     - Nets from the north band into the bank channels, and from the channels to the south band, run up to
       about 170 um, and 100 um of M4 alone (2.0 kOhm, 19 fF in the layer RC) has an Elmore delay of about
       19 ps before its driver and repeaters are counted.
   * - Clock tree
     - 60
     - 40
     - Clocks are propagated from here. The tree is built for about 40 ps of skew between the registers of one
       path, the 5% derates on the two clock branches that a path does not share (about 160 ps each at SS)
       cost 16 ps more, and hold buffers take the rest.
   * - Global route
     - 20
     - 20
     - Routed nets detour around the macros and the ring's M6 tracks, and short nets land on M2 and M3
       (46 and 36 Ohm/um), above the average of 32 Ohm/um with which placement estimates every net.
   * - Detailed route and sign-off
     - 20
     - 0
     - Sign-off extracts the routed layout with coupling capacitance, which the estimates leave out, and the
       layer RC is fitted to that extraction only within 5% at the median and 15% at the 95th percentile.

The flow reports setup WNS from placement on. The synthesis margin applies when the netlist is timed at SS
without wires, which the flow does not do yet.

Routing-stage margin
--------------------

The routing-stage margin is the clock tree's margin, 40 ps. The signed-off setup WNS must not be more than
40 ps worse than the setup WNS at SS after the clock tree. ``scripts/check_stage_margin.py`` reads the table
above, checks that each margin is the sum of the costs below it, and compares the two figures:

.. code-block:: text

   python3 scripts/check_stage_margin.py build/saat_slice/reports/cts_summary.txt build/signoff/saat_slice/report.json

The post-tree figure is the line ``setup_wns_ss_ps`` (or ``wns_ps``) of the clock tree summary, in ps. The
signed-off figure is the worst of ``setup_slack_ns`` and every ``setup_slack_<mode>_<corner>_ns`` in the
sign-off report, in ns. A missing or unreadable figure fails the check.
