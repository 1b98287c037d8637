Integration notes
=================

``mte_top`` is delivered as a hard block with an L-shaped outline around the acquisition-memory controller, which the chip places in the notch.
These notes give what chip integration needs beyond the interface reference (``doc/interface.rst``).
Figures are from the clean-checkout run of the release commit c583a4f (``runs/release-1.0.rst``), and each names the file under that run's ``build/`` that gives it.

Hand-off
--------

``make handoff`` builds ``build/handoff/`` from the final layouts and views of both levels.
It takes the layouts as they were signed off and rebuilds no stage, so ``make gds-<level> views-<level>`` must have run first.
It fails unless every report below ends in ``PASS``.

=========================================== ============================================================================
File, under ``build/handoff/<level>/``      Contents and how it is made
=========================================== ============================================================================
``<level>.odb``, ``<level>.def``            database of the final stage, copied
``<level>.v``                               netlist of the final stage, scan included, copied
``<level>.gds``                             GDS of ``make gds-<level>``; the top's holds the partition's layout
``<level>.lef``                             abstract of the routed layout (``flow/views.tcl``), obstructions cut to the die polygon (``flow/handoff_lef.py``)
``<level>_{ss,tt,ff}.lib``                  Liberty view, one router session a corner from the ``func`` constraints without ``set_driving_cell``, scan enable free (``flow/views.tcl``)
``<level>_{ss,tt,ff}.spef``                 parasitics of the routed layout, extracted in the same sessions
``<level>.{func,shift}.sdc``                constraints of each mode as the SS acceptance session resolved them (``write_sdc``)
``timing.txt``                              acceptance timing of both modes at SS, FF and TT (``flow/report_timing.tcl``, ``flow/handoff_reports.py``)
``clock_layers.txt``                        clock nets above the leaf buffers with their length on each layer (``flow/report_clock_layers.tcl``)
``checks/level_<corner>.txt``               the partition's abstract and Liberty view read with the top's netlist, at the top only (``flow/handoff_level_check.tcl``)
``checks/view_<mode>_<corner>.txt``         the level's own abstract, Liberty view and constraints read back (``flow/handoff_view_check.tcl``)
=========================================== ============================================================================

``make handoff-excerpts`` cuts the summary and the worst lines of every report into ``build/handoff/excerpts/``, and only these excerpts are committed.

The SRAMs have only typical Liberty views and no layout.
Every SRAM delay in the Liberty views of both levels, and every power and drop figure below, therefore rests on typical models with a wider derate (``doc/constraints.rst``) and is an estimate.
The GDS holds the SRAMs as empty cells.

Outline and obstruction
-----------------------

The die is the L below (``doc/floorplan_top.rst``), and the DEF writes it as a polygon.
The abstract's ``SIZE`` is the bounding rectangle, 714.852 x 450.360 µm.

====== ====================
Corner Coordinates (µm)
====== ====================
1      (0.000, 0.000)
2      (714.852, 0.000)
3      (714.852, 156.060)
4      (351.378, 156.060)
5      (351.378, 450.360)
6      (0.000, 450.360)
====== ====================

The hand-off abstract obstructs M1 to M9 and the base layers over two rectangles, the south leg (0.000, 0.000) to (714.852, 156.060) and the west leg (0.000, 156.060) to (351.378, 450.360).
The notch from (351.378, 156.060) to (714.852, 450.360) carries no shape of the block and is free for the chip.
The abstract in ``build/mte_top/views/`` obstructs the whole bounding rectangle and must not be used for integration.

Pins
----

Every signal pin is the least shape of its layer, 0.024 x 0.084 µm, and the pins of a bus stand 0.384 µm apart.
The pins on the notch edges stand 0.072 µm inside the die, since the router treats the notch as an obstruction.

=============================================== ============ ===== ================================= =====
Pins                                            Edge         Layer Span (µm)                         Count
=============================================== ============ ===== ================================= =====
``clk``                                         notch, south M5    x = 352.380                       1
replay link, channels 0 and 1                   notch, south M5    x = 354.912 to 374.520            48
replay link, channel 2                          notch, south M5    x = 445.104 to 453.960            24
replay link, channel 3                          notch, south M5    x = 617.760 to 626.616            24
replay link, channels 4, 5, 7, 6 (upwards)      notch, west  M4    y = 279.504 to 320.616            96
``core_rst_n``, ``ring_rst_n``, ``ring_clk``    south        M5    x = 307.932, 328.284, 362.460     3
``trig_hit``, ``trig_fail``                     south        M5    x = 313.680 to 316.776            9
``ring_req_*``, ``ring_rsp_*``                  south        M5    x = 328.656 to 361.704            87
``scan_en``, ``scan_in``, ``scan_out``          south        M5    x = 305.232 to 409.320            37
``VDD``, ``VSS``                                top          M9    119 straps each                   2
=============================================== ============ ===== ================================= =====

