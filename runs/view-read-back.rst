The top's view read-back and its output ports
=============================================

The clean-checkout run of commit b511e1a left ``make handoff`` failing at one port: the top's Liberty view gave ``replay_valid[1]`` 19.3 ps less setup slack than the layout at SS (84.8 against 104.1 ps), outside the read-back's 15 ps bound.
This record gives the sessions that found the cause, and the change of commit c583a4f that removed it.
Every session below ran on the top's layout rebuilt from commit 619fe02, whose ``final.def`` is byte-identical to that of b511e1a (md5 ``38993588...``), with the router in the views session of ``flow/views.tcl`` (SS, constraints without ``set_driving_cell``, extraction of the final wires) unless a line says otherwise.

Where the difference lies
-------------------------

For each input with a port delay, the session's worst setup path from the input, rising and falling, gives the arc that the view should hold at zero input transition.
The view's setup arcs at the first table point were set against these for all 368 input arcs of the replay ports.
366 agreed within 0.01 ps; two ports did not:

=================== ============ ================ ===============
Input               Transition   Session (ps)     View (ps)
=================== ============ ================ ===============
``replay_valid[1]`` rise         -46.85           -27.95
``replay_valid[1]`` fall         -61.04           -51.66
``replay_valid[0]`` rise         -59.33           -57.79
``replay_valid[0]`` fall         -39.83           -37.24
=================== ============ ================ ===============

The excess does not depend on the input transition: at 0, 5, 20, 40, 80 and 119.8 ps the session's slack fell by the same steps as the view's table (20.7 ps over the range for ``replay_valid[1]``).
It is not the derates either: with them removed, the excess was 17.2 ps (rise) and 8.5 ps (fall), the same ratio as the 10% late cell derate, so the view holds about one more cell delay than the session's worst path.
Cutting timing arcs off the branches of ``replay_valid[1]``'s cone (the majority gate's side input, the OR gate's direct input, the AO32 gate's inverted input, the third load of the hold chain) moved the session's arcs and the view's by the same amount, leaving the excess at 18.9 and 9.4 ps in each case.
The input's 28 endpoints all lie in ``g_link[1].u_replay_in`` and are clocked by ``clk``; no path from it meets a timing exception.

OpenSTA's ``write_timing_model``, in an OpenROAD session on the same DEF, SPEF and constraints, writes its arcs without the derates.
Set against the router's view written without derates, it agreed within 1 ps at 510 of the top's 516 input setup arcs; the six others are those of ``replay_valid[1]`` (17.5 and 8.9 ps), ``ring_req_valid`` (16.5 and 10.1 ps) and ``replay_valid[0]`` (1.7 and 2.6 ps), where the router's view was the higher.
The two writers' hold arcs differ by up to 6.3 ps at twelve of 512 input arcs, which was not examined further, since the read-back of the router's views passes hold within its bounds.
At ``replay_valid[1]`` OpenSTA's model equalled the router's own timing without derates (-102.0 against -101.7 ps).
Its model is not a stand-in, because without the derates it reads the outputs 52 to 75 ps optimistic (``doc/integration.rst``).

The cause
---------

Each of the three inputs reaches a gate whose other input is an output port's net: ``replay_valid[1]`` a NAND gate on ``replay_ready[1]``, ``replay_valid[0]`` gates on ``replay_ready[0]``, and ``ring_req_valid`` a gate on ``ring_req_ready``.
These are the top's only output ports whose net also feeds its logic; ``replay_valid[3]``, whose link has the same logic but a separate net behind ``replay_ready[3]``, agreed exactly.
In a views session on placement estimates, the router's ``buffer_ports -outputs`` took the excess of all three inputs from 18.8, 1.4 and 17.8 ps (rise) and 9.2, 2.3 and 10.8 ps (fall) to 0.03 ps or less, and no other input arc of the view changed by more than 0.01 ps.
The same two sessions on the partition's final layout changed none of its 336 input arcs, although 30 of its 117 outputs also feed its logic, since no input's path meets them.

The change
----------

Commit c583a4f gives each output port of the top whose net also feeds the logic a buffer of its own at its pin, in the eco stage on the routed layout (``flow/ports.tcl``, ``flow/mte_top/eco.tcl``): the driver and the logic move to a new net, which the buffer joins, and the port keeps its net from the buffer alone.
Every other cell is held during legalization, and the two nets of each port are routed again (0 routing violations); the stage's repair then runs as before.
The final stage fails if any output port still shares its net.
On the layout of b511e1a, that check fails as it should::

  output ports sharing their net with the logic: 3 {replay_ready[0]} {replay_ready[1]} ring_req_ready
  Error: portcheck.tcl, 6 3 output ports share their net with the logic

The stages up to route stayed byte-identical, and the final stage's setup and hold slacks stayed at +84.4 and +11.7 ps (the router's timing, both corners).
``make handoff`` on the new layout then passed every report and check; its view read-backs gave:

======= ====== ============================ =======
Mode    Corner View minus layout (ps)       Outside
======= ====== ============================ =======
func    SS     -6.49 to +1.90               0
func    TT     -6.69 to +1.98               0
func    FF     -6.85 to +2.07               0
shift   SS     -6.49 to +1.86               0
shift   TT     -6.69 to +2.04               0
shift   FF     -6.85 to +1.98               0
======= ====== ============================ =======

These figures are from a build in the working checkout; the clean-checkout run of the release commit repeats them (``release-1.0.rst``).
