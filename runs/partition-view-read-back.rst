The partition's view read-back
==============================

Commit 7c2cae0 makes ``make handoff`` read the partition's abstract, Liberty views and hand-off constraints back against the port slacks of its own acceptance sessions, as it already did for the top.
Before it, the partition's views were read only with the top's netlist, for their pins and arcs (``checks/level_<corner>.txt``).
Both levels use the same script, ``flow/handoff_view_check.tcl``, and the same bounds, which allow the view at most 5 ps more slack than the layout and at most 15 ps less (``doc/integration.rst``).

Changes
-------

The view-check rule of ``flow/handoff.mk`` now takes the level as well as the mode and corner, and writes ``build/handoff/<level>/checks/view_<mode>_<corner>.txt``.
The hand-off's verdict loop and ``make handoff-excerpts`` take in the six new reports.
The only part of the script that assumed the top was the list of libraries, from which it left out the partition's view by name.
It now reads the kit's libraries alone, which gives the same set at the top and also gives the SRAM cells that the partition's constraints derate.
The partition's ``setup.tcl``, netlist and hand-off constraints needed no change, because the SS acceptance session writes every port delay with a ``-reference_pin``, as at the top.

The run
-------

``make -o build/kit/kit.sha256 -j4 handoff`` ran with the flow files of commit 7c2cae0 in a working build.
Its final layouts and views are byte-identical to those of the release run of c583a4f (``release-1.0.rst``), as ``cmp`` showed for ``final.def``, ``.v``, ``.spef``, ``.odb`` and ``.gds`` of both levels and for their LEF, Liberty and SPEF views.
The kit was taken as built, and no stage or view was rebuilt.
The hand-off passed every report in 2 min 21 s, and the top's check reports were byte-identical to those of the release run.

Each of the partition's sessions compares 394 slacks, the setup and hold of 197 ports.
The other three ports are ``clk`` and ``ring_clk``, which are clocks, and ``scan_en``, which has no port delay.

======= ====== ================================ ======= ================================ =======
Mode    Corner ``mte_channel``, view minus      Outside ``mte_top``, view minus          Outside
               layout (ps)                              layout (ps)
======= ====== ================================ ======= ================================ =======
func    SS     -8.32 to +1.78                   0       -6.49 to +1.90                   0
func    TT     -6.60 to +0.83                   0       -6.69 to +1.98                   0
func    FF     -6.06 to +1.82                   0       -6.85 to +2.07                   0
shift   SS     -8.32 to +1.87                   0       -6.49 to +1.86                   0
shift   TT     -6.60 to +0.83                   0       -6.69 to +2.04                   0
shift   FF     -6.08 to +1.78                   0       -6.85 to +1.98                   0
======= ====== ================================ ======= ================================ =======

The partition's verdict lines::

  mte_channel/checks/view_func_ss.txt: PASS 200 ports, 0 without LEF pin, 0 without Liberty arc, 394 slacks compared, view minus layout -8.32 to +1.78 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout
  mte_channel/checks/view_func_ff.txt: PASS 200 ports, 0 without LEF pin, 0 without Liberty arc, 394 slacks compared, view minus layout -6.06 to +1.82 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout
  mte_channel/checks/view_func_tt.txt: PASS 200 ports, 0 without LEF pin, 0 without Liberty arc, 394 slacks compared, view minus layout -6.60 to +0.83 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout
  mte_channel/checks/view_shift_ss.txt: PASS 200 ports, 0 without LEF pin, 0 without Liberty arc, 394 slacks compared, view minus layout -8.32 to +1.87 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout
  mte_channel/checks/view_shift_ff.txt: PASS 200 ports, 0 without LEF pin, 0 without Liberty arc, 394 slacks compared, view minus layout -6.08 to +1.78 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout
  mte_channel/checks/view_shift_tt.txt: PASS 200 ports, 0 without LEF pin, 0 without Liberty arc, 394 slacks compared, view minus layout -6.60 to +0.83 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout

The largest differences are the setup slacks of ``ring_in_addr[4]``, ``[5]`` and ``[11]`` at SS, where the view is the more pessimistic (-8.32, -7.84 and -7.80 ps on about 3,340 ps of slack).
By port group, in ``func`` at SS:

=========================================== ===== ================ ================
Ports                                       Count Setup (ps)       Hold (ps)
=========================================== ===== ================ ================
inputs                                      80    -8.32 to +1.78   -7.59 to +0.87
outputs whose net drives the port alone     87    -2.46 to -1.24   -0.21 to +0.11
outputs whose net also feeds the logic      30    -1.70 to -1.51   -0.99 to -0.41
=========================================== ===== ================ ================

The 30 outputs that share their net are all ``hit_mask`` bits (``shared_output_ports`` of ``flow/ports.tcl`` on the final DEF).
No input shows an excess like the top's before its output buffers, which agrees with ``view-read-back.rst``, so the check found nothing to trace and the layout flow is unchanged.

A failing view
--------------

