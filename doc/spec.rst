Talsi-MTE specification
=======================

Talsi-MTE is the mask test engine of an eight-channel oscilloscope acquisition ASIC.
Each channel replays a triggered record, turns it into a trace of 256 display columns by 128 rows, and reports for every column which mask regions the trace touches.
The engine counts hits per region and column group, keeps totals across channels, and raises a trigger output when an enabled region is hit.
The block is built in ASAP7 for a 1.0 GHz core clock at SS, 0.63 V, 100 C, with on-chip variation and ten-year aging margins.

Eight copies of one hardened channel partition, ``mte_channel``, sit in an L-shaped top level, ``mte_top``.
The top also holds the register-ring controller, the per-region totals and the stop-on-fail logic.
Each partition holds four 256x128 single-port mask SRAMs (``fakeram_256x128``) and four 64x64 two-port count SRAMs (``fakeregfile_64x64``), so the block has 64 macros.
Ports and registers are listed in the interface reference (``doc/interface.rst``).
The floorplan, power grid and clocking are derived in ``doc/floorplan.rst``.

Levels, clocks and modes
------------------------

============== ============================================ ==================================================
Name           Kind                                         Notes
============== ============================================ ==================================================
mte_channel    hardened partition                           instances ``u_channel_0`` to ``u_channel_7``
mte_top        top level                                    L-shaped die
clk            core clock, 1.000 ns                         enters the top at the inner corner of the L
ring_clk       register ring clock, 10.0 ns                 asynchronous to ``clk``, enters on the south edge
func           functional mode                              ``scan_en`` held at 0
shift          scan shift mode                              ``scan_en`` held at 1, both clocks at 10.0 ns
============== ============================================ ==================================================

Every flip-flop has a synchronous reset or none.
Clock gates are ASAP7 integrated clock gates behind the wrapper ``mte_clock_gate``, whose test enable is ``scan_en``.
Synchronizers are two flip-flops behind the wrapper ``mte_sync``.

Data formats
------------

A sample is an unsigned 10-bit code.
A transfer on the replay link carries two successive samples, the earlier in ``replay_data[9:0]``.
Rows are numbered 0 to 127 and a larger sample code gives a larger row.
Columns are numbered 0 to 255 within a window.

Channel datapath
----------------

Samples and points
~~~~~~~~~~~~~~~~~~

A record is the sequence of pairs from a transfer with ``replay_first`` set to the next transfer with ``replay_last`` set, both included.
A transfer with both flags set is a record of one pair.
Samples of a record are numbered from 0, so pair ``k`` holds samples ``2k`` and ``2k+1``.
A record of ``n`` pairs has ``2n`` samples.

Scaler
~~~~~~

Each sample ``x`` is scaled with the channel's ``OFFSET`` (unsigned, 10 bits) and ``GAIN`` (unsigned, 12 bits, ten fraction bits)::

    d = x - OFFSET                          signed, 11 bits
    p = d * GAIN                            signed, 23 bits
    s = (p + 512) >>> 10                    arithmetic shift, rounds half up
    s = min(max(s, -512), 511)              saturated to signed 10 bits

The reset values, ``OFFSET = 0`` and ``GAIN = 128``, map the full code range onto the 128 rows.

Interpolator
~~~~~~~~~~~~

Outside the record the scaled samples are extended by repetition: ``s[j] = s[0]`` for ``j < 0`` and ``s[j] = s[2n-1]`` for ``j > 2n-1``.
The midpoint between samples ``j`` and ``j+1`` is formed by a fixed 8-tap half-band filter::

    c = (-3, 12, -37, 156, 156, -37, 12, -3)
    a = sum(c[i] * s[j-3+i] for i in 0..7)  signed, 19 bits
    m[j] = (a + 128) >>> 8

The coefficients are a windowed sinc with a DC gain of exactly 256.
A full-scale step overshoots by about 11% (28 of 256), so the filter keeps the sign and guard bits of the scaled samples.

The display points of a record are, for each sample ``j``, the sample itself followed by the midpoint after it::

    point[2j]   = clamp(s[j])
    point[2j+1] = clamp(m[j])
    clamp(v)    = min(max(v, 0), 127)

Pair ``k`` therefore gives the four points ``point[4k]`` to ``point[4k+3]``, one column group.

