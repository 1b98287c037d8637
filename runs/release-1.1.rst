Release 1.1, clean-checkout run of commit 8400e74
=================================================

Commit 8400e74 is release 1.1, the block's first area recovery.
It changes no function: the RTL, the benches, the SRAM simulation models, the reference model and the benches' test lists are those of release 1.0 (commit c583a4f, ``release-1.0.rst``), and ``signoff lock`` passes on them.
It changes the layout flow and the floorplan: hold delay at its cause (``hold-buffers-1.1.rst``), an input buffer on every switching input and the full adder kept out (``partition-view-read-back.rst``), and a partition two die-width steps narrower with the top's L rebuilt around it (``doc/floorplan.rst``, ``doc/floorplan_top.rst``).
A fresh clone of the commit, with an empty ``build/``, ran in turn ``make signoff THREADS=8 SIGNOFF_ARGS=--record``, ``signoff run signoff/mte_channel.toml --release -j 8`` with ``make handoff THREADS=4`` beside it, and ``signoff run signoff/mte_top.toml --release -j 8``.

Steps
-----

============================================== ============= ===========
Step                                           Started (UTC) Took
============================================== ============= ===========
kit, partition synthesis to final, GDS, views  05:51         2.5 min
top synthesis to final, GDS, views             05:54         3.5 min
whole sign-off of ``mte_channel``              05:58         30 min
whole sign-off of ``mte_top``                  06:28         88.5 min
own checks: scan, four-state, reports, targets 07:57         9 min
flat timing, four sessions                     08:06         14 min
proof of the partition's final netlist         08:20         0.5 min
hold-buffer reports                            08:20         1.5 min
``signoff run --release``, ``mte_channel``     08:22         22.5 min
``make handoff``, beside it                    08:22         13.5 min
``signoff run --release``, ``mte_top``         08:45         85.5 min
============================================== ============= ===========

The times of the ``make signoff`` steps are those of the files that each step wrote last, and the sign-off runs' from their reports.
The two whole sign-off runs took longer than those of 1.0 (16.5 and 43.5 min) with the same checks; the cause was not looked into.

Layouts
-------

=============== ================================== =================== ====================================================================
Level           Kind                               File                SHA-256
=============== ================================== =================== ====================================================================
``mte_channel`` routed layout, route stage         ``route/route.def`` ``4f11250a82c02a4b9c4c807551866cb46bc56056d2a50c74c5aa51713d022d41``
``mte_channel`` final layout                       ``final/final.def`` ``1a908a1e7187fcf21ae4b5c7837770990d65e88b4e1ce7e30d6c5a82b8d6fc64``
``mte_channel`` final netlist                      ``final/final.v``   ``043ccfc10525ef104556590cc645e962aece83b2873fb5d0a3932debc6683f65``
``mte_channel`` GDS                                ``final/final.gds`` ``7b955e6006b92cbe228d8b9ef08159ee3788f599a9f1b54cf32b76d569f93920``
``mte_top``     routed layout, route stage         ``route/route.def`` ``be3189f09a8f4d56d81407ea28d4d4ae90e3344c703eeb805eddd7a1e32c06af``
``mte_top``     final layout                       ``final/final.def`` ``4b418ff0bf91dc1462b99909c7b146328a80dceb73e35efcf974cfb67ca1b104``
``mte_top``     final netlist                      ``final/final.v``   ``26a6b9cb32a043a83222bbd6841d2a85457c96bc0f9511f6fc20c52e07f4e9a3``
``mte_top``     GDS, the partition's layout inside ``final/final.gds`` ``7e5b757874afa2dbde351aeeb3f7944bac1e0b8d154893d23941c9539956f101``
=============== ================================== =================== ====================================================================

Paths are under the clone's ``build/<level>/``.
Both final DEFs equal those of the working build from which the commit was made.

Sign-off
--------

::

  SIGNOFF PASS mte_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's home; in the project's checkout ``signoff lock`` gave ``LOCK PASS`` (0 of 7 locked files missing or changed, 0 pending rows off the locked list), and CI runs it on every landing.
``record`` wrote the figures into ``signoff.csv``, which is committed with this record.

