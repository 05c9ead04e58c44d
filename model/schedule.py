# ------------------------------------------------------------------------
# schedule.py
# Cycle-level model of the lane pool and keystream slots
# ------------------------------------------------------------------------

import argparse
import sys
import textwrap
from dataclasses import dataclass, field

from model import cenc

LANE_CYCLES = 11
READY_DELAY = 12
SELECT_CYCLE = (9, 10)
SLOTS = 4
CONTEXT_GAP = 16
START_SPACING = 8
MAP_KNOWN_CYCLE = 3
LAST_START_CYCLE = 2
HOLD_IDLE_CYCLES = 2
WRITE_BACK_CYCLE = 6
SPECULATIVE_BLOCKS = 1
CONTENT = 0
LOCAL = 1
KEY_NAMES = ("content", "local")

COLD = "cold"
WARM = "warm"
UNPROCESSED = "unprocessed"


# ------------------------------------------------------------------------
# Samples and lane work
# ------------------------------------------------------------------------

@dataclass
class Sample:
    context: int
    cycles: list
    indices: list
    blocks: int
    map_total: int
    sequence: int = 0
    kind: str = ""
    head_usable: tuple = (False, False)
    next_block: list = field(default_factory=lambda: [0, 0])
    position: list = field(default_factory=lambda: [-1, -1])
    finished: list = field(default_factory=lambda: [False, False])
    speculative: list = field(default_factory=lambda: [0, 0])
    missed: set = field(default_factory=set)
    cancelled: bool = False
    taken: bool = False

    @property
    def first_cycle(self):
        return self.cycles[0]

    @property
    def last_cycle(self):
        return self.cycles[-1]


@dataclass
class Job:
    purpose: str
    key: int
    context: int
    sequence: int
    block: int
    start: int
    generation: int = 0

    def label(self):
        if self.purpose == "refresh":
            return f"R c{self.context} {KEY_NAMES[self.key][0].upper()}"
        return f"{KEY_NAMES[self.key][0].upper()} s{self.sequence} b{self.block}"


def make_sample(context, cycles, entries):
    walk = cenc.walk_sample(entries, 2 * len(cycles))
    indices = []
    for number in range(len(cycles)):
        pair = walk.indices[2 * number:2 * number + 2]
        indices.append([index for index in pair if index is not None])
    return Sample(context, list(cycles), indices,
                  cenc.blocks_used(walk.protected_total), walk.map_total)


# ------------------------------------------------------------------------
# Lane pool
# ------------------------------------------------------------------------

