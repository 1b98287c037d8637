Talsi-MTE timing constraints
============================

Each level has one constraints file for each mode, in ``constraints/``.
The files are in ps and fF, the units of the ASAP7 standard-cell libraries, and are arranged by clock and interface.
The same files serve synthesis, the layout flow and sign-off.

============================== ========= ======================================
File                           Mode      Scan enable
============================== ========= ======================================
``mte_channel.func.sdc``       func      held at 0
``mte_channel.shift.sdc``      shift     held at 1
``mte_top.func.sdc``           func      held at 0
``mte_top.shift.sdc``          shift     held at 1
============================== ========= ======================================

Clocks
------

========== ============= ============= ================================================
Clock      func (ps)     shift (ps)    Source
========== ============= ============= ================================================
clk        1000          10000         port ``clk``
ring_clk   10000         10000         port ``ring_clk``, asynchronous to ``clk``
========== ============= ============= ================================================

Both clocks carry an uncertainty of 30 ps for setup and 8 ps for hold in every mode.
The layout flow propagates the clocks once the tree is built, and every port delay counts from the mean clock arrival at the level's registers (``at_mean_arrival`` of the sign-off helper).

Derates and limits
------------------

Derates, transition limits and clock routing layers belong to the technology, so the kit build writes them (``flow/kit/make_kit.py``) and each constraints file sources ``sdc/technology.sdc`` from the kit.
The late cell derate adds 5% of on-chip variation and 5% of ten-year aging.
It applies at both corners, so the aging also slows the capture clock for hold at FF.
The two memories have only a typical Liberty view and take 5% more each way.

================================= ======= =======
Derate                            Late    Early
================================= ======= =======
cell delay                        1.10    0.95
net delay                         1.05    0.95
``fakeram_256x128`` cell delay    1.15    0.90
``fakeregfile_64x64`` cell delay  1.15    0.90
================================= ======= =======

The maximum transition is 120 ps on every net and 60 ps on clock paths.
Clock nets above the leaf buffers are routed on M5 and M6 in the partition and on M6 and M7 at the top.
The kit gives the router these layers for clock nets that reach no register or macro pin, and estimates clock wires with their resistance and capacitance.

Every input is driven by ``BUFx2_ASAP7_75t_L`` and every output is loaded with 5 fF, at both levels.

Top-level budgets
-----------------

The budgets of the top's ports are those of the specification's limits.
The port delays of ``shift`` are the same numbers, against the slower clocks.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Minimum (ps)
   * - ``replay_valid``, ``replay_first``, ``replay_last``, ``replay_data``
     - clk
     - 400
     -
     - 0
   * - ``replay_ready``
     - clk
     -
     - 400
     - 0
   * - ``trig_hit``, ``trig_fail``
     - clk
     -
     - 500
     - 0
   * - ``ring_req_*``
     - ring_clk
     - 4500
     - 4500
     - 0
   * - ``ring_rsp_*``
     - ring_clk
     -
     - 4500
     - 0
   * - ``scan_in``, ``scan_out``, even bits
     - clk
     - 400
     - 400
     - 0
   * - ``scan_in``, ``scan_out``, odd bits
     - ring_clk
     - 4500
     - 4500
     - 0

In ``shift`` the scan ports take 4000 ps in and out.

Partition budgets
-----------------

The partition's budgets are derived from the top, where each partition port meets a register of the top or of a neighbouring station.
An input delay is the time that the top spends before the pin, and an output delay the time that it needs after it, both against the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
     - Minimum (ps)
   * - ``replay_valid``, ``replay_first``, ``replay_last``, ``replay_data``
     - clk
     - 150
     -
     - 0
   * - ``replay_ready``
     - clk
     -
     - 300
     - 0
   * - ``hit_valid``, ``hit_mask``
     - clk
     -
     - 600
     - 0
   * - ``core_rst_n``
     - clk
     - 200
     -
     - 0
   * - ``scan_in[0]``, ``scan_out[0]``
     - clk
     - 200
     - 600
     - 0
   * - ``ring_in_*``, ``ring_rst_n``
     - ring_clk
     - 6000
     -
     - 0
   * - ``ring_out_*``
     - ring_clk
     -
     - 6000
     - 0
   * - ``scan_in[1]``, ``scan_out[1]``
     - ring_clk
     - 6000
     - 6000
     - 0

In ``shift`` both scan chains take 4000 ps in and out, and the other ports keep the numbers above.

Replay inputs
~~~~~~~~~~~~~

The replay inputs come from the top's second ``mte_replay_stage`` register, which is placed beside the partition's interface edge.
Its clock-to-output delay at SS is about 55 ps with the derate, one buffer and the wire across the 12 um channel take about 30 ps, and the top's registers may arrive up to 30 ps off the partition's mean.
That is about 115 ps, so the budget is 150 ps.
The scaler lies between these pins and its register, so the partition keeps 820 ps of the period after the uncertainty.

Ready output
~~~~~~~~~~~~

``replay_ready`` is combinational inside the partition, from its registers and from ``replay_valid`` and ``replay_last``.
The top captures it in the skid buffer of the second replay stage, behind a few gates of that stage's control, its wire and setup, which take about 170 ps with 30 ps of skew.
The output budget is 300 ps.
A path from ``replay_valid`` to ``replay_ready`` therefore has 1000 - 30 - 150 - 300 = 520 ps inside the partition, and a path from a register 670 ps.

Hit outputs
~~~~~~~~~~~

``hit_valid`` and ``hit_mask`` are registered at the partition boundary and captured by the top's first ``mte_hit_stage`` register.
The register's clock-to-output delay and a buffer to the pin take about 100 ps, so the partition keeps 370 ps and the top gets 600 ps for the wire towards the hub, its setup and skew.

Core reset
~~~~~~~~~~

``core_rst_n`` comes from the top's last reset distribution stage, which is placed beside each partition.
The budget is 200 ps, which leaves 770 ps for the reset's buffer tree to about 4,800 flip-flops.

Ring ports
~~~~~~~~~~

A ring flit leaves one station's register and enters the next station's register, so a hop is the output path of one partition, a wire of the top and the input path of the next.
With 6000 ps on both sides, each partition keeps 3970 ps and the wire between them gets 2060 ps of the 10 ns period.
The ring reset is on ``ring_clk`` at the partition and takes the same budget.

Exceptions
----------

Every exception has its reason beside it in the constraints file.
There are no multicycle paths and no false paths within one clock.

.. list-table::
   :header-rows: 1

   * - Exception
     - Reason
   * - ``set_case_analysis`` on ``scan_en``
     - 0 in ``func`` and 1 in ``shift``, so that each mode times one state of the scan multiplexers and clock gates.
   * - ``set_max_delay 1000 -ignore_clock_latency`` between ``clk`` and ``ring_clk`` both ways, with ``set_false_path -hold``
     - The clocks are asynchronous, and every crossing enters a two-flop synchronizer or carries a word that the handshake holds stable. Its delay is bounded to one core period, and a hold check has no meaning.
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``core_rst_n`` and ``ring_rst_n`` at the top, with ``set_false_path -hold``
     - Both resets are asynchronous at the top's pins and enter a two-flop synchronizer.

The layout flow reads the ``func`` file and then releases the case analysis on ``scan_en``, so that the shift paths between scan flip-flops get hold repair.
Sign-off holds the enable in each mode.
