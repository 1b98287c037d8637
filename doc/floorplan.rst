Talsi-MTE floorplan
===================

The channel partition ``mte_channel`` is hardened once and placed eight times in the top level, whose floorplan is derived in ``doc/floorplan_top.rst``.
This document derives the partition's outline, macro places, pins, power grid and routing channels.
Coordinates are in µm from the lower-left corner of the partition in R0.

Outline
-------

============================ ================================================
Item                         Value
============================ ================================================
Die                          157.248 x 138.240
Core                         (2.160, 2.160) to (155.088, 136.080)
Core area                    20,480 µm²
Rows                         496 rows of 2,832 sites (``asap7sc7p5t``)
Signal layers                M2 to M6
Supply pins                  M6 straps
============================ ================================================

The core is sized for a utilization of 53% on the routed layout, counted as standard cells (fill and decap excluded), taps and macros over the core area.
Scan flip-flops, repair buffers and the clock tree are taken to add a fifth to the synthesized cell area, so the core area is

.. math::

   A_{core} = \frac{1.2 \, A_{cells} + A_{taps} + A_{macros}}{0.53}

============================ =========== ==========================================
Term                         µm²         Source
============================ =========== ==========================================
``A_cells``                  3,316       synthesized netlist, 24,101 cells
``A_taps``                   86          2,942 taps and end caps
``A_macros``                 6,554       4 x 16.72 x 84.0 and 4 x 8.36 x 28.0
``A_core``                   20,036      formula above
============================ =========== ==========================================

The height is set by the macros.
The core holds the 84.0 µm mask memories, an 8.64 µm channel above them, the 28.0 µm count memories and a 13.28 µm strip of rows along the north edge, 133.92 µm in all.
The width then follows from the area, 149.61 µm of core, and with the margins was first rounded to the nearest step of the die width below, 153.792 µm.
On that outline the first routed layout read 54.2%, because the cells grew by 28% from synthesis to routing, not by the fifth that the formula allows, mostly through hold buffers at the memory inputs.
The die was therefore widened by four steps to 160.704 µm, which read 52.1% on the routed layout of the second sign-off (``runs/channel-second-signoff.rst``) and 51.6% at release 1.0.
From release 1.1 the scan chains are stitched again in the order of the clock tree's leaves, which cut the partition's hold buffers from 1,279 to under 1,000, and the width was derived again in whole steps from the cells that remain (``runs/hold-buffers-1.1.rst``).
On the 160.704 µm outline the routed layout then read 51.5%.
Three steps narrower, at 155.520 µm, it would read about 53.3%, but there the global route left six gcell edges between the count memories one track over capacity.
Two steps narrower, at 157.248 µm, it reads 52.7% on the routed layout of the release 1.1 run (``runs/release-1.1.rst``), the closest to 53% that a routed whole step gives; there three edges over the counter columns came out one track short at the M6 adjustment of 0.15, so M6 is adjusted by 0.10 in global routing (``flow/mte_channel/route.tcl``).
The floorplan stage prints the expected figure again for each new netlist.
The die width is a whole number of 1.728 µm steps and the height of 8.64 µm steps, so the outline is a whole number of sites and rows, and of the M4 to M7 track pitches, for the copies that the top level mirrors.
The core keeps 2.16 µm from the die edge on every side, the least distance that is a whole number of rows and of the M4 pitch, so the macros along the south edge start on an M4 track.

Macros
------

The four mask memories ``fakeram_256x128`` have all their signal pins on one edge, on M4, 267 pins on 84 µm.
They stand on the south edge as two mirrored pairs, and the pins of each pair face a shared column of bank logic.
The inner memories of the two pairs stand back to back in the middle of the partition, so the two bank columns are of equal width (43.02 µm).
Column A serves banks 0 and 1 and column B serves banks 2 and 3, which matches the bank of column ``c`` being ``c mod 4``.

The four count memories ``fakeregfile_64x64`` repeat the pattern above the spine, around the counter.
Count memory ``k`` holds regions ``4k`` to ``4k+3``, so the counter's adders split into two halves, one in each counter column between a facing pair.
The counter columns are 19.44 µm wide, so that the rows between two halos are longer than 14 µm and get taps.

