Metal-only change path
======================

Release 1.2's metal-only change (STATUS bit 4 on release 1.1's spares) was
built by ``make signoff`` at commit 3cabae5. Commit 5135bc0 made ``make
signoff`` build the release fresh and moved the change's steps to a target
``make signoff-change``, but deleted the target ``check-change-test-bad`` that
the last step of ``signoff-change`` called. From then on ``signoff-change``
failed on its last step whatever the rest did.

The path cannot run whole at the current RTL in any case. Its first step,
``make base-sources``, takes the change's diff out of the current RTL and
checks the result against release 1.1's hashes, and at the commit before this
change (aa8871e) it stops on the RTL of releases 1.3 to 2.1::

    base_sources: FAIL rtl/plt_mapper.sv differs from the base
    base_sources: FAIL rtl/plt_trellis.sv differs from the base
    base_sources: FAIL rtl/plt_traceback.sv differs from the base
    base_sources: FAIL rtl/plt_search.sv differs from the base

So the path now stands outside the build and CI: ``signoff-change``,
``base-sources``, ``base-%``, stage 8's metal-only rules and the list of
unscanned change registers are out of the Makefiles and of the integration
figures' generator. The scripts (``scripts/base_sources.py``,
``scripts/eco_patch.py``, ``flow/metal_eco.tcl``) and the change's files in
``eco/`` stay in the tree and run at 3cabae5. The README and the integration
notes say so and list it as open.

Targets checked
---------------

Each target was given to ``make -n`` and its output searched for ``No rule to
make target``. Under ``-n``, make still runs a recipe line that calls
``$(MAKE)``, so the own-check targets run their shell loop and exit 2 on the
missing log folder of an empty build. Only the count of unresolved targets
is read here.

At release 1.2's commit 3cabae5, in a clean clone after ``make base-sources``
(``base_sources: 24 RTL files match the base``), every target that its ``make
signoff`` names:

====================================================================== ====== ==========
target (``make -n``)                                                   status no rule
====================================================================== ====== ==========
``build/base/9_final.gds`` (``FLOW_OUT=build/base``)                   0      0
``own-checks`` of the base (``CHECKS_OUT=build/checks/base``)          2      0
``handoff``                                                            0      0
``own-checks`` of the release                                          2      0
``own-checks-bad`` of the release                                      2      0
``check-change-test-bad``                                              0      0
====================================================================== ====== ==========

At this commit, the targets that ``make signoff`` names and the others that
``make ci`` and ``make docs`` reach:

====================================================================== ====== ==========
target (``make -n``)                                                   status no rule
====================================================================== ====== ==========
``handoff``, ``check-margins``, ``signoff-eco``                        0      0
``own-checks``, ``own-checks-bad``                                     2      0
``ci``, ``docs``, ``route``, ``eco``                                   0      0
``signoff-change``, ``base-sources``, ``check-change-test-bad``        2      1 each
====================================================================== ====== ==========

The last row is the intended result, since those targets no longer exist.
The metal-only steps themselves were not run again at either commit.
