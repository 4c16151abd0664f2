#!/usr/bin/env python3
"""Writes the directed and workload test cases and their expected results."""

import argparse
import os
import random
import sys

import wiu_model as wm
from wiu_model import PLAIN, BRANCH, BARRIER, EXIT

GENERATOR = "model/make_cases.py"
SEED = 20260415
DEFAULT_OUTPUT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "tests", "cases"))

WORKLOAD_BLOCKS = 46
ENGINE_SHARE_BRANCHES = 100
WORKLOAD_BLOCK_LENGTH = 16
WORKLOAD_REGION = 0x1000
WORKLOAD_BASE = 0x10000


def bank_register(warp, bank, row=0):
    """Register of the given bank for a warp, with row selecting among its eight."""
    return ((bank - warp) & 7) + 8 * row


class Code:
    """Places operations into a case's program image from a running PC."""

    def __init__(self, case, rng, pc=0):
        self.case = case
        self.rng = rng
        self.pc = pc

    def at(self, pc):
        self.pc = pc
        return self

    def emit(self, kind, dest=None, reads=(), payload=None):
        reads = list(reads) + [None] * (3 - len(reads))
        sources = [self.rng.randrange(64) if register is None else register for register in reads]
        valid = [register is not None for register in reads]

        # Unused register fields carry random numbers, so a unit that looks at them stalls or fails.
        write = dest is not None
        dest_field = dest if write else self.rng.randrange(64)
        if payload is None:
            payload = self.rng.getrandbits(34)
        word = wm.encode(kind, dest_field, write, sources, valid, payload)

        pc = self.pc
        self.case.add_op(pc, word)
        self.pc += 1
        return pc

    def plain(self, dest=None, reads=()):
        return self.emit(PLAIN, dest, reads)

    def branch(self, taken, target, dest=None, reads=()):
        return self.emit(BRANCH, dest, reads, wm.branch_payload(taken, target))

    def barrier(self, dest=None, reads=()):
        return self.emit(BARRIER, dest, reads)

    def exit(self, dest=None, reads=()):
        return self.emit(EXIT, dest, reads)


def new_case(name, *comments):
    case = wm.Case(name)
    case.comments = list(comments)
    return case, random.Random("%s:%d" % (name, SEED))


# Directed cases

def case_latency():
    case, rng = new_case("latency", "one warp, four independent plain operations in distinct banks, then exit")
    case.add_group(0, 1)
    case.add_launch(0, 0xFF, 0, 0x100)
    code = Code(case, rng, 0x100)
    code.plain(32, (8, 9, 10))
    code.plain(33, (11, 12, 13))
    code.plain(34, (14, 15))
    code.plain(35, (None, 20, 21))
    code.exit()
    return case


def case_stream():
    case, rng = new_case("stream", "one warp, 40 independent plain operations back to back, then exit",
                         "sources r0 to r23 are never written, destinations r24 to r63 are distinct")
    case.add_group(0, 1)
    case.add_launch(0, 0xFF, 0, 0x100)
    code = Code(case, rng, 0x100)
    for index in range(40):
        first = (3 * index) % 24
        code.plain(24 + index, (first, first + 1, first + 2))
    code.exit()
    return case


def case_banks():
    case, rng = new_case("banks", "warps 0 and 9 write bank 1 together (r1 of warp 0 and r0 of warp 9 share it)",
                         "then read three sources of one bank; warp 9 runs with a partial mask")
    case.add_group(0, 2)
    case.add_launch(0, 0xFF, 0, 0x200)
    case.add_launch(9, 0x5A, 0, 0x300)

    for warp, base in ((0, 0x200), (9, 0x300)):
        code = Code(case, rng, base)
        bank1 = [bank_register(warp, 1, row) for row in range(8)]
        bank5 = [bank_register(warp, 5, row) for row in range(8)]

        # bank 1 writes, three rounds
        for _ in range(3):
            for register in bank1:
                code.plain(register)

        # sources in one bank
        for row in range(6):
            code.plain(bank5[row], (bank1[row], bank1[row + 1], bank1[row + 2]))
        code.plain(bank5[6], (bank1[0], bank1[0], bank1[0]))
        code.plain(bank5[7], (bank1[7], None, bank1[3]))

        code.plain(bank1[1], (bank5[0], bank5[7], bank1[1]))
        code.exit(reads=(bank1[1], bank5[6]))
    return case