The same make rule was run on scratch copies of the partition's hand-off files outside the checkout, with ``HANDOFF`` pointing at the copy.
In the first copy the setup arc of ``replay_data[6]`` in the SS view was raised by 20 ps at every table point.
The port's row and the verdict became::

  replay_data[6]           input      95.76     77.54  -18.22    149.66    148.85   -0.81
  FAIL 200 ports, 0 without LEF pin, 0 without Liberty arc, 394 slacks compared, view minus layout -18.22 to +1.59 ps, 1 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout

The good view reads +1.78 ps at that port.
``make handoff`` on a full copy of ``build/handoff/`` with the same edited view ran the level check at SS and the partition's two SS view checks again, listed ``FAIL`` for ``view_func_ss.txt`` and ``view_shift_ss.txt`` (-18.13 ps in ``shift``), and stopped with ``make: *** [flow/handoff.mk:114: handoff] Error 1``.
In the second copy the FF view stood in for the SS view::

  FAIL 200 ports, 0 without LEF pin, 0 without Liberty arc, 394 slacks compared, view minus layout -148.82 to +255.24 ps, 359 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout

Unread lines and missing ports
------------------------------

In the run above, lines of the layout's port report that matched neither of its two forms were skipped without a count, and a port missing from the report was left out without a note, as the clock ports are on purpose; every other port of the partition was compared.
The script now counts both, and either fails the check: a line that it cannot read, and a port of the netlist that the report leaves out, the clock ports of the view's constraints aside.
Each verdict line ends with the two counts.
On the top's hand-off files of the release run of c583a4f, ``func`` at SS, the good report gave ``PASS ... 648 slacks compared ... 0 report lines not read, 0 ports not reported``, and a copy of the report with the line of ``replay_data[5]`` removed and a truncated line added gave::

  FAIL 329 ports, 0 without LEF pin, 0 without Liberty arc, 646 slacks compared, view minus layout -6.49 to +1.90 ps, 0 outside -15 to +5 ps, 0 untimed in the view, 0 untimed in the layout, 1 report lines not read, 1 ports not reported

The narrower partition of release 1.1
-------------------------------------

On the first working builds of the 157.248 µm partition (``hold-buffers-1.1.rst``), the check failed at SS:

- With the flow of commit be4ab8c, ``view_func_ss`` and ``view_shift_ss`` read ``replay_data[10]`` 6.58 ps more setup in the view than in the layout.
  That input met an inverter of the netlist, which repair had sized up to ``INVx5``, 7.6 fF on the port.
  From commit c074562 every switching input gets a buffer of its own (``buffer_inputs``, ``flow/clock_tree.tcl``).
- The check then failed at ``replay_data[0]``, ``[10]``, ``[12]`` and ``[13]`` at SS and TT, up to +9.15 ps at SS (``FAIL ... view minus layout -13.76 to +9.15 ps, 4 outside``).

For each replay data input, rising and falling, the router's own session of ``flow/views.tcl`` (SS, constraints without driving cells, the views' extraction) gave the worst setup path with no input delay and no input transition; less the 30 ps of uncertainty, its slack is the arc that the view should hold at its first table point.
Of the 40 arcs, 30 agreed within 0.4 ps.
The ten others were all lower in the view, by 1.7 to 9.4 ps, and every one of their worst paths passes a full adder (``FAx1``) from its carry output ``CON`` to its sum output ``SN``:

=================== ============ ============ ========== =====
Input               Transition   Session (ps) View (ps)  View less session
=================== ============ ============ ========== =====
``replay_data[12]`` rise         502.85       493.48     -9.37
``replay_data[13]`` rise         503.14       493.78     -9.36
``replay_data[12]`` fall         503.88       494.65     -9.23
``replay_data[14]`` fall         497.10       487.87     -9.23
``replay_data[10]`` rise         495.24       487.55     -7.69
``replay_data[0]``  fall         489.36       482.00     -7.36
=================== ============ ============ ========== =====

That arc runs from one output pin of the cell to another, and the timing-model writer leaves it out, so a path through it enters the view with the adder's direct arc to ``SN`` alone.
Setting the router to time joint inputs one by one changed none of these arcs by more than 0.2 ps.
Synthesized with ``FAx1`` among the cells not to use, the partition met timing with the carry chains in ``MAJx2`` and ``XNOR2`` cells (24,051 cells and 9,729 µm² against 24,322 and 9,750), and on its routed layout all 40 arcs agreed within 0.5 ps.
From commits 5d85fbe and 9e1616f synthesis and the layout's repairs leave the full adder out at both levels (``tools/synth.tcl``, ``flow/<level>/setup.tcl``).
The release record gives the read-back of the released views.

Not checked
-----------

- The view is compared with the router's own timing on the same extraction, so a fault that both share is not found.
- The bounds were derived from the top's clock tree, and the clock reconvergence credit that the partition's port paths take in the layout was not read.
- This run was not made in a clean checkout, and sign-off was not run.
  Its excerpts are not committed, and ``handoff/`` keeps those of the release run.
