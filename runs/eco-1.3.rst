Metal-only ECO of release 1.3: REPEAT in FAIL
=============================================

Release 1.3 adds REPEAT, bit 1 of the top register ``FAIL``, as a change of function made in metal alone on the released 1.2 top.
The base layers, the RTL under ``rtl/``, the benches under ``tb/``, the reference model and the flow under ``flow/`` stay those of release 1.2 (commit 5b07549), and ``make`` rebuilds the 1.2 databases byte for byte.
The change of the RTL, of the top bench and reference model, and of the top's four-state bench is ``eco/repeat.patch``, which ``make copy-repeat`` applies to a copy of the sources under ``build/repeat/src`` (``eco/apply.py``, which refuses a patch that needs an offset or fuzz).
Synthesis of that copy by the project's own script (``make synth-repeat``) gives the reference netlist of the equivalence check.

The change in the RTL
---------------------

``mte_stop`` gains the register ``trig_repeat``, whose next state is the next state of ``trig_fail`` and REPEAT or a hit while ``trig_fail`` is set::

    assign next_fail = trig_hit != 8'd0 || (trig_fail && !clear);
    trig_repeat <= next_fail && (trig_repeat || (trig_hit != 8'd0 && trig_fail));

It is cleared by the core reset, and ``mte_hub_regs`` returns it in bit 1 of a ``FAIL`` read, captured in the same cycle as ``trig_fail``.
No port of the top changes, and the partition does not change.
The definition was reviewed before the RTL was written; ``doc/design_review.rst`` keeps the cases E1 to E12 with the tests that cover them.

The change list
---------------

The list ``eco/repeat.changes`` was written by hand from the cones of ``u_stop.trig_fail`` and ``u_hub_regs.read_data[1]`` in the 1.2 top's final netlist, whose nets it names.
Every cell comes from cluster c13, whose centre lies 9 µm from ``u_stop`` and 28 µm from ``u_hub_regs.read_data[1]``, the nearest cluster to both.
The register's next state is built as ``AOI21(REPEAT_N, NAND2(hit, trig_fail), INV(next_fail))``, since ``SDFHx1`` has only ``QN``, and the read path as ``AO22(bit1, bit1, capture, NOR2(not_FAIL_address, REPEAT_N))`` in front of the existing AND-OR gate of ``read_data[1]``.

====================== ======================== =================================================================
Spare                  Tapped nets of 1.2       Use
====================== ======================== =================================================================
``spare_c13_dff_0``    ``clknet_leaf_45_clk``,  REPEAT; clock from the nearest leaf that clocks ``u_stop``, scan
                       ``net5300``, ``_00644_`` enable of its neighbours, scan input from ``u_totals.total[322]``
``spare_c13_inv_0``    ``_11255_``              next state of ``trig_fail``, inverted
``spare_c13_nand2_0``  ``_11251_``, ``net7639`` a hit while ``trig_fail`` is set, inverted
``spare_c13_aoi21_0``                           REPEAT's next state, into ``D``
``spare_c13_nor2_0``   ``_04653_``              REPEAT when the captured address is ``FAIL``
``spare_c13_sel2_0``   ``_04728_``, ``net4944`` bit 1 of the captured value, into ``_12381_/B``
====================== ======================== =================================================================

``u_stop.region_enable[1]`` takes its scan input from REPEAT's ``QN``, so the top's ``clk`` chain (``scan_in[16]``) holds 2,618 flip-flops in place of 2,617 and no longer inverts.
No hold buffer was needed: the new paths keep at least +20.5 ps of hold at FF on the extracted wires.

The stage
---------

``make eco-repeat`` reads the 1.2 top's final database and stops unless the SHA-256 of its final DEF is the one that ``runs/release-1.2.rst`` records for that layout (``48c392e7…``); it was seen to stop when the record held another hash.
It then runs ``flow/eco_metal.tcl`` with the list, as the 1.2 trial did, into ``build/mte_top/repeat/final``, writes the GDS, the timing views of the changed top (``views-mte_top_repeat``) and, for the scan check, a copy of the netlist in which the used spare flip-flop is renamed, since that check takes every flip-flop named as a spare for an unused one.

The figures below are from the clean-checkout run of the release commit e25c01c (``release-1.3.rst``), where ``make signoff THREADS=8`` ran the stage on that run's rebuilt 1.2 top, whose final DEF had the released hash.
At eight threads the stage took 51 s from its stamp to its GDS, of which 27 s were the change, the incremental routing and the extraction.

Wire lengths of the new nets, from the changed DEF (``eco/wire_lengths.py``):

====================== ======= ======================================
Net                    Length  By layer (µm)
====================== ======= ======================================
``eco_repeat_n``       2.6 µm  M2 1.7, M3 0.9
``eco_repeat_next``    1.5 µm  M2 1.3, M3 0.2
``eco_fail_next_n``    0.8 µm  M2 0.8
``eco_hit_fail_n``     0.5 µm  M2 0.5
``eco_repeat_read``    1.3 µm  M2 1.1, M3 0.2
``eco_read_bit1``      27.8 µm M2 0.2, M3 0.2, M4 15.8, M5 11.6
====================== ======= ======================================

Ten nets of the 1.2 top were routed again because the change joined or cut a pin on them, among them the clock leaf ``clknet_leaf_45_clk`` (19.6 µm before, 19.0 µm after, now mostly on M2 and M3 in place of M4 and M5) and the capture enable ``net4944`` (21.0 µm before, 48.5 µm after).

Slack on the stage's own extraction, worst path through each tapped net and new net, before and after the change (ps):

=================================== ============================================== =========== ===== ===== =====
Net                                 Corner Setup, before Setup, after Hold, before Hold, after
=================================== ============================================== =========== ===== ===== =====
``_11255_`` (next ``trig_fail``) SS 408.9                                          354.7       138.3 152.8
``_11251_`` (any hit)               SS                                             525.5       456.8 189.4 203.9
``_04728_`` (read bit 1)            SS                                             373.0       288.7 109.5 162.9
``net4944`` (capture enable)        SS                                             665.7       612.5 150.9 153.6
``_00644_`` (scan link)             SS                                             322.8       322.1 55.5  55.5
``_00644_`` (scan link)             FF                                             618.0       617.8 23.8  23.7
``_04728_`` (read bit 1)            FF                                             646.7       601.8 51.8  79.9
``eco_repeat_n`` (REPEAT)           FF                                             --          849.0 --    20.5
``eco_repeat_next``                 FF                                             --          642.8 --    29.2
=================================== ============================================== =========== ===== ===== =====

The worst slack of the top did not move on the stage's extraction: +112.4 ps of setup and +20.6 ps of hold at SS and +10.1 ps of hold at FF, before and after.

Sign-off
--------

The configuration ``signoff/mte_top_repeat.toml`` includes the top's locked limits and common settings, takes the design description of the patched copy, the netlist of the copy's synthesis as ``files.synth``, and the changed layout, and compares it with the 1.2 final layout in ``[frozen]``.
It keeps ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``, ``ports`` and ``clock_tree``, with the new register's clock pin as the only exception, and leaves ``logic`` and ``netlist`` out, since function changes.
The whole run of ``make signoff`` wrote the configuration's rows of ``runs/signoff.csv`` with ``--record``::

    SIGNOFF PASS mte_top_repeat: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``function``, ``mutants``, ``equiv``, ``rtl`` and ``frozen`` passed on the patched sources: the bench's twelve runs on the patched RTL, coverage, 2 of 2 mutant draws, the equivalence of the changed netlist with the copy's synthesis, and the match with the patched RTL, which rests 62 of 9,116 compare points (``u_totals.count_high`` and neighbours) on random cycles, as in 1.2.

========================== ======
Figure of ``[frozen]``     Value
========================== ======
``cells_added``            0
``cells_removed``          0
``cells_resized``          0
``cells_moved``            0
``nets_rerouted``          16
========================== ======

Every kept item was unchanged but the clock tree, where ``frozen.except`` allowed the one new sink.
Sign-off's DRC deck ran on 654 of the top's 3,266 windows, among them windows over cluster c13 and over ``u_hub_regs.read_data[1]`` (judged by the extent of each window's M2 shapes), and judged no marker; the stage's own routing check found no violation.
Setup at SS reads +121.4 ps (+121.8 ps in 1.2), hold +8.0 ps at FF (as in 1.2) and +13.9 ps at TT (+14.0 ps) in both modes.

The new register's worst paths, on the changed layout's extraction in the functional mode (``make register-paths-repeat``, ``eco/register_paths.tcl``):

====== ===== ========= ========================================== ========================================== ========
Corner Check Direction Startpoint                                 Endpoint                                   Slack
====== ===== ========= ========================================== ========================================== ========
SS     setup in        ``u_stop.region_enable[3]``                REPEAT (``spare_c13_dff_0/D``)             361.2 ps
SS     setup out       REPEAT                                     ``u_hub_regs.read_data[1]``                740.5 ps
SS     hold  in        REPEAT                                     REPEAT                                     66.7 ps
SS     hold  out       REPEAT                                     ``u_stop.region_enable[1]/SI``             48.6 ps
FF     setup in        ``g_link[2].u_hit_out.out_valid``          REPEAT                                     643.7 ps
FF     setup out       REPEAT                                     ``u_hub_regs.read_data[1]``                849.0 ps
FF     hold  in        REPEAT                                     REPEAT                                     29.2 ps
FF     hold  out       REPEAT                                     ``u_stop.region_enable[1]/SI``             20.5 ps
====== ===== ========= ========================================== ========================================== ========

Own checks on the changed top
-----------------------------

``make signoff`` ran the project's checks on the changed netlist and layout beside the top's sign-off:

* Scan shift through all 18 chains, with the top's ``clk`` chain 2,618 flip-flops long and no longer inverting (``make scan-mte_top`` on the renamed copy).
* Acceptance timing and clock-layer reports of the changed layout: no violation in either mode at SS and FF, worst clock slew 46.6 ps at SS, and 140 clock nets above the leaves, all on M6 and M7.
* Flat timing over the nine levels: setup +126.5 ps at SS in the functional mode and +822.2 ps in shift, hold +9.3 ps at FF in both modes.
* The four-state run of the patched RTL, and of the changed netlist with the partition's with the resets in the power-up order of ``doc/spec.rst``: 0 unknown, and both bits of all four ``FAIL`` reads known after the resets.

The four-state run of the netlist with the RTL run's own resets, short and overlapping, fails: 318 unknown values on ``trig_hit`` and ``trig_fail`` from the first replay on.
Between the end of the core reset and the arrival of the ring reset at the ring side, the hub's register crossing samples a request flag that no reset has cleared yet, and a request with an unknown address and data reaches the core side, which leaves the enables and totals unknown.
The RTL run makes the same request but takes its unknown write enables as false, and the netlist run with the core reset released eight ``ring_clk`` cycles after the ring reset fell passes.
A fix of the crossing needs an RTL change, so release 1.3 states the power-up order in ``doc/spec.rst``, and the failing run stays in ``make signoff`` and in ``signoff/pending``.

The patched bench was also run by hand on seven mutations of the changed lines, outside the project's checks: five were caught by ``test=hub`` or ``test=reset``.
The two that survived change nothing at the pins: ignoring the clear in REPEAT's ``next_fail`` lets REPEAT fall one cycle after ``trig_fail``, before any hit can arrive, since a hit on its way blocks the clear; and taking REPEAT out of the reset leaves it stale only during the reset, after which ``next_fail`` is 0 at the first edge, before any read can capture it.
