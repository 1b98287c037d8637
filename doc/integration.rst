Integration notes
=================

``mte_top`` is delivered as a hard block with an L-shaped outline around the acquisition-memory controller, which the chip places in the notch.
These notes give what chip integration needs beyond the interface reference (``doc/interface.rst``).
From release 1.4 the top is laid out again from its patched sources, and the partition is that of release 1.2.
Figures are from the clean-checkout run of the release commit 0a34e06 (``runs/release-1.4.rst``), whose partition layouts equal those of release 1.2, and each names the file under that run's ``build/`` that gives it.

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
The abstract's ``SIZE`` is the bounding rectangle, 701.028 x 450.360 µm.

====== ====================
Corner Coordinates (µm)
====== ====================
1      (0.000, 0.000)
2      (701.028, 0.000)
3      (701.028, 156.060)
4      (344.466, 156.060)
5      (344.466, 450.360)
6      (0.000, 450.360)
====== ====================

The hand-off abstract obstructs M1 to M9 and the base layers over two rectangles, the south leg (0.000, 0.000) to (701.028, 156.060) and the west leg (0.000, 156.060) to (344.466, 450.360).
The notch from (344.466, 156.060) to (701.028, 450.360) carries no shape of the block and is free for the chip.
The abstract in ``build/mte_top/views/`` obstructs the whole bounding rectangle and must not be used for integration.

Pins
----

Every signal pin is the least shape of its layer, 0.024 x 0.084 µm, and the pins of a bus stand 0.384 µm apart.
The pins on the notch edges stand 0.072 µm inside the die, since the router treats the notch as an obstruction.

============================================ ============ ===== ============================= =====
Pins                                         Edge         Layer Span (µm)                     Count
============================================ ============ ===== ============================= =====
``clk``                                      notch, south M5    x = 345.468                   1
replay link, channels 0 and 1                notch, south M5    x = 348.000 to 367.608        48
replay link, channel 2                       notch, south M5    x = 436.464 to 445.320        24
replay link, channel 3                       notch, south M5    x = 605.664 to 614.520        24
replay link, channels 4, 5, 7, 6 (upwards)   notch, west  M4    y = 279.504 to 320.616        96
``core_rst_n``, ``ring_rst_n``, ``ring_clk`` south        M5    x = 300.252, 344.028, 357.084 3
``trig_hit``, ``trig_fail``                  south        M5    x = 306.768 to 309.864        9
``ring_req_*``, ``ring_rsp_*``               south        M5    x = 322.896 to 356.328        87
``scan_en``, ``scan_in``, ``scan_out``       south        M5    x = 298.320 to 402.408        37
``VDD``, ``VSS``                             top          M9    117 and 118 straps            2
============================================ ============ ===== ============================= =====

A replay link is 24 pins in the order valid, first, last, ready, data.
The spans are those of ``build/handoff/mte_top/mte_top.lef``, from the outer edge of the first pin to that of the last, and a single pin is given by its centre.

Clocks
------

``clk`` and ``ring_clk`` are asynchronous.
The table gives the clock insertion delay from each clock pin of the top to its registers, as the Liberty views state it (``min_clock_tree_path`` and ``max_clock_tree_path`` at zero input transition, with the early and late derates), and the arrival at the register that the port budgets count from (the register nearest the mean arrival, early and late, from ``build/handoff/mte_top/reports/timing_func_<corner>.ports``).

====== ============ ====================== =============================
Corner Clock        Insertion in view (ps) Arrival at the reference (ps)
====== ============ ====================== =============================
SS     ``clk``      368.4 to 423.2         387.1 early, 463.5 late
SS     ``ring_clk`` 452.0 to 499.5         451.9 early, 538.9 late
TT     ``clk``      284.9 to 320.1         295.6 early, 350.8 late
TT     ``ring_clk`` 347.9 to 387.6         348.4 early, 414.2 late
FF     ``clk``      235.5 to 269.5         242.2 early, 285.2 late
FF     ``ring_clk`` 288.4 to 323.7         288.8 early, 342.0 late
====== ============ ====================== =============================

The insertion grows by about 26 ps at SS, 20 ps at TT and 15 ps at FF over the range of input transition that the view's tables cover.

Port budgets and the timing of the views
----------------------------------------

