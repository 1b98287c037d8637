Release 1.4, clean-checkout run of commit 0a34e06
=================================================

Commit 0a34e06 is release 1.4: the top's register crossing refuses requests for 64 ``clk`` cycles after a core reset, and the top is laid out again from its patched sources.

Cause and fix
-------------

``mte_hub_regs`` tied the ``core_busy`` input of its ``mte_ring_cdc`` to 0.
After a core reset, the crossing's core side made a request as soon as its synchronized request flag was high, with the payload that the ring side held.
A core reset ends at the hub 4 ``clk`` cycles after its pin rises, while a ring reset reaches the ring side up to 5 ``ring_clk`` cycles after its pin falls, so a request from before both resets, or a random one at power-up, was made in between: a write landed after both resets, or after a core reset alone and without the error flag.
Release 1.3's four-state run of its changed netlist with overlapping resets at power-up failed on it (``eco-1.3.rst``), and release 1.3 asked for a power-up order instead.
The channels' stations hold ``core_busy`` during their count sweep, which covers the same window, and show no such case.

``eco/hub_reset.patch`` drives the crossing's ``core_busy`` from the top's 64-cycle sweep counter (``!replay_open``), so a request seen in that window is acknowledged with the error flag and has no effect, and the ring side answers an access that starts while it sees the busy flag with the error flag at once.
When the ring reset's pin falls no later than the core reset's pin rises, the ring side is cleared at most 50 ns after the ring pin falls and the request is seen low 2 ``clk`` cycles later, while the window lasts at least 68 ns from the core pin's rise, a margin of 16 ns at the 10 ns ring clock.
The patch adds three tests to the patched top bench, written from the specification apart from the RTL.
The tests judge each write by the register that it leaves, read over the ring, and run at the end of ``test=reset``.
Both resets at their minimum lengths are pulled in every ``clk`` cycle of a write to ``CHANNEL_ENABLE``, ``REGION_ENABLE`` or a total, together, core pin first, ring pin first and with the ring reset released first (864 trials), and the register must then read its reset value.
A core reset alone is pulled in every cycle from 112 cycles before a write's acceptance to 10 after its response (1,104 trials): every write gets one response, the error flag if it reached the registers in the reset or the window, and the register reads its reset value unless a write accepted after the window was answered normally.
A ring reset alone in every cycle of a write (333 trials) must leave the old value, or the new one if the write was answered normally.

============================================================ ===================================== ==================================
Run                                                          RTL of release 1.3                    RTL of release 1.4
============================================================ ===================================== ==================================
``test=reset +seed=4``, patched top bench, the simulator     BENCH FAIL, 830 errors                BENCH PASS
``test=reset +seed=5``                                       BENCH FAIL, 829 errors                BENCH PASS
of seed 4, both resets in a write                            290 errors, 0 of 864 refused          0 errors, 144 refused, 157 dropped
of seed 4, core reset alone in a write                       540 errors, 18 of 1,104 refused       0 errors, 672 refused
of seed 4, ring reset alone in a write                       no error                              no error
four-state run of the netlist, overlapping minimum resets    failed, 318 unknown (``eco-1.3.rst``) passed, 0 unknown
============================================================ ===================================== ==================================

The bench runs were made with the simulator on a copy of the sources with ``eco/repeat.patch`` alone (the RTL of release 1.3) and with both patches, each with the final bench of ``eco/hub_reset.patch``.
A first error of the 1.3 RTL: both resets together at the first cycle of a write of ``0x923ad86c`` to ``CHANNEL_ENABLE`` left it reading ``0x6c``, the written value, in place of ``0xff``.
A first version of the tests read the write strobes of ``u_hub_regs``; sign-off's design check refused that look inside the design, which also kept the bench from building on the netlists, and refused its three extra runs over the limit of 12, so the tests were made to judge by the registers alone and moved into ``test=reset``.

Clean-checkout run
------------------

A fresh clone of the commit, with an empty ``build/``, ran in turn ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``, then ``signoff run signoff/mte_channel.toml --release -j 10`` with ``make handoff THREADS=4`` beside it, then ``signoff run signoff/mte_top.toml --release -j 14``.
Every layout stage ran at eight threads.
``make eco-trial`` was not run.

================================================ ============= ========
Step                                             Started (UTC) Took
================================================ ============= ========
kit, partition synthesis to final, GDS, views    19:53         1 min
top copy, synthesis to final, GDS, views         19:54:40      1.5 min
whole sign-off of ``mte_channel``                19:56         12 min
whole sign-off of ``mte_top``                    20:08         49 min
own checks, beside the top's sign-off            20:08         15 min
``signoff run --release``, ``mte_channel``       20:57         14 min
``make handoff``, beside it                      20:57         8.5 min
``signoff run --release``, ``mte_top``           21:11         39 min
================================================ ============= ========

``make signoff`` ended with an error, since ``make spares-mte_top`` failed on the top's spare reach (45.98 µm against 30 µm, ``signoff/pending``); every other step of it passed.
A CI trial of commit 276c726 (whose later changes are documents and records alone) in a clean clone with an empty ``HOME`` ran from 21:03 to 22:21 beside the release runs with four sign-off jobs: 11 passed, 0 failed, in 78 minutes, of which the function checks of the top's patched copy took 43 and of the frozen top 21.

Layouts
-------

