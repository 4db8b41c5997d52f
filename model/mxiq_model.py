#!/usr/bin/env python3
"""Reference model of mxiq: tile rename, in-order issue, squash, commit and the row sequencer's banks."""

import argparse
import random
import sys
import zlib
from collections import deque

ARCH_TILES = 8
TAGS = 16
IQ_DEPTH = 32
LOG_DEPTH = 32
ROWS = 16
SLOTS_PER_BANK = 4
READ_CREDITS = 4
RESULT_WRITER_DEPTH = 4

COMPUTE, LOAD, STORE, ILLEGAL = 0, 1, 2, 3


class ModelError(Exception):
    pass


def check(condition, message):
    if not condition:
        raise ModelError(message)


class Instr:
    def __init__(self, kind, rob, mask=(), dst=0, src_a=0, src_b=0, b_used=False, op=0, label=""):
        self.kind = kind
        self.rob = rob
        self.mask = set(mask)
        self.dst = dst
        self.src_a = src_a
        self.src_b = src_b
        self.b_used = b_used
        self.op = op
        self.label = label
        self.seq = None
        self.dst_p = None
        self.old_p = None
        self.src_a_p = None
        self.src_b_p = None
        self.completed = False
        self.squashed = False

    @property
    def writes_tile(self):
        return self.kind in (COMPUTE, LOAD)

    def sources(self):
        if self.kind == COMPUTE:
            return [self.src_a_p, self.src_b_p] if self.b_used else [self.src_a_p]
        if self.kind == STORE:
            return [self.src_a_p]
        return []


