Release 1.3, clean-checkout run of commit e25c01c
=================================================

Commit e25c01c is release 1.3: REPEAT in bit 1 of ``FAIL``, made in metal alone on the released 1.2 top (``eco-1.3.rst``).
The RTL, the benches, the reference model and the flow in the tree are those of release 1.2 (commit 5b07549), and ``signoff lock`` passes on them; the change of function is ``eco/repeat.patch``, which the build applies to a copy under ``build/repeat/src``.
A fresh clone of the commit, with an empty ``build/``, ran in turn ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record``, ``signoff run signoff/mte_channel.toml --release -j 10`` with ``make handoff THREADS=4`` beside it, and ``signoff run signoff/mte_top_repeat.toml --release -j 14``.
Every layout stage ran at eight threads.
``make signoff`` signed off what 1.3 ships, the partition and the changed top; the 1.2 top's configuration was not run, since its layout is the start of the change and was rebuilt byte for byte.

Steps
-----

================================================ ============= ========
Step                                             Started (UTC) Took
================================================ ============= ========
kit, partition synthesis to final, GDS, views    04:52         3 min
top synthesis to final, GDS, views               04:55         3.5 min
ECO stage of REPEAT, to its GDS                  04:58:44      51 s
copy, synthesis of the copy, views of the change 04:59         1.5 min
whole sign-off of ``mte_channel``                05:00         25.5 min
whole sign-off of ``mte_top_repeat``             05:26         79.5 min
own checks, beside the top's sign-off            05:26         32 min
``signoff run --release``, ``mte_channel``       06:46         22 min
``make handoff``, beside it                      06:46         15.5 min
``signoff run --release``, ``mte_top_repeat``    07:08         57 min
================================================ ============= ========

The times of the ``make signoff`` steps are those of the files that each step wrote last, and the sign-off runs' from their logs.
A CI trial ran from 05:48 to 07:06, beside the top's sign-off and the partition's release run, so these took longer than they would alone.
``make signoff`` ended with an error, since two own checks failed that stand in ``signoff/pending``: ``make spares-mte_top`` on the top's spare reach, as in 1.2, and the four-state run of the changed netlist with overlapping power-up resets (``eco-1.3.rst``); every other step of it passed.

Layouts
-------

========================================== ======================================================== ================================================================================================ ====================================================================
Level                                      Kind                                                     File                                                                                             SHA-256
========================================== ======================================================== ================================================================================================ ====================================================================
``mte_channel`` routed layout, route stage ``route/route.def``                                      ``da8736252fbd5b5ae78c8766e4ec51ec5bc4160017a158a25df8c5e068d68284``
``mte_channel`` final layout               ``final/final.def``                                      ``2d4e37fb2bb042f183d40337cb86e1dde09fa25af860f9c40f35977fc1d3eabb``
``mte_channel`` final database             ``final/final.odb``                                      ``762bdd0e485feb36b1e7d317ee0f182a33b9cbd9c04798cac6f0adf44a45bbda``
``mte_channel`` final netlist              ``final/final.v``                                        ``4caa8379e78949de6a64acc74756eead9ae04465b0911937dcfdbe9f0b804b49``
``mte_channel`` GDS                        ``final/final.gds``                                      ``75790c5859615917d64fb1e77426cb2fea2882fd3551a4188dc866729d8012bb``
``mte_top``                                routed layout, route stage of 1.2                        ``route/route.def``                                                                              ``364de605fd5af856a3e9285ec53a29455437fbccd227b4cb3863646ed33fc80c``
``mte_top``                                final layout of 1.2, the ECO's start ``final/final.def`` ``48c392e7c87e9283793640fa6bedd1baab98907ca7cbe604d9ccb6336e3c352c``
``mte_top``                                final database of 1.2                                    ``final/final.odb``                                                                              ``d2ba917924ad31ad5f1f4e93bd2ee5bd96034e35e665007b326c7001b8e0dc8a``
``mte_top``                                final netlist of 1.2                                     ``final/final.v``                                                                                ``4252f197fc23e9e26c69aea9bc4b12f4095948dfc371689dd2e0469066cfd031``
``mte_top``                                GDS of 1.2                                               ``final/final.gds``                                                                              ``77c43fa9a04cda541cfa5facb9eb43d42f12014efb66dce9383bb936805a7c55``
``mte_top``                                synthesised patched copy                                 ``../repeat/synth/synth.v`` ``0e83bb94d6922c70df7c8b8b22d0ea0dd680739cac8512b423aef460f5a47c95``
``mte_top``                                layout after the ECO                                     ``repeat/final/final.def`` ``b3d02ec05550bd81cb6dd6d0f5e75191c7a220d0b5f60ead232368797e332b45``
``mte_top``                                database after the ECO                                   ``repeat/final/final.odb`` ``02047b641ae29d25b79db27fad0982869504ebdaff47e75033d1790f254de45c``
``mte_top``                                netlist after the ECO                                    ``repeat/final/final.v`` ``94ae8715fda67f9b9fef48a80d7128212a25ed355bbde645a4432b9ce95fdf79``
``mte_top``                                GDS after the ECO                                        ``repeat/final/final.gds`` ``b205a9be661b78a6168d3e733a3615d54288aaca9f33a0d87b7074023a7f19de``
========================================== ======================================================== ================================================================================================ ====================================================================

