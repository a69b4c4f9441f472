r05: global route
=================

The clock-tree database of r04 was routed globally (``flow/global_route.tcl``) and repaired again.

.. code-block:: text

   Total overflow 0 on M2 to M7 (usage 27.7% on M2, 23.8% on M3, 15.5% on M6)
   Total wirelength: 611551 um
   grt: setup_wns_ss_ps -33.5    hold_wns_ff_ps 7.6
   grt: setup_wns_ff_ps 171.2

The only setup failure left is ``ring_out_valid`` (-33.5 ps), and one slew failure (557 ps against 320 ps) sits on
the same ring reset net, both from the cause found in r04. Detailed routing was started on this database.
