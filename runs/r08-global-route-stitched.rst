r08: stitched clock tree and global route
=========================================

The RTL of the `result_valid` change, the east ring reset pin and the clock tree built from the stitched
database (``5_scan.odb``) were run from synthesis through global route, with the clock-tree and global-route
edits that time hold from the reset ports and release ``test_mode`` around ``repair_design``. The run was
stopped in detailed routing when the session ended, so it has no sign-off figures.

.. code-block:: text

   place: cells 63092  utilization_pct 51.16  wns_ps -8.5  tns_ps -41.2
   cts:   setup_wns_ss_ps 7.1   hold_wns_ff_ps 8.3   spread_clk_ss_ps 47.8
   grt:   setup_wns_ss_ps 0.5   hold_wns_ff_ps 6.2   cells 67601  cell_area_um2 10014.7
   Total overflow 0 on M2 to M7 (usage 27.7% on M2, 25.5% on M3, 16.3% on M6)
   Total wirelength: 633334 um

Setup and hold are met at global route in the functional mode at both corners, with scan chains in the
database. The power grid of this run still had the M8 strap grid that shorts to the rail stacks (run r07), so its
layout could not have been signed off in any case.
