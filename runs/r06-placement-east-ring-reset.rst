r06: placement with the east ring reset pin
===========================================

The CI run of commit ``d86424f`` in a clean clone (``bash .ci/run``, 18 min 21 s) placed the RTL with the
``result_valid`` change and ``ring_rst_n`` on the east edge, at 4 threads.

.. code-block:: text

   place: cells 63092
   place: cell_area_um2 9477.8
   place: utilization_pct 51.16
   place: wns_ps -8.5
   place: tns_ps -41.2
   CHECK_PLACED: PASS

Ten endpoints miss setup by 0.2 to 8.5 ps, all behind the posting input's operation-buffer read pointer
``u_input.op_rptr``, which fans out through two buffers (207 ps) to every bank queue's count and read slot. The
placement moved with the new pin, so the same path that had 29.1 ps in r03 has -8.5 ps here. The figure is within
the trial target of -47 ps; the pointer's fan-out is the first RTL change to make before freeze (one copy of the
pointer for each group of bank queues).
