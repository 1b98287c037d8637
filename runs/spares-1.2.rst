Spare cells for release 1.2
===========================

Release 1.2 adds clusters of spare cells to the base layers of both levels, so that a later fix can be made in metal alone.
The mix, the electrical rules and the placement are described in ``doc/floorplan.rst`` and ``doc/floorplan_top.rst`` (Spare cells).
This record gives the runs that decided the placement.
All runs used eight threads, and each figure comes from ``make spares-<level>`` (``flow/report_spares.py``) on that run's final DEF, unless a row names another layout.

Targets
-------

Each level holds between 1% and 2% of its cell area in complete clusters.
The reach, the largest Manhattan distance from the centre of any logic cell (taps, fill and spares aside) to the centre of the nearest complete cluster, must be at most 20 µm in the partition and 30 µm at the top.
The partition's utilization with the spares must read at most 54.0%.

Partition
---------

A cluster of the partition is 1.706 µm², so 2% of about 4,250 µm² allows 49 clusters.

=== =============================================================== ======== ========== ===== ========
Run Placement of the clusters                                       Clusters Area (µm²) Share Reach
=== =============================================================== ======== ========== ===== ========
1   one row, after global placement, cover of the logic from 16 µm  46       78.47      1.86% 19.68 µm
2   two rows, after global placement, cover of the logic from 14 µm 47       80.18      1.89% 19.82 µm
3   two rows, after setup repair, cover of the logic from 14 µm     48       81.88      1.92% 20.03 µm
4   as 3, on sites clear of taps, held firm                         48       81.88      1.92% 20.90 µm
5   as 4, cover of every row from 16.5 µm                           48       81.88      1.93% 17.55 µm
=== =============================================================== ======== ========== ===== ========

Runs 1 to 4 planned the cover on the logic that stood when the clusters went in, and the farthest cells were repair buffers that later stages added or that legalization moved into the bottom rows between the mask memories (``rebuffer2301`` at (122.88, 5.27) in run 4, 20.5 µm from cluster c00).
In runs 1 to 3 legalization also moved cells of a cluster apart, since a planned site could overlap a tap.
Run 5 plans the cover on every row of the partition, so a cell that comes later still lies within the planned reach plus the 2 µm bins.
Its plan reached every bin within 18.0 µm with 48 clusters, and 17.2 µm after each cluster moved within 12 µm to shorten its farthest reach.

::

    clusters: 48, complete: 48
    spare cells: 672, spare area: 81.88 um2
    cell area: 4250.65 um2, spares 1.93 percent of it (allowed 1 to 2)
    reach: 17.55 um (allowed 20), from rebuffer96 at (39.83, 109.48) to cluster c38 at (35.10, 122.31)
    spares: passed

The targets check read 52.8% without the spares, against the specification's 53%, and 53.2% with them.
The clock and route-stage changes that followed (commits 064c37c and 0e5cb9f, ``doc/floorplan.rst``) kept the placement, and on their layout the same clusters hold 1.94% of 4,219.67 µm² with the same reach, and the targets check reads::

    PASS  utilization 52.6% without spares (cells and taps 4224, macros 6554, core 20480 um2), at most 53%
    PASS  utilization 53.0% with 81.9 um2 of spares, at most 54%

Top
---

A cluster of the top is 1.502 µm², so 2% of about 3,030 µm² allows 40 clusters, and the flow's budget is 39.

=== ======================================================== ======== ========== ===== =========
Run Placement of the clusters                                Clusters Area (µm²) Share Reach
=== ======================================================== ======== ========== ===== =========
1   one row, after global placement, cover of the logic      36       54.06      1.79% 126.71 µm
2   two rows, after global placement, in the regions' groups 39       --         --    69.0 µm
3   two rows, after setup repair                             39       58.58      1.94% 48.92 µm
4   as 3, on sites clear of taps, held firm                  38       57.07      1.88% 48.14 µm
5   as 4, with the partition's views of commit 0e5cb9f       39       58.57      1.94% 50.89 µm
=== ======================================================== ======== ========== ===== =========

Run 2 was read on its placed layout only, from a scratch run of the place stage.
Runs 4 and 5 are the flow as committed, on the partition's views before and after its clock and route-stage changes.

In run 1 the one-row cluster, 5.562 µm wide, fitted none of the 6 µm margins, and the clusters planned in the hub and the replay and hit stages were pushed out of them by legalization, since a placement region keeps every cell outside its group away.
Run 2 put each cluster in two rows, 2.808 µm wide, and added a cluster inside a region to that region's group, which kept three clusters in the hub.
Its farthest cells were then slew and timing repair buffers in the west margin, which the repairs after the spares had put there.
Runs 3 and 4 plan after setup repair, and the farthest cell of run 4 is ``rebuffer6024`` at (400.52, 0.68) in the south margin, 48.1 µm from cluster c04.

