Hold buffers and the top's clock slew
=====================================

Two findings on the second sign-off layouts: the partition's cells grew 28% from synthesis to routing, mostly in hold buffers, and the top's own timing report read 58.8 ps of clock slew at SS against the 60 ps limit.
The experiments below ran the committed layout scripts on the second sign-off's placed layouts, with the changes named, in scratch checkouts.
The resulting scripts are those of commit b511e1a, whose clean-checkout run is ``clean-signoff.rst``.

Hold buffers in the partition
-----------------------------

``make hold-buffers-mte_channel`` (``flow/report_hold_buffers.tcl``) follows each hold buffer through its chain and any logic after it to the endpoints that it delays, and names the stage whose netlist first holds it.
On the second sign-off layout it counted 2,390 hold buffers:

============================= ======================= ======================= ===================
Endpoints delayed             Second sign-off         Hold repair of the ends Worst hold at FF,
                              (cts / route / eco)     under the margin only   after (ps)
============================= ======================= ======================= ===================
scan inputs (``SI``)          328 / 124 / 599         328 / 21 / 16           10.7
SRAM inputs                   735 / 234 / 136         733 / 2 / 8             10.6
register data inputs (``D``)  9 / 21 / 13             9 / 1 / 0               16.3
several kinds at once         161 / 14 / 7            161 / 0 / 0             11.2
output ports                  0 / 6 / 3               0 / 0 / 0               --
total                         2,390 (194.4 µm²)       1,279 (101.8 µm²)
============================= ======================= ======================= ===================

The endpoints that the buffers serve are all timed by sign-off for hold.
The scan inputs are checked in both modes, since the scan flops' ``SI`` hold arcs hold whatever the enable, and a direct ``QN`` to ``SI`` link of neighbouring flops meets the 8 ps hold uncertainty plus the aging derate of the capture clock with only its clock-to-output delay.
The SRAMs ask 50 ps of hold at every input and every corner, and a write-data register beside its SRAM, clocked at the same depth, gives only its clock-to-output delay (about 30 ps at FF) and a gate or two.
The crossings between ``clk`` and ``ring_clk`` have no hold check in the constraints or in sign-off, and no buffer was inserted for them.

The excess came from the repair, not from the endpoints.
The eco stage reported two endpoints under its 10 ps margin and inserted 759 buffers, and the route stage 392 for 19 endpoints, because hold repair also pads endpoints that meet the margin narrowly unless told to keep nothing in hand there.
The route stage's repair and the eco stage's hook now pad only the endpoints under the margin (``-hold_missed_only``).
The tree stage still repairs with its placement estimates and keeps its padding there: the route stage's 10.0 ps of hold on global routes read 5.9 ps on the extraction that followed.

A margin of 14 ps in the eco stage in place of 10 added 415 buffers for about 4 ps more slack, which no check asks for.
The 10 ps margin covers the 1.6 ps by which sign-off read hold worse than the eco stage's extraction, and the few ps by which a partition's hold can read worse in flat timing.

The clock arrival at the SRAMs was tried too.
Clocking each SRAM one tree level above the registers that feed it cut the tree stage's hold buffers from 1,050 to 568, but hung the SRAM's clock buffer on a net that spans half the partition, and the clock slew at the SRAMs read 74 to 99 ps at placement against the 60 ps limit; two levels up, 388 buffers and up to 124 ps.
Moving the SRAM's clock buffer next to the tree buffer that it branches from put the long wire on its own output, and the slew at the SRAM pins read 70 to 99 ps.
The SRAMs therefore stay clocked at the depth of the registers.

=============================== ================== ===================== =====================
Figure                          Second sign-off    Experiment, eco 10 ps Clean-checkout run
=============================== ================== ===================== =====================
hold buffers                    2,390              1,279                 see ``clean-signoff.rst``
placed cells                    29,857             28,746
setup slack, eco stage, SS      +59.2 ps           +59.6 ps
hold slack, eco stage, FF       +12.2 ps           +10.1 ps
setup, sign-off ``slack``, SS   +66.4 ps           +67.5 ps
hold, sign-off ``slack``, FF    +12.1 ps           +8.5 ps
=============================== ================== ===================== =====================

The experiment's sign-off figures are from ``signoff run --only slack,electrical`` on the experiment's layout, which passed.

Clock slew at the top
---------------------

The worst clock pin at SS was ``clkbuf_2_0_0_ring_clk/A`` at 58.8 ps, at the end of a 139 um trunk piece behind a ``BUFx24``, and the next was ``clkbuf_9_5_0_clk/A`` at 57.7 ps, 100 um behind a ``BUFx12f``.
No rows lie under the partitions, so the tree builder could not keep its 100 um spacing (``CTS-0945``, cells up to 139 um apart) and left such pieces across the channels' corners.
The wire's resistance sets most of their slew.

Three remedies were tried on the top's placed layout:

============================================================== =================== ==========================
Change                                                         Worst clock slew    Setup at the eco stage
============================================================== =================== ==========================
none (second sign-off)                                         58.8 ps             +54.9 ps
double-width rule on every trunk net                           99.4 ps             --
drivers of pieces over 90 um made ``BUFx24``                   52.0 ps             +34.3 ps
a ``BUFx16f`` driver over 95 um, a repeater over 120 um        55.9 ps             +57.3 ps
a repeater at the corner of every piece over 95 um             46.6 ps             +51.2 ps
============================================================== =================== ==========================

The router wrote the double-width wires at the default width (as taper) and detoured them, so the rule was dropped.
A stronger driver loads the net above it and moves its branch's latency, which took 20 ps from the replay input paths of ``g_link[2]``, and helped little where the wire dominates.

Commit 1d5f74a put a ``BUFx24`` repeater at the corner of every trunk piece over 95 um.
In its clean-checkout run (``clean-signoff.rst``) the tree of that build had five such pieces on ``clk`` and three on ``ring_clk``.
The repeaters on ``clk`` made five branches later than the rest, and the top's registers spread from 493 to 540 ps at SS where the tree had built them within 12 ps.
Hold repair then padded the replay inputs, whose registers were clocked 80 ps before the port reference, with up to twelve buffers a path, and the top's own setup at SS fell to +14.7 ps (flat timing +15.2 ps), with 3,166 hold buffers.
The worst clock slew was 48.6 ps.

From commit b511e1a only trunk pieces of ``ring_clk`` get a repeater, since a slower ``ring_clk`` branch costs nothing at 10 ns, and ``clk`` keeps its tree as built.
On the same placed top, that gave:

=============================================== ================== ===================
Figure, top on the placement of 1d5f74a         Repeaters on both  ``ring_clk`` only
=============================================== ================== ===================
top registers of ``clk`` at SS, after the tree  493 to 540 ps      482 to 494 ps
setup slack, eco stage, SS                      +28.0 ps           +84.4 ps
hold slack, eco stage, FF                       +10.0 ps           +11.6 ps
worst clock slew, SS                            48.6 ps            50.9 ps
=============================================== ================== ===================

The worst clock slew is then on ``clk`` pieces of about 100 um, which no longer carry a repeater, and the margin to the 60 ps limit is 9 ps.
The figures of the released layout are in ``clean-signoff.rst``.
