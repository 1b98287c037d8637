Release 1.2, clean-checkout run of commit 5b07549
=================================================

Commit 5b07549 is release 1.2: spare cells in the base layers of both levels and a metal-only ECO stage.
It changes no function: the RTL, the benches, the SRAM simulation models, the reference model and the benches' test lists are those of release 1.1 (commit 8400e74, ``release-1.1.rst``), and ``signoff lock`` passes on them.
It changes the layout flow: the spare clusters (``spares-1.2.rst``), the partition's memory clock buffers and route-stage setup margin (``doc/floorplan.rst``), the top's removal of hold buffers that the extracted wires do not need (``hold-buffers-1.2.rst``), and the metal-only ECO stage with its trial (``eco-trial-1.2.rst``).
A fresh clone of the commit, with an empty ``build/``, ran in turn ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``, ``signoff run signoff/mte_channel.toml --release -j 10`` with ``make handoff THREADS=4`` beside it, ``signoff run signoff/mte_top.toml --release -j 14``, and ``make eco-trial THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_ARGS=--record``.
Every layout stage ran at eight threads.

Steps
-----

============================================== ============= ===========
Step                                           Started (UTC) Took
============================================== ============= ===========
kit, partition synthesis to final, GDS, views  21:32         3 min
top synthesis to final, GDS, views             21:35         4.5 min
whole sign-off of ``mte_channel``              21:39         27.5 min
whole sign-off of ``mte_top``                  22:07         70.5 min
own checks, beside the top's sign-off          22:07         34 min
proof of the partition's final netlist         22:41         0.5 min
hold-buffer reports                            22:41         2.5 min
``signoff run --release``, ``mte_channel``     23:18         25 min
``make handoff``, beside it                    23:18         17.5 min
``signoff run --release``, ``mte_top``         23:43         52.5 min
ECO trial stage, ``mte_channel``               00:35         0.5 min
ECO trial sign-off, ``mte_channel_eco``        00:36         18.5 min
ECO trial stage, ``mte_top``                   00:54         1 min
ECO trial sign-off, ``mte_top_eco``            00:55         58 min
============================================== ============= ===========

The times of the ``make signoff`` steps are those of the files that each step wrote last, and the sign-off runs' from their logs.
``make signoff`` ended with an error, since ``make spares-mte_top`` failed on the top's spare reach (below); every other step of it passed.

Layouts
-------

