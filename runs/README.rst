Runs
====

Each row is one run of the flow or of sign-off that decided something.
Figures are at SS with the derates unless a column says otherwise, WNS and TNS in ps, area in um2 of standard cells and macros.
The record of each run is the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Instances
     - Area
   * - ``channel-trial.rst``
     - f373ebd
     - mte_channel
     - synthesis
     - +71
     - 0
     - --
     - --
     - --
     - 24,322
     - 9,750
   * - ``channel-trial.rst``
     - f373ebd
     - mte_channel
     - placement
     - +89
     - 0
     - -7 (ideal clocks)
     - --
     - --
     - 30,354
     - 10,678
   * - ``channel-first-signoff.rst``
     - fb450be
     - mte_channel
     - sign-off, OPEN
     - +88
     - 0
     - +9.0
     - 0
     - 0
     - 32,247
     - 10,764
   * - ``top-first-signoff.rst``
     - ee701ae
     - mte_top
     - sign-off, OPEN
     - +92
     - 0
     - +2.4
     - 0
     - 0
     - 19,385 and 8 partitions
     - 172,857
   * - ``channel-signoff-pass.rst``
     - ee701ae
     - mte_channel
     - sign-off, PASS
     - +88
     - 0
     - +9.0
     - 0
     - 0
     - 32,247
     - 10,764
   * - ``own-checks.rst``
     - ee701ae
     - both
     - own checks
     - +88 flat
     - 0
     - -3.5 flat
     - --
     - --
     - --
     - --
   * - ``channel-second-signoff.rst``
     - 1a5c74a
     - mte_channel
     - sign-off, FAIL (electrical)
     - +67
     - 0
     - --
     - 0
     - --
     - 32,838
     - --
   * - ``channel-second-signoff.rst``
     - 1a5c74a
     - mte_channel
     - sign-off, PASS
     - +66
     - 0
     - +12.1
     - 0
     - 0
     - 32,837
     - 10,817
   * - ``top-second-signoff.rst``
     - e05713e
     - mte_top
     - sign-off, PASS
     - +56
     - 0
     - +14.8
     - 0
     - 0
     - 19,505 and 8 partitions
     - 180,481
   * - ``own-checks-second.rst``
     - e05713e
     - both
     - own checks
     - +50 flat
     - 0
     - +12.2 flat
     - --
     - --
     - --
     - --
   * - ``hold-buffers-and-clock-slew.rst``
     - 1d5f74a
     - mte_top
     - own checks, clean checkout
     - +15 flat
     - 0
     - +9.1 flat
     - 1 edge over adjusted capacity
     - 0
     - 19,753 and 8 partitions
     - 180,917
   * - ``clean-signoff.rst``
     - b511e1a
     - mte_channel
     - sign-off, PASS, clean checkout
     - +68
     - 0
     - +8.5
     - 0
     - 0
     - 31,718
     - 10,812
   * - ``clean-signoff.rst``
     - b511e1a
     - mte_top
     - sign-off, PASS, clean checkout
     - +94
     - 0
     - +9.6
     - 3 edges over adjusted capacity
     - 0
     - 19,202 and 8 partitions
     - 180,872
   * - ``clean-signoff.rst``
     - b511e1a
     - both
     - own checks, clean checkout
     - +59 flat
     - 0
     - +10.1 flat
     - --
     - --
     - --
     - --
   * - ``view-read-back.rst``
     - c583a4f
     - mte_top
     - views and hand-off, working build
     - +84 (router)
     - 0
     - +11.7 (router)
     - --
     - 0
     - 19,205 and 8 partitions
     - --
   * - ``release-1.0.rst``
     - c583a4f
     - mte_channel
     - sign-off and release, PASS, clean checkout
     - +68
     - 0
     - +8.5
     - 0
     - 0
     - 31,718
     - 10,812
   * - ``release-1.0.rst``
     - c583a4f
     - mte_top
     - sign-off and release, PASS, clean checkout
     - +94
     - 0
     - +9.6
     - --
     - 0
     - 19,205 and 8 partitions
     - 180,872
   * - ``release-1.0.rst``
     - c583a4f
     - both
     - own checks and hand-off, clean checkout
     - +59 flat
     - 0
     - +10.1 flat
     - --
     - --
     - --
     - --
   * - ``partition-view-read-back.rst``
     - 7c2cae0
     - mte_channel
     - hand-off view read-back, PASS, working build
     - +59 (acceptance)
     - 0
     - +9.1 (acceptance, FF)
     - --
     - --
     - --
     - --
   * - ``hold-buffers-1.1.rst``
     - a6cbfa1 to 9e1616f
     - both
     - hold-buffer changes on scratch layouts, eco stage
     - +15 to +105 (eco)
     - --
     - --
     - --
     - --
     - --
     - --
   * - ``release-1.1.rst``
     - 8400e74
     - mte_channel
     - sign-off and release, PASS, clean checkout
     - +111
     - 0
     - +8.0
     - 0
     - 0
     - 31,157
     - 10,802
   * - ``release-1.1.rst``
     - 8400e74
     - mte_top
     - sign-off and release, PASS, clean checkout
     - +125
     - 0
     - +7.3
     - 3 edges over adjusted capacity, free tracks
     - 0
     - 17,734 and 8 partitions
     - 177,263
   * - ``release-1.1.rst``
     - 8400e74
     - both
     - own checks and hand-off, clean checkout
     - +118 flat
     - 0
     - +9.1 flat
     - --
     - --
     - --
     - --
   * - ``spares-1.2.rst``
     - 0e5cb9f
     - mte_channel
     - sign-off with 48 spare clusters, PASS
     - +133
     - 0
     - +9.7
     - 0
     - 0
     - 28,876
     - 10,860
   * - ``spares-1.2.rst``
     - 0e5cb9f
     - mte_top
     - sign-off with 39 spare clusters, PASS
     - +122
     - 0
     - +8.9
     - --
     - 0
     - 17,988 and 8 partitions
     - 177,312
   * - ``spares-1.2.rst``
     - 0e5cb9f
     - both
     - own checks; the top's spare reach and hold buffers missed
     - +127 flat
     - 0
     - +9.3 flat
     - --
     - --
     - --
     - --
   * - ``hold-buffers-1.2.rst``
     - 78171d8
     - mte_top
     - eco stage with hold-buffer removal, slack and electrical
     - +122
     - 0
     - +8.0
     - --
     - --
     - 17,867 and 8 partitions
     - --
   * - ``release-1.2.rst``
     - 5b07549
     - mte_channel
     - sign-off and release, PASS, clean checkout
     - +133
     - 0
     - +9.7
     - 0
     - 0
     - 28,876
     - 10,860
   * - ``release-1.2.rst``
     - 5b07549
     - mte_top
     - sign-off and release, PASS, clean checkout
     - +122
     - 0
     - +8.0
     - 1 edge over adjusted capacity, free tracks
     - 0
     - 17,867 and 8 partitions
     - 177,303
   * - ``release-1.2.rst``
     - 5b07549
     - both
     - own checks and hand-off, clean checkout; the top's spare reach missed
     - +127 flat
     - 0
     - +9.3 flat
     - --
     - --
     - --
     - --
   * - ``eco-1.3.rst``
     - e25c01c
     - mte_top
     - metal-only ECO of REPEAT on the 1.2 top, 6 spares, 16 nets rerouted
     - +112
     - 0
     - +10.1
     - --
     - 0
     - 17,867 and 8 partitions
     - --
   * - ``release-1.3.rst``
     - e25c01c
     - mte_channel
     - sign-off and release, PASS, clean checkout, same layout as 1.2
     - +133
     - 0
     - +9.7
     - 0
     - 0
     - 28,876
     - 10,860
   * - ``release-1.3.rst``
     - e25c01c
     - mte_top_repeat
     - sign-off and release, PASS, clean checkout, after the ECO
     - +121
     - 0
     - +8.0
     - --
     - 0
     - 17,867 and 8 partitions
     - 177,303
   * - ``release-1.3.rst``
     - e25c01c
     - both
     - own checks and hand-off, clean checkout; the top's spare reach and the netlist's four-state run with overlapping resets missed
     - +127 flat
     - 0
     - +9.3 flat
     - --
     - --
     - --
     - --
   * - ``release-1.4.rst``
     - 0a34e06
     - mte_channel
     - sign-off and release, PASS, clean checkout, same layout as 1.2
     - +133
     - 0
     - +9.7
     - 0
     - 0
     - 28,876
     - 10,860
   * - ``release-1.4.rst``
     - 0a34e06
     - mte_top
     - sign-off and release, PASS, clean checkout, laid out again with REPEAT and the hub crossing's busy window
     - +103
     - 0
     - +5.3
     - --
     - 0
     - 17,717 and 8 partitions
     - 176,901
   * - ``release-1.4.rst``
     - 0a34e06
     - both
     - own checks and hand-off, clean checkout; the netlists' four-state runs with overlapping minimum resets pass; the top's spare reach missed
     - +116 flat
     - 0
     - +8.3 flat
     - --
     - --
     - --
     - --

The pictures ``pictures/*_final.png`` are the final layouts of both levels of the clean-checkout run of the release commit 5b07549, drawn by ``flow/picture.tcl`` from the final DEFs (the top with its supply nets hidden) and scaled down with ImageMagick.
The picture ``pictures/mte_top_repeat_final.png`` is the top after the metal-only change of release 1.3, drawn in the same way from the changed DEF of the working build, which equals that of the clean-checkout run of commit e25c01c.
The pictures ``pictures/*_spares-1.2.png`` are the final layouts of commit 0e5cb9f, drawn by ``flow/picture.tcl`` at 0.33 and 1.1 µm a pixel with nothing hidden.
The picture ``pictures/mte_top_final-1.4.png`` is the top of release 1.4, drawn in the same way from the final DEF of the working build, which equals that of the clean-checkout run of commit 0a34e06.