class LanePool:
    def __init__(self, lanes, contexts=64, armed=(0,)):
        self.lanes = [None] * lanes
        self.slots = [dict(), dict()]
        self.pending_free = []
        self.head_valid_from = {}
        self.refresh_pending = {}
        self.host_write = {}
        self.generation = {}
        for context in range(contexts):
            for key in (CONTENT, LOCAL):
                self.head_valid_from[context, key] = 0 if context in armed else None
                self.refresh_pending[context, key] = False
                self.host_write[context, key] = False
                self.generation[context, key] = 0
        self.commits = {}
        self.samples = []
        self.started = set()
        self.active = []
        self.latest = None
        self.latest_context = None
        self.latest_processed = False
        self.beat_cycles = set()
        self.start_cycles = []
        self.trace = None

    # Every sample must be added before run() is called.
    def add_sample(self, sample):
        sample.sequence = len(self.samples)
        self.samples.append(sample)

    def add_commit(self, cycle, context, key):
        self.commits.setdefault(cycle, []).append((context, key))

    def log(self, cycle, text):
        if self.trace is not None:
            self.trace.append(f"{cycle:6d}  {text}")

    # --------------------------------------------------------------------
    # Sample start
    # --------------------------------------------------------------------

    def previous_of(self, sample):
        if sample.sequence == 0:
            return None
        return self.samples[sample.sequence - 1]

    def decide(self, sample):
        previous = self.previous_of(sample)
        context = sample.context
        sample.head_usable = tuple(self.head_usable(context, key, sample.first_cycle)
                                   for key in (CONTENT, LOCAL))

        if previous is not None and sample.first_cycle - previous.first_cycle < START_SPACING:
            return UNPROCESSED
        host_write = self.host_write[context, CONTENT] or self.host_write[context, LOCAL]
        if (previous is not None and previous.context == context
                and previous.kind != UNPROCESSED and not host_write):
            kind = WARM
        elif self.processed_gap(sample) >= CONTEXT_GAP and all(sample.head_usable):
            kind = COLD
        else:
            return UNPROCESSED

        # The map total is known only after cycle 1, so the beats of a short
        # sample are taken as processed in the cold-start gap all the same.
        if sample.map_total < cenc.MINIMUM_MAP_BYTES:
            sample.taken = True
            return UNPROCESSED
        return kind

    # Cycles without a beat of a processed sample before the first beat. A
    # cold start frees every slot, so no processed beat may still need one,
    # while the beats of an unprocessed sample need none.
    def processed_gap(self, sample):
        last = None
        for earlier in self.samples[:sample.sequence]:
            if earlier.kind != UNPROCESSED or earlier.taken:
                last = earlier.last_cycle
        if last is None:
            return CONTEXT_GAP
        return sample.first_cycle - last - 1

    # The head RAM is read in cycle 0, and a write in that cycle is not seen.
    def head_usable(self, context, key, cycle):
        valid_from = self.head_valid_from[context, key]
        return valid_from is not None and valid_from <= cycle

    def start_sample(self, sample, cycle):
        sample.kind = self.decide(sample)
        for key in (CONTENT, LOCAL):
            self.host_write[sample.context, key] = False
        self.started.add(sample.sequence)
        self.latest_context = sample.context
        self.latest_processed = sample.kind != UNPROCESSED
        if sample.kind != UNPROCESSED:
            self.active.append(sample)
            self.latest = sample
        self.log(cycle, f"sample s{sample.sequence} context {sample.context} "
                        f"{sample.kind}, {len(sample.cycles)} beats, {sample.blocks} blocks")

        if sample.kind == COLD:
            self.cold_start(sample, cycle)
            return

        # Speculative blocks tagged for this sample are kept only by a warm start
        for key in (CONTENT, LOCAL):
            for tag in list(self.slots[key]):
                if tag[0] == sample.sequence and sample.kind != WARM:
                    del self.slots[key][tag]

        if sample.kind == WARM:
            previous = self.previous_of(sample)
            sample.next_block = list(previous.speculative)
            self.abort_refresh(cycle)

    # A warm start aborts a refresh in flight, so that the lane is free for
    # block 1 of both keys. The refresh is issued again later.
    def abort_refresh(self, cycle):
        for number, job in enumerate(self.lanes):
            if job is not None and job.purpose == "refresh":
                self.abort(job, cycle)
                self.lanes[number] = None

    def cold_start(self, sample, cycle):
        for number, job in enumerate(self.lanes):
            if job is not None:
                self.abort(job, cycle)
                self.lanes[number] = None
        self.slots = [dict(), dict()]
        self.pending_free = []

        order = [(CONTENT, 0), (LOCAL, 0), (CONTENT, 1), (LOCAL, 1)]
        for number, (key, block) in zip(range(len(self.lanes)), order):
            self.issue(number, Job("stream", key, sample.context, sample.sequence, block, cycle))
            sample.next_block[key] = block + 1

    def abort(self, job, cycle):
        self.log(cycle, f"abort {job.label()}")
        if job.purpose == "refresh":
            self.refresh_pending[job.context, job.key] = True

    def commit(self, context, key, cycle):
        self.log(cycle, f"commit c{context} {KEY_NAMES[key]}")
        self.host_write[context, key] = True
        self.head_valid_from[context, key] = None
        self.refresh_pending[context, key] = True
        self.generation[context, key] += 1

    def write_back(self, sample, cycle):
        for key in (CONTENT, LOCAL):
            if self.host_write[sample.context, key]:
                sample.cancelled = True
                continue
            self.head_valid_from[sample.context, key] = None
            self.refresh_pending[sample.context, key] = True
            self.generation[sample.context, key] += 1

    # --------------------------------------------------------------------
    # Requests
    # --------------------------------------------------------------------

    def passed(self, sample, key, block):
        if sample.finished[key]:
            return True
        return block * cenc.BLOCK_BYTES + cenc.BLOCK_BYTES - 1 <= sample.position[key]

    # No block is started once the last beat is past cycle 2, since it
    # could not be ready before that beat is selected. The rest of a map
    # that runs past TLAST is therefore never issued.
    def stream_request(self, cycle):
        candidates = []
        for sample in self.active:
            if cycle > sample.last_cycle + LAST_START_CYCLE:
                continue
            for key in (CONTENT, LOCAL):
                while (sample.next_block[key] < sample.blocks
                       and self.passed(sample, key, sample.next_block[key])):
                    sample.next_block[key] += 1
                block = sample.next_block[key]
                if block >= sample.blocks:
                    continue
                known = sample.first_cycle + (1 if block == 0 else MAP_KNOWN_CYCLE)
                if cycle >= known and len(self.slots[key]) < SLOTS:
                    candidates.append((sample.sequence, block, key, sample))
        if not candidates:
            return None
        sequence, block, key, sample = min(candidates, key=lambda item: item[:3])
        sample.next_block[key] += 1
        return Job("stream", key, sample.context, sequence, block, cycle)

    def speculative_request(self, cycle):
        sample = self.latest
        if sample is None or sample.sequence + 1 in self.started or sample.cancelled:
            return None
        if cycle < sample.first_cycle + WRITE_BACK_CYCLE + 1:
            return None
        candidates = []
        for key in (CONTENT, LOCAL):
            block = sample.speculative[key]
            if block < SPECULATIVE_BLOCKS and len(self.slots[key]) < SLOTS:
                candidates.append((block, key))
        if not candidates:
            return None
        block, key = min(candidates)
        sample.speculative[key] += 1
        return Job("stream", key, sample.context, sample.sequence + 1, block, cycle)

    # A refresh of the latest sample's context starts only after two cycles
    # in a row without a beat on the port, so that it takes no lane while a
    # stream below full rate still runs. No refresh starts in cycles 1 to 3
    # of a sample start, processed or not, while the key RAM is read and
    # the blocks planned. A start closer than 8 cycles to the one before is
    # not taken as a start there.
    def refresh_request(self, cycle):
        if any(job is not None and job.purpose == "refresh" for job in self.lanes):
            return None
        if any(0 < cycle - first <= MAP_KNOWN_CYCLE for first in self.start_cycles):
            return None
        recent = {cycle - number for number in range(1, HOLD_IDLE_CYCLES + 1)}
        held = self.latest_context if recent & self.beat_cycles and self.latest_processed else None
        owed = sorted(tag for tag, pending in self.refresh_pending.items()
                      if pending and tag[0] != held)
        if not owed:
            return None
        context, key = owed[0]
        self.refresh_pending[context, key] = False
        return Job("refresh", key, context, -1, 0, cycle, self.generation[context, key])

    def issue(self, number, job):
        self.lanes[number] = job
        if job.purpose == "stream":
            self.slots[job.key][job.sequence, job.block] = None
        self.log(job.start, f"lane {number} starts {job.label()}")

    # --------------------------------------------------------------------
    # Lane completion and selection
    # --------------------------------------------------------------------

    def complete(self, cycle):
        for number, job in enumerate(self.lanes):
            if job is None or job.start + LANE_CYCLES != cycle:
                continue
            self.lanes[number] = None
            tag = (job.sequence, job.block)
            if job.purpose == "stream":
                if tag in self.slots[job.key]:
                    self.slots[job.key][tag] = job.start + READY_DELAY
            elif self.generation[job.context, job.key] == job.generation:
                self.head_valid_from[job.context, job.key] = cycle + 1
            else:
                self.log(cycle, f"discard {job.label()}")

    def select(self, sample, number, key, cycle):
        indices = sample.indices[number]
        served = True
        for index in indices:
            block = index // cenc.BLOCK_BYTES
            if index < cenc.HEAD_BYTES and sample.head_usable[key]:
                continue
            ready = self.slots[key].get((sample.sequence, block))
            if ready is None or ready > cycle:
                served = False

        if indices:
            sample.position[key] = max(sample.position[key], max(indices))
        last = number == len(sample.cycles) - 1
        if last:
            sample.finished[key] = True
            if all(sample.finished) and sample in self.active:
                self.active.remove(sample)
        for tag in list(self.slots[key]):
            if tag[0] == sample.sequence and (last or self.passed(sample, key, tag[1])):
                self.pending_free.append((key, tag))
        return served

    # --------------------------------------------------------------------
    # Cycle loop
    # --------------------------------------------------------------------

    def run(self, extra_cycles=0):
        starts = {sample.first_cycle + 1: sample for sample in self.samples}
        write_backs = {}
        selects = {}
        self.start_cycles = [sample.first_cycle for sample in self.samples
                             if sample.sequence == 0
                             or sample.first_cycle - self.samples[sample.sequence - 1].first_cycle >= START_SPACING]
        for sample in self.samples:
            self.beat_cycles.update(sample.cycles)
            for number, arrival in enumerate(sample.cycles):
                for key in (CONTENT, LOCAL):
                    selects.setdefault(arrival + SELECT_CYCLE[key], []).append((sample, number, key))

        first = min([sample.first_cycle for sample in self.samples] + list(self.commits))
        last = max(sample.last_cycle for sample in self.samples) + SELECT_CYCLE[LOCAL] + 1
        last += extra_cycles
        for cycle in range(first, last + 1):
            self.complete(cycle)

            if cycle in starts:
                sample = starts[cycle]
                self.start_sample(sample, cycle)
                if sample.kind != UNPROCESSED:
                    write_backs[sample.first_cycle + WRITE_BACK_CYCLE] = sample

            for context, key in self.commits.get(cycle, []):
                self.commit(context, key, cycle)

            if cycle in write_backs:
                self.write_back(write_backs[cycle], cycle)

            for sample, number, key in selects.get(cycle, []):
                if sample.kind == UNPROCESSED:
                    continue
                if not self.select(sample, number, key, cycle):
                    if number not in sample.missed:
                        self.log(cycle, f"miss s{sample.sequence} beat {number} {KEY_NAMES[key]}")
                    sample.missed.add(number)

            for number in range(len(self.lanes)):
                if self.lanes[number] is not None:
                    continue
                job = (self.stream_request(cycle) or self.speculative_request(cycle)
                       or self.refresh_request(cycle))
                if job is None:
                    break
                self.issue(number, job)

            for key, tag in self.pending_free:
                self.slots[key].pop(tag, None)
            self.pending_free = []

        return self.samples


