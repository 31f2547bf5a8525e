#!/usr/bin/env python3
# Probe engine throughput model

import argparse
import collections
import multiprocessing
import random
import sys
import time

LANES = 8
BANKS = 8
TABLES = 4
ADDRESS_BITS = 11

# Edges from a grant to the reorder buffer write: request, SRAM, compare, buffer
RESULT_STAGES = 4
MAX_IN_FLIGHT = 32


class Hash:
    def __init__(self, rng):
        rows = [rng.getrandbits(32) for _ in range(ADDRESS_BITS)]

        # Tabulate each key byte's share of the address, since H3 is linear
        self.tables = []
        for shift in range(0, 32, 8):
            table = []
            for value in range(256):
                address = 0
                for bit, row in enumerate(rows):
                    address |= ((value << shift & row).bit_count() & 1) << bit
                table.append(address)
            self.tables.append(table)

        # Find one key for each bank to steer a key onto a chosen bank
        self.steer = {0: 0}
        while len(self.steer) < BANKS:
            key = rng.getrandbits(32)
            self.steer.setdefault(self.bank(key), key)

    def bank(self, key):
        t0, t1, t2, t3 = self.tables
        return (t0[key & 255] ^ t1[key >> 8 & 255] ^ t2[key >> 16 & 255] ^ t3[key >> 24]) & 7


class Partition:
    def __init__(self, window, rob_slots, result_credits):
        self.window_size = window
        self.rob_slots = rob_slots
        self.queue = collections.deque()
        self.hash_register = None
        self.window = []
        self.rob = collections.deque()
        self.result_credits = result_credits
        self.result_returns = collections.Counter()
        self.retired = []

    def step(self, edge):
        freed_queue_entry = False

        # Grant each bank to the oldest key that wants it
        taken = 0
        remaining = []
        for entry in self.window:
            bank, batch = entry
            if taken >> bank & 1:
                remaining.append(entry)
                continue
            taken |= 1 << bank
            batch["granted"] += 1
            batch["written"] = edge + RESULT_STAGES
        self.window = remaining

        # Retire the oldest batch once its results are in. The slot count
        # for admission is taken before the retire, as the hardware registers it.
        rob_held = len(self.rob)
        self.result_credits += self.result_returns.pop(edge, 0)
        if self.rob and self.result_credits > 0:
            head = self.rob[0]
            if head["granted"] == LANES and head["written"] < edge:
                self.rob.popleft()
                self.result_credits -= 1
                self.retired.append((head["id"], edge))

        # Admit when eight slots are free, counting this cycle's grants
        if (self.hash_register is not None
                and self.hash_register["loaded"] < edge
                and self.window_size - len(self.window) >= LANES
                and rob_held < self.rob_slots):
            batch = {"id": self.hash_register["id"], "granted": 0, "written": 0}
            for bank in self.hash_register["banks"]:
                self.window.append((bank, batch))
            self.rob.append(batch)
            self.hash_register = None

        # Pop the input queue into the hash register
        if self.hash_register is None and self.queue and self.queue[0]["written"] < edge:
            entry = self.queue.popleft()
            self.hash_register = {"id": entry["id"], "banks": entry["banks"], "loaded": edge}
            freed_queue_entry = True

        return freed_queue_entry


class Engine:
    def __init__(self, window, partitions, rob_slots, queue_depth, fifo_depth, credit_delay):
        self.partitions = [Partition(window, rob_slots, fifo_depth) for _ in range(partitions)]
        self.queue_depth = queue_depth
        self.fifo_depth = fifo_depth
        self.credit_delay = credit_delay
        self.column_credits = [queue_depth] * partitions
        self.column_returns = [collections.Counter() for _ in range(partitions)]
        self.fifos = [collections.deque() for _ in range(partitions)]
        self.in_flight = 0
        self.next_id = 0
        self.accepted_at = {}
        self.accepted = 0
        self.latencies = []
        self.spread = 0
        self.retire_edges = {}

    def step(self, edge, source):
        count = len(self.partitions)

        # Pop the result FIFOs when every head holds the same batch
        if all(fifo and fifo[0][1] < edge for fifo in self.fifos):
            heads = {fifo[0][0] for fifo in self.fifos}
            if len(heads) != 1:
                raise RuntimeError(f"result FIFOs out of step at edge {edge}: {sorted(heads)}")
            batch_id = heads.pop()
            for index, fifo in enumerate(self.fifos):
                fifo.popleft()
                self.partitions[index].result_returns[edge + self.credit_delay] += 1
            self.in_flight -= 1
            self.latencies.append(edge + 2 - self.accepted_at.pop(batch_id))
            edges = self.retire_edges.pop(batch_id)
            self.spread = max(self.spread, max(edges) - min(edges))

        # Accept a batch when every queue has a credit
        for index in range(count):
            self.column_credits[index] += self.column_returns[index].pop(edge, 0)
        in_flight_before = self.in_flight
        if min(self.column_credits) > 0 and in_flight_before < MAX_IN_FLIGHT:
            banks = source()
            batch_id = self.next_id
            self.next_id += 1
            self.accepted_at[batch_id] = edge
            self.accepted += 1
            self.in_flight += 1
            for index, partition in enumerate(self.partitions):
                self.column_credits[index] -= 1
                partition.queue.append({"id": batch_id, "banks": banks[index], "written": edge + 2})
                if len(partition.queue) > self.queue_depth:
                    raise RuntimeError(f"partition {index} queue overflow at edge {edge}")

        # Step the partitions
        for index, partition in enumerate(self.partitions):
            if partition.step(edge):
                self.column_returns[index][edge + self.credit_delay] += 1
            for batch_id, retire_edge in partition.retired:
                self.fifos[index].append((batch_id, retire_edge + 2))
                self.retire_edges.setdefault(batch_id, []).append(retire_edge)
                if len(self.fifos[index]) > self.fifo_depth:
                    raise RuntimeError(f"result FIFO {index} overflow at edge {edge}")
            partition.retired.clear()