=============== ================================== =================== ====================================================================
Level           Kind                               File                SHA-256
=============== ================================== =================== ====================================================================
``mte_channel`` routed layout, route stage         ``route/route.def`` ``da8736252fbd5b5ae78c8766e4ec51ec5bc4160017a158a25df8c5e068d68284``
``mte_channel`` final layout                       ``final/final.def`` ``2d4e37fb2bb042f183d40337cb86e1dde09fa25af860f9c40f35977fc1d3eabb``
``mte_channel`` final database                     ``final/final.odb`` ``762bdd0e485feb36b1e7d317ee0f182a33b9cbd9c04798cac6f0adf44a45bbda``
``mte_channel`` final netlist                      ``final/final.v``   ``4caa8379e78949de6a64acc74756eead9ae04465b0911937dcfdbe9f0b804b49``
``mte_channel`` GDS                                ``final/final.gds`` ``75790c5859615917d64fb1e77426cb2fea2882fd3551a4188dc866729d8012bb``
``mte_top``     routed layout, route stage         ``route/route.def`` ``364de605fd5af856a3e9285ec53a29455437fbccd227b4cb3863646ed33fc80c``
``mte_top``     final layout                       ``final/final.def`` ``48c392e7c87e9283793640fa6bedd1baab98907ca7cbe604d9ccb6336e3c352c``
``mte_top``     final database                     ``final/final.odb`` ``d2ba917924ad31ad5f1f4e93bd2ee5bd96034e35e665007b326c7001b8e0dc8a``
``mte_top``     final netlist                      ``final/final.v``   ``4252f197fc23e9e26c69aea9bc4b12f4095948dfc371689dd2e0469066cfd031``
``mte_top``     GDS, the partition's layout inside ``final/final.gds`` ``77c43fa9a04cda541cfa5facb9eb43d42f12014efb66dce9383bb936805a7c55``
``mte_channel`` ECO trial layout                   ``eco_trial/*.def`` ``1802c370e81c6cd775aeccbbe94d488d03e7f166fa8c91fb4e0dc96bb11e4992``
``mte_channel`` ECO trial netlist                  ``eco_trial/*.v``   ``a3593f501f1886cc1f09dc652e9de20aef3108327477ae7682cd35443ad6491d``
``mte_channel`` ECO trial GDS                      ``eco_trial/*.gds`` ``2b014fa503b99b3609929d0be4456f27c9ca0473b4c120084abb10358d4c71e2``
``mte_top``     ECO trial layout                   ``eco_trial/*.def`` ``cb1bd2e1e6d5b1cdc1d36f93128c7843b055a9fd58f44a97e2603d0037773053``
``mte_top``     ECO trial netlist                  ``eco_trial/*.v``   ``52a75f3a512a1d489aa0d47c4a4340d85565551c0af9ac5793f52c33013ec401``
``mte_top``     ECO trial GDS                      ``eco_trial/*.gds`` ``bbc05ce3408f582f47575218af54da9e82599c43016b1961bfd159ff6865a391``
=============== ================================== =================== ====================================================================

Paths are under the clone's ``build/<level>/``.
Both final DEFs and the top's GDS equal those of the working build from which the commit was made.

Sign-off
--------

::

  SIGNOFF PASS mte_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

``lock`` is not applicable in a clone outside the project's home; in the project's checkout ``signoff lock`` gave ``LOCK PASS``, and CI runs it on every landing.
``record`` wrote the figures into ``signoff.csv``, which is committed with this record.

================================ =================== =================== ===================== =====================
Figure                           Partition, 1.1      Partition, 1.2      Top, 1.1              Top, 1.2
================================ =================== =================== ===================== =====================
setup slack, SS                  +111.5 ps           +132.5 ps           +125.3 ps             +121.8 ps
hold slack, FF                   +8.0 ps             +9.7 ps             +7.3 ps               +8.0 ps
hold slack, TT                   +19.0 ps            +16.6 ps            +13.6 ps              +14.0 ps
shift mode setup, SS             +826 ps             +824 ps             +836 ps               +842 ps
placed cells                     28,185              28,876              17,734                17,867
cell area                        4,161.1 µm²         4,219.7 µm²         2,976.8 µm²           3,017.2 µm²
utilization                      52.7%               53.0%               56.4%                 56.4%
die area (goal)                  21,738 µm² (21,738) 21,738 µm² (21,738) 315,715 µm² (315,715) 315,715 µm² (315,715)
static IR drop                   0.36%               0.35%               1.05%                 1.05%
power, workload at TT            57.6 mW             57.7 mW             468.7 mW              469.0 mW
DRC markers judged, LVS          0, pass             0, pass             0, pass               0, pass
mutants caught, general, control 30/30, 19/20        30/30, 19/20        28/30, 20/20          28/30, 20/20
================================ =================== =================== ===================== =====================

The 1.1 columns are those of ``release-1.1.rst``; the die-area goals of 1.1 are the locked goals of today, 1.1's outline.
The DRC deck ran on 45 of the partition's 224 windows and 654 of the top's 3,266, and markers in 11 and 15 rules that stock blocks also break were not judged.
Of the top's 30 general mutants, 28 were caught and one was proved equivalent; the two that survive are those of 1.0 and 1.1 (README, known weaknesses).

Targets of 1.2
--------------

=============================== ============================= ==================== ===================== =======
Target of 1.2                   Bar                           Partition            Top                   Met
=============================== ============================= ==================== ===================== =======
sign-off                        SIGNOFF PASS                  PASS, 27 passed      PASS, 28 passed       yes
spare area, share of cell area  1% to 2%                      81.9 µm², 1.94%      58.6 µm², 1.94%       yes
spare reach from any logic cell at most 20 µm and 30 µm       17.55 µm             50.89 µm              no, top
utilization with the spares     at most 54.0%                 53.0%                --                    yes
setup at SS                     at least +96.5 and +110.3 ps  +132.5 ps            +121.8 ps             yes
flat setup at SS                at least +103.0 ps            --                   +126.5 ps             yes
hold at FF and TT, both modes   at least 0                    +9.7 and +16.6 ps    +8.0 and +14.0 ps     yes
worst clock slew at SS          at most 55 ps                 51.8 ps              46.6 ps               yes
hold buffers                    at most 983 and 801           839                  720                   yes
=============================== ============================= ==================== ===================== =======

Hold at FF and TT is the worse of the two modes, from sign-off; the clock slew is that of the project's timing report at SS (sign-off's own ``clock_slew_ps`` reads 31.5 and 19.6 ps).
The spare figures are those of ``make spares-<level>`` on the final DEFs::

    mte_channel: clusters: 48, complete: 48; spare cells: 672, spare area: 81.88 um2; cell area: 4219.67 um2, spares 1.94 percent of it
                 reach: 17.55 um (allowed 20), from rebuffer96 at (39.83, 109.48) to cluster c38 at (35.10, 122.31); spares: passed
    mte_top:     clusters: 39, complete: 39; spare cells: 468, spare area: 58.57 um2; cell area: 3017.16 um2, spares 1.94 percent of it
                 reach: 50.89 um (allowed 30), from rebuffer4504 at (526.99, 94.91) to cluster c16 at (528.88, 143.91); spares: failed (reach 50.89 um over 30)

The top's reach is missed after four placements (``spares-1.2.rst``); ``signoff/pending`` lists it.

Release runs
------------

``signoff run --release`` ran on each level in the same checkout, against the record that ``make signoff`` had just written::

  SIGNOFF PASS mte_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``record`` passed 17 and 18 items against ``signoff.csv``.

Own checks
----------

========================== ==================================================================== ========
Check                      Result                                                               Verdict
========================== ==================================================================== ========
scan shift, partition      2 chains, the 48 tied spare flops off them                           pass
scan shift, top            18 chains, 16 through the partitions                                 pass
four-state reset, both     no control output unknown after the resets                           pass
timing report, partition   setup +126.5 ps at SS, hold +10.3 ps at FF, worst clock slew 51.8 ps pass
timing report, top         setup +133.8 ps at SS, hold +10.1 ps at FF, worst clock slew 46.6 ps pass
clock layers, partition    44 nets above the leaf buffers, none failed                          pass
clock layers, top          140 nets above the leaf buffers, none failed                         pass
targets, partition         28,876 cells, SLVT 8.9%, utilization 52.6% without and 53.0% with    pass
                           the spares (at most 53% and 54%)
targets, top               17,867 cells, SLVT 3.3%, channels 11.880 to 12.000 um                pass
spares, partition          48 clusters, 1.94%, reach 17.55 um                                   pass
spares, top                39 clusters, 1.94%, reach 50.89 um against 30 um                     fail
flat timing, SS            setup +126.5 ps, hold +19.2 ps (shift +822.2 ps, +19.0 ps)           pass
flat timing, FF            setup +304.9 ps, hold +9.3 ps (shift +906.6 ps, +9.3 ps)             pass
equivalence, final netlist the partition's routed netlist, spares in, proved equal to its RTL   pass
hold buffers               839 in the partition (68.5 µm²), 720 at the top (57.2 µm²)           reported
========================== ==================================================================== ========

The timing reports' hold is the worse of the two modes.

Hand-off
--------

``make handoff`` ended without error, beside the partition's release run; each report's verdict line::

  build/handoff/mte_channel/timing.txt: PASS 6 sessions, 0 setup at SS, 0 hold at FF and TT, 0 transition, 0 capacitance, 0 fanout violations, 0 sessions without a report
  build/handoff/mte_channel/clock_layers.txt: PASS 44 clock nets above the leaf buffers, all on M5 and M6
  build/handoff/mte_channel/checks/view_func_ss.txt: PASS 200 ports, 0 without LEF pin, 0 without Liberty arc, 394 slacks compared, view minus layout -5.14 to +0.12 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout
  build/handoff/mte_channel/checks/view_func_tt.txt: PASS ..., view minus layout -2.44 to +0.09 ps, 0 outside
  build/handoff/mte_channel/checks/view_func_ff.txt: PASS ..., view minus layout -3.55 to +0.13 ps, 0 outside
  build/handoff/mte_channel/checks/view_shift_ss.txt: PASS ..., 392 slacks compared, view minus layout -5.13 to +0.11 ps, 0 outside, 0 untimed in the view, 2 untimed in the layout
  build/handoff/mte_channel/checks/view_shift_tt.txt: PASS ..., view minus layout -2.44 to +0.10 ps, 0 outside
  build/handoff/mte_channel/checks/view_shift_ff.txt: PASS ..., view minus layout -3.55 to +0.12 ps, 0 outside
  build/handoff/mte_top/timing.txt: PASS 6 sessions, 0 setup at SS, 0 hold at FF and TT, 0 transition, 0 capacitance, 0 fanout violations, 0 sessions without a report
  build/handoff/mte_top/clock_layers.txt: PASS 140 clock nets above the leaf buffers, all on M6 and M7
  build/handoff/mte_top/checks/level_ss.txt: PASS 8 copies of mte_channel, 200 abstract pins, 200 Liberty ports, 0 pins without a Liberty port, 0 ports without a pin, 0 ports without timing arcs, 0 open pins
  build/handoff/mte_top/checks/level_ff.txt: PASS (the same counts)
  build/handoff/mte_top/checks/level_tt.txt: PASS (the same counts)
  build/handoff/mte_top/checks/view_func_ss.txt: PASS 329 ports, 0 without LEF pin, 0 without Liberty arc, 648 slacks compared, view minus layout -7.02 to +0.21 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout
  build/handoff/mte_top/checks/view_func_tt.txt: PASS ..., view minus layout -6.36 to +0.21 ps, 0 outside
  build/handoff/mte_top/checks/view_func_ff.txt: PASS ..., view minus layout -6.38 to +0.08 ps, 0 outside
  build/handoff/mte_top/checks/view_shift_ss.txt: PASS ..., view minus layout -7.02 to +0.21 ps, 0 outside
  build/handoff/mte_top/checks/view_shift_tt.txt: PASS ..., view minus layout -6.36 to +0.21 ps, 0 outside
  build/handoff/mte_top/checks/view_shift_ff.txt: PASS ..., view minus layout -6.38 to +0.08 ps, 0 outside

Each view line also ends in ``0 report lines not read, 0 ports not reported``; the excerpts are in ``handoff/``, and ``doc/integration.rst`` takes its figures from these files.
In ``shift`` the partition's own session leaves two scan slacks untimed, which the check counts and allows.

ECO trial
---------

``make eco-trial`` ran the metal-only ECO stage on both final layouts and then each trial's configuration whole with ``--record`` (``eco-trial-1.2.rst``); the trial layouts are not released and not handed off::

  SIGNOFF PASS mte_channel_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mte_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``[frozen]`` read 0 cells added, removed, resized or moved at both levels, 3 and 4 nets rerouted, and 0 changes in every kept item.
``signoff.csv`` holds the rows of this run, the trials' included.

Not checked
-----------

- This run did not write the views a second time to compare the hand-off files.
- The top's spare reach is missed (above); the spares' use in a change of function, and a spare flip-flop joined to a clock leaf, are not tried.
- The partition keeps 659 hold buffers before its SRAM inputs (``hold-buffers-1.1.rst``).
- Sign-off's DRC deck ran on a sample of the windows at each level, and markers in rules that stock blocks also break were not judged.
- The SRAMs are black boxes with typical-only views, so every SRAM figure is an estimate.
- ``make signoff`` ran the own checks beside the top's sign-off, so the times of both overlap.
