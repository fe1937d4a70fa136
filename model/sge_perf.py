#!/usr/bin/env python3
# ============================================================================
# sge_perf.py: cycle-level throughput model of the gather pipeline
# ============================================================================

import argparse
import bisect
import collections
import random
import sys
import time

SLICES = 8
LANES = 8
COLUMNS = 2 * LANES
BUCKETS = 64

# ----------------------------------------------------------------------------
# Parameters
# ----------------------------------------------------------------------------

DEFAULTS = {
    "arrival_depth":    32,
    "lane_fifo_depth":  4,
    "free_order_depth": 128,
    "ways":             8,
    "refetch_depth":    16,
    "fifo_stop_free":   6,
    "max_vids":         256,
    "refetch_interval": 5,
    "free_delay":       8,
    "free_per_cycle":   2,
    "release_to_gv":    5,
}

# Allocator rules other than the specified ones, for comparison only
RULES = {
    "lockout_fifo_requests":   1,
    "refetch_by_report":       0,
    "refetch_column_priority": 0,
}

# Latencies in clock edges. An event captured at edge t is seen by the
# consumer's logic at edge t + latency.
LATENCIES = {
    "admit_to_insert":      3,   # dist register, slice input register, arrival queue
    "insert_to_grant":      2,   # ins_* register, top input register
    "credit_to_admit":      2,   # arr_credit register, top input register
    "slice_state_to_grant": 3,   # queue state, rf_* register, top input register
    "grant_to_pop":         2,   # grant register, slice input register
    "pop_to_accept":        1,   # bank request register
    "accept_to_check":      3,   # bank latency 2, bank_rsp input register
    "check_to_top":         1,   # ret_* register
    "refusal_to_queue":     1,
    "store_to_read":        2,   # port register, slice input register, SRAM address
    "store_to_compare":     4,
    "report_to_top":        1,   # mk_* and hold registers
    "top_to_rob_write":     3,   # out crossbar register, land_* register, SRAM write
    "release_to_rob_read":  2,
    "xfer_to_slice":        2,   # xfer register, xfer_valid input register
    "freed_to_admit":       3,   # freed register, top input register, vid counter
}
STORE_BOUND = 7


def bucket_of(address):
    return ((address >> 5) ^ (address >> 11)) & 63


# ----------------------------------------------------------------------------
# Workloads
# ----------------------------------------------------------------------------

class Workload:
    def __init__(self, name, rng):
        self.name = name
        self.rng = rng
        self.count = 0

    def vector(self):
        rng = self.rng
        number = self.count
        self.count += 1
        if self.name == "uniform":
            return [rng.getrandbits(29) << 2 for _ in range(LANES)]
        if self.name == "permutation":
            banks = rng.sample(range(LANES), LANES)
            return [(rng.getrandbits(26) << 5) | (bank << 2) for bank in banks]
        if self.name == "stride32":
            return [0x10000000 + 32 * (LANES * number + lane) for lane in range(LANES)]
        if self.name == "splat":
            return [0x00001000] * LANES
        raise ValueError(self.name)


# ----------------------------------------------------------------------------
# Model state
# ----------------------------------------------------------------------------

class Element:
    __slots__ = ("vector", "lane", "slice", "address", "bucket", "column",
                 "way", "visible", "marked", "freed", "where", "writes",
                 "refetching")

    def __init__(self, vector, lane, address):
        self.vector = vector
        self.lane = lane
        self.slice = (address >> 2) & 7
        self.address = address
        self.bucket = bucket_of(address)
        self.column = 2 * lane + (vector.number & 1)
        self.way = None
        self.visible = 0
        self.marked = False
        self.freed = False
        self.where = "arrival"
        self.writes = []
        self.refetching = False


class Vector:
    __slots__ = ("number", "elements", "per_slice", "landed", "released",
                 "gv_capture", "transfer", "freed_slices")

    def __init__(self, number):
        self.number = number
        self.elements = [None] * LANES
        self.per_slice = [0] * SLICES
        self.landed = [0] * LANES
        self.released = None
        self.gv_capture = None
        self.transfer = None
        self.freed_slices = 0


