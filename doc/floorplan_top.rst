Talsi-MTE top-level floorplan
=============================

The top level ``mte_top`` holds eight copies of the channel partition ``mte_channel`` (``doc/floorplan.rst``) in an L around the acquisition-memory controller, which takes the northeast part of the bounding rectangle.
The top's own logic stands in a hub between channels 1 and 2 and in the channels between the partitions.
This document derives the outline, the places of the partitions and the hub, the pins, the power grid with its bumps, and the load on every routing channel.
Coordinates are in µm from the lower-left corner of the die, and the numbers that the floorplan check holds the layout to are in ``flow/mte_top/targets.tcl``.

Outline
-------

The die is a polygon with six corners, and the DEF writes it as such.
Rows, power grid and global routes stay inside the L, so the notch needs no placement or routing blockage.

====== ====================================
Corner Coordinates
====== ====================================
1      (0.000, 0.000)
2      (701.028, 0.000)
3      (701.028, 156.060)
4      (344.466, 156.060), the inner corner
5      (344.466, 450.360)
6      (0.000, 450.360)
====== ====================================

The outline follows from the partition's abstract, 157.248 x 138.240 µm, and from the spacings below, each a whole number of sites (0.054 µm) across or of rows (0.270 µm) up.

============== ====== =========================================================
Spacing        µm     Holds
============== ====== =========================================================
Edge margin, x 5.994  a ring hop, rails and taps (111 sites)
Edge margin, y 5.940  as above (22 rows)
Channel, x     11.988 the gaps between columns (222 sites)
Channel, y     11.880 the channels between rows (44 rows)
Hub            36.072 the hub's logic and the ends of all hit buses (668 sites)
============== ====== =========================================================

The south leg holds four columns of partitions with the hub between the second and the third, so it is 2 x 5.994 + 4 x 157.248 + 2 x 11.988 + 36.072 = 701.028 µm wide.
The west leg holds three rows, so the die is 2 x 5.940 + 3 x 138.240 + 2 x 11.880 = 450.360 µm tall.
The notch starts one channel east of the second column, at x = 5.994 + 2 x 157.248 + 2 x 11.988 = 344.466, and one channel above the south leg's partitions, at y = 5.940 + 138.240 + 11.880 = 156.060.
The strips along both inner edges are therefore one channel wide, and the inner corner lies over the hub.

The core is the same L, inset by 0.540 µm (two rows), so that the rails of the rows along the notch lie wholly inside the die and the grid can reach them.
The die covers 210,779 µm² and the core 209,536 µm², of which the partitions take 173,904 µm².
The top's cells and taps add about 2,100 µm² after synthesis, so the floorplan reads a utilization over the core polygon of 84.0%, almost all of it the partitions.
From release 1.1 the partition is 157.248 µm wide in place of 160.704 µm (``doc/floorplan.rst``); the spacings, orientations and bump pitch are unchanged, and the figures below are those of the narrower outline unless a table names another.

Partitions
----------

A partition's interface edge (replay, hit and clock pins) is its north edge in R0, and its ring pins stand on the west (in) and east (out) edges, 97 to 120 µm above its south edge.
The south leg and the middle row face north and the top row is turned by 180 degrees, so the two upper rows face the channel between them, channels 0 and 1 face the channel under the west leg, and channels 2 and 3 face the strip under the notch.
Each copy is placed on its planned corner and moved by up to 0.042 µm, so that its pins lie on the M4 and M5 tracks, and a mirrored copy therefore ends 0.024 µm from the others in its column.

