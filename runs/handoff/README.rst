Hand-off excerpts
=================

These files are the excerpts that ``make handoff-excerpts`` (``flow/handoff_reports.py``) cut from the acceptance reports and read-back checks of ``make handoff``, run in the clean checkout of the release commit 8400e74 after its ``make signoff`` (``../release-1.1.rst``).
They are generated files and are not edited.
The full reports, databases, netlists, GDS and views stay under ``build/handoff/``.

``make handoff`` passed in that run: both levels' acceptance timing and clock-layer reports, the partition's views read with the top's netlist at three corners, and each level's own views read back in both modes at three corners, with the view within -6.31 and +0.19 ps of the layout at every port of the top and within -4.72 and +0.17 ps at every port of the partition.
