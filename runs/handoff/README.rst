Hand-off excerpts
=================

These files are the excerpts that ``make handoff-excerpts`` (``flow/handoff_reports.py``) cut from the acceptance reports and read-back checks of ``make handoff``, run in the clean checkout of the release commit 0a34e06 after its ``make signoff`` (``../release-1.4.rst``).
They are generated files and are not edited.
The full reports, databases, netlists, GDS and views stay under ``build/handoff/``.
The top's files are those of its layout of release 1.4, and the partition's are those of release 1.2.

``make handoff`` passed in that run: both levels' acceptance timing and clock-layer reports, the partition's views read with the top's netlist at three corners, and each level's own views read back in both modes at three corners, with the view within -7.71 and +0.21 ps of the layout at every port of the top and within -5.14 and +0.13 ps at every port of the partition.