=============== =========== ================== ==================================
Instance        Orientation Lower left         Interface edge faces
=============== =========== ================== ==================================
``u_channel_0`` MY          (6.024, 5.952)     the channel under the west leg
``u_channel_1`` MY          (175.272, 5.952)   the channel under the west leg
``u_channel_2`` R0          (368.592, 5.952)   the strip under the notch
``u_channel_3`` R0          (537.792, 5.952)   the strip under the notch
``u_channel_4`` R0          (6.000, 156.096)   the channel between the upper rows
``u_channel_5`` R0          (175.248, 156.096) the channel between the upper rows
``u_channel_6`` R180        (6.024, 306.216)   the channel between the upper rows
``u_channel_7`` R180        (175.272, 306.216) the channel between the upper rows
=============== =========== ================== ==================================

As built, the gaps between partitions are 11.880 to 12.000 µm wide, the hub 36.072 µm and the edge margins 5.904 to 6.024 µm.

The orientations also serve the register ring, whose order the specification fixes (hub, 1, 0, 4, 6, 7, 5, 2, 3, hub).
A flip only swaps a partition's two ring edges, so where the ring enters and leaves a column of three partitions on the same side, one hop must cross a partition's width.
Channels 0 and 1 are flipped so that the ring leaves the hub westwards and climbs the west margin, which leaves the long hops to channel 6 to 7 and to channel 3 back to the hub.
The ring runs on the 10 ns ``ring_clk``, and the channels that the long hops take stay below 70% of their tracks (see Channel cuts).

======== ============== ============== =======================================================
Hop      Leaves         Enters         Route of the global router
======== ============== ============== =======================================================
hub to 1 the hub        east edge of 1 straight out of the hub
1 to 0   west edge of 1 east edge of 0 across the gap between them
0 to 4   west edge of 0 west edge of 4 up the west margin
4 to 6   east edge of 4 east edge of 6 up the gap between the columns
6 to 7   west edge of 6 east edge of 7 along the channel between the upper rows
7 to 5   west edge of 7 west edge of 5 down the gap between the columns
5 to 2   east edge of 5 west edge of 2 down the strip along the notch, over the top of the hub
2 to 3   east edge of 2 west edge of 3 across the gap between them
3 to hub east edge of 3 the hub        along the strip under the notch
======== ============== ============== =======================================================

Hub and placement regions
-------------------------

The hub is the 36.072 µm column between channels 1 and 2, from the south edge up to the strip under the notch.
It holds the ring controller, the totals, the stop logic, the reset synchronizers and the second hit stage of every channel, so the totals and the stop logic take all 488 hit wires from registers beside them.
Synthesis keeps only the registers' module names, so each region takes its registers by name, and with them every gate whose output reaches those registers alone.

============================ ======================================== ====================================================
Region                       Box                                      Holds
============================ ======================================== ====================================================
``hub``                      (333.060, 0.540) to (368.052, 144.192)   the hub's modules and ``u_hit_out`` of every channel
``replay_0`` to ``replay_7`` beside each partition's replay pins      ``u_replay_out`` of the channel
``hits_east``                (308.556, 294.876) to (343.926, 305.676) ``u_hit_in`` of channels 5 and 7
``hits_west``                (45.312, 150.144) to (123.936, 155.556)  ``u_hit_in`` of channels 4 and 6
============================ ======================================== ====================================================

A replay region is half a channel deep and reaches 10 µm past the partition's replay pins on either side, since the partition samples its replay inputs early in the cycle.
The hit buses of channels 5 and 7 go down the strip along the notch into the top of the hub, and those of channels 4 and 6 go down the gap between the columns and along the channel under the west leg.
Each hit stage then spans about half the way, and neither the mouth of the upper channel nor the channel under the west leg carries all four upper buses.
The first replay stages are left free and settle near the replay pins.
Each partition's copy of the last core reset stage joins that partition's replay region, beside its ``core_rst_n`` pin, and the hub keeps the ninth copy.
The regions hold only through placement: the clock tree stage removes them, because the legalizer kept tree and repair buffers out of them, which left 70 to 120 ps of skew among the hub's registers and 67 ps of clock slew in a first run.
The target density is 0.40, and every partition has a keep-out of 0.540 µm, both as a placement blockage and as a gap in the rows.
Taps stand every 25 µm along the rows, which keeps every cell within the kit's 30 µm of a tap in the 12 µm channels and the 6 µm margins too.