class Slice:
    def __init__(self, index, params):
        self.index = index
        self.arrival = collections.deque()
        self.table = [[None] * params["ways"] for _ in range(BUCKETS)]
        self.free_order = collections.deque()
        self.lane_fifo = [collections.deque() for _ in range(COLUMNS)]
        self.refetch = collections.deque()
        self.refusals_in_flight = 0
        self.pending = {}
        self.reads_in_flight = collections.Counter()
        self.read_busy = set()
        self.free_vector = 0
        self.free_left = None
        self.checks = collections.defaultdict(list)
        self.compares = collections.defaultdict(list)
        self.picks = collections.defaultdict(list)
        self.grants = collections.defaultdict(list)
        self.refusals = collections.defaultdict(list)
        self.stats = collections.Counter()
        self.peak_tags = 0


def take(schedule, edge):
    return schedule.pop(edge, ())


class Model:
    def __init__(self, workload, params, latency, seed, conflict, background,
                 refusal, cycles, warmup, aim="any"):
        self.params = params
        self.latency = latency
        self.aim = aim
        self.rng = random.Random(seed)
        self.workload = Workload(workload, random.Random(seed + 1))
        self.conflict = conflict
        self.background = background
        self.refusal = refusal
        self.cycles = cycles
        self.warmup = warmup
        self.slices = [Slice(index, params) for index in range(SLICES)]
        self.vectors = []
        self.next_vector = None

        # index unit
        self.credits = [params["arrival_depth"]] * SLICES
        self.credit_returns = collections.defaultdict(list)
        self.vids_in_flight = 0
        self.peak_vids = 0
        self.vid_returns = collections.defaultdict(int)

        # allocator
        self.count = [[0] * COLUMNS for _ in range(SLICES)]
        self.count_updates = collections.defaultdict(list)
        self.views = collections.defaultdict(list)
        self.rf_view = [None] * SLICES
        self.stop_view = [False] * SLICES
        self.last_refetch_grant = [-100] * SLICES
        self.refetch_reports = collections.defaultdict(list)
        self.refetch_order = [collections.deque() for _ in range(SLICES)]
        self.priority = 0

        # emitter
        self.top_events = collections.defaultdict(list)
        self.release_pointer = 0
        self.pipeline = collections.deque()
        self.transfer_pointer = 0

        # stores
        self.conflict_debt = 0.0
        self.store_history = collections.defaultdict(list)

        self.stats = collections.Counter()
        self.window_elements = 0
        self.bound_violations = 0

    # ------------------------------------------------------------------------
    # Stores on the st link
    # ------------------------------------------------------------------------

    def store_step(self, t):
        rng = self.rng
        addresses = []
        while self.conflict_debt >= 1.0 and len(addresses) < 2:
            if self.transfer_pointer >= len(self.vectors):
                break
            first = self.transfer_pointer
            if self.aim == "recent":
                first = max(first, len(self.vectors) - 16)
            number = rng.randrange(first, len(self.vectors))
            lanes = [e for e in self.vectors[number].elements if e is not None]
            element = rng.choice(lanes)
            addresses.append(element.address)
            self.store_history[element.address].append(t)
            self.conflict_debt -= 1.0
            self.stats["stores_aimed"] += 1
        for _ in range(2 - len(addresses)):
            if rng.random() < self.background / 2:
                addresses.append(0x80000000 | (rng.getrandbits(29) << 2))
                self.stats["stores_background"] += 1
        if len(addresses) == 2:
            rng.shuffle(addresses)
        seen = set()
        for address in addresses:
            sl = self.slices[(address >> 2) & 7]
            sl.compares[t + self.latency["store_to_compare"]].append(address)
            if sl.index not in seen:
                sl.read_busy.add(t + self.latency["store_to_read"])
                seen.add(sl.index)
            else:
                self.stats["store_pairs_one_slice"] += 1

    # ------------------------------------------------------------------------
    # Emitter and gv port
    # ------------------------------------------------------------------------

    def drop_from(self, number, t):
        kept = collections.deque()
        dropped = None
        for vector in self.pipeline:
            if vector.number >= number and vector.gv_capture >= t:
                if dropped is None:
                    dropped = vector.number
                vector.released = None
                vector.gv_capture = None
            else:
                kept.append(vector)
        self.pipeline = kept
        if dropped is not None:
            self.release_pointer = dropped
            self.stats["replays"] += 1

    def emitter_step(self, t):
        returns = []
        reports = []
        hold = False
        for kind, item in take(self.top_events, t):
            if kind == "ret":
                returns.append(item)
            elif kind == "mk":
                reports.append(item)
            else:
                hold = True

        for element, accept in returns:
            element.writes.append((t - 1 + self.latency["top_to_rob_write"], accept))
            element.vector.landed[element.lane] = t + 1
            element.where = "landed"
            element.refetching = False
        for element in reports:
            vector = element.vector
            if vector.transfer is not None:
                continue
            vector.landed[element.lane] = None
            if vector.gv_capture is not None and vector.gv_capture >= t:
                self.drop_from(vector.number, t)

        if hold:
            self.stats["hold_cycles"] += 1
            if self.pipeline and self.pipeline[-1].gv_capture >= t:
                first = min(v.number for v in self.pipeline if v.gv_capture >= t)
                self.drop_from(first, t)

        # release
        head = self.release_pointer
        if hold:
            self.stats["release_hold"] += 1
        elif head >= len(self.vectors):
            self.stats["release_empty"] += 1
        else:
            vector = self.vectors[head]
            missing = [lane for lane in range(LANES)
                       if vector.landed[lane] is None or vector.landed[lane] > t]
            if not missing:
                vector.released = t
                vector.gv_capture = t + self.params["release_to_gv"]
                self.pipeline.append(vector)
                self.release_pointer += 1
                self.stats["release_done"] += 1
            else:
                element = vector.elements[missing[0]]
                if element.marked:
                    cause = "refetch_marked"
                elif element.refetching:
                    cause = "refetch_" + element.where
                else:
                    cause = "load_" + element.where
                self.stats["release_wait_" + cause] += 1

        # transfer, gv_ready always high
        if not (self.pipeline and self.pipeline[0].gv_capture == t - 1):
            if t >= self.warmup:
                self.stats["gv_idle_window"] += 1
        else:
            vector = self.pipeline.popleft()
            vector.transfer = t
            self.transfer_pointer = vector.number + 1
            used = [e for e in vector.elements if e is not None]
            self.stats["vectors"] += 1
            if t >= self.warmup:
                self.window_elements += len(used)
            self.check_bound(vector, t)

    def check_bound(self, vector, t):
        read_edge = vector.released + self.latency["release_to_rob_read"]
        for element in vector.elements:
            if element is None:
                continue
            writes = [w for w in element.writes if w[0] < read_edge]
            if not writes:
                self.bound_violations += 1
                continue
            accept = max(writes)[1]
            history = self.store_history.get(element.address)
            if not history:
                continue
            position = bisect.bisect_left(history, accept)
            if position < len(history) and history[position] <= t - STORE_BOUND:
                self.bound_violations += 1

    # ------------------------------------------------------------------------
    # Slice
    # ------------------------------------------------------------------------

    def pick(self, sl, bucket, t):
        row = sl.table[bucket]
        room = self.params["refetch_depth"] - len(sl.refetch) - sl.refusals_in_flight
        for element in row:
            if element is not None and element.marked:
                if room <= 0:
                    sl.stats["pick_blocked"] += 1
                    break
                element.marked = False
                element.where = "refetch"
                element.refetching = True
                sl.refetch.append(element)
                self.refetch_reports[t + self.latency["insert_to_grant"]].append((sl.index, element.column))
                self.top_events[t + self.latency["report_to_top"] + 1].append(("mk", element))
                sl.stats["picks"] += 1
                break
        self.update_pending(sl, bucket)

    def update_pending(self, sl, bucket):
        if any(e is not None and e.marked for e in sl.table[bucket]):
            sl.pending[bucket] = True
        else:
            sl.pending.pop(bucket, None)

    def slice_step(self, sl, t):
        params = self.params
        stats = sl.stats

        # return check against the marked flops
        for element, accept in take(sl.checks, t):
            if element.freed:
                stats["return_dead"] += 1
            elif element.marked:
                stats["return_discarded"] += 1
            else:
                element.where = "returning"
                self.top_events[t + self.latency["check_to_top"] + 1].append(("ret", (element, accept)))

        # refusals into the refetch queue
        for element in take(sl.refusals, t):
            sl.refusals_in_flight -= 1
            element.where = "refetch"
            element.refetching = True
            sl.refetch.append(element)
            self.refetch_reports[t + self.latency["insert_to_grant"]].append((sl.index, element.column))
            if len(sl.refetch) > params["refetch_depth"]:
                self.stats["refetch_overflow"] += 1

        # store compare
        stores = take(sl.compares, t)
        if stores:
            address = stores[0]
            bucket = bucket_of(address)
            for element in sl.table[bucket]:
                if element is not None and element.address == address and not element.marked:
                    element.marked = True
                    stats["hits"] += 1
            self.pick(sl, bucket, t)
            for address in stores[1:]:
                bucket = bucket_of(address)
                for element in sl.table[bucket]:
                    if element is not None and not element.marked:
                        element.marked = True
                        stats["hits_whole_bucket"] += 1
                self.update_pending(sl, bucket)

        # pending buckets
        for bucket in take(sl.picks, t):
            sl.reads_in_flight[bucket] -= 1
            self.pick(sl, bucket, t)
        if t in sl.read_busy:
            sl.read_busy.discard(t)
        elif sl.pending:
            for bucket in sl.pending:
                marked = sum(1 for e in sl.table[bucket] if e is not None and e.marked)
                if marked > sl.reads_in_flight[bucket]:
                    sl.reads_in_flight[bucket] += 1
                    sl.picks[t + 2].append(bucket)
                    break

        # insert stage
        if not sl.arrival or sl.arrival[0].visible > t:
            stats["insert_empty"] += 1
        else:
            element = sl.arrival[0]
            row = sl.table[element.bucket]
            fifo = sl.lane_fifo[element.column]
            if None not in row:
                stats["insert_stall_bucket"] += 1
            elif len(sl.free_order) >= params["free_order_depth"]:
                stats["insert_stall_free_order"] += 1
            elif len(fifo) >= params["lane_fifo_depth"]:
                stats["insert_stall_lane_fifo"] += 1
            else:
                sl.arrival.popleft()
                way = row.index(None)
                row[way] = element
                element.way = way
                element.where = "lane_fifo"
                sl.free_order.append(element)
                fifo.append(element)
                self.count_updates[t + self.latency["insert_to_grant"]].append((sl.index, element.column))
                self.credit_returns[t + self.latency["credit_to_admit"]].append(sl.index)
                stats["insert_done"] += 1
                if len(sl.free_order) > sl.peak_tags:
                    sl.peak_tags = len(sl.free_order)

        # free in vid order after the transfer
        if sl.free_vector < len(self.vectors):
            vector = self.vectors[sl.free_vector]
            if vector.transfer is not None and vector.transfer + self.latency["xfer_to_slice"] + params["free_delay"] <= t:
                if sl.free_left is None:
                    sl.free_left = vector.per_slice[sl.index]
                for _ in range(min(params["free_per_cycle"], sl.free_left)):
                    element = sl.free_order.popleft()
                    sl.table[element.bucket][element.way] = None
                    element.freed = True
                    element.where = "freed"
                    if element.marked:
                        element.marked = False
                        self.update_pending(sl, element.bucket)
                    sl.free_left -= 1
                if sl.free_left == 0:
                    sl.free_left = None
                    sl.free_vector += 1
                    vector.freed_slices += 1
                    if vector.freed_slices == SLICES:
                        self.vid_returns[t + self.latency["freed_to_admit"]] += 1

        # grants reach the slice
        for column, refetch in take(sl.grants, t):
            if refetch:
                if not sl.refetch or sl.refetch[0].column != column:
                    stats["refetch_grant_unused"] += 1
                    continue
                element = sl.refetch.popleft()
            else:
                element = sl.lane_fifo[column].popleft()
            if element.freed:
                stats["grant_killed"] += 1
                continue
            if self.refusal and self.rng.random() < self.refusal:
                stats["refused"] += 1
                sl.refusals_in_flight += 1
                sl.refusals[t + self.latency["pop_to_accept"] + self.latency["refusal_to_queue"]].append(element)
                continue
            accept = t + self.latency["pop_to_accept"]
            element.where = "bank"
            sl.checks[accept + self.latency["accept_to_check"]].append((element, accept))
            stats["bank_accepted"] += 1
            if refetch:
                stats["refetches"] += 1

        # outputs to the top
        head = sl.refetch[0].column if sl.refetch else None
        free = params["refetch_depth"] - len(sl.refetch) - sl.refusals_in_flight
        stop = free <= params["fifo_stop_free"]
        self.views[t + self.latency["slice_state_to_grant"]].append((sl.index, head, stop))
        if sl.pending:
            self.top_events[t + self.latency["report_to_top"] + 1].append(("hold", sl.index))
            stats["hold_raised"] += 1

    # ------------------------------------------------------------------------
    # Allocator
    # ------------------------------------------------------------------------

    def allocator_step(self, t):
        params = self.params
        count = self.count
        for index, column in take(self.count_updates, t):
            count[index][column] += 1
        for index, head, stop in take(self.views, t):
            self.rf_view[index] = head
            self.stop_view[index] = stop
        by_report = params["refetch_by_report"]
        for index, column in take(self.refetch_reports, t):
            self.refetch_order[index].append(column)
        if by_report:
            for index in range(SLICES):
                order = self.refetch_order[index]
                self.rf_view[index] = order[0] if order else None

        requests = [0] * SLICES
        refetch_row = [False] * SLICES
        for index in range(SLICES):
            stats = self.slices[index].stats
            head = self.rf_view[index]
            if head is not None and (by_report or
                                     t >= self.last_refetch_grant[index] + params["refetch_interval"]):
                requests[index] = 1 << head
                refetch_row[index] = True
                continue
            if head is not None:
                stats["alloc_refetch_lockout"] += 1
                if not params["lockout_fifo_requests"]:
                    continue
            if self.stop_view[index]:
                if any(count[index]):
                    stats["alloc_fifo_stop"] += 1
                continue
            mask = 0
            row = count[index]
            for column in range(COLUMNS):
                if row[column]:
                    mask |= 1 << column
            requests[index] = mask

        if params["refetch_column_priority"]:
            claimed = 0
            for index in range(SLICES):
                if refetch_row[index]:
                    claimed |= requests[index]
            for index in range(SLICES):
                if not refetch_row[index]:
                    requests[index] &= ~claimed

        # one wavefront pass with rotating priority
        row_free = [True] * SLICES
        column_free = [True] * COLUMNS
        granted = [None] * SLICES
        priority = self.priority
        for step in range(COLUMNS):
            diagonal = (priority + step) % COLUMNS
            for index in range(SLICES):
                if not row_free[index]:
                    continue
                column = (index + diagonal) % COLUMNS
                if column_free[column] and (requests[index] >> column) & 1:
                    row_free[index] = False
                    column_free[column] = False
                    granted[index] = column
        self.priority = (priority + 1) % COLUMNS

        for index in range(SLICES):
            stats = self.slices[index].stats
            column = granted[index]
            if column is None:
                if requests[index]:
                    stats["alloc_lost"] += 1
                else:
                    stats["alloc_no_request"] += 1
                continue
            if refetch_row[index]:
                self.last_refetch_grant[index] = t
                if self.refetch_order[index]:
                    self.refetch_order[index].popleft()
                stats["alloc_grant_refetch"] += 1
            else:
                count[index][column] -= 1
                stats["alloc_grant_fifo"] += 1
            self.slices[index].grants[t + self.latency["grant_to_pop"]].append((column, refetch_row[index]))

    # ------------------------------------------------------------------------
    # Index unit admission
    # ------------------------------------------------------------------------

    def admit_step(self, t):
        params = self.params
        for index in take(self.credit_returns, t):
            self.credits[index] += 1
        self.vids_in_flight -= self.vid_returns.pop(t, 0)

        if self.next_vector is None:
            self.next_vector = self.workload.vector()
        addresses = self.next_vector
        need = [0] * SLICES
        for address in addresses:
            need[(address >> 2) & 7] += 1
        if self.vids_in_flight >= params["max_vids"]:
            self.stats["admit_stall_vids"] += 1
            return
        short = [index for index in range(SLICES) if need[index] > self.credits[index]]
        if short:
            self.stats["admit_stall_credit"] += 1
            return

        vector = Vector(len(self.vectors))
        self.vectors.append(vector)
        self.next_vector = None
        self.vids_in_flight += 1
        self.peak_vids = max(self.peak_vids, self.vids_in_flight)
        for lane, address in enumerate(addresses):
            element = Element(vector, lane, address)
            element.visible = t + self.latency["admit_to_insert"]
            vector.elements[lane] = element
            vector.landed[lane] = None
            vector.per_slice[element.slice] += 1
            self.slices[element.slice].arrival.append(element)
        for index in range(SLICES):
            self.credits[index] -= need[index]
        self.conflict_debt += self.conflict * len(addresses)
        self.stats["admit_done"] += 1

    # ------------------------------------------------------------------------

    def run(self):
        occupancy = collections.Counter()
        for t in range(self.cycles):
            self.store_step(t)
            self.emitter_step(t)
            for sl in self.slices:
                self.slice_step(sl, t)
            self.allocator_step(t)
            self.admit_step(t)
            if t >= self.warmup:
                occupancy["vids"] += self.vids_in_flight
                for sl in self.slices:
                    occupancy["arrival"] += len(sl.arrival)
                    occupancy["lane_fifo"] += sum(len(f) for f in sl.lane_fifo)
                    occupancy["tags"] += len(sl.free_order)
                    occupancy["refetch"] += len(sl.refetch)
                occupancy["backlog"] += len(self.vectors) - self.release_pointer
        self.occupancy = occupancy
        return self

    def results(self):
        window = self.cycles - self.warmup
        total = collections.Counter()
        for sl in self.slices:
            total.update(sl.stats)
        slice_cycles = window * SLICES
        result = {
            "elements_per_cycle": self.window_elements / window,
            "peak_vids":          self.peak_vids,
            "peak_tags":          max(sl.peak_tags for sl in self.slices),
            "refetches":          total["refetches"],
            "hits":               total["hits"] + total["hits_whole_bucket"],
            "hold_cycles":        self.stats["hold_cycles"],
            "replays":            self.stats["replays"],
            "bound_violations":   self.bound_violations,
            "refetch_overflow":   self.stats["refetch_overflow"],
            "vectors":            self.stats["vectors"],
        }
        result["stats"] = self.stats
        result["slice_stats"] = total
        result["occupancy"] = {k: v / window for k, v in self.occupancy.items()}
        result["slice_cycles"] = slice_cycles
        result["cycles"] = self.cycles
        return result


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

