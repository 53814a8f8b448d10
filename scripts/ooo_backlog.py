#!/usr/bin/env python3
"""Backlog of due releases on the out-of-order throughput traffic, in a model.

A traffic model of the port run ooo_throughput (tb/README.rst, Port runs), not
the bench's own generator: 64 datagrams in progress, each cycle the next
fragment of one picked at random, 2 to 45 pieces (5% of datagrams with pieces
up to 8 KB, 4% with two or three up to 32 KB), half in order, a quarter last
piece first, a quarter shuffled, each datagram on a random slice. A fragment
is held until its datagram's first fragment arrives, and then falls due with
all those held; other fragments fall due on arrival.

Two blocks are modelled, both with one descriptor taken every cycle and no
stall:

- ideal: one release leaves every cycle while any is due, from a pool shared
  by the whole block. Its largest backlog is what any design must hold
  without stopping its input.
- slices: each slice holds up to 14 releases that need no walk (release
  queue, merge buffer, skid) and queues the rest as walks, one for each
  first fragment with held fragments and one for each other release that
  finds those places full or a walk of its key queued. The output serves the
  slices with a release in turn (share) or the one with most walks first
  (longest), one release a cycle, and a walk moves one release a cycle.

Prints, for each seed, the ideal backlog's peak, and for each service the
peak walks queued in one slice and the peak number of keys among them,
against the design's 32 walk-queue places and 16 window slots a slice.
"""
import random
import sys
from collections import deque

IN_FLIGHT = 64
CYCLES = 32000
WARM_UP = 2000
DIRECT_PLACES = 14


def new_datagram(rng, key):
    while True:
        pick = rng.random()
        if pick < 0.04:
            pieces, size = rng.randint(2, 3), rng.randint(1, 32768 // 8) * 8
        elif pick < 0.09:
            pieces, size = rng.randint(2, 45), rng.randint(1, 8192 // 8) * 8
        else:
            pieces, size = rng.randint(2, 45), rng.randint(1, 1480 // 8) * 8
        if pieces * size < 65536:
            break
    order = list(range(pieces))
    pick = rng.randrange(100)
    if pick < 50:
        pass
    elif pick < 75:
        order.reverse()
    else:
        rng.shuffle(order)
    return {"order": order, "next": 0, "held": 0, "first": False, "slice": rng.randrange(4), "key": key}


def traffic(seed):
    """Yield (slice, key, releases due now, needs a walk of its own list) for each cycle."""
    rng = random.Random(seed)
    keys = iter(range(1, 10**9))
    active = [new_datagram(rng, next(keys)) for _ in range(IN_FLIGHT)]
    for _ in range(CYCLES + WARM_UP):
        datagram = rng.choice(active)
        piece = datagram["order"][datagram["next"]]
        datagram["next"] += 1
        due, listed = 0, False
        if piece == 0:
            due, listed = datagram["held"] + 1, datagram["held"] > 0
            datagram["held"], datagram["first"] = 0, True
        elif datagram["first"]:
            due = 1
        else:
            datagram["held"] += 1
        yield datagram["slice"], datagram["key"], due, listed
        if datagram["next"] == len(datagram["order"]):
            active[active.index(datagram)] = new_datagram(rng, next(keys))


def ideal(seed):
    backlog, peak = 0, 0
    for cycle, (_, _, due, _) in enumerate(traffic(seed)):
        backlog += due
        if backlog:
            backlog -= 1
        if cycle >= WARM_UP:
            peak = max(peak, backlog)
    return peak


def slices(seed, service):
    direct = [0] * 4
    walks = [deque() for _ in range(4)]
    peak_walks, peak_keys, turn = 0, 0, 0
    for cycle, (slice_, key, due, listed) in enumerate(traffic(seed)):
        if due:
            queued = any(walk[0] == key for walk in walks[slice_])
            if listed or queued or direct[slice_] >= DIRECT_PLACES:
                walks[slice_].append([key, due])
            else:
                direct[slice_] += 1
        for index in range(4):
            if walks[index] and direct[index] < DIRECT_PLACES:
                walks[index][0][1] -= 1
                direct[index] += 1
                if walks[index][0][1] == 0:
                    walks[index].popleft()
        ready = [index for index in range(4) if direct[index]]
        if ready:
            if service == "share":
                chosen = next(index for index in [(turn + step) % 4 for step in range(4)] if direct[index])
                turn = (chosen + 1) % 4
            else:
                chosen = max(ready, key=lambda index: (len(walks[index]), direct[index]))
            direct[chosen] -= 1
        if cycle >= WARM_UP:
            peak_walks = max(peak_walks, max(len(queue) for queue in walks))
            peak_keys = max(peak_keys, max(len({walk[0] for walk in queue}) for queue in walks))
    return peak_walks, peak_keys


def main():
    seeds = [int(arg) for arg in sys.argv[1:]] or [1, 2, 3, 4]
    print("seed  ideal_backlog  share_walks  share_keys  longest_walks  longest_keys")
    for seed in seeds:
        share = slices(seed, "share")
        longest = slices(seed, "longest")
        print(f"{seed:4d}  {ideal(seed):13d}  {share[0]:11d}  {share[1]:10d}  {longest[0]:13d}  {longest[1]:12d}")


if __name__ == "__main__":
    main()