Pins
----

The replay links enter on the two inner edges of the notch.
Each pin is the least shape that its layer allows (0.084 µm long) and stands 0.072 µm off the notch edge, and the pins of a link are 0.384 µm apart (eight M5 tracks) in the order valid, first, last, ready, data.
The router takes the notch for an obstruction, and 0.072 µm is its spacing to wide metal: with the pins touching the edge, or set back 0.025 to 0.048 µm, its check marked a short or an end-of-line spacing at each pin.

============================= ============ ===== ================================================
Pins                          Edge         Layer Places
============================= ============ ===== ================================================
``clk``                       notch, south M5    x = 345.468, one µm from the inner corner
replay, channel 0             notch, south M5    x = 348.012 to 356.844
replay, channel 1             notch, south M5    x = 358.764 to 367.596
replay, channel 2             notch, south M5    x = 436.476 to 445.308, above the partition pins
replay, channel 3             notch, south M5    x = 605.676 to 614.508, above the partition pins
replay, channel 4             notch, west  M4    y = 279.516 to 288.348
replay, channel 5             notch, west  M4    y = 290.268 to 299.100
replay, channel 7             notch, west  M4    y = 301.020 to 309.852
replay, channel 6             notch, west  M4    y = 311.772 to 320.604
ring, trigger, reset and scan south        M5    x = 298.332 to 402.396, under the hub
============================= ============ ===== ================================================

Channels 0 and 1 bring their replay buses along the channel under the west leg, so their pins stand next to the inner corner, over the hub.
Channels 4 to 7 meet the west edge of the notch at the mouth of the channel between the upper rows, the middle row's pins below its centre line and the top row's above.
On the final layout, the router's own check of the routed top and sign-off's routing and DRC checks report no violation at the 193 pins on the inner edges.

Power grid and bumps
--------------------

The top's grid runs M8 and M9 over the whole L, joins every partition's M6 supply straps through M7, and is fed from bumps.
Its supply pins are the M9 straps.

====== ===== =================== ===============================================
Layer  Width Pitch               Where
====== ===== =================== ===============================================
M1, M2 0.018 one row             rails of the top's cells
M5     0.120 4.320 a pair        channels and hub
M6     0.288 4.320 a pair        channels and hub
M7     0.544 10.800 a pair       channels, hub and both sides of every partition
M7     0.544 1.300 a pair        seven pairs over the middle of every partition
M8     2.000 3.000, nets in turn the whole L
M9     2.000 3.000, nets in turn the whole L, as the supply pins
====== ===== =================== ===============================================

The vias between M6 and M7 and between M7 and M8 are cut on a 0.078 µm pitch, and those between M8 and M9 on 0.114 µm, because the default arrays break the spacing rules of V6 to V8.
M8 and M9 are at the greatest width that the rules allow, 1.0 µm apart, and carry no signals.

The drop analysis feeds a hard block's current in at the middle of each of its supply straps, and the partition's 31 straps of each net all run across its full width.
A partition's current therefore enters along one line through its middle, and the bundle of seven M7 pairs there takes it straight up to M8.
The pairs on either side feed the straps along their length, as the partition's own drop analysis assumes.

Bumps stand on a 40 µm pitch for each rail, VDD at (20 + 40i, 20 + 40j) and VSS at (40 + 40i, 40 + 40j), each with a 16 µm pad that lies wholly inside the L.
That gives 124 VDD and 115 VSS bumps (135 and 115 on the 714.852 µm outline of release 1.0).
Each pad covers two or three M9 straps of its rail, and sign-off is given every point under the pad where such a strap crosses an M8 strap of the same rail, 639 points for VDD and 641 for VSS.
The floorplan stage writes them to ``bumps.toml`` in its folder, ``make power-sources`` copies them into ``[power] sources`` in ``signoff/mte_top.common.toml``, and ``make signoff-mte_top`` stops if the two differ.

