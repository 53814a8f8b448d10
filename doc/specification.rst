========================
Lander-FRE specification
========================

Lander-FRE holds non-first IP fragments until the first fragment of their
datagram has supplied the L4 ports, and then releases them to conntrack lookup
with the ports attached. There is one engine on the chip. It takes descriptors
from the parser on a 416-bit valid/ready stream and hands each fragment to
lookup on a second stream of the same layout, either at once or after holding
it. Configuration packets travel in-band on the ingress stream.

The block ``fre_top`` is built in ASAP7 from four identical slice partitions
(``fre_slice``, instances ``u_slice0`` in the west to ``u_slice3`` in the east)
and a top. The top hashes each key, steers the descriptor to one slice and
merges the releases of all slices into one stream. Each slice keeps a fragment
table of 256 buckets by 4 ways, a hold store of 1,024 descriptors, a pending
window of in-flight keys in flops, a walker that releases held lists and
parked releases, and an ager that drops stale ones.

Figures that no run has measured yet are marked as estimates. Figures that
depend on the kit's SRAM views are estimates as well, because those views are
typical only. Measured layout figures come from the run record "Trial
placement at 1.36 GHz" in the runs table, and the text says so where they are
used.

Targets
=======

These are the specification's limits. Sign-off checks them at both levels,
and the project's scripts measure the rest.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Limit
   * - Core clock
     - 1.36 GHz for the base revision and 1.41 GHz for the ECO revision
   * - Corners
     - SS (0.63 V, 100 C) for setup and hold, TT and FF for hold, all with
       5% OCV
   * - Uncertainty
     - 3% of the period for setup and 8 ps for hold
   * - Block I/O
     - Input delay 45% of the period on ``in_*``, output delay 40% on
       ``out_*``
   * - Clock tree
     - Insertion delay at most 640 ps to any sink and skew at most 120 ps over
       the sinks of both levels, at every corner
   * - Vt mix
     - SLVT at most 25% of cells
   * - Utilisation
     - 56% in the slices, channels between slices at most 12 um
   * - Static IR drop
     - 3% a rail in total, split into 2% inside a slice and 1% at the top
   * - Latency
     - At most 18 cycles pass-through without contention
   * - Throughput
     - One descriptor a cycle into the block
   * - Size
     - ``PENDING_SLOTS`` planned at 16, accepted from 4 to 24
   * - Test
     - Full scan and clock gating, chains of at most 1,000 flops

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Base
     - ECO revision
   * - ``clk`` period
     - 735.29 ps (1.36 GHz)
     - 709.22 ps (1.41 GHz)
   * - Setup uncertainty
     - 22.06 ps
     - 22.06 ps
   * - Hold uncertainty
     - 8 ps
     - 8 ps
   * - Input delay at ``in_*`` (45%)
     - 330.9 ps
     - 319.1 ps
   * - Output delay at ``out_*`` (40%)
     - 294.1 ps
     - 283.7 ps
   * - ``tb_clk`` period, and both clocks in ``shift``
     - 10 ns
     - 10 ns

The ECO revision keeps the base's setup uncertainty, because both revisions
sign off against the same locked limits. That is 3.1% of the faster period.

There are two modes. In ``func`` the core runs on ``clk`` and the timebase on
``tb_clk``, with ``scan_en`` and ``scan_mode`` low. In ``shift`` both clocks
run at 100 MHz and ``scan_en`` and ``scan_mode`` are high.

``tb_clk`` is the chip's 100 MHz timebase and is asynchronous to ``clk``.
Three signals arrive asynchronously at a domain: the timebase flag at the core,
and the two resets at their own domains. Each is one bit and passes a two-flop
synchroniser, and there is no multi-bit crossing. The paths into the
synchronisers are bounded by one core period
(735.3 ps, and 709.22 ps in the ECO revision, clock latency ignored) and have
no hold check.

Top
===

Ingress
-------

A descriptor passes three registers on its way to a slice:

#. The skid register at the west edge drives ``in_ready`` from a flop.
#. The decode stage recognises configuration packets, computes the steering
   hash and waits until the target slice has a request credit.
#. The spine stage at the middle of the spine drives ``req_data`` to all four
   slices and one ``req_valid`` to each. The S1 register of each slice taps
   it.

A configuration packet waits in decode until all four slices have a credit and
is then sent to all four in the same cycle. Its ``unit_log2`` takes effect in
the cycle the packet leaves decode, and the top derives ``time_now`` from it.
The other settings take effect when the packet reaches each slice's S2.

Steering hash
-------------