The port budgets are those of the specification (``doc/constraints.rst``), with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load on every port.
They count from the reference arrival above, so a chip that times the block with its Liberty view adds the late arrival to each maximum input delay and the early arrival to each minimum input delay, and subtracts them from the output delays.
The kit's cell derates must be applied to the view's cell as to every other cell, because the view's clock-to-output arcs are not derated.
Without them the outputs read 52 to 75 ps more setup slack and 26 to 39 ps more hold slack at SS than the layout.
These two ranges were measured on the views before the clean-checkout run of b511e1a, and no later run, the release runs of 1.0, 1.1 and 1.2 included, repeated that comparison.

The worst slacks that the Liberty views give in ``func`` mode with these budgets are below (``build/handoff/mte_top/checks/view_func_<corner>.txt``).

================================================== ======== ======== ======= ======== ======= ======== =======
Ports                                              Budget   Setup SS Hold SS Setup TT Hold TT Setup FF Hold FF
================================================== ======== ======== ======= ======== ======= ======== =======
``replay_valid``, ``_first``, ``_last``, ``_data`` 400 in   179.7    22.5    293.6    13.3    356.1    8.7
``replay_ready``                                   400 out  330.2    111.5   400.6    76.9    437.9    58.1
``trig_hit``, ``trig_fail``                        500 out  212.7    130.6   290.6    88.8    335.1    65.6
``ring_req_*`` inputs                              4500 in  4874.5   37.6    5048.7   19.5    5143.2   9.2
``ring_req_ready``, ``ring_rsp_*``                 4500 out 5241.6   120.9   5311.2   83.0    5350.8   61.1
``scan_in``, even bits (``clk``)                   400 in   116.0    43.2    233.9    26.3    301.5    17.0
``scan_out``, even bits                            400 out  174.1    191.0   270.4    142.2   324.2    115.9
``scan_in``, odd bits (``ring_clk``)               4500 in  4853.7   38.6    5017.9   19.1    5109.1   9.2
``scan_out``, odd bits                             4500 out 4889.6   187.3   5041.8   129.9   5127.7   97.3
================================================== ======== ======== ======= ======== ======= ======== =======

Slacks are in ps, every minimum delay is 0, and in ``shift`` the scan ports take 4000 ps in and out.
The resets have no port delay.
They are bounded by ``set_max_delay 1000 -ignore_clock_latency`` to their synchronizers, which a Liberty view cannot express, so the chip times them with the netlist or keeps its own bound.

The read-back check compares these slacks port by port with those of the top's acceptance timing on its full layout.
The view may read at most 5 ps more slack than the layout and at most 15 ps less.
The view is a table model, so its arcs interpolate over input transition and load and see each port's net as a lumped load, which the tables' steps bound to a few ps either way; 5 ps allows for that.
The view also merges the paths behind each pin into one arc and gives no credit for clock reconvergence pessimism, both of which can only lower its slack.
The credit that the layout takes is the derate spread (15%) of the clock path that a port register shares with the reference register, and 15 ps covers the first 100 ps of shared tree.
On the layout of release 1.0, the worst setup path of ``replay_valid[1]``, read in the layout's session at SS, took no such credit (0.0 ps of clock reconvergence pessimism); no other port path, and no path of releases 1.1 and 1.2, was read for it.

In the release run the check passes in all six sessions at the top, with every slack of the view within -7.71 and +0.21 ps of the layout's: -7.60 to +0.21 ps at SS, -6.03 to +0.16 ps at TT and -7.71 to +0.13 ps at FF, the same in ``func`` and ``shift`` (``build/handoff/mte_top/checks/view_<mode>_<corner>.txt``).
All 648 slacks are compared in every session.
Before release 1.0 the check failed at ``replay_valid[1]``, whose setup the view read 19.3 ps below the layout at SS.
The router's model writer had added 9 to 20 ps to the setup arcs of the three inputs whose paths pass a gate that also reads an output port's net (``replay_valid[0]`` and ``[1]`` through ``replay_ready[0]`` and ``[1]``, ``ring_req_valid`` through ``ring_req_ready``).
Since release 1.0 the top's eco stage gives each such output a buffer of its own at its pin, and the final stage fails if any output port shares its net with the logic (``flow/ports.tcl``, ``runs/view-read-back.rst``).
Every output port's net now joins its driver to the port alone.