class Rename:
    """Map table, checkpoints, free list, rename log and scoreboard."""

    def __init__(self, num_banks, policy="previous", leak_after=None, strict_checkpoint_age=False):
        self.num_banks = num_banks
        self.policy = policy
        self.last_banks = set()
        self.num_tiles = SLOTS_PER_BANK * num_banks
        self.map = [self.reset_tile(a) for a in range(ARCH_TILES)]
        self.committed = list(self.map)
        self.free = set(range(self.num_tiles)) - set(self.map)
        self.ready = [True] * self.num_tiles
        self.log = deque()
        self.checkpoints = {}
        self.pointer = 0
        self.next_seq = 0
        self.commits = 0
        self.leak_after = leak_after
        self.strict_checkpoint_age = strict_checkpoint_age

    def reset_tile(self, arch):
        return (arch % self.num_banks) * SLOTS_PER_BANK + arch // self.num_banks

    def bank(self, tile):
        return tile // SLOTS_PER_BANK

    @property
    def reserve(self):
        # Tiles kept free so that the allocator has a choice of banks.
        return self.num_banks + 1 if self.policy == "previous" else 0

    def can_rename(self, instr):
        if len(self.log) >= LOG_DEPTH:
            return False
        return len(self.free) > self.reserve

    def allocate(self, avoid_banks):
        candidates = [b for b in range(self.num_banks)
                      if any(self.bank(p) == b for p in self.free)]
        check(candidates, "allocation with an empty free list")
        preferred = [b for b in candidates if b not in avoid_banks]
        pool = preferred or candidates
        order = [(self.pointer + i) % self.num_banks for i in range(self.num_banks)]
        chosen = next(b for b in order if b in pool)
        self.pointer = (chosen + 1) % self.num_banks
        tile = min(p for p in self.free if self.bank(p) == chosen)
        self.free.remove(tile)
        return tile

    def rename(self, instr, busy_banks=()):
        check(self.can_rename(instr), "rename while the log or free list is exhausted")
        instr.seq = self.next_seq
        self.next_seq += 1

        # checkpoints for tags with none valid
        for tag in sorted(instr.mask):
            if tag not in self.checkpoints:
                self.checkpoints[tag] = (list(self.map), instr.seq)

        # sources
        if instr.kind in (COMPUTE, STORE):
            instr.src_a_p = self.map[instr.src_a]
        if instr.kind == COMPUTE and instr.b_used:
            instr.src_b_p = self.map[instr.src_b]

        # destination
        source_banks = {self.bank(p) for p in instr.sources()}
        if instr.writes_tile:
            avoid = source_banks | (self.last_banks if self.policy == "previous" else set(busy_banks))
            instr.dst_p = self.allocate(avoid)
            instr.old_p = self.map[instr.dst]
            self.map[instr.dst] = instr.dst_p
            self.ready[instr.dst_p] = False
            source_banks.add(self.bank(instr.dst_p))
        self.last_banks = source_banks

        self.log.append(instr)

    def resolve(self, tag, mispredict):
        if not mispredict:
            for instr in self.log:
                instr.mask.discard(tag)
            self.checkpoints.pop(tag, None)
            return []

        squashed = [instr for instr in self.log if tag in instr.mask]
        if not squashed:
            self.checkpoints.pop(tag, None)
            return []
        check(tag in self.checkpoints, f"mispredict of tag {tag} with no checkpoint")
        first = len(self.log) - len(squashed)
        check(all(tag in instr.mask for instr in list(self.log)[first:]),
              f"squash of tag {tag} is not a suffix of the rename log")

        saved_map, saved_seq = self.checkpoints[tag]
        self.map = list(saved_map)
        for instr in squashed:
            instr.squashed = True
            if instr.writes_tile:
                self.free.add(instr.dst_p)
            self.log.pop()

        # A tag that first appeared in the same dispatch has no known age against this one.
        for other, (_, seq) in list(self.checkpoints.items()):
            if other == tag:
                continue
            later = seq > saved_seq if self.strict_checkpoint_age else seq >= saved_seq
            if later:
                del self.checkpoints[other]
        del self.checkpoints[tag]
        return squashed

    def commit(self, rob):
        check(self.log, f"commit of ROB index {rob} with an empty log")
        head = self.log[0]
        check(head.rob == rob, f"commit of ROB index {rob}, oldest is {head.rob}")
        check(head.completed, f"commit of ROB index {rob} before completion")
        check(not head.mask, f"commit of ROB index {rob} with unresolved tags {sorted(head.mask)}")
        self.log.popleft()
        self.commits += 1
        if head.writes_tile:
            self.committed[head.dst] = head.dst_p
            if self.leak_after is not None and self.commits >= self.leak_after:
                self.leak_after = None
            else:
                self.free.add(head.old_p)
        return head

    def held(self):
        tiles = list(self.committed)
        tiles += [instr.dst_p for instr in self.log if instr.writes_tile]
        return tiles

    def check_conservation(self):
        held = self.held()
        check(len(held) == len(set(held)), f"a physical tile is held twice: {sorted(held)}")
        check(self.free.isdisjoint(held), f"tiles both free and held: {sorted(self.free & set(held))}")
        lost = set(range(self.num_tiles)) - self.free - set(held)
        check(not lost, f"free list leak, tiles neither free nor held: {sorted(lost)}")

    def check_maps(self):
        folded = list(self.committed)
        for instr in self.log:
            if instr.writes_tile:
                folded[instr.dst] = instr.dst_p
        check(folded == self.map, f"map {self.map} differs from committed map plus log {folded}")
        for tag, (saved_map, seq) in self.checkpoints.items():
            expected = list(self.committed)
            for instr in self.log:
                if instr.seq >= seq:
                    break
                if instr.writes_tile:
                    expected[instr.dst] = instr.dst_p
            check(saved_map == expected, f"checkpoint of tag {tag} holds {saved_map}, expected {expected}")


# Functional model and random traffic

def mix(op, a, b):
    return zlib.crc32(repr((op, a, b)).encode())