The hash is a CRC-10 with the polynomial x^10 + x^9 + x^5 + x^4 + x + 1, an
initial value of 0, no reflection and no final XOR. It runs over the 297 key
bits from the most significant (``ipv6``) to the least (``protocol[0]``)::

   for each key bit b, from bit 296 down to bit 0:
       feedback = crc[9] ^ b
       crc      = {crc[8:0], 1'b0}
       if (feedback) crc = crc ^ 10'h233

``hash[9:8]`` selects the slice and ``hash[7:0]`` the bucket. You can check an
implementation against these keys (IPv4 addresses and identification are
zero-extended, as the parser sends them):

.. list-table::
   :header-rows: 1
   :widths: 70 10 10 10

   * - Key
     - Hash
     - Slice
     - Bucket
   * - All zero
     - 0x000
     - 0
     - 0
   * - IPv4, 192.0.2.1 to 198.51.100.7, identification 0x1234, protocol 17
     - 0x0d5
     - 0
     - 213
   * - IPv6, 2001:db8::1 to 2001:db8::2, identification 0x89abcdef,
       next header 6
     - 0x230
     - 2
     - 48
   * - Protocol 1, all other bits zero
     - 0x233
     - 2
     - 51

Egress
------

Releases are merged by a chain of four merge stages along the spine, one in
front of each slice. Stage s takes one descriptor a cycle from its slice or
from stage s-1, and serves the two in the ratio s to 1 when both have data.
Stage 0 has only its slice. Under full load each slice therefore gets a quarter
of the output. A stage that has data from one side only takes it every cycle.

Each stage captures ``rel_valid`` and ``rel_data`` in a register before any
logic, and the clock gate of that register is enabled by ``rel_valid`` itself.
A capture that is not sent on at once moves into the stage's buffer for its
slice, and the capture register and the buffer together hold at most 4
releases. The chain
side is a head register and a skid register, so the ready signal toward the
west stage comes from a flop. The stage's output is one multiplexer between
these registers, and the next stage or the release FIFO takes it in the same
cycle.

Stage 3 feeds the release FIFO at the east end, 128 entries in eight
``fakeregfile_128x64`` macros. The 389 bits of a release are spread over all
eight, 49 bits in the low bits of each word, so each entry stores 392 bits, of
which 3 are spare in the last macro. The top 15 bits of every word are written
as zero and never read. Behind the FIFO stand the output register, which drives ``out_valid`` and ``out_data``,
and two spare registers. When the FIFO is empty, stage 3 loads the output
register directly, so the FIFO adds no cycle to the pass-through. The FIFO
decides its reads and the bypass from a registered count of the releases
already bound for the output register and its spares, as if lookup took
nothing in that cycle. Its empty and full flags are flops. ``out_ready``
therefore drives only ``out_valid``, the load of the output register, the
spares and that count, and never reaches the macros.

Between the top and each slice both directions use valid and credit, so no
ready signal crosses the spine combinationally. A slice may spend a returning
release credit in the cycle it arrives, so the credit loop takes 4 cycles and
the 4 credits let one slice alone release one descriptor a cycle. The interface
document describes the credit counts.

Timebase
--------

A prescaler in the ``tb_clk`` domain counts 0 to 99 and toggles a flag at each
wrap, once a microsecond. The core synchronises the flag with ``fre_sync``
and counts each change into ``time_us``, a 22-bit register. It registers
``time_now = (time_us >> unit_log2)[6:0]`` and sends it to the slices. At the
longest unit (``unit_log2`` = 15) the seven bits of ``time_now`` are the top
bits of ``time_us``. ``time_now`` therefore wraps cleanly at 128 units for
all units.

Slice
=====

A slice accepts one request a cycle into its pipeline and starts a table
operation every second cycle. Its state lives in three places: the fragment
table in twelve ``fakeram_256x128`` macros, the hold store in four
``fakeram_256x64`` macros and the pending window in flops.

Pending window
--------------

The window has ``PENDING_SLOTS`` slots. A slot owns one table entry from the
miss that loads it until it writes the entry back. While a slot is resident,
the table row is stale for its way, and all requests of that key park on the
slot and are handled against the slot's copy. The slot writes back when it has
been idle for 63 cycles, when the window needs a victim, or when its entry is
freed. While at most two slots are free, a slot that has been idle for 4
cycles writes back as well, so that the next miss finds a free slot instead of
waiting in S2 for a whole write-back. Slots retire in any order.

The free count of that rule is the number of slots that are not resident,
taken from the registers a cycle earlier. The slot that every request claims
at S2 for one cycle, and a hit gives back, counts as taken, and write-backs
in flight are not subtracted, so under hits the rule starts with three
usable slots free and can go on to five. The thresholds of 2 slots and 4
cycles stay the same for every ``PENDING_SLOTS``. This is the same-key filter and
out-of-order release described in the hwtLib documentation, package
hwtLib.amba.axi_comp.lsu, class FifoOutOfOrderReadFiltered.

Each slot counts the requests that hit it between S2 and S5. A slot is pinned
while that count is non-zero or while a walk of its list is queued or running.
A pinned slot is not idle, can't be a victim, and is not written back or
reused.

A write-back takes four cycles, and a new one can start on every odd cycle:

.. list-table::
   :header-rows: 1
   :widths: 15 10 75

   * - Step
     - Cycle
     - Work
   * - Propose
     - Odd
     - The window picks a resident, loaded slot that is not pinned and is due
       to write back. Slots whose entry has been freed go first, then the
       lowest index. The count of free slots that this step reads is
       registered a cycle earlier.
   * - Capture
     - Even
     - If the slot is still not pinned, the write-back register takes its
       bucket, way and copy. Otherwise the write-back is dropped and the slot
       stays.
   * - Write
     - Odd
     - The three words of the way are written, if the slot holds a way.
   * - Leave
     - Even
     - The slot leaves the window at the end of the cycle, unless a request
       or a walk has started to count on it since the capture.

The RAM is written one cycle before the slot leaves the window and the way
mask. A read of the bucket that no longer sees the slot therefore finds the
written entry in the RAM. A request that hits the slot after the capture keeps
it resident. The RAM then holds an older copy, which is never read while the
slot masks its way, and the slot writes back again later.

S2 compares the key against the window as it stands at the start of the
cycle, so a request can find a slot in the cycle that the slot leaves. Such a
hit is turned into a miss in the next cycle. The request waits in S2 for a free
slot and reads the table, where it finds the entry that was just written.

Every miss takes a free way of its bucket for its slot at S5, also when it
creates no entry. This includes an expiry request that finds no entry and a
fragment refused by a full hold store, so that the requests of the same key
behind it can still create the entry in that way. A slot whose copy holds no
valid entry writes back as soon as it is not pinned, which frees the way
again. When the bucket has no free way, the slot gets none, and every fragment
of its key that reaches the slot leaves with code 3 until the slot writes
back.

A miss on a full bucket takes over the way of a resident slot whose copy holds
no valid entry (freed, or never created). The freed slot then writes nothing
back, unless its write-back was captured in the cycle of the takeover. It then
writes its invalid copy into the way, which the new owner masks until its own
write-back. Fragments that still hit the freed slot leave with code 3. A miss
takes over only when the bucket has no free way, and then the freed way with
the lowest number.

The takeover is required. Requests are applied in S2 order (see Entry update
and outcomes), and a freed entry leaves its way free, so a miss behind the
update that frees an entry must find a way. At its way select the freed way is
either free in the row that it read, when the freed slot wrote back and left
before the read, or masked by the freed slot, which is then still resident. A
slot leaves the window only at the end of an even cycle, and way select falls
in the even cycle after the odd one in which the mask is taken. The takeover
gives the miss the way in the second case.

An entry that completes or expires is freed in its slot's copy, but the slot
stays pinned until the walk of its held fragments has ended. A fragment that
hits the slot in that time finds no valid entry and starts a new one in the
same slot and way, with its own stamp and its own hold list. A non-first
fragment is therefore held, and a first fragment leaves with code 0 and its
own ports. The walk that is running is not affected, because it took its list,
code and ports when it was queued.

Fragment table
--------------

Way w of a bucket lies in macros 3w, 3w+1 and 3w+2, one 128-bit word in each,
and no two ways share a macro. Because the macros have no write mask, a
write-back writes all three words of the way. A parity flop gives reads the
even cycles and write-backs the odd ones, which keeps a read and a write off the
same macro.
The macro outputs are valid for one cycle only.

With the four hit bits and the non-key fields, S4 registers a mask of the
bucket's ways that resident slots hold, taken in the cycle after the read. Way
select in S5 treats a masked way as neither free nor a hit, so a miss never
loads or takes a way that a slot holds, apart from the takeover of a freed
entry's way described under Pending window. This mask covers every way that a slot
held when the row was read, because a slot that left the window before S4 had
written the RAM before the read. It also covers every way that a slot holds at
way select, because a slot gets a way only in the load cycle of a miss in S5,
and that comes before the mask of the next miss is taken.

A miss normally can't find its own key on a masked way, since S2 would have
found the slot that holds it. The exception is a way taken over from a freed
entry, whose RAM words can keep the old key until the new owner writes back. A
fragment of the old key that misses in that time finds no entry of its own in
the row and is handled as a new key.

Hold store and walker
---------------------

The hold store keeps 1,024 descriptors of 64 bits in four banks of 256. The
held fragments of an entry form a stack. A push writes one word that links to
the previous top, and the bottom word links to itself, which ends the walk,
since a 10-bit link has no null code.

Each bank keeps a bitmap of its free words and offers one of them from a
register. The offered word is the lowest free one, found by an exact two-level
priority encode (16 groups of 16 words), so the store is full only when no
word at all is free. A push takes the offered word of a bank that the walker is
not reading in that cycle. When only the walker's bank has a free word, the
push takes it and the walker waits a cycle. A word that the walker pops is
offered again a few cycles later. The bitmap has no reset. The slice's clear
after reset frees every word, 256 cycles at one word of each bank a cycle.

One walker per slice pops one word every second cycle. It reads the word in one
cycle and writes the release to the release queue two cycles later, and it
starts the next walk from idle. Walks are served one at a time, in the order
they were queued.

The walk queue holds 32 walks. Each entry carries the slot, the list top, the
release code and the ports, which S5 decides in the update that starts the
walk. The entry's ``held`` flag is cleared in the same update, so the next
fragment to be held starts a new list. The walk then runs from its own copy,
whatever later happens to the entry. Only the key is taken from the slot, whose
key register can't change while the walk pins it.

A slot can have more than one walk queued. When a request must start a walk
for a slot whose earlier walk has not ended, the new walk is queued behind it
with its own list, code and ports, and S5 does not wait. The slot counts its
walks in 6 bits and stays pinned until the last one has ended. Because walks
run in queue order, the lists of one slot are released in the order their
walks were queued.

Release queue
-------------

The release queue holds 8 releases in flops and feeds the S7 register, which
drives ``rel_valid`` for one cycle a release while the slice holds a release
credit. It has two writers, S6 and the walker, and both can write in the same
cycle. The S6 release then takes the place ahead of the walker's. When the
queue is empty, a release goes from its writer straight into the S7 register,
if a credit is available.

The queue takes a write in the cycle that its head leaves, so a full queue
still moves one release a cycle while credits return. The places in use are
the queued releases, the releases at S6 and the walker pops in flight.
``release_pending`` counts them, but it takes an S5 claim from the S6 register
one cycle late, so every threshold tests ``release_pending`` plus the claim
that S6 holds. That sum comes from flops alone and is called the place count
below. Three writers claim places, and each leaves room for the ones ahead of
it, so the count never passes 8:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Claim
     - Taken while the count is
     - Otherwise
   * - A release of a fragment, at the S5 apply
     - below 8
     - The release is parked.
   * - A descriptor of kind 2 or 3 leaving S2, or a fragment leaving S2
       while fewer than 8 hold words are free
     - below 7, with a waiting walker counted as one more place while
       fewer than 8 hold words are free, and after an S2 claim that the
       walker waited behind, until it pops
     - The request waits in S2.
   * - A walker pop, when it starts
     - below 6
     - The walker waits.

In one cycle the claims reach at most 8 (7 and S5, 6 and S5 and S2, 5 and
all three), so S5 decides from the place count alone, without the claims of
the same cycle. A fragment that claimed its place at S2 and is then held gives
the place back from S6. Neither writer ever finds the queue full.

S2 yields to the walker while fewer than 8 hold words are free. Without that,
a slice that is low on hold words, in which every fragment claims at S2 and S5
claims nothing, could keep the count at 6 and 7 with one credit every few
cycles, and the walker, which needs fewer than 6, would never pop. The held
lists and timeout walks that free words would then never run, and fragments
that must be held would leave with code 3 for as long as S2 had work.

With 8 or more words free, S2 claims only for kinds 2 and 3, and it yields
only once for each pop. A claim that a waiting walker waited behind sets a
turn flop, and until the walker pops, S2 counts it as a place. A kind 2 or 3
descriptor that meets a waiting walker therefore claims at once, and the next
one waits for the walker. Yielding every time cost a kind 3 descriptor 8
cycles in S2 on the workload while six releases were queued, and with them
the slice's request credits (see Request credits). Not yielding at all would
let kinds 2 and 3, alternating with forwarded fragments, hold the count at 6
and 7 for as long as they come, since S5 would then never meet a full queue,
park, and fill the walk queue.

Parked releases
---------------

When the release queue has no free place, S5 doesn't wait. It parks the
release in the hold store, and a walk sends it on when there is room. A
fragment therefore leaves S2 without a release place while the hold store has
at least 8 free words, and a slice whose releases come faster than the merge
chain takes them keeps accepting requests until its walk queue is reserved in
full or parked walks pin the slots that misses need (Request credits). The
backlog waits in the hold store instead of in the input FIFO.

A parked release takes the hold word on offer, as a held fragment does. S6
writes the word with the fragment's handle, offset, length and ``mf``, and S5
queues a walk of that word with the code and ports of the release. The walker
then releases it with the key of its slot and ``kind`` 0, which is exactly the
descriptor that S6 would have sent. The walk pins the slot, so the key stays
in its register until the word has left.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Release
     - Parked
   * - A forwarded fragment, a fragment of a poisoned entry, and a fragment
       that leaves with code 3 because its bucket is full
     - On a walk of its own word
   * - A first fragment or a poisoning fragment whose update starts the walk
       of the entry's list
     - On top of that list, so the one walk releases it first
   * - Held fragments of a walk, with any code
     - Never. They are in the hold store already, and the walker waits for
       a place.
   * - A descriptor of kind 2 or 3
     - Never. It has no slot to keep its key, and its kind doesn't fit the
       word, so it claims a place at S2.
   * - A fragment that leaves with code 3 because the hold store is full
     - Never. This happens only with fewer than 8 words free, when the
       fragment has claimed its place at S2.

An expiry request releases nothing of its own, and its walk waits like any
other.

A parked word on top of a list carries the ports of its own release, and the
walk takes them from it. Held fragments of a walk with code 1 or 2 carry zero
ports, which are the entry's, so the walker clears its ports after the first
word of such a walk. The only such walk whose first word has ports is that of
a first fragment which poisons an entry with held fragments.

A release of a slot that has a walk queued or running is parked as well, even
when the queue has a free place, and it leaves after that walk. No later
release of a fragment of the key can therefore overtake a parked first
fragment. A descriptor of kind 2 or 3 with the same key claims its place at
S2 and may pass it, which the interface leaves free. The slot's
walking bit (a walk counted, or a walk push in the cycle) is registered at the
S4 to S5 edge together with the slot view. A walk that S5 queues for the same
slot in that cycle is forwarded into the bit, as the written copy is into the
view. A walk that ends in the meantime leaves the bit set, and the release
then parks although it need not. The park decision is therefore one gate
after the entry update's release, on a full flag and a walking bit that both
come from flops.

Each request reserves one walk-queue place at S2, as before, and that place
also covers a parked release, because one update queues at most one walk. In
the same way an update takes at most one hold word, for a push or a park.

The hold store counts its free words in 11 bits. The count falls by one at
each push from S6, a cycle after the S5 take, and rises by one for each word
that the walker pops, in the cycle its data is out. The clear after reset
counts it up by 4 in each of its 256 cycles, so it reads 1,024 when credits
are first granted. A flag registered from the next count shows fewer than 8
free words.

When a request leaves S2, the flag misses at most 5 takes: those of the S5
applies in the cycle before, the same cycle and the two after, and the
request's own, which comes 2 cycles after it leaves S2 for a hit and 3 for a
miss. One S5 apply happens per cycle at most. A word that the walker pops
counts as free at once, but reaches its bank's offer 3 edges after the pop,
which is before any request that the flag admitted on it applies. A threshold
of 8 therefore leaves a word for every release that must park, with 3 to
spare.

Below 8 free words the slice falls back to a reservation at S2. A fragment
then leaves S2 only with a release place claimed, and for a hit only when its
slot has no walk queued or running and no other request between S2 and S5, so
that its release never parks. The slot check is built from the registered
one-hot match and per-slot bits of the window, and is registered itself, so a
fallback fragment spends at least one more cycle in S2. It still holds a
cycle later, because only requests already past S2 can queue a walk for the
slot, and those count on it. The request carries a ``placed`` bit from S2 to
S6, which keeps S5 from claiming or parking for it. The fallback starts only
when more than 1,016 words are in use.

Parking keeps the slice moving. A park pins a slot and takes a walk-queue
place, so S5 can park only until the walk queue is full or every resident key
has a walk, and then S2 waits and S5 has nothing to claim. A miss that waits
in S2 for a victim holds no release place, because S2 claims only as it
advances, and the at most 2 requests past S2 apply without waiting. The
walker then waits only for places that credits free, and credits depend on
``out_ready`` alone. Each walk therefore ends, its slot unpins and writes
back, and the miss gets its victim. In normal operation S5 claims ahead of
the walker, and S2 claims ahead of it once for each pop. A parked release, a
held list or a timeout walk therefore gets a place only once the count falls
below 6, which S5's claims put off, and newer releases of other keys pass it.
That order is free. Every such walk still starts, because S2 passes a waiting
walker at most once, and S5 stops claiming once parks have filled the walk
queue or pinned every slot.

A slice stops taking requests at S2 in these cases only:

- a lookup request finds the walk queue reserved in full (32 places),
- a miss finds no slot free and no slot that can be a victim,
- a descriptor of kind 2 or 3 finds no release place (the place count at 7
  or more, or with fewer than 8 hold words free, at 6 or more with the walker
  waiting),
- with fewer than 8 hold words free, a fragment finds no release place, or
  its slot has a walk or another request.

The input FIFO then fills behind S2 and request credits stop.

A release parked at the S5 apply of edge 9 moves as follows, when the walker
is idle and the walk is the only one queued:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Work
   * - 9
     - S5 takes the hold word on offer. The S6 register takes the word, and
       the walk push register takes the slot, the word as the list top, the
       code and the ports.
   * - 10
     - The word is written to its bank, and the walk enters the walk queue.
   * - 11
     - The walker loads the walk.
   * - 12
     - The walker reads the word, if fewer than 6 places are counted and no
       push uses that bank in the cycle.
   * - 13
     - The walker's release register takes the descriptor, with the key of
       the slot.
   * - 14
     - The release enters the release queue, or the S7 register when the
       queue is empty and a credit is held.

A parked release therefore reaches S7 at least 4 cycles later than it would
have from S6. A one-word walk keeps the walker for 3 cycles, since the next
walk starts from idle, or 4 when its read meets a push on the same bank.
Parked words gather in bank 0, which the bank choice prefers, so a push and
the first read of a walk meet there more often than elsewhere.

Ager
----

The ager sweeps buckets 0 to 255 in turn, one table read per granted even
cycle. It is granted all idle even cycles and at least one even cycle in 16,
whatever the load. A row read gives it the non-key fields of the four ways, from
which it finds the expired ones among the ways that no resident slot holds. S4
registers no keys, so the ager then reads the row again for the key of each
expired way, and its expiry request takes the S1 register ahead of the queued
requests. The rule itself is given under Ageing below.

Slice pipeline cycle by cycle
-----------------------------

The table counts edges from the one at which ``in_*`` transfers (edge 0), for a
miss in slice 0 that waits for its table cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Edge
     - Stage
     - Work
   * - 0
     - Skid
     - The top's skid register takes the descriptor.
   * - 1
     - Decode
     - Hash, slice select and configuration decode. The descriptor waits
       here for a request credit.
   * - 2
     - Spine
     - The spine register drives ``req_valid`` and ``req_data``.
   * - 3
     - S1
     - The S1 register, which is the head of the input FIFO (8 entries),
       takes the request when the FIFO is empty and the head is free.
       Otherwise the request queues. An expiry request from the ager takes
       the head ahead of the queue. In the next cycle the head's key is
       compared with all resident slots.
   * - 4
     - S2
     - The compare result is registered as a one-hot match, so the next
       request sees a slot allocated for this one, and the slot's in-flight
       count is raised. A configuration request updates ``timeout``,
       ``ager_enable`` and ``overlap_enable`` here.
   * - 5
     - Wait
     - A miss whose table read would fall on an odd cycle waits in S2 for one
       cycle. Requests behind it wait too, to keep the S2 order at S5.
   * - 6
     - S3
     - On an even edge the twelve table macros take the bucket address. A
       hit on a resident slot reads nothing. The ager reads in even cycles
       that no miss takes, and in its reserved one.
   * - 7
     - S4
     - Four full-key compares run on the macro outputs. The four hit bits
       and the 87 non-key bits of each way are registered, with the mask of
       the ways that resident slots hold.
   * - 8
     - S5, load
     - A miss only. Way select, with the ways of resident slots masked,
       loads the slot from the selected way or starts a new entry. Because a
       miss holds S5 for two cycles, nothing enters S3 at edge 7.
   * - 9
     - S5, apply
     - One read-modify-write of the slot's copy: bytes outstanding, overlap
       check, completion, and the hold, release or park decision. A release
       claims a place in the release queue, or else takes a hold word and a
       walk. The in-flight count is lowered, and the S6 register takes the
       result.
   * - 10
     - S7
     - In the cycle before this edge, S6 pushes a held fragment or a parked
       release to the hold store, queues a walk or passes the release to the
       release queue, and the walker pops in parallel. The release register
       at the spine edge (S7) then drives ``rel_valid`` and ``rel_data``
       while the slice holds a release credit.
   * - 11
     - Merge 0
     - Stage 0 captures the release.
   * - 12 to 14
     - Merge 1 to 3
     - The head register of one merge stage a cycle, to the east end.
   * - 15
     - Output
     - The output register drives ``out_valid``. The transfer on ``out_*``
       happens at edge 16.

A window hit skips the wait and the load cycle, and a miss on its table cycle
skips the wait. Write-backs use the odd cycles between reads.

A request leaves S2 only with a place reserved in the walk queue, so nothing
after S2 ever stalls and S4's register is always free when a read starts. A
fragment needs no release place, because S5 parks a release that finds none.
When the release queue is full, releases are parked and requests go on. The
cases in which requests wait in S2 are listed under Parked releases. Nothing
is lost, because each stage holds its request until the next one takes it.

Formats
=======

Descriptor
----------

The ingress and egress streams share one layout (``fre_desc_t``):

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Content
   * - ``kind``
     - 415:414
     - 0 fragment, 1 configuration, 2 and 3 reserved
   * - ``key.ipv6``
     - 413
     - 1 for an IPv6 key
   * - ``key.source``
     - 412:285
     - Source address, IPv4 zero-extended
   * - ``key.destination``
     - 284:157
     - Destination address, IPv4 zero-extended
   * - ``key.ident``
     - 156:125
     - Fragment identification, 16 bits used for IPv4
   * - ``key.protocol``
     - 124:117
     - Protocol or next header
   * - ``handle``
     - 116:93
     - Buffer handle
   * - ``offset``
     - 92:80
     - Fragment offset in units of 8 bytes
   * - ``length``
     - 79:64
     - Payload bytes
   * - ``mf``
     - 63
     - More fragments
   * - ``ports``
     - 62:31
     - L4 ports, valid on first fragments at ingress and on forwarded
       releases at egress
   * - ``code``
     - 30:27
     - Release code at egress: 0 forwarded, 1 dropped by timeout, 2 dropped
       by overlap, 3 no entry
   * - ``reserved``
     - 26:0
     - Zero at egress

The 297 key bits (413:117) are compared as one opaque value, in which the
``ipv6`` bit keeps IPv4 and IPv6 keys apart. A fragment is first when
``offset`` is 0 and last when ``mf`` is 0. A descriptor can be both. Its end
is ``offset * 8 + length``, an unsigned value of up to 131,063. At ingress
``code`` and ``reserved`` are ignored.

Configuration
-------------

A configuration packet (``kind`` 1) carries its settings in ``key.source``
(``fre_config_t``). All other fields of the packet are ignored.

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 12 40

   * - Field
     - Source bits
     - Descriptor bits
     - Reset
     - Meaning
   * - ``timeout``
     - 6:0
     - 291:285
     - 30
     - Age limit in units. 0 reads as 1 and values above 120 read as 120.
   * - ``unit_log2``
     - 11:8
     - 296:293
     - 10
     - The unit is 2^unit_log2 microseconds (1.024 ms at reset).
   * - ``ager_enable``
     - 12
     - 297
     - 1
     - Entries expire only while it is 1.
   * - ``overlap_enable``
     - 13
     - 298
     - 1
     - The overlap check poisons entries only while it is 1.

Source bits 7 and 127:14 are ignored. A packet is handled in stream order, so
descriptors accepted after it see the new settings and those accepted before
it the old ones. It produces no release.

Table entry
-----------

An entry (``fre_entry_t``) is exactly 384 bits. Way w stores bits 383:256 in
macro 3w, bits 255:128 in macro 3w+1 and bits 127:0 in macro 3w+2. A cleared
row reads as zero, which is an invalid entry.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Field
     - Bits
     - Macro
     - Content
   * - ``valid``
     - 383
     - 3w
     - Entry in use
   * - ``key.ipv6``
     - 382
     - 3w
     -
   * - ``key.source[127:2]``
     - 381:256
     - 3w
     -
   * - ``key.source[1:0]``
     - 255:254
     - 3w+1
     -
   * - ``key.destination[127:2]``
     - 253:128
     - 3w+1
     -
   * - ``key.destination[1:0]``
     - 127:126
     - 3w+2
     -
   * - ``key.ident``
     - 125:94
     - 3w+2
     -
   * - ``key.protocol``
     - 93:86
     - 3w+2
     -
   * - ``ports``
     - 85:54
     - 3w+2
     - Ports of the first fragment, zero until it is seen
   * - ``first_seen``
     - 53
     - 3w+2
     - The first fragment has been applied and the ports are known
   * - ``last_seen``
     - 52
     - 3w+2
     - The last fragment has been applied and ``total`` is valid
   * - ``poison``
     - 51
     - 3w+2
     - The overlap check has failed
   * - ``top``
     - 50:41
     - 3w+2
     - Hold-store address of the newest held fragment
   * - ``held``
     - 40
     - 3w+2
     - The hold list is not empty
   * - ``outstanding``
     - 39:23
     - 3w+2
     - Bytes outstanding, signed
   * - ``total``
     - 22:7
     - 3w+2
     - Datagram length, the end of the last fragment
   * - ``stamp``
     - 6:0
     - 3w+2
     - ``time_now`` when the entry was created, never refreshed

The 87 non-key bits that S4 registers for each way are ``valid`` and bits 85:0.
The key is not registered, because a way that hits holds the request's key.

Hold-store word
---------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Content
   * - ``handle``
     - 63:40
     - As received
   * - ``offset``
     - 39:27
     - As received
   * - ``length``
     - 26:11
     - As received
   * - ``mf``
     - 10
     - As received
   * - ``next``
     - 9:0
     - Address of the word below, ``{bank[1:0], index[7:0]}``. The bottom
       word holds its own address.

A held fragment leaves with the key of its entry, ``kind`` 0, the fields of its
word, and the code and ports of its walk.

Entry update and outcomes
=========================

Within a slice, requests are applied in their S2 order. Let F be a fragment of
key K and E the entry of K, in the window or the table.

When K has no valid entry, the slice allocates a free way of the bucket. If
the bucket has no free way, F leaves at once with code 3 and all fields as
received. The same holds when F would have to be held (it is not first and
poisons nothing) and the hold store has no free word, and then no entry is
created. A new entry starts with ``valid`` set, the key, ``stamp`` set to
``time_now`` and all other fields zero. F is then applied to it as below.

#. If E is poisoned, F leaves with code 2 and E's ports. E is not changed.
#. The slice computes the new byte count without wrapping (19 bits signed are
   enough)::

      new = outstanding + (F last ? end : 0) - length

   While ``overlap_enable`` is set, F poisons E when any of these holds:

   a. F is first and E has seen the first fragment.
   b. F is last and E has seen the last fragment.
   c. F ends past 65,535.
   d. E has seen the last fragment and F ends past ``total``. After a first
      fragment of bytes 0 to 1,480 and a last one of 3,000 to 4,000, a
      fragment of 3,504 to 4,304 poisons the entry by this rule.
   e. The total is known (E has seen the last fragment, or F is last) and
      ``new`` is below 0. This catches a last fragment whose total is below
      the bytes already received, and bytes received beyond the total.
   f. The total is not known and ``new`` is below -65,535, which means more
      than 65,535 bytes have been received before the last fragment. After a
      first fragment of 1,024 bytes, the 63rd copy of a second 1,024-byte
      fragment takes the count to -65,536 and poisons the entry.

   On poison E's ``poison`` flag is set and nothing else is updated. F leaves
   with code 2, carrying its own ports if it is first and E's ports otherwise.
   If E holds fragments, a walk releases them all with code 2 and E's ports.
   E stays until it ages out.
