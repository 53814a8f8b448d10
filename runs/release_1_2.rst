===============================================
Release 1.2: make signoff from a clean checkout
===============================================

This record gives the run from which the README's figures for release 1.2
come: ``make signoff`` in a clean checkout of commit b05975e, which rebuilt
both levels of both revisions to GDS, made the four whole sign-off runs and
ran the project's own checks.

How it ran
==========

The checkout was a fresh clone, first of commit 3a4357e (the first run,
below) and then brought to commit b05975e, with ``build/`` a link to an
empty folder outside it and the locked copy of the limits in the folder
beside the checkout where the lock check looks. The first run had built
every layout; at b05975e ``make signoff-layouts`` synthesized and laid out
the top again, whose constraints had changed, and kept the slice's stages,
whose input hashes had not (the slice reads none of the top's files). Then,
in the session's environment::

    make signoff SIGNOFF_FLAGS=--record

The level runs started at 02:51 UTC on 2026-12-27, the base revision (slice,
then top) and the ECO revision (slice, then top) as two lanes side by side,
each run at ``-j 4``. The slices' runs took 110 min 11 s and 107 min 46 s, and
the tops' 185 min 41 s and 190 min 21 s, most of it DRC, which for the two
tops side by side went through the 601 windows of each at about five a minute.
The project's own checks, which follow, had not ended when this release
landed. They ran by hand in the same checkout beside the tops' runs, each with
its own make target (the results below).

The layouts are release 1.1's, bit for bit: the six files below have the
SHA-256 that runs/release_1_1.rst gives. The synthesized netlists are the
same, and the top's constraints now set the slew limits that the layout
scripts used to set themselves, on the same ports, so every stage sees the
same constraints as before. The pictures of release 1.1 (`the placed slice
<images/fre_slice_placed_1_1.png>`_, `the routed slice
<images/fre_slice_routed_1_1.png>`_, `the placed top
<images/fre_top_placed_1_1.png>`_ and `the routed top
<images/fre_top_routed_1_1.png>`_) show these layouts.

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
   * - R17
     - ``fre_slice``
     - SIGNOFF FAIL: 26 passed, lock included; failed: coverage; open:
       mutants
     - setup +17.0 ps at func SS, hold +8.3 ps, worst slew 266.8 ps,
       IR 0.72% VDD and 0.69% VSS, 130.04 mW, gatesim 24 of 24, DRC and
       LVS pass, workload 1.00000, 110 min 11 s
   * - E11
     - ``fre_slice_eco``
     - SIGNOFF FAIL: 27 passed, lock included; failed: coverage; open:
       mutants
     - setup +8.5 ps at 709.22 ps, hold +8.2 ps, IR 0.74% VDD and 0.72%
       VSS, 133.21 mW, frozen 6 of 6, gatesim 24 of 24, 107 min 46 s
   * - R18
     - ``fre_top``
     - SIGNOFF FAIL: 26 passed, lock and DRC included; failed: levels
       (R17 says FAIL); open: coverage, mutants
     - setup +21.3 ps at func SS, hold +10.2 ps, electrical 13 of 13 (the
       output slews below), gatesim 24 of 24, LVS, IR and power pass,
       633.22 mW
   * - E12
     - ``fre_top_eco``
     - SIGNOFF FAIL: 27 passed, lock and DRC included; failed: levels
       (E11 says FAIL); open: coverage, mutants
     - setup +5.7 ps at 709.22 ps, hold +10.2 ps, frozen 8 of 8, electrical
       13 of 13, gatesim 24 of 24

Every figure of the slices' runs is the same as in release 1.1's runs R15
and E9, and of the tops' the same as in R16 and E10: ``--record`` left
``runs/signoff.csv`` unchanged. Coverage
and mutants judge nothing, because the extra bench's ``ooo_throughput``
fails on the design (runs/throughput_ooo.rst): coverage ends in error on
that run and the mutant check finds that not every run passes with no mutant
on. ``signoff/pending`` listed the mutant check from the start and the
coverage check only from commit 42d8278, which was pulled into the checkout
after the slices' runs had started; those runs read the list without it and
so end in SIGNOFF FAIL. The tops' runs read it with the row and hold
coverage open, and fail their levels check, which takes the slices'
verdicts.

The slices again, with the coverage row
---------------------------------------

The same checkout, brought to commit 2f41795, which changes no input of
``make``, ran the slices' whole runs again with ``signoff/pending`` as it
stands, on the same build folder and so on the same layouts, side by side
at ``-j 4`` from 09:28 UTC on 2026-12-27::

    make signoff-fre_slice SIGNOFF_PREREQUISITES_fre_slice= SIGNOFF_FLAGS=--record
    make signoff-fre_slice_eco SIGNOFF_PREREQUISITES_fre_slice_eco= SIGNOFF_FLAGS=--record

Each top's levels check then ran alone against them, with an output folder
of its own (``signoff run signoff/fre_top.toml --only levels --out
build/signoff/fre_top.levels``, and the same for ``fre_top_eco``).

.. list-table::
   :header-rows: 1
   :widths: 8 14 38 40

   * - Run
     - Level
     - Verdict
     - Figures
   * - R19
     - ``fre_slice``
     - SIGNOFF OPEN: 26 passed, lock included; open: coverage, mutants
     - as R17, 109 min 56 s
   * - E13
     - ``fre_slice_eco``
     - SIGNOFF OPEN: 27 passed, lock included; open: coverage, mutants
     - as E11, about 114 min
   * - R20
     - ``fre_top``, levels alone
     - levels open: R19 says OPEN
     - 22 s
   * - E14
     - ``fre_top_eco``, levels alone
     - levels open: E13 says OPEN
     - 23 s

``--record`` left ``runs/signoff.csv`` unchanged again. Coverage now reads
open with its row, and the tops' levels check reads the slices' OPEN
verdicts as open. Taken with R18 and E12, every check of the sign-off command
passes at both levels of both revisions, apart from coverage and mutants,
which are open for the out-of-order throughput run, and the tops' levels,
which are open on the slices' verdicts. No level is signed off. The
excerpts are in ``runs/signoff/`` (``fre_slice.txt`` and
``fre_slice_eco.txt`` now hold R19 and E13, ``fre_top_levels.txt`` and
``fre_top_eco_levels.txt`` R20 and E14).

The project's own checks
------------------------

Run by hand in the same checkout, on the same layouts, while the tops'
runs were in their DRC. Flat timing compared the top against the slices'
runs only, since the tops' runs had not ended (its log reads "level run
none" for the top); its slacks and the clock figures differ from release
1.1's record, which was made after the level runs.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Base, 1.36 GHz
     - ECO revision, 1.41 GHz
   * - Flat timing over both levels
     - PASS: setup +16.8 ps and hold +4.0 ps at SS, hold +7.0 ps at FF
     - PASS: setup +5.8 ps and hold +3.8 ps at SS, hold +8.1 ps at FF
   * - Clock insertion and skew over every sink
     - PASS: 587.4 ps and 75.9 ps at SS, 468.6 and 63.4 ps at TT, 409.5
       and 61.9 ps at FF
     - PASS: 587.5 ps and 75.9 ps at SS
   * - SLVT share
     - PASS: 12.6% slice, 24.3% top
     - PASS: 12.7% slice, 24.3% top
   * - Slice outline and channels
     - PASS: 57.0% utilisation, channels 10.26, 9.83 and 9.83 um
     - not run (the round keeps the outline)
   * - Scan shift, four-state reset, ECO change count
     - not run here; they passed in the landing-check trial of commit
       3a4357e, whose netlists and layouts are the same
     - the ECO round changed 244 slice and 10 top instances, as in
       release 1.1


Output slews
============

``make report-port-slews`` (commit 489e743, which changes no layout input)
read the final and ECO databases of this run with their parasitics and
constraints:

.. list-table::
   :header-rows: 1

   * - Ports
     - Limit
     - Base revision
     - ECO revision
   * - All 530 outputs
     - 80 ps
     - 45.7 ps at ``scan_out[107]``
     - 45.7 ps at ``scan_out[107]``
   * - The 418 ports ``out_*`` (``out_ready`` included)
     - 50 ps
     - 31.9 ps at ``out_data[282]``
     - 31.9 ps at ``out_data[282]``

Sign-off's electrical check judged every port against the same limits, from
the constraints, at SS, TT and FF in both modes, and found none over. Its
report of the pin with the least slew slack names ``out_data[24]`` in every
mode and at both revisions: 39.9 ps at SS, 26.5 ps at TT and 19.4 ps at FF,
against 50 ps. The figures differ from those above, which read the flow's
extraction of the same routed top, where ``out_data[282]`` is the worst of
``out_*`` at 31.9 ps; sign-off's figures come from its own timing runs.

The first run of this change
============================

The first clean checkout, of commit 3a4357e, set the 50 ps limit on
``out_valid`` and ``out_data`` alone, while the layout scripts of release
1.1 had set it on ``out_*``, which takes in the ``out_ready`` input. The
synthesized netlists came out the same, but the repairs then left the
``out_ready`` net to the library's limit, and the top's layout differed
from release 1.1's from placement on: 49,929 instances against 51,357, the
spine's clock gate 15.8 ps earlier instead of 34.9 ps, the base's setup
+8.2 ps on the flow's extraction, and an ECO round that ended at -11.4 ps
on six paths of the spine's broadcast to slice 3, which a chain of six
BUFx12f repeaters already drives. Its level runs were stopped: three of
them were killed for want of memory while a trial layout and the landing
checks ran beside them on the same machine.

The trial, in a scratch copy of that checkout, let the spine's clock gate
go up to 60 ps earlier. It went 42.4 ps earlier, and the base then missed
setup by 1.6 ps on ``u_slice3/req_credit`` and the ECO round ended at
-5.5 ps, so it was not kept. Commit b05975e sets the limit on ``out_*``, as
the layout scripts had, and the layouts came out as release 1.1's.