class FunctionalBlock:
    """Transaction-level block: values per physical tile, in-order issue, random completion delays."""

    def __init__(self, num_banks, rng, leak_after=None, strict_checkpoint_age=False):
        self.rng = rng
        self.rename = Rename(num_banks, "previous", leak_after, strict_checkpoint_age)
        self.queue = deque()
        self.executing = []
        self.values = [None] * self.rename.num_tiles
        self.golden = [("reset", a) for a in range(ARCH_TILES)]
        for arch in range(ARCH_TILES):
            self.values[self.rename.map[arch]] = self.golden[arch]
        self.stores = 0

    def can_dispatch(self, instr):
        return len(self.queue) < IQ_DEPTH and self.rename.can_rename(instr)

    def dispatch(self, instr):
        self.rename.rename(instr)
        self.queue.append(instr)

    def resolve(self, tag, mispredict):
        squashed = self.rename.resolve(tag, mispredict)
        if mispredict:
            gone = {id(instr) for instr in squashed}
            self.queue = deque(i for i in self.queue if id(i) not in gone)
            self.executing = [(i, d) for (i, d) in self.executing if id(i) not in gone]

    def issue(self):
        if not self.queue:
            return
        head = self.queue[0]
        if not all(self.rename.ready[p] for p in head.sources()):
            return
        self.queue.popleft()
        if head.kind == COMPUTE:
            b_value = self.values[head.src_b_p] if head.b_used else None
            head.result = mix(head.op, self.values[head.src_a_p], b_value)
        elif head.kind == LOAD:
            head.result = ("load", self.rng.getrandbits(32))
        elif head.kind == STORE:
            head.result = self.values[head.src_a_p]
        self.executing.append((head, self.rng.randint(0, 6)))

    def step_engines(self):
        still = []
        for instr, delay in self.executing:
            if delay > 0:
                still.append((instr, delay - 1))
                continue
            check(not instr.squashed, f"completion of squashed ROB index {instr.rob}")
            check(not instr.completed, f"ROB index {instr.rob} completed twice")
            if instr.writes_tile:
                check(instr.dst_p not in self.rename.free, f"write to free tile {instr.dst_p}")
                self.values[instr.dst_p] = instr.result
                self.rename.ready[instr.dst_p] = True
            instr.completed = True
        self.executing = still

    def commit_one(self):
        log = self.rename.log
        if not log or not log[0].completed or log[0].mask:
            return False
        head = self.rename.commit(log[0].rob)

        # architectural values in program order
        if head.kind == COMPUTE:
            b_value = self.golden[head.src_b] if head.b_used else None
            expected = mix(head.op, self.golden[head.src_a], b_value)
            check(head.result == expected, f"compute ROB {head.rob} read the wrong tiles")
            self.golden[head.dst] = expected
        elif head.kind == LOAD:
            self.golden[head.dst] = head.result
        elif head.kind == STORE:
            check(head.result == self.golden[head.src_a], f"store ROB {head.rob} sent a wrong tile")
            self.stores += 1
        return True

    def check(self):
        self.rename.check_conservation()
        self.rename.check_maps()


class RandomCore:
    """Core side: branches in program order, tags reused after resolution, rules of the interface kept."""

    def __init__(self, rng):
        self.rng = rng
        self.open_branches = []
        self.rob_at_branch = {}
        self.rob = 0
        self.op = 0

    def free_tags(self):
        return [t for t in range(TAGS) if t not in self.open_branches]

    def next_instr(self):
        # zero, one or two branches ahead of the instruction
        for _ in range(self.rng.choice([0, 0, 0, 1, 1, 2])):
            tags = self.free_tags()
            if tags:
                tag = self.rng.choice(tags)
                self.open_branches.append(tag)
                self.rob_at_branch[tag] = self.rob
        kind = self.rng.choices([COMPUTE, LOAD, STORE, ILLEGAL], [5, 3, 3, 1])[0]
        instr = Instr(kind, self.rob, self.open_branches,
                      dst=self.rng.randrange(ARCH_TILES), src_a=self.rng.randrange(ARCH_TILES),
                      src_b=self.rng.randrange(ARCH_TILES), b_used=self.rng.random() < 0.7, op=self.op)
        self.rob = (self.rob + 1) % 128
        self.op += 1
        return instr

    def pick_resolution(self, mispredict_rate):
        if not self.open_branches:
            return None
        index = self.rng.randrange(len(self.open_branches))
        tag = self.open_branches[index]
        mispredict = self.rng.random() < mispredict_rate
        if mispredict:
            # the ROB tail goes back to the branch
            self.rob = self.rob_at_branch[tag]
            del self.open_branches[index:]
        else:
            del self.open_branches[index]
        return tag, mispredict


