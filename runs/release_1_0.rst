===============================================
Release 1.0: make signoff from a clean checkout
===============================================

This record gives the run from which the README's figures for release 1.0
come: ``make signoff`` in a clean checkout of commit 59c9022, which rebuilt
both levels of both revisions to GDS, made the four whole sign-off runs and
ran the project's own checks. It also gives the first attempt, which found a
build-order fault, and a run of the slice against the release bars.

How it ran
==========

The checkout was a fresh clone of commit 59c9022 in an empty folder, with an
empty ``build/`` inside it and no other folder beside it. The command ran with
a cleared environment that kept only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE`` and an empty ``HOME``::

    make signoff SIGNOFF_FLAGS=--record

It started at 17:45 UTC on 2026-12-25 and ended at 20:27 UTC, 2 h 42 min in
all, with an exit status of 0. ``make signoff`` first built every layout
(10 min 41 s at four threads), then ran the base revision (slice, then top)
and the ECO revision (slice, then top) as two lanes side by side, each run at
``-j 4``, and then the project's checks one at a time.

The layouts are those of the recorded runs
------------------------------------------

The clean build repeated the layouts of commit e16851a and their ECO round
bit for bit. The SHA-256 of each final file begins as below, in the work tree
that made runs R9, R10, E3 and E4 and in the clean checkout alike:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256 (first 12 digits)
   * - ``build/fre_slice/final/fre_slice.def``
     - e3aefe8b9520
   * - ``build/fre_slice/final/fre_slice.gds``
     - ddd7bdcfcfba
   * - ``build/fre_top/synth/fre_top.v``
     - 5907c18503c0
   * - ``build/fre_top/final/fre_top.def``
     - 6e7c448c7633
   * - ``build/fre_slice/eco/fre_slice.def``
     - 23856a98cdee
   * - ``build/fre_top/eco/fre_top.def``
     - f04c698f60d0

Each whole run wrote the same figures to ``runs/signoff.csv`` as the recorded
run of its level before it, so the file changed only by the ECO top's rows,
which no earlier run had written.

The first attempt
=================

A first clean run, at commit 9f39307, was stopped after 25 minutes, once its
layouts were built, because the top's final DEF differed from R10's. The
difference began at synthesis: the top's synthesis named the slice's timing
view through ``$(wildcard ...)``, which make expands when it reads the
Makefile. In one make from a clean checkout the view did not exist yet, so the
top was synthesized against the slice's RTL ports alone, and a second make
would have synthesized it again against the view. Commit 59c9022 makes the
top's synthesis always depend on the view, so make lays out the slice and
writes its view first. The landing checks were not affected, since they run
the slice's layout and the top's synthesis as separate makes.

Results
=======

The summary that ``make signoff`` printed at commit 59c9022 said "pass" for
every step, because a run that ends in SIGNOFF OPEN also exits 0. Commit
0b8a5f7 makes the summary report such a run as OPEN and ``make signoff``
fail on it. The verdicts below are those of the runs' own last lines.

.. list-table::
   :header-rows: 1
   :widths: 8 14 30 48

   * - Run
     - Level
     - Verdict
     - Figures
   * - R11
     - ``fre_slice``
     - SIGNOFF PASS, 27 checks (lock not applicable)
     - setup +13.7 ps at func SS, hold +5.2 ps, worst slew 286.8 ps,
       IR 0.87% VSS and 0.80% VDD, 130.29 mW, coverage 98.5% lines and
       98.3% branches, mutants 28 of 30 and 19 of 20, 58 min 40 s
   * - R12
     - ``fre_top``
     - SIGNOFF OPEN, 27 checks pass, goals open (throughput 0.99983)
     - setup +16.2 ps, hold +11.2 ps, DRC 0, levels against R11, IR
       0.62% VDD and 0.46% VSS, 630.84 mW, coverage 98.8% and 98.6%,
       mutants 30 of 30 and 20 of 20, 88 min 33 s
   * - E5
     - ``fre_slice_eco``
     - SIGNOFF PASS, 28 checks (lock not applicable)
     - setup +11.6 ps at 709.22 ps, hold +5.0 ps, worst slew 276.2 ps,
       IR 0.91% VSS and 0.83% VDD, 133.42 mW, frozen 6 of 6, mutants 28
       of 30 and 19 of 20, 59 min 38 s
   * - E6
     - ``fre_top_eco``
     - SIGNOFF OPEN, 28 checks pass, goals open (throughput 0.99983)
     - setup +5.3 ps at 709.22 ps, hold +11.7 ps, DRC 0, levels against E5,
       frozen 8 of 8, IR 0.63% VDD and 0.47% VSS, 646.77 mW, mutants 30 of
       30 and 20 of 20, 88 min 46 s

