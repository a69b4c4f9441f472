Setup and hold margins by stage
===============================

The block runs ``clk`` at 937 ps, ``ring_clk`` at 833 ps and ``apb_clk`` at 10 ns. Every stage of the flow
times setup at SS and hold at FF against the functional constraints, with 5% derates and 28 ps of setup and
8 ps of hold uncertainty, so these are inside each stage's slack already. What a stage cannot see is how its
estimate changes later, when the clock tree replaces ideal clocks, routed wires replace the estimates and
sign-off times the extraction of the final layout. Each stage repairs timing, so its own slack says little about that
change. The costs below are therefore measured endpoint by endpoint, and each margin is what a stage's
``repair_timing`` must keep so that the endpoint still meets at sign-off.

How the costs are measured
--------------------------

``scripts/stage_costs.py`` times every stage database of a build in an OpenROAD session of its own, with the
parasitics and the order of SDC and parasitics that the stage itself uses:

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Stage
     - Database
     - Parasitics
   * - Placement
     - ``4_place.odb``
     - ``estimate_parasitics -placement``, ideal clocks
   * - Clock tree
     - ``6_cts.odb``
     - ``estimate_parasitics -placement``, clock wires on M5
   * - Global route
     - ``7_global_route.odb``
     - ``estimate_parasitics -global_routing``
   * - Detailed route
     - ``8_route.odb``
     - ``8_route.spef``
   * - Sign-off
     - ``9_final.odb``
     - sign-off's ``parasitics/SS.spef`` and ``FF.spef``

For setup, it takes the 200 worst endpoints at SS in sign-off's own functional timing and gives, for each
stage, the loss of every endpoint to the next stage and to sign-off. The loss is the stage's slack less the
later slack, so a positive loss is a cost. For hold, it times at FF every path from each input port to each
endpoint that the port reaches, the reset ports with their hold checks restored as in ``time_reset_hold``, and
every hold endpoint of the block. Run it on a build folder once sign-off has run:

.. code-block:: text

   python3 scripts/stage_costs.py build

It runs two OpenROAD sessions at a time with one thread each (``--jobs``) and writes the timing of each stage,
``stage_costs.txt`` and ``stage_costs.json`` to ``build/stage_costs``, or to the folder given with ``--work``.
With ``--reuse`` it keeps the stage timing already there and only makes the tables again. It fails when a database, a SPEF,
or sign-off's ``timing/func/{SS,FF}`` reports are missing, when an OpenROAD session fails, and when its own
sign-off timing differs from sign-off's ``sta.tsv`` by more than 2 ps at any endpoint. On r09 and r10 the two
agree within 0.4 ps. The small offset comes from the port budgets' reference register, which is chosen over
both corners in this session and over one in sign-off's.

Setup margins
-------------

A stage's cost is the 95th percentile of the per-endpoint loss, the largest of runs r09 to r12. Runs r09
and r10 estimated wires with the platform's layer values, r11 with the values fitted to r07 and r12 with those
fitted to r11 (``doc/layer_rc.rst``). The fitted values make the global-route estimate faster than sign-off's:
r11 lost 29.7 ps and r12 24.0 ps at the 95th percentile from global route to sign-off, against 5.3 ps in r10.
r12 was the first run with the margins below, and its worst endpoint gained 0.6 ps from global route to
sign-off, where r11's lost 27.5 ps.
Each setup
margin is the stage's cost to sign-off rounded up to the next 5 ps, or 0 where the stage costs nothing. You
should give it to the stage's ``repair_timing -setup`` as ``-setup_margin``. The routed stage has no repair of
its own, so its margin applies to an ECO repair on the routed database's extraction.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 48

   * - Stage
     - Cost to next stage (ps)
     - Cost to sign-off (ps)
     - Setup margin (ps)
     - Main cause
   * - Placement
     - 62.5
     - 80.4
     - 85
     - The clock tree adds skew and the derates on the branches that a path does not share, 53 to 59 ps at
       the median (r10, r12), and the fitted layer values make the placement estimate faster (r11, r12).
   * - Clock tree
     - 41.9
     - 39.7
     - 40
     - Routed data wires are slower than the placement estimate for some paths (r11, r12).
   * - Global route
     - 29.7
     - 29.7
     - 30
     - With the fitted layer values the extracted data paths are slower than the estimate, by 24.8 ps at the
       95th percentile (r11).
   * - Detailed route
     - 2.2
     - 2.2
     - 5
     - Port paths move against a reference register that is picked before the SPEF is read (see below).
   * - Sign-off
     - --
     - --
     - 0
     - Sign-off times the extraction of the final layout.

