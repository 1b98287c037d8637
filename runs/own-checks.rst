Own checks on the first routed layouts
======================================

``make -k own-checks OWN_OUT=build/checks/final3`` on the final layouts of both levels, those of ``channel-first-signoff.rst`` and ``top-first-signoff.rst``.
Each script had been seen to fail on a damaged input before (a scan flop's enable tied low, a chain's ends swapped, an unreset register, a trunk piece moved to M3, a partition moved 2 um, half the cells made SLVT).

=========================== ============================================================= ========
Check                       Result                                                        Verdict
=========================== ============================================================= ========
scan shift, partition       chain 0: 4,591 flops, chain 1: 257 flops, both inverting      pass
scan shift, top             18 chains through the partitions' netlists, 0 wrong bits      pass
four-state reset, both      no control output unknown after the resets have acted         pass
timing report, partition    setup met; hold -6.4 ps at FF; no transition violation        fail
timing report, top          setup met; hold -7.2 ps at SS, -7.1 ps at FF                  fail
clock layers, partition     4 of 37 nets above the leaf buffers with M3 or M4 pieces      fail
clock layers, top           0 of 111 nets off M6 and M7                                   pass
targets, partition          29,297 cells, SLVT 1.1%, utilization 54.2% (at most 53%)       fail
targets, top                19,385 cells, SLVT 3.9%, channels 11.880 to 12.000 um         pass
flat timing, SS             setup +88.3 ps, hold +17.4 ps                                 pass
flat timing, FF             hold -3.5 ps on four ring_req_* input paths                   fail
=========================== ============================================================= ========

The timing reports and flat timing extract the layouts with OpenROAD's own rules, which read hold 10 to 15 ps worse than sign-off's extraction on the same paths: sign-off reads +9.0 ps at the partition and +2.4 ps at the top.
The flat run takes the reference of the port delays from the registers of all nine levels, where each level's constraints take it from its own registers, which moves the budgets of the top's inputs.
Each miss stands in ``signoff/pending`` under a key of its own.
The partition's four clock nets with M3 and M4 pieces feed clock gates; the partition's routing does not yet hold its trunks to their layers the way the top's does.
