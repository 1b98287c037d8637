Talsi-MTE interface reference
=============================

This reference gives what is seen at the ports and registers of both levels.
The arithmetic, the pipeline and the reset rules are in the specification (``doc/spec.rst``).
A bit range ``[a:b]`` counts from bit 0 of the signal or register.

Top level, mte_top
------------------

========================= ===== ======= ========== ===================================================================
Port                      Dir   Width   Clock      Function
========================= ===== ======= ========== ===================================================================
``clk``                   in    1                  core clock, 1.0 ns
``ring_clk``              in    1                  register ring clock, 10.0 ns
``core_rst_n``            in    1       async      core reset, low for at least 3 ``clk`` cycles
``ring_rst_n``            in    1       async      ring reset, low for at least 3 ``ring_clk`` cycles
``replay_valid``          in    8       clk        bit ``k`` for channel ``k``
``replay_first``          in    8       clk        the transfer is the first of a record
``replay_last``           in    8       clk        the transfer is the last of a record
``replay_data``           in    160     clk        channel ``k`` in ``[20k+19:20k]``, its earlier sample in the low 10 bits
``replay_ready``          out   8       clk        registered; low in reset, in the sweep and in a stall
``trig_hit``              out   8       clk        channel ``k`` hit an enabled region, one cycle for each group
``trig_fail``             out   1       clk        sticky, cleared over the ring
``ring_req_valid``        in    1       ring_clk   host request
``ring_req_ready``        out   1       ring_clk   high when the controller can take a request
``ring_req_write``        in    1       ring_clk   1 write, 0 read
``ring_req_target``       in    4       ring_clk   0 to 7 a channel, 8 the top's registers
``ring_req_addr``         in    14      ring_clk   register address
``ring_req_wdata``        in    32      ring_clk   write data
``ring_rsp_valid``        out   1       ring_clk   one cycle for each completed request
``ring_rsp_error``        out   1       ring_clk   the access had no effect, unless it was under way at a core reset
``ring_rsp_rdata``        out   32      ring_clk   read data, zero for a write or an error
``scan_en``               in    1                  scan shift enable
``scan_in``               in    18                 chains; ``[2k]`` and ``[2k+1]`` are channel ``k``'s, ``[16]`` and ``[17]`` the top's
``scan_out``              out   18                 as ``scan_in``; tied low in the RTL
========================= ===== ======= ========== ===================================================================

A transfer takes place at a rising edge of ``clk`` at which ``replay_valid`` and ``replay_ready`` are both high.
The source must keep ``replay_data``, ``replay_first`` and ``replay_last`` stable while ``replay_valid`` is high and the transfer has not taken place, and must not lower ``replay_valid`` before it.
``replay_valid`` may rise at any time and does not depend on ``replay_ready``.

Each reset takes effect in its domain four cycles after it reaches the pin, through the synchronizer and the two distribution stages, and ends as long after the pin rises.
A transfer taken in the four ``clk`` cycles after ``core_rst_n`` falls is discarded.
A host request taken in the four ``ring_clk`` cycles after ``ring_rst_n`` falls is dropped with no response, unless it goes to targets 9 to 15, which are answered with the error flag, because the controller answers those at the edge that accepts them.
A source therefore stops before it pulls the reset.

A host request is taken at a rising edge of ``ring_clk`` at which ``ring_req_valid`` and ``ring_req_ready`` are both high.
The controller takes the request's fields at the edge that accepts it.
Only one request is in flight, so ``ring_req_ready`` stays low from then until the cycle after the response.
``ring_req_ready`` rises in the cycle after the ring reset ends.
The response has no backpressure.

Channel partition, mte_channel
------------------------------