#. Otherwise ``outstanding`` takes ``new``, ``first_seen`` and ``last_seen``
   are set by a first and a last fragment, ``total`` takes F's end if F is
   last, and ``ports`` takes F's ports if F is first.

   * A first fragment leaves with code 0 and its own ports. If E holds
     fragments, a walk releases them with code 0 and F's ports.
   * A non-first fragment after the first leaves with code 0 and E's ports.
   * A non-first fragment before the first is pushed on E's hold list. If no
     hold word is free, F leaves with code 3 and all fields as received,
     and E keeps its state from before F.
#. When ``first_seen`` and ``last_seen`` are set and ``outstanding`` is 0
   after the update, E completes and is freed in the same update. Its held
   fragments are walked first as in rule 3, and the slot stays until the walk
   has ended.
#. A fragment that arrives while its entry's list is being walked is handled
   by the same rules and is never added to that list. While the entry is
   valid, the fragment leaves directly, since the first fragment or the
   poison is already set. After completion or expiry the entry has been freed,
   and the fragment starts a new entry with its own list, in the same slot
   while the walk pins it (see Pending window). A non-first fragment is then
   held.

With ``overlap_enable`` clear, no rule poisons an entry. ``outstanding`` then
keeps the low 17 bits of ``new`` and ``total`` the low 16 bits of F's end, and
completion tests the stored value. A datagram whose count has wrapped can thus
complete early, or never complete and age out.

