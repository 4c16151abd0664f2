#!/usr/bin/env python3
"""Cycle model of one partition's issue pipeline, for the sustained issue rate."""

import argparse
import collections
import sys

import make_cases
import wiu_model as wm
from wiu_model import BRANCH, BARRIER, EXIT

WARPS = 16
PORTS = 2
STAGING = 3
BUFFER_ENTRIES = 8
WRITE_LIMIT = 30
QUEUE_ENTRIES = 16

# Cycles from a writeback at the partition's pins to its register file write and pending clear.
# The derivative registers the writeback at its pins before the write stage, a cycle more.
WRITEBACK_CYCLES = 1
WIU5_COLLECTORS = 5
WIU5_WRITEBACK_CYCLES = 2

# Cycles between events that the plan leaves to the implementation. These are estimates.
FRONT_END_RESUME = 4
RESOLVE_TO_REDIRECT = 3
BARRIER_LOOP = 4
MERGE_BUSY = 1

WARM_UP = 500
WINDOW = 4000
REQUIRED_RATE = 1.5


class Collector:
    __slots__ = ("warp", "record", "banks", "age", "picked")


class Partition:
    def __init__(self, streams, collectors, latency, fallback=False, groups=None,
                 writeback_cycles=WRITEBACK_CYCLES):
        self.streams = streams
        self.collectors = collectors
        self.latency = latency
        self.writeback_cycles = writeback_cycles
        self.fallback = fallback
        self.local = sorted(streams)

        self.fetched = {warp: 0 for warp in self.local}
        self.credits = {warp: BUFFER_ENTRIES for warp in self.local}
        self.stopped = {warp: False for warp in self.local}
        self.resume = {warp: 0 for warp in self.local}
        self.buffer = {warp: collections.deque() for warp in self.local}
        self.staging_credits = {warp: STAGING for warp in self.local}
        self.staging = {warp: collections.deque() for warp in self.local}

        self.waiting = {warp: False for warp in self.local}
        self.busy_until = {warp: 0 for warp in self.local}
        self.next_claim = {warp: 0 for warp in self.local}
        self.done = {warp: False for warp in self.local}
        self.dispatched = {warp: 0 for warp in self.local}
        self.finish = {}
        self.arrived = set()
        self.groups = groups or {warp: (0, len(streams)) for warp in streams}
        self.exited = collections.Counter()
        self.age = {warp: rank for rank, warp in enumerate(self.local)}

        self.pending = set()
        self.outstanding = 0
        self.queue = []
        self.slots = [None] * collectors
        self.free_at = [0] * collectors
        self.last = [None, None]
        self.sequence = 0

        self.events = collections.defaultdict(list)
        self.ports = collections.Counter()
        self.resolutions = set()

        self.log = []
        self.dispatch_cycles = []
        self.busy_samples = []
        self.idle = collections.Counter()
        self.queue_peak = 0
        self.count_peak = 0

    # small utilities

    def at(self, cycle, event):
        self.events[cycle].append(event)

    def buffer_of(self, warp):
        return (warp >> 3) & 1

    def write_count(self):
        return self.outstanding + len(self.queue)

    def blocked(self, warp, cycle):
        """Returns None if the warp can issue this cycle, else the reason."""
        if self.done[warp]:
            return "empty"
        if self.waiting[warp]:
            return "branch or barrier"
        staged = self.staging[warp]
        if not staged or staged[0][1] > cycle:
            return "empty"
        if self.busy_until[warp] > cycle:
            return "list"
        record = self.streams[warp][staged[0][0]]
        for register in record.reads:
            if (warp, register) in self.pending:
                return "dependence"
        if record.dest is not None:
            if (warp, record.dest) in self.pending:
                return "dependence"
            if self.write_count() > WRITE_LIMIT:
                return "write limit"
        return None

    # pick

    def pick(self, cycle, measure):
        free = [index for index in range(self.collectors)
                if self.slots[index] is None and self.free_at[index] <= cycle]
        first = cycle & 1
        order = (first, 1 - first)
        choice = {}
        for slot in order:
            candidates = [warp for warp in self.local if self.buffer_of(warp) == slot]
            eligible = [warp for warp in candidates if self.blocked(warp, cycle) is None]
            if self.last[slot] in eligible:
                choice[slot] = self.last[slot]
            elif eligible:
                choice[slot] = min(eligible, key=lambda warp: self.age[warp])
            elif measure:
                reasons = [self.blocked(warp, cycle) for warp in candidates]
                for reason in ("write limit", "dependence", "list", "branch or barrier", "empty"):
                    if reason in reasons:
                        self.idle[reason] += 1
                        break

        # The first-choice slot takes the lowest free collector and the other slot the next one.
        assigned = {}
        if self.fallback and order[0] not in choice:
            assigned[order[1]] = free[0] if free else None
        else:
            assigned[order[0]] = free[0] if free else None
            assigned[order[1]] = free[1] if len(free) > 1 else None

        for slot in order:
            if slot not in choice:
                continue
            if assigned.get(slot) is None:
                if measure:
                    self.idle["collector"] += 1
                continue
            self.issue(choice[slot], assigned[slot], cycle)
            self.last[slot] = choice[slot]

    def issue(self, warp, index, cycle):
        position, _ = self.staging[warp].popleft()
        record = self.streams[warp][position]
        self.at(cycle + 1, ("staging credit", warp))

        collector = Collector()
        collector.warp = warp
        collector.record = record
        collector.banks = [wm.bank_of(warp, register) for register in record.reads]
        collector.age = self.sequence
        collector.picked = cycle
        self.sequence += 1
        if self.slots[index] is not None:
            raise RuntimeError("collector %d allocated twice in cycle %d" % (index, cycle))
        self.slots[index] = collector
        self.free_at[index] = None

        if record.dest is not None:
            self.pending.add((warp, record.dest))
            self.outstanding += 1
        if record.merged:
            self.busy_until[warp] = cycle + 1 + MERGE_BUSY
        if record.kind in (BRANCH, BARRIER, EXIT):
            self.waiting[warp] = True

    # operand collection

    def collect(self, cycle):
        taken = set()
        active = [index for index in range(self.collectors)
                  if self.slots[index] is not None and self.slots[index].picked < cycle]
        active.sort(key=lambda index: self.slots[index].age)
        for index in active:
            collector = self.slots[index]
            grantable = []
            for position, bank in enumerate(collector.banks):
                if bank not in taken and bank not in [collector.banks[other] for other in grantable]:
                    grantable.append(position)
            complete = len(grantable) == len(collector.banks)
            if complete:
                in_order = collector.record.index == self.next_claim[collector.warp]
                if in_order and self.ports[cycle + 1] < PORTS:
                    port = self.ports[cycle + 1]
                    self.ports[cycle + 1] += 1
                    self.next_claim[collector.warp] += 1
                    taken.update(collector.banks)
                    self.slots[index] = None
                    self.free_at[index] = cycle + 1
                    self.dispatch(collector, port, cycle + 2)
                    continue
                # Without a port the last read waits, so keep one read back.
                grantable = grantable[:-1]
            for position in sorted(grantable, reverse=True):
                taken.add(collector.banks[position])
                del collector.banks[position]

    def dispatch(self, collector, port, cycle):
        warp = collector.warp
        record = collector.record
        self.dispatch_cycles.append((cycle, cycle - 1 - collector.picked))
        self.dispatched[warp] += 1
        self.log.append((collector.picked, cycle, warp, record.index, wm.KIND_NAMES[record.kind]))
        if record.dest is not None:
            self.at(cycle + self.latency + self.writeback_cycles, ("write", port, warp, record.dest))
        if record.kind == BRANCH:
            arrival = cycle + self.latency
            while arrival in self.resolutions:
                arrival += 1
            self.resolutions.add(arrival)
            self.log.append((None, arrival, warp, record.index, "resolution"))
            self.at(arrival + RESOLVE_TO_REDIRECT + record.walk, ("redirect", warp))
        elif record.kind == BARRIER:
            self.arrived.add(warp)
            self.check_release(self.groups[warp][0], cycle)
        elif record.kind == EXIT:
            if record.index + 1 < len(self.streams[warp]):
                self.at(cycle + 1, ("redirect", warp))
            else:
                self.done[warp] = True
                self.finish[warp] = cycle
                self.exited[self.groups[warp][0]] += 1
                self.check_release(self.groups[warp][0], cycle)

    def check_release(self, group, cycle):
        # Warps of the group in other partitions are taken to arrive with the last one here.
        members = [warp for warp in self.arrived if self.groups[warp][0] == group]
        if members and len(members) == self.groups[members[0]][1] - self.exited[group]:
            for warp in members:
                self.at(cycle + BARRIER_LOOP, ("release", warp))
                self.arrived.discard(warp)

    # register file writes

    def write(self, cycle, arrivals):
        candidates = sorted(self.queue) + [(cycle, port, warp, register) for port, warp, register in arrivals]
        used = set()
        remaining = []
        for entry in candidates:
            _, _, warp, register = entry
            bank = wm.bank_of(warp, register)
            if bank in used:
                remaining.append(entry)
                continue
            used.add(bank)
            self.pending.discard((warp, register))
            self.outstanding -= 1
        self.queue = remaining
        if len(self.queue) > QUEUE_ENTRIES:
            raise RuntimeError("writeback queue overflow at cycle %d" % cycle)
        self.queue_peak = max(self.queue_peak, len(self.queue))

    # front end and refill

    def refill(self, cycle):
        for buffer in range(2):
            for warp in self.rotate(buffer, cycle):
                entries = self.buffer[warp]
                if entries and entries[0][1] <= cycle and self.staging_credits[warp] > 0:
                    position, _ = entries.popleft()
                    self.staging_credits[warp] -= 1
                    self.staging[warp].append((position, cycle + 2))
                    self.at(cycle + 2, ("credit", warp))
                    break

    def fetch(self, cycle):
        for buffer in range(2):
            for warp in self.rotate(buffer, cycle):
                stream = self.streams[warp]
                if (self.credits[warp] > 0 and not self.stopped[warp] and self.resume[warp] <= cycle
                        and self.fetched[warp] < len(stream)):
                    record = stream[self.fetched[warp]]
                    self.buffer[warp].append((self.fetched[warp], cycle + 2))
                    self.fetched[warp] += 1
                    self.credits[warp] -= 1
                    if record.kind in (BRANCH, EXIT):
                        self.stopped[warp] = True
                    break

    def rotate(self, buffer, cycle):
        warps = [warp for warp in self.local if self.buffer_of(warp) == buffer]
        start = cycle % len(warps) if warps else 0
        return warps[start:] + warps[:start]

    # main loop

    def step(self, cycle, measure):
        self.count_peak = max(self.count_peak, self.write_count())
        self.pick(cycle, measure)
        self.collect(cycle)
        if measure:
            self.busy_samples.append(sum(1 for index in range(self.collectors)
                                         if self.slots[index] is not None or self.free_at[index] > cycle))

        arrivals = []
        for event in self.events.pop(cycle, []):
            kind = event[0]
            if kind == "write":
                arrivals.append(event[1:])
            elif kind == "staging credit":
                self.staging_credits[event[1]] += 1
            elif kind == "credit":
                self.credits[event[1]] += 1
            elif kind == "redirect":
                warp = event[1]
                self.waiting[warp] = False
                self.stopped[warp] = False
                self.resume[warp] = cycle + 1 + FRONT_END_RESUME
            elif kind == "release":
                self.waiting[event[1]] = False
        arrivals.sort()
        self.write(cycle, arrivals)
        self.refill(cycle)
        self.fetch(cycle)

    def run(self, start, window):
        for cycle in range(start + window):
            self.step(cycle, cycle >= start)
        dispatched = sum(1 for cycle, _ in self.dispatch_cycles if start <= cycle < start + window)
        occupancies = [occupancy for cycle, occupancy in self.dispatch_cycles if start <= cycle < start + window]
        return {
            "rate": dispatched / window,
            "occupancy": sum(occupancies) / max(1, len(occupancies)),
            "busy": sum(self.busy_samples) / max(1, len(self.busy_samples)),
            "histogram": collections.Counter(min(occupancy, 6) for occupancy in occupancies),
        }