=========================== ===== ========= ========== ===========================================================
Port                        Dir   Width     Clock      Function
=========================== ===== ========= ========== ===========================================================
``clk``, ``ring_clk``       in    1                    clocks
``core_rst_n``              in    1         clk        synchronous core reset, active low
``ring_rst_n``              in    1         ring_clk   synchronous ring reset, active low
``replay_valid``            in    1         clk        replay link, as at the top
``replay_first``            in    1         clk
``replay_last``             in    1         clk
``replay_data``             in    20        clk        earlier sample in ``[9:0]``
``replay_ready``            out   1         clk        combinational from registers and ``replay_valid``, ``replay_last``
``hit_valid``               out   1         clk        registered, one cycle for each group
``hit_mask``                out   15 x 4    clk        lane ``l`` in ``[15l+14:15l]``, bit ``r-1`` for region ``r``
``ring_in_valid``           in    1         ring_clk   flit from the previous station
``ring_in_kind``            in    2         ring_clk
``ring_in_hop``             in    4         ring_clk
``ring_in_addr``            in    14        ring_clk
``ring_in_data``            in    32        ring_clk
``ring_out_*``              out   53        ring_clk   flit to the next station, registered
``scan_en``                 in    1
``scan_in``                 in    2                    chain 0 on ``clk``, chain 1 on ``ring_clk``
``scan_out``                out   2                    tied low in the RTL
=========================== ===== ========= ========== ===========================================================

Ring flits
~~~~~~~~~~

==== ====================== ==============================================================
Kind Meaning                How a station treats it
==== ====================== ==============================================================
0    read request           claimed when ``hop`` is 0, else passed on with ``hop - 1``
1    write request          claimed when ``hop`` is 0, else passed on with ``hop - 1``
2    response, done         passed on unchanged; ``data`` holds the read data
3    response, error        passed on unchanged; ``data`` is zero
==== ====================== ==============================================================

A flit is valid in one ``ring_clk`` cycle and each station registers it once.
A station that claims a request sends its response flit with the request's address once the access is done.
The controller's outgoing flit carries the hop count of the target's ring position (``doc/spec.rst``, ring order).

Channel registers
~~~~~~~~~~~~~~~~~

Addresses are those of ``ring_req_addr`` with ``ring_req_target`` 0 to 7.
An access to an address that is not listed, a write to a read-only register and a read of a write-only one are answered with the error flag and have no effect.
Bits above a register's width are written as don't-care and read as zero.

================= ======================= ====== ==== ============================================================================
Address           Name                    Access Bits Function
================= ======================= ====== ==== ============================================================================
0x0000            ``OFFSET``              RW     10   scaler offset, reset 0
0x0001            ``GAIN``                RW     12   scaler gain, ten fraction bits, reset 128
0x0002            ``STAGED``              RO     4    bit ``p`` set when part ``p`` of the mask word has been written since the last commit or ring reset
0x0004 to 0x0007  ``MASK_DATA0`` to ``3`` RW     32   part ``p`` of the mask word to commit, bits ``[32p+31:32p]`` of the word
0x0008            ``MASK_COMMIT``         WO     10   writes the staged word to the mask word ``{column[7:0], word[1:0]}`` given in ``[9:0]``
0x1000 to 0x1FFF  ``MASK_READ``           RO     32   part ``addr[1:0]`` of the mask word ``{column, word} = addr[11:2]``
0x2000 to 0x23FF  ``COUNT``               RW     16   count of region ``addr[9:6]`` (1 to 15) at column group ``addr[5:0]``
0x2400 to 0x243F  ``GROUP_CLEAR``         WO     --   sets the counts of regions 1 to 15 at column group ``addr[5:0]`` to zero
================= ======================= ====== ==== ============================================================================

