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

Slack of the changed paths, from the stage's own timing on extracted wires, with the worst path through the register's output net before and after:

=============== ====== ============= ============ ============= ============
Level           Corner Setup, before Setup, after Hold, before  Hold, after
=============== ====== ============= ============ ============= ============
``mte_channel`` SS     609.37 ps     593.66 ps    43.81 ps      60.80 ps
``mte_channel`` FF     780.37 ps     771.93 ps    16.38 ps      25.58 ps
``mte_top``     SS     653.54 ps     640.36 ps    55.64 ps      72.20 ps
``mte_top``     FF     797.19 ps     789.37 ps    23.39 ps      31.01 ps
=============== ====== ============= ============ ============= ============

The worst slack of each level did not move: the partition read +126.4 ps of setup and +28.2 ps of hold at SS and +10.3 ps of hold at FF before and after, and the top +112.4 ps, +21.2 ps and +10.1 ps.
The stage took 28 s for the partition and 108 s for the top, GDS included, at three threads beside a sign-off run; the top's detailed route of the four nets took 23 s of it.

Sign-off
--------

The partition's trial was signed off whole with ``--record``, which wrote its row of ``runs/signoff.csv``; the top's trial has so far run only the ``lock`` and ``frozen`` checks, on its own output folder::

    SIGNOFF PASS mte_channel_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    PASS  frozen       8 of 8 items passed, 107 s      (mte_top_eco, --only frozen,lock)

======================== =============== ===================
Figure of ``[frozen]``   ``mte_channel`` ``mte_top``
======================== =============== ===================
cells_added              0               0
cells_removed            0               0
cells_resized            0               0
cells_moved              0               0
nets_rerouted            3               4
======================== =============== ===================

The rerouted nets are the register's output net, the new net or nets behind the spares, and the cluster's tie net, which lost the spare's input pins; no neighbour's wiring changed.
In the partition's trial sign-off read +132.5 ps of setup at SS and +9.7 and +16.6 ps of hold at FF and TT, as on the final layout.
An earlier whole run of the partition's trial, on the layout before the partition's clock and route-stage changes, passed every check but ``record``, since the configuration had no row yet.
The top's trial still needs its whole run, and both trials run again on the layouts of the release commit.