def selftest(args):
    for seed in range(args.seeds):
        for num_banks in (6, 8, 10):
            rng = random.Random(seed * 100 + num_banks)
            leak_after = 50 if args.break_free_list else None
            block = FunctionalBlock(num_banks, rng, leak_after, args.break_checkpoint_age)
            core = RandomCore(rng)
            waiting = None
            for _ in range(args.steps):
                if waiting is None:
                    waiting = core.next_instr()
                if rng.random() < 0.7 and block.can_dispatch(waiting):
                    block.dispatch(waiting)
                    waiting = None
                if rng.random() < 0.15:
                    resolution = core.pick_resolution(args.mispredict_rate)
                    if resolution:
                        tag, mispredict = resolution
                        block.resolve(tag, mispredict)
                        # the waiting word follows the resolution
                        if waiting is not None:
                            if mispredict and tag in waiting.mask:
                                waiting = None
                            elif waiting is not None:
                                waiting.mask.discard(tag)
                block.issue()
                block.step_engines()
                if rng.random() < 0.8:
                    block.commit_one()
                block.check()

            # drain
            while core.open_branches:
                tag, _ = core.pick_resolution(0.0)
                block.resolve(tag, False)
            for _ in range(10000):
                block.issue()
                block.step_engines()
                block.commit_one()
                block.check()
                if not block.rename.log:
                    break
            check(not block.rename.log, "the block did not drain")
            check(len(block.rename.free) == block.rename.num_tiles - ARCH_TILES,
                  "free list not full after drain")
            print(f"seed {seed} banks {num_banks}: {block.rename.commits} commits, "
                  f"{block.stores} stores checked")
    print("selftest pass")
    return 0


# Cycle-approximate engines and bank allocator

class Op:
    def __init__(self, instr, age):
        self.instr = instr
        self.age = age
        self.active_from = None
        self.rows_granted = 0
        self.b_pending = False
        self.rows_accepted = 0
        self.rows_written = 0
        self.results_expected = 0


class KernelProgram:
    def __init__(self):
        self.rob = 0
        self.items = deque()
        for tile in (7, 0, 1, 3, 4):
            self.add(Instr(LOAD, 0, dst=tile, label="P"))
        self.k = 0

    def add(self, instr):
        instr.rob = self.rob
        self.rob = (self.rob + 1) % 128
        self.items.append(instr)

    def next(self):
        if not self.items:
            k = self.k
            self.add(Instr(COMPUTE, 0, dst=2 + k % 3, src_a=k % 2, src_b=7, b_used=True, op=k,
                           label=f"C{k}"))
            self.add(Instr(LOAD, 0, dst=k % 2, label=f"L{k}"))
            self.add(Instr(STORE, 0, src_a=2 + (k + 1) % 3, label=f"S{k}"))
            self.k += 1
        return self.items.popleft()


