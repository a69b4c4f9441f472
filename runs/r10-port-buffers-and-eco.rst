r10: port buffers, slew margin and the ECO stage
================================================

Commit ``6af54c0`` was built from placement with buffers on the three logic-driven outputs and on every scan
input, and with a 10% slew and capacitance margin in global-route repair. Its sign-off run judged the routed
database ``8_route.odb`` through ``9_final.odb``.

.. code-block:: text

   place: wns_ps -8.5  tns_ps -41.2   buffered output apb_pready, post_ready, result_valid
   scan stitch: buffered scan_in[0] .. scan_in[13]
   grt:   setup_wns_ss_ps 1.0   hold_wns_ff_ps 6.8
   route: setup_wns_ss_ps 17.4  hold_wns_ff_ps -7.3 (bucket_count[460]$_SDFF_PP0_/SI)  0 violations
   SIGNOFF FAIL saat_slice (not signed off): 27 passed; failed: slack
   hold/func/FF: -0.007567 ns, scan_in[9] to bucket_count[460]$_SDFF_PP0_/SI; 1 of 24748 endpoints miss

Sign-off passed `electrical` (the port buffers and the slew margin worked), DRC (0 judged markers), LVS, routing,
IR drop (1.80%), clocks and every other check. Setup slack was +25.4 ps at SS. One endpoint missed hold by
7.6 ps at FF and by 0.7 ps at SS, in both modes: the new buffer on ``scan_in[9]`` drives the chain's first flop
straight, and the path was clean at global route with its 5 ps margin. The project's own checks passed on this
layout (scan chains and shift simulation, four-state simulation of the RTL and of ``9_final.v``, SLVT share 0%,
stage margin), and so did the hand-off views. The layer RC correlation failed as in r09: M2 to M6 within 4.5%
of the extraction, M7's capacitance 36.9% off on 1,182 um of wire, and the per-net wire delay 22.0% off at the
median and 47.5% at the 95th percentile.

The last miss is fixed by the scripted ECO stage (``flow/eco.tcl``, ``make eco``) on the routed database with
sign-off's parasitics of each corner:

.. code-block:: text

   eco: stage      corner  setup_wns  setup_tns  below   hold_wns   hold_tns  below
   eco: before     ss           17.4        0.0      0       -0.6       -0.6      1
   eco: before     ff          183.8        0.0      0       -7.3       -7.3      4
   eco: repaired   ss           17.4        0.0      0       21.8        0.0      0
   eco: repaired   ff          183.8        0.0      0        5.0        0.0      0
   eco: 0 unchanged cells moved, 10 nets touched

The ECO's detailed route covers the whole layout. Its first attempt stopped after 11 minutes on a pin without an
access point (DRT-1231, ``gen_bank[7].u_bank.rec_old_bkt[0]$_SDFF_PN1_/SE``, a net that the ECO had not touched),
the second, after the stage had destroyed that net's wires, stopped again after 39 minutes on another net, and
the third ran to the end after 40 more minutes (5,441 s for the three) but left 74 router markers, so the stage
failed as it should:

.. code-block:: text

   eco: detailed route done in 3 attempts (5441 s)
   eco: 74 router markers
   74 x Metal Spacing: 43 on M2, 30 on M1, 1 on M3, between supply rails and clock-tree nets
   (clknet_*_clk, delaynet_*_ring_clk, clknet_*_u_ring_east.data_clk, clknet_*_apb_clk and others)

Nearly every marker is on a clock-tree net, which carries the tree's non-default rule, against a rail, although
the ECO touched only 10 nets and no clock net. So the full detailed route of the ECO rerouted wires that it
should have kept, and the stage needs a route that is limited to the changed nets (or wires of every other net
kept fixed) before it can be used. The ECO stage was therefore taken out of the default build, and the miss is
listed in ``signoff/pending``.

A Vt swap needs no new routing, so it was tried in OpenSTA with sign-off's parasitics: the port buffer from LVT to
RVT gives -3.7 ps at FF, and the first flop of the chain as well gives -0.5 ps. It was not applied.
