Hold buffers of the top for release 1.2
=======================================

Release 1.2 allows each level at most 5% more hold buffers than release 1.1: at most 983 in the partition and 801 at the top.
The first layouts with spares (commit 0e5cb9f, ``runs/spares-1.2.rst``) held 839 in the partition and 841 at the top, so the top missed.
This record gives the cause that was found, the change, and its figures.
All runs used eight threads; ``make hold-buffers-<level>`` (``flow/report_hold_buffers.tcl``) counts the repair's ``holdN`` and the inputs' ``hold_portN`` cells of a final layout.

The top at commit 0e5cb9f
-------------------------

=============================== ===== ===== === ===== ================
Endpoints delayed               cts   route eco All   Worst hold at FF
=============================== ===== ===== === ===== ================
register data inputs (``D``)    743   28    30  801   10.3 ps
register scan inputs (``SI``)   16    14    3   33    10.9 ps
output ports                    6     0     0   6     64.1 ps
several kinds                   1     0     0   1     11.1 ps
all                             766   42    33  841   (66.4 µm²)
=============================== ===== ===== === ===== ================

Release 1.1's final layout held 555, 91 and 61 on data inputs in the same stages, and 763 in all (62.0 µm²).
Most of the rise is in the tree stage's delay of the inputs (``flow/ports.tcl``), which logged 659 cells against 471 at 1.1; traced back to the input that drives them, 385 delayed the replay data inputs against 253.
The top's flow did not change between the two layouts apart from the spares; the partition's views did (its new clock tree, ``doc/floorplan.rst``), and the top's tree came out with its ``clk`` registers spread over 459.8 to 479.2 ps at SS, against 465.3 to 475.3 ps at 1.1.
The tree stage sizes that delay on the placement's wire estimates, and nothing took it back once the wires were extracted.

On the final layout's extracted wires, a query (not part of the flow) took each hold buffer's hold slack at its output at FF less its own delay: 317 of the 841 cells would each have left at least 10 ps, the eco stage's hold margin, had that cell alone been taken out (299 of 763 at release 1.1).
So about a third of the cells were more than the extracted wires need, at both releases.

The change
----------

The top's eco stage now takes out such cells on the extracted wires of the routed layout before its repair (``flow/hold_recovery.tcl``, called from ``flow/mte_top/eco.tcl``).
A cell's room is its output's hold slack, the least over the corners that the stage loads (SS and FF), less the margin (10 ps), a guard of 2 ps and its own delay.
Cells whose endpoints overlap are counted as if they stood in series, so a cell goes only if the delays of all cells taken before it toward any of its endpoints, plus its own, stay within the room of each of them.
Cells before an output port are left alone.
The router's own command removes the cells that it may; it keeps a buffer whose load is a kept cell, such as the next cell of an input's chain, and the stage takes such a cell out by moving its loads onto its input's net.
The joined nets are routed again incrementally, and the repair on extracted wires that follows restores any endpoint that the new wires leave under the margin.

The partition keeps its flow, since its 839 hold buffers are within its 983.

Development run
---------------

The flow of commit 78171d8 on the partition's layout of commit 0e5cb9f, from the top's routed layout of that commit:

====================================== ==================== ====================
Figure                                 before (0e5cb9f)     after (78171d8)
====================================== ==================== ====================
hold buffers entering the eco stage    808                  808
with room, and taken out               --                   234, 120
taken out by the router's command      --                   74 (46 by hand)
added by the eco stage's repair        33                   32
hold buffers of the final layout       841 (66.4 µm²)       720 (57.2 µm²)
setup at SS, sign-off                  +121.7 ps            +121.8 ps
hold at FF and TT, both modes          +8.9 and +15.1 ps    +8.0 and +14.0 ps
flat timing, setup at SS and hold FF   +126.5 and +9.3 ps   +126.5 and +9.3 ps
====================================== ==================== ====================

The sign-off figures are from ``signoff run --only slack,electrical`` on the new final layout (both passed), and flat timing from ``make flat-timing``; the scan shift simulation of the top passed on the new netlist, and the top's ECO trial stage and its lock and frozen checks passed on the new final database.

=============================== ===== ===== === =====
Endpoints delayed               cts   route eco All
=============================== ===== ===== === =====
register data inputs (``D``)    630   23    29  682
register scan inputs (``SI``)   15    13    3   31
output ports                    6     0     0   6
several kinds                   1     0     0   1
all                             652   36    32  720
=============================== ===== ===== === =====

The stage column names the stage whose netlist first holds a cell, so the cells that the eco stage took out leave the counts of the stages that added them.
The target, at most 801, is met in this run with the first change tried; the release run's figure is in ``release-1.2.rst``.