==================================== ===================== ====== ================= ===============
Instance                             Cell                  Orient Lower left        Pins face
==================================== ===================== ====== ================= ===============
``g_bank[0].u_bank.u_ram.u_macro``   ``fakeram_256x128``   MY     (2.160, 2.160)    east, column A
``g_bank[1].u_bank.u_ram.u_macro``   ``fakeram_256x128``   R0     (61.904, 2.160)   west, column A
``g_bank[2].u_bank.u_ram.u_macro``   ``fakeram_256x128``   MY     (78.624, 2.160)   east, column B
``g_bank[3].u_bank.u_ram.u_macro``   ``fakeram_256x128``   R0     (138.368, 2.160)  west, column B
``u_counter.g_ram[0].u_ram.u_macro`` ``fakeregfile_64x64`` MY     (42.464, 94.800)  east, counter A
``u_counter.g_ram[1].u_ram.u_macro`` ``fakeregfile_64x64`` R0     (70.264, 94.800)  west, counter A
``u_counter.g_ram[2].u_ram.u_macro`` ``fakeregfile_64x64`` MY     (78.624, 94.800)  east, counter B
``u_counter.g_ram[3].u_ram.u_macro`` ``fakeregfile_64x64`` R0     (106.424, 94.800) west, counter B
==================================== ===================== ====== ================= ===============

The floorplan script finds the memories by cell name and places them in the order of their instance names, so bank ``b`` and count memory ``k`` always take the places above.
Every macro is on the manufacturing grid, and its lower edge lies on a multiple of 2.16 µm, so its M4 pins fall on M4 tracks.
The mask memories are flush with the south core edge, and the outer two with the west and east core edges, so no short row piece is left beside them.

Keep-outs and taps
------------------

Each macro has a keep-out of 2.16 µm on every side.
No rows are made within it, and a placement blockage over the macro and its keep-out tells the placer.
The keep-out gives the router room to reach the memory pins, and the bank columns leave room beside them for the hold buffers that the memories' 50 ps hold time needs.
Tap cells (``TAPCELL_ASAP7_75t_L``) stand at both ends of each row piece and at most 50 µm apart along it, so no cell is more than 25 µm from a tap in its own row, within the kit's 30 µm.

Pins
----

Pins are placed by name pattern on routing tracks, 0.384 µm (eight M5 or M4 tracks) apart, in bus order.

============ ===== =============================================== ==================================
Edge         Layer Ports                                           Place
============ ===== =============================================== ==================================
north        M5    ``replay_data``, ``replay_first``,               x 67.88 to 76.72
                   ``replay_last``, ``replay_ready``,
                   ``replay_valid``
north        M5    ``core_rst_n``, ``scan_en``, ``clk``,            x 77.87 to 79.41, ``clk`` at 78.64
                   ``scan_in[0]``, ``scan_out[0]``
north        M5    ``hit_valid``, ``hit_mask``                      x 80.17 to 103.21
west         M4    ``ring_in_addr``, ``ring_in_data``,              y 96.97 to 116.94
                   ``ring_in_hop``, ``ring_in_kind``,
                   ``ring_in_valid``
west         M4    ``ring_clk``, ``ring_rst_n``, ``scan_in[1]``     y 118.86 to 119.63
east         M4    ``ring_out_*``                                   y 96.97 to 116.94
east         M4    ``scan_out[1]``                                  y 119.63
============ ===== =============================================== ==================================

The north edge is the interface to the top's replay and hit stages, and the clock enters in its middle, above the spine, so the tree reaches both bank columns and the counter at similar lengths.
Replay inputs lie west of the clock and hit outputs east of it.
Each ``ring_out`` bit stands at the same height as its ``ring_in`` bit, so a flit crosses between neighbouring partitions on one track whichever way the top mirrors them.
The ring pins lie beside the count memories, above the mask memories, whose M1 to M4 obstructions reach the west and east core edges.
Chain 1 runs on ``ring_clk``, so its ports sit with the ring pins, and chain 0 on ``clk`` has its ports beside the clock.

Power grid
----------

============================ ====== ======== ========== ========= ======================================
Grid                         Layer  Width    Spacing    Pitch     Use
============================ ====== ======== ========== ========= ======================================
core                         M1     0.018               0.54      rails on the rows
core                         M2     0.018               0.54      rails on the rows
core                         M5     0.120    0.072      2.16      straps, VDD and VSS
core                         M6     0.288    0.096      4.32      straps, supply pins of the partition
mask memories                M5     0.120    0.072      1.08      straps over the M4 supply bars
count memories               M5     0.120    0.072      1.08      straps over the M4 supply bars
============================ ====== ======== ========== ========= ======================================

The grid ends on M6, and every M6 strap is a supply pin, which the top level reaches from M7.
The memories' supply pins are M4 bars across the macro, so each macro has a grid of M5 straps that covers its supply bars alone and joins them to M4 below and M6 above.
The straps of these grids start 0.54 µm (mask memories) and 0.20 µm (count memories) into the supply bars, so that no strap ends half over a bar.
The core M5 straps stop at the macros' keep-outs, and the M6 straps run across the macros.

