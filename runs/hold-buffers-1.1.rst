Hold buffers of release 1.1
===========================

Release 1.0 carried 12,875 hold buffers over its nine levels, 5.2% of their placed cells (``clean-signoff.rst``): 2,643 at the top and 1,279 in each copy of the partition.
This record traces them to their causes, gives the changes tried at each cause with their figures, and the flow that release 1.1 keeps.
Every experiment ran the committed layout scripts of its day, with the change named, on a placed layout from the same flow, in a scratch copy of the checkout, with four threads; the figures of the release itself, from the run of ``release-1.1.rst``, are in the last section.
``make hold-buffers-<level>`` (``flow/report_hold_buffers.tcl``) counts the buffers of a final layout by the kind of endpoint that they delay and by the stage that added them, and from 1.1 it counts the inputs' delay cells (``hold_port``) with the repair's own (``hold``).

The top at release 1.0
----------------------

=============================== ===== ===== === ===== ================
Endpoints delayed               cts   route eco All   Worst hold at FF
=============================== ===== ===== === ===== ================
register data inputs (``D``)    1,096 858   1   1,955 11.7 ps
register scan inputs (``SI``)   68    587   0   655   13.6 ps
output ports                    4     12    0   16    68.1 ps
several kinds                   7     9     0   16    25.8 ps
partition ``core_rst_n``        0     1     0   1     34.4 ps
all                             1,175 1,467 1   2,643 (216.6 µm²)
=============================== ===== ===== === ===== ================

The top's tree stage was run again on the release's placed layout up to its hold repair, and every endpoint under the 6 ps margin was listed with its worst hold path (``report_checks -path_delay min``).
Of the 472 endpoints, 331 were replay inputs into the ``u_replay_in`` skid buffers and about 100 were ring host inputs into ``u_ring_ctrl``; the rest were register to register links, most of them scan links, at -14 ps and better.

======================================== ========= ====== ========== ========== =========
Class                                    Endpoints Corner Launch, ps Capture,   Worst
                                                          (early)    ps (late)  slack, ps
======================================== ========= ====== ========== ========== =========
replay inputs to ``u_replay_in``         331       SS, FF 441 / 278  528 / 337  -61.1
ring host inputs to ``u_ring_ctrl``      ~100      SS, FF 499 / 316  593 / 374  -40.5
register to register, mostly scan links  ~40       FF     ~280       ~335       -13.9
======================================== ========= ====== ========== ========== =========

