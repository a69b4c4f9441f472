Layer RC
========

``flow/layer_rc_fitted.tcl`` holds resistance and capacitance per micron for
M2 to M7 fitted to an OpenRCX extraction of this block. M1, the vias,
``set_wire_rc`` and the power-only layers M8 and M9 keep the platform's values,
so the placement estimate, which uses ``set_wire_rc``, is not changed by the
fit. The flow stages still source ``flow/layer_rc.tcl``, the platform's values
copied by ``flow/make_layer_rc.tcl``. Switching the flow to the fitted file
changes every stage's estimate and needs a run from floorplan, which has not
been made.

Values are written in the flow's units, kohm/um and fF/um, which both
scripts confirm from the Liberty units before they run.

How the fit is made
-------------------

``scripts/fit_layer_rc.tcl`` reads a routed database and the SPEF extracted
from it. Each routed signal and clock net gives one row: its detailed-route
length on each of M2 to M7, its total extracted capacitance, and its total
extracted resistance less the cut resistance of its vias (taken from the
technology, 17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and
V7). A least-squares fit without intercept then gives one resistance and one
capacitance per layer, with their standard errors.

Detailed routes carry more vias and short jogs than the global routes the
estimate is made on, most of all on M4 and M6 (net3360, for example, has
24 V5 cuts along 66 um of M6). The script therefore runs
``estimate_parasitics -global_routing`` with the wire values and fits, over
the signal nets longer than 20 um, the extracted less the estimated
resistance of each net against its per-layer route length.
The resulting route overhead is added to each layer's resistance and
written above the layer's line as ``# overhead <layer> <kohm/um>``, which
the check reads back.

The script stops with an error when a routed net is missing from the SPEF
or when signal wires are found on M1, M8 or M9, which the fit leaves out.

How the fit is checked
----------------------

``scripts/check_rc_correlation.tcl`` runs on the same kind of inputs and
checks two things:

* The layer values in the layer RC file against a new fit to the given
  extraction. Every layer's wire R (the file's R less its overhead) and C
  must be within 5%, and so must the estimate's resistance per um of
  detailed route against the extraction's (the route overhead fitted again
  on the file's values).
* The Elmore wire delay from the driver to the loads of every routed signal
  net longer than 20 um. The pre-route side is ``estimate_parasitics
  -global_routing`` on the global-route guides stored in the database, which
  are the routes the flow repaired timing on. The routed side is the
  extracted SPEF as written, which is what sign-off times. Load pin
  capacitance from the SS Liberty is added on both sides and coupling
  capacitance is grounded. The limits apply to the largest driver-to-load
  delay of each net: the median of the absolute relative error must be
  within 5% and its 95th percentile within 15%.

The limits are applied per net, because every net then counts once. Taken
per driver-load pair, the 1,901 nets with more than 10 loads give 48,223 of
the 60,642 pairs. The report gives both figures, and also two
diagnostic lines that are not gated. One compares the ``-placement``
estimate (Steiner trees with ``set_wire_rc``, as used by placement and clock
tree synthesis). The other compares against the extraction with half of
each node's capacitance moved to the node above it.

That second line separates a difference of model. OpenRCX puts most of a
wire segment's capacitance on the segment's far node, while the estimate
splits it between both ends. The delay term of one straight wire of
resistance R and capacitance C is therefore close to R times C in the
extraction and half of that in the estimate. Note that a global_route on a
routed database routes no net, so the check always uses the stored guides.