A replay link is 24 pins in the order valid, first, last, ready, data.
The spans are those of ``build/handoff/mte_top/mte_top.lef``.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous.
The table gives the clock insertion delay from each clock pin of the top to its registers, as the Liberty views state it (``min_clock_tree_path`` and ``max_clock_tree_path`` at zero input transition, with the early and late derates), and the arrival at the register that the port budgets count from (the register nearest the mean arrival, early and late, from ``build/handoff/mte_top/reports/timing_func_<corner>.ports``).

====== ============ ======================= ====================================
Corner Clock        Insertion in view (ps)  Arrival at the reference (ps)
====== ============ ======================= ====================================
SS     ``clk``      431.2 to 473.6          431.1 early, 515.5 late
SS     ``ring_clk`` 469.9 to 528.9          496.0 early, 590.6 late
TT     ``clk``      328.2 to 362.6          330.0 early, 393.4 late
TT     ``ring_clk`` 364.2 to 409.6          382.3 early, 453.9 late
FF     ``clk``      270.2 to 302.7          273.1 early, 322.9 late
FF     ``ring_clk`` 303.4 to 343.2          317.1 early, 374.5 late
====== ============ ======================= ====================================

The insertion grows by about 26 ps (SS) over the 0 to 119 ps range of input transition that the view's tables cover.

Port budgets and the timing of the views
----------------------------------------

The port budgets are those of the specification (``doc/constraints.rst``), with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load on every port.
They count from the reference arrival above, so a chip that times the block with its Liberty view adds the late arrival to each maximum input delay and the early arrival to each minimum input delay, and subtracts them from the output delays.
The kit's cell derates must be applied to the view's cell as to every other cell, because the view's clock-to-output arcs are not derated.
Without them the outputs read 52 to 75 ps more setup slack and 26 to 39 ps more hold slack at SS than the layout.
These two ranges were measured on the views before the clean-checkout run of b511e1a, and neither that run nor the release run repeated that comparison.

The worst slacks that the Liberty views give in ``func`` mode with these budgets are below (``build/handoff/mte_top/checks/view_func_<corner>.txt``).

==================================================== ======== ========= ======= ========= ======= ========= =======
Ports                                                Budget   Setup SS  Hold SS Setup TT  Hold TT Setup FF  Hold FF
==================================================== ======== ========= ======= ========= ======= ========= =======
``replay_valid``, ``_first``, ``_last``, ``_data``   400 in   86.7      48.3    218.3     31.0    290.9     19.8
``replay_ready``                                     400 out  341.3     107.3   409.6     74.5    447.4     54.8
``trig_hit``, ``trig_fail``                          500 out  232.8     114.3   304.8     79.5    345.2     58.1
``ring_req_*`` inputs                                4500 in  4816.7    41.8    5010.8    23.2    5117.3    12.0
``ring_req_ready``, ``ring_rsp_*``                   4500 out 5105.9    115.5   5212.4    79.5    5271.5    58.2
``scan_in``, even bits (``clk``)                     400 in   124.8     43.1    234.5     23.2    295.9     14.3
``scan_out``, even bits                              400 out  190.4     219.8   287.0     162.1   339.6     130.8
``scan_in``, odd bits (``ring_clk``)                 4500 in  4833.2    68.0    5005.9    39.0    5103.1    24.8
``scan_out``, odd bits                               4500 out 4869.7    252.3   5032.0    182.5   5125.3    141.6
==================================================== ======== ========= ======= ========= ======= ========= =======

Slacks are in ps, every minimum delay is 0, and in ``shift`` the scan ports take 4000 ps in and out.
The resets have no port delay.
They are bounded by ``set_max_delay 1000 -ignore_clock_latency`` to their synchronizers, which a Liberty view cannot express, so the chip times them with the netlist or keeps its own bound.

