Release 1.0, clean-checkout run of commit c583a4f
=================================================

Commit c583a4f is release 1.0.
It changes the layout signed off at b511e1a (``clean-signoff.rst``) in one place: the top's eco stage gives its three output ports whose nets also fed its logic a buffer of their own, so that the top's Liberty view agrees with its layout (``view-read-back.rst``).
A fresh clone of the commit, with an empty ``build/``, ran in turn ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, ``signoff run --release`` on each level, ``make handoff``, and ``make views-mte_channel views-mte_top`` with ``make handoff`` again after removing ``build/handoff/`` and both levels' views.

Steps
-----

=============================================== ================ ==========
Step                                            Started (UTC)    Took
=============================================== ================ ==========
kit, partition synthesis to final, GDS, views   22:28            1.5 min
top synthesis to final, GDS, views              22:30            1.5 min
whole sign-off of ``mte_channel``               22:31            16.5 min
whole sign-off of ``mte_top``                   22:48            43.5 min
own checks: scan, four-state, reports, targets  23:31            8 min
flat timing, four sessions                      23:39            8 min
proof of the partition's final netlist          23:47            0.5 min
hold-buffer reports                             23:47            1 min
``signoff run --release``, ``mte_channel``      23:48            17 min
``make handoff``, beside it                     23:48            9 min
``signoff run --release``, ``mte_top``, first   00:05            14 min, could not run
views of both levels and ``make handoff`` again 00:06            10.5 min
``signoff run --release``, ``mte_top``, again   00:25            43.5 min
=============================================== ================ ==========

The times of the ``make signoff`` steps are those of the files that each step wrote last.

Layouts
-------

Both final DEFs equal those of the working build from which the commit was made: the partition's is byte-identical to that of b511e1a (``ed1b94c4...``), and the top's (``8282d903...``) differs from b511e1a's by the three port buffers and their nets.
The top's stages up to route are byte-identical to those rebuilt from commit 619fe02, whose final layout is that of b511e1a (``route.def`` ``347cad1c...``).

Sign-off
--------

::

  SIGNOFF PASS mte_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's home, and CI runs it on every landing.
``record`` wrote the figures into ``runs/signoff.csv``, which is committed with this record; against that of b511e1a only the top's cell area (2,763.08 to 2,763.43 µm²) and the last digit of its setup slack changed.

=================================== ===================== ===================== ===================== =====================
Figure                              Partition, b511e1a    Partition, release    Top, b511e1a          Top, release
=================================== ===================== ===================== ===================== =====================
setup slack, SS                     +67.5 ps              +67.5 ps              +93.5 ps              +93.5 ps
hold slack, FF                      +8.5 ps               +8.5 ps               +9.6 ps               +9.6 ps
hold slack, TT                      +15.0 ps              +15.0 ps              +17.9 ps              +17.9 ps
shift mode setup, SS                +852 ps               +852 ps               +847 ps               +847 ps
placed cells                        28,746                28,746                19,202                19,205
cell area                           4,171 µm²             4,171 µm²             2,763 µm²             2,763 µm²
utilization                         51.6%                 51.6%                 56.4%                 56.4%
die area (goal)                     22,216 µm² (22,216)   22,216 µm² (22,216)   321,941 µm² (321,941) 321,941 µm² (321,941)
static IR drop                      0.35%                 0.35%                 1.04%                 1.04%
power, workload at TT               57.6 mW               57.6 mW               468.8 mW              468.8 mW
DRC markers judged, LVS             0, pass               0, pass               0, pass               0, pass
mutants caught, general, control    30/30, 19/20          30/30, 19/20          28/30, 20/20          28/30, 20/20
=================================== ===================== ===================== ===================== =====================

The DRC deck ran on 48 of the partition's 238 windows and 663 of the top's 3,312, and markers in 15 rules that stock blocks also break were not judged at the top.

Release runs
------------

``signoff run --release`` ran on each level in the same checkout, against the record that ``make signoff`` had just written::

  SIGNOFF PASS mte_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The top's first release run (00:05 to 00:19) ended in ``SIGNOFF FAIL mte_top (not signed off): 4 passed``, with most checks unable to run: the step that writes the views again (below) removed ``build/mte_channel/views/`` while that run read them (``there is no file build/mte_channel/views/mte_channel_ss.lib``).