# ------------------------------------------------------------------------
# Scenarios
# ------------------------------------------------------------------------

FULL_RATE = 1000


def arrival_cycles(count, rate, start, first_beat=0):
    return [start + ((first_beat + number) * FULL_RATE) // rate
            for number in range(count)]


def protected_map(length_beats, clear_bytes=0):
    clear_bytes = min(clear_bytes, 2 * length_beats)
    return [(clear_bytes, 2 * length_beats - clear_bytes, True)]


def cold_sample_misses(lanes, length_beats, clear_bytes, rate=FULL_RATE):
    pool = LanePool(lanes)
    cycles = arrival_cycles(length_beats, rate, CONTEXT_GAP)
    pool.add_sample(make_sample(0, cycles, protected_map(length_beats, clear_bytes)))
    sample, = pool.run()
    return sorted(sample.missed)


# The budget must also hold for the next two blocks of clear bytes, because
# more clear bytes move the slot frees as well as the deadlines.
def cold_budget(lanes, length_beats, rate=FULL_RATE, limit=160, window=32):
    run = 0
    for clear in range(limit + 1):
        if cold_sample_misses(lanes, length_beats, clear, rate):
            run = 0
            continue
        run += 1
        if run == window:
            return clear - window + 1
    return None


def back_to_back(lanes, length_beats, rate=FULL_RATE, lead_clear=0,
                 warm_count=None, trace=False):
    if warm_count is None:
        warm_count = max(6, -(-4000 * rate // (FULL_RATE * length_beats)))

    pool = LanePool(lanes)
    if trace:
        pool.trace = []
    for number in range(warm_count + 1):
        cycles = arrival_cycles(length_beats, rate, CONTEXT_GAP, number * length_beats)
        clear_bytes = lead_clear if number == 0 else 0
        pool.add_sample(make_sample(0, cycles, protected_map(length_beats, clear_bytes)))

    samples = pool.run()
    return samples[1:], pool.trace


# Two contexts in turn, one sample each, with an idle gap at every change
def alternating(lanes, length_beats, rate, lead_clear, gap, count=8):
    pool = LanePool(lanes, armed=(0, 1))
    start = CONTEXT_GAP
    for number in range(count):
        cycles = arrival_cycles(length_beats, rate, start)
        pool.add_sample(make_sample(number % 2, cycles, protected_map(length_beats, lead_clear)))
        start = cycles[-1] + 1 + gap
    return pool.run(extra_cycles=100)


def alternating_failures(lanes, rate, lead_clear, gap, lengths):
    failing = []
    for length in lengths:
        samples = alternating(lanes, length, rate, lead_clear, gap)
        if any(sample.kind == UNPROCESSED or sample.missed for sample in samples):
            failing.append(length)
    return failing


def context_change_gap(lanes, rate, lead_clear, lengths, highest=80):
    for gap in range(CONTEXT_GAP, highest + 1):
        if not alternating_failures(lanes, rate, lead_clear, gap, lengths):
            return gap
    return None


# Bursts of beats at full rate, each followed by the idle cycles that keep
# the offered rate at or below the given one, in every phase of the burst
def burst_pattern(burst, rate, count, phase=0, start=CONTEXT_GAP):
    idle = -(-burst * FULL_RATE // rate) - burst
    cycles = []
    cycle = start
    while len(cycles) < count + phase:
        cycles += range(cycle, cycle + burst)
        cycle += burst + idle
    return cycles[phase:count + phase]


def burst_misses(lanes, length_beats, burst, rate, lead_clear, count=8):
    missed = 0
    for phase in range(burst):
        cycles = burst_pattern(burst, rate, length_beats * count, phase)
        pool = LanePool(lanes)
        for number in range(count):
            clear_bytes = lead_clear if number == 0 else 0
            pool.add_sample(make_sample(0, cycles[number * length_beats:(number + 1) * length_beats],
                                        protected_map(length_beats, clear_bytes)))
        samples = pool.run()
        missed += sum(len(sample.missed) + (len(sample.cycles) if sample.kind != WARM else 0)
                      for sample in samples[1:])
    return missed


def least_failing_burst(lanes, length_beats, rate, lead_clear, highest=40):
    for burst in range(2, highest + 1):
        if burst_misses(lanes, length_beats, burst, rate, lead_clear):
            return burst
    return None


# Cycles from a commit to another context until its first head refresh
# starts, during a same-context back-to-back run
def refresh_wait(lanes, length_beats, rate, lead_clear, commits=range(300, 2300, 11)):
    longest = 0
    count = max(6, -(-4000 * rate // (FULL_RATE * length_beats))) + 1
    for commit in commits:
        pool = LanePool(lanes)
        pool.trace = []
        for number in range(count):
            cycles = arrival_cycles(length_beats, rate, CONTEXT_GAP, number * length_beats)
            clear_bytes = lead_clear if number == 0 else 0
            pool.add_sample(make_sample(0, cycles, protected_map(length_beats, clear_bytes)))
        pool.add_commit(commit, 1, CONTENT)
        pool.run()
        starts = [int(line.split()[0]) for line in pool.trace if "starts R c1 " in line]
        if not starts:
            return None
        longest = max(longest, starts[0] - commit)
    return longest


def sample_failures(samples):
    return [sample for sample in samples if sample.missed or sample.kind != WARM]


def span(samples):
    return samples[-1].last_cycle - samples[0].first_cycle + 1


def protected_rate(samples):
    beats = sum(len(sample.cycles) - len(sample.missed) for sample in samples)
    return FULL_RATE * beats / span(samples)


def sustained_rate(lanes, length_beats=256, lowest=500):
    def passing_run(rate):
        lead = cold_budget(lanes, length_beats, rate, limit=2 * length_beats)
        if lead is None:
            return None
        samples, _ = back_to_back(lanes, length_beats, rate, lead)
        if sample_failures(samples):
            return None
        return samples

    # Steps of 10, then of 1 below the first rate that fails
    coarse = next((rate for rate in range(FULL_RATE, lowest - 1, -10)
                   if passing_run(rate) is not None), None)
    if coarse is None:
        return None, None
    for rate in range(min(coarse + 9, FULL_RATE), coarse - 1, -1):
        samples = passing_run(rate)
        if samples is not None:
            return rate, samples


def failing_lengths(lanes, rate, lead_clear, lengths):
    failing = []
    for length in lengths:
        samples, _ = back_to_back(lanes, length, rate, lead_clear)
        if sample_failures(samples):
            failing.append(length)
    return failing


def ranges(values):
    groups = []
    for value in values:
        if groups and value == groups[-1][1] + 1:
            groups[-1][1] = value
        else:
            groups.append([value, value])
    if not groups:
        return "none"
    return ", ".join(str(a) if a == b else f"{a} to {b}" for a, b in groups)


# ------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------

REVIEW_LENGTHS = (24, 25, 28, 29, 34, 35)

# Offered rates of the source contract at each lane count
CONTRACT_RATES = {2: (705, 640)}

# Clear bytes ahead of every cold sample in the source contract
CONTRACT_LEAD = {2: 6}

COMMAND = "python3 -m model.schedule --output runs/lane_schedule.rst"


def rate_rows(lanes, rate, lengths, sustainable, budget_length=400):
    at = "full rate" if rate == FULL_RATE else f"{rate:,} beats per 1,000 cycles"
    budget = None
    if sustainable:
        budget = cold_budget(lanes, budget_length, rate, limit=2 * budget_length)
    missed = cold_sample_misses(lanes, budget_length, 0, rate)
    failing = failing_lengths(lanes, rate, budget or 0, lengths)
    review = ", ".join(f"{length} {'fails' if length in failing else 'passes'}"
                       for length in REVIEW_LENGTHS)

    if budget is not None:
        budget_text = f"{budget} clear bytes"
    elif not sustainable:
        budget_text = "none, the rate is above the sustained rate"
    else:
        budget_text = f"none up to {2 * budget_length} clear bytes"

    return [
        (f"Cold-start budget, {at}", budget_text),
        (f"Beats missed by a fully protected cold sample, {at}", ranges(missed)),
        (f"Failing back-to-back lengths, {at}", ranges(failing)),
        (f"Review lengths, {at}", review),
    ]


CONTRACT_LENGTHS = (96, 256)
WAIT_LENGTHS = (96, 128, 213, 256, 400)


def contract_rows(lanes, rate, lengths):
    at = f"{rate:,} beats per 1,000 cycles"
    budget = CONTRACT_LEAD[lanes]
    rows = []
    failing = alternating_failures(lanes, rate, budget, CONTEXT_GAP, lengths)
    rows.append((f"Failing alternating lengths, {CONTEXT_GAP} idle cycles, {at}", ranges(failing)))
    gap = context_change_gap(lanes, rate, budget, lengths)
    rows.append((f"Least idle gap for alternating contexts, {at}",
                 "none up to 80 cycles" if gap is None else f"{gap} cycles"))
    for length in CONTRACT_LENGTHS:
        burst = least_failing_burst(lanes, length, rate, budget)
        rows.append((f"Least failing burst, {length}-beat samples, {at}",
                     "none up to 40 beats" if burst is None else f"{burst} beats"))
    waits = [refresh_wait(lanes, length, rate, budget) for length in WAIT_LENGTHS]
    if None in waits:
        wait_text = "not started in the run"
    else:
        wait_text = f"{max(waits)} cycles"
    rows.append((f"Longest wait of another context's refresh, {at}", wait_text))
    return rows


def lane_rows(lanes, lengths):
    rate, samples = sustained_rate(lanes)
    if rate is None:
        rows = [("Sustained rate, 256-beat samples", "none found")]
        return rows + rate_rows(lanes, FULL_RATE, lengths, False)

    rows = [("Sustained rate, 256-beat samples",
             f"{protected_rate(samples):,.0f} protected beats per 1,000 cycles "
             f"over {span(samples):,} cycles")]
    rows += rate_rows(lanes, FULL_RATE, lengths, rate == FULL_RATE)
    if rate < FULL_RATE:
        rows += rate_rows(lanes, rate, lengths, True)
    for contract_rate in CONTRACT_RATES.get(lanes, ()):
        rows += rate_rows(lanes, contract_rate, lengths, True)
        rows += contract_rows(lanes, contract_rate, lengths)
    return rows


def rst_table(rows, wrap=64):
    width_name = max(len(name) for name, _ in rows)
    lines = []
    for name, value in rows:
        parts = textwrap.wrap(value, wrap)
        lines.append(f"{name:<{width_name}}  {parts[0]}")
        lines += [" " * width_name + "  " + part for part in parts[1:]]
    rule = "=" * width_name + "  " + "=" * wrap
    header = f"{'Figure':<{width_name}}  Value"
    return [rule, header, rule] + lines + [rule]


def write_report(path, lane_counts, lengths):
    introduction = (
        f"The figures were computed with ``{COMMAND}``. A cold sample starts "
        "after an idle gap with both heads valid. Its cold-start budget is the "
        "least count of clear bytes ahead of the protected data from which that "
        "count and the next 31 all serve every beat of a 400-beat sample, and "
        "the missed beats are given for a fully protected 400-beat cold sample. "
        "In a back-to-back run the first sample is cold and carries the budget, "
        "and fully protected warm samples of the same context follow for at "
        f"least 4,000 cycles. Lengths from {lengths[0]} to {lengths[-1]} beats "
        "were run, and a length fails when a beat of a warm sample misses its "
        "block. The sustained rate is measured at the highest offered rate, in "
        "steps of one beat per 1,000 cycles, at which no beat is missed. Beats "
        "are offered evenly spread and are numbered from 0. In an alternating "
        "run contexts 0 and 1 take turns, one sample each for eight samples, "
        "every sample carrying the contract's 6 clear bytes ahead and each "
        "context change the stated idle gap, and a length fails when a sample "
        "is not processed or misses a beat. A burst run offers the back-to-back "
        "run, with the same 6 clear bytes ahead of its first sample, in bursts "
        "at one beat a cycle, each followed by the idle cycles that hold the "
        "rate at or below the offered rate, starting in every phase of the burst, and "
        "the least failing burst is the shortest one at which a beat of a warm "
        "sample is missed. The cold first sample can miss beats in shorter "
        "bursts. "
        "The wait of another context's refresh is the longest time from a "
        "commit to context 1 until its refresh starts, during back-to-back runs "
        f"of {', '.join(str(length) for length in WAIT_LENGTHS[:-1])} and {WAIT_LENGTHS[-1]}-beat "
        "samples of context 0 with that lead, with commits every 11 cycles from "
        "cycle 300 to 2,299."
    )
    lines = [
        ".. " + "-" * 72,
        ".. lane_schedule.rst",
        ".. Lane schedule figures, generated by model/schedule.py",
        ".. " + "-" * 72,
        "",
    ]
    # Keep the command on one line
    command = COMMAND.replace(" ", "\0")
    wrapped = textwrap.wrap(introduction.replace(COMMAND, command), 76,
                            break_on_hyphens=False)
    lines += [line.replace("\0", " ") for line in wrapped]
    lines.append("")
    for lanes in lane_counts:
        lines.append(f"The figures for LANES = {lanes} are listed below.")
        lines.append("")
        lines += rst_table(lane_rows(lanes, lengths))
        lines.append("")
        print(f"LANES = {lanes} done", file=sys.stderr)

    with open(path, "w") as output:
        output.write("\n".join(lines))


def print_trace(lanes, length_beats, warm_count, rate, lead_clear):
    _, trace = back_to_back(lanes, length_beats, rate, lead_clear, warm_count, trace=True)
    print("\n".join(trace))


def main():
    parser = argparse.ArgumentParser(description="Lane schedule figures")
    parser.add_argument("--output", default="runs/lane_schedule.rst")
    parser.add_argument("--lanes", type=int, nargs="+", default=[2, 3, 4])
    parser.add_argument("--trace", type=int, nargs=3, metavar=("LANES", "LENGTH", "WARM_SAMPLES"),
                        help="print the cycle trace of a back-to-back run")
    parser.add_argument("--rate", type=int, default=FULL_RATE)
    parser.add_argument("--lead-clear", type=int, default=0)
    arguments = parser.parse_args()

    if arguments.trace:
        lanes, length, warm_count = arguments.trace
        print_trace(lanes, length, warm_count, arguments.rate, arguments.lead_clear)
        return

    write_report(arguments.output, arguments.lanes, list(range(8, 401)))


if __name__ == "__main__":
    main()