Apart from a first fragment that poisons its entry, codes 1 and 2 carry E's
ports, which are zero while the first fragment hasn't been seen. Since an entry
holds fragments only before its first fragment, a timeout release always
carries zero ports. Code 3 carries all fields as
received, the ports included.

Reserved kinds 2 and 3 are steered like fragments, leave through their slice
at once with code 3 and all other fields as received, and touch no state.

Within a datagram the first fragment leaves before every fragment held for it.
The lists of one key leave in the order their walks were queued, so a
fragment held in a new entry leaves after every fragment of the walk that
freed the old one. All other order is free: between datagrams, between slices,
among held fragments (a walk releases them newest first), and between a walk
and the fragments of its key that leave directly.

Parking keeps these rules. A parked first fragment goes on top of the list
that it releases, and a release of a slot whose walk is queued or running is
parked behind that walk. A fragment that reaches S5 while a walk of its slot
is queued or running therefore leaves after that walk, although the interface
leaves that order free. Parking lets a release of one key pass a parked
release of another key in the same slice, which is free as before.

Balanced hole and overlap
-------------------------

The check counts bytes. It can't see a hole that an overlap of the same size
balances. For example, a datagram of 5,920 bytes in four pieces of 1,480 bytes
completes when the first, the second twice and the last arrive, and the third
never does. The entry completes, all its fragments are forwarded with code 0,
and lookup's own checks must catch the datagram. This holds whether the repeated
fragment comes before or after the last one.

