==============================================
Throughput on out-of-order traffic: still open
==============================================

The requirements ask for one descriptor a cycle into the block. The port run
``ooo_throughput`` (tb/README.rst, Port runs) offers a descriptor and holds
``out_ready`` high in every cycle, with the fragments of 64 datagrams in
progress in random order and long datagrams among them, and fails on any
cycle of its count in which ``in_ready`` is low. The block fails it. This
change mends the two other faults found at the ports (the checks in scan
shift and the output slews) and leaves this one open.

Figures
=======

Runs of ``build/ports/obj/Vfre_port_tb`` built by ``make ports-build`` on the
RTL of commit 3a4357e, whose function is that of commit fea5f4a. Stall
cycles are cycles with ``in_valid`` high and ``in_ready`` low; the traffic
of the last three rows is that of ``ooo_throughput`` with the plusargs given.

.. list-table::
   :header-rows: 1
   :widths: 46 9 9 9 9 18

   * - Traffic
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Count
   * - ``ooo_throughput``: up to 45 pieces, half out of order
     - 538
     - 763
     - 919
     - 1,140
     - 30,000 accepted
   * - ``ooo_throughput_last_first``: up to 16 pieces, all last first
     - 144
     - 123
     - 0
     - 46
     - 20,000 accepted
   * - All in order (``+in_order_percent=100 +reversed_percent=0``)
     - 0
     - 0
     - 0
     - 0
     - 30,000 accepted
   * - Up to 8 pieces (``+max_pieces=8``)
     - 11
     - 31
     - 13
     - 7
     - 30,000 accepted
   * - Up to 16 pieces (``+max_pieces=16``)
     - 145
     - 147
     - 168
     - 188
     - 30,000 accepted

``ooo_throughput`` on seed 1 takes 0.98238 descriptors a cycle, and seed 4
0.96339. The locked bench's workload takes 1.00000 on seed 1 on the same RTL.
Nothing is lost or wrong in any run: every descriptor leaves once with the
model's code.

Cause
=====

A first fragment that arrives after its held fragments releases them all at
once, up to 44 in one walk, while under load the merge chain gives each
slice a fixed share of the output. The slice parks each release that finds
its release queue full as a one-word walk, which takes one of its 32
walk-queue places and pins the window slot of its key (specification,
Parked releases). On this traffic the walk queue fills, S2 stops at the
``walk_reserved`` test, the slice's request credits run out, and decode
holds ``in_ready`` low for the whole block.