The partition may drop 0.5% of the supply, with 3.5 mW in each mask memory and 1.5 mW in each count memory.
An estimate on the placed design of the 153.792 µm outline at TT (0.70 V), with these macro powers and a switching activity of 0.2 on the cells, gives 34.1 mW in all and these drops from the M6 straps:

============================================== =========
Where                                          Drop
============================================== =========
memories                                       0.06%
cells, except clock gates                      0.39%
clock gates that drive a whole gated clock     0.55%
============================================== =========

The clock gates are point loads until the tree is built, which spreads their load over the tree's buffers.
The M5 pitch of 2.16 µm halves the rail length of the 4.32 µm pitch, which gave 0.81% at the same place.

Routing channels
----------------

The table counts, on the 153.792 µm outline, the nets that the global router takes across each cut, against the tracks of the layer that are neither under a supply strap nor over a macro.
Columns A and B are cut along the top of the mask memories, the spine through count memory 1, the north band beside the count memories, the counter columns halfway up, and the pin edges of mask memories 0 and 1 inside their keep-outs.
The busiest cut, across the counter columns, uses half of its M3 tracks.

===================== ===== ====== ===== ==== ===
Cut                   Layer Tracks Free  Nets Use
===================== ===== ====== ===== ==== ===
column A, y 87.2      M3    1,147  1,088 336  31%
column A, y 87.2      M5    860    727   160  22%
column B, y 87.2      M3    1,147  1,088 300  28%
column B, y 87.2      M5    860    727   102  14%
spine, x 76.5         M2    1,386  522   116  22%
spine, x 76.5         M4    1,040  457   108  24%
spine, x 76.5         M6    780    659   256  39%
north west, x 30      M2    1,386  1,109 120  11%
north west, x 30      M4    1,040  1,040 163  16%
north west, x 30      M6    780    659   69   10%
north east, x 122     M2    1,386  1,109 281  25%
north east, x 122     M4    1,040  1,040 216  21%
north east, x 122     M6    780    659   88   13%
counter A, y 108      M3    540    516   261  51%
counter A, y 108      M5    405    342   134  39%
counter B, y 108      M3    540    516   251  49%
counter B, y 108      M5    404    345   134  39%
memory 0 pins, x 19.5 M4    1,750  1,750 248  14%
memory 0 pins, x 19.5 M6    1,312  1,092 62   6%
memory 1 pins, x 59.5 M4    1,750  1,750 293  17%
memory 1 pins, x 59.5 M6    1,312  1,092 159  15%
===================== ===== ====== ===== ==== ===

Scan
----

Each flip-flop is replaced by its scan twin once the floorplan is made (``flow/scan_swap.tcl``).
The netlist uses ``DFFHQNx1`` to ``DFFHQNx3``, whose twins ``SDFHx1`` to ``SDFHx3`` have the same QN output for ``SE`` low, so the logic is kept as it is.
A flop with a Q output would get ``SDFHx4`` and an inverter back to its Q net, and a flop with an asynchronous set or reset stops the script, since no scan flop has one.
``SE`` joins the ``scan_en`` port, which the clock gates' test enables already use.

The chains are stitched after a first global placement (``flow/scan_stitch.tcl``), one for each clock:

======= ============ ================== =======================
Chain   Clock        Ports              Flip-flops
======= ============ ================== =======================
0       ``clk``      ``scan_in[0]``,    4,591
                     ``scan_out[0]``
1       ``ring_clk`` ``scan_in[1]``,    257
                     ``scan_out[1]``
======= ============ ================== =======================

A flop's clock is found by tracing its clock pin back through buffers and clock gates to a port.
The chain visits the flops in a serpentine over horizontal bands, starting at the band nearest its input port.
The band height is the root of three times the core area over the number of flops, which balances the steps along a band against those across it.
Since ``SDFH`` has only QN, the data inverts at each flop along a chain.
The two stages of each synchronizer (``mte_sync``, named by their ``meta`` first stage) are stitched as a pair, first stage then second, so the first stage feeds only its second stage and no chain ends on it.
The tie that held each ``scan_out`` low in the RTL is removed, and a buffer from the chain's last flop drives the port.

Spare cells
-----------

The partition carries 48 clusters of spare cells in its base layers, so that a later fix can be made in metal alone (``flow/spares.tcl``).
The mix follows the functions that the partition's logic uses most, counted in release 1.1's final netlist, and what a fix in its units would likely need: a count of the counter or the scaler needs XOR and carry terms, a compare in the raster or the bank queues NAND, NOR and AND-OR terms, and a control fix in the station or the admission logic a register and a select.