Ageing
======

An entry is expired when ``ager_enable`` is set and
``(time_now - stamp) mod 128 >= timeout``. Only the ager expires entries. A
fragment that meets an entry that is expired but not yet swept is applied to it
normally.

An expiry request meets the window compare in S2 like any request. It finds the
slot if K is resident and is loaded into a slot otherwise. Like any miss it
takes a free way for its slot, but it creates no entry. In S5 it acts only
when the entry it meets is valid and still expired, since the entry may have
completed or been replaced after the row was read. It then frees the entry
and, if the entry holds fragments, queues a walk that releases them with
code 1. An expiry request produces no release of its
own.

The ager skips every way that a resident slot holds, to avoid matching the
table's stale key of that way against a slot that now holds another key. The
slot writes back after 63 idle cycles, as a victim, when its entry is freed,
or after 4 idle cycles while at most two slots are free, and a later sweep
then finds the entry. An expiry request can still hit a slot
when its key was loaded into the slot after the ager read the row. It is then
judged against the slot's copy, which S5 checks for expiry again. Note that a
key that receives a fragment at least once every 63 cycles can keep its slot,
and its entry is then not swept until that traffic pauses. The bounds on
finding an expired entry in this section and under Sizes and margins hold only
for entries that no resident slot holds.

Whenever the age rule changes (a new ``timeout``, ``unit_log2`` or
``ager_enable``), existing stamps are judged by the new rule. A new
``unit_log2`` takes effect for the whole block when the packet leaves the top's
decode stage. The new ``timeout``, ``ager_enable`` and ``overlap_enable`` take
effect a few cycles later, when the packet reaches each slice's S2. A change of
unit moves ``time_now`` at once, so the age of an existing entry jumps, and
between the two points an age in the new unit is judged against the old
timeout. An entry can look older or younger than it is for those cycles. Entries
that exist during a unit change may therefore expire early or late, once. The
specification leaves that outcome open, and either is correct. Fragments still
queued in a slice may be stamped in the new unit. After the change, each entry
expires no later than one timeout, in the new unit, plus one sweep.

With ``ager_enable`` clear nothing expires. Held fragments then stay until
their first fragment arrives, their entry is poisoned or the core is reset, and
entries that never complete keep their ways.

Hazards
=======

Each row gives a case in which requests meet and what the design does.

Window
------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A request right behind its own key
     - It hits the slot allocated one cycle before and sees its update,
       because each change to a slot's copy is one read-modify-write in S5,
       in request order.
   * - A miss on a bucket whose way a resident slot holds
     - The way is masked at way select, neither free nor a hit. A matching
       key on it belongs to the slot that holds the way, which S2 has
       already found, or to a freed entry whose way was taken over.
   * - A read of a bucket around a write-back of one of its slots
     - The slot leaves the mask only after its write has reached the RAM,
       and S4 takes the mask in the cycle after the read. A read that came
       before the write therefore still sees the way masked at way select.
   * - A slot chosen for write-back while a request that hit it is between
       S2 and S5, or while its walk is queued
     - The slot is pinned. A hit before the capture drops the write-back. A
       hit after it lets the older copy be written, and the slot stays.
   * - A request finds its slot at S2 in the cycle the slot leaves
     - The hit becomes a miss in the next cycle. The request takes a free
       slot and reads the entry from the table.
   * - A miss on a full bucket while a slot holds a freed entry of it
     - The miss takes over that slot's way. Later hits on the freed slot
       leave with code 3.
   * - A miss when no slot can be a victim
     - The miss waits in S2. The input FIFO fills and request credits stop.
       The wait ends as pinned slots drain.
   * - An expiry request and a fragment of the same key
     - They apply in S2 order.

Table
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A read and a write-back on one macro
     - Never in one cycle. Reads use even cycles and write-backs odd ones.
   * - Backpressure between a table read and its capture
     - None occurs. A request leaves S2 only with its walk-queue place
       reserved, and S5 parks a release that finds no place, so the macro
       outputs are always captured in the cycle after the read.
   * - A fifth key on a bucket with four valid entries
     - The fragment leaves with code 3.
   * - A new key on a bucket while one of its ways is being freed
     - A request behind the freeing update in S2 order gets the way, by
       takeover while the freed slot is resident. A request ahead of it
       finds the bucket full and leaves with code 3. For a completion the
       stream order decides, and for an expiry, whose place among the
       requests the ports don't show, either outcome is correct.
   * - The table after reset
     - The slice writes zero to all 256 rows, and frees every hold-store
       word, before it grants request credits.

Ager and expiry
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Steady misses leave no idle even cycle
     - The ager still gets one even cycle in 16, and its expiry requests pass
       the input FIFO, so a full table recovers.
   * - An entry ages past the 7-bit stamp
     - The timeout is clamped to 120 and a sweep fits before the wrap, within
       the limits given under Sizes and margins. An entry found too late
       looks young and expires one wrap (128 units) later, still with
       code 1.
   * - The swept way belongs to a resident slot
     - The ager skips the way, and a later sweep after the write-back finds
       the entry.
   * - The key is loaded into a slot between the row read and S2
     - The expiry request hits the slot and is judged against the slot's
       copy. S5 checks the copy for expiry again.
   * - An expiry request holds the S1 register while 8 requests are queued
     - The input FIFO is full and is not written. The top holds no credit
       for that slice, so no request is lost.
   * - The entry is freed, completed or renewed between the read and S5
     - The expiry request does nothing.
   * - The expiry request misses the window and the way no longer holds K
     - The request creates no entry. The free way that it took for its slot
       is freed again when the slot writes back.

Walker and hold store
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A fragment arrives while its entry's list is walked
     - It is never pushed on that list. It leaves directly while the entry
       is valid, and starts a new entry with its own list once the entry has
       been freed.
   * - Two lists to walk, one of them long
     - Walks run in queue order. A slot with a walk queued or running is
       pinned and keeps its walk.
   * - A second walk for a slot whose walk has not ended
     - It is queued behind the first with its own list, code and ports. The
       slot stays pinned until both have ended.
   * - S6 and the walker release in the same cycle
     - The S6 release takes the place ahead in the release queue.
   * - A push or a park and a pop on one bank
     - The push takes a free word in another bank. If only the walker's bank
       has one, the push takes it and the pop waits a cycle.
   * - The hold store is full
     - A fragment that would be held leaves with code 3 and the entry is not
       changed. The store is full only when no word is free, and parked
       words count as taken. A word that the walker has just popped may still
       count as taken for a few cycles.
   * - The release queue is full
     - Releases of fragments are parked and the walker waits. Requests go
       on, apart from the last two cases of this table. Nothing is lost.
   * - A first fragment releases a held list while the release queue is full
     - The first fragment is parked on top of its list, and the walk
       releases it before every held fragment.
   * - A release of a key whose slot has a walk queued or running, with a
       place free
     - It is parked behind that walk and leaves after it.
   * - Parked releases fill the walk queue
     - Requests wait in S2 for a walk-queue place. The walker frees a place
       with each walk that it starts.
   * - Fewer than 8 hold words are free
     - Fragments claim their release place at S2 and wait there for one, as
       descriptors of kind 2 and 3 always do. A fragment whose slot has a
       walk queued or running, or another request between S2 and S5, waits
       until they have passed.
   * - The walker waits for a place while S2 has claims to make
     - S2 counts a waiting walker as one more place while fewer than 8 hold
       words are free, and otherwise after one claim that the walker waited
       behind. The walker gets the next place that frees below 6, and the
       held lists and timeout walks that free hold words keep running.
   * - A walk of a slot ends between the S4 to S5 edge and the S5 apply of
       its next release
     - The registered walking bit still shows the walk, and the release is
       parked behind nothing. It leaves a few cycles later, in order.

