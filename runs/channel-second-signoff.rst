Channel second sign-off
=======================

The partition was widened and its routing changed to clear the misses that the own checks had left on the first sign-off layout (``own-checks.rst``).
Two whole runs of ``make signoff-mte_channel THREADS=8`` followed, the second with ``--record``.

Changes
-------

The routed layout of the first sign-off read 54.2% utilization against the 53% target, because the cells grew by 28% from synthesis to routing where the floorplan allowed a fifth.
The die is now four 1.728 µm steps wider, 160.704 µm.
Four clock nets above the leaf buffers had M3 and M4 pieces, all of them nets that feed clock gates, which the top's trunk hook did not count as trunks.
The hook now counts a clock gate's clock pin as a tree pin, and the partition's route stage uses it too, for M5 and M6.
With the trunks on M6, global routing left three edges between the count memories one track short, so M6 gets an adjustment of 0.15 in place of 0.25.
A new eco stage between route and final repairs setup and hold on the extracted wires (``flow/eco.tcl``), at the route stage's margins of 10 ps, and stops on any routing violation.

First run: electrical fails
---------------------------

::

  FAIL  electrical   12 of 13 items passed, 80 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: replay_data[19]
  FAIL  record       14 of 17 items passed, 0 s
  SIGNOFF FAIL mte_channel (not signed off): 27 passed; failed: electrical, record

Setup repair in the tree stage had rebuilt a cone of logic with the port ``replay_data[19]`` as one of its leaves, so an XOR gate hung on the port's net beside its input buffer.
The nets between the inputs and their buffers are now ``dont_touch`` from the tree stage on, and the eco stage stops if any input meets logic first.
The record check failed because the outline and slack had moved, as expected after a change of outline; the second run records the new figures in ``runs/signoff.csv``.

Second run: pass
----------------

::

  PASS  electrical   13 of 13 items passed, 78 s
  PASS  slack        36 of 36 items passed, 78 s
  PASS  ir           2 of 2 items passed, 536 s
  PASS  drc          3 of 3 items passed, 669 s
  PASS  gatesim      24 of 24 items passed, 679 s
  PASS  mutants      2 of 2 items passed, 810 s
  SIGNOFF PASS mte_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The layout is that of commit 1a5c74a, and the run took 14 minutes.

=================================== ================= ==================
Figure                              First sign-off    Second sign-off
=================================== ================= ==================
Die                                 153.792 x 138.240 160.704 x 138.240
Core area, µm²                      20,017            20,943
Utilization on the routed layout    54.2%             52.1%
Placed cells, taps                  29,297, 2,942     29,857, 2,972
Cell area, µm²                      4,210             4,263
Setup, SS                           +88.3 ps          +66.4 ps
Hold, FF                            +9.0 ps           +12.1 ps
IR drop                             0.35%             0.35%
DRC markers judged                  0                 0
Clock nets off M5 and M6            4 of 37           0 of 37
=================================== ================= ==================

The worst setup path runs from ``u_scaler.pair_sample1[0]`` to ``u_interp.late_sum[17]``, 66 ps inside the period.
The eco stage found two endpoints under its 10 ps hold margin and added 759 hold buffers, of 58 µm² in all, which took the worst hold on the router's extraction from +9.6 to +12.2 ps.
Mutants: 30 of 30 in the general draw and 19 of 20 in control logic are caught; coverage is 99.6% of lines and 98.6% of branches; the workload run gives a window of 64 cycles and a latency of 13.

Not checked or open
-------------------

- The DRC deck ran on 48 of the die's 238 windows, and 28,594 markers in ten rules that stock blocks break too were not judged.
- The SRAMs are black boxes with no layout, and their timing and power rest on typical views alone, so every path and drop figure that touches them is an estimate.
- The rtl check proved 15,482 of 15,791 compare points; 309 points in ``g_bank[3].u_bank.pending_words`` and its neighbours rest on 20,000 random cycles.
- The surviving control mutant inverts ``u_admission.access_go`` as the load condition of ``u_counter.count_region``, which reaches no output in any bench run.