The check fails when any limit is exceeded, when no net can be compared,
when a net cannot be compared (missing from any SPEF, several drivers, a
load not connected, node capacitance of the extraction not adding up to the
net's total), when the database has no global routes, or when a file cannot
be read or parsed. The estimates are written next to the report as
``<report>_global_route.spef`` and ``<report>_placement.spef``.

Rerunning the fit
-----------------

The scripts take their inputs from the environment:

========================  ===================================================
Variable                  Meaning
========================  ===================================================
``RC_ODB``                routed database, for example ``9_final.odb``
``RC_SPEF``               SPEF extracted from that database
``RC_OUTPUT``             layer RC file written by the fit
``RC_LAYER_RC``           layer RC file checked (``flow/layer_rc.tcl`` if unset)
``RC_SOURCE``             name of the fitted layout written in the file's header
``RC_REPORT``             correlation report written by the check
``PLATFORM_DIR``          the flow's platform folder
``TMPDIR``                folder for the fit's temporary estimate (``/tmp`` if unset)
========================  ===================================================

``make layer-rc-fit`` runs the fit on the final database of the build and
writes ``flow/layer_rc_fitted.tcl``. ``make rc-correlation`` runs the check
on the final database with ``flow/layer_rc_fitted.tcl`` and writes
``reports/rc_correlation.txt``, and ``make signoff`` runs it after sign-off.
``make rc-correlation-bad`` runs it on a file with M4's capacitance 20% high
(``tests/cases/rc/layer_rc_m4_c_high.tcl``) and expects it to fail on M4.

Results on the earlier routed layout of run r07
-----------------------------------------------

The fit was made on the earlier routed layout of run r07 and its flow
extraction, over 67,131 nets. R2 is 0.9998 for R and 0.9708 for C. M7
carries only 1.4 mm of wire, so its values are the least certain.

=====  ==========  ==========  ==========  ==========  ==========  ========
Layer  R platform  R wire      Overhead    R written   C platform  C fitted
       (kohm/um)   (kohm/um)   (kohm/um)   (kohm/um)   (fF/um)     (fF/um)
=====  ==========  ==========  ==========  ==========  ==========  ========
M2     4.623e-2    3.133e-2    +1.14e-3    3.247e-2    0.1845      0.1499
M3     3.633e-2    3.176e-2    -0.69e-3    3.107e-2    0.1540      0.1535
M4     2.031e-2    1.818e-2    +2.78e-3    2.096e-2    0.1894      0.1947
M5     1.930e-2    1.905e-2    -0.59e-3    1.847e-2    0.1716      0.1549
M6     1.186e-2    1.197e-2    +1.55e-3    1.352e-2    0.1761      0.1745
M7     1.253e-2    1.229e-2    -0.13e-3    1.216e-2    0.1470      0.1060
=====  ==========  ==========  ==========  ==========  ==========  ========

Note that the route overhead was fitted on the same nets of the same layout
as the delay check below, so the check does not test it on an independent
layout. It should be fitted again on the final layout and checked on a later
one.

The check was run on the same layout with three files: the platform's
values, the wire fit alone, and the wire fit with its route overhead (the
file written by the fit). It compared 6,701 nets over 20 um, with 60,642
driver-load pairs. The placement estimate does not use the layer values, so
it is the same for every file.

==============================  ==========  ==========  ==========  ======
Result                          Platform    Wire fit    Written     Limit
==============================  ==========  ==========  ==========  ======
Layers within 5%                none        not M4, M6  all         all
Per net, median error           14.6%       23.7%       21.2%       5%
Per net, 95th percentile        41.8%       46.3%       46.2%       15%
Per net, median signed error    -11.0%      -22.6%      -19.7%
Per pair, median error          14.4%       26.1%       24.8%
Per pair, 95th percentile       51.9%       52.5%       52.3%
Per pair, median signed error   -8.3%       -24.5%      -22.9%
Placement, per net, median      28.4%       28.4%       28.4%
Placement, per net, 95th pct.   88.2%       88.2%       88.2%
==============================  ==========  ==========  ==========  ======

No file meets the delay limits. The platform's values come closest only
because their resistance is too high on M2 to M4, which offsets the two
differences below. With the written file the estimate's total R and C per
net agree with the extraction (median ratio 0.98 for R and 1.00 for C), and
the driver-to-load resistance of single-load nets agrees as well (median
ratio 1.00, against 0.96 without the route overhead). Two differences of
topology and model remain (the example nets are quoted with the wire fit):

* Segment model. Against the extraction with split segment capacitance,
  the median signed error of single-load nets changes from -19.6% to +1.9%.
  For example, net7212 (50 um, mostly M3) has 1.73 kohm from driver to load
  on both sides, but 4.8 of its 7.2 fF sit at the far end of one 1.3 kohm
  segment in the extraction, which gives 9.3 ps against 7.6 ps.
* Pin chaining. On nets with more than 10 loads the detailed router chains
  the pins, so the path resistance to a load is a median 0.76 of the
  extraction's. On net7831 (82 loads, 60 um) the farthest load sees 2.1 kohm
  in the extraction and 1.1 kohm in the estimate, and the split segments do
  not change this (-25.4% on these nets).

A per-layer value cannot absorb either. Scaling every resistance of the
written file by 1.25 would remove the median bias, but it puts every layer
25% off the extraction and still leaves a 95th percentile of 48%. A new
global_route of this layout, with its detailed routes removed and the flow's
layer adjustments but without pin access, gives nearly the same figures as
the stored guides (26.4% and 54.9% per pair against 26.1% and 52.5%, with
the wire fit).