================================ =================== =================== ===================== =====================
Figure                           Partition, 1.0      Partition, 1.1      Top, 1.0              Top, 1.1
================================ =================== =================== ===================== =====================
setup slack, SS                  +67.5 ps            +111.5 ps           +93.5 ps              +125.3 ps
hold slack, FF                   +8.5 ps             +8.0 ps             +9.6 ps               +7.3 ps
hold slack, TT                   +15.0 ps            +19.0 ps            +17.9 ps              +13.6 ps
shift mode setup, SS             +852 ps             +826 ps             +847 ps               +836 ps
placed cells                     28,746              28,185              19,205                17,734
cell area                        4,170.6 µm²         4,161.1 µm²         2,763.4 µm²           2,976.8 µm²
utilization                      51.6%               52.7%               56.4%                 56.4%
die area (goal)                  22,216 µm² (22,216) 21,738 µm² (22,216) 321,941 µm² (321,941) 315,715 µm² (321,941)
static IR drop                   0.35%               0.36%               1.04%                 1.05%
power, workload at TT            57.6 mW             57.6 mW             468.8 mW              468.7 mW
DRC markers judged, LVS          0, pass             0, pass             0, pass               0, pass
mutants caught, general, control 30/30, 19/20        30/30, 19/20        28/30, 20/20          28/30, 20/20
================================ =================== =================== ===================== =====================

The 1.0 columns are those of ``release-1.0.rst``.
The DRC deck ran on 45 of the partition's 224 windows and 654 of the top's 3,266, and markers in 12 and 14 rules that stock blocks also break were not judged.
Of the top's 30 general mutants, 28 were caught and one was proved equivalent; the two that survive are those of 1.0 (README, known weaknesses).

Targets of 1.1
--------------

============================= ======================================== ================= ================= ===
Target of 1.1                 Bar                                      Partition         Top               Met
============================= ======================================== ================= ================= ===
sign-off                      SIGNOFF PASS, 1.0 targets held           PASS              PASS              yes
hold buffers                  top at most 1,321; partition under 1,279 936               763               yes
utilization                   as near 53% as whole steps allow         52.7%             --                yes
setup at SS                   at least +57.5 and +83.5 ps              +111.5 ps         +125.3 ps         yes
flat setup at SS              at least +49 ps                          --                +118.0 ps         yes
hold at FF and TT, both modes at least 0                               +8.0 and +19.0 ps +7.3 and +13.6 ps yes
worst clock slew at SS        at most 55 ps                            52.3 ps           46.2 ps           yes
============================= ======================================== ================= ================= ===

Hold at FF and TT is the worse of the two modes, from sign-off; the clock slew is that of the project's timing report at SS (sign-off's own ``clock_slew_ps`` reads 32.8 and 24.6 ps).

Cell area by kind
-----------------

The top's cell area rose although its hold buffers fell.
``flow/report_area_by_kind.py`` read the final DEF of each level, for 1.1 in this run and for 1.0 in a clone of c583a4f whose layouts were rebuilt with ``make final-mte_top THREADS=4``; that rebuild's DEFs differ from the 1.0 release's, which ran at eight threads, but its placed cells and cell area equal 1.0's sign-off figures at both levels.
Each cell gives its count and its area in µm²:

================================== =============== =============== =============== ===============
Kind of cell                       Partition, 1.0  Partition, 1.1  Top, 1.0        Top, 1.1
================================== =============== =============== =============== ===============
netlist's own cells                23,611, 3,664.4 23,548, 3,669.2 9,811, 1,711.6  10,417, 1,812.9
timing repair buffers              3,374, 324.1    3,163, 329.0    5,759, 680.4    4,946, 853.3
hold buffers and input delay cells 1,279, 101.8    936, 77.5       2,643, 216.6    763, 62.0
slew repair buffers                303, 37.3       323, 36.3       602, 75.4       1,043, 152.3
clock tree                         162, 41.1       135, 39.9       321, 71.4       306, 66.2
port buffers                       17, 2.0         80, 9.3         69, 8.1         259, 30.2
placed cells, cell area            28,746, 4,170.6 28,185, 4,161.1 19,205, 2,763.4 17,734, 2,976.8
================================== =============== =============== =============== ===============

At the top, the hold cells gave back 155 µm², and the timing repair took 173 µm² more, the slew repair 77 µm² more, the netlist 101 µm² more, where synthesis maps the adders without the full adder (1.0 had 94.9 µm² of ``FAx1``), and the input buffers 22 µm² more.
The route stage keeps 100 ps of setup, and the top reads +125.3 ps at SS against +93.5 ps at 1.0; no run has tried a smaller margin with the input padding in place.
In the partition the hold buffers gave back 24 µm², and the cell area fell by 9.5 µm².

Release runs
------------

``signoff run --release`` ran on each level in the same checkout, against the record that ``make signoff`` had just written::

  SIGNOFF PASS mte_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks
----------