def loop_code(code):
    """Three copies of a loop body with all-taken back-edges; the last one falls through."""
    code.at(24)
    code.plain(5)
    code.plain(6, (5,))
    code.branch(0xFF, 31)

    code.at(30)
    code.branch(0xFF, 61)
    for step in range(9):
        code.plain(5 + step % 3, (5, 6 + step % 2))
    code.branch(0xFF, 30)

    code.at(60)
    code.branch(0xFF, 91)
    for step in range(9):
        code.plain(5 + step % 3, (6, 5 + step % 2, 7))
    code.branch(0xFF, 60)

    code.at(90)
    code.plain(9)
    for step in range(9):
        code.plain(5 + step % 3, (5 + step % 3, 7))
    code.branch(0x00, 90)
    code.plain(8, (5, 6, 7))
    code.exit(reads=(8,))


def uniform_code(code, base):
    """Eight uniform not-taken forward branches, then a uniform taken forward branch."""
    code.at(base)
    code.plain(7)
    for index in range(8):
        code.branch(0x00, base + 0x40 + index, reads=(7,))
        code.plain(7, (7,))
    code.branch(0xFF, base + 0x60)
    code.at(base + 0x60)
    code.plain(8, (7,))
    code.exit(reads=(8, 7))


def eight_paths_code(code, base):
    """Seven branches that each send one thread to its own target, so the list reaches eight entries."""
    targets = [0x60, 0x28, 0x50, 0x38, 0x70, 0x30, 0x48]
    code.at(base)
    code.plain(10)
    for thread, offset in enumerate(targets):
        code.branch(1 << thread, base + offset, reads=(10,))
        code.plain(11 + thread % 4, (10,))

    # A payload mask that misses the head, then a uniform taken jump, both with eight entries
    code.branch(0x7F, base + 0x7E)
    code.branch(0x80, base + 0x18)
    code.at(base + 0x18)
    while code.pc < base + 0x78:
        offset = code.pc - base
        code.plain(10 + offset % 5, (10 + (offset + 1) % 5, 10 + (offset + 3) % 5))
    code.plain(15, (10, 11, 12))
    code.plain(16, (13, 14, 15))
    code.exit(reads=(16,))


def merge_code(code, base):
    """Merges at equal PCs: by placement, by head advance, by a target of p+1 and by two taken paths."""
    code.at(base)
    code.plain(20)
    code.branch(0x0F, base + 0x11)
    while code.pc < base + 0x10:
        code.plain(21, (20, 21))
    code.branch(0x30, base + 0x20)
    while code.pc < base + 0x20:
        code.plain(22, (21, 22))
    code.plain(23, (20, 21, 22))
    code.plain(24)
    code.branch(0x55, base + 0x23)
    code.plain(25, (23, 24))
    code.branch(0x03, base + 0x40)
    code.plain(26, (25,))
    code.branch(0x0C, base + 0x40)
    while code.pc < base + 0x40:
        code.plain(27, (26, 27))
    code.plain(28, (27, 26, 25))

    # exit that leaves an entry, then the last exit
    code.branch(0x0F, base + 0x50)
    code.plain(29, (28,))
    code.exit(reads=(29,))
    code.at(base + 0x50)
    code.plain(30, (28,))
    code.exit(reads=(30, 29))