The read-back check compares these slacks port by port with those of the top's acceptance timing on its full layout.
The view may read at most 5 ps more slack than the layout and at most 15 ps less.
The view is a table model, so its arcs interpolate over input transition and load and see each port's net as a lumped load, which the tables' steps bound to a few ps either way; 5 ps allows for that.
The view also merges the paths behind each pin into one arc and gives no credit for clock reconvergence pessimism, both of which can only lower its slack.
The credit that the layout takes is the derate spread (15%) of the clock path that a port register shares with the reference register, and 15 ps covers the first 100 ps of shared tree.
The worst setup path of ``replay_valid[1]``, read in the layout's session at SS, took no such credit (0.0 ps of clock reconvergence pessimism); other port paths were not read for it.

In the release run the check passes in all six sessions, with every slack of the view within -6.9 and +2.1 ps of the layout's: -6.49 to +1.90 ps at SS, -6.69 to +1.98 ps at TT and -6.85 to +2.07 ps at FF in ``func``, and -6.49 to +1.86, -6.69 to +2.04 and -6.85 to +1.98 ps in ``shift``.
The largest differences are the setup slacks of ``scan_out[13]``, ``[16]`` and ``[17]``, where the view is the more pessimistic.
Before the release commit the check failed at ``replay_valid[1]``, whose setup the view read 19.3 ps below the layout at SS.
The router's model writer had added 9 to 20 ps to the setup arcs of the three inputs whose paths pass a gate that also reads an output port's net (``replay_valid[0]`` and ``[1]`` through ``replay_ready[0]`` and ``[1]``, ``ring_req_valid`` through ``ring_req_ready``).
Since the release commit the top's eco stage gives each such output a buffer of its own at its pin, and the final stage fails if any output port shares its net with the logic (``flow/ports.tcl``, ``runs/view-read-back.rst``).
Every output port's net now joins its driver to the port alone.
In ``shift`` mode the layout's own session also times ``scan_in[16]``, so all 648 slacks are compared in every session.

The partition's views are read back in the same way and within the same bounds, so both levels are now checked (``build/handoff/mte_channel/checks/view_<mode>_<corner>.txt``).
In the partition view read-back run (``runs/partition-view-read-back.rst``), on layouts and views byte-identical to those of the release run, the partition passes in all six sessions with 394 slacks compared in each: -8.32 to +1.78 ps at SS, -6.60 to +0.83 ps at TT and -6.06 to +1.82 ps at FF in ``func``, and -8.32 to +1.87, -6.60 to +0.83 and -6.08 to +1.78 ps in ``shift``.
The largest differences are the setup slacks of ``ring_in_addr[4]``, ``[5]`` and ``[11]`` at SS, where the view is the more pessimistic.
The partition's 30 ``hit_mask`` outputs whose nets also feed its logic read within 2 ps of the layout, and no input shows an excess like the top's before its output buffers.
The top's reports in that run are byte-identical to those of the release run.

Power and supply drop
---------------------

The block has one supply, ``VDD`` and ``VSS``, 0.70 V at TT.
Power is that of the workload run of the recording sign-off of each level (``test=workload``, TT, ``build/signoff/<level>/report.json``), and each partition counts with its own run.

===================================== ============ =================================================
Item                                  Value        Source
===================================== ============ =================================================
power of the top, ``VDD``             468.8 mW     ``build/signoff/mte_top/report.json``, ``power_mw``
of which the eight partitions         460.9 mW     8 x 57.62 mW, ``build/signoff/mte_channel/report.json``
of which the SRAMs in one partition   53.3 mW      ``macro_power_mw``, from ``[power] macro_mw`` in ``signoff/mte_channel.toml``
of which the top's own cells          7.8 mW       the difference
current into ``VDD``, out of ``VSS``  670 mA       power of the top at 0.70 V
===================================== ============ =================================================

The SRAM power is an assumed figure for each macro, so the totals are estimates.

Bumps stand on a 40 µm pitch for each rail, ``VDD`` at (20 + 40i, 20 + 40j) and ``VSS`` at (40 + 40i, 40 + 40j) µm, each with a 16 µm pad wholly inside the L.
That gives 135 ``VDD`` and 115 ``VSS`` bumps on the M9 straps, with 714 and 641 feed points where the pads' M9 straps cross M8 straps of their rail.
The floorplan stage writes them to ``build/mte_top/floorplan/bumps.toml``, ``flow/power_sources.py`` copies them into ``[power] sources`` of ``signoff/mte_top.toml``, and sign-off feeds the static drop analysis there.

