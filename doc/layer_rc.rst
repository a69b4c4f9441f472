Layer RC
========

``flow/layer_rc_fitted.tcl`` holds resistance and capacitance per micron for
M2 to M7 fitted to an OpenRCX extraction of this block, and a wire delay
factor. M1, the vias, ``set_wire_rc`` and the power-only layers M8 and M9 keep
the platform's values, so the placement estimate, which uses ``set_wire_rc``,
is not changed by the layer values. Every stage sources the file through
``set_routing_and_rc`` in ``flow/common.tcl``.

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

The per-net fit cannot resolve a layer that carries little wire. M7 holds
about 0.2% of the routed wire, and its capacitance came out at 0.106 fF/um on
the layout of run r07 and 0.168 fF/um on that of run r10, although the
reported standard error was under 2% both times. The spread of capacitance
between nets on the dense layers swamps M7's share of any net's total. A
layer with less than 2% of the fitted wire is therefore taken from its
straight segments instead. These are the extracted segments that are wire
on that one layer in one direction, without a via, between two inner nodes
of a signal net, and their resistance and capacitance are summed and
divided by their length. Clock nets are left out because they carry a
non-default rule. The standard error is taken over nets, since the segments
of one net share their surroundings. On M7 the segments give 0.1635 fF/um
on r07 and 0.1689 fF/um on r10, with standard errors of 4.7% and 4.6%.

The SPEF does not say which layer a resistor is on, so the script extracts
the database again with the flow's command (``extract_parasitics`` with the
platform's ``rcx_patterns.rules``) and reads the segments from the database.
Every net of this extraction must have the SPEF's total resistance and
capacitance within 0.1%, or the script stops. This takes about 20 s.

The following table gives the wire that each figure of the r10 fit rests
on. The segment columns are given for every layer, but only M7 uses them.

=====  =========  ======  =========  ========  ======  =========
Layer  Per-net fit        Straight segments            Values
-----  -----------------  ---------------------------  ---------
\      Wire (um)  Nets    Wire (um)  Segments  Nets
=====  =========  ======  =========  ========  ======  =========
M2     88,882     68,304  32,452     23,834    12,200  per net
M3     165,687    64,983  104,125    46,321    18,120  per net
M4     113,965    17,498  88,272     15,242    7,648   per net
M5     48,246     5,131   40,852     3,129     2,146   per net
M6     93,257     2,409   87,101     6,201     1,763   per net
M7     1,182      400     1,065      59        52      segments
=====  =========  ======  =========  ========  ======  =========

Detailed routes carry more vias and short jogs than the global routes the
estimate is made on, most of all on M4 and M6 (net3360 of r07, for example,
has 24 V5 cuts along 66 um of M6). The script therefore runs
``estimate_parasitics -global_routing`` with the wire values and fits, over
the signal nets longer than 20 um, the extracted less the estimated
resistance of each net against its per-layer route length.
The resulting route overhead is added to each layer's resistance and
written above the layer's line as ``# overhead <layer> <kohm/um>``, which
the check reads back.

The script stops with an error when a routed net is missing from the SPEF,
when signal wires are found on M1, M8 or M9, which the fit leaves out, or
when a sparse layer has straight segments on fewer than two nets.

Wire delay factor
-----------------

OpenRCX splits each segment's ground capacitance evenly between the
segment's two nodes, but it puts the segment's coupling capacitance on the
node farther from the driver. The estimate splits all of a segment's
capacitance evenly. Most of the capacitance here is coupling (a median of
70% on single-load nets over 20 um), so extracted wire delays are longer than the
estimate's on the same wire. For example, ``_000000_`` of r10 has a 25.6 um
segment on M4 of 462 ohm, with 0.74 fF to ground, 0.37 fF at each end, and
4.16 fF of coupling, all at the far end.

This is the extractor's own model, and sign-off times it. The flow's
``9_final_ss.spef`` and sign-off's ``SS.spef`` of r10 differ only in their
date line. ``extract_parasitics -max_res 0`` changes the largest delay of
the compared nets by 0.3% or less at the median, and ``-no_merge_via_res``
writes the same file, so no extraction setting changes it.