The lock check is not applicable in a clean checkout, since no locked copy of
the limits stands beside it to compare with. ``signoff lock`` in the work
tree, where the locked copy stands, passes (LOCK PASS, both limit files).
R11 and R12 repeat R9 and R10 in every figure. E5 repeats E3 but for its
control mutants, 19 of 20 where E3 read 18 of 20, because the ECO slice's
configuration now has the base's extra bench, whose runs count for mutants
and coverage. E6 is the ECO top's first whole run made to its end.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Base revision (on R11, R12)
     - ECO revision (on E5, E6)
   * - Flat timing, SS and FF, both modes
     - pass, setup +13.1 ps at func SS (``u_slice0/u_hold.offer_column[17]``),
       hold +1.1 ps at func SS (``u_ingress.u_overflow_data.q[344]``)
     - pass, setup +1.4 ps at func SS (``out_data[163]``), hold +1.0 ps at
       the same ingress register
   * - Clock insertion and skew over every sink
     - pass, 639.3 ps and 94.9 ps at SS (507.8 and 85.2 ps at TT, 437.3 and
       85.0 ps at FF)
     - pass, 639.2 ps and 94.7 ps at SS (507.7 and 85.0 ps at TT, 437.3 and
       84.8 ps at FF)
   * - SLVT share
     - pass, 12.7% slice, 17.7% top
     - pass, 12.9% slice, 17.7% top
   * - Slice utilisation and channels
     - pass, 56.9%, channels 10.26, 9.83 and 9.83 um
     - not a step (the ECO keeps the outline and the placement of unchanged
       cells; its frozen check passes)
   * - Scan shift, four-state reset
     - pass, 24 and 112 chains, every control output known after each reset
     - not steps (the ECO netlists are proved equal to the RTL by the equiv
       checks of E5 and E6)
   * - ECO change count
     - pass, 433 of 85,666 slice instances (0.51%) and 11 of 46,098 top
       instances (0.02%), limit 4%
     -

The release bars
================

``signoff run signoff/fre_slice.toml --release -j 4`` on the same slice
layout, in the work tree beside the clean run, ended in SIGNOFF PASS with 29
checks (run ``rel.slice``, about 56 minutes). At a release the command counts the
sign-off bench's twelve runs and leaves out the extra bench. The mutant draw
is the same, and mutant 99 (``ager_enable`` not reset), which only the extra
bench's ``reset_settings`` reaches, then survives: 28 of 30 and 18 of 20,
against bars of 85% and 70%.

The top was not run against the release bars. Under them nothing may be
open, and its throughput goal is open, so the run would fail by that rule
alone.

What is not signed off
======================

- The top, at both revisions: the throughput goal is open at 0.99983
  descriptors a cycle against 1.0 (rows ``fre_top:goals:bench_ingress_per_cycle``
  and ``fre_top_eco:goals:bench_ingress_per_cycle``). Every other check of
  R12 and E6 passes.
- The clock's insertion at SS has 0.7 ps of margin at the base revision and
  0.8 ps at the ECO revision.
