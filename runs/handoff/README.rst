Hand-off excerpts
=================

These files are the excerpts that ``make handoff-excerpts`` (``flow/handoff_reports.py``) cut from the acceptance reports and read-back checks of ``make handoff``, run in the clean checkout of the release commit e25c01c after its ``make signoff`` (``../release-1.3.rst``).
They are generated files and are not edited.
The full reports, databases, netlists, GDS and views stay under ``build/handoff/``.
From release 1.3 the top's files are those of its layout after the metal-only change (``build/mte_top/repeat/``), and the partition's are those of release 1.2.

``make handoff`` passed in that run: both levels' acceptance timing and clock-layer reports, the partition's views read with the changed top's netlist at three corners, and each level's own views read back in both modes at three corners, with the view within -7.04 and +0.22 ps of the layout at every port of the top and within -5.14 and +0.13 ps at every port of the partition.

The header of ``mte_top_timing.txt`` names ``build/mte_top/final/final.def``, because the summary script writes that path for every level and ``flow/`` is frozen at release 1.2; its sessions read ``build/mte_top/repeat/final/final.def`` and its SPEF, as the first lines of their full reports say.
