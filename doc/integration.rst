Integration notes
=================

``saat_slice`` is a flat hard block, one of the 32 slices of the search accelerator, with three clocks, ten
SRAM macros and a neighbour's result ring running through it from west to east. This chapter tells you what
you need to place it, join it to its neighbours and time, test and power it at the integrating level. Its
ports and registers are given in ``interface.rst`` and its floorplan and pin plan in ``spec.rst``.

Outline and pins
----------------

The die is 266.60 by 179.28 um. Place the block with its west edge to the west (R0 or MX), because the ring
runs from west to east. Every pin lies on the die edge and is fixed by ``flow/pins.tcl``, in the order of the
pin plan in ``spec.rst``. Pins on the north and south edges are 0.024 by 0.084 um on M5 (``clk`` is 0.024 by
0.192 um), and pins on the west and east edges are 0.070 by 0.032 um on M6. The table gives the centres of the
first and last pin of each group, measured from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 24 12 24 26 10

   * - Group
     - Edge, layer
     - First pin
     - Last pin
     - Pitch
   * - ``ring_in_*``
     - west, M6
     - ``ring_in_valid``, y = 86.224
     - ``ring_in_data[255]``, y = 153.808
     - 0.256 um
   * - ``ring_out_*``
     - east, M6
     - ``ring_out_valid``, y = 86.224
     - ``ring_out_data[255]``, y = 153.808
     - 0.256 um
   * - ``ring_clk``
     - west, M6
     - y = 84.240
     - --
     - --
   * - ``ring_rst_n``
     - east, M6
     - y = 84.240
     - --
     - --
   * - Postings, ``clk``, ``rst_n``
     - north, M5
     - ``post_valid``, x = 105.660
     - ``rst_n``, x = 161.724
     - 0.768 um
   * - Results
     - south, M5
     - ``result_valid``, x = 117.468
     - ``result_data[63]``, x = 149.148
     - 0.480 um
   * - APB, ``apb_clk``, ``apb_rst_n``
     - south, M5
     - ``apb_clk``, x = 3.996
     - ``apb_pslverr``, x = 59.100
     - 0.672 um
   * - Test
     - south, M5
     - ``test_mode``, x = 163.308
     - ``scan_out[13]``, x = 200.892
     - 1.296 um

``clk`` sits at x = 133.308 um, between ``post_data[27]`` and ``post_data[28]``. Ring bit n, counted from
``valid`` (n = 0) through ``tag[0]`` to ``tag[7]`` (n = 1 to 8) and ``data[0]`` to ``data[255]`` (n = 9 to
264), is at y = 86.224 + 0.256 n um on both edges.

The abstract (``saat_slice.lef``) obstructs M1 to M9 over the whole die, because the block's parasitics hold
no coupling to wires of the integrating level. Route nothing across the block, and reach its supplies only on
their M9 pins.

Joining the ring
----------------

Each slice carries its western neighbour's ring beats to its eastern neighbour. Place the slices in a row, west
to east, at the same y and in the same orientation. Bit n of one slice's ``ring_out`` then lies at the height
of bit n of the next slice's ``ring_in``. With the slices abutted the two pin shapes meet at the common edge,
and with a channel between them each of the 265 nets is a straight M6 wire across it. Connect ``ring_clk`` and
``ring_rst_n`` of every slice to the ring's clock and reset.

The ring has no ready, so a slice must take every beat that its neighbour sends. A beat crosses a slice in two
``ring_clk`` cycles. A slice in ring reset drops the beats that reach it and those inside it, so reset the
slices of a ring together and send beats only once the reset has ended in every slice.

Each slice's ring ports are budgeted on their own, 375 ps in and 333 ps out of the 0.833 ns period, both
counted from the mean clock arrival at the slice's ring registers. The path from one slice's east stage to the
next slice's west stage is the first slice's clock-to-output, the wire between and the second slice's input
path, and it must fit one period less the 28 ps setup uncertainty. Time that path at the integrating level with
the two slices' timing models, and deliver ``ring_clk`` to every slice with the same arrival at its port, so
that the ring registers of neighbouring slices are clocked together.

Clocks
------

