Top clock tree, routing and first sign-off
==========================================

The top ``mte_top`` was taken from its placement through the clock tree, routing and fill to GDS with four threads, the partitions as their final abstracts and timing views, and signed off by ``signoff run signoff/mte_top.toml -j 8 --record``.
The layout stages after synthesis took about two minutes of wall time, and the whole sign-off run about 90 minutes, most of it DRC and the gate-level runs.
The run ended ``SIGNOFF OPEN``: 28 checks passed, and ``levels`` is open, because the partition's own whole run was then OPEN and five of its RTL files had changed since (assertions armed at the first reset).

Stages
------

Figures up to the final stage are the flow's own at SS and FF with the derates; the last row is sign-off's extraction.

========== ======== ===== ========= ============== ===== =============================
Stage      WNS (ps) TNS   Hold (ps) Overflow       DRC   Cells (no taps, fill, blocks)
========== ======== ===== ========= ============== ===== =============================
place      +7.3     0     +1.6      --             --    15,953
cts        +26.8    0     +6.0      --             --    17,649
route      +96.5    0     +16.0     none on tracks 0     19,385
sign-off   +91.9    0     +2.4      --             0     19,385
========== ======== ===== ========= ============== ===== =============================

Global routing left no gcell edge short of real tracks, with 99% at the tightest spot; against the 0.25-adjusted capacity 5 tracks on 5 edges remain over.

Clock tree
----------

The first trees had 70 to 120 ps of skew among the top's registers and 64 to 67 ps of routed clock slew at TT, 279 pins over the 60 ps limit.
The placement regions were the cause: the legalizer kept tree and repair buffers out of the hub, so they landed at its ends, up to 140 um from their loads.
The clock tree stage now removes the regions before it builds the tree, which mended the skew, the clock slew, the slew of ``scan_en`` and the hold misses at the inputs.

The top's registers are clocked at the partitions' internal insertion delay, which the stage reads from the partition's slow view.

========== ========== ======================= ============================================= ================
Corner     Clock      Top's registers, mean   Partition pins plus the view's internal delay Internal delay
========== ========== ======================= ============================================= ================
SS         clk        421.4 ps                419.4 ps                                      189.6 ps
SS         ring_clk   483.9 ps                471.0 ps                                      127.9 ps
FF         clk        266.6 ps                270.6 ps                                      122.0 ps
FF         ring_clk   314.7 ps                308.6 ps                                      82.7 ps
========== ========== ======================= ============================================= ================

Sign-off reads a skew of 30.9 ps, a port skew of 14 ps and a clock slew of 20.3 ps at TT.
The 110 clock nets above the leaf buffers run on M6 and M7, with 29 um of pin stubs below M6.

Notch pins
----------

A trial route left 386 router markers, a short and an end-of-line spacing fault at each of the 193 pins on the notch edges, because the router takes the notch for an obstruction.
Setbacks of 0.025, 0.036 and 0.048 um still left a marker at each pin; at 0.072 um, the spacing to wide metal, detailed routing ends with none.

Sign-off
--------

The first run failed gatesim on the RTL assertion in ``mte_bank`` that fired from random starts before the synchronized reset reached the partitions, and record, for want of a row; the assertions were armed at the first reset and the run was repeated with ``--record``.

From the last run's report::

  SIGNOFF OPEN mte_top (not signed off): 28 passed; open: levels
  figures: bench_window_cycles=64 synth_cells=9786 placed_cells=19385 utilisation_pct=56.2
  setup_slack_ns=0.0919 hold_slack_ns=0.0024 clock_skew_ns=0.0309 clock_slew_ps=20.3
  ir_drop_pct=0.855 power_mw=468.6 drc_violations=0 router_violations=0

Power is 468.6 mW, of which 460.8 mW is the partitions' own runs, eight times 57.6 mW, with the SRAMs at the specification's 3.5 and 1.5 mW.

Not checked
-----------

The deck ran on 635 of the die's 3,174 windows, and markers in rules that stock blocks also break were not judged.
The SRAMs have no layout, so DRC and LVS take them as their LEF pins, and every SRAM figure rests on typical-only views.