Its design, bench, coverage and mutant checks had passed.
It was started again at 00:25, alone, after the views had been written again with the same content, and passed as above.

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
targets, top                19,205 cells, SLVT 3.6%, channels 11.880 to 12.000 um                 pass
flat timing, SS             setup +59.4 ps, hold +27.2 ps (shift +845.4 ps, +28.3 ps)             pass
flat timing, FF             setup +290.8 ps, hold +10.1 ps (shift +919.7 ps, +10.2 ps)            pass
equivalence, final netlist  the partition's routed netlist proved equal to its RTL                pass
hold buffers                1,279 in the partition (101.8 µm²), 2,643 at the top (216.6 µm²)      reported
=========================== ===================================================================== ========

The timing reports' hold is the worse of the two modes.

Hand-off
--------

``make handoff`` ended without error; each report's verdict line::

  build/handoff/mte_channel/timing.txt: PASS 6 sessions, 0 setup at SS, 0 hold at FF and TT, 0 transition, 0 capacitance, 0 fanout violations, 0 sessions without a report
  build/handoff/mte_channel/clock_layers.txt: PASS 37 clock nets above the leaf buffers, all on M5 and M6
  build/handoff/mte_top/timing.txt: PASS 6 sessions, 0 setup at SS, 0 hold at FF and TT, 0 transition, 0 capacitance, 0 fanout violations, 0 sessions without a report
  build/handoff/mte_top/clock_layers.txt: PASS 124 clock nets above the leaf buffers, all on M6 and M7
  build/handoff/mte_top/checks/level_ss.txt: PASS 8 copies of mte_channel, 200 abstract pins, 200 Liberty ports, 0 pins without a Liberty port, 0 ports without a pin, 0 ports without timing arcs, 0 open pins
  build/handoff/mte_top/checks/level_ff.txt: PASS (the same counts)
  build/handoff/mte_top/checks/level_tt.txt: PASS (the same counts)
  build/handoff/mte_top/checks/view_func_ss.txt: PASS 329 ports, 0 without LEF pin, 0 without Liberty arc, 648 slacks compared, view minus layout -6.49 to +1.90 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout
  build/handoff/mte_top/checks/view_func_ff.txt: PASS ..., view minus layout -6.85 to +2.07 ps, 0 outside
  build/handoff/mte_top/checks/view_func_tt.txt: PASS ..., view minus layout -6.69 to +1.98 ps, 0 outside
  build/handoff/mte_top/checks/view_shift_ss.txt: PASS ..., view minus layout -6.49 to +1.86 ps, 0 outside
  build/handoff/mte_top/checks/view_shift_ff.txt: PASS ..., view minus layout -6.85 to +1.98 ps, 0 outside
  build/handoff/mte_top/checks/view_shift_tt.txt: PASS ..., view minus layout -6.69 to +2.04 ps, 0 outside

The excerpts are in ``handoff/``.

Views rebuilt
-------------

After the first ``make handoff``, the checkout's ``build/handoff/`` and both levels' ``views/`` folders were removed, ``make views-mte_channel views-mte_top THREADS=4`` wrote the views again (00:06 to 00:07), and ``make handoff THREADS=4`` ran again (00:07 to 00:17), passing as before.
The SHA-256 sums of all 91 files that the two hand-offs wrote (every file under ``build/handoff/`` but the logs: databases, netlists, GDS, LEF, Liberty and SPEF of three corners for both levels, the constraints, reports, checks and excerpts) are equal, so the views rebuild equal to the released ones.

Not checked
-----------

- The top's route stage still repairs hold at its 16 ps margin with the default padding; the partition's no longer does.
- Sign-off's DRC deck ran on a sample of the windows at each level, and markers in rules that stock blocks also break were not judged.
- The partition's view is not read back against its own layout port by port.
- The SRAMs are black boxes with typical-only views, so every SRAM figure is an estimate.
