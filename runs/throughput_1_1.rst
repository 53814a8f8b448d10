==========================================
Throughput: the five stalls of release 1.0
==========================================

Release 1.0 took 29,995 of the 30,000 descriptors that the workload run
offers (``FIGURE ingress_per_cycle 0.99983``). Each of the five stall cycles
was a slice out of request credits after a burst in which S2 lost cycles that
its credit budget had no room for: four slot waits and one reserved kind
waiting for a release place (runs/closure_function.rst, and the
specification, section Request credits).

Probes in a scratch copy of the RTL printed, for every cycle in which a slice's
S2 held a request, the reason, the slots resident and pinned, the place count
and the walk queue, and for every cycle the top's credit counts. The trials
below were built from that copy with one rule switched on at a time and run
on seeds 1 to 9 of the workload. All nine seeds were looked at while the change
was chosen. Seeds 10 to 17 were run once, on release 1.0 and on the chosen
change, and were not used to choose.

What the probes showed
======================

In the four slot waits 16 slots were resident and only 6 to 9 of them pinned
by walks, so 7 to 10 idle, unpinned slots could have been written back. The
write-back of a victim starts only when the window has no free slot, and it
takes 4 cycles from its odd propose cycle, so each miss behind it waited 5 or
more. In the fifth stall a kind 3 descriptor waited at a place count of 6,
because the waiting walker counted as the seventh place, and S2 lost 10 of the
30 cycles before the stall to it.

The trials
==========

Stall cycles of 30,000 offered, by seed:

.. list-table::
   :header-rows: 1
   :widths: 40 5 5 5 5 5 5 5 5 5 8

   * - Trial
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - Sum
   * - Release 1.0
     - 5
     - 17
     - 6
     - 1
     - 1
     - 3
     - 5
     - 3
     - 13
     - 54
   * - A: walker counted at S2 only below 8 free words
     - 4
     - 17
     - 0
     - 0
     - 0
     - 1
     - 5
     - 2
     - 9
     - 38
   * - A, and no release parked behind a walk
     - 5
     - 18
     - 0
     - 0
     - 1
     - 6
     - 3
     - 10
     - 11
     - 54
   * - A, early write-back at 1 free slot, idle 16 cycles
     - 3
     - 3
     - 0
     - 0
     - 0
     - 1
     - 0
     - 3
     - 3
     - 13
   * - A, early write-back at 2 free slots, idle 16 cycles
     - 3
     - 1
     - 0
     - 0
     - 0
     - 6
     - 0
     - 4
     - 3
     - 17
   * - B: A, early write-back at 2 free slots, idle 4 cycles
     - 0
     - 1
     - 0
     - 0
     - 0
     - 6
     - 0
     - 4
     - 1
     - 12
   * - A, early write-back at 3 free slots, idle 4 cycles
     - 0
     - 8
     - 0
     - 0
     - 0
     - 1
     - 0
     - 4
     - 3
     - 16
   * - B, and no release parked behind a walk
     - 22
     - 5
     - 0
     - 0
     - 0
     - 26
     - 0
     - 6
     - 5
     - 64
   * - C: B, credit returned a cycle earlier
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5
     - 0
     - 3
     - 0
     - 8
   * - C with idle 8 cycles
     - 5
     - 0
     - 0
     - 0
     - 0
     - 5
     - 0
     - 1
     - 2
     - 13
   * - C, and the review's P5 and P6
     - 0
     - 0
     - 0
     - 0
     - 0
     - 17
     - 0
     - 1
     - 1
     - 19
   * - C, and P6 alone
     - 0
     - 0
     - 0
     - 0
     - 0
     - 5
     - 0
     - 3
     - 0
     - 8

C is the change, with the walker's turn after one S2 claim that the review
added (design review, Q1). The RTL of commit f7274de gives the figures of C
on all 17 seeds. Parking less (no release behind a walk, or the review's P5)
made things worse, because releases that no longer park claim release places
ahead of the walker, and the parked walks that pin slots then wait longer.
Taking slots early that had been idle for 16 cycles came too late in a burst.

On seeds 10 to 17, which were not used to choose:

.. list-table::
   :header-rows: 1
   :widths: 40 5 5 5 5 5 5 5 5 8

   * - Trial
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     - 17
     - Sum
   * - Release 1.0
     - 3
     - 2
     - 7
     - 4
     - 7
     - 2
     - 12
     - 0
     - 37
   * - C
     - 0
     - 13
     - 14
     - 0
     - 0
     - 0
     - 9
     - 0
     - 36

The stalls that remain
======================

The stalls that C leaves, on seeds 6 and 8 and on seeds 11, 12 and 16, have
another cause. The output takes one release a cycle and the input brings one
descriptor a cycle, so every cycle in which the output is idle leaves a
release behind for good while the input stays full. The merge chain gives each
slice a fixed share under load, and the backlog gathers in one slice, mostly
slice 3. That slice parks its releases, and the walks that hold them pin 12 to
15 of its 16 slots, so misses wait for a victim (seeds 6, 11 and 12), or a kind
2 descriptor meets a release queue at 7 or 8 places (seed 16). On the held-out
seeds C removes the stalls of release 1.0 where they came from lost S2 cycles
(seeds 10, 13, 14 and 15) and stalls more where the backlog builds (seeds 11
and 12), since a stall is also the only cycle in which the backlog shrinks.
More request credits would only defer these stalls. The README lists them as a
known weakness.

What was not run
================

No seed with configuration packets or with entries that expire during the
measurement. The probes are not part of the repository.