Merge chain and release FIFO
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Several slices release in one cycle
     - Stage s takes from the chain and its slice in the ratio s to 1.
       Order between slices is free.
   * - Lookup holds ``out_ready`` low
     - The release FIFO fills, then the merge stages and their buffers, then
       each slice's release queue. The slice then parks its releases until
       its walk queue is full, and S2 and the input FIFO fill after that. The
       top stops sending requests, decode waits and ``in_ready`` falls.
       Nothing is lost.
   * - The release FIFO is empty
     - Stage 3 loads the output register directly.
   * - The top leaves reset before the slices
     - The top's buffers are empty and each slice's release credits reset to
       the buffer depth. The two counts agree.

Resets
======

Each reset has its own synchroniser, in which both assertion and release are
synchronous. No asynchronous edge reaches a flop that drives a port. Core
logic uses synchronous reset because ASAP7 scan flops have no asynchronous
reset. The synchronisers' flops are scan flops on the chains like any other,
so in test the reset comes from the second stage, which a pattern can load,
and ``rst_n`` reaches only the first stage's D pin. No mode bypasses them.

The core reset runs through a chain of registers. Counted from the first
``clk`` edge that samples ``rst_n`` low (edge R):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Event
   * - R+1
     - The synchroniser output (``rst_port_n``) falls.
   * - R+2
     - The port flops clear: ``in_ready``, ``out_valid``, and the top's
       ``req_valid`` and ``rel_credit``. ``rst_core_n`` falls in eight
       copies, one for each unit of the top, and the first of two slice-reset
       flops for each slice captures the reset.
   * - R+3
     - The rest of the top resets. The second slice-reset flop drives the
       slice's ``rst_n`` low.
   * - R+5
     - The slice logic resets, one edge after the slice has captured
       ``rst_n`` in four flops, one for each group of units.

Release follows the same chain, so the port flops leave reset one cycle before
the top's core and the slices two cycles after it. ``in_ready`` can rise one
cycle before the core runs, and the first transfer lands on the first edge at
which the core runs. The top's skid and decode then accept descriptors and
hold them until the slices grant credits. After its reset each slice clears
its 256 table rows and frees the words of its hold store, one row and one word
of each bank a cycle, and then grants 8 request credits.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears all core state. Held and parked fragments and entries are lost
       and nothing is released for them. The configuration returns to its
       reset values and ``time_us`` to zero. The timebase keeps running. If
       the flag is high when the reset ends, the core counts that level as a
       change, so ``time_us`` reads 1 a few cycles after the reset. The
       first unit after a reset is partial in either case. That tick comes
       before any request is stamped, because the table clear takes longer.
   * - ``tb_rst_n`` alone
     - Stops the flag, so ageing pauses for as long as the reset lasts. If the
       flag was high, the core sees one extra change when it clears, and the
       part of a microsecond counted so far is lost. The streams go on.
   * - Both
     - Each takes the effect above. The order and overlap of the two are
       free.

Minimum lengths
---------------

You must hold ``rst_n`` low for at least 4 ``clk`` cycles while ``clk``
runs. The need is 3 clean samples at the synchroniser. The slices reset two
cycles after the top's core, so the top must still be in reset on the third
edge, when it captures the last outputs that a slice drove before its reset. A
shorter reset would let an old release or request credit into the freshly reset
top. An asynchronous low of 4 cycles spans four edges, and at most one of them
can be lost to metastability, which leaves 3 clean samples. The stages after the
synchroniser are plain registers and pass the pulse on at full length.

You must hold ``tb_rst_n`` low for at least 4 ``tb_clk`` cycles while
``tb_clk`` runs. The prescaler and the flag need one clean sample, which 2
cycles always hold. The same 4 cycles as for the core give a margin of 2.

When both are applied, each needs only its minimum. No order between the two
is needed, because the flag's synchroniser and ``time_us`` are core
registers.

Floorplan
=========

The block is a 2:1 rectangle with the four slices in a row along the north
edge, narrow channels between them, and a spine along the south. The parser is
on the west, lookup on the east, and the clock and timebase on the south. All
four slices are one master placed R0, with the spine edge to the south.

Inside a slice the four ways are columns of three ``fakeram_256x128`` from the
north edge down. Word 2 of each way, which holds the non-key fields for the S4
register, sits lowest, next to the band. The macros' pins are on their west
edge, so ways 0 and 2 are mirrored (MY) and ways 1 and 3 are not. Each pair
faces a logic channel that holds the pair's way compares and its address and
write-data registers. The four ``fakeram_256x64`` are stacked two to a
channel, in the middle of the channel's lower end. The lower one is placed R0
with its pins to the west and the upper one MY with its pins to the east. This
leaves 17.5 um of tapped rows on each side of the stack. The window and the
input and release registers sit in the band between the way columns and the
spine edge. At more than 16 slots the window may spill into the lower
channels.

The slice's ports are on M3 and M5 along the spine edge, over its middle 60%,
with the clock pin in the middle. Requests enter west of the clock pin and
releases leave east of it, and the control and scan ports sit around the clock
pin. At the top, ``in_*`` pins are on M4 and M6 on the west edge within the
spine's height, and ``out_*`` likewise on the east edge. The clock, resets and
the top's own scan chains are on the south edge around the clock pin, and each
slice's scan ports are on the south edge below that slice. The release FIFO
macros stand in one row at the east end of the spine with their pins toward
the output stage.

Slices route on M1 to M6 and have their supply pins on M6. The top routes on
M1 to M7 and adds its grid on M7 to M9, of which M8 and M9 carry power only.

Clock tree
----------

The clock enters on the south edge near the middle. The four slice clock
pins have a trunk of their own, an H-tree of BUFx16f buffers along the spine
from beside the clock port. The top's own registers and macros get a tree
without the slice pins, delayed at its root to the slices' mean sink
arrival. The budget at SS, in late arrivals with the 5% derate, is:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Segment
     - Budget
   * - Clock port to each slice pin
     - 250 ps at most, the four pins within 30 ps
   * - Slice pin to its sinks
     - 330 ps mean (300 ps midway between early and late), 60 ps spread
   * - Clock port to the top's registers and macros
     - Balanced to the mean sink arrival of the slices (about 550 ps), within
       30 ps

With the four pins between 220 and 250 ps, each slice's sinks lie within
30 ps of its pin plus 330 ps, so all slice sinks arrive between 520 and
610 ps. The mean of the slices lies between 550 and 580 ps, so the top's sinks
stay inside the same range. The budget therefore gives at most 610 ps of
insertion (30 ps under the limit, which the ECO revision may spend on resized
tree cells) and 90 ps of skew (30 ps under). Because the top's skew report
counts only its registers, the flat clock script measures insertion and skew
over both levels.

The plan first gave the slice 300 ps and the trunk 280 ps, with the same
totals but without saying how the arrivals count, and the slice came to 357.5
ps in late arrivals (331 ps midway). The slice's depth is set by the clock
gates whose registers span the whole slice (``u_release.g_store``,
``u_window.g_slot[*].u_key_gate`` and ``u_fifo.g_store``), because the tree
balances every other branch against their subtrees. With leaves built for 37.5
ps of slew the slice took eleven levels and 357.5 ps. Leaves at 50 ps give
nine levels and about 327 ps (300 ps midway), with the clock slew at TT at 56
ps against sign-off's 60 ps. Leaves at 60 ps came to 325 ps after routing and
leaves at 75 ps to 308 ps at the tree stage, but the slew of either at TT
would pass that limit. The slices' trunk takes about 175 to 210 ps to the
pins, inside the 250 ps of the budget, and leaves the rest of the insertion
limit to the ECO revision.

Power grid and IR drop
----------------------

The 3% a rail is split because the drops of the two levels add. The block is
fed over its M8 and M9 pins, so the top's 1% covers the path from M9 down to
the slices' M6 pins and to the top's cells. A slice gets 2%, because it feeds
its cells from M6 through the thin lower layers. Analysis uses 3 mW per
``fakeram_256x128``, 2 mW per ``fakeram_256x64`` and 1.5 mW per
``fakeregfile_128x64``. The top's analysis gives each ``fre_slice`` instance
the power of the slice's own sign-off run, and fails when that figure is
missing. A miss is met by strengthening the grid.

Sizes and margins
=================

Slice outline
-------------

The outline is frozen at RTL freeze and the floorplan takes it as a fixed
figure, so that a later RTL change moves no die edge. It was derived from the
netlist at freeze, which has 11,428 um2 of cells after the swap to scan flops.
The clock tree, repair and hold buffers add about a tenth by routing, so the
outline is sized for 12,571 um2. The twelve ``fakeram_256x128`` (16.72 by
84 um) take 16,854 um2 and the four ``fakeram_256x64`` (16.72 by 42 um)
2,809 um2, together 19,663 um2. At 56% the core needs
(12,571 + 19,663) / 0.56 = 57,561 um2, and the tap cells raise that to about
58,390 um2 (A).

The slice width w is chosen so that the block comes out near a 2:1 rectangle.
Four slices in a row with 10 um channels must be twice as wide as a slice and a
60 um spine are high. With a 0.54 um margin between core and die on each
side::

   4 (w + 1.08) + 3 x 10 = 2 (A / w + 1.08 + 60)

