=========================================================
Flow after release 1.0: clock insertion, outputs, threads
=========================================================

This record gives the flow changes of branch ``flow-rel11``, made on the
layouts of release 1.0 (commit 13cae02). Each was judged at the stage that
it changes, and the top was then laid out to its final stage and checked.
The figures marked "flow" come from the layout's own estimates or
extraction, those marked "sign-off" from the ``signoff`` command's
extraction.

Layout thread count
===================

``flow/flow.mk`` set ``LAYOUT_THREADS_fre_slice := 4`` and
``LAYOUT_THREADS_fre_top := 8`` as target-specific ``THREADS`` of every
layout stage, and ``ECO_THREADS := 4`` for the ECO stage. None of them took
effect: the stage rules are made by ``$(eval $(call ...))``, which expands
``$(PNR_CMD)``, and with it ``-threads $(THREADS)``, when make reads the
file, before any target-specific value applies. Every stage therefore ran at
the global ``THREADS`` (4), and so did every recorded layout.

The per-level and ECO counts are removed, and every layout and ECO stage runs
at ``THREADS`` (default 4, ``tools/tools.mk``), as the comment in
``flow/flow.mk`` and ``tools/README.rst`` now say. Applying them instead would
have moved the top to 8 threads, at which no recorded layout was made, and
two top stages side by side would then take 16 of the machine's 15 cores.

The top's stages repeat exactly at 4 threads. With the inputs of release 1.0,
each of these stages was run again by make in a fresh build folder, after its
database was removed, and wrote the same DEF as the recorded build:

.. list-table::
   :header-rows: 1

   * - Stage
     - DEF SHA-256, recorded build and rerun (first 12 digits)
     - Time at 4 threads
   * - ``fre_top`` place
     - c46058ed888c, both
     - 0.5 min
   * - ``fre_top`` cts
     - f07ef8e72655, both
     - 0.5 min
   * - ``fre_top`` route
     - 6e7c448c7633, both
     - 3.3 min