===== ============ ===== ===========================================================================
Kind  Cell         Count Use
===== ============ ===== ===========================================================================
inv   INVx2        2     the most common cell (6,650 in release 1.1); a pair restores polarity or adds delay
buf   BUFx4f       2     the next most common (about 3,500); drives a moved or lengthened net
nand2 NAND2x1      1     gates an enable or a valid flag
nor2  NOR2x1       1     the same for active-low terms
aoi21 AOI21x1      1     an extra term in a condition, inverted
oai21 OAI21x1      1     the same in product-of-sums form
ao21  AO21x1       1     the most common complex gate after AO32 (910); adds a term without inversion
xor2  XOR2x2       1     counts, compares and parity (719)
xnor2 XNOR2x2      1     equality compares (630)
sel2  AO22x1       1     a 2:1 select, with an inverter of the cluster for the select's complement
dff   SDFHx1       1     the scan flip-flop of the design, for an added or retimed register
tie   TIELOx1      1     holds every input of the cluster low
===== ============ ===== ===========================================================================

The kit has no multiplexer cell, so the select is an AND-OR gate.
The gates are of the sizes that repair uses, since the flow's dont-use list bars the weaker ones, and XOR2x2 and XNOR2x2 are smaller than the x1 sizes in this kit.
A cluster stands in two rows, 3.240 µm wide, and takes 1.706 µm².

Every input of a cluster, the flip-flop's clock, scan enable and scan input included, is tied to the cluster's net ``spare_cNN_lo`` from its tie cell, and every output is left open.
The spare flip-flops are therefore on no clock tree and no scan chain, and the scan check accepts a flip-flop off the chains only where it is a spare tied in this way.
Gates, tie cells and tie nets are dont_touch from insertion, so that no repair resizes, buffers or removes them.
The flip-flops become dont_touch once the tree is built, because the tree builder stops at a dont_touch flip-flop.
Instances are named ``spare_cNN_<kind>_<index>`` (``spare_c07_nand2_0``) and the tie cell ``spare_cNN_tie``, where NN numbers the clusters from the south-west corner by rows.

The clusters go in at the place stage, after setup repair and before legalization.
Their sites lie on a lattice of every eighth row and every 40th site, 2.16 µm in both directions, where a cluster fits in two rows clear of taps and of the macros' halos.
The plan covers every row: sites are added, greedily, until each 2 µm bin of the rows lies within the planned reach of a cluster, starting at 16.5 µm and growing by 0.5 µm until 48 clusters suffice, and each cluster then moves within 12 µm to the site that shortens its farthest reach.
The clusters are placed firm, so that legalization moves the logic around them.
Covering the rows rather than the placed logic keeps the cells that later stages add within reach (``runs/spares-1.2.rst``).

On the layout built from commit 0e5cb9f (``runs/spares-1.2.rst``), and the same on release 1.2, commit 5b07549 (``runs/release-1.2.rst``):

================================ =========== =================
Figure                           Value       Target
================================ =========== =================
clusters                         48          --
spare cells                      672         --
spare area                       81.88 µm²   --
share of the cell area           1.94%       1% to 2%
reach from any logic cell        17.55 µm    at most 20 µm
utilization without the spares   52.6%       at most 53%
utilization with the spares      53.0%       at most 54.0%
================================ =========== =================

The 2% budget allows 49 clusters, and the flow stops at 48 (``flow/mte_channel/targets.tcl``).
``make spares-mte_channel`` checks every cluster's cells, the reach and the share, and ``make targets-mte_channel`` the utilization.

Timing views
------------

The partition's abstract (``mte_channel.lef``) and one Liberty view for each of SS, FF and TT (``mte_channel_ss.lib`` and so on) are written from the final, routed layout with extracted parasitics into ``build/mte_channel/views/`` (``flow/views.tcl``), together with the SPEF of each corner.
Each corner is written in a session of its own with only that corner's libraries, so that no view takes another corner's clock-to-output.
The constraints are read without their ``set_driving_cell`` lines, which would add the driver's delay to every arc of the view.
The scan enable is left free, so the views hold the scan arcs as well as the functional ones.
The abstract blocks M1 to M6 over the whole partition and has the signal pins on M4 and M5 and the supply pins on M6.

Checks
------

``flow/check_floorplan.tcl`` reads a layout of the partition with the kit and holds it to the numbers in ``flow/mte_channel/targets.tcl``.
It checks the outline and a utilization between 50% and 56%, the count, orientation and grid of the macros, that no cell lies within a keep-out, the edge of every pin, the routing layers of the flow and of the layout, and that each chain runs from its input to its output port on one clock, past every flop but the spare flops, whose clock, enable and scan input must be tied, and keeps each synchronizer's stages together.