The partition's views are read back in the same way and within the same bounds (``build/handoff/mte_channel/checks/view_<mode>_<corner>.txt``).
In the release run the partition passes in all six sessions, within -5.14 and +0.13 ps: -5.14 to +0.12 ps at SS, -2.44 to +0.09 ps at TT and -3.55 to +0.13 ps at FF in ``func`` with 394 slacks compared, and -5.13 to +0.11, -2.44 to +0.10 and -3.55 to +0.12 ps in ``shift`` with 392, since the layout's own session leaves two scan slacks untimed there.
From release 1.1 both levels give every switching input a buffer of its own, and synthesis and the repairs leave out the full adder, whose carry-to-sum arc the model writer drops; before these, an inverter that repair had sized up at ``replay_data[10]`` gave the partition's view 6.58 ps of setup optimism, past the 5 ps bound (``runs/partition-view-read-back.rst``).
The partition's 28 outputs whose nets also feed its logic in the release run's final DEF, 27 ``hit_mask`` bits and ``hit_valid``, read within the bounds.

Power and supply drop
---------------------

The block has one supply, ``VDD`` and ``VSS``, 0.70 V at TT.
Power is that of the workload run of the recording sign-off of each level (``test=workload``, TT, ``build/signoff/<level>/report.json``), and each partition counts with its own run.

==================================== ======== =============================================================================
Item                                 Value    Source
==================================== ======== =============================================================================
power of the top, ``VDD``            468.8 mW ``build/signoff/mte_top/report.json``, ``power_mw``
of which the eight partitions        461.2 mW 8 x 57.65 mW, ``build/signoff/mte_channel/report.json``
of which the SRAMs in one partition  53.3 mW  ``macro_power_mw``, from ``[power] macro_mw`` in ``signoff/mte_channel.limits.toml``
of which the top's own cells         7.6 mW   the difference
current into ``VDD``, out of ``VSS`` 670 mA   power of the top at 0.70 V
==================================== ======== =============================================================================

The SRAM power is an assumed figure for each macro, so the totals are estimates.

Bumps stand on a 40 µm pitch for each rail, ``VDD`` at (20 + 40i, 20 + 40j) and ``VSS`` at (40 + 40i, 40 + 40j) µm, each with a 16 µm pad wholly inside the L.
That gives 124 ``VDD`` and 115 ``VSS`` bumps on the M9 straps, with 639 and 641 feed points where the pads' M9 straps cross M8 straps of their rail.
The floorplan stage writes them to ``build/mte_top/floorplan/bumps.toml``, ``flow/power_sources.py`` copies them into ``[power] sources`` of ``signoff/mte_top.common.toml``, and sign-off feeds the static drop analysis there.

The drop budget of 2.5% of the supply is shared, 0.5% inside each partition and 2.0% in the top.

=============== ===== =============== ===============
Level           Share ``VDD``         ``VSS``
=============== ===== =============== ===============
``mte_channel`` 0.5%  0.35% (2.48 mV) 0.34% (2.41 mV)
``mte_top``     2.0%  0.76% (5.32 mV) 1.05% (7.34 mV)
=============== ===== =============== ===============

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