def if_else_code(code, base):
    """If-else whose then part ends in a jump to the join, with a nested if-else in the else part."""
    code.at(base)
    code.plain(20)
    code.branch(0xF0, base + 0x10, reads=(20,))
    while code.pc < base + 0x0F:
        code.plain(21, (20, 21))
    code.branch(0xFF, base + 0x18)

    code.branch(0xC0, base + 0x14, reads=(20,))
    code.plain(21, (20,))
    code.plain(22, (21,))
    code.branch(0xFF, base + 0x18)
    while code.pc < base + 0x18:
        code.plain(21, (20, 22))

    code.plain(23, (21, 22, 20))
    code.exit(reads=(23,))


def case_lists():
    case, rng = new_case("lists", "reconvergence list cases: all-taken backward loop, uniform branches,",
                         "eight-entry list, merges at equal PCs, if-else with a jump to the join")
    launches = [
        (0, 0xFF, 24), (2, 0x0F, 24),
        (1, 0xFF, 0x200), (3, 0xC3, 0x200),
        (18, 0xFF, 0x400), (19, 0x81, 0x400),
        (35, 0xFF, 0x600), (36, 0x3C, 0x600),
        (52, 0xFF, 0x800), (53, 0x3C, 0x800),
    ]
    case.add_group(0, len(launches))
    for warp, mask, pc in launches:
        case.add_launch(warp, mask, 0, pc)

    code = Code(case, rng)
    loop_code(code)
    uniform_code(code, 0x200)
    eight_paths_code(code, 0x400)
    merge_code(code, 0x600)
    if_else_code(code, 0x800)
    return case


def case_barrier():
    case, rng = new_case(
        "barrier",
        "workgroup 0: warps 0, 17, 34 start with a barrier; warp 34 exits to complete the second one",
        "workgroups 1 to 4: in quadrant q, warps 16q+4 and 16q+8 issue barriers and exits in step,",
        "while warps 16q+5 and 16q+9 branch after q plain operations so that a resolution meets the exits;",
        "workgroup 5 counts two warps but launches one (47), which ends waiting")
    case.add_group(0, 3)
    for warp, mask, pc in ((0, 0xFF, 0xA00), (17, 0xE7, 0xA00), (34, 0xFF, 0xA40)):
        case.add_launch(warp, mask, 0, pc)
    for quadrant in range(4):
        case.add_group(1 + quadrant, 4)
        base = 16 * quadrant
        for local, pc in ((4, 0xC00), (8, 0xC00), (5, 0xD00 + 0x40 * quadrant), (9, 0xD00 + 0x40 * quadrant)):
            case.add_launch(base + local, 0xFF, 1 + quadrant, pc)
    case.add_group(5, 2)
    case.add_launch(47, 0x3C, 5, 0xE00)
    code = Code(case, rng)

    # barrier before the partners are launched
    code.at(0xA00)
    code.barrier()
    code.plain(1, (2,))
    code.plain(2, (1,))
    code.barrier(3, (1, 2))
    code.plain(4, (3,))
    code.exit(reads=(4, 3))
    code.at(0xA40)
    code.barrier()
    code.plain(1)
    code.exit(reads=(1,))

    # Local warps 4 and 8 run this in step. Their registers are 0 mod 8, so they use banks 4 and 0 only.
    code.at(0xC00)
    code.plain(8)
    code.plain(16)
    code.branch(0x0F, 0xC20, reads=(8,))
    code.barrier()
    code.plain(24, (8,))
    code.barrier()
    code.plain(32, (16,))
    code.exit(reads=(32,))
    code.at(0xC20)
    code.barrier()
    code.plain(40, (24,))
    code.exit(reads=(40,))

    # Local warps 5 and 9 use registers 1 and 2 mod 8, so banks 6, 7 and 2, 3, apart from the others.
    for quadrant in range(4):
        code.at(0xD00 + 0x40 * quadrant)
        code.plain(1)
        code.plain(2)
        code.barrier()
        code.plain(9, (1,))
        code.barrier()
        for _ in range(quadrant):
            code.plain(10, (2,))
        code.branch(0x00, code.pc + 5, reads=(9,))
        code.plain(17, (10,))
        code.exit(reads=(17,))

    # never released
    code.at(0xE00)
    code.plain(1)
    code.barrier(2, (1,))
    code.plain(3, (2,))
    code.exit()
    return case