class KernelSim:
    def __init__(self, num_banks, latency, policy):
        self.rename = Rename(num_banks, policy)
        self.bank = self.rename.bank
        self.latency = latency
        self.program = KernelProgram()
        self.port_word = None
        self.queue = deque()
        self.accept = None
        self.compute = []
        self.load = []
        self.store = []
        self.writer = deque()
        self.operand_pipe = deque()
        self.store_pipe = deque()
        self.credits = {"op": READ_CREDITS, "st": READ_CREDITS}
        self.mu_results = deque()
        self.result_skid = deque()
        self.load_skid = deque()
        self.events = {}
        self.completion_times = {}
        self.next_age = 0
        self.transfers = {name: [] for name in ("mu_opa", "mu_opb", "mu_res", "ld", "st")}
        self.conflicts = []
        self.banks_by_label = {}

    def later(self, cycle, action):
        self.events.setdefault(cycle, []).append(action)

    def busy_banks(self):
        banks = set()
        for op in self.compute + list(self.writer) + self.load + self.store:
            instr = op.instr
            for tile in instr.sources() + ([instr.dst_p] if instr.writes_tile else []):
                banks.add(self.bank(tile))
        return banks

    # The head can issue on a tile, and an instruction completes, in the second cycle after the last row is written
    # or taken, since the wakeup leaves in the cycle after the write.
    def complete(self, cycle, instr):
        def done():
            instr.completed = True
            self.completion_times[instr.seq] = cycle
        self.later(cycle, done)

    def wake(self, cycle, tile):
        def set_ready():
            self.rename.ready[tile] = True
        self.later(cycle, set_ready)

    def step(self, t):
        for action in self.events.pop(t, []):
            action()
        start_queue = len(self.queue)
        start_free = len(self.rename.free)
        start_log = len(self.rename.log)
        start_ld_skid = len(self.load_skid)
        start_res_skid = len(self.result_skid)
        start_credits = dict(self.credits)

        # commit, one a cycle, the cycle after completion shows
        log = self.rename.log
        if log and log[0].completed and self.completion_times[log[0].seq] < t:
            self.rename.commit(log[0].rob)

        # rename of last cycle's dispatch
        if self.port_word is not None:
            instr = self.port_word
            self.rename.rename(instr, self.busy_banks())
            self.queue.append((instr, t + 1))
            self.port_word = None
            pending = 1
        else:
            pending = 0

        # dispatch
        need_tile = 1 if pending and self.queue[-1][0].writes_tile else 0
        disp_ready = (start_queue + pending < IQ_DEPTH and start_log + pending < LOG_DEPTH
                      and start_free - need_tile > self.rename.reserve)
        if disp_ready:
            self.port_word = self.program.next()

        # engine accept of last cycle's issue
        if self.accept is not None:
            op = self.accept
            op.active_from = t + 1
            {COMPUTE: self.compute, LOAD: self.load, STORE: self.store}.get(op.instr.kind, []).append(op)
            if op.instr.kind == ILLEGAL:
                self.complete(t + 1, op.instr)
            self.accept = None

        # head select
        if self.queue and self.queue[0][1] <= t:
            head = self.queue[0][0]
            engine = {COMPUTE: self.compute, LOAD: self.load, STORE: self.store}.get(head.kind)
            takes = engine is None or len(engine) < 2
            if takes and all(self.rename.ready[p] for p in head.sources()):
                self.queue.popleft()
                self.accept = Op(head, self.next_age)
                self.next_age += 1

        # bank requests
        requests = []
        if self.compute and self.compute[0].active_from <= t:
            op = self.compute[0]
            instr = op.instr
            writer_room = op.rows_granted > 0 or len(self.writer) < RESULT_WRITER_DEPTH
            if op.rows_granted < ROWS and start_credits["op"] > 0 and writer_room:
                a_bank = self.bank(instr.src_a_p)
                b_bank = self.bank(instr.src_b_p) if instr.b_used else None
                split = b_bank == a_bank and instr.src_b_p != instr.src_a_p
                if split and op.b_pending:
                    requests.append((op.age, "compute", op, {b_bank}))
                elif split:
                    requests.append((op.age, "compute_a", op, {a_bank}))
                else:
                    requests.append((op.age, "compute", op, {a_bank} | ({b_bank} - {None})))
        if self.store and self.store[0].active_from <= t:
            op = self.store[0]
            if op.rows_granted < ROWS and start_credits["st"] > 0:
                requests.append((op.age, "store", op, {self.bank(op.instr.src_a_p)}))
        if self.load_skid and self.load_skid[0][2] < t:
            op = self.load_skid[0][0]
            requests.append((op.age, "load", op, {self.bank(op.instr.dst_p)}))
        if self.result_skid and self.result_skid[0][2] < t:
            op = self.result_skid[0][0]
            requests.append((op.age, "result", op, {self.bank(op.instr.dst_p)}))

        # oldest first
        taken = {}
        for age, stream, op, banks in sorted(requests, key=lambda r: r[0]):
            if any(b in taken for b in banks):
                holders = sorted({taken[b] for b in banks if b in taken})
                self.conflicts.append((t, stream, op.instr.label, sorted(banks), holders))
                continue
            for b in banks:
                taken[b] = f"{stream} {op.instr.label}"
            self.grant(t, stream, op)

        # ports
        if self.operand_pipe and self.operand_pipe[0][0] <= t:
            _, op, row = self.operand_pipe.popleft()
            self.credits["op"] += 1
            self.transfers["mu_opa"].append(t)
            self.transfers["mu_opb"].append(t)
            self.mu_results.append((t + self.latency, op, row))
        if self.store_pipe and self.store_pipe[0][0] <= t:
            _, op, row = self.store_pipe.popleft()
            self.credits["st"] += 1
            self.transfers["st"].append(t)
            if row == ROWS - 1:
                self.complete(t + 2, op.instr)

        # result port: the skid can take one more row
        expecting = any(op.results_expected < ROWS for op in self.writer)
        if start_res_skid <= 1 and expecting and self.mu_results and self.mu_results[0][0] <= t:
            _, op, row = self.mu_results.popleft()
            op.results_expected += 1
            self.result_skid.append((op, row, t))
            self.transfers["mu_res"].append(t)

        # load port: only for a load held in the engine
        owner = next((op for op in self.load if op.rows_accepted < ROWS), None)
        if start_ld_skid <= 1 and owner is not None:
            self.load_skid.append((owner, owner.rows_accepted, t))
            owner.rows_accepted += 1
            self.transfers["ld"].append(t)

    def grant(self, t, stream, op):
        instr = op.instr
        self.banks_by_label.setdefault(instr.label, instr)
        if stream == "compute_a":
            op.b_pending = True
            return
        if stream == "compute":
            op.b_pending = False
            if op.rows_granted == 0:
                self.writer.append(op)
            self.operand_pipe.append((t + 3, op, op.rows_granted))
            self.credits["op"] -= 1
            op.rows_granted += 1
            if op.rows_granted == ROWS:
                self.compute.pop(0)
        elif stream == "store":
            self.store_pipe.append((t + 3, op, op.rows_granted))
            self.credits["st"] -= 1
            op.rows_granted += 1
            if op.rows_granted == ROWS:
                self.store.pop(0)
        elif stream == "load":
            self.load_skid.popleft()
            op.rows_written += 1
            if op.rows_written == ROWS:
                self.load.remove(op)
                self.wake(t + 2, instr.dst_p)
                self.complete(t + 2, instr)
        elif stream == "result":
            self.result_skid.popleft()
            op.rows_written += 1
            if op.rows_written == ROWS:
                self.writer.popleft()
                self.wake(t + 2, instr.dst_p)
                self.complete(t + 2, instr)

    def run(self, cycles):
        for t in range(cycles):
            self.step(t)
            self.rename.check_conservation()