The reach target of the top is missed.
The top's own logic stretches along about 4,400 µm of margins and channels, 6 to 36 µm wide, and repairs place buffers along all of them.
A greedy cover of the logic of release 1.1's final layout needs 71 clusters for a reach of 30 µm, about 107 µm² or 3.4% of the cell area, and 43 clusters for 44 µm.
Within the 2% budget the flow reaches 48.1 to 50.9 µm, by where the repairs leave the top's buffers; run 5 reads::

    clusters: 39, complete: 39
    spare cells: 468, spare area: 58.57 um2
    cell area: 3026.36 um2, spares 1.94 percent of it (allowed 1 to 2)
    reach: 50.89 um (allowed 30), from rebuffer4504 at (526.99, 94.91) to cluster c16 at (528.88, 143.91)
    spares: failed (reach 50.89 um over 30)

Sign-off of the layouts of commit 0e5cb9f
-----------------------------------------

Both levels were run whole with ``--record`` at twelve jobs on the layouts built at eight threads, and the project's own checks ran on the same layouts (``make -k own-checks``, the proof of the partition's final netlist and the hold-buffer reports)::

    SIGNOFF PASS mte_channel: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mte_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

====================================== ================== ==================
Figure                                 ``mte_channel``    ``mte_top``
====================================== ================== ==================
setup at SS, sign-off                  +132.5 ps          +121.7 ps
hold at FF and TT, sign-off            +9.7 and +16.6 ps  +8.9 and +15.1 ps
worst clock slew at SS, own report     51.8 ps            46.6 ps
hold buffers, make hold-buffers        839                841
flat timing at SS, setup               --                 +126.5 ps
flat timing at FF, hold                --                 +9.3 ps
====================================== ================== ==================

Every own check passed but the top's spare reach; the scan shift ran through every chain with the 48 and 39 tied spare flops off them, and the equivalence job proved the partition's final netlist, spares included, equal to its RTL.
The partition's spares first tripped two things at their cause.
Its memory clock buffers, which hang on the nets above the clock leaves, took one such net to 59.0 ps of clock slew at SS once the spares had moved the tree, and they now hang on a copy of that net's driver.
The replay inputs into the scaler then read 91 ps of setup in the partition's own report, which the top inherited through the views (+85.8 ps at SS in sign-off), and the partition's route stage now keeps 110 ps of setup in place of 60.
A sign-off run in between failed its netlist readers, since the copy's net and cell had one name; the net was renamed.

The top's eco stage then took out 120 hold buffers (``hold-buffers-1.2.rst``), which left the spares and their places as they were: on the release commit's layouts, the same 39 clusters hold 1.94% of the top's 3,017.16 µm² of cells with a reach of 50.89 µm, and the partition's are those above (``release-1.2.rst``).

Pictures of the final layouts of commit 0e5cb9f, at 0.33 and 1.1 µm a pixel (``flow/picture.tcl``), are ``runs/pictures/mte_channel_spares-1.2.png`` and ``runs/pictures/mte_top_spares-1.2.png``; a cluster is too small to pick out at that scale.

Checks shown failing
--------------------

With the layout of run 5, but cluster c05 (14 cells) removed from its final DEF, the check fails::

    reach: 25.27 um (allowed 20), from g_bank[3].u_bank.read_word[18]$_DFF_P_ at (134.81, 14.98) to cluster c06 at (117.50, 22.95)
    spares: failed (reach 25.27 um over 20)

Four other clusters removed one at a time (c12, c20, c25 and c30) also failed, between 22.00 and 24.14 µm, and three (c00, c08 and c38) did not, since their neighbours cover their rows.
On hand-made layouts the check also failed for a cluster without its flop, a cell of the wrong kind, a share under 1%, an unreadable component, a missing LEF size and a missing section.

The scan check fails where a spare flop is not tied: in a copy of the partition's final netlist with the scan input of ``spare_c00_dff_0`` on ``scan_en``::

    scan chains: mte_channel: spare flop spare_c00_dff_0 has SI not tied

The floorplan check of the placed partition, which CI runs, first failed on the spares (``4848 of 4896 flops on a chain``), and now holds the spare flops off the chains only where their clock, enable and scan input are tied.
With the scan input of ``spare_c00_dff_0`` moved onto ``scan_en`` in a copy of the placed DEF, it fails::

    FAIL  48 spare flops off the chains, 1 of their clock, enable and scan pins untied spare_c00_dff_0/SI
