Runs
====

One row for each run that decided something. Timing is setup at the SS corner with 5% OCV, 28 ps of setup
uncertainty and scan flops, with ideal clocks before the clock tree. Hold, overflow and DRC are given from the
stages that measure them; a dash means that the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - r01
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 59,250
     - 7,674
     - `r01-trial-synthesis.rst`
   * - r02
     - placement
     - -30.5
     - -83.6
     - --
     - --
     - --
     - 63,265
     - 9,607
     - `r02-first-placement.rst`
   * - r03
     - placement
     - +28.6
     - 0.0
     - --
     - --
     - --
     - 63,337
     - 9,504
     - `r03-placement.rst`
   * - r04
     - clock tree
     - -128.6
     - -171.2
     - +10.4 (FF)
     - --
     - --
     - 66,365
     - 9,926
     - `r04-scan-and-clock-tree.rst`
   * - r05
     - global route
     - -33.5
     - -33.5
     - +7.6 (FF)
     - 0
     - --
     - 66,373
     - 9,927
     - `r05-global-route.rst`
   * - r06
     - placement
     - -8.5
     - -41.2
     - --
     - --
     - --
     - 63,092
     - 9,478
     - `r06-placement-east-ring-reset.rst`
   * - r07
     - detailed route, trial sign-off
     - +16.1
     - 0.0
     - +7.2 (FF)
     - 0
     - 0 router markers; 1 short (VDD-VSS)
     - 66,376
     - 9,928
     - `r07-route-and-trial-signoff.rst`
   * - r08
     - global route (stopped in detailed route)
     - +0.5
     - 0.0
     - +6.2 (FF)
     - 0
     - --
     - 67,601
     - 10,015
     - `r08-global-route-stitched.rst`
   * - r09
     - sign-off
     - +15.3
     - 0.0
     - +2.9 (FF)
     - 0
     - 0
     - 67,520
     - 9,758
     - `r09-first-signoff.rst`
   * - r10
     - sign-off; ECO route left 74 markers
     - +25.4
     - 0.0
     - -7.6 (FF, 1 endpoint)
     - 0
     - 0
     - 67,531
     - 9,760
     - `r10-port-buffers-and-eco.rst`
   * - r11
     - sign-off; ECO on the routed database
     - -26.5 (ECO: +6.2)
     - -67.8 (ECO: 0.0)
     - -9.5 (FF, shift, 1 endpoint; ECO: +5.4)
     - 0
     - 0
     - 66,872
     - 10,050
     - `r11-outline-pin-plan-fitted-rc.rst`
   * - r12
     - sign-off from a clean checkout; slew on one tie net
     - +15.8
     - 0.0
     - +6.8 (FF)
     - 0
     - 0
     - 68,759
     - 9,943
     - `r12-margins-and-eco-in-build.rst`
   * - r13
     - SIGNOFF PASS from a clean checkout; release 1.0
     - +16.9
     - 0.0
     - +7.0 (FF)
     - 0
     - 0
     - 68,797
     - 9,944
     - `r13-release-1.0.rst`
   * - r14
     - SIGNOFF PASS of 1.0 rebuilt by a build that repeats; ECO 1 stopped at its route (5 shorts)
     - +15.5
     - 0.0
     - +5.8 (FF)
     - 0
     - 0
     - 68,605
     - 9,922
     - `r14-repeatable-build-and-eco1.rst`
   * - r15
     - SIGNOFF PASS of 1.0; ECO 1 SIGNOFF FAIL on one M2 corner spacing; build started three times in one folder, ECO 1 finished by hand
     - +12.1
     - 0.0
     - +5.5 (FF)
     - 0
     - 0
     - 68,609
     - 9,923
     - `r15-release-1.1.rst`
   * - r16
     - SIGNOFF PASS of 1.0 (same files as r15 at every stage); ECO 1 passes every rule, its stale pending routing row removed; release run of ECO 1 SIGNOFF PASS (release 1.1); a second clean build of the release commit passes both levels with the same files at every stage
     - +12.1
     - 0.0
     - +5.5 (FF)
     - 0
     - 0
     - 68,609
     - 9,923
     - `r16-release-1.1.rst`
   * - r19
     - SIGNOFF PASS of revision B (``STALLS`` in the RTL, 52 spare cell groups); same files as the working build r18 at every stage; release run SIGNOFF PASS (release 2.0)
     - +18.3
     - 0.0
     - +4.1 (FF)
     - 0
     - 0
     - 70,455
     - 10,136
     - `r19-release-2.0.rst`
   * - r20
     - SIGNOFF PASS of release 2.0 again (same files as r19) and of ECO 2, made in metal alone with 36 spares (cells added, removed, resized and moved 0, 80 nets rerouted); release run SIGNOFF PASS (release 2.1); a second clean build gives the same files at every stage of both levels
     - +18.3
     - 0.0
     - +4.1 (FF)
     - 0
     - 0
     - 70,455
     - 10,136
     - `r20-release-2.1.rst`
   * - r21
     - SIGNOFF PASS of release 3.0, laid out anew from synthesis: release 2.1's ``STALLS`` saturation in the RTL, admission against the t that a bound end latches, spare gates of x1 drives; own checks pass but the layer RC correlation (listed); stage margin with its per-endpoint part passes
     - +18.7
     - 0.0
     - +3.7 (FF)
     - 0
     - 0
     - 69,669
     - 9,979
     - `r21-release-3.0.rst`
   * - r22
     - SIGNOFF PASS of release 3.0 rebuilt from a clean checkout of ``dccb44a`` (the same 15 stage files as r21), signed off with the bench that resets the core during a drain (``8de5d70``); own checks pass but the layer RC correlation (listed); stage margin passes
     - +18.7
     - 0.0
     - +3.7 (FF)
     - 0
     - 0
     - 69,669
     - 9,979
     - `r22-drain-resets.rst`

RTL freeze
----------

The RTL is frozen at commit ``88dcac2``, the last commit that changed ``rtl/``. From that commit on, coverage
(90% of lines and branches) runs in CI with the bench, and later changes to the design are made in the flow or as
ECOs. The figures below come from the stitched database ``5_scan.odb`` of run r09, the first run of the frozen RTL
with the final scan order.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after scan stitching
     - 63,369 cells, 9,248 um2 (11,575 scan flops)
   * - Tap cells
     - 252 um2
   * - Macros
     - 14,348 um2 (eight 256x128, two 64x256)
   * - Core for 52% utilization, 3:2, long side east-west
     - 262.28 x 174.86 um (45,862 um2)
   * - Core of the flow (``flow/floorplan.tcl``)
     - 264.17 x 176.31 um, 51.2% after scan stitching

The flow sizes its core from the synthesized area with an allowance for placement growth, so it comes out 0.7%
larger than the post-scan area asks for. The outline proposed for the limits is the 52% core, 262.28 x 174.86 um,
inside a die of 266.60 x 179.18 um with the flow's pin margin of 2.16 um.

Revision B (release 2.0) changes ``rtl/`` once more, at commit ``0167114``, which takes ``STALLS`` of ECO 1 into
the RTL. The outline stays sized from the frozen figures above, and the spare cells come on top of them.
Release 3.0 changes ``rtl/`` at commits ``f0cbeb4`` (admission against the t that a decision latches) and
``4135d85`` (release 2.1's ``STALLS`` saturation), on the same outline.