Each clock has a tree of its own inside the block. The accumulator and candidate macros hang on the ``clk``
tree about 50 ps earlier than the registers that drive and take their data (see Clock structure in
``spec.rst``). The integrating level sees each clock port as one sink with the insertion delay below.

The figures come from ``scripts/clock_report.tcl`` on the final layout of release 3.0, run r21 (``9_final.odb``
with the SPEF of each corner and the functional SDC). The insertion delay of a clock pin is its clock arrival taken
midway between the earliest and the latest, which removes the 5% OCV derates. It is counted from the clock
edge at the port and includes the delay of the driving cell that the SDC puts on every input
(``BUFx4_ASAP7_75t_R``). The skew of a group is its latest arrival less its earliest. The port row gives the
arrival at the first cell behind the port, which is the driving cell's share of every figure below it.

============ ====== =========== ====== ========= ========= ========= =========
Clock        Corner Sinks       Count  Min (ps)  Mean (ps) Max (ps)  Skew (ps)
============ ====== =========== ====== ========= ========= ========= =========
``clk``      SS     port        1      27.6      27.6      27.6      0.0
``clk``      SS     registers   11,026 262.5     279.5     294.8     32.3
``clk``      SS     spare flops 144    243.2     279.3     293.7     50.4
``clk``      SS     macros      10     197.3     203.6     207.7     10.3
``clk``      FF     port        1      16.0      16.0      16.0      0.0
``clk``      FF     registers   11,026 155.7     170.1     183.1     27.4
``clk``      FF     spare flops 144    148.4     170.5     179.9     31.5
``clk``      FF     macros      10     117.4     123.4     131.7     14.3
``ring_clk`` SS     port        1      26.2      26.2      26.2      0.0
``ring_clk`` SS     registers   532    291.0     297.5     299.8     8.8
``ring_clk`` FF     port        1      14.2      14.2      14.2      0.0
``ring_clk`` FF     registers   532    176.8     180.3     182.0     5.2
``apb_clk``  SS     port        1      7.2       7.2       7.2       0.0
``apb_clk``  SS     registers   51     64.5      67.4      72.1      7.6
``apb_clk``  FF     port        1      4.0       4.0       4.0       0.0
``apb_clk``  FF     registers   51     37.8      40.1      43.6      5.8
============ ====== =========== ====== ========= ========= ========= =========

``ring_clk`` and ``apb_clk`` reach no macro. The spare flops hang on the ungated ``clk`` tree and feed no path
until a metal change joins them. The macro skew is taken over all ten macros, each of which is timed
against its own registers. Against them the flow measured a lead of 37.3 to 54.9 ps at FF on the same layout
(``macro_lead_ff_ps`` in the final summary of r21). The macro rows rest on the clock pin capacitance of the
kit's fakeram models, whose Liberty is typical only, and are estimates in that respect.

Run the report on any final layout, one corner in each session, for example at SS:

.. code-block:: text

   PLATFORM_DIR=build/platform CLOCK_ODB=build/saat_slice/9_final.odb CLOCK_CORNER=ss \
     CLOCK_SPEF=build/saat_slice/9_final_ss.spef CLOCK_REPORT=build/saat_slice/reports/clock_ss.txt \
     FUNC_SDC="constraints/func/clocks.sdc constraints/environment.sdc constraints/func/ports.sdc constraints/func/resets.sdc constraints/crossings.sdc" \
     openroad -no_init -no_splash -exit -threads 2 scripts/clock_report.tcl

It fails on a missing input file, on a SPEF that leaves a loaded net of the layout without parasitics, on a
clock pin that no clock reaches and on a clock without sinks.

Resets
------

Each domain has an active-low reset port, sampled by two flops of its own clock. You may assert and release a
reset at any time and in any order with the others, provided that its clock runs for the whole reset.

============== ============ ============================ =========================================================
Port           Domain       Minimum length               Note
============== ============ ============================ =========================================================
``rst_n``      ``clk``      64 cycles (60 ns)            long enough for the register bridge to see it; after it
                                                         ends, ``post_ready`` stays low for the accumulator sweep
