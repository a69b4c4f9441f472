r09: first complete sign-off run
================================

Commit ``75ee166`` was built with ``make signoff`` from the power grid on: the grid without the M8 strap
grid, input port buffers, and scan chains that end on flops known after reset. Routing finished with no router
marker, and ``signoff run`` then completed every check.

.. code-block:: text

   route: setup_wns_ss_ps 15.3  hold_wns_ff_ps 2.5  0 violations, 0 antenna violations
   SIGNOFF FAIL saat_slice (not signed off): 19 passed; failed: gatesim, rtl, structure, crossings, routing,
     drc, lvs, slack, record; open: electrical
   figures: setup_slack_ns=0.015294 hold_slack_ns=0.002885 power_mw=94.959 ir_drop_pct 1.80
     drc_violations 0 router_violations 0 wire_length_um=5.0977e+05 cell_area_um2=9757.5

Each failed check failed only on its `signoff/pending` row from run r07, which no longer failed and had to be
removed: the VDD-VSS short and the M8 and V8 markers are gone with the M8 strap grid, and shift-mode hold from
``rst_n`` is met. The only real misses were in ``electrical``:

.. code-block:: text

   slew/func/SS   1 pins over; worst wire1127/A 0.3265 ns (at most 0.32)
   port_buffers   4 ports meet logic with no buffer or pad between: apb_pready, post_ready, result_valid, scan_in[13]

The three outputs are driven by gates, and ``scan_in[13]`` had no load when placement buffered the inputs, since
the chains are stitched later. The slew pin was clean at global route (no violator in ``grt_electrical.txt``).
Run r10 buffers logic-driven outputs in placement and every scan input in the stitcher, and global-route repair
keeps a 10% slew and capacitance margin.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan chain check and shift simulation on ``9_final.odb``
     - pass (14 chains, 1,848 shift cycles)
   * - Four-state simulation, RTL and ``9_final.v``
     - pass (0 unknown control outputs in 646 samples)
   * - SLVT share
     - 0 of 67,520 cells
   * - Stage margin
     - pass: +1.4 ps after the clock tree, +15.3 ps signed off, within the 40 ps routing-stage margin
   * - Layer RC correlation (``flow/layer_rc_fitted.tcl``, fitted on r07)
     - fail: M7 capacitance 38.9% off (1,280 um of wire); per net median 21.9%, 95th percentile 46.8%

The own checks were started from ``make signoff``. The SLVT and stage-margin checks were rerun by hand on the
same databases, because the make of this run was stopped once the next commit's flow edits made it rebuild the
placement.