The backlog is a property of the traffic. The output takes one release a
cycle, as many as the input brings, so a backlog that a first fragment
creates shrinks only in cycles in which nothing else is due.
``scripts/ooo_backlog.py`` models the traffic (its own generator, not the
bench's) and two blocks that never stall:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 18 18 18

   * - Seed
     - Block backlog, ideal
     - Walks in a slice, fixed shares
     - Keys among them
     - Walks in a slice, most walks first
     - Keys among them
   * - 1
     - 512
     - 188
     - 33
     - 91
     - 22
   * - 2
     - 287
     - 120
     - 23
     - 49
     - 19
   * - 3
     - 323
     - 131
     - 25
     - 47
     - 19
   * - 4
     - 308
     - 140
     - 29
     - 51
     - 20

An ideal block that sends one release a cycle whenever one is due, from one
pool, holds up to 287 to 512 due releases at once. Split over four slices,
the releases that must wait as walks reach 120 to 188 in one slice, of 23
to 33 keys, with fixed shares, and 47 to 91, of 19 to 22 keys, if the output
always served the slice with the most walks first. The design has 32
walk-queue places and 16 window slots a slice, and each parked release holds
a place and a slot because the 64-bit hold word has no room for the key, the
ports or the code.

Changes tried in simulation
===========================

Four changes were built as RTL variants in a scratch folder, run on the four
seeds of both throughput runs and on seed 1 of the workload, and not kept.

.. list-table::
   :header-rows: 1
   :widths: 8 40 24 16 12

   * - Run
     - Change
     - ``ooo_throughput`` stalls, seeds 1 to 4
     - ``..._last_first``
     - Workload seed 1
   * - P1
     - The merge chain serves first the slice whose walk queue is reserved
       to the higher quarter (a 2-bit grade beside each release)
     - 513, 763, 852, 1,024
     - 2, 3, 0, 0
     - 0.99970
   * - P2
     - As P1, but only a grade of three quarters or more counts
     - 162, 459, 518, 620
     - 144, 123, 0, 46
     - 1.00000
   * - P3
     - A walk queue of 64 places (and the window's walk counts widened)
     - 197, 256, 416, 473
     - 144, 123, 0, 46
     - 1.00000
   * - P4
     - P2 and P3 together
     - 8, 77, 15, 425
     - 144, 123, 0, 46
     - 1.00000

None reaches one descriptor a cycle, as the model predicts: more places or a
better share move the stall, and the slots that parked releases pin stop the
rest. P1 also costs the workload 9 stall cycles.

Where the slices wait
=====================

A second set of runs counted, in every cycle of the count window, why each
slice's S2 held a request, and what the walker and the output did. The
counters read the RTL of commit 2f41795 through hierarchical references from
a monitor instantiated beside the design in a scratch copy of the port bench;
the design itself was not changed. Each cell gives the cycles in which S2
held a lookup request that waited for a window slot, then those in which it
waited for a walk-queue place, for slices 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Run
     - S2 waits, slot / walk place, slices 0 to 3
     - Output idle in the window
     - Of those, with releases waiting in a slice
   * - Seed 1
     - 40/0, 72/185, 62/416, 68/772
     - 697
     - 219
   * - Seed 2
     - 60/0, 52/820, 51/709, 61/662
     - 918
     - 251
   * - Seed 3
     - 103/988, 52/201, 44/641, 32/169
     - 989
     - 276
   * - Seed 4
     - 34/148, 131/327, 40/304, 123/1,577
     - 1,259
     - 347
   * - ``..._last_first``, seed 1
     - 36/0, 52/0, 1,080/0, 125/0
     - 191
     - 183

On the long datagrams the walk queue stops S2 most, and with it the input. On
the last-first traffic no walk queue fills: slice 2 waits 1,080 cycles for a
slot, since the walks of held lists pin the slots of their keys. The walker
waited for a release place in 3,559 to 10,829 cycles of a slice's window, so
the merge chain's share, not the walker's pace, sets how fast a backlog
drains. Every cycle in which the output idles while a slice still holds
releases is lost for good, because the input brings one release a cycle.

What a mend needs
=================

More variants of the same scratch RTL bound what a mend must provide. They
are not designs: from Q2 on they keep a full 297-bit key in every walk-queue
entry, and Q2 to Q4 drop the rule that a slot with a walk queued or running
stays resident, so a later release of a key whose slot was reloaded can
leave before a parked first fragment of that key, which the specification's
parking rule forbids. Every run below ended in BENCH PASS apart from the
stall count: nothing was lost and every code was right.

.. list-table::
   :header-rows: 1
   :widths: 8 46 26 20

   * - Run
     - Change from commit 2f41795
     - ``ooo_throughput`` stalls, seeds 1 to 4
     - ``..._last_first``, seed 1
   * - Q1
     - A walk queue of 256 places; walks pin their slots as before
     - 93, 64, 62, 343
     - 144
   * - Q2
     - As Q1, and the walk of a parked release carries its key and pins no
       slot; walks of held lists still pin
     - 0, 0, 0, 98
     - 144
   * - Q3
     - As Q2, and every walk carries its key and pins no slot
     - 0, 0, 0, 0
     - 0
   * - Q3/32
     - Q3 with 32 places
     - 132, 192, 203, 429
     - 0
   * - Q3/64
     - Q3 with 64 places
     - 0, 0, 0, 0
     - 0
   * - Q4
     - Q3/32, and a parked release with code 0 joins the last walk of its
       slot while that walk is queued, has code 0 and the same key and ports
     - 68, 128, 122, 289
     - 0
   * - Q4/64
     - Q4 with 64 places
     - 0, 0, 0, 0
     - 0
   * - Q5/64
     - Q3/64, but a walk topped by a parked first fragment pins its slot
       until it ends, so that the slot's later releases park behind it
     - 0, 0, 0, 0
     - 0

In Q1 the slots stop S2 instead of the walk queue: 963 waits for a slot in
slice 3 on seed 4. In Q2 the remaining stalls of seed 4 are slot waits in
slice 2 (488), behind the walks of held lists. Q3 holds at most 12 to 60
walks in a slice's queue, of 10 to 28 different keys, and its hold stores
keep at least 644 of 1,024 words free. Joining parked releases (Q4) lowers
that peak to 12 to 47 walks, still too many for 32 places. Q5 keeps the
specification's rule that no later release of a key overtakes its parked
first fragment, by pinning the slots of those walks alone: at most 4 slots
of a slice were pinned, and no seed stalled, with up to 63 walks queued.

A mend therefore needs walks that carry their own key and pin no slot, apart
from those that a parked first fragment heads, and room for 64 walks a
slice, with the parked releases of one key joined into one walk to leave a
margin. Even the 28 different keys of Q3's fullest queue are 8,316 bits,
3,031 um2 in scan flops alone (SDFHx1, 0.3645 um2 each), while the routed
slice of release 1.2 has 1,738 um2 left below its 60% limit (cells, taps and
macros 33,297 of 58,392 um2, ``make check-slice-outline``). The keys
therefore have to go into the hold store, whose four banks give 256 bits a
row: a row for the addresses and a word for the identification and the ports
of each walk, read by the walker before the walk's first descriptor. Four
constraints come with that. Walks are queued in runs: in Q4/64, 3 to 8% of a
slice's 220 to 515 walks on seeds 1 and 4 came in the cycle after another,
and five words for each walk do not fit the banks' four writes a cycle
beside S6's pushes, so the key is better copied from its slot a few cycles
after the walk is queued, with the slot pinned until then. A row needs the
same index free in all four banks, while pushes now fill bank 0 first, so
rows need a bank choice that keeps the banks level. And a walker that could
take a walk only once its key is copied would stop for good on a full hold
store, unless every walk that S2 admits had a row reserved. The words of a
walk key must also never refuse a fragment: the locked bench's reference
model expects a fragment held whenever the words that it counts (held,
doubtful and in walks) leave one free, and fails the run on a code 3 there.
A key may therefore take a row only while many words are free, and a walk
that gets no row keeps its slot pinned and takes the key from it, as every
walk does now; that fallback also keeps the walker from waiting on a full
store. That changes the hold store's allocation, the walker, the parking
rules and their model, and it needs the design review of the specification's
rules before its RTL. The item stays open: the README lists it, and
signoff/pending lists the mutant and coverage checks, which judge nothing
while ``ooo_throughput`` fails in the extra bench.
