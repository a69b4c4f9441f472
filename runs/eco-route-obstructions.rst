ECO route against obstructions
==============================

The ECO stage reroutes only the nets that it changes, in an OpenROAD session of its own read from the DEF of
the repaired layout (``flow/eco_route.tcl``). Every other net must keep its wiring, and until now it was held
as special wiring. In run r11 the ECO rerouted 12 nets with no router marker, and sign-off's routing check then
found six corner-spacing faults on M2 and M3. This record gives the cause, the change to the ECO route, and the
cases it was checked on. Every run used 4 threads.

Cause
-----

The ECO of r11 was run again from r11's routed database and sign-off SPEF, with the flow of commit
``b09ff2b``. It repaired the same five cells and rerouted the same 12 nets, and sign-off's routing check found
the same six faults:

.. code-block:: text

   Corner Spacing/M2: _027639_ and net7766 at 106.873 102.501 um
   Corner Spacing/M2: _033460_ and net7849 at 68.857 166.761 um
   Corner Spacing/M2: gen_bank[3].u_bank.sram_rdata[71] and net7766 at 107.196 99.261 um
   Corner Spacing/M2: net7603 and net7774 at 159.618 108.207 um
   Corner Spacing/M3: _032525_ and net7849 at 69.651 173.166 um
   Corner Spacing/M3: gen_bank[3].u_bank.sram_rdata[71] and net7766 at 107.199 99.258 um

In each of them a corner of a held net's VIA23 enclosure faces a corner of a new wire, via or patch across
18 nm in one direction and 3 nm in the other, inside the 20 nm corner spacing of M2 and M3. The shapes are
the same in the route session and in the final database, and so are the wires of the rerouted nets. The
router's checker flags the six corners when the held nets are regular nets, and none of them when the same
shapes are special wiring, whether the vias are written as special vias or as rectangles. The router
therefore never saw the faults, and reported 0 markers.

Fix
---

The route session now writes the wiring of every held net as obstructions of the block and takes the wire off
the net. The router's checker flags all six faults above when the held nets of the r11 result are obstructions,
so the router sees them while it routes. Two details matter:

- The router does not merge obstructions into polygons. The boxes of one held net on one layer are therefore
  merged first wherever they overlap along a common width, which makes a wire and the via enclosures and
  patches on it one box. Without this, the end of an enclosure inside a wire counts as a line end, and one
  end-of-line keep-out marker on r11 was left after the router's last pass.
- Nets with a non-default rule are still widened by the rule's extra spacing, and cut shapes are held as
  obstructions on their cut layers.

Keeping the held nets as regular wiring was tried too. With every held net regular, the first pass on r11 took
16 minutes and 26 GB, near the 29.8 GB of a whole-block route (r12), and ended with 162 markers. It was
stopped there.
With only the 4,620 nets within three routing cells of the changed nets' global routes kept regular, the
boundary between regular and special wiring gave 1,217 markers that did not clear.

Results
-------

The two larger cases start from r13's final database. Every signal net whose pins all lie in the area had its
wire destroyed (capped at 300 nets by name), and was routed by ``flow/eco_route.tcl`` on its stored global
route and spliced back as the ECO stage does. Sign-off ran ``routing`` and ``drc`` on each result.

.. list-table::
   :header-rows: 1

   * - Case
     - Nets
     - Held as
     - Router markers
     - Routing check
     - DRC (sampled)
     - Route session
   * - r11 ECO
     - 12
     - special wiring
     - 0
     - 6 corner spacing
     - 1 (M2.S.6)
     - 198 s, 6.0 GB
   * - r11 ECO
     - 12
     - obstructions
     - 0
     - pass
     - pass
     - 228 s, 8.4 GB
   * - r13, 40 to 52 um in x and y
     - 187
     - special wiring
     - 0
     - 7 corner spacing
     - 6 (M2.S.6, M3.S.6)
     - 243 s, 5.7 GB
   * - r13, 40 to 52 um in x and y
     - 187
     - obstructions
     - 0
     - pass
     - pass
     - 243 s, 5.0 GB
   * - r13, 120 to 132 um in x, 60 to 72 um in y
     - 300
     - special wiring
     - 4 (not cleared)
     - --
     - --
     - 1,290 s, 6.9 GB
   * - r13, 120 to 132 um in x, 60 to 72 um in y
     - 300
     - obstructions
     - 0
     - pass
     - pass
     - 328 s, 8.9 GB

With special wiring the router's last pass on the 300-net case still left four markers (a metal spacing and
three end-of-line keep-outs) between rerouted net ``_038000_`` and held net ``_053862_``, so the ECO stage would
have failed there. The whole ECO stage on r11 took 411 s instead of 378 s
and repaired the same endpoints:

.. code-block:: text

   eco route: 67773 nets held as obstructions (1534221 shapes, 24 nets widened by their rule) (72 s)
   eco route: 0 router markers (228 s)
   eco: ss setup WNS -26.5 -> 6.2 ps, hold WNS -4.6 -> 15.5 ps, endpoints below margin 13 -> 0
   eco: ff setup WNS 218.0 -> 218.0 ps, hold WNS -10.4 -> 5.4 ps, endpoints below margin 1 -> 0

The ECO wire check of r11's result passed, with 12 nets rerouted and every other net's wiring unchanged.

Not covered
-----------

Sign-off's DRC runs on 98 of the die's 486 windows. It happened to cover the r11 fault at (159.62, 108.21) and
the first r13 area. The kit's KLayout deck was therefore also run on the 10 um windows around the rerouted nets
of all three cases, before and after (for the 300-net case, on r13's own layout). Every M2.S.6 and M3.S.6 marker
of the special-wiring results is gone. The only new markers lie on the window edges or belong to M1.S.6 and
V1.S.4, rules that stock blocks break too. Sign-off's DRC passed the first r13 area with markers of both.

The larger cases were not timed, and LVS was not run on them. Sign-off's routing check holds nets with a
non-default rule to the LEF's spacing, so the widening of such nets was not judged by it.
