Top second sign-off
===================

A whole ``make signoff-mte_top THREADS=8 SIGNOFF_ARGS=--record`` on the top built from the partition of ``channel-second-signoff.rst``, after that run had passed.

Changes
-------

The partitions are 160.704 µm wide, so the L grows to 714.852 x 450.360 µm with the notch from (351.378, 156.060), and the bump sources follow from the floorplan (``make power-sources``).
The eco stage repaired hold on the extracted wires at the route stage's 10 ps margin, with 230 hold buffers.
The first top layout after the widening read 66.4 ps of clock slew at SS at ``clkbuf_2_0_0_ring_clk/A``, the end of a 135 µm trunk piece, against the 60 ps limit, so the tree now puts at most 100 µm between two of its cells (``flow/mte_top/cts.tcl``).
The nets between the input ports and their buffers are kept from repair, as in the partition.

Result
------

::

  PASS  electrical   13 of 13 items passed, 70 s
  PASS  slack        36 of 36 items passed, 70 s
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed, 2292 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS mte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run took 38 minutes, most of it DRC.

=================================== ================= ==================
Figure                              First sign-off    Second sign-off
=================================== ================= ==================
Die                                 687.204 x 450.360 714.852 x 450.360
Setup, SS                           +91.9 ps          +56.1 ps
Hold, FF                            +2.4 ps           +14.8 ps
IR drop                             0.85%             1.04% (VSS)
Placed cells                        19,385            19,505
Clock nets off M6 and M7            0 of 111          0 of 118
Verdict                             OPEN (levels)     PASS
=================================== ================= ==================

The worst setup path enters at ``replay_valid[2]`` and ends at ``g_link[2].u_replay_in.skid_data[21]``; the worst hold path enters at ``ring_req_addr[4]`` and ends at ``u_ring_ctrl.hub_addr[4]``.
The worst drop is 7.3 mV on VSS in channel 1 and 4.9 mV on VDD in channel 6, with the bumps as the only sources.
Coverage is 98.8% of lines and 97.9% of branches; 28 of 30 general mutants are caught, one more proved equivalent, and 19 of 20 in control logic.
The survivors are a count RAM's write clock inverted, a mask RAM's enable stuck at 1, and ``u_scaler.pair_valid`` stuck at 1 as the condition of ``u_interp.middle_sum``, none of which reaches an output in the top's bench.

Not checked
-----------

- The DRC deck ran on 663 of the die's 3,312 windows, and 618,876 markers in 15 rules that stock blocks break too were not judged.
- The SRAMs inside the partitions are black boxes with typical-only views, so the figures that touch them are estimates.