Columns, windows and spans
~~~~~~~~~~~~~~~~~~~~~~~~~~

Point ``i`` of a record is drawn in column ``i mod 256``, and the record's column groups are numbered ``g = k`` for pair ``k``.
Every 64 groups form one window, so group ``g`` has column group address ``g mod 64``, and its lane ``l`` is column ``4(g mod 64) + l``.
A record that is longer than 64 pairs covers several windows, and one shorter than that ends its window early.

The span of point ``i`` is the range of rows from ``point[i-1]`` to ``point[i]``, both included, whichever is larger.
The first point of a record and the first point of each window (column 0) have no predecessor: their span is the single row ``point[i]``.

Mask and region hits
~~~~~~~~~~~~~~~~~~~~

The mask assigns a 4-bit region ID to each of the 256 x 128 pixels.
Region 0 passes and regions 1 to 15 are mask regions.
The region-hit mask of a column is a 15-bit vector whose bit ``r-1`` is set when some pixel of the column's span has region ``r``.

Column ``c`` lives in mask bank ``c mod 4``.
Within a bank, word address ``{c[7:2], w}`` (8 bits) holds rows ``32w`` to ``32w+31`` of column ``c``, and row ``32w+q`` occupies bits ``[4q+3:4q]`` of the 128-bit word.
A span touches the words from ``lo >> 5`` to ``hi >> 5``, one to four of them.

Counts
~~~~~~

The channel keeps a 16-bit count for each region 1 to 15 and each column group address 0 to 63.
When a group leaves the channel, each count of that column group address grows by the number of lanes (0 to 4) whose hit mask has that region's bit set, and saturates at 65,535.
Count RAM ``k`` holds regions ``4k`` to ``4k+3`` at word address ``column group``, region ``4k+j`` in bits ``[16j+15:16j]``.
The slot of region 0 (RAM 0, bits 15:0) is never written and reads as zero.

Pipeline
~~~~~~~~

The channel pipeline is counted in clock edges from the edge ``E`` at which the replay port accepts a pair.

===== =================== ====================================================================================
Edge  Unit                Work
===== =================== ====================================================================================
E     ``mte_scaler``      the accepted pair is scaled on its way in and registered
E+1   ``mte_interp``,     the group completed by the pair: three midpoints, five clamped points, four spans,
      ``mte_raster``      their first and last words, written into each bank's span queue
E+2   ``mte_bank`` issue  the SRAM latches word address ``{column group, word}``, one word a cycle for each bank
E+3   ``mte_bank`` read   the read word is captured in a register beside the macro pins
E+4   ``mte_bank`` decode 32 region decoders gated by the span's rows, then an OR over groups of 8 pixels
E+5   ``mte_bank`` merge  final OR into the column's 15-bit mask, accumulated over its words
E+6   output              the four lanes of a group, realigned, registered at the partition boundary
===== =================== ====================================================================================

A group whose spans all lie in one word leaves 6 cycles after the pair that completes it is accepted.
The interpolator and the rasterizer share one stage, and the scaler sits between the port and the first register, so that only one accepted group is ever unrasterized.
The admission rule below depends on that depth.

Group ``g`` depends on pairs ``g-2`` to ``g+2`` (samples ``2g-4`` to ``2g+5``), so pair ``k`` completes group ``k-2``.
The last pair of a record completes the record's last groups, up to three of them, with the extended samples standing in for the missing pairs.

Each bank has its own span queue and issues one word per cycle, in the order of its queue and, within a column, from the lowest word up.
An extra word therefore costs only its own bank one cycle.
Realignment queues after the banks hold the finished lane masks until all four lanes of the oldest group are present, so each group leaves once, with complete masks, and groups leave in order.

Latency
~~~~~~~

