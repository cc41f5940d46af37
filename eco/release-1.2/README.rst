Release 1.2's ECO
=================

These are the scripts, configuration and test inputs of release 1.2, which
was release 1.1's routed top with revision 2 applied as an ECO. They are kept
as they ran at 7b8c7a2 and are outside the build and CI: no make target here
includes or reads them, and their paths are those of 7b8c7a2, where
``eco.mk`` was ``eco/eco.mk``, ``lock_coordinator_eco.toml`` was
``signoff/lock_coordinator_eco.toml`` and ``splice.txt`` and
``splice_slacks.tsv`` were under ``tests/cases/``. The ECO steps run through
``tools/eco.mk``, ``tools/eco_stage.tcl`` and ``tools/eco_hooks.tcl``.

To run them, check out 7b8c7a2 and run ``make signoff`` there, which builds
release 1.1 and then the ECO. Release 1.2's release note gives its figures.
