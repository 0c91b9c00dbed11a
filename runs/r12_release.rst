..
   ==========================================================================
   r12_release.rst : release 1.1, whole sign-off run with the release bars
   ==========================================================================

===========================
R12 Release 1.1
===========================

``make signoff SIGNOFF_ARGS=--release`` ran from a fresh clone of commit
6483713, laid beside the working checkout with the locked limits beside
it. The commit holds the flow of R11 and the figures that R11 recorded.
The level was rebuilt from RTL to GDS and views, the project's own checks
ran, and the sign-off command ran every check with the release bars in
about 125 minutes.

The verdict line was::

    SIGNOFF PASS conilon_dbt: 30 passed; not applicable: frozen, antenna,
    rebuilt, levels

Nothing was pending, and the report marks the run as a release. A few
report lines, the figures line cut to six of its 16 figures::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 407 s
    PASS  record       18 of 18 items passed, 0 s
    figures: setup_slack_ns=0.14458 hold_slack_ns=0.008598 power_mw=54.866
      die_area_um2=39366 cell_area_um2=7895.7 synth_cells=40165

The routed DEF is identical, byte for byte, to R11's, so every figure
repeats those of R11, given in ``r11_record.rst`` and in the README.
The project's own checks of ``make signoff`` passed
on the same build, the read-back of the views included (13 of 13 cases).
