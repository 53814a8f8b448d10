===============================================
Release 1.1: make signoff from a clean checkout
===============================================

This record gives the run from which the README's figures for release 1.1
come: ``make signoff`` in a clean checkout of commit c93c65e, which rebuilt
both levels of both revisions to GDS, made the four whole sign-off runs and
ran the project's own checks.

How it ran
==========

The checkout was a fresh clone of commit c93c65e in an empty folder, with an
empty ``build/`` inside it and the locked limits at ``../shared/lock`` beside
it, so that the lock check had its locked copy to compare with. The command
ran with a cleared environment that kept only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE``, ``TMPDIR`` and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--record

It started at 02:42 UTC on 2026-12-26 and ended at @@END@@ UTC, @@DURATION@@ in
all, with an exit status of @@EXIT@@. ``make signoff`` first built every layout
(10 min 34 s at four threads), then ran the base revision (slice, then top)
and the ECO revision (slice, then top) as two lanes side by side, each run at
``-j 4``, and then the project's checks one at a time.

The clean build repeated the layouts of the work tree bit for bit, the ones
that runs/layout_1_1.rst describes:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 12 digits)
   * - ``build/fre_slice/final/fre_slice.def``
     - fae37e22a60e
   * - ``build/fre_slice/final/fre_slice.gds``
     - 1a232fbdca37
   * - ``build/fre_top/final/fre_top.def``
     - e492e938b4d4
   * - ``build/fre_top/final/fre_top.gds``
     - 7ce1972a564f
   * - ``build/fre_slice/eco/fre_slice.def``
     - 6f7c1ccf822d
   * - ``build/fre_top/eco/fre_top.def``
     - d6d993a3d856

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 48

   * - Run
     - Level
     - Verdict
     - Figures
   * - R13
     - ``fre_slice``
     - SIGNOFF PASS, 28 checks, lock included
     - setup +17.0 ps at func SS, hold +8.3 ps, worst slew 266.8 ps,
       IR 0.72% VDD and 0.69% VSS, 130.04 mW, coverage 98.8% lines and
       98.6% branches, mutants 28 of 30 and 19 of 20, workload 1.00000,
       57 min 50 s
   * - R14
     - ``fre_top``
     - @@R14_VERDICT@@
     - @@R14_FIGURES@@
   * - E7
     - ``fre_slice_eco``
     - SIGNOFF PASS, 29 checks, lock included
     - setup +8.5 ps at 709.22 ps, hold +8.2 ps, worst slew 266.9 ps,
       IR 0.74% VDD and 0.72% VSS, 133.21 mW, frozen 6 of 6, mutants 28
       of 30 and 19 of 20, 56 min 5 s
   * - E8
     - ``fre_top_eco``
     - @@E8_VERDICT@@
     - @@E8_FIGURES@@

The slice's mutants that survive are the three of release 1.0 (1, 23 and
101, argued in ``tb/README.rst``). No mutant of the draw fell in the logic
that release 1.1 changed. Each changed rule was instead undone by hand in a
scratch copy of the RTL, and each copy fails its directed run of the rule
bench (``tb/README.rst``, section on the rule runs).

The project's own checks
------------------------

@@OWN_CHECKS@@

What was not run
================

The release bars (``signoff run ... --release``) were not run at either
level or revision. Each whole run takes about an hour at the slice and an
hour and a half at the top, and the machine had no memory to run them beside
the top's runs.