========================== ==================================================================== ========
Check                      Result                                                               Verdict
========================== ==================================================================== ========
scan shift, partition      chain 0: 4,591 flops, chain 1: 257 flops, 0 wrong bits               pass
scan shift, top            18 chains, 16 through the partitions, 0 wrong bits                   pass
four-state reset, both     no control output unknown after the resets                           pass
timing report, partition   setup +105.1 ps at SS, hold +10.1 ps at FF, worst clock slew 52.3 ps pass
timing report, top         setup +139.0 ps at SS, hold +10.1 ps at FF, worst clock slew 46.2 ps pass
clock layers, partition    39 nets above the leaf buffers, all on M5 and M6                     pass
clock layers, top          115 nets above the leaf buffers, all on M6 and M7                    pass
targets, partition         28,185 cells, SLVT 2.2%, utilization 52.7% (at most 53%)             pass
targets, top               17,734 cells, SLVT 4.8%, channels 11.880 to 12.000 um                pass
flat timing, SS            setup +118.0 ps, hold +26.0 ps (shift +829.5 ps, +25.6 ps)           pass
flat timing, FF            setup +302.6 ps, hold +9.1 ps (shift +910.0 ps, +9.1 ps)             pass
equivalence, final netlist the partition's routed netlist proved equal to its RTL               pass
hold buffers               936 in the partition (77.5 µm²), 763 at the top (62.0 µm²)           reported
========================== ==================================================================== ========

The timing reports' hold is the worse of the two modes.

Hand-off
--------

``make handoff`` ended without error; each report's verdict line::

  build/handoff/mte_channel/timing.txt: PASS 6 sessions, 0 setup at SS, 0 hold at FF and TT, 0 transition, 0 capacitance, 0 fanout violations, 0 sessions without a report
  build/handoff/mte_channel/clock_layers.txt: PASS 39 clock nets above the leaf buffers, all on M5 and M6
  build/handoff/mte_channel/checks/view_func_ss.txt: PASS 200 ports, 0 without LEF pin, 0 without Liberty arc, 394 slacks compared, view minus layout -4.70 to +0.17 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout
  build/handoff/mte_channel/checks/view_func_tt.txt: PASS ..., view minus layout -3.19 to +0.14 ps, 0 outside
  build/handoff/mte_channel/checks/view_func_ff.txt: PASS ..., view minus layout -2.71 to +0.12 ps, 0 outside
  build/handoff/mte_channel/checks/view_shift_ss.txt: PASS ..., 392 slacks compared, view minus layout -4.72 to +0.10 ps, 0 outside, 0 untimed in the view, 2 untimed in the layout
  build/handoff/mte_channel/checks/view_shift_tt.txt: PASS ..., view minus layout -3.22 to +0.17 ps, 0 outside
  build/handoff/mte_channel/checks/view_shift_ff.txt: PASS ..., view minus layout -2.73 to +0.12 ps, 0 outside
  build/handoff/mte_top/timing.txt: PASS 6 sessions, 0 setup at SS, 0 hold at FF and TT, 0 transition, 0 capacitance, 0 fanout violations, 0 sessions without a report
  build/handoff/mte_top/clock_layers.txt: PASS 115 clock nets above the leaf buffers, all on M6 and M7
  build/handoff/mte_top/checks/level_ss.txt: PASS 8 copies of mte_channel, 200 abstract pins, 200 Liberty ports, 0 pins without a Liberty port, 0 ports without a pin, 0 ports without timing arcs, 0 open pins
  build/handoff/mte_top/checks/level_ff.txt: PASS (the same counts)
  build/handoff/mte_top/checks/level_tt.txt: PASS (the same counts)
  build/handoff/mte_top/checks/view_func_ss.txt: PASS 329 ports, 0 without LEF pin, 0 without Liberty arc, 648 slacks compared, view minus layout -6.27 to +0.16 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout
  build/handoff/mte_top/checks/view_func_tt.txt: PASS ..., view minus layout -6.30 to +0.11 ps, 0 outside
  build/handoff/mte_top/checks/view_func_ff.txt: PASS ..., view minus layout -6.20 to +0.19 ps, 0 outside
  build/handoff/mte_top/checks/view_shift_ss.txt: PASS ..., view minus layout -6.29 to +0.16 ps, 0 outside
  build/handoff/mte_top/checks/view_shift_tt.txt: PASS ..., view minus layout -6.31 to +0.12 ps, 0 outside
  build/handoff/mte_top/checks/view_shift_ff.txt: PASS ..., view minus layout -6.18 to +0.19 ps, 0 outside

Each view line also ends in ``0 report lines not read, 0 ports not reported``; the excerpts are in ``handoff/``.
In ``shift`` the partition's own session leaves two scan slacks untimed, which the check counts and allows.

Not checked
-----------

- This run did not write the views a second time to compare the hand-off files, as the 1.0 run did.
- The top's cell area is 7.7% above 1.0's; the repair margins that cost it were not tried smaller.
- The partition keeps 716 hold buffers before its SRAM inputs (``hold-buffers-1.1.rst``).
- Sign-off's DRC deck ran on a sample of the windows at each level, and markers in rules that stock blocks also break were not judged.
- The SRAMs are black boxes with typical-only views, so every SRAM figure is an estimate.