This gives a core width of 182.196 um (a whole number of 0.054 um sites) and
a height of 320.490 um (whole rows of 0.27 um). The frozen slice outline is
therefore 183.276 by 321.570 um, a die of 58,936 um2. The way columns, three
macros high (252 um), leave a band along the spine edge, and the two channels
are (182.196 - 4 x 16.72) / 2 = 57.66 um wide. Utilisation may move inside
the floorplan check's band of 52% to 60%.

Release parking adds the walk queue's 24 entries and the free-word count, so
the slice's netlist has 60,617 cells and 20,085 flops (60,312 and 18,896 at
freeze), and 11,869 um2 of cells after the swap to scan flops. A placement of
that netlist in the frozen outline reads 55.5% (54.6% for the frozen netlist).
This is an estimate until the slice is routed again. The 24 chains then hold
836 or 837 flops each, against a limit of 1,000.

A slice has 844 ports. Split over M3 and M5 at a pitch of 0.144 um (four M3 or
three M5 tracks), they need about 61 um of edge and are spread over its middle
110 um.

Block outline
-------------

The block outline is frozen at 768.4 by 384.2 um (2:1, 295,221 um2). It was
derived from the plan's trial slice of 183.6 um: four slices, three 10 um
channels and a 2 um clearance at the west and east edges give
4 x 183.6 + 3 x 10 + 2 x 2 = 768.4 um. With the frozen slice of 183.276 um the
row of slices takes 767.1 um, and the 1.3 um left over stands at the east
edge. The slices sit 2 um or less below the north edge. Their origins lie on a
grid of 4.32 um in y and 0.432 um in x, which all their pin layers and rows
share, so the channels come out at 9.83 to 10.26 um.

The spine height is set by routing rather than cells. In global routing after
the trial placement, the plan's 43 um spine gave 16,003 overflowed horizontal
tracks, while spines of 56 to 60 um gave none. The slice width above is
therefore solved for a 60 um spine. The top's cells (about 6,000 um2 after the
scan swap) and its eight FIFO macros (2,247 um2) fill about 17% of the spine.

Latency
-------

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Registers
     - Cycles
   * - Skid, decode, spine
     - 3
   * - S1 to S7
     - 7
   * - Second S5 cycle of a miss, which loads the slot
     - 1
   * - Wait for the even table cycle
     - 1
   * - Merge stages, four for slice 0
     - 4
   * - Output register
     - 1
   * - Total, from the ``in_*`` transfer edge to the ``out_*`` transfer edge
     - 16

Slice s passes 4 - s merge stages. A miss that waits for its table cycle takes
16 - s cycles, a miss on its table cycle 15 - s, and a window hit 14 - s.
Slice 0 leaves 2 cycles of margin to the limit of 18, which is a maximum.

Request credits
---------------

Each slice grants 8 request credits, for the 8 entries of its input FIFO and
its S1 register, less the one place that an expiry request from the ager can
take in S1 ahead of the queue. The top sends a request in cycle t only with a
credit. The spine register takes it at edge t+1 and S1 at edge t+2, and S2
takes it from S1 at edge t+3 at the earliest. The slice's credit flop is set
at the edge at which a descriptor leaves S1, configuration packets included,
and never for an expiry request, which used no credit. The top registers the
pulse at edge t+4 and counts it at edge t+5, so the credit can be spent again
in cycle t+5. The loop is 5 cycles. While the 8 credits of the clear are
still being granted, a credit of a request that leaves S1 joins the owed
count and goes out a cycle later, since one pulse returns one credit.

At one request a cycle, 4 credits are out at the start of every cycle and the
top holds 4. Each cycle in which S2 does not take the request in S1 keeps one
more credit out, so a slice at full rate absorbs 3 lost S2 cycles in a burst,
and the fourth takes its last credit. With the credit returned a cycle later
(a 6-cycle loop) it absorbs 2. The top's decode stage then waits for that one
slice and stalls the whole block.

S2 loses cycles for these reasons. A lookup that is not lost takes one cycle.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Reason
     - Cycles
     - When
   * - Miss waiting for its even table cycle
     - 0 or 1
     - Every miss that reaches S2 on an odd cycle
   * - Request behind a miss
     - 1
     - A miss holds S5 for two cycles, so nothing enters S3 behind it on
       the odd cycle
   * - Miss waiting for a free slot
     - 5 or more
     - No slot is free. The victim's write-back takes 4 cycles from its
       odd propose cycle, and the miss takes the slot a cycle later.
   * - Kind 2 or 3 waiting for a release place
     - Until the count falls
     - The place count is 7 or more, or 6 with the walker's turn
   * - Expiry request from the ager
     - About 3
     - It takes S1 ahead of the queue and is usually a miss
   * - Miss behind the ager's reserved read
     - 2
     - The ager takes one even cycle in 16 whatever the load
   * - Hit whose slot leaves in its compare cycle
     - 1, then a miss's
     - The hit turns into a miss in R2
   * - Lookup request with the walk queue reserved in full
     - Until a walk ends
     - 32 walks queued or reserved
   * - Fragment in the fallback
     - Until a place frees
     - Fewer than 8 hold words free

The workload (``workload`` run) sends no configuration packets and expires no
entry during its measurement, so its figures below leave out the ager's
losses. On seed 1 a slice receives at most 5
requests in any 5 cycles, 9 in 10, 15 in 20 and 32 in 50, against 1.25, 2.5, 5
and 12.5 on average. The even cycle and the request behind a miss cost each
slice about 2,400 S2 cycles over the run, against 7,700 to 8,000 requests, and
they come in the same bursts. With the changes described below they alone take the
top's count for a slice down to 1, 2 or 3 at its lowest, so a burst has no
room for a slot wait of 5 cycles. With the credit returned a cycle later (a
6-cycle loop, as in release 1.0) a burst of misses alone took the last
credit on seed 2, and one with a kind 2 descriptor's 6 cycles of release-place
wait on seed 9.

Release 1.0 stalled 5 cycles in 30,000 on that run. Each stall came after a
burst that also lost cycles for a reason that the budget has no room for:

.. list-table::
   :header-rows: 1
   :widths: 12 8 45 35

   * - Cycle
     - Slice
     - S2 cycles lost in the 30 cycles before
     - Cause
   * - 6,751
     - 3
     - slot 5, even 1, behind 4
     - 16 slots resident, 8 pinned by walks, the write-back of an idle slot
       started only once the last free slot had gone
   * - 6,779
     - 3
     - slot 6, even 3, behind 4
     - the same burst
   * - 6,781
     - 3
     - slot 6, even 4, behind 3
     - the same burst
   * - 9,805
     - 2
     - slot 11, even 3, behind 3
     - 16 slots resident, 6 pinned by walks, two victim write-backs in turn
   * - 12,322
     - 2
     - release place 10, behind 2
     - a kind 3 descriptor at a place count of 6 with the walker waiting,
       which counted as the seventh place

The slot waits fell where unpinned slots were resident and idle, 8 and 10 of
them, so the slots that walks pinned did not cause them. The write-back that
starts while at most two slots are free (see Pending window) gives those
misses a free slot. The kind 3 descriptor now claims at a place count of 6,
because the walker counts as a place only while fewer than 8 hold words are
free, or after an S2 claim that it waited behind. The credit returns from a
flop that S1's hand-over sets, a cycle earlier than before, which makes the
loop 5 cycles and lets a slice that takes a request every cycle absorb 3 lost
S2 cycles. With all three changes, the same run has no
stall, and the lowest credit count that the top holds for any slice over the
run is 1 (slice 3), against 0 for slices 2 and 3 before. The same windows
lose only the cycles of their misses:

.. list-table::
   :header-rows: 1
   :widths: 15 10 40

   * - Cycle
     - Slice
     - S2 cycles lost in the 30 cycles before
   * - 6,751
     - 3
     - slot 1, even 6, behind 4
   * - 6,779
     - 3
     - even 8, behind 4
   * - 6,781
     - 3
     - even 8, behind 4
   * - 9,805
     - 2
     - even 8, behind 4
   * - 12,322
     - 2
     - release place 6, behind 3

The credit change costs a gate and a flop's input, and no entry. The input
FIFO keeps its 8 entries. Without the credit change the two other changes
give 1.00000 on seed 1 too, and leave 1, 6, 4 and 1 stall cycles on seeds 2,
6, 8 and 9, where the credit change leaves 5 and 3 on seeds 6 and 8 and none
on the others. The figures of every seed are in the testbench's
documentation.

Stalls remain where a slice's release path is the bottleneck. The output
takes one release a cycle, as many as the input brings, so every cycle in
which it is idle leaves a release behind for good while the input stays
full, and the merge chain gives each slice a fixed share under load. A first
fragment that arrives after its held fragments releases them all at once, up
to 44 in one walk, so on out-of-order traffic a slice's releases fall due
faster than its share takes them. The slice parks each release that then
finds its release queue full as a one-word walk, which takes one of its 32
walk-queue places and pins the slot of its key. Once the walk queue is
reserved in full, or parked walks pin the slots that misses need (14 of 16
on workload seed 12), S2 waits and request credits run out. A kind 2 or 3
descriptor can also meet a full release queue. These are waits of the kinds
above, but their cause is the backlog, which no credit count absorbs, and
each parked release costs a walk-queue place and a slot, so more credits or
places would only defer them. The README gives the traffic and the figures.

