r03: placement of the finished front end
=========================================

Same flow as r02 on the finished RTL of the posting input, crossbar and banks.

.. code-block:: text

   place: cells 63337
   place: cell_area_um2 9503.8
   place: utilization_pct 51.17
   place: wns_ps 28.6
   place: tns_ps 0.0

Setup is met at placement with 28.6 ps to spare. The worst path is now the posting input's postings count
(``ev_postings`` through a saturating add into ``pi_postings[14]``, 852 ps), followed at 29.1 ps by the same read
pointer as in r02, now into ``u_crossbar.gen_queue[2].count[3]``.
``check_placed`` passes: outline 264.38 by 176.31 um (3:2), 51.2% utilization, four mirrored
accumulator pairs with 15 um channels, candidate macros facing each other 30 um apart, no cell in a keep-out,
pins on their edges, straps on M8 and M9 only. ``signoff run --early`` passes lock, placement (taps), sdc,
constrained and exceptions in both modes.

The layout picture (``doc/layout.png``) shows the south-west and south-east corners of the south band almost
empty, because the logic clusters around the middle band. The band heights are to be revisited before the outline
is fixed at RTL freeze.