``apb_rst_n``  ``apb_clk``  4 cycles (40 ns)             a core register access in flight is done or not done
``ring_rst_n`` ``ring_clk`` 4 cycles (3.3 ns)            reset every slice of the ring together
============== ============ ============================ =========================================================

At power-up, assert all three resets with the clocks running and ``test_mode`` and ``scan_enable`` low. The
sweep that follows the core reset also clears the macros' power-up contents. The derivation of the core's
minimum length is in ``spec.rst`` (Clocks, modes and resets).

Timing views
------------

``make views`` writes the hand-off views of the final layout to ``build/saat_slice/views/`` and checks them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Use
   * - ``saat_slice.lef``
     - abstract for placement and routing at the integrating level
   * - ``saat_slice.gds``
     - layout to merge at stream-out; the fakeram macros are empty cells
   * - ``saat_slice.v``
     - netlist, without fill, decap and tap cells
   * - ``saat_slice_ss.spef``, ``saat_slice_ff.spef``
     - parasitics of the final layout at each corner
   * - ``saat_slice_ss.lib``, ``saat_slice_ff.lib``
     - timing model of the block at each corner, with ``VDD`` and ``VSS`` as supply pins (``pg_pin``)
   * - ``saat_slice_func.sdc``, ``saat_slice_shift.sdc``
     - constraints of each mode, with propagated clocks and the port budgets resolved against the final layout

The timing models were written from the functional SDC, with ``test_mode`` and ``scan_enable`` held at 0, so
they time the ``func`` mode only. Use them at the integrating level for functional timing at SS and FF, with
your own drivers on the block's inputs, because the models leave out the SDC's driving cells. The clock
insertion delay is inside the models' arcs.

``saat_slice_ss.spef`` and ``saat_slice_ff.spef`` come from one extraction. The kit has one RC rule set
(``rcx_patterns.rules``), so the final stage extracts the layout once and writes it under both names. The two
files of run r19 differ only in their ``*DATE`` line (the rest of each file has the same SHA-256), and so do
those of r16. Hold at FF was therefore timed with the RC of setup at SS, and ``saat_slice_ff.lib`` was written
from the same parasitics as ``saat_slice_ss.lib``, with the FF Liberty.

For the ``shift`` mode, and whenever you need the block's own paths, time the netlist with the SPEF of the
corner and the mode's SDC from the views folder, reading the kit's Liberty and the fakeram Liberty of that
corner. These SDC files name a register clock pin as the reference of each port budget, so they belong with
this netlist and no other. The SDC files in ``constraints/`` compute those references while they are read and
are meant for the flow.

Scan
----

Every flop is a scan flop but the spare flops. The chains start at ``scan_in`` and end at ``scan_out`` of the
same index. Lengths are those of release 3.0 (``reports/scan_chains.txt`` of run r21):

======== ============ ============== ========
Chain    Clock        Length (flops) Inverts
======== ============ ============== ========
0        ``clk``      918            no
1 to 5   ``clk``      919 each       yes
6, 7     ``clk``      918 each       no
8        ``clk``      920            no
9        ``clk``      918            no
10       ``clk``      919            yes
11       ``clk``      920            no
12       ``ring_clk`` 532            no
13       ``apb_clk``  51             yes
======== ============ ============== ========

Chains 0 to 11 hold the core domain, chain 12 the ring domain and chain 13 the APB domain. Every scan flop
passes its scan input to an inverted output, so a chain of odd length inverts.

To shift:

#. Hold ``rst_n``, ``ring_rst_n`` and ``apb_rst_n`` high, because ``test_mode`` connects them straight to
   their domains.
#. With the clocks stopped, set ``test_mode`` and ``scan_enable`` high. ``scan_enable`` opens every clock gate.
#. Run ``clk``, ``ring_clk`` and ``apb_clk`` at 10 ns. Change ``scan_in`` after the falling edge and sample
   ``scan_out`` before the rising edge. The ``shift`` SDC gives each scan port 4 ns (40% of the period) in its
   own domain.
#. A bit applied to a chain of n flops appears at its ``scan_out`` after n rising edges. The longest chains
   (8 and 11) need 920 cycles (9.20 us) to load.
#. Before functional use, set both test controls low with the clocks stopped and reset every domain.