def kernel(args):
    sim = KernelSim(args.banks, args.latency, args.policy)
    sim.run(args.cycles)
    first, last = args.warmup, args.cycles - 1
    window = last - first + 1
    check(window >= 1024, "the measured window must be at least 1,024 cycles")

    print(f"Sustained kernel, NUM_BANKS {args.banks}, result latency {args.latency} cycles, "
          f"allocator policy {args.policy}, reserve {sim.rename.reserve} tiles")
    print(f"{'k':>4} {'C.a':>4} {'C.b':>4} {'C.res':>5} {'L':>3} {'S':>3}")
    bank = sim.bank
    labels = sim.banks_by_label
    k = 0
    while f"C{k}" in labels and f"L{k}" in labels and f"S{k}" in labels:
        c, ld, st = labels[f"C{k}"], labels[f"L{k}"], labels[f"S{k}"]
        if k < args.table_rows:
            print(f"{k:>4} {bank(c.src_a_p):>4} {bank(c.src_b_p):>4} {bank(c.dst_p):>5} "
                  f"{bank(ld.dst_p):>3} {bank(st.src_a_p):>3}")
        k += 1
    if k > args.table_rows:
        print(f"  ... {k - args.table_rows} more iterations")

    print(f"window cycles {first} to {last} ({window} cycles)")
    rates = {}
    for port, cycles in sim.transfers.items():
        rows = sum(1 for c in cycles if first <= c <= last)
        rates[port] = 100.0 * rows / window
        print(f"{port:<7} {rows:>6} rows {rates[port]:6.1f} %")
    print(f"row_rate_pct {min(rates.values()):.1f}")
    for t, stream, label, banks, holders in sim.conflicts[:args.table_rows]:
        print(f"conflict cycle {t}: {stream} {label} wants bank {banks}, held by {', '.join(holders)}")
    print(f"conflicts {len(sim.conflicts)}")
    return 1 if sim.conflicts else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("kernel", help="sustained kernel on the engines and bank allocator")
    run.add_argument("--banks", type=int, default=8)
    run.add_argument("--latency", type=int, default=4, help="matrix unit, operand row to result row")
    run.add_argument("--policy", choices=["previous", "engines"], default="previous",
                     help="avoid the previous instruction's banks with a tile reserve, or the engines' banks")
    run.add_argument("--cycles", type=int, default=2600)
    run.add_argument("--warmup", type=int, default=512)
    run.add_argument("--table-rows", type=int, default=24)
    test = commands.add_parser("selftest", help="random dispatch, resolution and commit with checks")
    test.add_argument("--seeds", type=int, default=4)
    test.add_argument("--steps", type=int, default=20000)
    test.add_argument("--mispredict-rate", type=float, default=0.3)
    test.add_argument("--break-free-list", action="store_true", help="plant a leaked tile")
    test.add_argument("--break-checkpoint-age", action="store_true",
                      help="keep checkpoints taken at the mispredicted tag's own dispatch")
    args = parser.parse_args()
    try:
        return kernel(args) if args.command == "kernel" else selftest(args)
    except ModelError as error:
        print(f"FAIL: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