The latency of a group is the number of clock cycles from the edge at which the channel accepts the last pair that the group depends on (pair ``g+2``, or the record's last pair) to the edge at which ``hit_valid`` for the group is registered.
It is at most 16 cycles under every input.
A group of the record's last pair may leave before that pair is accepted, and its latency then counts as zero.

Admission rule
~~~~~~~~~~~~~~

Let ``Q[b]`` be the number of words that bank ``b`` has in its span queue and has not yet issued, and let ``u`` be 1 when the scaler register holds a pair that completes a group.
A pair that completes one group is accepted only if ``Q[b] + 4u <= 9`` for every bank.
The bound follows from the pipeline: words already queued issue from edge ``E`` on, the unrasterized group's from ``E+1``, and the new group's four words at most from ``E+2``, so its last word issues by ``E+12`` and its mask is registered by ``E+16``.
While every span lies in one word, ``Q[b]`` never exceeds 1 and the port accepts a pair in every cycle.

The first two pairs of a record complete no group and are accepted whenever the port is open, unless one is the record's last pair, which is handled as below.

The last pair of a record is handled ahead of its acceptance.
While ``replay_valid`` and ``replay_last`` are high and the pair is not yet accepted, the port holds ``replay_ready`` low and, once ``u = 0`` and ``Q[b] <= 4`` for every bank, feeds the offered pair into the scaler register, followed by two pairs made of its final sample.
These complete the record's remaining groups.
The port accepts the pair once those groups are all in the span queues and ``Q[b] <= 13`` for every bank, so the last word issues by ``E+12``.
The source must hold the data and flags of an offered transfer stable until it is accepted, as on any valid/ready link.

Window throughput
~~~~~~~~~~~~~~~~~

A window whose spans all lie in one word takes 64 cycles from the acceptance of its first pair to the acceptance of the first pair of the next window.
A window of ``C = 64 + max over b of X[b]`` cycles is the per-bank cost, where ``X[b]`` is the number of extra words (words beyond the first of each column) that bank ``b`` must issue for the window.
The span queues carry up to 9 words of one window's work into the next, so a single window can finish early by that much.
The measured window time lies between ``C - 9`` and ``C + 8`` whenever no bank's span queue holds more than 5 words at a time.
Steeper traces are held by the admission rule and take longer.

Shared resources
----------------

Every access from the register ring to core-side state (configuration, mask words and counts) is made with the channel drained.
When the core side of the ring station holds an access, the replay port closes (``replay_ready`` low, and no last pair is fed in).
A last pair that has already been fed in is still accepted, so that its groups and its acceptance fall on the same side of the access.
Once the scaler register holds no pair, no fed last pair waits, every span queue, bank pipeline and realignment queue is empty, and the counter has finished its last update, the access is made and the port opens again.
Groups that are still waiting for look-ahead pairs stay in the interpolator's history and are not affected.
The drain takes at most 24 cycles, so an access never meets a read-modify-write in flight, and it never delays ``hit_valid`` of a group already accepted.

The outcome for replay traffic is as follows.

* Every group whose completing pair was accepted by the channel's replay port before the ring request entered the top is processed with the old state, and its count update is included in a count read.
* Every group whose completing pair is accepted by the channel's replay port after the ring response has left the top is processed with the new state.
* A group completed in between is processed entirely with the old or entirely with the new state, and the groups switch over once, in order.
* ``OFFSET`` and ``GAIN`` apply to pairs scaled after the access. A mask commit applies to groups rasterized after it.

A mask commit or mask read takes its bank's SRAM for one cycle.
A count write or group clear writes the count RAMs in one cycle, and a count read reads them in one cycle.
Because all of these wait for the drain, none of them can change the result of a group in flight.

Counts
~~~~~~

A count write sets the count of one region and column group to the written value.
A group clear sets regions 1 to 15 of one column group address to zero.
Later groups add to the new value.

Resets
------

Both resets are active low and asynchronous at the top's pins.
The top synchronizes each into its own clock domain with ``mte_reset_sync`` (two flip-flops) and distributes it through two registered stages, so every register of a domain sees the same synchronous reset in the same cycle.
A partition sees ``core_rst_n`` synchronous to ``clk`` and ``ring_rst_n`` synchronous to ``ring_clk``.

Core reset alone
~~~~~~~~~~~~~~~~

The core reset clears the datapath, the span and realignment queues, the counter pipeline, ``OFFSET`` and ``GAIN``, the core side of every ring station, and at the top the replay and hit stages, the totals, the enables, ``trig_fail`` and, from release 1.3, REPEAT.
After it ends, each channel writes zero to all 64 words of its four count RAMs, one word a cycle, and ``replay_ready`` rises only when that sweep has finished, 64 cycles after the reset ends at the partition.
The top's register crossing is busy for the same 64 cycles after the core reset ends at the top, although the top's registers need no sweep.
The mask contents and everything on ``ring_clk`` are untouched.

Each core side, of a channel or of the top's registers, answers every request that it sees in those 64 cycles at once with the error flag, and the access has no effect.
This includes a request that was under way when the core reset arrived, which may or may not have taken effect before the reset.
The ring side also answers with the error flag, without a handshake, when it starts an access while the synchronized busy flag of its core side is set.
That flag follows the core side through a two-stage synchronizer, so the ring side sees the sweep end within 3 cycles of ``ring_clk``, and an access that starts in that time may still be answered with the error flag.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring reset clears the ring controller, the ring side of every station, every flit on the ring, and the staged parts of a mask word.
It drops any request in flight: the host gets no response for it, and ``ring_req_ready`` is low during the reset.
The core side sees the request fall and abandons the access if it has not made it yet; an access already made stays made.
The core side's state, the mask contents, the counts and the datapath are untouched.
An access interrupted by a ring reset may or may not have taken effect.
Reads and writes of ``OFFSET``, ``GAIN``, the enables and ``MASK_DATA`` can be repeated, while a repeated ``FAIL`` clear, ``COUNT`` or total write or ``GROUP_CLEAR`` also discards what hits added after the first took effect.
A mask word whose parts were staged before a ring reset must be staged again from its first part before it can be committed.

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` must be held low for at least 3 cycles of ``clk``, and ``ring_rst_n`` for at least 3 cycles of ``ring_clk``.
Three cycles guarantee that the two-stage synchronizer passes at least two low cycles, so every register of the domain sees the reset in at least one cycle, whatever the phase of the pin.
A synchronous reset of one cycle clears every pipeline stage and queue of its domain.
The four-phase handshake needs no longer reset, because the ring side raises a new request only when it sees the acknowledge low, and the core side lowers the acknowledge only after it has seen the request low.
The top's two distribution stages and the synchronizer delay the start and the end of a reset by four cycles of its clock.
At a partition's ports each reset is therefore low for at least 2 cycles of its clock, and a partition is specified and tested for that length.

Both resets together
~~~~~~~~~~~~~~~~~~~~

Both resets together leave the block as after power-up with reset, with the mask contents kept.
Both domains may leave reset in either order, and each reset may be as short as its minimum length.
A request that was under way when both resets came, or that a random power-up state holds on a ring side, never takes effect, except a mask commit under way, which may or may not have written its word, since a channel's core side can make the commit in the cycles before the core reset acts and neither reset touches the mask.
When the ring reset's pin falls no later than the core reset's pin rises, the ring reset clears every ring side within 5 ``ring_clk`` cycles of its pin falling, and the request is seen to fall at the core side 2 ``clk`` cycles later, while that core side still refuses requests for 64 ``clk`` cycles after its core reset ends.

Register ring
-------------

The host reaches the registers over a valid/ready request port and a response port on ``ring_clk`` at the top.
The controller accepts one request at a time.
A request to a channel travels as a flit through the stations in ring order and is claimed by the station at which its hop count reaches zero, so the partitions need no identity pins.
The claiming station makes the access and sends a response flit on around the ring to the controller, which presents it on the response port for one cycle.
Requests to the top's own registers are answered by the controller directly.

Each station's ring side reaches its channel's core side through a four-phase request and acknowledge handshake.
The ring side holds kind, address and data stable while its request is high.
The core side copies them when it first sees the request, acts only while the request stays high, then raises the acknowledge with the read data and the error flag.
The ring side captures the response once it sees the acknowledge, lowers the request, and raises a new request only after it has seen the acknowledge low.

An access completes within 40 cycles of ``ring_clk`` from its acceptance, unless a reset intervenes.
The ring trip takes at most 12 cycles, the two crossings of the handshake at most 4 cycles of ``ring_clk`` each, and the drain at most 24 cycles of ``clk``.

Ring order
~~~~~~~~~~

The ring leaves the hub westward and returns to it from the east, as a serpentine through the partitions in floorplan order.

========= === === === === === === === ===
Position  0   1   2   3   4   5   6   7
Channel   1   0   4   6   7   5   2   3
========= === === === === === === === ===

The controller turns the host's channel number into the hop count of its position.

Top level
---------

Replay and hit stages
~~~~~~~~~~~~~~~~~~~~~

Each channel's replay link passes through two ``mte_replay_stage`` registers between the top's pins and the partition, each a valid/ready register with a skid buffer that holds at most two pairs, its register and one skid entry, so ``replay_ready`` at the pins is registered and a pair crosses the top in two cycles when the channel is not stalled.
Each channel's ``hit_valid`` and ``hit_mask`` pass through two ``mte_hit_stage`` registers on their way to the hub.

Totals
~~~~~~

``mte_totals`` keeps a 32-bit total for each region 1 to 15.
In every cycle, each total grows by the number of lanes, over all channels, whose hit mask reaching the hub has that region's bit set, and saturates at 4,294,967,295.
A ring write sets a total to the written value.

Stop-on-fail
~~~~~~~~~~~~

``mte_stop`` holds a region enable (regions 1 to 15) and a channel enable (channels 0 to 7), both all ones after reset.
``trig_hit[k]`` is registered high for one cycle when channel ``k``'s group reaches the hub with a lane mask that has an enabled region, and the channel is enabled.
``trig_fail`` is set in the cycle after any ``trig_hit`` and stays set until the host writes 1 to ``FAIL``.
When a clear and a new hit meet in one cycle, the hit wins.
A clear is one ``clk`` cycle long, and a hit meets it when ``trig_hit`` is nonzero at its edge or the hit stage will make ``trig_hit`` nonzero at the next edge.

REPEAT, bit 1 of ``FAIL``, tells one failure from several among the failures before the host's read.
It is set at a ``clk`` edge where ``trig_hit`` is nonzero while ``trig_fail`` is already 1, so two failing groups in successive cycles set it, while channels that hit in the same cycle with ``trig_fail`` at 0 do not.
It is cleared with ``trig_fail``, at the edge of a clear, and never alone, so REPEAT is never 1 while ``trig_fail`` is 0.
A clear that meets a hit is ignored for both bits, so REPEAT is then set if ``trig_fail`` was set before.
The core reset clears REPEAT, and the ring reset leaves it.
REPEAT counts cycles with hits, not channels: several channels failing in one cycle count once.
A host that polls ``FAIL`` should read it again after a clear, because a hit already on its way can set both bits again.
A failure between the host's read and its clear is cleared unseen, and only the totals count it.

REPEAT exists from release 1.3.
The RTL under ``rtl/`` stays that of release 1.2, and ``eco/repeat.patch`` holds the change of the RTL, the testbench and the reference model, which the build applies to a copy of the sources before the top is synthesised.

System latency
~~~~~~~~~~~~~~

From the edge at which the channel accepts a group's last pair, ``trig_hit`` follows at most 16 + 3 cycles later (two hit stages and the ``trig_hit`` register), and ``trig_fail`` one cycle after that.
A pair crosses the top's replay stages in 2 cycles when its channel is not stalled, so from the top's pins to ``trig_fail`` a group takes at most 2 + 16 + 4 = 22 cycles.

Scan
----

Every flip-flop is on a scan chain, and each chain stays within one clock.
A partition has two chains (0 on ``clk``, 1 on ``ring_clk``), and the top has its own two plus the partitions' sixteen, passed straight through.
Scan flip-flops replace the plain ones after the floorplan, and chains are stitched by location after the first global placement.
No chain ends on the first stage of a synchronizer.
The RTL ties the scan outputs low; they carry the chains only in the netlist.

``LANES``
---------

``mte_channel`` has the sizing parameter ``LANES``.
The design is built and verified with ``LANES = 4``, the value chosen from the trial synthesis.
Other values are refused at elaboration.

With ``LANES = 4`` the design is larger than the first estimate of 26,000 placed instances a partition, 12,000 at the top and about 220,000 in all.
The planned size is therefore 29,000 placed cells a partition and 20,000 at the top, about 250,000 in all, without taps and fill.
The clean-checkout run of commit b511e1a placed 28,746 cells in each partition and 19,202 at the top, 249,170 in all (``runs/clean-signoff.rst``).