def streams_of(case, quadrant):
    warps = wm.run_case(case)
    return {warp.number & 15: warp.dispatches for warp in warps if warp.number >> 4 == quadrant}


def groups_of(case, quadrant):
    """Workgroup of each local warp and the arrivals its barrier needs within this partition."""
    elsewhere = collections.Counter(group for warp, _, group, _ in case.launches if warp >> 4 != quadrant)
    return {warp & 15: (group, case.groups[group] - elsewhere[group])
            for warp, _, group, _ in case.launches if warp >> 4 == quadrant}


def synthetic_streams(seed, blocks):
    case = make_cases.workload_case("throughput", list(range(WARPS)), blocks, False, seed)
    return streams_of(case, 0)


def table(arguments):
    print("Sustained workload, one partition, lane latency 8, %d warm-up cycles, %d measured"
          % (arguments.warm_up, arguments.window))
    print("%-10s %8s %10s %10s %10s %8s" % ("collectors", "rate", "occupancy", "bound", "busy", "little"))
    streams = synthetic_streams(arguments.seed, arguments.blocks)
    rows = [(str(collectors), collectors, arguments.writeback) for collectors in arguments.collectors]
    rows.append(("wiu5", WIU5_COLLECTORS, WIU5_WRITEBACK_CYCLES))
    failures = 0
    for label, collectors, writeback_cycles in rows:
        partition = Partition(streams, collectors, 8, arguments.fallback, writeback_cycles=writeback_cycles)
        result = partition.run(arguments.warm_up, arguments.window)
        bound = collectors / result["occupancy"]

        # The rate must stay under the bound, and the sampled collector use must match rate times occupancy.
        held = result["rate"] * result["occupancy"]
        holds = result["rate"] <= bound * 1.01 and abs(result["busy"] - held) <= 0.02 * collectors
        failures += not holds
        print("%-10s %8.3f %10.3f %10.3f %10.3f %8s" % (
            label, result["rate"], result["occupancy"], bound, result["busy"], "holds" if holds else "FAILS"))
        if arguments.verbose:
            slots = 2 * arguments.window
            print("           idle slot cycles: " + ", ".join(
                "%s %.1f%%" % (reason, 100.0 * count / slots) for reason, count in partition.idle.most_common()))
            total = sum(result["histogram"].values())
            print("           occupancy " + ", ".join(
                "%s%d: %.1f%%" % ("" if cycles < 6 else ">=", cycles, 100.0 * count / total)
                for cycles, count in sorted(result["histogram"].items())))
            print("           peak write count %d, peak queue %d, unfinished warps %d" % (
                partition.count_peak, partition.queue_peak,
                sum(1 for warp in partition.local if not partition.done[warp])))
        if any(partition.done.values()):
            print("error: a warp ran out of operations inside the window; raise --blocks", file=sys.stderr)
            failures += 1
        if label == "wiu5":
            met = result["rate"] >= REQUIRED_RATE
            failures += not met
            print("           wiu5, %d collectors and the writeback written %d cycles after the pins: "
                  "%.3f against the required %.1f, %s" % (
                      collectors, writeback_cycles, result["rate"], REQUIRED_RATE, "met" if met else "NOT MET"))
    return failures