The fit therefore measures the factor by which the model lengthens the
extracted wire delay. For each routed signal net over 20 um it divides the
net's largest driver-to-load Elmore delay by the same delay with half of each
node's coupling capacitance moved to the node above it, and it writes the
median as a comment (``# wire delay factor``) at the end of the file. The
factor was 1.0623 on r07 and 1.0640 on r10.

The flow does not apply the factor. Applying it means derating net delays
in every stage that times on estimated parasitics, on top of the 5% OCV
derates that the constraints set, while the global-route estimate of data
paths is already 15.5 ps slower than sign-off at the median
(``doc/margins.rst``). The check therefore reads a factor only from a
``set ::layer_rc_wire_delay_factor`` line, which the flow's file does not
have, and counts the file's factor as 1, so it reports the factor's 6%
against the extraction as a miss.

How the fit is checked
----------------------

``scripts/check_rc_correlation.tcl`` runs on the same kind of inputs and
checks three things:

* The layer values in the layer RC file against a new fit to the given
  extraction, made as above. Every layer's wire R (the file's R less its
  overhead) and C must be within 5%, and so must the estimate's resistance
  per um of detailed route against the extraction's (the route overhead
  fitted again on the file's values).
* The file's wire delay factor against the factor of the given extraction,
  within 5%. A file without a factor counts as 1.
* The Elmore wire delay from the driver to the loads of every routed signal
  net longer than 20 um. The pre-route side is ``estimate_parasitics
  -global_routing`` on the global-route guides stored in the database, which
  are the routes the flow repaired timing on, times the file's wire delay
  factor. ``pin_access`` runs before the guides are loaded, as it does in
  the global-route stage (see Pins of the global-route estimate below). The
  routed side is the extracted SPEF as written, which is what sign-off
  times. Load pin capacitance from the SS Liberty is added on both
  sides and coupling capacitance is grounded. The limits apply to the
  largest driver-to-load delay of each net: the median of the absolute
  relative error must be within 5% and its 95th percentile within 15%.

The limits are applied per net, because every net then counts once. Taken
per driver-load pair, the 1,847 nets with more than 10 loads give 47,338 of
the 59,552 pairs. The report gives both figures and three diagnostic lines
that are not gated: the estimate without the factor, the estimate against
the extraction with its coupling capacitance split, and the ``-placement``
estimate (Steiner trees with ``set_wire_rc``, as used by placement and clock
tree synthesis). It also breaks the gated figures down by fanout and by
fanout bound. Note that a global_route on a routed database routes no net,
so the check always uses the stored guides.