SRAM read budget
----------------

The S4 path starts at the table macros' clock and ends at the S4 capture
register.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - 1.36 GHz
     - 1.41 GHz
   * - Period
     - 735.3 ps
     - 709.2 ps
   * - Setup uncertainty
     - -22.1 ps
     - -22.1 ps
   * - Macro clock to output, 218 ps with the 10% derate
     - -239.8 ps
     - -239.8 ps
   * - Capture flop setup (estimate)
     - -15 ps
     - -15 ps
   * - Left for logic and wire
     - 458 ps
     - 432 ps

The old S4, with way select fanning out to 1,536 multiplexer inputs and the
entry multiplexer, needed about 550 ps, and its cone of about 2,800 cells was
larger than the ECO may touch (4% of 60,000). S4 now holds only the four key
compares and the capture of the non-key bits. Way select and the multiplexer
run in S5 from registers.

Ager sweep
----------

A sweep reads 256 rows. At worst the ager gets one even cycle in 16, one read
in 32 cycles, so a sweep that finds nothing expired takes at most
256 x 32 = 8,192 cycles, 6.02 us at 1.36 GHz. With the shortest unit of 1 us,
at most 6 unit boundaries pass during such a sweep. An entry whose age reaches
a timeout of at most 120 is found at an age of at most 126, before the 7-bit
stamp wraps at 128. The remaining unit covers the tick that a timebase reset
can add and the few cycles of the crossing.

Each expired way costs one more read for its key. The bound holds while a sweep
lasts less than 7 units. At full load and a 1 us unit, that allows
41 expired ways in a sweep (9,520 cycles, 297 reads). From a unit of 8 us
(``unit_log2`` = 3) it holds even when all 1,024 ways expire in one sweep
(1,280 reads, 40,960 cycles, 30 us). The reset unit of 1.024 ms is far above
either.

These figures count only the ways that no resident slot holds. The ager skips
a way that a slot holds, and the entry is found by the first sweep after the
slot writes back. A key with steady traffic can put that off for as long as
the traffic lasts (see Ageing). If its slot stays resident for 128 units or
more, the entry may look young when it is found and expire up to one wrap
later.

The bound also assumes that S2 moves, since an expiry request passes S2 like
any other. With parked releases S2 can also wait for a walk-queue place, or
for a victim while parked walks pin every slot. Both waits last until walks
drain, and walks drain at the rate that ``out_ready`` allows, so lookup
backpressure that lasts for units can delay expiry by as long. This is not
bounded here.

Bytes outstanding
-----------------

``outstanding`` holds the total, once known, minus the bytes received. Before
the last fragment it is minus the bytes received, and rule f keeps it at or
above -65,535. After the last fragment rules c and e keep it between 0 and
65,535. It therefore fits in 17 signed bits (-65,536 to 65,535). The unchecked
sum ``new`` can reach -131,070 or 196,598 and is computed in 19 bits.

Scan capacity
-------------

A slice has 24 chains of at most 1,000 flops, room for 24,000 flops. The first
placements put about 18,900 scan flops in a slice, so its longest chain held
788. With release parking a slice has 20,085 scan flops and its longest
chain 837. The top has 15 ``clk`` chains, room for 15,000 flops, and holds about
13,000 (longest chain 867) with the core reset synchroniser. Its ``tb_clk``
chain holds the prescaler, the flag and the timebase reset synchroniser, 10
flops.

Slice port budgets
==================

Every slice input (``req_valid``, ``req_data``, ``rel_credit``,
``time_now``, ``rst_n``, ``scan_en``, ``scan_in``) is captured by a flop,
and every output (``req_credit``, ``rel_valid``, ``rel_data``,
``scan_out``) is driven by one. The budgets are relative to the mean clock
arrival at the slice's registers and are the same in both levels'
constraints:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Direction
     - Maximum
     - Minimum
   * - Inputs
     - 55% of the period (404.4 ps)
     - 5% (36.8 ps)
   * - Outputs
     - 50% (367.6 ps)
     - 0

Because no path crosses the boundary without a flop, the slice's part of every
port path is the same at all four positions. Only the top's part changes, and
only for ``req_*``. The spine stage sits at the block's middle, about 290 um
from the request pins of slices 0 and 3 and 100 um from those of slices 1
and 2. The other inputs come from registers placed in front of each slice, or
run at 10 ns in ``shift``. The worst case is therefore ``req_*`` at slice 0 or 3
(estimates at SS):

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Top's side, launch at the spine stage
     - Delay
   * - Spine register clock to output
     - 50 ps
   * - 290 um buffered on M5 and M6 at about 0.5 ps/um
     - 145 ps
   * - 5% OCV on the path
     - 10 ps
   * - Top register up to 30 ps late against the slices' mean
     - 30 ps
   * - Total against 404.4 ps
     - 235 ps

The slice must capture within the remaining 45% less the setup uncertainty,
330.9 - 22.1 = 309 ps. Its S1 flops sit in the band along the spine edge,
within about 100 um of the pins. Wire and one buffer (about 65 ps), the flop's
setup (15 ps) and a capture clock up to 30 ps early against the mean give about
110 ps. The outputs come from the S7 and credit flops in the same band, with
about 145 ps to the pin against the 345.6 ps left after the top's 50%. The top
captures them in the merge stage's capture register right in front of the
slice. The margins stay above 150 ps at 1.41 GHz.

For hold, the top guarantees 36.8 ps after the mean edge. The slice's S1 flops
need their hold time, the 8 ps uncertainty and up to 30 ps of late clock, and
the pin-to-flop wire supplies the rest. The top pads its short paths to
slices 1 and 2 and its capture of the slices' outputs, where the budget
promises nothing beyond the slice's clock to output.

Test
====

Both domains are fully scanned. Chains hold at most 1,000 flops and one clock
each, and no chain ends on the first stage of a synchroniser. Each slice has
24 chains, which go to the top's scan ports. The top adds 15 ``clk`` chains
and one ``tb_clk`` chain. Most data registers sit behind clock gates, whose
test enable is ``scan_en``. The interface document gives the chain numbering.

A Murphi model of the slice pipeline, at two slots, one bucket of two ways,
three hold words and three release places, checks that each accepted
descriptor leaves once, the first fragment's precedence, one way per key and
freedom from deadlock, with releases parked when the release queue is full or
their slot walks. It has descriptors of kinds 2 and 3 and the claim
thresholds of the release queue, scaled to three places, with the walker's
turn. It checks that the walker still pops while descriptors of kinds 2 and 3
keep arriving, alone or alternating with forwarded fragments, with fewer than
8 hold words free or more. You run it with ``make model``, outside CI. The
rules that it settled are stated above, under Pending window, Fragment table,
Hold store and walker, Release queue and Parked releases. The design review,
section Pipeline model counterexamples, lists the first ten broken variants
that it rejects and the testbench cases that cover them. The model's
description, section Broken variants and counterexamples, gives all
eighteen.

Revisions
=========

The base revision signs off at 1.36 GHz and ships in any case. The ECO
revision reaches 1.41 GHz in at most three timing ECO rounds on the routed
database. The RTL, netlist function, floorplan, pins, macros, power grid and
clock tree structure are frozen, and tree cells may only be resized within the
insertion limit. Sizing, Vt swaps, buffering and moves may touch at most 4% of
the instances of the slice master and of the top, over all rounds. Each round
is proved equivalent to the frozen netlist and signed off with the same
limits. To leave the ECO room, the base keeps its SLVT share near 15%.

Open points
===========

* Below a unit of 8 us, many expiries in one sweep under full load can delay
  an entry past the stamp's wrap (see Ager sweep). Its held fragments then
  leave one wrap later.
* A key that receives a fragment at least once every 63 cycles can keep its
  slot, and the ager then doesn't sweep its entry until the traffic pauses.
  Such an entry can outlive its timeout by any amount, and by 128 units or
  more it may be found one wrap late.
* The scan chain lengths are those of the first placements and must be checked
  again after the final netlist.
* Two rules of the RTL are not in the pipeline model: the takeover of a
  freed entry's way, and the hit that becomes a miss because its slot leaves
  in the same cycle. The early write-back makes the second case common, so
  the testbench must cover both. The model checks the claim thresholds of
  the release queue at 3, 2 and 1 of three places, and the values of 8, 7 and
  6 are left to the testbench. Its walker progress covers two streams, kinds
  2 and 3 alone and alternating with forwarded fragments, and other loads are
  left to the testbench as well.
* Parking is bounded by the walk queue and the window, not by the hold store.
  Each parked release holds one walk-queue place and keeps its slot pinned,
  because the 64-bit hold word has no room for the key, the ports or the
  code. When parked releases pin most slots, misses wait in S2 for a victim.
  On out-of-order traffic of long datagrams this stops the input (Request
  credits).