Paths are under the clone's ``build/<level>/``.
Every layout of both levels up to the 1.2 final equals the one that ``release-1.2.rst`` records, and the layout after the ECO equals that of the working build from which the commit was made.

Sign-off
--------

::

  SIGNOFF PASS mte_channel: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mte_top_repeat: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  SIGNOFF PASS mte_channel: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mte_top_repeat: 30 passed; not applicable: lock, antenna, rebuilt, faults

The first two are the whole runs of ``make signoff`` with ``--record``, which wrote their figures into ``signoff.csv``: the partition's rows are unchanged from 1.2, and ``mte_top_repeat`` has rows of its own.
The last two are the ``--release`` runs, which compare their figures with that record.
``lock`` is not applicable in a clone outside the project's home; in the project's checkout ``signoff lock`` gave ``LOCK PASS``, and CI runs it on every landing.

========================== =========== =========== ==================================
Figure                     Partition   Top, 1.2    Top after the change
========================== =========== =========== ==================================
setup slack, SS            +132.5 ps   +121.8 ps   +121.4 ps
hold slack, FF             +9.7 ps     +8.0 ps     +8.0 ps
hold slack, TT             +16.6 ps    +14.0 ps    +13.9 ps
shift mode setup, SS       +824 ps     +842 ps     +842 ps
placed cells               28,876      17,867      17,867
cell area                  4,219.7 µm² 3,017.2 µm² 3,017.2 µm²
power, TT workload         57.65 mW    469.0 mW    469.0 mW
static IR drop             0.35%       1.05%       1.05%
``[frozen]`` cells changed --          --          0 added, removed, resized or moved
``[frozen]`` nets rerouted --          --          16
========================== =========== =========== ==================================

The top's 1.2 column is the record of ``release-1.2.rst``; the partition's figures equal it.

Own checks
----------

``make signoff`` ran the project's checks beside the top's sign-off, on four threads (``build/own-checks.log``):

====================================== ======================================================================
Check                                  Result
====================================== ======================================================================
scan shift, partition                  passed, 2 chains
scan shift, changed top                passed, 18 chains, the top's ``clk`` chain 2,618 flip-flops
four-state reset, released RTL         passed at both levels
four-state reset, patched RTL          passed, 72 hits, 4 ``FAIL`` reads, 0 unknown
four-state reset, netlist, ordered     passed, 72 hits, 4 ``FAIL`` reads, 0 unknown
four-state reset, netlist, overlapping failed, 318 unknown from the first replay (``signoff/pending``)
acceptance reports, partition          0 violations, clock slew 51.8 ps at SS
acceptance reports, changed top        0 violations, clock slew 46.6 ps at SS
targets                                passed at both levels; partition utilization 52.6% and 53.0%
spares                                 partition passed, reach 17.55 µm; top failed, reach 50.89 µm
flat timing                            setup +126.5 ps at SS, hold +9.3 ps at FF; shift +822.2 ps
new register's paths                   setup +361.2 ps in, +740.5 ps out at SS; hold +29.2 and +20.5 ps at FF
proof of the partition's final netlist passed
hold buffers                           839 in the partition, 720 at the top, as in 1.2
====================================== ======================================================================

Hand-off
--------

``make handoff`` took the partition's final layout and the changed top, and every report ended in ``PASS`` (``handoff/``): the acceptance timing of both levels at SS, FF and TT, the clock layers, the partition's views read with the changed top's netlist at three corners, and each level's own views read back, the top's within -7.04 and +0.22 ps of its layout and the partition's within -5.14 and +0.13 ps.

CI
--

A CI trial of the following commit (081ea54, whose only change is ``tools/README.rst``) in a clean clone with an empty ``HOME`` ran beside this run with six sign-off jobs: 11 passed, 0 failed, in 78 minutes, of which the function checks of the patched sources took 39.
