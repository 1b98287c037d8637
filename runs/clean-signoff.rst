Clean-checkout sign-off
=======================

``make signoff THREADS=8`` from a fresh clone of main, with an empty ``build/``, rebuilt both levels to GDS and views, ran the whole sign-off of ``mte_channel`` and then of ``mte_top``, and every own check.
The run that counts is that of commit b511e1a, with ``SIGNOFF_ARGS=--record``, started at 19:16 UTC.
Both levels give ``SIGNOFF PASS`` with the outline goals, and every own check passes on the same layouts.

First attempt, commit 1d5f74a
-----------------------------

The first clean run asked for ``--release --record`` in one go, which sign-off refuses::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The layouts and own checks of that run were complete.
The own timing report of the top read +14.7 ps of setup at SS where the second sign-off layout had read +49.5 ps, and flat timing +15.2 ps.
The clock-slew repeaters of that commit had split five ``clk`` trunk pieces, which spread the top's registers over 47 ps, and hold repair then padded the replay inputs (``hold-buffers-and-clock-slew.rst``).
Commit b511e1a keeps the repeaters to ``ring_clk``, and the run was started again from a new clone.
The partition's sign-off of 1d5f74a had passed on a layout byte-identical to that of b511e1a.

Stages and runs
---------------

=============================================== ================ ==========
Step                                            Started (UTC)    Took
=============================================== ================ ==========
kit, partition synthesis to final, GDS, views   19:16            2.5 min
top synthesis to final, GDS, views              19:18            2 min
whole sign-off of ``mte_channel``               19:19            18.5 min
whole sign-off of ``mte_top``                   19:37            54 min
own checks: scan, four-state, reports, targets  20:31            8 min
flat timing, four sessions                      20:39            9.5 min
proof of the partition's final netlist          20:48            0.5 min
hold-buffer reports                             20:49            1 min
=============================================== ================ ==========

The top's sign-off took longer than the 38 minutes of the second sign-off, because the continuous-integration trial ran beside it for its first 20 minutes; drc took 16 of its minutes.

Layouts against the stage-by-stage builds
-----------------------------------------

The partition's ``final.def`` of the clean run is byte-identical to the one built stage by stage in a scratch checkout with the same scripts (``ed1b94c4...``), as are the top's ``cts.def``, ``eco.def`` and ``final.def`` to the stage-by-stage top built from the clean run's placement.
No stage read a file that make had not built.

Sign-off
--------

::

  SIGNOFF PASS mte_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's home, and CI runs it on every landing.
``record`` wrote the figures into ``runs/signoff.csv``, which is committed with this record.

=================================== ===================== ===================== ===================== =====================
Figure                              Partition, second     Partition, clean run  Top, second           Top, clean run
=================================== ===================== ===================== ===================== =====================
setup slack, SS                     +66.4 ps              +67.5 ps              +56.1 ps              +93.5 ps
hold slack, FF                      +12.1 ps              +8.5 ps               +14.8 ps              +9.6 ps
hold slack, TT                      +19.4 ps              +15.0 ps              --                    +17.9 ps
shift mode setup, SS                +852 ps               +852 ps               +854 ps               +847 ps
placed cells                        29,857                28,746                19,505                19,202
cell area                           4,263 µm²             4,171 µm²             --                    2,763 µm²
utilization                         52.1%                 51.6%                 --                    56.4%
die area (goal)                     22,216 µm²            22,216 µm² (22,216)   214,970 µm² of L      321,941 µm² (321,941)
static IR drop                      0.35%                 0.35%                 1.04%                 1.04%
DRC markers judged, LVS             0, pass               0, pass               0, pass               0, pass
lines, branches covered             99.6%, 98.6%          99.6%, 98.6%          98.8%, 97.9%          98.8%, 97.9%
mutants caught, general, control    30/30, 19/20          30/30, 19/20          28/30, 19/20          28/30, 20/20
=================================== ===================== ===================== ===================== =====================

Sign-off now gives the top's die area as its bounding rectangle, 714.852 x 450.360 µm, which is the goal's figure; the L itself covers 214,970 µm².
The partition's hold at FF is 3.6 ps lower, since the repair no longer pads endpoints that meet its 10 ps margin; the top's setup gained from the new partition views and a tree whose ``clk`` branches stay balanced.

Release runs
------------

After ``make signoff``, ``signoff run --release`` ran on each level in the same checkout, against the record that the run had just written, beside ``make handoff``::

  SIGNOFF PASS mte_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The channel's took 18 minutes (20:34 to 20:52) and the top's 42 (20:52 to 21:34); both passed ``record``.
``make handoff`` (20:50 to 20:59) built every file of ``build/handoff/`` and ended with an error, because the top's view read-back fails at ``replay_valid[1]`` at SS (``handoff/README.rst``).
A second ``make handoff`` to show that the views rebuild equal was not run.

Own checks
----------

=========================== ===================================================================== ========
Check                       Result                                                                Verdict
=========================== ===================================================================== ========
scan shift, partition       chain 0: 4,591 flops, chain 1: 257 flops, 0 wrong bits                pass
scan shift, top             18 chains, 16 through the partitions, 0 wrong bits                    pass
four-state reset, both      no control output unknown after the resets                            pass
timing report, partition    setup +59.4 ps at SS, hold +9.1 ps at FF, worst clock slew 52.1 ps    pass
timing report, top          setup +87.0 ps at SS, hold +11.8 ps at FF, worst clock slew 50.9 ps   pass
clock layers, partition     37 nets above the leaf buffers, all on M5 and M6                      pass
clock layers, top           124 nets above the leaf buffers, all on M6 and M7                     pass
targets, partition          28,746 cells, SLVT 0.7%, utilization 51.6% (at most 53%)              pass
targets, top                19,202 cells, SLVT 3.6%, channels 11.880 to 12.000 um                 pass
flat timing, SS             setup +59.4 ps, hold +27.2 ps (shift +845.4 ps, +28.3 ps)             pass
flat timing, FF             setup +290.8 ps, hold +10.1 ps, both modes                            pass
equivalence, final netlist  the partition's routed netlist proved equal to its RTL                pass
hold buffers                1,279 in the partition (101.8 µm²), 2,643 at the top (216.6 µm²)      reported
=========================== ===================================================================== ========

At the top, the tree stage inserted 1,175 hold buffers and the route stage 1,467, mostly on register data inputs (1,955) and scan inputs (655), and the eco stage one.
The top's route stage still repairs hold at its 16 ps margin with the default padding, which the partition's no longer does; that is left for the next revision of the top's flow.

Not checked
-----------

- The top's global route ended with 3 gcell edges over their adjusted capacity and none short of real tracks; detailed routing left no violation.
- Sign-off's DRC deck ran on a sample of the windows at each level, and markers in rules that stock blocks also break were not judged.
- The partition's rtl check leaves 309 of 15,791 compare points (``g_bank[3].u_bank.pending_words`` and neighbours) on 20,000 random cycles; the own equivalence job proves the whole final netlist equal to the RTL, those points included, with registers free and the scan enable held low.
- The SRAMs are black boxes with typical-only views, so every SRAM figure is an estimate.
