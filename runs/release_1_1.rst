===============================================
Release 1.1: make signoff from a clean checkout
===============================================

This record gives the run from which the README's figures for release 1.1
come: ``make signoff`` in a clean checkout of commit be20bc2, which rebuilt
both levels of both revisions to GDS, made the four whole sign-off runs and
ran the project's own checks, and the runs of all four levels against the
release bars.

How it ran
==========

The checkout was a fresh clone of commit be20bc2 in an empty folder, with an
empty ``build/`` inside it and the locked copy of the limits in the folder
beside it where the lock check looks. The command ran with a cleared
environment that kept only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE``, ``TMPDIR`` and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--record

It started at 07:42 UTC on 2026-12-26 and ended at 10:41 UTC, 2 h 59 min in
all, with an exit status of 0 and the line ``signoff: all 14 steps
passed``. ``make signoff`` first built every layout (14 min 2 s at four
threads), then ran the base revision (slice, then top) and the ECO revision
(slice, then top) as two lanes side by side, each run at ``-j 4``, and then
the project's checks one at a time.

The slices came out bit for bit as in the first clean run of release 1.1
(commit c93c65e), and the tops bit for bit as the work tree's trial F4
(runs/flat_1_1.rst). The top's placement is that of the first run too; its
clock tree and routing are new. The pictures are `the placed slice
<images/fre_slice_placed_1_1.png>`_, `the routed slice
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
     - 19330415ab9a
   * - ``build/fre_top/final/fre_top.gds``
     - 040b0e57c6c2
   * - ``build/fre_slice/eco/fre_slice.def``
     - 6f7c1ccf822d
   * - ``build/fre_top/eco/fre_top.def``
     - 0f7a5d03a81b

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 48

   * - Run
     - Level
     - Verdict
     - Figures
   * - R15
     - ``fre_slice``
     - SIGNOFF PASS, 28 checks, lock included
     - setup +17.0 ps at func SS, hold +8.3 ps, worst slew 266.8 ps,
       IR 0.72% VDD and 0.69% VSS, 130.04 mW, coverage 98.8% lines and
       98.6% branches, mutants 28 of 30 and 19 of 20, workload 1.00000,
       61 min 35 s
   * - R16
     - ``fre_top``
     - SIGNOFF PASS, 29 checks, lock included
     - setup +21.3 ps, hold +10.2 ps, DRC 0, levels against R15, IR 0.62%
       VDD and 0.46% VSS, 633.22 mW, coverage 99.0% lines and 98.9%
       branches, mutants 30 of 30 and 20 of 20, workload 1.00000,
       100 min 8 s
   * - E9
     - ``fre_slice_eco``
     - SIGNOFF PASS, 29 checks, lock included
     - setup +8.5 ps at 709.22 ps, hold +8.2 ps, worst slew 266.9 ps,
       IR 0.74% VDD and 0.72% VSS, 133.21 mW, frozen 6 of 6, mutants 28
       of 30 and 19 of 20, 58 min 30 s
   * - E10
     - ``fre_top_eco``
     - SIGNOFF PASS, 30 checks, lock included
     - setup +5.7 ps at 709.22 ps, hold +10.2 ps, DRC 0, levels against
       E9, frozen 8 of 8, IR 0.63% VDD and 0.47% VSS, 649.80 mW, mutants
       30 of 30 and 20 of 20, 102 min 21 s

The slice's mutants that survive are the three of release 1.0 (1, 23 and
101, argued in ``tb/README.rst``).

The project's own checks
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Base, 1.36 GHz
     - ECO revision, 1.41 GHz
   * - Flat timing over both levels
     - PASS: top setup +23.3 ps at SS (its run +21.3), hold +5.6 ps at FF
       on ``out_data[174]`` (its run +10.3)
     - PASS: top setup +7.4 ps at SS (its run +5.7), hold +5.7 ps at FF
   * - Clock insertion and skew over every sink
     - PASS: 590.6 ps and 72.2 ps at SS, 471.7 and 59.8 ps at TT, 412.9
       and 58.8 ps at FF
     - PASS: 590.7 ps and 72.2 ps at SS
   * - SLVT share
     - PASS: 12.6% slice, 24.3% top
     - PASS: 12.7% slice, 24.3% top
   * - Slice outline and channels
     - PASS: 57.0% utilisation, channels 10.26, 9.83 and 9.83 um
     - not run (the round keeps the outline)
   * - Scan shift
     - PASS: 24 of 24 slice chains, 112 of 112 top chains
     - not run
   * - Four-state reset
     - PASS at both levels
     - not run
   * - ECO change count
     - n/a
     - PASS: 244 of 87,042 slice instances (0.28%), 10 of 51,357 top
       instances (0.02%)

The release bars
================

Each level and revision also ran against the release bars, with
``signoff run signoff/LEVEL.toml --release -j 4``. At a release the command
counts the sign-off bench's twelve runs and leaves out the extra benches.
The slices ran in the work tree on the same slice layouts, bit for bit, and
the tops in the clean checkout after its make signoff.

.. list-table::
   :header-rows: 1
   :widths: 8 16 30 46

   * - Run
     - Level
     - Verdict
     - Figures
   * - B1
     - ``fre_slice``
     - SIGNOFF PASS, 29 checks
     - setup +17.0 ps, hold +8.3 ps, coverage 98.8% and 98.6%, mutants 28
       of 30 and 18 of 20 (mutant 99, which only the extra bench reaches,
       survives)
   * - B2
     - ``fre_slice_eco``
     - SIGNOFF PASS, 30 checks
     - setup +8.5 ps, hold +8.2 ps, mutants 28 of 30 and 18 of 20
   * - B3
     - ``fre_top``
     - SIGNOFF PASS, 30 checks
     - setup +21.3 ps, hold +10.2 ps, mutants 30 of 30 and 20 of 20
   * - B4
     - ``fre_top_eco``
     - SIGNOFF PASS, 31 checks
     - setup +5.7 ps, hold +10.2 ps, mutants 30 of 30 and 20 of 20

The first clean run
===================

The first ``make signoff`` of release 1.1, in a clean checkout of commit
c93c65e (02:42 to 05:28 UTC, 2 h 45 min), made the same slices and a top
whose tree was balanced to the middle of the slice view's earliest and
latest sink. Its four level runs R13, R14, E7 and E8 ended in SIGNOFF PASS
(top setup +22.3 ps at the base and +7.9 ps at the ECO revision), and flat
timing failed at both revisions, by -4.5 ps of hold at the base and -13.7 ps
of setup at the ECO revision. The commits from there to be20bc2 change the
top's clock balance, the clock file that the slice's view session writes
and the top's hold repair (runs/flat_1_1.rst), and take the two flat rows
out of ``signoff/pending``. Nothing else that the build reads changed.