============================= ===================== ====================================================================
Layout                        File                  SHA-256
============================= ===================== ====================================================================
``mte_channel``, route stage  ``route/route.def``   ``da8736252fbd5b5ae78c8766e4ec51ec5bc4160017a158a25df8c5e068d68284``
``mte_channel``, final        ``final/final.def``   ``2d4e37fb2bb042f183d40337cb86e1dde09fa25af860f9c40f35977fc1d3eabb``
``mte_channel``, database     ``final/final.odb``   ``762bdd0e485feb36b1e7d317ee0f182a33b9cbd9c04798cac6f0adf44a45bbda``
``mte_channel``, netlist      ``final/final.v``     ``4caa8379e78949de6a64acc74756eead9ae04465b0911937dcfdbe9f0b804b49``
``mte_channel``, GDS          ``final/final.gds``   ``75790c5859615917d64fb1e77426cb2fea2882fd3551a4188dc866729d8012bb``
``mte_top``, synthesis        ``synth/synth.v``     ``291dd65ae5d87e17aa9a7211eb2f837f9116517724eddd81b21502018bf9b06c``
``mte_top``, route stage      ``route/route.def``   ``98b28ab7cd42d9121d1868ef857fa52b97b9fe9aec4fa5ee6eaa3ac1f0ba65fa``
``mte_top``, final            ``final/final.def``   ``6fda9f1b6810c9a04bce8f01017cbb4ddcc4193b9c93729ad322f70348fe8192``
``mte_top``, database         ``final/final.odb``   ``153f475b28afd47a16d8cd7447ba8e6861b9fef500a70a31c938f0415c472077``
``mte_top``, netlist          ``final/final.v``     ``8691231a5fd3f9b93556f8bab553f0403a17ba0b10f4027ba9fbfb3a47ad68c5``
``mte_top``, GDS              ``final/final.gds``   ``20bb06ad8de762d2b969fb1a05a7757d7cfed9e6e49c6aefdbc0475e8e00b8f9``
============================= ===================== ====================================================================

Paths are under the clone's ``build/<level>/``.
The partition's files equal those that ``release-1.2.rst`` records, and the top's final DEF equals that of the working build from which the commit was made.

Sign-off
--------

::

  SIGNOFF PASS mte_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mte_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS mte_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The first two are the whole runs of ``make signoff`` with ``--record``, which wrote the top's figures into ``signoff.csv``; the partition's rows are unchanged.
The last two are the ``--release`` runs, which compare their figures with that record.
``lock`` is not applicable in a clone outside the project's home; in the project's checkout ``signoff lock`` gave ``LOCK PASS``.
Sign-off's mutant check kept two survivors at the top, the count SRAM's write clock inverted and a mask SRAM's enable stuck high, both argued in the README.
Its DRC deck ran on 654 of the top's 3,266 windows.

========================== =========== =========== ===========
Figure                     Partition   Top, 1.2    Top, 1.4
========================== =========== =========== ===========
setup slack, SS            +132.5 ps   +121.8 ps   +103.4 ps
hold slack, FF             +9.7 ps     +8.0 ps     +5.3 ps
hold slack, TT             +16.6 ps    +14.0 ps    +11.7 ps
shift mode setup, SS       +824 ps     +842 ps     +835 ps
placed cells               28,876      17,867      17,717
cell area                  4,219.7 µm² 3,017.2 µm² 2,996.9 µm²
power, TT workload         57.65 mW    469.0 mW    468.8 mW
static IR drop             0.35%       1.05%       1.05%
========================== =========== =========== ===========

The top's 1.2 column is the record of ``release-1.2.rst``, which release 1.3's metal-only change kept within 0.4 ps.
The new layout's setup at SS is 18.4 ps below 1.2's and its hold at FF 2.7 ps below, both above the limits of zero; no target of release 1.4 asked to keep 1.2's margins.

Own checks
----------

``make signoff`` ran the project's checks beside the top's sign-off, on four threads (``build/own-checks.log``):

========================================= ======================================================================
Check                                     Result
========================================= ======================================================================
scan shift, partition                     passed, 2 chains
scan shift, top                           passed, 18 chains, the top's ``clk`` chain 2,618 flip-flops
four-state reset, partition RTL           passed
four-state reset, top's patched RTL       passed, 72 hits, 4 ``FAIL`` reads, 0 unknown
four-state reset, netlist, overlapping    passed, 72 hits, 4 ``FAIL`` reads, 0 unknown
four-state reset, netlist, ring first     passed, 72 hits, 4 ``FAIL`` reads, 0 unknown
acceptance reports, partition             0 violations, clock slew 51.8 ps at SS
acceptance reports, top                   0 violations, setup +115.9 ps at SS, hold +8.9 ps at FF, clock slew 48.9 ps at SS
clock layers, top                         122 nets above the leaf buffers, 0 failed
targets                                   passed at both levels; the top's SLVT share 3.3%
spares                                    partition passed, reach 17.55 µm; top failed, reach 45.98 µm, 1.95% of the cell area
flat timing                               setup +115.8 ps at SS, hold +8.3 ps at FF; shift +822.2 ps
proof of the partition's final netlist    passed
hold buffers                              839 in the partition, 546 at the top (720 in 1.2)
========================================= ======================================================================

Hand-off
--------

``make handoff`` took both final layouts, and every report ended in ``PASS`` (``handoff/``): the acceptance timing of both levels at SS, FF and TT, the clock layers, the partition's views read with the top's netlist at three corners, and each level's own views read back, the top's within -7.71 and +0.21 ps of its layout and the partition's within -5.14 and +0.13 ps.

Not run or not checked
----------------------

* ``make eco-trial`` was not run, so the metal-only ECO trials of release 1.2 were not repeated on the new top.
* The hand-made mutants of REPEAT's lines of release 1.3 were not run again on the new layout's sources.
* The project's own simulator did not run the top bench on the netlists; sign-off's gate-level check ran every bench run, ``test=reset`` with the tests of register writes against resets included, on the synthesised and the final netlist from four start states each, and all 24 passed.
