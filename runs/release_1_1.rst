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
empty ``build/`` inside it and the locked copy of the limits in the folder
beside it where the lock check looks, so that the check had its copy to
compare with. The command
ran with a cleared environment that kept only ``PATH``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE``, ``TMPDIR`` and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--record

It started at 02:42 UTC on 2026-12-26 and ended at 05:28 UTC, 2 h 45 min in
all, with an exit status of 2, because two of the project's own checks (flat timing at each revision) failed. ``make signoff`` first built every layout
(10 min 34 s at four threads), then ran the base revision (slice, then top)
and the ECO revision (slice, then top) as two lanes side by side, each run at
``-j 4``, and then the project's checks one at a time.

The clean build repeated the layouts of the work tree bit for bit, the ones
that runs/layout_1_1.rst describes. The pictures of this run are `the placed
slice <images/fre_slice_placed_1_1.png>`_, `the routed slice
<images/fre_slice_routed_1_1.png>`_, `the placed top
<images/fre_top_placed_1_1.png>`_ and `the routed top
<images/fre_top_routed_1_1.png>`_, and the README's picture of the top is
drawn from the same routed top.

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
     - SIGNOFF PASS, 29 checks, lock included
     - setup +22.3 ps, hold +9.5 ps, DRC 0, levels against R13, IR 0.62% VDD and 0.47% VSS, 631.04 mW, coverage 99.0% lines and 98.9% branches, mutants 30 of 30 and 20 of 20, workload 1.00000, 93 min 58 s
   * - E7
     - ``fre_slice_eco``
     - SIGNOFF PASS, 29 checks, lock included
     - setup +8.5 ps at 709.22 ps, hold +8.2 ps, worst slew 266.9 ps,
       IR 0.74% VDD and 0.72% VSS, 133.21 mW, frozen 6 of 6, mutants 28
       of 30 and 19 of 20, 56 min 5 s
   * - E8
     - ``fre_top_eco``
     - SIGNOFF PASS, 30 checks, lock included
     - setup +7.9 ps at 709.22 ps, hold +9.5 ps, DRC 0, levels against E7, frozen 6 of 6, IR 0.63% VDD and 0.49% VSS, 647.52 mW, mutants 30 of 30 and 20 of 20, 94 min 56 s

The slice's mutants that survive are the three of release 1.0 (1, 23 and
101, argued in ``tb/README.rst``). No mutant of the draw fell in the logic
that release 1.1 changed. Each changed rule was instead undone by hand in a
scratch copy of the RTL, and each copy fails its directed run of the rule
bench (``tb/README.rst``, section on the rule runs).

The project's own checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Base, 1.36 GHz
     - ECO revision, 1.41 GHz
   * - Flat timing over both levels
     - FAIL: hold -4.5 ps at FF on ``out_data[174]`` (func and shift),
       setup +1.1 ps at SS
     - FAIL: setup -13.7 ps at SS at ``u_ingress.u_skid_data.q[7]``,
       hold -5.2 ps at FF on ``out_data[174]``
   * - Clock insertion and skew over every sink
     - PASS: 585.4 ps and 79.9 ps at SS, 469.9 and 68.0 ps at TT, 409.9
       and 62.3 ps at FF
     - PASS: 585.5 ps and 80.0 ps at SS
   * - SLVT share
     - PASS: 12.6% slice, 21.5% top
     - PASS: 12.7% slice, 21.5% top
   * - Slice outline and channels
     - PASS: 10.26, 9.83 and 9.83 um
     - not run (the round keeps the outline)
   * - Scan shift
     - PASS: 24 of 24 slice chains, 112 of 112 top chains
     - not run
   * - Four-state reset
     - PASS at both levels
     - not run
   * - ECO change count
     - n/a
     - PASS: 244 of 87,042 slice instances (0.28%), 5 of 49,420 top
       instances (0.01%)

The flat misses have one cause. The flat check counts the port budgets from
the mean clock arrival over every register of the block, and that mean lies
later than the register that the top's own constraints take as their
reference, which the top's flow repairs against. The release FIFO's output
registers now sit by the east edge, so the ``out_*`` paths are short and lose
the hold margin first, and at the ECO period an ingress input path loses its
setup margin. The top's own runs read +9.5 ps hold and +7.9 ps setup on the
same paths. Both rows are in ``signoff/pending``. Mending them needs the
top's flow to repair its port paths against the flat reference, a new top
layout and new whole runs, which this release does not have.

What was not run
================

The release bars (``signoff run ... --release``) were not run at either
level or revision. Each whole run takes about an hour at the slice and an
hour and a half at the top, and the machine had no memory to run them beside
the top's runs.