Part ``p`` of the mask word for rows ``32w`` to ``32w+31`` holds rows ``32w+8p`` to ``32w+8p+7``, four bits each, the lowest row in the lowest bits.
``OFFSET``, ``GAIN``, ``MASK_COMMIT``, ``MASK_READ``, ``COUNT`` and ``GROUP_CLEAR`` are core-side accesses and wait for the drain.
``STAGED`` and ``MASK_DATA`` are held on the ring side and answer at once, also while the core side is in reset.
A ring reset clears ``STAGED`` and the four ``MASK_DATA`` registers to zero.
A commit needs all four parts written since the last commit or ring reset; otherwise it is answered with the error flag and has no effect.
A commit answered without the error flag clears ``STAGED`` and keeps the ``MASK_DATA`` registers, and any other commit leaves ``STAGED`` as it is.
A ``COUNT`` access to region 0 is answered with the error flag.

A core-side access that reaches the channel's core side during the count sweep after a core reset, or starts while the channel is seen busy, is answered with the error flag and has no effect.

Top registers
~~~~~~~~~~~~~

Addresses are those of ``ring_req_addr`` with ``ring_req_target`` 8.
Targets 9 to 15 are answered with the error flag.
An access to an unlisted address is answered with the error flag and has no effect.
Bits above a register's width are written as don't-care and read as zero.
These registers are on ``clk`` and are reached through the same handshake as a channel's core side: an access that reaches them during a core reset or in the 64 ``clk`` cycles after it ends at the top is answered with the error flag and has no effect, as during a channel's sweep.
The core reset clears every top register, so a write under way at a core reset leaves no value behind, whichever answer it gets.

================= ===================== ====== ==== ====================================================================
Address           Name                  Access Bits Function
================= ===================== ====== ==== ====================================================================
0x0001 to 0x000F  ``TOTAL1`` to ``15``  RW     32   saturating total of region ``addr[3:0]``; a write sets it
0x0010            ``REGION_ENABLE``     RW     15   bit ``r-1`` enables region ``r`` for ``trig_hit``, reset all ones
0x0011            ``CHANNEL_ENABLE``    RW     8    bit ``k`` enables channel ``k``, reset all ones
0x0012            ``FAIL``              RW     2    bit 0 reads ``trig_fail``, bit 1 REPEAT (release 1.3); writing 1 to bit 0 clears both
================= ===================== ====== ==== ====================================================================

A read of ``FAIL`` returns ``trig_fail`` in bit 0 and REPEAT in bit 1, both captured at the same ``clk`` edge, and 0 in the other bits.
REPEAT is read-only, and a write of 1 to bit 1 alone has no effect.
REPEAT tells one failure from several among those before the host's read, since a failure between that read and the host's clear is cleared unseen and only the totals count it.
REPEAT exists from release 1.3; the RTL under ``rtl/`` stays that of release 1.2, and ``eco/repeat.patch`` holds the change.
Before release 1.3 bit 1 reads 0, so host software that compares the whole register with 1 must test bit 0 instead.

Where requests meet
-------------------

============================================== ===================================================================================
Case                                           Outcome
============================================== ===================================================================================
mask commit against bank reads                 the channel drains first; groups rasterized after the commit see the new word
mask read against bank reads                   the channel drains first; the read returns the word as last committed
count read, write or clear against updates     the channel drains first; the access sees every update of groups that have left
count access during the post-reset sweep       error flag, no effect
count write against a later group              the group adds to the written value
``OFFSET`` or ``GAIN`` write against replay    pairs scaled after the access use the new value
enable write against hits                      ``REGION_ENABLE`` and ``CHANNEL_ENABLE`` take the write at one ``clk`` edge, and ``trig_hit`` uses the new value from that edge on
total write against channel hits               in the same cycle the write wins; later hits add to the written value
``FAIL`` clear against a hit                   the hit wins for both bits: ``trig_fail`` stays set, and REPEAT is set if ``trig_fail`` was
two host requests                              the second waits for ``ring_req_ready``
any core-side access during a core reset       error flag; one under way may or may not have taken effect before the reset
any access in flight at a ring reset           dropped with no response; may or may not have taken effect
mask commit after a ring reset                 error flag until all four parts are written again
============================================== ===================================================================================

Groups completed between a ring request and its response may see the old or the new state, as the specification states.