The report gives the number of routed signal nets over 20 um, how many of
them were compared and how many were not. Every net that cannot be compared
(missing from any SPEF, several drivers, a load or the driver outside the
resistor network, node capacitance of the extraction not adding up to the
net's total) is named in the report with its reason and fails the check, so
no net drops out of the count unseen. The check also fails when any limit is
exceeded, when no net can be compared, when its own extraction differs from
the SPEF, when a routed net has no stored global route (the router then
loads none at all, and the report names the net), or when a file cannot be
read or parsed. The estimates are written next to the report as
``<report>_global_route.spef`` and ``<report>_placement.spef``.

Pins of the global-route estimate
---------------------------------

The estimate joins each pin to the route node of one gcell. When the
database holds pin access points, the global router takes the gcell of the
pin's access point, and otherwise the gcell of the pin's shape. The
global-route stage runs ``pin_access`` before it routes, so the stored routes
end in the access-point gcells. Its database is written with the access
points cleared, the detailed router stores its own in ``8_route.odb``, and
from run r15 on the ECO stage clears them again after it legalizes its cells
(``eco_legalize`` in ``flow/eco_sites.tcl``), so ``8_eco.odb`` and
``9_final.odb`` hold none. A pin whose shape crosses a gcell edge can then
fall in a gcell that its route does not reach. The estimate warns and leaves
the pin out of the network, and before the fix the check dropped the net.
The check's report on run r19's final database showed it as follows::

  routed signal nets over 20.0 um:    3381 (61944 shorter nets left out)
  _000001_: estimated load _056895_:A is not connected to the driver
  _000005_: estimated driver is not in the resistor network
  3473 nets could not be compared

and its log as ``[WARNING EST-0026] Missing route to pin wire11666/A in net
_001481_``, 1,000 times until the message limit stopped it. The estimate step of the check, run alone on the
databases of r19 with one step changed at a time, gave the following.

=========================  ====================  =========================  ==============
Database of run r19        Access points held    Estimate step              Nets left out
=========================  ====================  =========================  ==============
``7_global_route.odb``     none                  as before the fix          3,473
``7_global_route.odb``     none                  ``pin_access`` first       0
``8_route.odb``            detailed router's     as before the fix          0
``8_eco.odb``              none                  as before the fix          3,473
``9_final.odb``            none                  as before the fix          3,473
``9_final.odb``            none                  ``pin_access`` after the   3,473
                                                 routes are loaded
``9_final.odb``            none                  ``pin_access`` first       0
=========================  ====================  =========================  ==============

Each of the 6,854 routed signal nets over 20 um was counted. The same step
gives 0 nets on ``8_route.odb`` of run r15 and 3,344 on its ``9_final.odb``
(the file that r16 rebuilt unchanged). In run r14 the ECO stage did not clear
the access points, so its final database kept the detailed router's, and the
check compared all 6,834 nets of that layout without a warning. Note that
``pin_access`` must run before the routes are loaded, because it moves no
pin that the router has already placed. It takes about 5.5 minutes on this
block with 4 threads.

Results on the routed layout of run r10
---------------------------------------

The check was run on r10 with three files: the earlier per-net fit to r07
(no factor, M7 from the per-net fit), the present fit to r07, which
tests it on an independent layout, and the present fit to r10 itself. It
compared 6,583 nets over 20 um, with 59,552 driver-load pairs.

==============================  ===========  ===========  ===========  ======
Result                          r07 per net  r07 present  r10 present  Limit
==============================  ===========  ===========  ===========  ======
M7 C against the extraction     -37.2%       -3.2%        0.0%         5%
Other layers, largest C error   -4.5% (M2)   -4.5% (M2)   0.0%         5%
Wire delay factor               1 (-6.0%)    1.0623       1.0640       5%
Per net, median error           22.0%        18.3%        18.1%        5%
Per net, 95th percentile        47.5%        45.3%        45.6%        15%
Per net, median signed error    -20.5%       -15.5%       -15.0%
Without factor, median          22.0%        21.9%        21.8%
Without factor, 95th pct.       47.5%        47.4%        47.2%
Per pair, median error          25.8%        22.1%        21.7%
Per pair, 95th percentile       53.2%        52.1%        52.1%
==============================  ===========  ===========  ===========  ======

The segment fit of M7 holds across layouts, and the factor removes about a
quarter of the median bias, but no file meets the delay limits. The spread of
coupling capacitance between nets sets a floor that no per-layer value can
pass. Straight M4 segments over 5 um of r10 range from 0.114 to 0.247 fF/um
between their 5th and 95th percentiles, and so do the other layers. With the
extraction's own routes and resistance, and each net's capacitance scaled to
what the per-layer values give for its routed lengths, the per-net error is
still 5.9% at the median and 31.6% at the 95th percentile (12.4% and 44.9%
on single-load nets). The rest comes from the difference between global and
detailed routes and from the pin chaining below.

Fit to r11, checked on r12
--------------------------

The flow's file was fitted again on r11, the first routed layout of the 52%
outline, and every stage of r12 used it. r12 is therefore the independent
layout that the fit is checked on (``make rc-correlation`` in r12's
``make signoff``):

==============================  ==============  ==============  ======
Result                          r07 fit on r11  r11 fit on r12  Limit
==============================  ==============  ==============  ======
M2 to M6, largest C error       +6.6% (M6)      +1.9% (M5)      5%
M2 to M6, largest wire R error  -0.5% (M2)      +0.2% (M2)      5%
M2 resistance per routed um     -7.7%           +8.2%           5%
M7 C against the extraction     -27.3%          -15.7%          5%
M7 wire                         1,026 um        734 um
Per net, median error           21.0%           21.3%           5%
Per net, 95th percentile        46.8%           44.9%           15%
Per net, median signed error    -18.9%          -19.8%
==============================  ==============  ==============  ======

The wire values of M2 to M6 hold on the new layout within 2%. M2's route
overhead, which the fit takes from the difference between global and
detailed routes, does not (+8.2%), and M7's capacitance rests on 23 to 26
straight segments, whose coupling differs from layout to layout. The delay
error stays where the three attempts left it.

Every net of run r19
--------------------

The check with ``pin_access`` ran on the final database and SS SPEF of run
r19 (``9_final.odb`` and ``9_final_ss.spef``) with the flow's file, fitted to
r11. It compared all 6,854 routed signal nets over 20 um, with 59,987
driver-load pairs, and left none out. The first column gives the check's
report on the same database before the fix, when 3,473 nets were left out.

==============================  ==============  ==============  ======
Result                          3,381 nets      6,854 nets      Limit
==============================  ==============  ==============  ======
Per net, median error           21.2%           21.5%           5%
Per net, 95th percentile        47.0%           45.3%           15%
Per net, median signed error    -19.7%          -20.0%
Per pair, median error          21.6%           22.5%
Per pair, 95th percentile       48.0%           50.8%
Driver-load pairs               13,953          59,987
Wire delay factor measured      1.1131          1.0636
==============================  ==============  ==============  ======

The layer lines of the report on all nets:

=====  ===========  ===========  ===============  ==========  ======
Layer  Wire R       C            Routed R         Wire (um)   Result
=====  ===========  ===========  ===============  ==========  ======
M2     +0.1%        -0.7%        +7.1% (-10.7%)   90,917      fails
M3     -0.2%        +0.1%        +0.8% (-6.0%)    166,751     passes
M4     +0.1%        -1.0%        -0.7% (-1.8%)    119,264     passes
M5     +0.0%        -0.1%        -0.4% (+0.2%)    44,401      passes
M6     +0.0%        -0.3%        +0.8% (-1.0%)    100,610     passes
M7     -0.0%        -17.0%       -5.3% (-2.7%)    772         fails
=====  ===========  ===========  ===============  ==========  ======

Each figure is the file's value against the extraction. The routed R column
is the estimate's resistance per um of detailed route, with the figure on
the 3,381 nets in parentheses. Wire R and C come from the fit over every
routed net and did not move. The routed R moved with the estimate's
resistance, which had lost the resistor of every pin left out.

The figures on all nets are close to those on the subset. The 3,381 nets of
the subset give 21.2% and 47.2% with the new estimate (2,863 of them have the
same largest delay as before), and the 3,473 nets that the fix adds give
21.7% and 43.1%. A net with more pins has more chances of one across a
gcell edge, so the added nets are mostly large ones: 1,655 of them have more
than 10 loads, against 361 in the subset. Over all 6,854 nets those with more
than 10 loads give 42.7% at the 95th percentile and single-load nets 51.3%,
so the added nets lower the 95th percentile by 1.7 points, and their many
pairs raise the per-pair figures. The measured wire delay factor is a median
over the compared nets. It fell from 1.1131 to 1.0636 as the share of
single-load nets fell from 45% to 34%, because the coupling split changes
their delay most (a median signed error of -22.2% against the extraction and
-4.6% against the split, by the report's fanout table). None of the misses
changed, and the ``layer_rc`` row of ``signoff/pending`` gives these figures.

Release 3.0 (run r21)
---------------------

The same check on the final database and SS SPEF of run r21, the layout of release 3.0, compared all 6,815
routed signal nets over 20 um, with 60,965 driver-load pairs, and left none out. The per-net error is 21.3% at
the median and 44.6% at the 95th percentile, and the measured wire delay factor is 1.0650. Four layer lines
fail:

=====  ===========  ===========  ==========  ==========  ======
Layer  Wire R       C            Routed R    Wire (um)   Result
=====  ===========  ===========  ==========  ==========  ======
M2     -0.1%        +3.0%        +18.2%      89,589      fails
M3     -0.2%        -0.5%        +2.2%       165,924     passes
M4     +0.1%        -0.8%        -5.8%       112,844     fails
M5     +0.0%        +1.7%        -0.4%       47,029      passes
M6     +0.0%        -0.6%        -0.1%       102,063     passes
M7     -0.0%        -9.8%        -3.2%       961         fails
=====  ===========  ===========  ==========  ==========  ======

The wire values hold within 3% but for M7's capacitance, which rests on 33 straight segments. The route
overheads of M2 and M4, fitted on r11, no longer match this layout's detailed routes, and the delay error stays
where the three attempts left it.

Summary of the attempts
-----------------------

==================================================  ==============  ==============  ==========
Attempt, aimed at                                   Before          After           Layout
==================================================  ==============  ==============  ==========
1. Per-layer fit with route overhead (r07)          14.6% / 41.8%   21.2% / 46.2%   r07
   (before: the platform's values)
2. Wire delay factor of the extraction's segment    22.0% / 47.5%   18.1% / 45.6%   r10
   model on two-pin nets
3. Fanout bound of 10 against pin chaining          21.9% / 47.4%   15.3% / 40.6%   r10, model
==================================================  ==============  ==============  ==========

Each cell gives the per-net median and 95th percentile of the delay error.
The second attempt was measured but is not applied by the flow, and the third
was modelled on r10 and tried at placement only, for the reasons given above
and below. The flow runs on the per-layer fit, refitted on r11, which gives
21.3% and 44.9% on r12 and 21.5% and 45.3% on every net of r19.

Fanout bound
------------

On nets with many loads the detailed router chains the pins, so the path
resistance to the farthest load exceeds the estimate's. On r10 the
estimate's path resistance to the farthest load, as a median fraction of the
extraction's, is 0.98 up to 4 loads, 0.94 at 5 and 6, 0.87 at 7 and 8, 0.82
at 9 to 12, 0.76 at 13 to 16 and 0.66 above 40. A fanout bound in the flow
turns such nets into trees of smaller nets. The following table gives, for
r10 with its own fit, the routed signal nets above each bound, the buffers
that trees within the bound would need (every buffer taking up to the bound
of loads), and the check's figures over the compared nets within the bound.
The design has 67,531 standard cells.

=====  ===========  ========  ======  ======  ========
Bound  Nets above   Buffers   Median  95th    Signed
=====  ===========  ========  ======  ======  ========
8      2,718        8,574     16.2%   46.6%   -11.5%
10     2,229        6,454     16.2%   46.2%   -11.8%
12     1,754        4,900     16.3%   45.9%   -12.2%
16     1,267        3,148     16.7%   45.3%   -12.9%
=====  ===========  ========  ======  ======  ========

These figures leave out the nets that the trees would add. Counting each
added net with the errors of today's nets of the same fanout gives a median
of 14.9%, 15.3%, 16.1% and 17.0% for the bounds 8, 10, 12 and 16, and a 95th
percentile of 40% to 43%. A bound of 10 removes the nets with the largest
path resistance error for a quarter fewer buffers than a bound of 8, which
would gain only 0.4 points at the median. The bound belongs with the flow's
own settings, as ``set_max_fanout 10 [current_design]`` before
``repair_design`` in placement and global route, and not in the sign-off
constraints.

The bound was tried on the placement of the 52% outline (r11's floorplan and
netlist, ``place.tcl`` with the bound added). Placement then buffered the
nets above 10 loads with chains of ``BUFx2`` and ``BUFx6f``. The worst path
ran from the posting input's read pointer through six of them (363 ps of
buffer delay), and ``result_valid`` from the core's synchronised reset
through four (342 ps):

=========================  ===============  ===============
Placement                  r11, no bound    Bound of 10
=========================  ===============  ===============
Standard cells             63,365           68,120
Cell area                  9,603.5 um2      9,812.6 um2
Utilization                52.20%           52.65%
Setup WNS at SS            -6.6 ps          -35.9 ps
Setup TNS at SS            -9.5 ps          -117.4 ps
=========================  ===============  ===============

Because the model above predicts no better than 15% at the median and 40%
at the 95th percentile with the bound, against a setup loss that the later
stages would have to repair on the paths that already bind, the bound was
not carried into the routed runs.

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
``make rc-correlation-cut-route`` runs it twice on copies of the final
database made by ``tests/cases/rc/drop_guides.tcl``, one with the guides
around one net's driver removed and one with all of that net's guides
removed, and expects it to fail and name that net both times.

The fit takes about 2 minutes with one thread. The check takes about
8 minutes with 4 threads, of which ``pin_access`` takes 5.5, and up to 6 GB
of memory. Note that the fit does not run ``pin_access``. A refit on a final
database from run r15 on, which holds no access points, would read the
resistance of the pins that its estimate leaves out as route overhead. The
flow's file was fitted on r11, before that change.