def case_launch_high():
    case, rng = new_case("launch_high", "start PCs above 2^22 and near the top of the 30-bit range,",
                         "with a branch from a high PC to a 26-bit target and back by exit; every warp",
                         "but 5 and 44 takes that branch and waits at 0x3FFFFF02 as the second entry")
    case.add_group(0, 64)
    case.add_launch(5, 0xFF, 0, 0x00400004)
    case.add_launch(27, 0xA5, 0, 0x3FFFFF00)
    case.add_launch(44, 0xFF, 0, 0x2468ACE0)
    split_masks = [0x3C, 0x99, 0x66, 0xFF, 0x81, 0x5A, 0x18, 0xE7]
    for warp in range(64):
        if warp not in (5, 27, 44):
            case.add_launch(warp, split_masks[warp % 8], 0, 0x3FFFFF00)
    code = Code(case, rng)

    code.at(0x00400004)
    code.plain(1)
    code.plain(2, (1,))
    code.branch(0xFF, 0x03FFFF00, reads=(2,))
    code.at(0x03FFFF00)
    code.plain(3, (1, 2))
    code.exit(reads=(3,))

    code.at(0x3FFFFF00)
    code.plain(1)
    code.branch(0x0F, 0x03FFFF80, reads=(1,))
    code.plain(2, (1,))
    code.exit(reads=(2,))
    code.at(0x03FFFF80)
    code.plain(3, (1,))
    code.exit(reads=(3,))

    code.at(0x2468ACE0)
    code.plain(1)
    code.plain(2, (1,))
    code.exit(reads=(2, 1))
    return case


