r14: a build that repeats, and functional ECO 1
=================================================

Two clean builds of commit ``b09ff2b`` had given different layouts (placement 63,449 against 63,323 cells, sign-off
hold +7.0 against +2.1 ps), although every stage input but the bench list of ``design.json`` was the same and
the thread counts were pinned. This run finds the steps that did not repeat, fixes each, and then makes
functional ECO 1 (the ``STALLS`` register) on the rebuilt release 1.0 database.

Where two builds first differed
-------------------------------

Two builds of one commit were run side by side into empty folders (``make scan``, then ``make global_route``,
``THREADS=8``), and each stage's output was compared byte for byte.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before the fix
     - Cause
     - Fix
   * - Synthesis, floorplan, power grid
     - identical (and equal to r11, r12 and r13)
     - --
     - --
   * - Placement
     - ``InitialPlace`` HPWL 1,038,799,321 against 1,038,798,895 at its first step
     - ``place.tcl`` sorted the reset synchroniser cells with ``lsort`` on their OpenDB handles, which print
       as memory addresses, so the cells took the free sites at the ports in another order in each run
     - cells sorted by name
   * - Clock tree
     - one cell mirrored otherwise (``list_count[293]`` S against FS; 26,550 against 26,549 cells mirrored)
     - ``optimize_mirroring`` breaks ties by the order of objects in memory, which the threads of the steps
       before it change; in a session that only reads the database it gave 4,545 mirrored cells in five runs
       at 1 and 8 threads
     - mirroring moved to ``flow/mirror.tcl``, run in a session of its own after placement and after the clock
       tree, and dropped after global-route repair
   * - Global route
     - 26 bytes differ; DEF and every net's guides are equal
     - ``pin_access`` stores its access points in a thread-dependent order
     - access points cleared before the database is written; the detailed router computes them again
   * - ECO stage
     - read sign-off's SPEF when it was newer than the routed database
     - a file date chose the input
     - the stage always extracts its own input
   * - GDS, SPEF
     - GDS header dates; SPEF ``*DATE`` line
     - dates in the files
     - GDS written without dates; the checksum of a SPEF leaves out its ``*DATE`` line

After the fixes the two builds gave identical databases through the clock tree, and after clearing the access
points their global-route databases were identical too (``a9ab6b81`` for both). ``make checksums`` lists the
SHA-256 of every stage output of the block and of ECO 1; the lists of the two builds are in
``runs/r14-checksums.txt``.
