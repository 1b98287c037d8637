Channel trial synthesis and placement
=====================================

The first full-size synthesis of ``mte_channel`` with ``LANES = 4`` and its placement on the designed floorplan, run by ``make place-mte_channel`` in a clean clone of commit f373ebd with four threads.
Synthesis, floorplan, scan swap, placement, stitching and the floorplan check took 39 s of wall time.

Cell count and ``LANES``
------------------------

============================== ============ ==============================
Figure                         Value        Source
============================== ============ ==============================
synthesized cells              24,322       synthesis log, 4,848 registers
synthesized SLVT share         21.3%        5,184 instances
placed instances               30,354       placed DEF
of which standard cells        27,404       27,174 LVT, 230 SLVT
of which taps                  2,942
of which macros                8
utilization after placement    53%          placed design
============================== ============ ==============================

The plan estimates 26,000 placed instances a partition and sets the ceiling at 52,000.
Four lanes give 30,354, 17% above the estimate.
With two lanes the four mask SRAMs, the count RAMs, the counter and the ring station stay, and the per-lane datapath (span queues, bank pipelines, realignment) shrinks by half, which by the same netlist would leave roughly 20,000 instances, further from the estimate and at half the replay rate.
``LANES`` therefore stays at 4.
The two-lane variant was not built, so its figure is an estimate from the four-lane netlist.

Timing
------

The scaler path from the replay port into the first register binds.
Earlier trial syntheses, whose logs were not kept, missed it before the RTL folded the offset into a bias register; with ``x * GAIN + bias`` synthesis meets it by 71 ps.
At placement, timing-driven global placement left -75.6 ps on the same path, and placement repair reached +88.7 ps with TNS 0.
Hold reads -7.2 ps with ideal clocks and is left to the clock tree stage, where it is repaired at the fast corner.
The resizer moved most cells back to LVT: 230 SLVT cells remain of 27,404.

Not run here: clock tree, routing, parasitic extraction and sign-off.