After a core reset the replay ports stay closed for the 64-cycle count sweep, and in that time every register access that needs the core side, the top's registers included, is answered with the error flag.
Both resets may be pulled together at their minimum lengths and released in either order.
A source stops before it pulls a reset; the interface reference (``doc/interface.rst``, after the top's port table) states what becomes of a transfer or host request taken in the cycles after a reset pin falls.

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
16, the top's logic          ``clk``      2,618     not inverted
17, the top's logic          ``ring_clk`` 182       not inverted
============================ ============ ========= ===========================================

The longest chain takes 4,591 shift cycles, 45.9 µs at 10 ns.

Spare cells and metal-only changes
----------------------------------

Both levels carry clusters of spare cells in their base layers for changes in metal alone.
Every cluster of a level holds the same cells, which ``flow/<level>/spares.mix`` lists and ``doc/floorplan.rst`` and ``doc/floorplan_top.rst`` explain:

=============== ======== ===== ==============================================================================================
Level           Clusters Cells Cells of one cluster
=============== ======== ===== ==============================================================================================
``mte_channel`` 48       14    2 INVx2, 2 BUFx4f, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AO21x1, XOR2x2, XNOR2x2, AO22x1, SDFHx1, TIELOx1
``mte_top``     39       12    2 INVx2, BUFx4f, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2, XNOR2x2, AO22x1, SDFHx1, TIELOx1
=============== ======== ===== ==============================================================================================

A cell is named ``spare_cNN_<kind>_<index>``, with the kinds ``inv``, ``buf``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``ao21``, ``xor2``, ``xnor2``, ``sel2`` and ``dff``, and each cluster's tie cell is ``spare_cNN_tie`` on net ``spare_cNN_lo``.
All inputs are on that net, all outputs are open, and every spare is dont_touch and placed firm.
A cluster stands in two rows, and the tables give the centre of each cluster in the level's own coordinates.
They are written by ``flow/report_spares.py --table`` from the final DEFs: the partition's of release 1.2, whose layout release 1.4 keeps byte for byte, and the top's of release 1.4, laid out again with its new RTL.

``mte_channel``:

====================== ====================== ======================
Cluster, centre (µm)   Cluster, centre (µm)   Cluster, centre (µm)
====================== ====================== ======================
c00 (115.344, 3.510)   c01 (38.880, 7.830)    c02 (54.000, 9.990)
c03 (102.384, 9.990)   c04 (23.760, 12.150)   c05 (130.464, 12.150)
c06 (117.504, 22.950)  c07 (38.880, 25.110)   c08 (104.544, 25.110)
c09 (56.160, 33.750)   c10 (102.384, 38.070)  c11 (132.624, 38.070)
c12 (23.760, 40.230)   c13 (41.040, 51.030)   c14 (113.184, 51.030)
c15 (56.160, 61.830)   c16 (130.464, 61.830)  c17 (100.224, 63.990)
c18 (25.920, 66.150)   c19 (115.344, 76.950)  c20 (43.200, 79.110)
c21 (25.920, 85.590)   c22 (132.624, 85.590)  c23 (58.860, 89.910)
c24 (95.580, 89.910)   c25 (39.420, 92.070)   c26 (71.820, 92.070)
c27 (117.180, 92.070)  c28 (9.180, 94.230)    c29 (130.464, 94.230)
c30 (149.904, 100.710) c31 (24.300, 105.030)  c32 (55.728, 107.190)
c33 (98.334, 107.190)  c34 (132.624, 107.190) c35 (7.020, 111.510)
c36 (64.368, 111.510)  c37 (119.664, 120.150) c38 (35.100, 122.310)
c39 (152.064, 122.310) c40 (15.660, 124.470)  c41 (96.174, 124.470)
c42 (41.580, 126.630)  c43 (140.940, 126.630) c44 (61.020, 128.790)
c45 (80.460, 130.950)  c46 (15.660, 133.110)  c47 (117.180, 133.110)
====================== ====================== ======================

``mte_top``:

====================== ====================== ======================
Cluster, centre (µm)   Cluster, centre (µm)   Cluster, centre (µm)
====================== ====================== ======================
c00 (7.344, 1.350)     c01 (95.904, 1.350)    c02 (169.344, 1.350)
c03 (288.144, 1.350)   c04 (383.184, 1.350)   c05 (445.824, 1.350)
c06 (527.904, 1.350)   c07 (633.744, 1.350)   c08 (216.864, 3.510)
c09 (346.356, 16.470)  c10 (698.112, 31.590)  c11 (3.024, 53.190)
c12 (350.676, 55.350)  c13 (535.356, 57.510)  c14 (168.480, 74.790)
c15 (352.836, 92.070)  c16 (3.024, 135.270)   c17 (528.876, 141.750)
c18 (170.640, 143.910) c19 (281.664, 146.070) c20 (335.664, 146.070)
c21 (381.024, 146.070) c22 (597.024, 146.070) c23 (692.064, 146.070)
c24 (460.944, 148.230) c25 (65.664, 150.390)  c26 (119.664, 152.550)
c27 (227.664, 152.550) c28 (337.716, 165.510) c29 (166.320, 217.350)
c30 (3.024, 219.510)   c31 (335.556, 223.830) c32 (337.716, 282.150)
c33 (169.344, 297.270) c34 (238.464, 297.270) c35 (85.104, 301.590)
c36 (296.784, 301.590) c37 (172.800, 305.910) c38 (3.024, 308.070)
====================== ====================== ======================

A metal-only change is a change list run by ``flow/eco_metal.tcl`` on a level's final database (``make eco-trial-<level>`` runs ``flow/<level>/eco_trial.txt``).
The list makes new nets, cuts pins from their nets and connects pins to nets; the stage lifts the spares' dont_touch for the change, routes only the touched nets again, fills, and writes the database, DEF, netlist, GDS and SPEF into ``build/<level>/eco_trial/``.
It stops if the list adds or removes a cell or if routing leaves a violation.

A spare flip-flop joins a clock leaf as follows.
Its ``CLK`` is cut from the tie net and connected to the leaf net of its clock that lies nearest, among those that already clock the logic it joins, so that its clock arrives with its neighbours'.
Its ``SE`` goes to the branch of the scan-enable tree that reaches those neighbours, and its ``SI`` takes a place in a chain between two of them, so that the chain is one longer and inverts once more.
``SDFHx1`` has only ``QN``, so the new logic takes the register's value inverted, and ``QN`` also drives the next link of the chain.
Sign-off reports the flip-flop as the clock tree's only new sink, which the change's configuration lists under ``except`` of ``[frozen]`` with its reason, and times its paths, the leaf's transition and the skew at its pin like any other.
A change of function leaves ``logic`` and ``netlist`` out of ``keep``, and gives ``files.synth`` the netlist that the synthesis script makes from the patched copy of the sources, which the equivalence check compares with the changed layout's netlist register by register; the spare flip-flop keeps its own name and is matched to the new register by function.
At the top, the timing views and abstract are written again from the changed layout, and the hand-off takes them.

Release 1.3 made the first such change on the 1.2 top (``eco/repeat.changes``, ``runs/eco-1.3.rst``), REPEAT in bit 1 of ``FAIL`` from six spares of that layout's cluster c13.
Release 1.4 lays the top out again from RTL that holds REPEAT, so every spare of both levels is unused.

Acceptance reports
------------------

``timing.txt`` of each level times both modes at SS, FF and TT on the final layout with the router's extraction (``final.spef``) and the derates and limits of ``doc/constraints.rst``.
Setup is judged at SS, hold at FF and TT, and transition, capacitance and fanout at every corner.
It lists the worst path of each clock group and of each port group of the constraints, and ends in one ``PASS`` or ``FAIL`` line with the counts.
Neither the libraries nor the constraints set a fanout limit, so the fanout check finds nothing to judge.

=============== ================== ========== ========== ===========================
Level           Setup at SS (func) Hold at FF Hold at TT Clock nets above the leaves
=============== ================== ========== ========== ===========================
``mte_channel`` +126.5 ps          +10.3 ps   +16.8 ps   44, on M5 and M6
``mte_top``     +115.9 ps          +8.3 ps    +13.4 ps   122, on M6 and M7
=============== ================== ========== ========== ===========================

These are the figures of ``build/handoff/<level>/timing.txt`` and ``clock_layers.txt`` in the release run, where hold is the worse of the two modes.
The top's worst setup path runs from the input ``scan_in[8]`` into the partition pin ``u_channel_4/scan_in[0]``, and the partition's from ``u_interp.history[52]`` into ``u_interp.early_point[3]``.
Sign-off's own timing reads +132.5 ps of setup on the partition's layout and +103.4 ps on the top's (``setup_slack_ns`` of ``build/signoff/<level>/report.json``), with +9.7 and +5.3 ps of hold at FF.

Not checked
-----------

* The bounds of the read-back were derived from the top's clock tree, and the clock reconvergence credit of the partition's port paths was not read.
* The acceptance reports, the views and the hand-off SPEF all use the router's extraction, so no independent extraction checks them.
* Each level's views are checked at its own ports only, and the top's paths through the partitions are timed by flat timing (``make flat-timing``), at SS and FF only.
* The read-back checks read the LEF pins and Liberty arcs by name, and do not compare the abstract's pin shapes or obstructions with the GDS.
* The Liberty views hold no power figures, and the power above is that of one workload run at TT.
* The SRAMs have no layout and typical views alone, as stated above.