The static drop was estimated on the placed layout of the 687.204 µm outline (partitions 153.792 µm wide) in the manner of the sign-off check, with its layer resistances (0.40 Ω a square on M7 to M9), each partition drawing a given power at its supply pins and the top's cells sharing the rest.
The limit at the top is 2.0% of the supply.

=========================================== ===== =====
Load                                        VDD   VSS
=========================================== ===== =====
40 mW a partition, 10 mW in the top's cells 0.55% 0.59%
60 mW a partition, 20 mW in the top's cells 0.83% 0.89%
=========================================== ===== =====

These are estimates, since the partitions' power is assumed; the sign-off check takes each partition's own power and the top's workload.

Channel cuts
------------

A cut is a line across a channel.
Horizontal wires cross the cuts of the horizontal channels on M2, M4 and M6, and vertical wires cross the other cuts on M3, M5 and M7.
Tracks are those of the kit's tracks file inside the channel, and a track counts as under supply where a grid strap, with its spacing, covers it at the cut.
The planned load counts 24 wires for a replay link, 61 for a hit bus, 53 for a ring hop and 9 for the clock, reset, ring clock and scan wires of each partition that the cut leads to.

=== ================================================================== ============================================
Cut Line                                                               Planned wires
=== ================================================================== ============================================
A   channel under the west leg, at the gap between channels 0 and 1    234: buses of 0, hits of 4 and 6
B   channel under the west leg, at channel 1's east edge (x = 332.520) 328: buses of 0 and 1, hits of 4 and 6
C   strip under the notch, at channel 2's west edge (x = 368.592)      193: hits of 2 and 3, ring
D   strip under the notch, at the gap between channels 2 and 3         123: hits of 3, ring
E   channel between the upper rows, at the gap between the columns     119: replay of 4 and 6, ring
F   channel between the upper rows, at its mouth (x = 332.520)         289: replay of 4 to 7, hits of 5 and 7, ring
G   strip along the notch, at channel 5's south edge (y = 156.096)     211: hits of 5 and 7, ring
H   top of the hub (y = 144.192)                                       648: every hit bus, two ring hops
I   gap between the upper columns, at channel 4's mid-height           122: hits of 4 and 6
J   west margin, at channel 4's mid-height                             53: ring
=== ================================================================== ============================================

The wires below are the nets that the global route of the placed layout of the 687.204 µm outline took across each cut on each layer; the widened partitions leave the channels' widths and the planned wires as they were.
The global route ends with no overflow, and its tightest spot is 115% of what detailed routing fills, in a few gcells at the top-left corner of the hub.

=== ===== ====== ============ ==== ===== =====
Cut Layer Tracks Under supply Free Wires Share
=== ===== ====== ============ ==== ===== =====
A   M2    308    44           264  91    34%
A   M4    248    0            248  97    39%
A   M6    186    33           153  45    29%
B   M2    308    40           268  151   56%
B   M4    248    0            248  154   62%
B   M6    186    30           156  81    52%
C   M2    307    40           267  64    24%
C   M4    247    0            247  88    36%
C   M6    186    30           156  48    31%
D   M2    307    42           265  39    15%
D   M4    247    0            247  50    20%
D   M6    186    33           153  22    14%
E   M2    308    44           264  47    18%
E   M4    248    0            248  63    25%
E   M6    186    34           152  25    16%
F   M2    308    40           268  106   40%
F   M4    248    0            248  134   54%
F   M6    186    30           156  73    47%
G   M3    333    0            333  122   37%
G   M5    250    20           230  61    27%
G   M7    187    20           167  44    26%
H   M3    1002   32           970  514   53%
H   M5    751    64           687  261   38%
H   M7    563    70           493  174   35%
I   M3    332    0            332  62    19%
I   M5    249    20           229  34    15%
I   M7    187    20           167  31    19%
J   M3    168    0            168  31    18%
J   M5    126    8            118  22    19%
J   M7    94     19           75   23    31%
=== ===== ====== ============ ==== ===== =====