The launch of an input is the early arrival of the port's reference register, which ``at_mean_arrival`` picks at the mean of the tree, and the capture is the late arrival of the register that takes the input.
A port path has no common clock path to credit, so the early and late derates of the whole tree, 0.95 and 1.10 on cell delays and 0.95 and 1.05 on wires, fall on it in full: on the top's tree of about 480 ps at SS that is about 70 ps, and about 45 ps at FF, before the 8 ps of hold uncertainty.
The skew of the capturing registers against the reference added about 16 ps at SS.
Partition outputs into top registers, and top registers into partition inputs, were not among the endpoints under the margin: the top's tree puts its registers at the partitions' mean insertion (484.5 ps against 489.5 ps at SS in the release's tree stage), and those paths take the common clock path's credit.

The route stage then added 1,458 buffers on 683 endpoints, because its hold repair worked to a 16 ps margin with the default padding of endpoints that met it narrowly.

The partition at release 1.0
----------------------------

=============================== ===== ===== === =====
Endpoints delayed               cts   route eco All
=============================== ===== ===== === =====
SRAM inputs                     736   2     5   743
register scan inputs (``SI``)   328   21    16  365
register data inputs (``D``)    9     1     0   10
several kinds                   161   0     0   161
all                             1,234 24    21  1,279 (101.8 µm²)
=============================== ===== ===== === =====

The partition's tree stage was run again up to its hold repair.
Of the 687 endpoints under its 10 ps margin, 357 were SRAM inputs (worst -13.8 ps at FF) and about 330 were register inputs, most of them scan inputs, with a launch at about 119 ps and a capture at about 147 ps at FF and a common-path credit of only 8.7 to 12.7 ps.
Chains are stitched by location before the tree exists, and neighbouring flops on two leaves meet the derates of every level below their common buffer.
The SRAMs ask 50 ps of hold at every input, against about 30 ps of clock-to-output from a register at the SRAM's clock depth.

Changes tried
-------------

Top, on the placed layout of release 1.0 (partitions 160.704 µm wide):

============================================================================ ======== =========== ==============
Change                                                                       Hold     Setup at SS Kept
                                                                             buffers
============================================================================ ======== =========== ==============
route stage: margin 10 ps, only the ends under it                            1,294    +66.2 eco,  yes
                                                                                      +69.3 own
and each input's own net delayed by buffers before the other ends            1,136    +84.1 s/o   the idea
and setup kept at 100 ps in the route stage                                  1,169    +104.6 eco  yes
============================================================================ ======== =========== ==============

Top, on the placed layout of the narrower outline (partitions 157.248 µm, scan chains by leaf, the partition's route stage at a 10 ps setup margin); each row starts from the row that it names:

=== ============================================================================ ======== =========== =========== ====
Run Change                                                                       Hold     Setup at SS Clock slew  Kept
                                                                                 buffers              at SS
=== ============================================================================ ======== =========== =========== ====
D   inputs' nets by buffers (margin 6 ps, floor 60 ps), route setup 100          1,677    +76.0 own   47.5        no
4   D with route setup 10                                                        1,614    +15.5 eco   --          no
5   4, inputs' nets only where their setup exceeds 250 ps, margin 10 ps          1,593    +60.0 eco   --          no
6   5 with the delay cell ``HB4xp67`` where over 25 ps is missing                929      +30.3 eco   --          cell
8   6, hold repair keeping 80 ps of setup where it adds a cell                   930      +82.2 s/o   54.7        yes
9   8, the ends of a setup path delayed on their own branches                    946      +83.6 s/o   55.6        no
10  9, setup after the cell's own delay held to the floors                       992      +80.7 eco   55.1        no
11  10, ring clock: a repeater for every load over 85 um                         940      +71.6 eco   49.9        yes
13  10 with a net floor of 150 ps                                                981      +69.7 eco   63.9        no
12  11 with a net floor of 150 ps                                                897      +70.9 eco   --          no
14  11, nets for the ends with setup under 250 ps, the rest at their pins        1,084    +70.5 eco   51.7        no
15  11, an end at its pin where its setup exceeds the net's                      1,086    +64.3 eco   52.2        no
16  15, each end assigned to the input that starts its worst hold path, nets     1,000    +71.7 eco   48.8        yes
    before ends
17  16 with setup kept at 100 ps in the route stage                              1,028    +94.7 eco,  50.8        yes
                                                                                          +95.1 own
18  16 with setup kept at 50 ps in the route stage                               1,025    +87.0 eco   --          no
19  16 with setup kept at 60 ps in the eco stage alone                           1,000    +71.7 eco   --          no
=== ============================================================================ ======== =========== =========== ====

``eco`` is the eco stage's own figure on its extraction, ``own`` the project's timing report at SS, ``s/o`` ``signoff run --only slack``, and the clock slew that of the project's timing report at SS; ``--`` was not read.
The valid input of each replay link drives the enable of its skid buffer, 22 data registers, and that path is both the top's setup path at SS and a hold path at FF of the same registers.
Delay added to it for hold at FF costs it about twice as much at SS, so every buffer that the repair put on it, in front of the shared enable or before a data register, came off the top's setup; the flow therefore delays the inputs where their setup has room, lets the repair keep 80 ps of setup where it adds a cell, and keeps 100 ps of setup in the route stage.
With one repeater a net, the ring clock's second load at 98 um read 55.6 ps, and in another run 63.9 ps, at SS once routed; a repeater for each load over 85 um kept it at 50.8 ps.

Partition, on the placed layout of release 1.0 (160.704 µm):

============================================================================ ======== =========== ==============
Change                                                                       Hold     Setup at SS Kept
                                                                             buffers,
                                                                             tree
                                                                             stage
============================================================================ ======== =========== ==============
none (release 1.0 flow)                                                      1,206    +59.6 eco
scan chains stitched again leaf by leaf after the tree                       848      +61.8 eco   yes
and each SRAM clocked from the leaf that clocks most of its launching        967      --          no
registers, in place of the nearest leaf
============================================================================ ======== =========== ==============

Leaf by leaf, 4,458 of chain 0's 4,590 links and 249 of chain 1's 256 stay within one leaf, and the scan-input buffers fell from 365 to 19; the chains keep their ports and their first and last flops, which stand next to the ports.
A first version that did not keep the last flop left the partitions' scan outputs far from their pins, and the top's tree stage then read -60 ps on the scan paths into the partitions, which its flow session times at 1 ns.
For the SRAMs, the leaf that clocks most of a count memory's launching registers clocked only 14 to 16 of its 58 to 62, and no launching register of a mask memory was found within three cells of its pins (they stand behind clock gates), so the tree stage's hold buffers rose by 119.
Clocking the SRAMs earlier, one or two tree levels up, was tried for release 1.0 and broke the clock slew limit (``hold-buffers-and-clock-slew.rst``), so the SRAM inputs keep their buffers: their 50 ps of hold against about 30 ps of clock-to-output is the remaining cause, and no change at it was found that holds the clock slew.

Partition outline
-----------------

On the release 1.0 outline the partition read 51.5% with the scan order by leaf (``Design area 10,786 um^2``).
Three die-width steps narrower, 155.520 µm, would read about 53.3%; there the global route left six gcell edges between the count memories one track over capacity, and the tree stage added 1,065 hold buffers, so that outline was dropped.
Two steps narrower, 157.248 µm, reads about 52.7%; three gcell edges over the counter columns came out one track short on M6 at its adjustment of 0.15, and at 0.10 the layout routed clean.
With the partition's route stage keeping 60 ps of setup in place of 10, its setup at SS went from +51.8 to +92.5 ps on its own extraction with 954 hold buffers in place of 953.

Kept for release 1.1
--------------------

- Both levels: the scan chains are stitched again after the tree, leaf by leaf (``flow/scan_order.tcl``).
- Top, tree stage: each input's ends are delayed first, on the input's own net or at their own pin (``pad_input_hold`` in ``flow/ports.tcl``), with ``HB4xp67`` and ``BUFx2``; hold repair keeps 80 ps of setup where it adds a cell; every ring-clock load over 85 um gets a repeater.
- Top, route stage: setup kept at 100 ps; hold repair at 10 ps, only the ends under it, keeping 80 ps of setup.
- Partition: 157.248 µm wide, M6 adjusted by 0.10 in global routing, setup kept at 60 ps in the route stage.
- Both levels: every switching input gets a buffer of its own (``buffer_inputs`` in ``flow/clock_tree.tcl``).
  The runs above left an input that met a buffer or inverter of the netlist to it, and on the 157.248 µm outline repair sized such an inverter at ``replay_data[10]`` up to ``INVx5``, 7.6 fF on the port; the partition's view then read that input 6.58 ps more setup than its layout at SS, past the hand-off's 5 ps bound, and the view read-back failed.
  With the buffers, the working build gave 958 repair hold buffers in the partition and 638 hold cells at the top (428 of them on the inputs), with +82.9 and +113.8 ps of setup at SS on the eco stages' extraction.
- Both levels: synthesis and the repairs leave the full adder ``FAx1`` out, since the timing-model writer leaves out its carry-to-sum arc (``partition-view-read-back.rst``).
  The working build then gave 936 hold buffers in the partition and 763 hold cells at the top (471 on the inputs), with +103.4 and +139.1 ps of setup at SS on the eco stages' extraction.

Release 1.1 against release 1.0
-------------------------------

These are the counts of ``make hold-buffers-<level>`` in the clean-checkout run of release commit 8400e74 (``release-1.1.rst``), endpoint slacks at FF in ``func`` on the final extraction; the release 1.0 columns are those of the tables above.
At the top, the tree stage's 555 data-input cells hold the 471 delay cells that ``pad_input_hold`` puts on the inputs (358 ``BUFx2`` and 113 ``HB4xp67``) and 84 of the repair's own; the counts by instance name are read from the final DEF.

The top:

============================= ======= ========= ======= ======= ======= ========= ======= ======= ====================
Endpoints delayed             1.0 cts 1.0 route 1.0 eco 1.0 all 1.1 cts 1.1 route 1.1 eco 1.1 all 1.1 worst hold at FF
============================= ======= ========= ======= ======= ======= ========= ======= ======= ====================
register data inputs (``D``)  1,096   858       1       1,955   555     91        61      707     10.1 ps
register scan inputs (``SI``) 68      587       0       655     24      23        6       53      12.1 ps
output ports                  4       12        0       16      0       0         0       0       --
several kinds                 7       9         0       16      3       0         0       3       28.3 ps
partition ``core_rst_n``      0       1         0       1       0       0         0       0       --
all                           1,175   1,467     1       2,643   582     114       67      763     --
area, µm²                                               216.6                             62.0
============================= ======= ========= ======= ======= ======= ========= ======= ======= ====================

The partition, one copy:

============================= ======= ========= ======= ======= ======= ========= ======= ======= ====================
Endpoints delayed             1.0 cts 1.0 route 1.0 eco 1.0 all 1.1 cts 1.1 route 1.1 eco 1.1 all 1.1 worst hold at FF
============================= ======= ========= ======= ======= ======= ========= ======= ======= ====================
SRAM inputs                   736     2         5       743     716     0         0       716     10.5 ps
register scan inputs (``SI``) 328     21        16      365     8       2         1       11      13.1 ps
register data inputs (``D``)  9       1         0       10      3       2         0       5       15.8 ps
several kinds                 161     0         0       161     204     0         0       204     13.5 ps
all                           1,234   24        21      1,279   931     4         1       936     --
area, µm²                                               101.8                             77.5
============================= ======= ========= ======= ======= ======= ========= ======= ======= ====================

The SRAM inputs of 1.1 are 260 before mask-memory write data, 10 before mask-memory addresses, 402 before count-memory write data, 42 before count-memory addresses and 2 before other count-memory inputs.
Over the nine levels the hold buffers fell from 12,875 (8 x 1,279 + 2,643) to 8,251 (8 x 936 + 763), and their area from 1,031.0 to 682.0 µm².
The top's count is 29% of 1.0's, inside the target of at most half; the partition's is 73% of 1.0's, and the SRAM inputs, whose 50 ps of hold no change at the cause removed (above), hold 716 of its 936.
