Channel clock tree, routing and first sign-off
==============================================

The partition ``mte_channel`` was taken from its placement through the clock tree, routing and fill to GDS by ``make gds-mte_channel views-mte_channel`` with four threads, and signed off by ``signoff run signoff/mte_channel.toml -j 8 --record``.
The layout stages after placement took about a minute of wall time together, and a whole sign-off run 16 to 18 minutes.
The run ended ``SIGNOFF OPEN``: 27 checks passed and only gatesim, which is listed in ``signoff/pending``, failed.

Stages
------

Figures up to routing are the flow's own, on estimated wires at SS and FF with the derates; the final row is sign-off's extraction.
Hold before the tree is with ideal clocks and unrepaired.

========== ======== ===== ========= ======== ===== ============= ============
Stage      WNS (ps) TNS   Hold (ps) Overflow DRC   Cells         Utilization
========== ======== ===== ========= ======== ===== ============= ============
place      +88.7    0     -7.2      --       --    27,404        53.5%
cts        +72.2    0     +10.0     --       --    28,872        54.2%
route      +69.6    0     +10.0     0        0     29,297        54.3%
sign-off   +88.3    0     +9.0      0        0     29,297        54.2%
========== ======== ===== ========= ======== ===== ============= ============

Cells are standard cells without taps (2,942), fill and decap (45,565 after fill).
Of the 1,893 cells added after placement, 1,688 are hold buffers: about 720 before the memories' data and address pins, which ask 50 ps of hold, 437 before scan inputs, which the flow repairs with ``scan_en`` free, and the rest before logic.
Setup is worst at SS on the interpolator's sum (``u_interp.history[11]`` to ``u_interp.middle_sum[15]``), hold at FF on a scan path in the counter.

Clock tree
----------

The tree is built on ``clk`` and ``ring_clk`` with BUFx8 to BUFx24 cells, its wires estimated on M5, with skew bounded to 30 ps and an aim of 45 ps for the slew at the registers.
The eight memories are taken off ``clk`` while the tree is built and then hung on it, each through a BUFx16f of its own fed from the input of the nearest ungated leaf buffer.
Hung on the leaf net itself, the count memories' two clock pins broke the 60 ps clock slew limit (96 ps at the leaf buffer).

=============================== ================ =============== ================
Figure                          SS               TT              FF
=============================== ================ =============== ================
mean arrival, ``clk``           199 ps           151 ps          125 ps
mean arrival, ``ring_clk``      136 ps           104 ps          86 ps
port skew, ``clk``              9.6 ps           8.9 ps          8.4 ps
=============================== ================ =============== ================

Sign-off reads a register skew of 18.4 ps and a clock slew of 31.5 ps at TT (limit 60).
The 33 clock nets above the leaf buffers carry 1,625 um of wire on M5 and M6 and 36.7 um of pin stubs on M2 to M4, none longer than 3.7 um.

Sign-off
--------

The first run failed four checks, which were mended as follows.

=========================== ======================================================= =======================================================
Item                        Figure                                                  Outcome
=========================== ======================================================= =======================================================
electrical, port_buffers    18 replay inputs met logic with no buffer               the clock tree stage puts a kept buffer on each
crossings, unlisted/func    195 crossings without an entry                          three ``[[crossing]]`` entries, the handshake's reasons
record                      no row in ``runs/signoff.csv``                          written by ``--record``
gatesim                     24 of 24 runs fail                                      listed in ``signoff/pending``
=========================== ======================================================= =======================================================

A second run failed bench and coverage on ``test=core_reset,seed=6`` with the bench as it stood then, and the third passed both.

From the last run's report::

  slew/func/TT pass 31.502 ps (at most 60), g_bank[0].u_bank.u_queue.entries[10][18]$_DFFE_PP_/CLK; 0 of 4848 pins over
  port_skew/func/SS/clk pass 0.0096076 ns (at most 0.05), u_station.u_cdc.refused$_SDFFE_PP0P_/CLK at 0.2082, mean 0.1986
  setup/func/SS 0.088293 ns (at least 0), u_interp.history[11]$_DFFE_PP_/QN to u_interp.middle_sum[15]$_DFFE_PP_/D
  hold/func/FF 0.008961 ns (at least 0), u_counter.write_data[208]$_DFF_P_/QN to u_counter.write_data[209]$_DFF_P_/SI
  figures: wire_length_um=1.9807e+05 power_mw=57.597 ir_drop_pct=0.354 router_violations=0 drc_violations=0

The gate-level runs fail from random and all-ones starts on both netlists alike.
The bench checks ``ring_out_valid`` at the first ``ring_clk`` edge of the reset, before the synchronous reset has acted, and expects mask words that were never written to read zero, which the SRAMs do not hold at power-up.
The RTL runs pass because there registers and memories start at zero.

Not checked
-----------

The memories have no layout, so DRC and LVS take them as their LEF pins.
The deck ran on 45 of the die's 224 windows, and 29,920 markers in rules that stock blocks also break were not judged.
The two mask memories in the middle abut, and the router's checker warns that their pins or obstructions meet; sign-off's routing and DRC checks passed there.
