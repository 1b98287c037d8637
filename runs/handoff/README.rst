Hand-off excerpts
=================

These files are the excerpts that ``make handoff-excerpts`` (``flow/handoff_reports.py``) cut from the acceptance reports and read-back checks of ``make handoff``, run in the clean checkout of commit b511e1a after its ``make signoff`` (``../clean-signoff.rst``).
They are generated files and are not edited.
The full reports, databases, netlists, GDS and views stay under ``build/handoff/``.

``make handoff`` ended with an error in that run, because the top's view read-back fails at one port in two of six sessions: the Liberty view's setup arc of ``replay_valid[1]`` reads 19.3 ps less slack than the layout at SS, in both modes, outside the -15 ps bound.
Every other report and check passes.