def random_source(rng, partitions):
    hashes = [Hash(rng) for _ in range(partitions)]

    def draw():
        return [[hashes[table].bank(rng.getrandbits(32)) for _ in range(LANES)]
                for table in range(partitions)]
    return draw


def conflict_free_source(rng, partitions):
    hashes = [Hash(rng) for _ in range(partitions)]

    # Steer each lane's key onto its own bank
    def key_for(bank, hash_):
        key = rng.getrandbits(32)
        key ^= hash_.steer[hash_.bank(key) ^ bank]
        if hash_.bank(key) != bank:
            raise RuntimeError("key steering failed")
        return key

    def draw():
        order = list(range(BANKS))
        rng.shuffle(order)
        return [[hashes[table].bank(key_for(bank, hashes[table])) for bank in order]
                for table in range(partitions)]
    return draw


def run(task):
    args, window, partitions, stream, rob_slots, cycles = task
    rng = random.Random(args.seed)
    engine = Engine(window, partitions, rob_slots, args.queue_depth,
                    args.fifo_depth, args.credit_delay)
    source = STREAMS[stream](rng, partitions)

    # Warm up, then measure
    edge = 0
    for _ in range(args.warmup):
        engine.step(edge, source)
        edge += 1
    accepted = engine.accepted
    engine.latencies.clear()
    engine.spread = 0
    for _ in range(cycles):
        engine.step(edge, source)
        edge += 1

    return {
        "rows": LANES * (engine.accepted - accepted) / cycles,
        "latency_mean": sum(engine.latencies) / len(engine.latencies),
        "latency_min": min(engine.latencies),
        "latency_max": max(engine.latencies),
        "spread": engine.spread,
    }


def latency_range(result):
    if result["latency_min"] == result["latency_max"]:
        return str(result["latency_min"])
    return f"{result['latency_min']} to {result['latency_max']}"


STREAMS = {"random": random_source, "conflict-free": conflict_free_source}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", default="8:24")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--peak-cycles", type=int, default=2000)
    parser.add_argument("--warmup", type=int, default=1000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rob-slots", type=int, default=8)
    parser.add_argument("--large-rob-slots", type=int, default=16)
    parser.add_argument("--queue-depth", type=int, default=6)
    parser.add_argument("--fifo-depth", type=int, default=6)

    # A credit sent back at edge e is spent from edge e + 2, which gives the
    # five-cycle loop from accept to queue pop and back
    parser.add_argument("--credit-delay", type=int, default=2)
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    first, _, last = args.windows.partition(":")
    windows = range(int(first), int(last or first) + 1)
    started = time.time()

    # List the runs for each window
    tasks = []
    for window in windows:
        tasks.append((args, window, TABLES, "random", args.rob_slots, args.cycles))
        tasks.append((args, window, 1, "random", args.rob_slots, args.cycles))
        tasks.append((args, window, TABLES, "random", args.large_rob_slots, args.cycles))
        tasks.append((args, window, TABLES, "conflict-free", args.rob_slots, args.peak_cycles))

    # Run them on at most two processes
    results = []
    with multiprocessing.Pool(args.jobs) as pool:
        for task, result in zip(tasks, pool.imap(run, tasks)):
            results.append(result)
            _, window, partitions, stream, rob_slots, _ = task
            print(f"window {window:2d}, {stream}, {partitions} partition(s), "
                  f"{rob_slots} reorder slots: {result['rows']:.2f} rows per cycle "
                  f"({time.time() - started:.0f} s)", file=sys.stderr)

    # Print the table
    header = ("Window", "Rows per cycle", "One partition",
              f"{args.large_rob_slots} reorder slots", "Peak",
              "Latency, mean", "Latency, conflict-free", "Retire spread")
    lines = []
    for index, window in enumerate(windows):
        engine, alone, large, peak = results[4 * index:4 * index + 4]
        lines.append((str(window), f"{engine['rows']:.2f}", f"{alone['rows']:.2f}",
                      f"{large['rows']:.2f}", f"{peak['rows']:.2f}",
                      f"{engine['latency_mean']:.1f}",
                      latency_range(peak), str(engine["spread"])))
    widths = [max(len(header[i]), *(len(line[i]) for line in lines)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in lines:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print(f"done in {time.time() - started:.0f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
