r04: scan chains and the clock tree
===================================

The placed database of r03 went through the scan stage (``make scan``) and the clock-tree stage (``flow/cts.tcl``).
The RTL was that of commit ``f42be85``, before the ``result_valid`` change, with ``ring_rst_n`` on the west edge.

Scan stitching gave twelve core chains of exactly 916 flops, the ring's chain of 532 and the APB chain of 51.
``check_scan.tcl`` and the shift simulation of every chain passed on ``5_scan.odb``. Thirteen buffers were added on
chain ends that run to the south edge, and placed setup moved from +28.6 to +21.0 ps.

The ten macro clock pins were taken off the clock net before the tree was built and hung on the register tree
afterwards, at taps that reach them earlier than the registers around them:

.. code-block:: text

   macro                                 ff_reg  ff_lead   ss_reg  ss_lead
   gen_bank[0].u_bank.u_sram.u_macro      186.2     51.5    309.3     88.0
   gen_bank[4].u_bank.u_sram.u_macro      193.2     46.6    319.5     66.1
   u_writer.u_cand_0.u_macro              190.8     50.2    316.3     80.2
   (lead at FF 44.5 to 54.0 ps over all ten)

After repair with the SS and FF corners loaded:

.. code-block:: text

   setup_wns_ss_ps -128.6     hold_wns_ff_ps 10.4
   insertion_clk_ss_ps 311.8  spread_clk_ss_ps 47.2
   utilization_pct 52.08

Two endpoints failed setup, both in the ring: ``ring_out_valid`` (-128.6 ps) and the east stage's clock-gate
enable (-42.7 ps). Both end a path from the ring's reset synchroniser, which the placer put beside
``ring_rst_n`` on the west edge, across the whole block to the east stage. Against the 333 ps output budget the
reset's AND gate into ``ring_out_valid`` cannot be reached from the west edge. The fix, in the floorplan, moves
``ring_rst_n`` to the east edge, so that the synchroniser sits beside the east stage and the west stage, whose
paths have a whole cycle, takes the long wire. Every other path met setup.

Not checked here: the fix itself, which needs the flow rerun from the floorplan.