Every cut stays below 70% of its free tracks on every layer.
The gaps between columns 0 and 1, between columns 2 and 3 and in the top row, and the north, south and east margins carry fewer than a dozen wires at mid-length.
Cuts B and H carry more than planned, because the hub's logic fills the hub up to its top, and scan links and repair buffers add short crossings there.
M7 over the partitions is left almost wholly to the clock trunks, since the global route finds room for every hit bus in the channels.

Spare cells
-----------

The top carries 39 clusters of spare cells in its own logic regions, channels and margins, never over a partition (``flow/spares.tcl``).
Its logic is mostly buffers (about 7,200 in release 1.1's final netlist), pipeline registers of the replay and hit links (2,799 scan flip-flops), inverters (1,946), and the adders of the totals (675 XOR2, 399 MAJ), so a fix there most likely re-drives or delays a link, adds a register stage, or changes a count or a select in the hub.

===== ============ ===== ======================================================================
Kind  Cell         Count Use
===== ============ ===== ======================================================================
inv   INVx2        2     a pair restores polarity or adds delay on a link
buf   BUFx4f       1     drives a moved or lengthened net
nand2 NAND2x1      1     gates an enable or a valid flag
nor2  NOR2x1       1     the same for active-low terms
aoi21 AOI21x1      1     an extra term in a condition, inverted
oai21 OAI21x1      1     the same in product-of-sums form
xor2  XOR2x2       1     counts and compares in the totals
xnor2 XNOR2x2      1     equality compares
sel2  AO22x1       1     a 2:1 select, with an inverter of the cluster for the select's complement
dff   SDFHx1       1     the scan flip-flop of the design, for an added link stage
tie   TIELOx1      1     holds every input of the cluster low
===== ============ ===== ======================================================================

A cluster stands in two rows, 2.808 µm wide, so that it fits the 6 µm margins, and takes 1.502 µm², one buffer and the AND-OR gate fewer than the partition's, so that the 2% budget holds 39 clusters.
Ties, names and holds are as in the partition (``doc/floorplan.rst``), and a cluster whose site lies in a placement region (the hub, a replay stage or a hit stage) joins that region's group, since the legalizer keeps every other cell out of a region.

The sites lie on the same lattice as in the partition, clear of taps and of the partitions' halos.
The plan covers the top's placed logic after setup repair, since covering all of the margins and channels would take far more clusters than the budget: the reach starts at 26 µm and grows by 0.5 µm until 39 clusters suffice, and each cluster then moves within 12 µm to shorten its farthest reach.

On the layout built from commit 0e5cb9f (``runs/spares-1.2.rst``), and the same on release 1.2, commit 5b07549 (``runs/release-1.2.rst``):

========================= =========== ===============
Figure                    Value       Target
========================= =========== ===============
clusters                  39          --
spare cells               468         --
spare area                58.57 µm²   --
share of the cell area    1.94%       1% to 2%
reach from any logic cell 50.89 µm    at most 30 µm
========================= =========== ===============

The reach is missed.
The top's logic lies along about 4,400 µm of margins and channels, 6 to 36 µm wide, and repairs put buffers along all of them; a cover of release 1.1's final logic within 30 µm takes 71 clusters, about 3.4% of the cell area.
Four placements were tried (``runs/spares-1.2.rst``), and the committed one reaches 48.1 to 50.9 µm within the budget, by how the repairs place the top's buffers.

Checks
------

``flow/check_floorplan.tcl`` holds the placed layout to ``flow/mte_top/targets.tcl``: the outline's corners, utilization over the core polygon, each partition's place and orientation, the keep-outs, the edge of every pin (the two inner edges included), the layers of signals, clocks and supplies, and the top's own scan chains 16 and 17.
