Metal-only ECO trial of release 1.2
===================================

The trial shows that a change can be made on the final layout of either level with spare cells and metal alone.
Each level runs one change that keeps function through the metal-only ECO stage (``flow/eco_metal.tcl``, ``make eco-trial-<level>``), and each result is signed off by its own configuration (``signoff/mte_channel_eco.toml``, ``signoff/mte_top_eco.toml``), whose ``[frozen]`` table compares it with the level's final layout.
The trial layouts are not released and not handed off.

Change lists
------------

The partition's spare buffer ``spare_c03_buf_0`` goes onto the output net ``_04376_`` of ``g_bank[2].u_bank.read_word[23]``, and both of the net's loads, ``rebuffer698/A`` and the scan input of ``g_bank[2].u_bank.read_word[2]``, move behind it (``flow/mte_channel/eco_trial.txt``)::

    cut  spare_c03_buf_0 A
    make spare_c03_buf_0 A _04376_
    net  eco_trial_read_word_23
    make spare_c03_buf_0 Y eco_trial_read_word_23
    cut  rebuffer698 A
    make rebuffer698 A eco_trial_read_word_23
    cut  g_bank\[2\].u_bank.read_word\[2\]$_DFF_P_ SI
    make g_bank\[2\].u_bank.read_word\[2\]$_DFF_P_ SI eco_trial_read_word_23

The top's spare inverters ``spare_c26_inv_0`` and ``spare_c26_inv_1`` go in series onto the output net ``_01981_`` of ``g_link[0].u_hit_in.out_mask[6]``, and both of its loads, ``rebuffer1402/A`` and the scan input of ``g_link[0].u_hit_in.out_mask[45]``, move behind them (``flow/mte_top/eco_trial.txt``).

Both registers were picked among those with at most three loads, over 300 ps of setup at SS and a spare of the kind within 1 µm, by a query of the final layouts that is not part of the flow.

The stage
---------

The stage reads the level's final database, lifts dont_touch from the spares for the change, applies the list, and takes the wires off the nets that it touched.
It then routes those nets again incrementally, fills, checks the routing and the clock trunks, extracts, and writes its database, DEF, netlist and SPEF into ``build/<level>/eco_trial/``; ``make`` streams the GDS from that DEF.
It stops if the list adds or removes a cell or leaves a pin on two nets, or if routing leaves a violation.

The figures below are from the trial of the clean-checkout run of the release commit 5b07549 (``release-1.2.rst``), where ``make eco-trial THREADS=8`` ran the stage on both final layouts of that run and then each level's configuration whole with ``--record``.
Slack of the changed paths, from the stage's own timing on extracted wires, with the worst path through the register's output net before and after:

=============== ====== ============= ============ ============= ============
Level           Corner Setup, before Setup, after Hold, before  Hold, after
=============== ====== ============= ============ ============= ============
``mte_channel`` SS     609.37 ps     593.66 ps    43.81 ps      60.80 ps
``mte_channel`` FF     780.37 ps     771.93 ps    16.38 ps      25.58 ps
``mte_top``     SS     653.55 ps     639.64 ps    55.64 ps      72.51 ps
``mte_top``     FF     797.20 ps     789.00 ps    23.39 ps      31.25 ps
=============== ====== ============= ============ ============= ============

The worst slack of each level did not move: the partition read +126.4 ps of setup and +28.2 ps of hold at SS and +10.3 ps of hold at FF before and after, and the top +112.4 ps, +20.6 ps and +10.1 ps.
At eight threads, alone on the machine, the stage took 22 s for the partition and 45 s for the top, GDS included (from its stamp to its GDS).
The partition's figures equal those of the development run of commit 0e5cb9f, whose partition layout is the same; the top's differ by under 1 ps, since its eco stage has since taken out hold buffers (``hold-buffers-1.2.rst``).

Sign-off
--------

Both trials were signed off whole with ``--record``, which wrote their rows of ``runs/signoff.csv``::

    SIGNOFF PASS mte_channel_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mte_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

``lock`` is not applicable in the clone, as in the release runs, and ``record`` wrote the figures, which a later run compares.

======================== =============== ===================
Figure of ``[frozen]``   ``mte_channel`` ``mte_top``
======================== =============== ===================
cells_added              0               0
cells_removed            0               0
cells_resized            0               0
cells_moved              0               0
nets_rerouted            3               4
======================== =============== ===================

Every kept item of ``[frozen]`` (base layers, placement, pins, pin order, outline, ports, clock tree and logic) read 0 changes at both levels.
The rerouted nets are the register's output net, the new net or nets behind the spares, and the cluster's tie net, which lost the spare's input pins; no neighbour's wiring changed.
The partition's trial sign-off read +132.5 ps of setup at SS and +9.7 and +16.6 ps of hold at FF and TT, as on the final layout, and the top's +121.8 ps of setup and +8.0 and +14.0 ps of hold, as on its final layout.
The top's configuration had no row in ``runs/signoff.csv`` before this run, which now holds it.