The drop budget of 2.5% of the supply is shared, 0.5% inside each partition and 2.0% in the top.

====================== ====== ================= =================
Level                  Share  ``VDD``           ``VSS``
====================== ====== ================= =================
``mte_channel``        0.5%   0.35% (2.48 mV)   0.34% (2.40 mV)
``mte_top``            2.0%   0.71% (4.94 mV)   1.04% (7.30 mV)
====================== ====== ================= =================

The partition's drop is from its own supply pins, and the top's from the bumps as the only sources (``ir`` check of each ``report.json``).
The chip's package and bump resistance come on top.

Resets
------

Both resets are asynchronous at the pins and synchronized inside, so the chip may drive them from any clock.

============== ============ =================================== ====================================
Reset          Clock        Minimum low time                    Takes effect
============== ============ =================================== ====================================
``core_rst_n`` ``clk``      3 cycles of ``clk``                 4 cycles of ``clk`` after the pin
``ring_rst_n`` ``ring_clk`` 3 cycles of ``ring_clk``            4 cycles of ``ring_clk`` after the pin
============== ============ =================================== ====================================

After a core reset the replay ports stay closed for the 64-cycle count sweep.
A transfer or host request taken in the four cycles after a reset pin falls may be lost, so a source stops before it pulls the reset.

Scan
----

The block has 18 chains with one ``scan_en``, which is active high.
Shift runs at 10 ns on both clocks, 100 MHz, and the scan ports take 4000 ps in and out in ``shift`` mode.
Each flop is an ``SDFH`` with only a QN output, so data inverts at every flop.
The lengths are those of the scan trace of the final netlists (``build/mte_top/scan/chains.log``, ``make scan-mte_top``).

============================ ============ ========= ===========================================
Chain                        Clock        Flops     From ``scan_in`` to ``scan_out``
============================ ============ ========= ===========================================
``2k``, channel ``k``        ``clk``      4,591     inverted
``2k+1``, channel ``k``      ``ring_clk`` 257       inverted
16, the top's logic          ``clk``      2,617     inverted
17, the top's logic          ``ring_clk`` 182       not inverted
============================ ============ ========= ===========================================

The longest chain takes 4,591 shift cycles, 45.9 µs at 10 ns.

Acceptance reports
------------------

``timing.txt`` of each level times both modes at SS, FF and TT on the final layout with the router's extraction (``final.spef``) and the derates and limits of ``doc/constraints.rst``.
Setup is judged at SS, hold at FF and TT, and transition, capacitance and fanout at every corner.
It lists the worst path of each clock group and of each port group of the constraints, and ends in one ``PASS`` or ``FAIL`` line with the counts.
Neither the libraries nor the constraints set a fanout limit, so the fanout check finds nothing to judge.

=============== ===================== ============== ============= ============================
Level           Setup at SS (func)    Hold at FF     Hold at TT    Clock nets above the leaves
=============== ===================== ============== ============= ============================
``mte_channel`` +59.4 ps              +9.1 ps        +15.9 ps      37, on M5 and M6
``mte_top``     +87.0 ps              +11.8 ps       +17.6 ps      124, on M6 and M7
=============== ===================== ============== ============= ============================

These are the figures of ``build/handoff/<level>/timing.txt`` and ``clock_layers.txt`` in the release run, where hold is the worse of the two modes.
The top's worst setup path is ``replay_valid[3]`` into ``g_link[3].u_replay_in.skid_data[4]``.
Sign-off's own timing reads +67.5 ps of setup on the partition's layout and +93.5 ps on the top's (``setup_slack_ns`` of ``build/signoff/<level>/report.json``), with +8.5 and +9.6 ps of hold at FF.

Not checked
-----------

* The bounds of the read-back were derived from the top's clock tree, and the clock reconvergence credit of the partition's port paths was not read.
* The acceptance reports, the views and the hand-off SPEF all use the router's extraction, so no independent extraction checks them.
* Each level's views are checked at its own ports only, and the top's paths through the partitions are timed by flat timing (``make flat-timing``), at SS and FF only.
* The read-back checks read the LEF pins and Liberty arcs by name, and do not compare the abstract's pin shapes or obstructions with the GDS.
* The Liberty views hold no power figures, and the power above is that of one workload run at TT.
* The SRAMs have no layout and typical views alone, as stated above.
