=========================================
Throughput: release parking in the slice
=========================================

The top's second whole sign-off run left the throughput goal open::

    open goals: bench_ingress_per_cycle 0.984 against min 1.0

The workload run offers a descriptor in each of 30,000 cycles, and the frozen
RTL took 29,515 of them (0.98383 with the figure now printed to five
decimals). Every stall fell in a cycle when a release left, and egress was
idle for 480 cycles only while the fragments just accepted were held. The
backlog that those idle cycles leave behind is bounded by the peak number of
held fragments, so egress at one descriptor a cycle is enough. Counters added
to a scratch copy of the RTL showed where the backlog waited: S2 waited for a
release place for 241, 1,225, 1,925 and 3,003 cycles in slices 0 to 3, since
a request left S2 only with a place reserved in its slice's release queue.
Slice 3 waits most because its merge stage gives the chain three turns for
each of its own. A 64-place release queue in the same copy gave 1.000 with no
stall, with at most 24, 34, 43 and 43 releases waiting in slices 0 to 3.

The change
==========

A slice now parks a release that finds its release queue full in the hold
store, with a one-word walk that carries the release's code and ports, and
the walker sends it on when a place is free (specification, Parked
releases). S2 no longer waits for a release place, except for reserved kinds
and in a fallback mode below 8 free hold words. The walk queue grows from 8
to 32 places and the per-slot walk counts to 6 bits. The first two attempts,
an older-first merge (0.982) and a 16-place release queue (0.994), are
recorded in ``signoff/pending``.

The design was reviewed before its RTL (review table, P1 to P16). The review
found one blocking fault, that S2 could starve the walker in the fallback, and
the RTL claims places in the order S5, walker, S2 to avoid it (P1). The S5
park decision reads a walking bit registered a cycle earlier (P3), and the
fallback check on S2 is registered (P4). The narrower parking rule (P5) and
the code 3 exemption (P6) were not taken and stay open in the table. The
pipeline model was extended to parking and checked with ``make model``:

.. list-table::
   :header-rows: 1

   * - Check
     - States before
     - States with parking
   * - ``pipeline``
     - 1,989,552
     - 1,067,308
   * - ``pipeline-ager``
     - 6,092,319
     - 4,305,130
   * - ``pipeline-drain``
     - 3,862,312
     - 3,300,712

Three new broken variants (a release that overtakes its parked first
fragment, a parked first fragment at the bottom of its list, and a park
without a free word) fail as they must, and all 16 checks pass.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Release parking
   * - ``FIGURE ingress_per_cycle``
     - 0.98383
     - 0.99983
   * - Stall cycles of 30,000
     - 485
     - 5
   * - Egress idle cycles
     - 480
     - 12
   * - Slice cells after synthesis
     - 60,312
     - 60,617
   * - Slice registers
     - 18,896
     - 20,085
   * - Slice utilisation, routed
     - 56.1%
     - 56.9%

The figures come from ``make bench`` at commit 61befb4, where all 15 runs
pass, and from the layout of commit 48af6ca. The workload run still misses
1.0 by five cycles, and the row stays in ``signoff/pending``.

The five stalls
===============

Probes in a scratch copy traced each stall cycle. In every one the top's
decode stage holds a request for a slice whose credit count is zero. A credit
takes four edges to return, so a busy slice with an empty input FIFO holds
only five or six of its eight credits, and about five lost S2 cycles in a
burst empty the count.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Slice
     - What held S2
   * - 6,751
     - 3
     - a miss waiting for a window slot (5 cycles), its even table cycle (1),
       and a hit behind it (2)
   * - 6,779
     - 3
     - the same burst: slot wait 11, even cycle 4, behind a miss 5
   * - 6,781
     - 3
     - slot wait 11, even cycle 5, behind a miss 5
   * - 9,805
     - 2
     - slot wait 8, even cycle 3, behind a miss 3
   * - 12,322
     - 2
     - a kind 3 descriptor waiting 8 cycles for a release place

In the slot waits all 16 slots were in use, 6 to 9 of them pinned by walks,
and the write-back of an idle slot starts only once the last free slot has
gone. In the last stall the queue held six releases, and the waiting walker
counted as one more place. Configuration packets, expiries, a full walk queue
and the fallback played no part. In the same scratch copy, counting the
walker only while hold words are low gave 4 stalls (0.99987), an earlier
write-back gave 7, and more request credits gave results that did not improve
steadily with depth (16 credits gave 0 stalls on this seed only). None of
these is in the RTL. Parking only behind a slot's parked walks, which the
review proposed, would pin fewer slots and was not tried.

Not run
=======

Other seeds of the workload, and the review's bench cases for the fallback
mode and for a hit sent to a slot with a walk queued. The ``release_path_full``
run checks order and loss with lookup stopped; its figures (1,500 stall
cycles, no descriptor accepted while the path is full) are the same for any
design, because the merge chain and the FIFO fill long before its count starts.