def case_collectors():
    case, rng = new_case("collectors", "eight warps of quadrant 0 read three sources of bank 3 in every operation,",
                         "so every collector waits on one bank and both slots compete for the last free one")
    warps = [0, 1, 2, 3, 8, 9, 10, 11]
    masks = [0xFF, 0xFF, 0x0F, 0xFF, 0xFF, 0xF0, 0xFF, 0x99]
    case.add_group(0, len(warps))
    for number, (warp, mask) in enumerate(zip(warps, masks)):
        pc = 0x100 + 0x40 * number
        case.add_launch(warp, mask, 0, pc)
        code = Code(case, rng, pc)
        sources = [bank_register(warp, 3, row) for row in range(3)]
        for register in sources:
            code.plain(register)
        for index in range(16):
            code.plain(bank_register(warp, index % 8, 4 + index // 8), sources)
        code.exit(reads=sources)
    return case


def case_wbqueue():
    case, rng = new_case("wbqueue", "all 16 warps of quadrant 0 write only bank 0, with lane latency 40,",
                         "so two writebacks a cycle meet on bank 0 and the write count limit holds dispatch")
    case.latency = 40
    case.add_group(0, 16)
    for warp in range(16):
        pc = 0x100 + 0x40 * warp
        case.add_launch(warp, 0xFF if warp % 5 else 0x6D, 0, pc)
        code = Code(case, rng, pc)
        bank0 = [bank_register(warp, 0, row) for row in range(8)]
        for _ in range(3):
            for register in bank0:
                code.plain(register)
        code.plain(bank_register(warp, 4), (bank0[0], bank0[3]))
        code.exit(reads=(bank0[7], bank_register(warp, 4)))
    return case


def thread_steps(case, pc, thread):
    """Operations a thread runs from pc to its exit, or None if its path comes back to a PC."""
    seen = set()
    while pc not in seen:
        seen.add(pc)
        word = case.program[pc]
        kind = (word >> 34) & 3
        if kind == EXIT:
            return len(seen)
        if kind == BRANCH and (word >> thread) & 1:
            pc = (word >> 8) & wm.TARGET_MASK
        else:
            pc += 1
    return None


def divergence_code(code, rng, base, length):
    """Dense divergent branches, mostly short and forward, some backward, and exits near the end."""
    registers = list(range(40, 48))
    tail = base + length - 12
    code.at(base)
    while code.pc < base + length - 1:
        pc = code.pc
        choice = rng.random()
        taken = rng.getrandbits(8)
        reads = [rng.choice(registers) if rng.random() < 0.5 else None for _ in range(3)]
        dest = rng.choice(registers) if rng.random() < 0.5 else None
        if pc >= tail and choice < 0.50:
            code.exit(dest, reads)
        elif choice < 0.50:
            target = min(pc + rng.choice((1, 1, 2, 3, 5, 8, 13, 21, 34)), base + length - 1)
            code.branch(taken, target, dest, reads)
        elif choice < 0.55 and pc > base:
            code.branch(taken, max(base, pc - rng.randint(1, 12)), dest, reads)
        elif choice < 0.56:
            code.exit(dest, reads)
        else:
            code.plain(dest, reads)
    code.exit(reads=(registers[0], registers[1]))


def hole_walk_code(code, base):
    """Inserts the middle of three macro entries last, so the walk passes one entry, and then an
    all-taken branch moves the head onto the second and its target goes between the first two
    macro entries."""
    code.at(base)
    code.branch(0x01, base + 40)
    code.branch(0x02, base + 60)
    code.branch(0x04, base + 80)
    code.branch(0x08, base + 70)
    code.branch(0xF0, base + 65)
    code.at(base + 40)
    while code.pc < base + 90:
        offset = code.pc - base
        code.plain(40 + offset % 6, (40 + (offset + 1) % 6,))
    code.exit(reads=(40, 41, 42))


def backward_code(code, base):
    """Divergent backward branches while a second entry waits, first at p+1 and then further on.
    Threads that go back meet an escape branch that they jumped over on their way in."""
    code.at(base)
    code.branch(0x0F, base + 11)
    code.branch(0xF0, base + 10)
    code.plain(50)
    code.plain(51, (50,))
    code.plain(52)
    code.branch(0xC0, base + 30)
    code.branch(0x0C, base + 25)
    while code.pc < base + 10:
        code.plain(53, (52,))
    code.branch(0xC0, base + 5)
    code.branch(0x30, base + 20)
    code.branch(0x0C, base + 6)
    while code.pc < base + 40:
        offset = code.pc - base
        code.plain(50 + offset % 4, (50 + (offset + 2) % 4,))
    code.exit(reads=(50, 51))


def moved_second_code(code, base, far, back):
    """The far threads jump ahead and wait as the second entry. Then the back threads, a part of
    the others, branch backward, so the engine puts the head's split in the flops and moves the
    waiting entry to the front of the macro list. Every other path exits first, so that entry
    comes back as the head with its own mask."""
    code.at(base + 0x10)
    code.branch(far, base + 0x30)
    code.branch(back, base + 0x04)
    code.plain(54)
    code.exit(reads=(54,))
    code.at(base + 0x04)
    code.plain(55)
    code.exit(reads=(55,))
    code.at(base + 0x30)
    code.plain(56)
    code.exit(reads=(56,))


def case_walks():
    case, rng = new_case("walks", "list engine walks in every quadrant: a hole filled from the macro list after a walk",
                         "has passed an entry, divergent backward branches with a second entry at p+1 and beyond,",
                         "and a second entry moved to the macro list by a backward split, once from each half",
                         "of the threads, which comes back as the head on its own")
    code = Code(case, rng)
    hole_walk_code(code, 0x3000)
    backward_code(code, 0x3100)
    moved_second_code(code, 0x3180, 0xF0, 0x03)
    moved_second_code(code, 0x31C0, 0x0F, 0x30)
    case.add_group(0, 16)
    for quadrant in range(4):
        case.add_launch(16 * quadrant + 5 * quadrant, 0xFF, 0, 0x3000)
    for quadrant in range(4):
        case.add_launch(16 * quadrant + (12 + 5 * quadrant) % 16, 0xFF, 0, 0x3100)
    for quadrant in range(4):
        case.add_launch(16 * quadrant + 3, 0xBB if quadrant % 2 else 0xFF, 0, 0x3190)
        case.add_launch(16 * quadrant + 7, 0xFF if quadrant % 2 else 0xDD, 0, 0x31D0)
    return case


def case_redirects():
    case, rng = new_case("redirects", "all 64 warps split at a branch, wait at one barrier and then exit from the head,",
                         "so that 16 redirects to the other entry are pending at once in every quadrant")
    base = 0x3200
    case.add_group(1, 64)
    for warp in range(64):
        case.add_launch(warp, 0xFF, 1, base)
    code = Code(case, rng, base)
    code.branch(0xF0, base + 8)
    code.barrier()
    code.exit()
    code.at(base + 8)
    code.plain(12)
    code.exit(reads=(12,))
    return case


def divergence_launches(case, rng, base, length, warps):
    """A start PC and mask for each warp, so that each one's run has divergent branches and an
    exit that leaves entries behind."""
    launches = []
    for warp in warps:
        while True:
            start = base + 4 * rng.randrange(length // 6)
            mask = 0xFF if rng.random() < 0.3 else rng.randrange(1, 256)
            trial = wm.Case()
            trial.program = case.program
            trial.add_group(0, 1)
            trial.add_launch(warp, mask, 0, start)
            dispatches = wm.run_case(trial)[0].dispatches
            divergent = sum(1 for record in dispatches if record.kind == BRANCH and record.walk)
            early_exits = sum(1 for record in dispatches[:-1] if record.kind == EXIT)
            if divergent >= 2 and early_exits >= 1 and len(dispatches) <= 120:
                break
        launches.append((warp, mask, start))
    return launches


def divergence_case(name, base, comments):
    """All 64 warps run one random image of divergent code placed at base."""
    case, rng = new_case(name, *comments)
    length = 120
    shape = random.Random("divergence:%d" % SEED)
    while True:
        case.program = {}
        code = Code(case, shape)
        divergence_code(code, shape, base, length)
        paths = [thread_steps(case, base + offset, thread) for offset in range(0, length, 4) for thread in range(8)]
        if None not in paths:
            break
    case.add_group(0, 64)
    for warp, mask, start in divergence_launches(case, rng, base, length, range(64)):
        case.add_launch(warp, mask, 0, start)
    return case


def case_divergence():
    return divergence_case("divergence", 0x2AAAA80, [
        "random divergent branches, short forward, backward and to p+1, with exits that leave entries;",
        "all 64 warps run one image at 0x2AAAA80 from their own start PC and mask"])


def case_divergence_moved():
    return divergence_case("divergence_moved", 0x1555500, [
        "the image of the divergence case moved to 0x1555500, so that every PC bit from 7 to 25 takes",
        "the other value, run by every warp again after its run of the divergence case"])


def case_engine_share():
    case, rng = new_case("engine_share", "all 64 warps pass a barrier and then run %d uniform taken branches each," % ENGINE_SHARE_BRANCHES,
                         "so that every resolution of a quadrant waits for the one list engine")
    base = 0x4000
    order = [16 * quadrant + local for local in range(16) for quadrant in range(4)]
    case.add_group(0, 64)
    for warp in order:
        case.add_launch(warp, 0xFF if warp % 3 else 0xE7, 0, base)
    code = Code(case, rng, base)
    code.barrier()
    for index in range(ENGINE_SHARE_BRANCHES):
        code.plain(57 + index % 4)
        code.branch(0xFF, code.pc + 2)
        code.pc += 1
    code.exit(reads=(57, 58, 59, 60))
    return case


# Sustained workload

def random_sources(rng):
    if rng.random() < 0.5:
        return [rng.randrange(64) for _ in range(3)]
    sources = [rng.randrange(64) for _ in range(3)]
    sources[rng.randrange(3)] = None
    return sources


def workload_code(code, rng, blocks, mask):
    """Blocks of 15 plain operations and a branch; a quarter of the branches diverge and rejoin."""
    for block in range(blocks):
        for _ in range(WORKLOAD_BLOCK_LENGTH - 1):
            code.plain(rng.randrange(64), random_sources(rng))

        pc = code.pc
        choice = rng.random()
        last = block == blocks - 1
        if choice < 0.25 and bin(mask).count("1") > 1 and not last:
            taken = 0
            while taken == 0 or taken == mask:
                taken = rng.getrandbits(8) & mask
            target = pc + 1 + rng.randint(1, WORKLOAD_BLOCK_LENGTH - 2)
            code.branch(rng.getrandbits(8) & ~mask & 0xFF | taken, target,
                        rng.randrange(64), random_sources(rng))
        elif choice < 0.625:
            code.branch(rng.getrandbits(8) & ~mask & 0xFF, pc + 1 + rng.randint(1, 14),
                        rng.randrange(64), random_sources(rng))
        else:
            skip = rng.randint(0, 3)
            code.branch(0xFF, pc + 1 + skip, rng.randrange(64), random_sources(rng))
            for _ in range(skip):
                code.plain(rng.randrange(64), random_sources(rng))
    code.exit()


def workload_case(name, warps, blocks, start_barrier, seed):
    """The plan's sustained workload for the given warps, each with a program of its own."""
    case = wm.Case(name)
    rng = random.Random("%s:%d" % (name, seed))
    region = WORKLOAD_REGION
    while region < blocks * (WORKLOAD_BLOCK_LENGTH + 3) + 2:
        region *= 2
    case.add_group(0, len(warps))
    for warp in warps:
        pc = WORKLOAD_BASE + region * warp
        case.add_launch(warp, 0xFF, 0, pc)
        code = Code(case, rng, pc)
        if start_barrier:
            code.barrier()
        workload_code(code, rng, blocks, 0xFF)
    return case


def case_workload():
    order = [16 * quadrant + local for local in range(16) for quadrant in range(4)]
    case = workload_case("workload", order, WORKLOAD_BLOCKS, True, SEED)
    case.comments = [
        "sustained workload: 64 warps in one workgroup, all held by a barrier at their first operation",
        "until the last launch; then %d blocks of 15 plain operations and a branch, a quarter divergent" % WORKLOAD_BLOCKS,
    ]
    return case


CASES = [case_latency, case_stream, case_banks, case_lists, case_barrier, case_launch_high,
         case_divergence, case_divergence_moved, case_walks, case_engine_share, case_redirects, case_collectors,
         case_wbqueue, case_workload]


def generate(output):
    """Write every case and its expected file into output; returns the file names."""
    os.makedirs(output, exist_ok=True)
    written = []
    for builder in CASES:
        case = builder()
        warps = wm.run_case(case)
        for suffix, text in ((".case", case.text(GENERATOR)),
                             (".expect", wm.expect_text(warps, "%s with model/wiu_model.py" % GENERATOR))):
            name = case.name + suffix
            with open(os.path.join(output, name), "w") as handle:
                handle.write(text)
            written.append(name)
    return written


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and their expected results.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="folder for the files (default tests/cases)")
    arguments = parser.parse_args()
    try:
        written = generate(arguments.output)
    except wm.CaseError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    for name in written:
        size = os.path.getsize(os.path.join(arguments.output, name))
        print("%-22s %9d bytes" % (name, size))
    return 0


if __name__ == "__main__":
    sys.exit(main())