The project verifies shift alone. A shift simulation through every chain of the final netlist passed on run
r21. Capture, with ``scan_enable`` low in test mode, is neither timed nor simulated.

Power
-----

The supply pins are straps on M9 that run north-south over the core's full height, 1.2 um wide. ``VDD`` has
33 straps at x = 8.16 + 8 k um and ``VSS`` 33 straps at x = 4.16 + 8 k um (k = 0 to 32). Connect both supplies
to every strap from the layer above.

The specification gives this block 2.5% of static IR drop on each rail, taking 3.0 mW for each accumulator
macro and 0.8 mW for each candidate macro. The share is measured with ideal supplies at the block's M9 pins, so
the drop of the integrating level's grid down to those pins adds to it and must be budgeted at that level.
Release 3.0 (run r21) uses 1.40% on VDD (9.8 mV) and 1.35% on VSS (9.5 mV). The block draws 95.4 mW at TT on
the testbench's workload in the same run; the macros' share rests on the figures above and is an estimate.

Spare cells and metal-only changes
----------------------------------

The block holds 52 groups of spare cells, 1,116 cells in release 3.0 (run r21), so that a later change of
function can be made in metal alone. Their placement and mix are given in ``spec.rst`` (Spare cells).
``build/saat_slice/reports/spares.txt`` lists each group with its grid column and row, its point in um and the
number of register-heavy flops around it, and it gives the count of each master. ``make spare-coverage`` also
writes ``build/saat_slice/reports/spare_list.txt``, with every spare cell's name, master and centre.

============================= ======================================================================
Object                        Name
============================= ======================================================================
Spare cell                    ``spare_C_R_TYPE_I`` (C and R the group's grid column and row, TYPE the
                              master without ``_ASAP7_75t_L``, I the index within the group)
Tie-high net of a group       ``spare_C_R_tie_hi``
Tie-low net of a group        ``spare_C_R_tie_lo``
============================= ======================================================================

Flops, buffers and inverters have their inputs on the tie-low net, and the other gates on the tie-high net.
Every output is unconnected. The gates, the tie cells and the tie nets are don't-touch. The 144 spare flops are
on no scan chain, so the chain lengths in Scan do not count them.

To use a spare gate, join its inputs and output to the logic in metal and cut the tie connections of the pins
that you join only. Leave a gate's unused inputs on the tie-high net and a flop's ``SE`` and ``SI`` on the
tie-low net, so that no input floats. A gate used with fewer inputs than it has then gives the smaller function
(an AOI21 with ``A2`` high is a NOR2 of ``A1`` and ``B``).
Each spare flop's ``CLK`` is a sink of the ungated ``clk`` tree. When the logic that a spare flop joins runs
behind a clock gate, or on ``ring_clk`` or ``apb_clk``, move its clock pin in metal to the nearest leaf net of
that logic's own clock source, behind the same port or clock gate. Do not take the nearest leaf of just any
clock, because the flop would then be clocked in the wrong domain or outside its clock gate.

Leave the placement and every base layer as built. The change's frozen table in sign-off must keep the ports,
pins, pin order, outline, placement, clock tree and base layers, with an exception only for each moved clock
sink. Before you plan a change on the spares, note that they would carry only 97 of the 442 cells of ECO 1's
patch (``spec.rst``, Spare cells).

Release 2.1 made the first such change, ECO 2, on release 2.0's spares (``eco/eco2_patch.txt``, run at commit
``148323f``). Release 3.0 holds that change in its RTL, so all of its spares are free.

Open items
----------

* Sign-off passes on release 3.0 (run r21), but the project's layer RC correlation check does not, so the
  block is not signed off as the statement of work defines it (``README.md``).
* Scan capture is neither timed nor simulated, and the timing models cover the ``func`` mode only.
* The fakeram macros have typical-only Liberty, which the SDC derates by 10% in place of 5%. Timing at the
  macro pins rests on it.
* The ring path between two slices is budgeted per slice and has not been timed across a join.
* The pre-route layer RC misses the correlation targets (``doc/layer_rc.rst``). It affects the flow's estimates
  before routing, not the figures above, which come from extraction.