RUNS = [
    ("uniform",     "uniform",     True),
    ("permutation", "permutation", False),
    ("stride32",    "stride32",    False),
    ("splat",       "splat",       False),
]

TARGETS = {"uniform": 7.2, "permutation": 8.0}


def stall_table(name, result):
    stats = result["stats"]
    slice_stats = result["slice_stats"]
    cycles = result["cycles"]
    slice_cycles = cycles * SLICES
    lines = ["stall counters, %s (whole run, %d cycles)" % (name, cycles)]

    def row(label, value, base):
        lines.append("  %-34s %9d  %6.1f%%" % (label, value, 100.0 * value / base))

    for key in ("admit_done", "admit_stall_credit", "admit_stall_vids"):
        row(key, stats[key], cycles)
    for key in ("insert_done", "insert_empty", "insert_stall_bucket",
                "insert_stall_free_order", "insert_stall_lane_fifo"):
        row(key, slice_stats[key], slice_cycles)
    for key in ("alloc_grant_fifo", "alloc_grant_refetch", "alloc_lost",
                "alloc_no_request", "alloc_fifo_stop", "alloc_refetch_lockout"):
        row(key, slice_stats[key], slice_cycles)
    release_keys = sorted(k for k in stats if k.startswith("release_"))
    for key in release_keys:
        row(key, stats[key], cycles)
    for key in ("hits", "hits_whole_bucket", "picks", "pick_blocked",
                "return_discarded", "return_dead", "grant_killed", "refused",
                "refetch_grant_unused"):
        lines.append("  %-34s %9d" % (key, slice_stats[key]))
    for key in ("stores_aimed", "stores_background", "store_pairs_one_slice", "replays",
                "gv_idle_window"):
        lines.append("  %-34s %9d" % (key, stats[key]))
    lines.append("  mean occupancy over the window (all slices):")
    for key, value in sorted(result["occupancy"].items()):
        lines.append("    %-32s %9.2f" % (key, value))
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Embayment-SGE throughput model")
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--conflict", type=float, default=0.02,
                        help="fraction of uniform elements overwritten in flight")
    parser.add_argument("--background", type=float, default=0.25,
                        help="non-hitting stores per cycle in the uniform run")
    parser.add_argument("--refusal", type=float, default=0.0,
                        help="probability that a bank refuses a request")
    parser.add_argument("--aim", choices=("any", "recent"), default="any",
                        help="stages at which aimed stores meet elements")
    parser.add_argument("--workload", action="append",
                        help="run only these workloads")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a parameter")
    parser.add_argument("--stalls", action="store_true",
                        help="print the stall counters of every run")
    args = parser.parse_args()

    params = dict(DEFAULTS)
    params.update(RULES)
    latency = dict(LATENCIES)
    for item in args.set:
        name, value = item.split("=")
        if name in params:
            params[name] = int(value)
        elif name in latency:
            latency[name] = int(value)
        else:
            parser.error("unknown parameter %s" % name)

    started = time.time()
    results = {}
    for name, workload, stores in RUNS:
        if args.workload and name not in args.workload:
            continue
        model = Model(workload, params, latency, args.seed,
                      args.conflict if stores else 0.0,
                      args.background if stores else 0.0,
                      args.refusal, args.cycles, args.warmup, args.aim)
        results[name] = model.run().results()

    # table
    print("Embayment-SGE throughput model: %d cycles, window from cycle %d, seed %d"
          % (args.cycles, args.warmup, args.seed))
    print("parameters: " + " ".join("%s=%d" % (k, params[k]) for k in DEFAULTS))
    print("rules:      " + " ".join("%s=%d" % (k, params[k]) for k in RULES))
    print("stores:     conflict %.3f, background %.2f per cycle, aim %s, bank refusal %.2f"
          % (args.conflict, args.background, args.aim, args.refusal))
    changed = ["%s=%d" % (k, v) for k, v in latency.items() if v != LATENCIES[k]]
    if changed:
        print("latencies changed: " + " ".join(changed))
    print()
    header = "%-12s %8s %7s %6s %6s %9s %7s %6s %8s %6s" % (
        "workload", "elem/cyc", "target", "vids", "tags", "refetch", "hold",
        "replay", "bound", "status")
    print(header)
    print("-" * len(header))
    failed = False
    for name, result in results.items():
        target = TARGETS.get(name)
        status = "info"
        if target is not None:
            status = "pass" if result["elements_per_cycle"] >= target else "FAIL"
        if result["bound_violations"] or result["refetch_overflow"]:
            status = "FAIL"
        if status == "FAIL":
            failed = True
        print("%-12s %8.3f %7s %6d %6d %9d %7d %6d %8d %6s" % (
            name, result["elements_per_cycle"],
            "%.1f" % target if target else "-",
            result["peak_vids"], result["peak_tags"], result["refetches"],
            result["hold_cycles"], result["replays"], result["bound_violations"],
            status))
    print()
    for name, result in results.items():
        print("FIGURE %s_elements_per_cycle %.3f" % (name, result["elements_per_cycle"]))
        print("FIGURE %s_peak_vids %d" % (name, result["peak_vids"]))
        print("FIGURE %s_peak_tags_per_slice %d" % (name, result["peak_tags"]))
        print("FIGURE %s_refetches %d" % (name, result["refetches"]))
        print("FIGURE %s_hold_cycles %d" % (name, result["hold_cycles"]))
    if args.stalls:
        for name, result in results.items():
            print()
            print(stall_table(name, result))
    print()
    print("run time %.1f s" % (time.time() - started))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
