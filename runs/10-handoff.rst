Hand-off of release 1.0
=======================

``make handoff`` ran in the clean checkout of release 1.0, after its
``make signoff`` and the two release runs of the sign-off command. It wrote
each revision's views, read them back, generated the pin tables from the
final DEFs, and summarized the timing, IR and clock figures of the release
runs into ``build/reports/``. The excerpts ``runs/reports-base.txt`` and
``runs/reports-eco.txt`` are cut from those reports.

make signoff
------------

``make signoff`` ran once from a clean checkout of commit e2db8e5, with an
empty build folder, in 3,325 s: synthesis to GDS of the base, the ECO round,
both sign-off configurations and every own check on both revisions. Its
summary, as printed::

    pse                              SIGNOFF PASS pse: 30 passed; not applicable: frozen, rebuilt, levels, record
    pse-eco                          SIGNOFF PASS pse-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    check-floorplan                  PASS
    check-floorplan-bad              PASS
    check-scan                       PASS
    check-scan-bad                   PASS
    check-reset-x                    PASS
    check-reset-x-bad                PASS
    check-scan (ECO revision)        PASS
    check-reset-x (ECO revision)     PASS
    signoff: every level and own check passed

A first such run, on commit 5dac632, gave the same layouts and the same
passes, but the target failed at the end: it took a verdict line with counts
after ``SIGNOFF PASS`` for a failure. Commit e2db8e5 mended that, and the run
above was made from scratch again. Each sign-off recorded its figures into
``runs/signoff.csv``. The release
runs (``signoff run signoff/pse.toml --release`` and ``signoff/pse-eco.toml
--release``) then ran on the same build folder at commit a9754af, which
changes no input of the layouts, and both printed SIGNOFF PASS with every
figure within 2% of the recorded ones (``runs/signoff-base.txt``,
``runs/signoff-eco.txt``).

What was done to the views
--------------------------

Each Liberty view was written in a session of its own, with that corner's
cell and SRAM libraries alone and the SPEF of that corner, and the session
timed the block before writing it:

.. list-table::
   :header-rows: 1

   * - Revision
     - Slow corner setup / hold ns
     - Fast corner setup / hold ns
   * - Base
     - +0.064 / +0.296
     - +2.950 / +0.111
   * - ECO
     - +0.064 / +0.296
     - +2.021 / +0.111

The views' own sessions read the same worst slack as sign-off's release runs
to within 1 ps at the slow corner (+0.063 ns) and at the fast corner's hold
(+0.111 ns), since their SPEF carries sign-off's scales.

Then each abstract and both of its timing models were read back in a new
session (``make views-check``), and the abstract's signal pins were compared
with each model's pins: 166 in each view of both revisions. The same check
refused a copy of the base views whose abstract had lost the pin
``fill_valid`` (``make views-check-bad``).

Not done to the views: the Liberty models were not compared with flat
timing of the block, and they cover the functional mode only. The LEF
abstract was not compared with the GDS, and no top was built from the views.
The netlists written with the views were not simulated or proved equal to
the RTL; sign-off did that on its own export of the same layouts. The SPEF
files were not compared net by net with sign-off's extraction. They hold the
router's extraction, over which sign-off's reads 0.9875 times the
capacitance in total, and their scale includes that factor (runs, Closure of
functional setup).

The kit's density rules
-----------------------

Sign-off does not check density. The kit's own deck was run on the base
GDS of run n by hand (``run_drc.py --density_only``). The block has no fill
of its own, and every layer is under its minimum:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Kit's range
   * - Activ
     - 29.30%
     - 35 to 55%
   * - GatPoly
     - 19.31%
     - at least 15%
   * - Metal1
     - 24.50%
     - 35 to 60%
   * - Metal2
     - 14.40%
     - 35 to 60%
   * - Metal3
     - 22.21%
     - 35 to 60%
   * - Metal4
     - 18.36%
     - 35 to 60%
   * - Metal5
     - 16.30%
     - 35 to 60%
   * - TopMetal1
     - 10.37%
     - 25 to 70%

The density rules are left to the fill of the chip top, which covers the
block with the rest of the die. The integration notes say so.

CI
--

``make ci`` ran through ``.ci/run`` in a fresh clone with an empty HOME and
passed on commit 5dac632 in 243 s and on commit e5d94d0, the release's
code, in 347 s, package installation included, well within the 20 minutes
that CI aims at.