def run_case_file(arguments):
    case = wm.parse_case(arguments.case)
    failures = 0
    for quadrant in arguments.quadrants:
        streams = streams_of(case, quadrant)
        if not streams:
            continue
        for collectors in arguments.collectors:
            partition = Partition(streams, collectors, case.latency, arguments.fallback,
                                  groups_of(case, quadrant), arguments.writeback)
            result = partition.run(arguments.warm_up, arguments.window)
            first_exit = min(partition.finish.values()) if partition.finish else None
            print("quadrant %d, %d collectors: rate %.3f, occupancy %.3f, first exit %s, "
                  "unfinished warps %d of %d, peak write count %d, peak queue %d" % (
                      quadrant, collectors, result["rate"], result["occupancy"], first_exit,
                      sum(1 for warp in partition.local if not partition.done[warp]), len(partition.local),
                      partition.count_peak, partition.queue_peak))
            if arguments.trace:
                for picked, cycle, warp, index, kind in sorted(partition.log, key=lambda entry: entry[1]):
                    print("  cycle %5d  warp %2d  index %3d  %-10s picked %s" % (cycle, warp, index, kind, picked))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Estimate a partition's sustained issue rate.")
    parser.add_argument("--collectors", type=int, nargs="+", default=[2, 3, 4, 5])
    parser.add_argument("--seed", type=int, default=make_cases.SEED)
    parser.add_argument("--blocks", type=int, default=400, help="branch blocks per warp program")
    parser.add_argument("--warm-up", type=int, default=WARM_UP)
    parser.add_argument("--window", type=int, default=WINDOW)
    parser.add_argument("--fallback", action="store_true",
                        help="let the second slot take the lowest collector when the first slot has no warp")
    parser.add_argument("--writeback", type=int, default=WRITEBACK_CYCLES,
                        help="cycles from a writeback at the pins to its register file write "
                             "(1 in release 1.2, %d in wiu5)" % WIU5_WRITEBACK_CYCLES)
    parser.add_argument("--case", help="run the warps of a case file instead of the synthetic workload")
    parser.add_argument("--quadrants", type=int, nargs="+", default=[0, 1, 2, 3])
    parser.add_argument("--trace", action="store_true")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    try:
        failures = run_case_file(arguments) if arguments.case else table(arguments)
    except (wm.CaseError, RuntimeError, OSError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
