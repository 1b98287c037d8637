Own checks on the second layouts
================================

``make -k`` of every own check, with ``OWN_OUT=build/checks/s5``, on the final layouts of ``channel-second-signoff.rst`` (commit 1a5c74a) and of the top built from it (commit e05713e), before the top's second sign-off.

=========================== ============================================================= ========
Check                       Result                                                        Verdict
=========================== ============================================================= ========
scan shift, partition       chain 0: 4,591 flops, chain 1: 257 flops, both inverting      pass
scan shift, top             18 chains through the partitions' netlists, 0 wrong bits      pass
four-state reset, both      no control output unknown after the resets have acted         pass
timing report, partition    setup +59.0 ps at SS, hold +12.2 ps at FF, no transition miss pass
timing report, top          setup +49.5 ps at SS, hold +15.4 ps at FF, clock slew 58.8 ps pass
clock layers, partition     0 of 37 nets above the leaf buffers off M5 and M6             pass
clock layers, top           0 of 118 nets above the leaf buffers off M6 and M7            pass
targets, partition          29,857 cells, SLVT 0.7%, utilization 52.1% (at most 53%)      pass
targets, top                19,505 cells, SLVT 1.8%, channels 11.880 to 12.000 um         pass
flat timing, SS             setup +50.1 ps, hold +33.6 ps, both modes                     pass
flat timing, FF             setup +279.5 ps, hold +12.2 ps, both modes                    pass
=========================== ============================================================= ========

Changes since the first layouts
-------------------------------

The timing reports and flat timing now read the parasitics that each final stage extracts with the router (``final.spef``).
On the first partition layout, OpenROAD's own extraction with the same rules had given about 8% less wire capacitance than the router's, and hold 15 ps worse than sign-off's, which agreed with the router's.
Their misses of 6.4 and 7.2 ps came from that difference.

Flat timing had two faults of its own.
It read each partition's parasitics twice, before and after the constraints, and a second ``read_spef -path`` of the same file adds its wire capacitance to the first: a net of 6.31 fF read as 12.63 fF, so the data path from ``u_realign.g_lane[2].fill[3]`` to ``u_realign.hit_mask[35]`` took 992 ps flat against 759 ps alone.
It now reads them once, after the constraints.
Its port delays counted from the register nearest the mean clock arrival of all nine levels, where the top's own timing sees the partitions as cells and counts from its own registers.
``flow/port_reference.tcl`` now finds that register on the top with the partition's timing view of the corner, and the flat run takes it (``u_ring_ctrl.ring_out_addr[8]`` for ``ring_clk``).
The first flat run after that change still showed ideal clocks, because the constraints had made the clocks propagated only as a side effect of computing the mean arrival; the script now sets them propagated itself.
Given no reference register, the flat run stops, which was seen on an empty reference.

At the top, the first layout after the widening read 66.4 ps of clock slew at SS on a 135 um trunk piece, against the 60 ps limit.
The tree now puts no more than 100 um between two of its cells, and the worst clock slew reads 58.8 ps.

Not checked
-----------

The reports and flat timing use the same extraction as the hand-off SPEF, so they are not an independent check of extraction.
Flat timing covers SS and FF; TT is left to sign-off.
