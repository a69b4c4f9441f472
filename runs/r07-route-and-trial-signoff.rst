r07: detailed route, GDS and a trial sign-off run
=================================================

The global-route database of r05 was routed in detail (``flow/route.tcl``, 8 threads, 3,276 s, 29 GB peak),
filled and streamed to GDS (``flow/finish.tcl``, ``flow/stream_gds.py``). Its placement is that of r04, so it
predates the ``result_valid`` change and the east ring reset pin, and its clock tree started from the unstitched
placement, so it has no scan chains.

.. code-block:: text

   route: router_markers 0
   final: setup_wns_ss_ps 16.1   hold_wns_ff_ps 7.2   spread_clk_ss_ps 46.0
   final: utilization_pct 52.08 (before fill)   macro_lead_ff_ps 40.9 to 51.6

``signoff run signoff/saat_slice.toml`` then ran on ``9_final.odb`` and ``9_final.gds`` and was stopped at the end
of the working session, before drc, gatesim and mutants had finished. Its own extraction gave setup slack of
+16.1 ps at SS and hold slack of +7.2 ps at FF in ``func``, the same as the flow's figures. Static IR drop was
1.53% on VDD and 1.23% on VSS against the 2.5% limit.

.. code-block:: text

   PASS  size, placement, design, grid, equiv, parasitics, corners, power, ir, constrained,
         exceptions, clocks, sdc, coverage, bench, macros
   FAIL  structure    20 constant outputs (reserved result bits, unstitched scan_out), 45 unread inputs
   FAIL  crossings    the shift-mode reset entry matched nothing
   FAIL  lvs, routing one short, VDD to VSS on M8 at 8.160 4.050 um
   FAIL  drc          M8.L.1, M8.S.1, V8.S.1-2: 4,644 markers
   FAIL  electrical   6 slew misses on the ring reset net, 15 APB inputs without a buffer
   FAIL  slack        hold/shift: rst_n into u_core_reset.meta, -32 ps at SS
   FAIL  rtl          result_valid and the registers behind it: the layout predates the RTL

The structure and crossings entries were corrected in the configuration after this run. The short and the M8 markers come from the power grid: its VDD via stacks pass through the separate M8 strap
grid and land on VSS straps, 1,539 overlaps on M8. The short, the port
buffers and the shift-mode reset hold are flow work; the rest needs the flow rerun from synthesis. Each open item
is in ``signoff/pending``.
