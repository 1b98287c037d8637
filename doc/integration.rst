Integration notes
=================

``mte_top`` is delivered as a hard block with its own L-shaped outline around the acquisition-memory controller.
These notes give what chip integration needs beyond the interface reference (``doc/interface.rst``).

Hand-off views
--------------

``make handoff`` collects the views of both levels under ``build/handoff/``.

=================== =============================================== ==========================================
View                File                                            Made by
=================== =============================================== ==========================================
GDS                 ``mte_top.gds``, ``mte_channel.gds``            the final stage, with the cells and SRAMs
LEF                 ``mte_top.lef``, ``mte_channel.lef``            abstract of the routed layout
Liberty             ``<level>_{ss,tt,ff}.lib``                      one session a corner, routed parasitics
netlist             ``<level>.v``                                   the final stage, scan included
SPEF                ``<level>_{ss,tt,ff}.spef``                     extraction of the routed layout
SDC                 ``<level>.func.sdc``, ``<level>.shift.sdc``     the constraints of ``constraints/``
=================== =============================================== ==========================================

The SRAM figures in every view rest on the kit's typical-only SRAM models and are estimates.

Outline and pins
----------------

The die is the L polygon given in ``doc/floorplan_top.rst``.
The notch holds the acquisition-memory controller, and the replay buses leave the block on the notch's two inner edges, channels 0 to 3 on its south edge and channels 4 to 7 on its west edge.
``clk`` enters beside the inner corner.
The ring host port, the trigger outputs, both resets and the scan ports are on the die's south edge under the hub.
Signals use M1 to M7 inside the outline; M8 and M9 carry the supply grid, and the chip's bumps land on M9.

Clocks and resets
-----------------

``clk`` and ``ring_clk`` are asynchronous.
Both resets are asynchronous at the pins and are synchronized inside, so the chip may drive them from any clock.
They take effect four cycles of their own clock after the pin and must stay low for at least three.
After a core reset the replay ports stay closed for the 64-cycle count sweep.

Budgets
-------

The port budgets of the top are the locked ones: 0.4 ns input and output delay on the replay link, 0.5 ns output delay on ``trig_hit`` and ``trig_fail``, and 4.5 ns on the ring host port, all against the mean clock arrival at the block's registers, with a ``BUFx2_ASAP7_75t_L`` driver and a 5 fF load.
The source of a replay link must keep an offered transfer stable until it is taken, because the block reads the last pair of a record before it accepts it.

Scan
----

The block has 18 scan chains with ``scan_en`` shared: chains ``2k`` and ``2k+1`` run through channel ``k`` on ``clk`` and ``ring_clk``, and chains 16 and 17 through the top's own logic.
Shift runs at 10 ns on both clocks.
