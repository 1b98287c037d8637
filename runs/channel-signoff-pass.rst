Channel sign-off pass
=====================

A whole ``signoff run signoff/mte_channel.toml -j 12`` of the partition on the layout of its first sign-off, after the benches were made to judge outputs only once reset has acted and to read only mask words that they had written, and after the RTL's assertions were armed at the first reset.
The layout is the one recorded in ``channel-first-signoff.rst``; the assertion change leaves no cell, and the rtl and equiv checks prove the netlist against the RTL as it now stands.

::

  PASS  gatesim      24 of 24 items passed, 715 s
  PASS  rtl          7 of 7 items passed, 737 s
  PASS  mutants      2 of 2 items passed, 795 s
  SIGNOFF PASS mte_channel: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run took 13 minutes.
Figures are those of the first sign-off: setup +88.3 ps at SS, hold +9.0 ps at FF, IR drop 0.35%, no DRC marker, window 64 cycles and latency 13 cycles in the workload run.
All 30 mutants of the general draw are caught and 19 of 20 in control logic; coverage is 99.6% of lines and 98.6% of branches.

The top's ``levels`` check, run alone afterwards with ``--only levels``, finds this run and passes; the top's last whole run predates it.
The project's own checks on the same layout still miss the partition's utilization target (54.2% against 53%) and find M3 and M4 pieces on four clock nets above the leaf buffers (``own-checks.rst``).
