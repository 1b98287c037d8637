Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan.
They worked concrete cases through it and reported faults that they could show.
A second review of the plan later added the cases S1 to S5.
The table keeps each case, its severity, the fix or the reason for none, and the test or run that covers it.
Bench runs are named as in ``designs/*.json`` (``channel`` for ``mte_channel_tb``, ``top`` for ``mte_top_tb``).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A hold at the bank stage froze every accepted group. A full-scale square wave with a three-word span in every second group took 20 cycles, and four-word spans in every group took 31 to 39.
     - high
     - Per-bank span queues, a short front end and an admission rule at the replay port that counts the words each bank owes.
     - channel ``test=spans``: two-, three- and four-word spans and a full-scale square wave, latency at most 16 on every group; ``FIGURE latency_cycles`` of the workload run.
   * - R2
     - Lanes in lockstep made every bank pay for each extra word. A triangle wave at 6.4 rows per column took about 102 cycles a window against about 77 at per-bank cost.
     - medium
     - Each bank works through its own span queue, and realignment queues rejoin the lanes of a group.
     - channel ``test=triangle``: measured window time within the model's per-bank cost plus 8.
   * - R3
     - The interpolator's output was not clamped. A full-scale step overshoots to about row -14 and row 141, the word number wraps, and the pattern 0, 127, 0, 127, 127, 0, 127, 0 asks for up to seven words.
     - high
     - Sign and guard bits through the filter and every point clamped to rows 0 to 127 before any word number is formed.
     - channel ``test=spans``: full-scale steps and the alternating pattern, masks checked against the model.
   * - R4
     - A ring access to a count word waited for an empty counter pipeline, which never comes while one region is hit in every group, so a ring access could wait for the end of replay.
     - medium
     - The access closes the replay port and drains the channel, which takes a bounded number of cycles.
     - channel ``test=ring``: count read, write and group clear during full-rate hits, each within 40 ``ring_clk`` cycles.
   * - R5
     - After a core reset alone, a ring write of a count could land in the post-reset sweep and be zeroed, and a read could return the count from before the reset.
     - medium
     - The station answers with the error flag, and no effect, while the core side is in reset or sweeping.
     - channel ``test=core_reset``: count accesses in the first cycle after the reset ends and across the sweep.
   * - R6
     - Resets raced the four-phase handshake. A core reset cleared the acknowledge after a mask write had been made, and a ring reset cleared address and data while the core side could still act on them.
     - medium
     - The core side copies the fields when it first sees the request and acts only while the request stays high; a ring reset clears only the request; an access under way at a reset may or may not take effect, and every access is idempotent.
     - channel ``test=ring_reset`` and ``test=resets``: each reset alone and both together in every cycle of a ring transfer, from random start states.
   * - R7
     - Both SRAMs have only a typical Liberty view, for which sign-off asks a 10% derate, so a flat 1.10 on every cell fails the SDC check on all 64 macros.
     - medium
     - 1.15 late and 0.90 early on the two macro cells; figures that rest on their views are marked as estimates.
     - The sign-off ``sdc`` check at both levels, run by ``signoff run --early`` in CI.
   * - R8
     - The channel between the two west-leg rows carried 364 bus wires, 417 with the ring returning along it, 87 to 99% of the planned horizontal tracks.
     - medium
     - Buses may use M6 in the channels and M7 over the partitions, the ring runs as a serpentine, and every cut is kept under 70% of its tracks.
     - The cut table in ``doc/floorplan_top.rst``, and the top's routing in the clean-checkout run of b511e1a (``runs/clean-signoff.rst``): global route ends with no edge short of real tracks (3 gcell edges over their adjusted capacity), detailed routing leaves no violation, and sign-off's routing check passes.
   * - R9
     - The partition had no margin above 53% utilization: with 16 to 24% growth to routing it reached 56 to 58% on a 146 x 130 um core.
     - medium
     - The core is sized from 1.2 times the synthesized cell area.
     - The floorplan check in CI, and the routed partition of the clean-checkout run of b511e1a: 51.6% utilization on the 156.384 x 133.920 um core, from 24,314 synthesized to 28,746 placed cells (``runs/clean-signoff.rst``).
   * - R10
     - An IR-drop split of 0.8% and 1.7% left the top too little: the SRAMs alone load a partition at about 1.05 W/mm2, about 1.1% of drop at the top with single-point bumps.
     - medium
     - 0.5% inside a partition and 2.0% at the top, each bump given as several source points over its pad.
     - The sign-off ``ir`` check at both levels in the clean-checkout run of b511e1a: 0.35% in the partition and 1.04% at the top from its bumps (``runs/clean-signoff.rst``).
   * - S1
     - With four stages ahead of the rasterizer, the admission rule counted the two to three unrasterized groups at four words each and refused every third pair of in-word traffic, so a window took about 96 cycles.
     - high
     - The scaler sits between the port and the first register and the interpolator shares a stage with the rasterizer, so one accepted group at most is unrasterized, and the rule ``Q[b] + 4u <= 9`` admits a pair in every cycle while spans stay in one word.
     - channel ``test=workload``: ``FIGURE window_cycles`` at most 64.
   * - S2
     - The last pair of a record completes up to three groups, which with twelve words in one bank cannot leave within 16 cycles of its acceptance, so the rule either never accepts it or breaks the limit.
     - high
     - The offered last pair is fed into the front end ahead of its acceptance, with two pairs of its final sample, and accepted once its groups are queued and each bank owes at most 13 words. The source keeps an offered transfer stable, as the link requires.
     - channel ``test=spans`` and ``test=records``: records ending on steep, clipped traces, latency at most 16.
   * - S3
     - A ring reset during the last of four mask parts cleared the staged parts, and repeating only the interrupted access would commit a partly cleared word.
     - medium
     - A ring reset clears the staged flags, and a commit needs all four parts written since the last commit or ring reset, else it is refused with the error flag.
     - channel ``test=ring_reset``: commit refused after a ring reset until restaged from part 0.
   * - S4
     - A mask commit after a pair's admission took the bank for a cycle and pushed that group to 17 cycles.
     - medium
     - Every core-side access waits until the channel has drained, so no commit meets a group in flight.
     - channel ``test=ring``: mask commits during full-rate replay with four-word spans, latency at most 16.
   * - S5
     - Closing the replay port for a few cycles did not guarantee a gap at the counter, because the span queues absorb the pause.
     - medium
     - The port stays closed until the span queues, bank pipelines, realignment queues and counter are empty, and only then is the access made.
     - channel ``test=ring``: count accesses during full-rate hits with multi-word spans, counts exact.

REPEAT, release 1.3
-------------------

The definition of REPEAT, bit 1 of ``FAIL``, was reviewed before its RTL was written, by a reviewer who had no part in it and was given only the specification and the definition.
The rows keep each case that the review worked through and how the change answers it.
The tests are those of the patched top bench in ``eco/repeat.patch``, which the build applies to a copy of ``tb/mte_top_tb.sv`` and ``model/mte_model_pkg.sv``, and the project's checks named in ``runs/eco-1.3.rst``.
Every ``FAIL`` read of the patched bench is compared with ``{REPEAT, trig_fail}`` of one cycle inside the access, which the bench follows from the ``trig_hit`` and ``trig_fail`` pins.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - "Set at a clock edge where ``trig_hit`` is nonzero" could mean the value of ``trig_hit`` before or after that edge, one cycle apart.
     - low
     - REPEAT and ``trig_fail`` change at the same edge from the same registered ``trig_hit``, and REPEAT uses ``trig_fail`` from before that edge.
     - top ``test=hub``: a single hit reads 01 and a second hit 11; two failing groups in successive cycles read 11 (also ``test=reset``).
   * - E2
     - A clear meeting a hit could apply the clear first, so that a hit at the clear's edge reads 01, or let the hit win for both bits, so that it reads 11 when ``trig_fail`` was set.
     - medium
     - The hit wins for both bits, as the definition says: a clear that meets a hit, at ``trig_hit`` or one cycle before it, is ignored, and REPEAT is set if ``trig_fail`` was. The specification tells the host to read ``FAIL`` again after a clear.
     - top ``test=hub``: one hit from 3 cycles before to 2 cycles after the clear's edge, from the states 00, 01 and 11, and a pair of hits one cycle apart, 22 trials against the expected table.
   * - E3
     - A clear held as a level while the access is under way would clear at several edges and lose the hits between them.
     - medium
     - None needed: the clear is the one-cycle write strobe of the top's register crossing, it acts on both bits at once, and the response leaves after it.
     - top ``test=hub``: ``trig_fail`` falls exactly once during each clear and the next read is 00; a read after each of 24 clears against a stream of hits.
   * - E4
     - Hits between the host's read and its clear are cleared unseen, and hits already in flight set ``FAIL`` again after the clear.
     - low
     - Kept, since ``trig_fail`` already behaves so; the specification states it and asks for a second read after a clear. The totals still count such hits.
     - top ``test=hub``: a hit between a read and the clear reads 00 after the clear, and the totals count it.
   * - E5
     - A ring reset during a clear could leave one bit cleared and the other set.
     - medium
     - None needed: one strobe clears both bits at one edge, so a clear takes effect whole or not at all.
     - top ``test=reset``: ring resets 0 to 3 ring cycles into a clear read 00 or 11, never 01 or 10; a ring reset alone keeps 11 and ``trig_fail``.
   * - E6
     - Which cycle a read captures, and whether the two bits could come from different cycles (a read of 10).
     - medium
     - Both bits are captured into the read register at one ``clk`` edge of the access and held for the ring side by the crossing's handshake; REPEAT is never 1 while ``trig_fail`` is 0.
     - top ``test=hub``, ``test=reset``: every read equals both bits of one cycle inside the access, the other bits 0, never 10.
   * - E7
     - The priority of a core reset over a hit and a clear was not stated.
     - low
     - The synchronous core reset has priority and clears REPEAT, ``trig_fail`` and ``trig_hit``; ``trig_fail`` and REPEAT rise again only from groups accepted after the reset.
     - top ``test=reset``: core resets with REPEAT set while four channels replay, eight trials; the first read after the sweep is 00.
   * - E8
     - A ``FAIL`` access caught by a core reset, and the first access after it.
     - medium
     - None needed for REPEAT: the top's registers answer an access that reaches them during a core reset, or in the 64 ``clk`` cycles after it, with the error flag, and the first access answered normally after that reads 00.
     - top ``test=reset``: a ``FAIL`` read waiting while the reset ends reads exactly 00; reads offered 4 to 39 cycles before a reset match one cycle of the model. The same run also pulls a core reset alone in each cycle around a top register write.
   * - E9
     - The new flip-flop needs a chain, and after a shift it holds any value, so a read of 10 is possible until a core reset.
     - low
     - REPEAT's flip-flop is on the top's ``clk`` chain (``scan_in[16]``), which becomes one flip-flop longer; its value after shift is undefined until a core reset, as for every other register.
     - ``make scan-mte_top`` on the changed netlist: chain 16 of 2,618 flip-flops shifts through; the four-state runs of ``make xprop-repeat`` and ``make xprop-netlist-repeat``: both bits of every ``FAIL`` read known after reset.
   * - E10
     - Writes of 0b00, 0b10 and values with other bits set.
     - low
     - None needed: only bit 0 of a write clears, bit 1 is read-only, and the other bits read 0.
     - top ``test=hub``: writes of 0b10, 0 and 0xFFFFFFFE keep 11; 0b11 and all ones clear to 00.
   * - E11
     - REPEAT counts cycles with hits, not channels, so several channels failing in one cycle read 01.
     - low
     - Kept as defined, and stated in the specification.
     - top ``test=hub``: two channels hitting in one cycle from 00 read 01; a disabled channel alone reads 00.
   * - E12
     - ``FAIL`` can now read 3, so host code that compares the register with 1 breaks.
     - low
     - The interface reference tells host software to test bit 0.
     - the released top bench, which compares the whole register, fails ``test=hub`` and ``test=reset`` on the patched RTL (9 and 4 errors), and the patched bench fails the same runs on the released RTL.