The margins do not cover the worst endpoints, which lose up to 54 ps after the clock tree and up to 53 ps
after global route. Each endpoint that lost more than its stage's margin in r09 or r10 had at least 64 ps of
slack after the clock tree and at least 52 ps after global route, so it did not need repair at that stage, and
every later stage repairs again with its own margin. Synthesis is not timed with wires and has no margin here.

The loss to sign-off splits as follows (medians over the same endpoints, r10, in ps, where a negative loss is a
gain):

.. list-table::
   :header-rows: 1

   * - Stage
     - Capture clock
     - Launch clock
     - Data path
     - Check
   * - Placement
     - -255.3
     - 309.7
     - -35.5
     - -13.9
   * - Clock tree
     - 33.2
     - -37.2
     - 6.5
     - 1.8
   * - Global route
     - 37.3
     - -42.2
     - -15.5
     - 2.1

Placement times ideal clocks, so its clock columns hold the whole insertion delay. Their sum, 53 ps, is the
clock tree's cost, of which clock reconvergence pessimism removal gives back about 14 ps in the check. The
clock tree and global route estimate the tree 33 to 42 ps slower than the extraction at SS on both sides of a
path, which nets to a gain of about 4 ps. The global-route estimate of the data path is 15.5 ps slow at the
median, which is why most endpoints gain about 17 ps from global route to sign-off.

The routed stage differs from sign-off only on paths from and to ports, by up to 13.2 ps in r09 and 13.0 ps
in r10 on the ring ports (``ring_out_data[*]`` lose, ``ring_in_*`` gain). Their budgets count from the register
nearest the mean clock arrival, which
``flow/route.tcl`` and ``flow/global_route.tcl`` pick when they read the SDC, before any parasitics are loaded.
Sign-off reads its SPEF first. The clock tree stage reads the SDC after its estimate and does not show this.

Hold margins
------------

Each hold margin is the largest loss from the stage to sign-off at FF among the paths that had less than
20 ps at the stage, rounded up to 5 ps, the larger of runs r09 and r10. Paths from input ports are taken
apart, because their drift is larger. Give the hold margin to ``repair_timing -hold`` as ``-hold_margin``.
Paths from input ports need the port hold margin, which a flow can apply by lowering every ``-min`` input
delay by the difference during hold repair.

.. list-table::
   :header-rows: 1
   :widths: 16 14 16 54

   * - Stage
     - Hold margin (ps)
     - Port hold margin (ps)
     - Largest loss under 20 ps, register paths and port paths
   * - Clock tree
     - 15
     - 25
     - 12.1 ps (r11) and 22.7 ps (r10, ``scan_in[9]``)
   * - Global route
     - 10
     - 15
     - 7.3 ps and 14.7 ps (r10, ``scan_in[9]``)

The flow repaired hold with 10 ps at the clock tree and 5 ps at global route in r09 and r10. In r10 a
register endpoint with 12.3 ps at global route lost 7.3 ps (``list_count[142]$_SDFFE_PP0P_/SI``), so 5 ps is
not enough, although no register endpoint missed at sign-off. At the 99th percentile the loss of those
endpoints is only 3.2 ps (clock tree) and 3.7 ps (global route).

The hold loss of port paths from global route to sign-off at FF, by port group, in ps:

.. list-table::
   :header-rows: 1

   * - Ports
     - Paths
     - Worst slack at global route, r09 / r10
     - Worst signed-off slack, r09 / r10
     - Largest loss, r09 / r10
     - 99th percentile, r10
     - Median, r10
   * - ``scan_in[*]``
     - 14
     - 6.8 / 6.8
     - 2.9 / -7.8
     - 62.6 / 22.7
     - 21.6
     - 5.1
   * - ``ring_in_*``
     - 267
     - 10.9 / 10.7
     - 3.7 / 4.3
     - 25.5 / 19.7
     - 16.5
     - 3.1
   * - ``post_*``
     - 219
     - 7.7 / 7.7
     - 10.7 / 10.9
     - -0.2 / -1.4
     - -1.4
     - -4.1
   * - ``apb_*``
     - 467
     - 8.8 / 8.8
     - 8.9 / 9.3
     - 9.4 / 8.3
     - 8.0
     - 2.8
   * - ``result_ready``
     - 120
     - 27.7 / 27.8
     - 27.7 / 29.4
     - 8.6 / 4.6
     - 3.6
     - -4.0
   * - ``rst_n``, ``ring_rst_n``, ``apb_rst_n``
     - 3
     - 10.7 / 10.7
     - 9.4 / 9.1
     - 4.0 / 4.1
     - 4.0
     - -0.1

The largest losses fall on paths with 20 ps or more at global route. Among paths under 20 ps, the largest loss
is 7.2 ps in r09 and 14.7 ps in r10.

Where port hold drift comes from
--------------------------------

An input port's budget counts from the clock arrival at a reference register, the one nearest the mean arrival
of its clock, so a hold path from a port compares that register's clock with the capture register's. At FF
the extracted tree is faster than the global-route estimate (the ``clk`` reference falls from 172.0 to
156.3 ps in r10), and each capture register's arrival falls by its own amount. Over the r10 port paths under
20 ps at sign-off, the changes from global route to sign-off have these medians (ps):

.. list-table::
   :header-rows: 1

   * - Ports
     - Paths
     - Capture clock
     - Reference clock
     - Data path
   * - ``scan_in[*]``
     - 8
     - -21.9
     - -15.7
     - -11.2
   * - ``ring_in_*``
     - 124
     - -15.5
     - -17.4
     - -1.4
   * - ``post_*``
     - 125
     - -21.2
     - -15.7
     - -1.7

Scan inputs lose through the data path. The port buffer drives a long net to the chain's first flop, and its
extracted delay is well below the estimate. Ring inputs lose about 2 ps through the clock, because the tree
branch of their capture registers (``ring_mid_*``) speeds up less than the reference's, and 1.4 ps through the
data path. The postings gain, because their
capture registers speed up more than the reference. The missed path of r10 breaks down as follows:

.. list-table::
   :header-rows: 1

   * - ``scan_in[9]`` to ``bucket_count[460]$_SDFF_PP0_/SI``, FF (ps)
     - Global route
     - Sign-off
     - Change
   * - Reference clock arrival
     - 172.0
     - 156.3
     - -15.7
   * - Data path, port to SI
     - 48.8
     - 32.1
     - -16.7
   * - Capture clock arrival
     - 206.5
     - 184.0
     - -22.6
   * - Hold check (uncertainty, hold time, pessimism removal)
     - 7.4
     - 12.3
     - +4.9
   * - Slack
     - +6.8
     - -7.8
     - -14.7

The capture clock gives back 6.9 ps against the reference, but the data path loses 16.7 ps, and the flop's hold
time grows by 4.9 ps with the slower slew at SI (41 ps extracted). Sign-off's own report gives -7.6 ps for this
path.

Routing-stage margin
--------------------

The routing-stage margin is the clock tree's setup margin in the table above, 40 ps. The statement of work
compares the signed-off WNS with the estimate after the clock tree, so the margin that applies is the one that
the clock tree stage keeps for everything after it: routing, the ECO round and the extraction of the final
layout. That is the clock tree's cost to sign-off, which the table measures. The signed-off setup WNS must not be
more than 40 ps worse than the setup WNS at SS after the clock tree, and the 95th percentile of the per-endpoint
loss from the clock tree to sign-off must not exceed 40 ps. ``scripts/check_stage_margin.py`` reads the two margin
tables above, checks that each setup margin is its stage's cost to sign-off rounded up to 5 ps and that no port hold
margin is below its hold margin, and compares the figures:

.. code-block:: text

   python3 scripts/check_stage_margin.py build/saat_slice/reports/cts_summary.txt \
     build/signoff/saat_slice/report.json --costs build/stage_costs/stage_costs.json

The post-tree figure is the line ``setup_wns_ss_ps`` (or ``wns_ps``) of the clock tree summary, in ps. The
signed-off figure is the worst of ``setup_slack_ns`` and every ``setup_slack_<mode>_<corner>_ns`` in the
sign-off report, in ns. The per-endpoint figure is read from the ``stage_costs.json`` that
``scripts/stage_costs.py`` writes, and it is checked only when ``--costs`` is given. ``make stage-margin`` runs
the stage costs and then the check with ``--costs``, and ``make signoff`` runs it after sign-off. A missing or unreadable
figure fails the check. ``tests/cases/margins/run_cases.sh`` runs the check on good and bad inputs and expects
each verdict.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS after the clock tree (ps)
     - Signed-off setup WNS (ps)
     - Per-endpoint loss, 95th percentile (ps)
     - Worst per-endpoint loss (ps)
   * - r09
     - +1.4
     - +15.3
     - 18.0
     - 46.5
   * - r10
     - +1.4
     - +25.4
     - 16.0
     - 53.6

Measured figures
----------------

Setup at SS over the 200 worst signed-off endpoints (from +15.3 to +72.6 ps in r09, from +25.4 to +70.6 ps in
r10). Each cell gives r09 / r10, in ps. One endpoint of the 200 does not exist in the placed database.

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst slack
     - Loss to next stage, worst
     - 95th percentile
     - Median
     - Loss to sign-off, worst
     - 95th percentile
     - Median
   * - Placement
     - -8.5 / -8.5
     - 231.8 / 231.8
     - 49.8 / 41.1
     - -12.0 / -0.5
     - 188.5 / 187.6
     - 48.4 / 48.3
     - -14.3 / -6.8
   * - Clock tree
     - 3.7 / 3.7
     - 51.9 / 56.9
     - 34.2 / 35.5
     - 12.9 / 13.1
     - 46.5 / 53.6
     - 18.0 / 16.0
     - -2.1 / 1.0
   * - Global route
     - 0.2 / 1.0
     - 41.6 / 39.9
     - 9.0 / 2.8
     - -16.9 / -16.9
     - 41.3 / 53.0
     - 2.4 / 5.3
     - -16.9 / -17.0
   * - Detailed route
     - 15.3 / 17.4
     - 13.2 / 13.0
     - 2.2 / 0.2
     - 0.0 / 0.0
     - 13.2 / 13.0
     - 2.2 / 0.2
     - 0.0 / 0.0

Hold at FF from the clock tree and from global route to sign-off (r09 / r10, ps):

.. list-table::
   :header-rows: 1

   * - Paths
     - From
     - Count
     - Largest loss
     - 99th percentile
     - Median
   * - Register paths under 20 ps at the stage
     - Clock tree
     - 8255 / 8255
     - 8.5 / 9.5
     - 2.9 / 3.2
     - 0.1 / 0.1
   * - Register paths under 20 ps at the stage
     - Global route
     - 7251 / 7248
     - 6.5 / 7.3
     - 3.3 / 3.7
     - 0.6 / 0.6
   * - Port paths under 20 ps at the stage
     - Clock tree
     - 284 / 282
     - 10.2 / 22.7
     - 6.0 / 10.0
     - 0.0 / -0.4
   * - Port paths under 20 ps at the stage
     - Global route
     - 328 / 329
     - 7.2 / 14.7
     - 5.3 / 6.2
     - -3.0 / -3.3
   * - Every port path
     - Global route
     - 1090 / 1090
     - 62.6 / 22.7
     - 11.8 / 10.7
     - 1.8 / 2.0

Both runs were measured with the timing set-up of the flow at commit ``8ca37aa``. They share the floorplan and
differ by two cells after the clock tree, so two runs are a small sample. Shift-mode timing, hold at SS and the
TT corner were not measured.
