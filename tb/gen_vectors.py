#!/usr/bin/env python3
# ------------------------------------------------------------------------
# gen_vectors.py
# Stimulus and expected data for the top-level testbench
# ------------------------------------------------------------------------

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import cenc, schedule  # noqa: E402
from model.engine import CONTENT, LOCAL, UNPROCESSED, Engine  # noqa: E402

COMMAND = "python3 tb/gen_vectors.py"

# ------------------------------------------------------------------------
# Vector file layout (read by babol_wme_tb.sv)
# ------------------------------------------------------------------------

MAGIC = 0x574D4556
MAX_ALTS = 8
ALL = 0xFFFFFFFF

STREAM_BEAT, STREAM_IDLE, STREAM_MARK, STREAM_WAIT, STREAM_END = 1, 2, 3, 4, 5

WRITE, READ, POLL, WAIT_MARK, SET_FLAG, WAIT_CLK, RESET, PIN = 1, 2, 3, 4, 5, 6, 7, 8
CHECK_CONTEXT, CHECK_COUNTS, WAIT_DRAIN, END, RAW, WAIT_PIN = 9, 10, 11, 12, 13, 14
CLEAR_TRACK, SYNC_NEXT, NOTE, FORK_RESET, POLL_READY, POLL_QUIESCED = 15, 16, 17, 18, 19, 20
WAIT_QUIET, PIN_RACE, CLOCK_STOP, POLL_WITHIN = 22, 23, 24, 25

OKAY, REFUSED, ERROR, OKAY_OR_REFUSED, RETRY, ANY = 0, 1, 2, 3, 4, 5

RESET_MAIN, RESET_AHB, RESET_POWER = 1, 2, 4
NO_STEP = 0xFFFF
PIN_ISO, PIN_POWER, PIN_MBIST_MODE, PIN_MBIST_START, PIN_SCAN_MODE = 0, 1, 2, 3, 4

# ------------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------------

ID = 0x0000
CTRL = 0x0004
STATUS = 0x0008
BIST_RESULT = 0x000C
REFUSED_COUNT = 0x0010
DROPPED_COUNT = 0x0014
MISMATCH_COUNT = 0x0018
KEY_STAGE = 0x0020
KEY_COMMIT = 0x0040
MAP = 0x1000
RECORD = 0x2000
PAYLOAD = 0x3000
CONTEXT_STATUS = 0x4000

ID_VALUE = 0x574D4531

CLK_PS = 1000
HCLK_PS = 2500

EDIT_ENABLE = 1
SYNC = 2
BIST_START = 4

STATUS_IN_SYNC = 1
STATUS_QUIESCED = 2
STATUS_WM_READY = 4
STATUS_CLK_READY = 8
STATUS_BIST_BUSY = 16
STATUS_BIST_DONE = 32
STATUS_BIST_FAIL = 64

HEAD_VALID = 0x3000
HEAD_VALID_CONTENT = 0x1000
MAP_READY = (0x4000, 0x8000)
IV16_BIT = 0x10000
REFRESH_PENDING = 0x60000
REFRESH_PENDING_CONTENT = 0x20000

# ------------------------------------------------------------------------
# Published known-answer vectors
# ------------------------------------------------------------------------

# FIPS-197, Advanced Encryption Standard, Appendix C.1 (AES-128)
FIPS_KEY = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
FIPS_PLAINTEXT = bytes.fromhex("00112233445566778899aabbccddeeff")
FIPS_CIPHERTEXT = bytes.fromhex("69c4e0d86a7b0430d8cdb78070b4c55a")

# NIST SP 800-38A, Recommendation for Block Cipher Modes of Operation,
# Appendix F.5.1 (CTR-AES128.Encrypt)
CTR_KEY = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
CTR_COUNTER = bytes.fromhex("f0f1f2f3f4f5f6f7f8f9fafbfcfdfeff")
CTR_PLAINTEXT = bytes.fromhex(
    "6bc1bee22e409f96e93d7e117393172a"
    "ae2d8a571e03ac9c9eb76fac45af8e51"
    "30c81c46a35ce411e5fbc1191a0a52ef"
    "f69f2445df4f9b17ad2b417be66c3710")
CTR_CIPHERTEXT = bytes.fromhex(
    "874d6191b620e3261bef6864990db6ce"
    "9806f66b7970fdff8617187bb9fffdff"
    "5ae4df3edbd5d35e5b4f09020db03eab"
    "1e031dda2fbe03d1792170a0f3009cee")


# ------------------------------------------------------------------------
# Lane contract
# ------------------------------------------------------------------------

# Offered rate (beats per 1,000 cycles) and clear bytes ahead of a cold
# sample in the source contract, from the specification's section 4.5; the
# lane model's own budget is used where it asks for more
CONTRACT_RATE = {2: 705, 3: 1000, 4: 1000}
CONTRACT_LEAD = {2: 6, 3: 0, 4: 0}
CONTRACT_LENGTH = {2: 128, 3: 0, 4: 0}


class Contract:
    def __init__(self, lanes):
        self.lanes = lanes
        self.rate = CONTRACT_RATE[lanes]
        if lanes >= 4:
            self.budget = 0
        else:
            budgets = [schedule.cold_budget(lanes, length, self.rate, limit=400) for length in (64, 256)]
            if None in budgets:
                raise SystemExit(f"no cold-start budget for LANES = {lanes} at {self.rate} beats a kcycle")
            self.budget = max(budgets + [CONTRACT_LEAD[lanes]])
        self.failing = {}

    def fails(self, length):
        return length < CONTRACT_LENGTH[self.lanes] or self.model_fails(length)

    def model_fails(self, length):
        if length not in self.failing:
            self.failing[length] = bool(schedule.failing_lengths(
                self.lanes, self.rate, self.budget, [length]))
        return self.failing[length]

    def edges(self, longest=260):
        """The longest failing back-to-back length and the shortest failing
        length above the first passing one, each with its successor."""
        failing = [length for length in range(8, longest + 1) if self.model_fails(length)]
        if not failing:
            return []
        result = [failing[-1], failing[-1] + 1]
        for length in failing:
            if length > failing[0] and not self.model_fails(length - 1) and length != failing[-1]:
                result = [length - 1, length] + result
                break
        return result


# ------------------------------------------------------------------------
# Program
# ------------------------------------------------------------------------

def entry_of(key, counter):
    return (int.from_bytes(counter, "big") << 128) | int.from_bytes(key, "big")


def beat_protected(indices, number):
    return indices[2 * number] is not None or indices[2 * number + 1] is not None


class Program:
    def __init__(self, name, contract, seed, watchdog):
        self.name = name
        self.contract = contract
        self.random = random.Random(f"{name}:{seed}")
        self.watchdog = watchdog
        self.header_flags = 0
        self.stream = []
        self.host = []
        self.samples = []
        self.next_mark = 1
        self.next_flag = 1
        self.next_group = 1
        self.group_fresh = False
        self.engine = self.new_engine()
        self.scenarios = [(ALL, self.engine)]
        self.group = 0
        self.edit_state = False
        self.domain_state = True
        self.segment = []
        self.segment_armed = set()
        self.carried = None
        self.time = 0
        self.spread = None
        self.rate = contract.rate
        self.idle_run = 1000
        self.start_distance = 1000
        self.mismatch = 0

    @staticmethod
    def new_engine():
        engine = Engine()
        engine.heads = set()
        engine.quiet = 1000
        return engine

    def engines(self):
        return [engine for _, engine in self.scenarios]

    # --------------------------------------------------------------------
    # Host operations
    # --------------------------------------------------------------------

    def op(self, code, aux=0, address=0, data=0, extra=0):
        word = (code << 56) | ((aux & 0xff) << 48) | ((address & 0xffff) << 32) | (data & 0xffffffff)
        self.host.append((word, extra & 0xffffffffffffffff))

    def write(self, address, data, expect=OKAY, no_wait=False):
        self.op(WRITE, expect, address, data, 1 if no_wait else 0)

    def read(self, address, value=0, mask=0, expect=OKAY, no_wait=False):
        self.op(READ, expect, address, value, (mask << 32) | (1 if no_wait else 0))

    def poll(self, address, value, mask, tries=400):
        self.op(POLL, 0, address, value, (mask << 32) | tries)

    def wait_mark(self, mark, delay=0, jitter=0):
        self.op(WAIT_MARK, 0, 0, mark, (jitter << 32) | delay)

    def set_flag(self, flag):
        self.op(SET_FLAG, 0, 0, flag)

    def wait_clk(self, cycles):
        self.op(WAIT_CLK, 0, 0, cycles)

    def reset(self, kinds, cycles=4, jitter=0):
        self.op(RESET, kinds, 0, cycles, jitter)

    def fork_reset(self, kinds, delay, cycles=4):
        self.op(FORK_RESET, kinds, 0, cycles, delay)

    def wait_quiet(self):
        self.op(WAIT_QUIET)

    def pin(self, number, value):
        self.op(PIN, number, 0, value)

    def pin_race(self, number, value, address, data, offset_ps, edges=0, expect=OKAY, bound_ps=0):
        """A pin change offset_ps after a rising hclk edge, then a write
        whose address phase is on the edges-th rising edge after that one
        (0: the last edge before bound_ps; 1 needs offset_ps under half an
        hclk period). An OKAY earlier than bound_ps after the pin fails."""
        extra = (bound_ps << 32) | (expect << 24) | (edges << 16) | offset_ps
        self.op(PIN_RACE, number | (value << 4), address, data, extra)

    def clock_stop(self, restart, main_at=NO_STEP, ahb_at=NO_STEP, ahb_cycles=4, main_cycles=4, on_access=False):
        """Stops clk. From now, or from the next address phase, rst_n falls,
        hresetn is low for ahb_cycles and clk starts again at the given hclk
        cycles, in that order; rst_n rises main_cycles clk cycles after the
        restart."""
        steps = [step for step in (main_at, ahb_at) if step != NO_STEP]
        if steps != sorted(steps) or (ahb_at != NO_STEP and ahb_at + ahb_cycles > restart):
            raise ValueError(f"{self.name}: clock stop steps out of order")
        extra = main_at | (ahb_at << 16) | (ahb_cycles << 32) | (main_cycles << 48)
        self.op(CLOCK_STOP, 1 if on_access else 0, 0, restart, extra)

    def poll_within(self, address, value, mask, cycles, after_last_beat=False):
        self.op(POLL_WITHIN, 1 if after_last_beat else 0, address, value, (mask << 32) | cycles)

    def wait_pin(self, number, value, timeout):
        self.op(WAIT_PIN, number, 0, value, timeout)

    def check_context(self, context, value=0, mask=0, skip_count=False, skip_unprocessed=False):
        options = (1 if skip_count else 0) | (2 if skip_unprocessed else 0)
        self.op(CHECK_CONTEXT, options, context, value, mask << 32)

    def check_counts(self, dropped=False, mismatch=None, refused=False, resync_refused=False):
        options = ((1 if dropped else 0) | (2 if mismatch is not None else 0)
                   | (4 if refused else 0) | (8 if resync_refused else 0))
        self.op(CHECK_COUNTS, options, 0, mismatch or 0)

    def drain(self):
        self.op(WAIT_DRAIN)

    def raw(self, address, data=0, write=False, size=2, trans=2, expect=OKAY, no_wait=False):
        aux = (trans << 6) | (size << 3) | (1 if write else 0)
        self.op(RAW, aux, address, data, expect | (0x200 if no_wait else 0))

    def clear_track(self):
        self.op(CLEAR_TRACK)

    def note(self, step):
        self.op(NOTE, 0, 0, step)

    def poll_ready(self, check_time=True):
        self.op(POLL_READY, 0, 0, 1 if check_time else 0)

    def poll_quiesced(self, first_read_low=False, tries=400):
        self.op(POLL_QUIESCED, 1 if first_read_low else 0, 0, 0, tries)

    def sync_next(self):
        self.op(SYNC_NEXT, 0, CTRL, SYNC | (EDIT_ENABLE if self.edit_state is True else 0))
        for engine in self.engines():
            engine.sync_next()

    def set_edit(self, enabled, certain=True, no_wait=True):
        self.write(CTRL, EDIT_ENABLE if enabled else 0, no_wait=no_wait)
        self.edit_state = enabled if certain else "either"

    def main_reset(self, cycles=4, jitter=0, in_sample=False):
        """rst_n; in_sample says that it falls well inside the last sample
        added, whose TLAST then ends the dropped beats."""
        self.reset(RESET_MAIN, cycles, jitter)
        self.reset_state(in_sample)

    def reset_state(self, in_sample=False):
        # what rst_n leaves: RAM contents, and no flag
        for engine in self.engines():
            engine.reset()
            engine.heads = set()
            if in_sample:
                engine.in_sync = True
        self.mismatch = 0
        self.segment_armed = set()

    def bist_state(self):
        # BIST leaves every table overwritten and every flag clear
        for engine in self.engines():
            for context in engine.contexts:
                context.keys = [bytes(16), bytes(16)]
                context.counters = [bytes(16), bytes(16)]
                context.map_entries = [cenc.MapEntry(0, 0, False)] * 8
                context.records = [cenc.EditRecord(0, 0, 0, 0)] * 8
                context.payload_words = [0] * 4
                context.clear_flags()
            engine.previous = None
            engine.heads = set()

    def ahb_reset(self, cycles=4, jitter=0):
        self.reset(RESET_AHB, cycles, jitter)
        self.edit_state = False

    def new_mark(self):
        mark = self.next_mark
        self.next_mark += 1
        return mark

    def new_flag(self):
        flag = self.next_flag
        self.next_flag += 1
        return flag

    # --------------------------------------------------------------------
    # Software steps
    # --------------------------------------------------------------------

    def stage(self, key, counter):
        entry = entry_of(key, counter)
        for word in range(8):
            self.write(KEY_STAGE + 4 * word, (entry >> (32 * word)) & 0xffffffff, no_wait=True)

    def commit(self, context, ram, key, counter, iv16=False, stage=True, expect=OKAY, apply=True):
        if stage:
            self.stage(key, counter)
        self.write(KEY_COMMIT, context | (ram << 8) | ((1 if iv16 and ram == CONTENT else 0) << 9), expect)
        if expect == OKAY and apply:
            self.apply_commit(context, ram, key, counter, iv16)

    def apply_commit(self, context, ram, key, counter, iv16, scenarios=None):
        engines = self.engines() if scenarios is None else [self.scenarios[number][1] for number in scenarios]
        for engine in engines:
            engine.commit(context, ram, key, counter, iv16 if ram == CONTENT else engine.contexts[context].iv16)
            engine.heads.discard(context)

    def write_map(self, context, half, entries, expect=OKAY, staged=False, last=True):
        final = last
        for number, entry in enumerate(entries):
            clear, protected = entry[0], entry[1]
            last = final and number == len(entries) - 1
            index = 4 * half + number
            address = MAP + 64 * context + 8 * index
            if not staged:
                self.write(address, (clear & 0xffff) | ((protected & 0xffff) << 16), expect)
            self.write(address + 4, ((protected >> 16) & 0xff) | ((1 if last else 0) << 8), expect)
            if expect == OKAY:
                for engine in self.engines():
                    engine.write_map_entry(context, index, clear, protected, last)

    def stage_map_word(self, context, half, entry):
        address = MAP + 64 * context + 8 * (4 * half)
        self.write(address, (entry[0] & 0xffff) | ((entry[1] & 0xffff) << 16))

    def write_records(self, context, half, records, expect=OKAY):
        for number, record in enumerate(records):
            value = cenc.pack_record(record)
            index = 4 * half + number
            address = RECORD + 64 * context + 8 * index
            self.write(address, value & 0xffffffff, expect)
            self.write(address + 4, value >> 32, expect)
            if expect in (OKAY, RETRY):
                for engine in self.engines():
                    engine.write_record(context, index, *record)

    def write_records_one(self, context, half, number, record, expect=OKAY):
        value = cenc.pack_record(record)
        index = 4 * half + number
        address = RECORD + 64 * context + 8 * index
        self.write(address, value & 0xffffffff, expect)
        self.write(address + 4, value >> 32, expect)
        if expect in (OKAY, RETRY):
            for engine in self.engines():
                engine.write_record(context, index, *record)

    def write_payload_one(self, context, number, word, expect=OKAY):
        self.write(PAYLOAD + 16 * context + 4 * number, word, expect)
        if expect in (OKAY, RETRY):
            for engine in self.engines():
                engine.write_payload_word(context, number, word)

    def write_payload(self, context, words, expect=OKAY):
        for number, word in enumerate(words):
            self.write(PAYLOAD + 16 * context + 4 * number, word, expect)
            if expect in (OKAY, RETRY):
                for engine in self.engines():
                    engine.write_payload_word(context, number, word)

    def poll_heads(self, context):
        self.poll(CONTEXT_STATUS + 4 * context, HEAD_VALID, HEAD_VALID)
        for engine in self.engines():
            engine.heads.add(context)

    def settled_status(self, context, **options):
        """Checks CONTEXT_STATUS with the stream stopped. The head flags are
        left out, since the refresh of the latest context waits for another
        context's sample or a commit."""
        state = self.engine.contexts[context]
        value = (IV16_BIT if state.iv16 else 0)
        value |= (MAP_READY[0] if state.map_ready[0] else 0) | (MAP_READY[1] if state.map_ready[1] else 0)
        self.check_context(context, value, IV16_BIT | MAP_READY[0] | MAP_READY[1], **options)

    def random_key(self):
        return bytes(self.random.getrandbits(8) for _ in range(16))

    def random_records(self, length, count=4):
        records = []
        for _ in range(count):
            records.append(cenc.EditRecord(self.random.randrange(length), self.random.randrange(128),
                                           self.random.randrange(1, 4), self.random.randrange(1, 256)))
        return records

    def random_payload(self):
        return [self.random.getrandbits(32) for _ in range(4)]

    def arm(self, context, iv16=False, content=None, local=None, poll=True):
        content = content or (self.random_key(), self.random_key())
        local = local or (self.random_key(), self.random_key())
        if not iv16:
            content = (content[0], content[1][:8] + bytes(8))
        self.commit(context, CONTENT, content[0], content[1], iv16)
        self.commit(context, LOCAL, local[0], local[1])
        if poll:
            self.poll_heads(context)
        return content, local

    def tables(self, context, length=32):
        self.write_payload(context, self.random_payload())
        for half in (0, 1):
            self.write_records(context, half, self.random_records(length))

    def preamble(self, edits=True, check_ready_time=True):
        self.poll_ready(check_ready_time)
        self.read(ID, ID_VALUE, ALL, no_wait=True)
        self.read(STATUS, STATUS_CLK_READY, STATUS_CLK_READY)
        if edits:
            self.poll(STATUS, STATUS_WM_READY, STATUS_WM_READY)
        self.edit_state = edits
        self.sync_next()

    # --------------------------------------------------------------------
    # Scenario groups
    # --------------------------------------------------------------------

    def begin_group(self, count):
        if self.group:
            raise ValueError("nested scenario groups")
        # group numbers are reused once the samples of a group are long gone
        self.group = self.next_group
        self.next_group = self.next_group % 63 + 1
        self.group_fresh = True
        self.scenarios = [(1 << number, copy.deepcopy(self.engine)) for number in range(count)]
        return [engine for _, engine in self.scenarios]

    def end_group(self, keep=0):
        self.engine = self.scenarios[keep][1]
        self.scenarios = [(ALL, self.engine)]
        self.group = 0

    # --------------------------------------------------------------------
    # Stream
    # --------------------------------------------------------------------

    def idle(self, cycles):
        self.spread = None
        self.idle_cycles(cycles)

    def idle_cycles(self, cycles):
        if cycles > 0:
            self.stream.append((STREAM_IDLE << 60) | cycles)
            self.time += cycles
            self.idle_run += cycles
            self.start_distance += cycles
            for engine in self.engines():
                engine.quiet += cycles

    def slot(self, number):
        # cycle of beat slot number at the offered rate
        return (number * schedule.FULL_RATE) // self.rate

    def mark(self):
        mark = self.new_mark()
        self.stream.append((STREAM_MARK << 60) | mark)
        return mark

    def wait(self, flag):
        self.close_segment()
        self.stream.append((STREAM_WAIT << 60) | flag)
        self.time = 0
        self.spread = None

    def hold(self):
        # stream waits for the host, which sets the flag at this point
        flag = self.new_flag()
        self.wait(flag)
        return flag

    def release(self, flag):
        self.set_flag(flag)

    def sample(self, context, beats, gap=0, throughput=False, edits=None, beat_edits=None,
               lenient=False, must_process=False, clear_fast=False):
        """Adds a sample to the stream and its expected outputs in every
        scenario of the open group. With clear_fast, beats without a
        protected byte follow at one a cycle and only protected beats are
        spread at the contract rate."""
        # Beats are spread evenly at the contract rate, and a sample with no
        # gap carries on the spread of the one before it.
        if gap > 0 or self.spread is None:
            self.idle(gap)
            base = 0
        else:
            base = self.spread
            self.idle_cycles(self.slot(base) - self.slot(base - 1) - 1)
        mark = self.mark()
        sample = len(self.samples)
        gap_before = self.idle_run
        spaced = self.start_distance >= schedule.START_SPACING
        self.start_distance = 0
        quiet_before = [engine.quiet for engine in self.engines()]
        cycles = []
        if clear_fast:
            state = self.scenarios[0][1].contexts[context]
            entries = state.map_entries[4 * state.parity:4 * state.parity + 4]
            indices = cenc.walk_sample(entries, 2 * len(beats)).indices
            protected = [beat_protected(indices, number) for number in range(len(beats))]
            protected_count = 0
            protected_time = None
        for number, data in enumerate(beats):
            if clear_fast:
                wait = 0
                if protected[number]:
                    if protected_time is not None:
                        spacing = self.slot(protected_count) - self.slot(protected_count - 1)
                        wait = max(0, protected_time + spacing - self.time)
                    protected_count += 1
                    protected_time = self.time + wait
                self.idle_cycles(wait)
            elif number > 0:
                self.idle_cycles(self.slot(base + number) - self.slot(base + number - 1) - 1)
            last = 1 if number == len(beats) - 1 else 0
            self.stream.append((STREAM_BEAT << 60) | (sample << 40) | (number << 23)
                               | (last << 22) | (context << 16) | (data & 0xffff))
            cycles.append(self.time + 100)
            self.time += 1
            self.start_distance += 1
        self.idle_run = 0
        self.spread = base + len(beats)

        edits = self.edit_state if edits is None else edits
        domain = self.domain_state
        alts = []
        record = {"sample": sample, "context": context, "cycles": cycles, "alts": alts, "first": cycles[0],
                  "lenient": lenient, "must": must_process, "length": len(beats), "gap": gap_before}
        certain_edit = True
        for scenario_number, (mask, engine) in enumerate(self.scenarios):
            state = engine.contexts[context]
            parity = state.parity
            entries = list(state.map_entries[4 * parity:4 * parity + 4])
            walk = cenc.walk_sample(entries, 2 * len(beats))
            # Only beats of processed samples hold off a cold start, and a
            # start fewer than 8 cycles after the one before is never processed
            warm = (engine.previous == (context, True) and not any(state.host_write)
                    and state.map_ready[parity])
            cold = quiet_before[scenario_number] >= schedule.CONTEXT_GAP and context in engine.heads
            processed = spaced and (warm or cold)
            map_total = sum(entry.clear + entry.protected for entry in cenc.sample_map(entries))
            heads_ready = all(state.head_valid[ram] or state.refresh_pending[ram] for ram in (CONTENT, LOCAL))

            # a map under 16 bytes is seen after cycle 1, so such a sample
            # still holds off the next cold start
            taken = (processed and state.map_ready[parity] and map_total < cenc.MINIMUM_MAP_BYTES
                     and (warm or heads_ready))
            edit_options = [edits] if edits in (True, False) else [True, False]
            if domain not in (True, False):
                edit_options = sorted(set(option and dom for option in edit_options for dom in (True, False)))
            else:
                edit_options = sorted(set(option and domain for option in edit_options))
            if not engine.in_sync:
                engine.run_sample(context, beats)
                engine.quiet += len(beats)
                alts.append({"mask": mask, "unprocessed": True})
                certain_edit = False
                continue
            before = copy.deepcopy(engine)
            outputs = []
            for option in edit_options:
                trial = copy.deepcopy(before)
                outputs.append(trial.run_sample(context, beats, processed=processed, edit_enable=option))
                kind = trial.last_kind
                final = trial
            alternate = None
            if beat_edits == "either":
                trial = copy.deepcopy(before)
                alternate = trial.run_sample(context, beats, processed=processed,
                                             edit_enable=not edit_options[0])
            # continue the scenario from the engine's own state
            final.heads = set(engine.heads)
            final.quiet = 0 if kind != UNPROCESSED or taken else engine.quiet + len(beats)
            if kind != UNPROCESSED:
                final.heads.discard(context)
                if final.mismatch_count != before.mismatch_count and scenario_number == 0:
                    self.mismatch += 1
            self.scenarios[scenario_number] = (mask, final)
            if len(edit_options) > 1 or edit_options[0] is not True or kind == UNPROCESSED:
                certain_edit = False
            if kind == UNPROCESSED:
                alts.append({"mask": mask, "unprocessed": True})
                continue
            lead = next((position for position, index in enumerate(walk.indices) if index is not None),
                        len(walk.indices))
            for output in outputs:
                values = []
                for number in range(len(beats)):
                    values.append({"expected": output[number],
                                   "protected": beat_protected(walk.indices, number),
                                   "may_pass": False,
                                   "alternate": None if alternate is None else alternate[number]})
                alts.append({"mask": mask, "unprocessed": False, "values": values, "kind": kind,
                             "lead": lead, "indices": walk.indices, "entries": entries,
                             "full": all(index is not None for index in walk.indices)})
        if not self.group:
            self.engine = self.scenarios[0][1]
        if len(alts) > MAX_ALTS:
            raise ValueError(f"sample {sample} has {len(alts)} outcomes")
        record["edited"] = certain_edit and self.domain_state is True
        record["throughput"] = throughput
        record["group"] = self.group
        record["group_start"] = bool(self.group) and self.group_fresh
        self.group_fresh = False
        self.samples.append(record)
        self.segment.append(record)
        return sample, mark

    def close_segment(self):
        if not self.segment:
            return
        pool = schedule.LanePool(self.contract.lanes, armed=tuple(self.segment_armed))

        # The last sample before the hold is modelled too, long before, so
        # that a warm first sample finds the blocks started for it.
        shift = 0
        carried = self.carried
        if carried is not None and carried[0] == self.segment[0]["context"]:
            shift = carried[1][-1] - carried[1][0] + 200
            pool.add_sample(schedule.make_sample(carried[0], [cycle - carried[1][0] + 20 for cycle in carried[1]],
                                                 carried[2]))
        for record in self.segment:
            processed = [alt for alt in record["alts"] if not alt["unprocessed"]]
            entries = processed[0]["entries"] if processed else [(0, 0, True)]
            cycles = [cycle + shift for cycle in record["cycles"]]
            pool.add_sample(schedule.make_sample(record["context"], cycles, entries))
        pool.run()
        modelled = pool.samples[1:] if shift else pool.samples
        for record, sample in zip(self.segment, modelled):
            self.classify(record, sample)
        last = self.segment[-1]
        processed = [alt for alt in last["alts"] if not alt["unprocessed"]]
        self.carried = (last["context"], last["cycles"], processed[0]["entries"]) if processed else None
        self.segment = []
        self.segment_armed = set(self.engine.heads)

    def classify(self, record, modelled):
        for alt in record["alts"]:
            if alt["unprocessed"]:
                continue
            inside = True
            reason = ""
            if alt["kind"] == "cold" and alt["lead"] < self.contract.budget:
                inside = False
                reason = f"cold start with {alt['lead']} clear bytes ahead"
            if (alt["kind"] == "warm" and alt["full"] and record["gap"] < schedule.CONTEXT_GAP
                    and self.contract.fails(record["length"])):
                inside = False
                reason = f"back-to-back length {record['length']}"
            # Inside the source contract the one outcome is a sample processed
            # whole, and the lane model must agree
            if modelled.missed and inside and not record["lenient"]:
                raise ValueError(f"{self.name}: sample {record['sample']} ({alt['kind']}) misses beats "
                                 f"{schedule.ranges(sorted(modelled.missed))} in the lane model inside the "
                                 f"source contract")
            if modelled.missed:
                inside = False
            if record["lenient"]:
                inside = False
            if record["must"] and not inside:
                raise ValueError(f"{self.name}: sample {record['sample']} must be processed but is "
                                 f"outside the source contract ({reason or 'lane model misses'})")
            if inside:
                continue
            for number, value in enumerate(alt["values"]):
                if not value["protected"]:
                    continue
                indices = [alt["indices"][2 * number], alt["indices"][2 * number + 1]]
                head_only = all(index is None or index < cenc.HEAD_BYTES for index in indices)
                if alt["kind"] == "cold" and head_only:
                    continue
                value["may_pass"] = True

    def end(self):
        self.close_segment()
        self.stream.append(STREAM_END << 60)
        self.op(END)

    # --------------------------------------------------------------------
    # Output file
    # --------------------------------------------------------------------

    def words(self):
        header_words = 8
        stream_base = header_words
        host_base = stream_base + len(self.stream)
        sample_base = host_base + 2 * len(self.host)
        alt_base = sample_base + len(self.samples)
        value_base = alt_base + MAX_ALTS * len(self.samples)

        sample_words = []
        alt_words = [0] * (MAX_ALTS * len(self.samples))
        values = []
        for record in self.samples:
            alts = record["alts"]
            sample_words.append((record["length"] << 16) | (record["context"] << 46)
                                | (record["group"] << 40) | (len(alts) << 36)
                                | ((1 if record["edited"] else 0) << 35)
                                | ((1 if record["throughput"] else 0) << 34)
                                | ((1 if record["group_start"] else 0) << 33))
            for number, alt in enumerate(alts):
                if alt["unprocessed"]:
                    alt_words[MAX_ALTS * record["sample"] + number] = (alt["mask"] << 32) | (1 << 31)
                    continue
                alt_words[MAX_ALTS * record["sample"] + number] = (alt["mask"] << 32) | len(values)
                for value in alt["values"]:
                    word = value["expected"] & 0xffff
                    word |= (1 << 16) if value["may_pass"] else 0
                    word |= (1 << 17) if value["protected"] else 0
                    if value["alternate"] is not None and value["alternate"] != value["expected"]:
                        word |= (1 << 18) | ((value["alternate"] & 0xffff) << 32)
                    values.append(word)

        header = [0] * header_words
        header[0] = MAGIC << 32 | 1
        header[1] = (stream_base << 32) | host_base
        header[2] = (sample_base << 32) | alt_base
        header[3] = (value_base << 32) | len(self.samples)
        header[4] = (max(self.watchdog, 4 * self.estimate()) << 32) | self.header_flags
        host_words = [word for pair in self.host for word in pair]
        result = header + self.stream + host_words + sample_words + alt_words + values
        if len(result) > (1 << 20):
            raise ValueError(f"{self.name}: {len(result)} words do not fit the bench memory")
        return result

    def estimate(self):
        """Rough length of the run in clk cycles, for the watchdog."""
        cycles = 0
        for word, extra in self.host:
            code = word >> 56
            address = (word >> 32) & 0xffff
            if code in (WRITE, READ, RAW):
                cycles += 8 if address < 0x0014 or 0x0020 <= address < 0x0040 else 30
            elif code == POLL:
                cycles += 30 * 20
            elif code == WAIT_CLK:
                cycles += 3 * (word & 0xffffffff)
            elif code in (WAIT_PIN, POLL_READY, POLL_QUIESCED):
                cycles += 3000
            elif code == PIN_RACE:
                cycles += 200
            elif code == CLOCK_STOP:
                cycles += 3 * (word & 0xffffffff)
            elif code == POLL_WITHIN:
                cycles += extra & 0xffffffff
        for word in self.stream:
            code = word >> 60
            cycles += 1 if code == STREAM_BEAT else (word & 0xffffffff) if code == STREAM_IDLE else 0
        return cycles + 20000

    def save(self, directory):
        path = os.path.join(directory, f"{self.name}.hex")
        with open(path, "w") as output:
            output.write(f"// Generated by {COMMAND} --lanes {self.contract.lanes}; do not edit. "
                         f"Test {self.name}.\n")
            for word in self.words():
                output.write(f"{word:016x}\n")
        return path


# ------------------------------------------------------------------------
# Stimulus helpers
# ------------------------------------------------------------------------

def random_beats(program, count):
    return [program.random.getrandbits(16) for _ in range(count)]


def beats_from_bytes(data):
    return [data[2 * number] | (data[2 * number + 1] << 8) for number in range(len(data) // 2)]


def sample_run(program, context, specs, first_gap=24, hold=True, map_margin=True):
    """Samples of one context; the map of each is written once the one
    before it has started. A spec is a dict with length, map and gap, and
    optionally beats and flags for Program.sample."""
    parity = program.engine.contexts[context].parity
    program.write_map(context, parity, specs[0]["map"], last=specs[0].get("last", True))
    if hold:
        program.release(program.hold())
    results = []
    for number, spec in enumerate(specs):
        beats = spec.get("beats") or random_beats(program, spec["length"])
        gap = spec.get("gap", first_gap if number == 0 else 0)
        options = {key: spec[key] for key in ("throughput", "edits", "lenient", "must_process", "beat_edits")
                   if key in spec}
        sample, mark = program.sample(context, beats, gap=gap, **options)
        results.append((sample, mark))
        if number + 1 < len(specs):
            # two clk accesses of up to about 28 cycles for each map entry
            following = specs[number + 1]
            needed = 60 * len(following["map"]) + 10
            if map_margin and len(beats) + following.get("gap", 0) < needed:
                if following.get("gap", 0) == 0:
                    raise ValueError(f"{program.name}: no time to write the map of sample {number + 1}")
                following["gap"] = needed - len(beats)
            program.wait_mark(mark)
            program.write_map(context, (parity + number + 1) % 2, following["map"],
                              last=following.get("last", True))
    return results


# ------------------------------------------------------------------------
# Test: AES, CTR and CENC vectors
# ------------------------------------------------------------------------

def build_cenc(contract):
    program = Program("cenc", contract, 1, 400000)
    program.preamble(edits=False)

    # FIPS-197 C.1: the local keystream block 0 is the published ciphertext,
    # because the protected input decrypts to zero.
    content_key, content_counter = program.random_key(), program.random_key()
    program.commit(1, CONTENT, content_key, content_counter, iv16=True)
    program.commit(1, LOCAL, FIPS_KEY, FIPS_PLAINTEXT)
    program.poll_heads(1)
    clear = bytes(program.random.getrandbits(8) for _ in range(32))
    data = clear + cenc.keystream(content_key, content_counter, 16)
    program.write_map(1, 0, [(32, 16)])
    program.release(program.hold())
    sample, _ = program.sample(1, beats_from_bytes(data), gap=24, must_process=True)
    output = program.samples[sample]["alts"][0]["values"]
    tail = b"".join(bytes([value["expected"] & 0xff, value["expected"] >> 8]) for value in output[16:])
    assert tail == FIPS_CIPHERTEXT, "model disagrees with FIPS-197 C.1"

    # SP 800-38A F.5.1: the output of the protected range is the published
    # ciphertext, re-encrypted under the local key and counter.
    content_key, content_counter = program.random_key(), program.random_key()
    program.commit(2, CONTENT, content_key, content_counter, iv16=True)
    program.commit(2, LOCAL, CTR_KEY, CTR_COUNTER)
    program.poll_heads(2)
    clear = bytes(program.random.getrandbits(8) for _ in range(32))
    keystream = cenc.keystream(content_key, content_counter, 64)
    data = clear + bytes(a ^ b for a, b in zip(CTR_PLAINTEXT, keystream))
    program.write_map(2, 0, [(32, 64)])
    program.release(program.hold())
    sample, _ = program.sample(2, beats_from_bytes(data), gap=24, must_process=True)
    output = program.samples[sample]["alts"][0]["values"]
    tail = b"".join(bytes([value["expected"] & 0xff, value["expected"] >> 8]) for value in output[16:])
    assert tail == CTR_CIPHERTEXT, "model disagrees with SP 800-38A F.5.1"
    program.note(1)

    # 8-byte IVs: the IV wraps, odd counts, four entries, both mismatches
    iv = bytes.fromhex("ffffffffffffffff") + bytes(8)
    program.arm(3, iv16=False, content=(program.random_key(), iv))
    sample_run(program, 3, [
        {"length": 24, "map": [(21, 27)]},
        {"length": 30, "map": [(3, 17), (5, 35)], "gap": 50},
        {"length": 33, "map": [(0, 1), (1, 30), (7, 9), (2, 16)], "gap": 50, "last": False},
        {"length": 20, "map": [(5, 50)], "gap": 50},
        {"length": 24, "map": [(10, 20)], "gap": 50},
        {"length": 16, "map": [(9, 23)], "gap": 60},
        {"length": 40, "map": [(0, 80)], "gap": 60},
    ])
    program.note(2)

    # 16-byte IVs: the low 64 bits of the counter wrap inside a sample
    counter = program.random_key()[:8] + bytes.fromhex("fffffffffffffffe")
    program.arm(4, iv16=True, content=(program.random_key(), counter),
                local=(program.random_key(), program.random_key()[:8] + bytes.fromhex("ffffffffffffffff")))
    sample_run(program, 4, [
        {"length": 28, "map": [(23, 33)]},
        {"length": 31, "map": [(1, 15), (16, 17), (3, 10)], "gap": 50},
        {"length": 25, "map": [(0, 17), (0, 15), (0, 18)], "gap": 50},
        {"length": 18, "map": [(4, 60)], "gap": 60},
        {"length": 36, "map": [(15, 1), (1, 15), (15, 1), (1, 24)], "gap": 60, "last": False},
        {"length": 22, "map": [(20, 3), (2, 19)], "gap": 50},
    ])
    program.note(3)

    # Explicit per-sample IV stream: a content commit before each sample
    program.arm(5, iv16=False)
    program.arm(8, iv16=True)
    for number in range(4):
        for context, iv16 in ((5, False), (8, True)):
            counter = program.random_key()
            if not iv16:
                counter = counter[:8] + bytes(8)
            program.commit(context, CONTENT, program.random_key() if number == 2 else
                           program.engine.contexts[context].keys[CONTENT], counter, iv16=iv16)
            program.poll_heads(context)
            length = 20 + 3 * number
            lead = 21 + number
            sample_run(program, context, [{"length": length, "map": [(lead, 2 * length - lead)]}], first_gap=20)
    program.note(4)

    # Four-entry maps of hundreds to thousands of odd byte counts, so that
    # the bounds differ from the beat position in bits 8 to 11
    program.arm(9, iv16=True)
    sample_run(program, 9, [
        {"length": 800, "map": [(7, 199), (5, 150), (3, 233), (11, 992)], "must_process": True},
        {"length": 1100, "map": [(301, 511), (1, 257), (99, 383), (3, 645)], "must_process": True},
        {"length": 1798, "map": [(1, 1023), (513, 3), (2, 2047), (5, 2)], "must_process": True},
    ])
    program.drain()
    program.note(5)

    # Counter carries through all 64 low bits. A map of far more protected
    # bytes than the sample advances both chains by up to 2^22 blocks;
    # TLAST ends the sample, and the next sample of the context, cold after
    # a sample of another context, starts from the new counters.
    for context, content_low, local_low, entries in (
            (12, (1 << 64) - 0x400000 + 0x1234, (1 << 64) - 0x400000, [(10, 0xFFFFFF)] * 4),
            (14, 0x00000000FFFFFFF0, 0x7FFFFFFFFFFFFFFF, [(7, 0x1FF), (2, 0x1)]),
            (15, 0x0000FFFFFFFFFFFF, 0xFFFFFFFF00000000 - 1, [(6, 0x10000), (0, 0xFFFF01)])):
        content = (program.random_key(), program.random_key()[:8] + content_low.to_bytes(8, "big"))
        local = (program.random_key(), program.random_key()[:8] + local_low.to_bytes(8, "big"))
        program.arm(context, iv16=True, content=content, local=local)
        parity = program.engine.contexts[context].parity
        program.write_map(context, parity, entries)
        program.write_map(context, 1 - parity, [(6, 122)])
        program.release(program.hold())
        program.sample(context, random_beats(program, 24), gap=24, must_process=True)
        program.sample(context + 1, random_beats(program, 8), gap=16)
        program.poll_heads(context)
        program.release(program.hold())
        _, mark = program.sample(context, random_beats(program, 64), gap=24, must_process=True)
        program.wait_mark(mark)
        program.write_map(context, parity, [(1, 79)])
        program.sample(context, random_beats(program, 40), gap=40, must_process=True)
        program.drain()

    # 8-byte IVs whose increment carries through 32, 56 and 63 bits
    for iv in (0x00000000FFFFFFFF, 0x00FFFFFFFFFFFFFF, 0x7FFFFFFFFFFFFFFF, 0xFFFFFFFF00000000):
        program.arm(16, iv16=False, content=(program.random_key(), iv.to_bytes(8, "big") + bytes(8)))
        sample_run(program, 16, [
            {"length": 24, "map": [(7, 41)], "must_process": True},
            {"length": 40, "map": [(5, 75)], "gap": 40, "must_process": True},
        ])
        program.drain()
    program.note(6)

    # A map that runs 13 or 110 blocks past TLAST leaves no block or slot
    # behind: the next sample of the context, 128 beats after 300 idle
    # cycles with 6 clear bytes ahead, is inside the source contract and is
    # processed whole
    for protected in (446, 2000):
        program.arm(12, iv16=True)
        parity = program.engine.contexts[12].parity
        program.write_map(12, parity, [(10, protected)])
        program.write_map(12, 1 - parity, [(6, 250)])
        program.release(program.hold())
        program.sample(12, random_beats(program, 128), gap=24, must_process=True)
        program.sample(12, random_beats(program, 128), gap=300, must_process=True)
        program.drain()
    program.note(7)

    # A map of fewer than 16 bytes and a missing map are not processed
    program.drain()
    program.check_counts(mismatch=program.mismatch)
    program.arm(6, iv16=False)
    sample_run(program, 6, [{"length": 8, "map": [(4, 10)]}], first_gap=20)
    program.release(program.hold())
    program.sample(6, random_beats(program, 12), gap=20)
    program.drain()

    for context in (1, 2, 3, 4, 5, 8, 6, 9, 12, 13, 14, 15, 16):
        program.settled_status(context)
    program.note(8)

    # Commits of one context while another streams back-to-back
    refresh_cycle1(program, (20, 21))

    program.end()
    return program


# ------------------------------------------------------------------------
# Test: back-to-back samples, context changes and cold starts
# ------------------------------------------------------------------------

def short_run(program, context, length, count, lenient=False):
    """A cold sample and back-to-back warm successors of one length. The
    word 0 of each later map is staged ahead, so that a single write after
    the sample two before it has started makes the map ready."""
    lead = 0 if lenient else max(program.contract.budget, 2) + 4
    lead += lead % 2

    # two map writes a sample once the run is under way, of up to about
    # 28 cycles each
    count = min(count, 3 if length < 30 else 4 if length < 56 else count)
    parity = program.engine.contexts[context].parity
    program.write_map(context, parity, [(lead, 2 * length - lead)])
    program.write_map(context, 1 - parity, [(0, 2 * length)])
    program.stage_map_word(context, parity, (0, 2 * length))
    program.release(program.hold())
    marks = []
    for number in range(count):
        sample, mark = program.sample(context, random_beats(program, length), gap=24 if number == 0 else 0,
                                      lenient=lenient)
        marks.append(mark)
        if number + 2 < count:
            program.wait_mark(marks[number])
            program.write_map(context, (parity + number) % 2, [(0, 2 * length)], staged=True)
            if number + 3 < count:
                program.stage_map_word(context, (parity + number + 1) % 2, (0, 2 * length))


# A burst sample and its warm successor: the burst's map is clear bytes
# and then 64 + tail protected bytes (blocks 0 to 4), offered above the
# contract rate, and the successor follows it back-to-back with a few
# clear bytes ahead of its protected data. The burst's blocks are all
# started while its last beats still come, block 0 of the successor's
# content key takes the first slot that the burst frees, and block 0 of
# its local key the next lane (specification, section 4.3, item 3). A
# lane left idle there, or given to a block that the burst does not
# have, makes a block of the successor late, and its beat would pass as
# received.
# (clear, tail, burst rate, successor's clear bytes, successor's rate)
BURST_SUCCESSORS = [
    (88, 1, 1000, 6, 800), (74, 23, 1000, 6, 800), (87, 21, 900, 2, 800),
    (65, 19, 1000, 2, 640), (83, 19, 900, 2, 800), (59, 25, 1000, 4, 800),
    (62, 27, 1000, 2, 800), (68, 26, 1000, 2, 800), (63, 24, 1000, 2, 800),
]


def burst_successors(program, first_context, length=40):
    """Warm successors of bursts. The burst passes beats as it may; each
    successor is inside the source contract wherever the lane model serves
    all of it (specification, sections 4.3 to 4.5), and must then leave
    whole, decrypted and re-encrypted."""
    rate = program.rate
    for number, (clear, tail, burst_rate, lead, successor_rate) in enumerate(BURST_SUCCESSORS):
        context = first_context + number
        protected = 64 + tail
        clear += (clear + protected) % 2
        program.arm(context, iv16=bool(number % 2))
        parity = program.engine.contexts[context].parity
        program.write_map(context, parity, [(clear, protected)])
        program.write_map(context, 1 - parity, [(lead, 2 * length - lead)])
        program.release(program.hold())
        program.rate = burst_rate
        program.sample(context, random_beats(program, (clear + protected) // 2), gap=24, lenient=True)
        program.rate = successor_rate
        program.sample(context, random_beats(program, length))
        program.drain()
        program.settled_status(context)
    program.rate = rate


def build_chain(contract):
    program = Program("chain", contract, 2, 400000)
    program.preamble(edits=False)

    # Review lengths, then the edges of the lane model
    context = 10
    for length in (24, 25, 28, 29, 34, 35):
        program.arm(context, iv16=bool(length % 2))
        short_run(program, context, length, 3 if length < 30 else 4)
        program.drain()
        program.settled_status(context)
        context += 1
    program.note(1)
    for length in contract.edges():
        program.arm(context, iv16=bool(length % 2))
        short_run(program, context, length, 6)
        program.drain()
        program.settled_status(context)
        context += 1
    program.note(2)

    # Context changes with exactly 16 idle cycles, and one with 15
    contexts = [30, 31, 32, 33, 34, 35, 36]
    for number in contexts:
        program.arm(number, iv16=bool(number % 2))
    lead = contract.budget + 6
    program.write_map(30, program.engine.contexts[30].parity, [(lead, 128 - lead)])
    program.write_map(30, 1 - program.engine.contexts[30].parity, [(0, 96)])
    for number in contexts[1:]:
        program.write_map(number, program.engine.contexts[number].parity, [(lead + 1, 110 - lead), (3, 14)])
    program.release(program.hold())
    program.sample(30, random_beats(program, 64), gap=20, must_process=True)
    program.sample(30, random_beats(program, 48))
    program.sample(31, random_beats(program, 64), gap=16, must_process=True)
    program.sample(32, random_beats(program, 64), gap=16, must_process=True)
    program.sample(33, random_beats(program, 64), gap=16, must_process=True)
    program.sample(34, random_beats(program, 64), gap=15)
    program.sample(35, random_beats(program, 64), gap=16, must_process=True)
    program.sample(36, random_beats(program, 64), gap=16, must_process=True)
    program.drain()
    for number in contexts:
        program.settled_status(number)
    program.note(3)

    # A sample that breaks the 16-cycle gap right after a short cold
    # sample: it passes unprocessed, and the cold sample keeps its own
    # head for beats 0 to 3 (both head registers, which alternate with
    # every sample start)
    program.rate = schedule.FULL_RATE
    for number in range(4):
        cold, other = contexts[number % 2], contexts[2 + number % 3]
        program.poll_heads(cold)
        program.write_map(cold, program.engine.contexts[cold].parity, [(0, 16)])
        program.release(program.hold())
        program.sample(cold, random_beats(program, 8), gap=20, lenient=True)
        for _ in range(1 + number % 2):
            program.sample(other, random_beats(program, 8))
        program.drain()
    program.rate = contract.rate
    for number in contexts:
        program.settled_status(number)
    program.note(4)

    # Cold start of a fully protected sample
    for iv16 in (False, True):
        program.arm(40 + iv16, iv16=iv16)
        sample_run(program, 40 + iv16, [{"length": 64, "map": [(0, 128)]},
                                        {"length": 40, "map": [(0, 80)], "gap": 30}])
        program.drain()
        program.settled_status(40 + iv16)
    program.note(5)

    # Beyond the contract: full-rate back-to-back samples lose beats, which
    # must pass whole and be counted, never take a stale block
    program.rate = schedule.FULL_RATE
    for context, length, lead in ((43, 64, contract.budget + 4), (44, 24, 0), (45, 100, 2)):
        program.arm(context, iv16=context % 2 == 1)
        specs = [{"length": length, "map": [(lead, 2 * length - lead)], "lenient": True}]
        specs += [{"length": length, "map": [(0, 2 * length)], "lenient": True} for _ in range(5)]
        if length < 70:
            short_run(program, context, length, 6, lenient=True)
        else:
            sample_run(program, context, specs)
        program.drain()
        program.settled_status(context)
    program.rate = contract.rate
    program.note(6)

    # Content commit for sample N + 1 while sample N of a 16-byte-IV
    # context is in flight: the local chain still advances
    program.arm(42, iv16=True)
    new_key, new_counter = program.random_key(), program.random_key()
    program.stage(new_key, new_counter)
    lead = contract.budget + 4
    results = sample_run(program, 42, [{"length": 128, "map": [(lead, 256 - lead)]}])
    program.wait_mark(results[0][1], 10)
    program.commit(42, CONTENT, new_key, new_counter, iv16=True, stage=False)
    program.poll_heads(42)
    sample_run(program, 42, [{"length": 40, "map": [(lead, 80 - lead)], "must_process": True},
                             {"length": 80, "map": [(lead, 160 - lead)], "gap": 40}])
    program.drain()
    program.settled_status(42)
    program.note(7)

    # Block 0 of the local key for a warm successor while the burst before
    # it still ends
    burst_successors(program, 46)
    program.note(8)

    # A context stuck after a context change, then two contexts in turn
    stuck_context(program, (56, 57))
    program.note(9)
    context_alternate(program, (58, 59))
    program.note(10)

    # A cold start right after an unprocessed sample of another context
    cold_after_unprocessed(program, (60, 61))
    program.note(11)

    # Contexts in turn, each needing the lanes that the other leaves free
    # for its head refreshes
    contexts_in_turn(program, (6, 52))
    program.note(12)

    # A warm start in the cycle in which a refresh ends
    warm_start_refresh(program, (20, 0, 39))
    program.note(13)

    # A cold start with both lanes busy after a context change
    cold_start_busy_lanes(program, (26, 23))
    program.note(14)

    # Starts 2, 7 and 8 cycles after a short sample of another context
    close_starts(program, (62, 63))

    program.end()
    return program


# ------------------------------------------------------------------------
# Test: peak workload
# ------------------------------------------------------------------------

WORKLOAD_LENGTH = 256
WORKLOAD_SAMPLES = 18


def build_workload(contract):
    program = Program("workload", contract, 3, 200000)
    program.header_flags |= 1
    program.preamble(edits=True)
    context = 7
    length = WORKLOAD_LENGTH
    if contract.fails(length):
        raise SystemExit(f"LANES = {contract.lanes} does not sustain {length}-beat samples at full rate")

    # every slice carries four edits
    program.write_payload(context, program.random_payload())
    for half in (0, 1):
        records = [cenc.EditRecord(position, program.random.randrange(128), 3, program.random.randrange(1, 256))
                   for position in sorted(program.random.sample(range(length), 4))]
        program.write_records(context, half, records)
    program.arm(context, iv16=True)

    lead = contract.budget + 4
    parity = program.engine.contexts[context].parity
    program.write_map(context, parity, [(lead, 2 * length - lead)])
    program.release(program.hold())
    for number in range(WORKLOAD_SAMPLES):
        sample, mark = program.sample(context, random_beats(program, length), gap=24 if number == 0 else 0,
                                      throughput=number > 0, must_process=True)
        if number + 1 < WORKLOAD_SAMPLES:
            # map, one record and one payload word of the next sample, so
            # that every table is written as well as read
            program.wait_mark(mark)
            half = (parity + number + 1) % 2
            program.write_map(context, half, [(0, 2 * length)])
            record = cenc.EditRecord(program.random.randrange(length), program.random.randrange(128), 3,
                                     program.random.randrange(1, 256))
            program.write_records_one(context, half, number % 4, record)
            program.write_payload_one(context, number % 4, program.random.getrandbits(32))
    program.drain()
    program.settled_status(context)
    program.end()
    return program


# ------------------------------------------------------------------------
# Test: commits against samples of their own context (review R1)
# ------------------------------------------------------------------------

def build_commit_own(contract, offsets=range(-24, 27)):
    program = Program("commit_own", contract, 4, 600000)
    program.preamble(edits=False)
    context = 50
    lead = contract.budget + 4
    length = 48
    trials = [(ram, offset) for ram in (CONTENT, LOCAL) for offset in offsets]
    program.arm(context, iv16=False, poll=False)
    for number, (ram, offset) in enumerate(trials):
        iv16 = program.engine.contexts[context].iv16
        program.poll_heads(context)
        parity = program.engine.contexts[context].parity
        program.write_map(context, parity, [(lead, 2 * length - lead)])
        program.write_map(context, 1 - parity, [(40, 2 * length - 40)])
        new_key, new_counter = program.random_key(), program.random_key()
        if ram == CONTENT and not iv16:
            new_counter = new_counter[:8] + bytes(8)
        program.stage(new_key, new_counter)
        program.release(program.hold())
        _, first_mark = program.sample(context, random_beats(program, length), gap=24, must_process=True)

        # scenario 0: the commit lands before the sample starts
        # scenario 1: it lands after, and the sample uses the old entry
        program.begin_group(2)
        program.apply_commit(context, ram, new_key, new_counter, iv16, scenarios=[0])
        second, _ = program.sample(context, random_beats(program, length))
        program.apply_commit(context, ram, new_key, new_counter, iv16, scenarios=[1])
        start = program.samples[second]["first"] - program.samples[second - 1]["first"]
        program.wait_mark(first_mark, start + offset)
        program.commit(context, ram, new_key, new_counter, iv16=iv16, stage=False, apply=False)
        program.idle(40)
        program.poll_heads(context)
        program.write_map(context, parity, [(lead + 2, 2 * 40 - lead - 2)])
        program.release(program.hold())
        program.sample(context, random_beats(program, 40), gap=24)
        program.drain()
        program.check_context(context, 0, 0)

        # both scenarios continue from the same entries
        program.arm(context, iv16=number % 2 == 0, poll=False)
        program.end_group()
        if number + 1 < len(trials) and trials[number + 1][0] != ram:
            program.note(1)
    program.poll_heads(context)
    program.end()
    return program


# ------------------------------------------------------------------------
# Test: commits for another context before a cold start (review R3)
# ------------------------------------------------------------------------

def build_commit_other(contract, offsets=range(18, 52)):
    program = Program("commit_other", contract, 5, 400000)
    program.preamble(edits=True)
    cold, other = 21, 44
    for context in (cold, other):
        program.tables(context, 48)
        program.arm(context, iv16=context == other)
    lead = contract.budget + 4
    length = 48
    gap = 56
    for number, offset in enumerate(offsets):
        ram = number % 2
        iv16 = program.engine.contexts[other].iv16
        new_key, new_counter = program.random_key(), program.random_key()
        if ram == CONTENT and not iv16:
            new_counter = new_counter[:8] + bytes(8)
        program.stage(new_key, new_counter)
        program.poll_heads(cold)
        program.write_map(cold, program.engine.contexts[cold].parity,
                          [(lead + number % 3, 2 * length - lead - number % 3)])
        program.release(program.hold())
        gap_mark = program.mark()
        program.idle(gap)
        program.sample(cold, random_beats(program, length), must_process=True)
        program.wait_mark(gap_mark, offset)
        program.commit(other, ram, new_key, new_counter, iv16=iv16, stage=False)

        program.poll_heads(other)
        program.write_map(other, program.engine.contexts[other].parity, [(lead, 2 * 32 - lead)])
        program.release(program.hold())
        program.sample(other, random_beats(program, 32), gap=24, must_process=True)
        if number % 8 == 7:
            program.drain()
            program.check_context(cold, 0, 0)
            program.check_context(other, 0, 0)
    program.drain()
    program.settled_status(cold)
    program.settled_status(other)
    program.note(1)
    every_context_cold(program)
    program.note(2)

    # A refresh of a higher context beside a stream that owes its own
    refresh_beside_stream(program, (8, 36))

    # The refresh of another context once a run at the contract rate ends
    refresh_after_run(program, (0, 1))

    program.end()
    return program


def commit_all(program, ram, key, counter):
    program.stage(key, counter)
    for context in range(64):
        program.commit(context, ram, key, counter, iv16=context % 2 == 1, stage=False)

    # refreshes run lowest context first
    program.poll(CONTEXT_STATUS + 4 * 63, 0x1000 << ram, 0x1000 << ram)
    for engine in program.engines():
        engine.heads.update(range(64))


def every_context_cold(program):
    """Every context armed, then for each context and key RAM a cold start
    right after a commit of that RAM, sooner than a refresh can write the new
    head. The sample passes unprocessed and is counted. The commit's landing
    is not seen at the ports, so processing with the new head is accepted
    too; the old head never is."""
    entries = [(program.random_key(), program.random_key()[:8] + bytes(8)) for _ in range(4)]
    commit_all(program, CONTENT, *entries[0])
    commit_all(program, LOCAL, *entries[1])
    program.stage_map_word(0, 0, (0, 16))
    for context in range(64):
        program.write_map(context, program.engine.contexts[context].parity, [(0, 16)], staged=True)
    for context in range(64):
        state = program.engine.contexts[context]
        program.check_context(context, HEAD_VALID | (IV16_BIT if state.iv16 else 0) | MAP_READY[state.parity],
                              0x7F000)

    program.rate = schedule.FULL_RATE
    for ram, entry in ((CONTENT, entries[2]), (LOCAL, entries[3])):
        program.stage(*entry)
        mark = None
        for context in range(64):
            program.idle(20)
            flag = program.hold()
            if mark is not None:
                program.wait_mark(mark, 30)
            program.commit(context, ram, *entry, iv16=context % 2 == 1, stage=False)
            program.release(flag)
            program.begin_group(2)
            program.scenarios[1][1].heads.add(context)
            _, mark = program.sample(context, random_beats(program, 8), lenient=True)
            program.end_group()
        program.drain()

        # both outcomes continue from the same entries
        commit_all(program, ram, *entry)
        if ram == CONTENT:
            program.stage_map_word(0, 0, (0, 16))
            for context in range(64):
                program.write_map(context, program.engine.contexts[context].parity, [(0, 16)], staged=True)
    program.rate = program.contract.rate
    for context in range(64):
        program.settled_status(context)


# ------------------------------------------------------------------------
# Test: rst_n against the stream (review R6, R7)
# ------------------------------------------------------------------------

R7_OFFSETS = (-10, -3, 0, 1, 2, 3, 4, 5, 6, 7, 8, 10, 14, 20)
R7_AFTER_LAST = (-1, 0, 3, 8, 12, 20)
WRITE_BACK_OFFSETS = (2, 3, 4, 5, 6, 7, 8, 9, 10)


def build_rst_stream(contract):
    program = Program("rst_stream", contract, 6, 600000)
    program.preamble(edits=True)
    lead = contract.budget + 4
    first, second = 3, 9
    for context in (first, second):
        program.tables(context, 96)
        program.arm(context, iv16=context == second)

    # rst_n alone in mid-traffic: the rest of the sample is dropped, and the
    # disarmed context that follows passes unprocessed
    program.write_map(first, program.engine.contexts[first].parity, [(lead, 192 - lead)])
    program.write_map(second, program.engine.contexts[second].parity, [(lead, 192 - lead)])
    program.release(program.hold())
    _, mark = program.sample(first, random_beats(program, 96), gap=24)
    program.wait_mark(mark, 30, jitter=12)
    program.main_reset(in_sample=True)
    program.sample(second, random_beats(program, 96), gap=16)
    program.sample(second, random_beats(program, 24), gap=4)
    program.poll_ready()
    program.check_context(first, 0, 0x7F000)
    program.drain()
    program.check_context(second, 0, 0x7F000)
    program.check_counts(dropped=True, mismatch=0)
    program.read(STATUS, STATUS_IN_SYNC | STATUS_CLK_READY, STATUS_IN_SYNC | STATUS_CLK_READY)
    program.note(1)

    # accesses refused while the clk domain is in reset
    program.fork_reset(RESET_MAIN, 0, 60)
    program.read(ID, ID_VALUE, ALL)
    program.wait_clk(25)
    program.poll(STATUS, 0, STATUS_CLK_READY, tries=200)
    program.write(MAP + 64 * first, 0x0020_0010, REFUSED)
    program.read(CONTEXT_STATUS + 4 * first, expect=REFUSED)
    program.read(STATUS, 0, 0xFFFF_FFF3, no_wait=True)
    program.wait_quiet()
    program.poll_ready(check_time=False)
    program.check_counts(refused=True)
    program.reset_state()
    program.note(2)

    # a beat in the first cycle that the design accepts after rst_n is
    # dropped with the rest of its sample
    flag = program.hold()
    program.main_reset()
    program.release(flag)
    program.sample(first, random_beats(program, 10))
    program.sample(first, random_beats(program, 12), gap=3)
    program.poll_ready(check_time=False)
    program.drain()
    program.check_counts(dropped=True)
    program.read(STATUS, STATUS_IN_SYNC, STATUS_IN_SYNC)
    program.check_context(first, 0, 0x7F000)
    program.note(3)

    # rst_n with the stream idle, then SYNC_NEXT: the next sample is taken
    flag = program.hold()
    program.main_reset()
    program.poll_ready(check_time=False)
    program.read(STATUS, 0, STATUS_IN_SYNC)
    program.arm(first, iv16=False)
    program.write_map(first, program.engine.contexts[first].parity, [(lead + 1, 64 - lead - 1)])
    program.sync_next()
    program.read(STATUS, STATUS_IN_SYNC, STATUS_IN_SYNC)
    program.release(flag)
    program.sample(first, random_beats(program, 32), gap=24, must_process=True)
    program.drain()
    program.check_counts(dropped=True)
    program.settled_status(first)
    program.note(4)

    # rst_n in each phase of a sample, then re-armed
    context = 13
    program.tables(context, 40)
    span = program.slot(39) + 1
    for offset in R7_OFFSETS + tuple(span + delay for delay in R7_AFTER_LAST) + (span // 2,):
        program.arm(context, iv16=offset % 2 == 0)
        program.write_map(context, program.engine.contexts[context].parity, [(lead, 80 - lead)])
        program.release(program.hold())
        gap_mark = program.mark()
        program.idle(24)
        program.sample(context, random_beats(program, 40), must_process=True)
        program.idle(30)
        flag = program.hold()
        program.wait_mark(gap_mark, 24 + offset)
        program.main_reset()
        program.poll_ready()
        program.check_context(context, 0, 0x7F000)
        program.drain()
        program.sync_next()
        program.release(flag)
    program.arm(context, iv16=True)
    program.write_map(context, program.engine.contexts[context].parity, [(lead, 80 - lead)])
    program.release(program.hold())
    program.sample(context, random_beats(program, 40), gap=24, must_process=True)
    program.drain()
    program.settled_status(context)
    program.note(5)

    # a late map: the sample passes, the chain does not fall behind, and
    # the late map serves the sample two later
    program.arm(context, iv16=False)
    parity = program.engine.contexts[context].parity
    program.write_map(context, parity, [(lead, 96 - lead)])
    program.release(program.hold())
    program.sample(context, random_beats(program, 48), gap=24, must_process=True)
    assert not program.engine.contexts[context].map_ready[1 - parity]
    _, late_mark = program.sample(context, random_beats(program, 48), gap=30)

    # the head refresh waits for a sample of another context
    program.sample(second, random_beats(program, 8), gap=16)
    program.wait_mark(late_mark, 5)
    program.write_map(context, 1 - parity, [(7, 89)])
    program.poll_heads(context)
    program.write_map(context, parity, [(lead + 1, 96 - lead - 1)])
    program.release(program.hold())
    program.sample(context, random_beats(program, 48), gap=24, must_process=True)
    program.sample(context, random_beats(program, 48), gap=40)
    program.drain()
    program.settled_status(context)
    program.note(6)

    # rst_n around a counter write-back: the other contexts are intact
    written, others = 16, (17, 18)
    for number in (written,) + others:
        program.tables(number, 32)
    for offset in WRITE_BACK_OFFSETS:
        for number in (written,) + others:
            program.arm(number, iv16=number == 17)
        program.write_map(written, program.engine.contexts[written].parity, [(lead, 64 - lead)])
        program.release(program.hold())
        _, mark = program.sample(written, random_beats(program, 32), gap=24, must_process=True)
        program.idle(40)
        flag = program.hold()
        program.wait_mark(mark, offset)
        program.main_reset()
        program.poll_ready()
        program.drain()
        for number in others:
            program.arm(number, iv16=number == 17)
            program.write_map(number, program.engine.contexts[number].parity, [(lead + 1, 64 - lead - 1)])
        program.sync_next()
        program.release(flag)
        for number in others:
            program.sample(number, random_beats(program, 32), gap=24, must_process=True)
        program.drain()
        for number in others:
            program.check_context(number, 0, 0)
    program.arm(written, iv16=True)
    program.write_map(written, program.engine.contexts[written].parity, [(lead, 64 - lead)])
    program.release(program.hold())
    program.sample(written, random_beats(program, 32), gap=24, must_process=True)
    program.drain()
    program.check_counts(dropped=True, mismatch=0)
    program.note(7)

    # scan mode with scan_en low (capture): the design runs as in
    # functional mode, and the internal reset follows rst_n directly
    program.pin(PIN_SCAN_MODE, 1)
    parity = program.engine.contexts[written].parity
    program.write_map(written, parity, [(lead, 96 - lead)])
    program.release(program.hold())
    _, mark = program.sample(written, random_beats(program, 48), gap=24, must_process=True)
    program.wait_mark(mark)
    program.write_map(written, 1 - parity, [(lead + 3, 64 - lead - 3)])
    program.sample(written, random_beats(program, 32), gap=30, must_process=True)
    program.drain()
    flag = program.hold()
    program.main_reset()
    program.poll_ready()
    program.read(STATUS, 0, STATUS_IN_SYNC)
    program.check_context(written, 0, 0x7F000)
    program.arm(written, iv16=False)
    program.write_map(written, program.engine.contexts[written].parity, [(lead + 1, 80 - lead - 1)])
    program.sync_next()
    program.release(flag)
    program.sample(written, random_beats(program, 40), gap=24, must_process=True)
    program.drain()
    program.check_counts(dropped=True, mismatch=0)
    program.settled_status(written)
    program.pin(PIN_SCAN_MODE, 0)
    program.end()
    return program


# ------------------------------------------------------------------------
# Test: hresetn, resets during transfers between clocks, resets together
# ------------------------------------------------------------------------

# Context of the commit left in the handshake when clk stops
STOPPED_COMMIT_CONTEXT = 5


def build_rst_ahb(contract, seed):
    program = Program(f"rst_ahb", contract, 7, 600000)
    program.preamble(edits=True)
    lead = contract.budget + 4
    context, spare, zero = 20, 23, 22
    program.tables(context, 64)
    program.arm(context, iv16=True)

    # hresetn alone in mid-traffic: the stream runs on, CTRL clears
    parity = program.engine.contexts[context].parity
    program.write_map(context, parity, [(lead, 128 - lead)])
    program.release(program.hold())
    marks = []
    for number in range(5):
        if number == 3:
            program.edit_state = "either"
        if number == 4:
            program.edit_state = False
        sample, mark = program.sample(context, random_beats(program, 64), gap=24 if number == 0 else 60,
                                      must_process=True)
        marks.append(mark)
        if number < 4:
            program.wait_mark(mark)
            program.write_map(context, (parity + number + 1) % 2, [(1 + number, 127 - number)])
        if number == 2:
            program.ahb_reset()
            program.edit_state = "either"
            program.read(CONTEXT_STATUS + 4 * context, IV16_BIT, IV16_BIT)
            program.read(CTRL, 0, ALL, no_wait=True)
            program.check_counts(refused=True)
    flag = program.hold()
    program.wait_mark(marks[-1])
    program.set_edit(True)
    program.write_map(context, (parity + 5) % 2, [(6, 122)])
    program.release(flag)
    program.sample(context, random_beats(program, 64), gap=24, must_process=True)
    program.drain()
    program.settled_status(context)

    # staging cleared by hresetn: a commit with no staging writes zeros
    flag = program.hold()
    program.ahb_reset()
    program.set_edit(True, no_wait=False)
    program.commit(zero, CONTENT, bytes(16), bytes(16), iv16=False, stage=False)
    program.commit(zero, LOCAL, bytes(16), bytes(16), stage=False)
    program.poll_heads(zero)
    program.write_map(zero, program.engine.contexts[zero].parity, [(lead, 64 - lead)])
    program.release(flag)
    program.sample(zero, random_beats(program, 32), gap=24, must_process=True)
    program.drain()
    program.note(1)

    # rst_n in each cycle of a transfer between the clocks
    program.arm(spare, iv16=False, poll=False)
    for delay in range(0, 26):
        program.fork_reset(RESET_MAIN, delay)
        if delay % 2:
            program.write(MAP + 64 * spare + 4, 0x100, OKAY_OR_REFUSED)
        else:
            program.read(CONTEXT_STATUS + 4 * spare, expect=OKAY_OR_REFUSED)
        program.wait_quiet()
        program.wait_clk(12)
        program.poll_ready(check_time=False)
        program.read(CONTEXT_STATUS + 4 * spare, 0, ~MAP_READY[0] & ALL)
        program.read(CONTEXT_STATUS + 4 * context, 0, ALL)
        program.check_counts(refused=True)
    program.reset_state()
    program.note(2)

    # hresetn in each cycle of a transfer between the clocks; the access
    # after it is in the first cycle after hresetn rises
    for delay in range(0, 26):
        program.fork_reset(RESET_AHB, delay)
        if delay % 2:
            program.write(MAP + 64 * spare + 4, 0x100, ANY)
        else:
            program.read(CONTEXT_STATUS + 4 * context, expect=ANY)
        program.wait_quiet()
        program.read(CONTEXT_STATUS + 4 * context, 0, ALL)
        program.read(ID, ID_VALUE, ALL)
        program.read(CONTEXT_STATUS + 4 * spare, 0, ~MAP_READY[0] & ALL)
    program.edit_state = False
    program.wait_clk(40)
    program.check_counts(refused=True)
    program.note(3)

    # every reset together at its minimum length, from a random point of
    # a long sample
    for trial in range(3):
        program.poll_ready(check_time=False)
        program.poll(STATUS, STATUS_WM_READY, STATUS_WM_READY)
        program.tables(context, 160)
        program.arm(context, iv16=trial == 1)
        program.set_edit(True)
        program.write_map(context, program.engine.contexts[context].parity, [(lead, 320 - lead)])
        program.sync_next()
        program.release(program.hold())
        _, mark = program.sample(context, random_beats(program, 160), gap=24, must_process=True)
        program.idle(30)
        flag = program.hold()
        program.wait_mark(mark, 8, jitter=120)
        program.reset(RESET_MAIN | RESET_AHB | RESET_POWER, 4)
        program.reset_state()
        program.edit_state = False
        program.release(flag)
    program.poll_ready(check_time=False)
    program.poll(STATUS, STATUS_WM_READY, STATUS_WM_READY)
    program.tables(context, 48)
    program.arm(context, iv16=True)
    program.set_edit(True)
    program.write_map(context, program.engine.contexts[context].parity, [(lead, 96 - lead)])
    program.sync_next()
    program.release(program.hold())
    program.sample(context, random_beats(program, 48), gap=24, must_process=True)
    program.drain()
    program.settled_status(context)
    program.check_counts(dropped=True, mismatch=0)
    program.note(4)

    # rst_n with clk stopped, then hresetn: the clk domain is in reset from
    # the pin alone, so STATUS answers at once without CLK_READY and a clk
    # register is refused
    flag = program.hold()
    program.clock_stop(restart=300, main_at=0, main_cycles=6)
    program.ahb_reset(6)
    program.read(ID, ID_VALUE, ALL)
    program.write(CTRL, 0, no_wait=True)
    program.write(KEY_STAGE, 0x1234_5678, no_wait=True)
    program.read(STATUS, 0, ALL & ~STATUS_WM_READY, no_wait=True)
    program.read(DROPPED_COUNT, expect=REFUSED)
    program.check_counts(refused=True)
    program.wait_quiet()
    program.reset_state()
    program.poll_ready(check_time=False)
    program.check_counts(refused=True)
    program.note(5)

    # A commit held in the handshake when clk stops, then rst_n and hresetn
    # together with clk stopped, and clk back 20 hclk cycles after hresetn:
    # both domains were in reset, so the commit is given up and the
    # context stays disarmed
    program.stage(program.random_key(), program.random_key())
    program.clock_stop(restart=32, main_at=4, ahb_at=6, ahb_cycles=6, main_cycles=6, on_access=True)
    program.write(KEY_COMMIT, STOPPED_COMMIT_CONTEXT | (CONTENT << 8) | (1 << 9), ANY)
    program.wait_quiet()
    program.reset_state()
    program.poll_ready(check_time=False)
    program.wait_clk(60)
    program.check_context(STOPPED_COMMIT_CONTEXT, 0, 0x7F000)
    program.check_counts(refused=True)

    # traffic again
    program.poll(STATUS, STATUS_WM_READY, STATUS_WM_READY)
    program.tables(context, 48)
    program.arm(context, iv16=False)
    program.set_edit(True)
    program.write_map(context, program.engine.contexts[context].parity, [(lead, 96 - lead)])
    program.sync_next()
    program.release(flag)
    program.sample(context, random_beats(program, 48), gap=24, must_process=True)
    program.drain()
    program.settled_status(context)
    program.check_counts(dropped=True, mismatch=0)
    program.end()
    return program


# ------------------------------------------------------------------------
# Test: power sequence, isolation and record timing (review R5, R6)
# ------------------------------------------------------------------------

def build_power(contract):
    program = Program("power", contract, 8, 600000)
    program.preamble(edits=True)
    lead = contract.budget + 4
    context = 25
    program.tables(context, 96)
    program.arm(context, iv16=True)
    parity = program.engine.contexts[context].parity

    # edits disabled in mid-sample; isolation waits for EDITS_QUIESCED
    program.write_map(context, parity, [(lead, 96 - lead)])
    program.release(program.hold())
    _, mark0 = program.sample(context, random_beats(program, 48), gap=24, must_process=True)
    program.wait_mark(mark0)
    program.write_map(context, 1 - parity, [(3, 189)])
    _, mark1 = program.sample(context, random_beats(program, 96), gap=40, must_process=True)
    program.wait_mark(mark1, 10)
    program.set_edit(False)
    program.write_map(context, parity, [(0, 96)])
    program.poll_quiesced(first_read_low=True)
    program.pin(PIN_ISO, 1)
    program.pin(PIN_POWER, 0)
    program.domain_state = False
    _, mark2 = program.sample(context, random_beats(program, 48), gap=60, must_process=True)

    # tables refused while the domain is off
    program.poll(STATUS, 0, STATUS_WM_READY)
    program.write(RECORD + 64 * context, 0x1234, REFUSED)
    program.write(PAYLOAD + 16 * context, 0x1234, REFUSED)
    program.check_counts(refused=True)
    program.wait_mark(mark2)
    program.write_map(context, 1 - parity, [(5, 91)])
    _, mark3 = program.sample(context, random_beats(program, 48), gap=70, must_process=True)
    program.note(1)

    # power-up: the reload starts at power-good and is refused until
    # WM_READY; edits apply again from the next sample start
    flag = program.hold()
    program.wait_mark(mark3, 5)
    program.pin(PIN_POWER, 1)
    records = [program.random_records(48) for _ in range(2)]
    program.write_records(context, 0, records[0], expect=RETRY)
    program.write_records(context, 1, records[1], expect=RETRY)
    program.write_payload(context, program.random_payload(), expect=RETRY)
    program.read(STATUS, STATUS_WM_READY, STATUS_WM_READY)
    program.pin(PIN_ISO, 0)
    program.domain_state = True
    program.set_edit(True)
    program.write_map(context, parity, [(7, 89)])
    program.release(flag)
    program.sample(context, random_beats(program, 48), gap=24, must_process=True)
    program.drain()
    program.check_counts(refused=True)
    program.settled_status(context)
    program.note(2)

    # the first write after the partition reset ends is taken
    flag = program.hold()
    program.set_edit(False)
    program.poll_quiesced()
    program.pin(PIN_ISO, 1)
    program.pin(PIN_POWER, 0)
    program.wait_clk(20)
    program.pin(PIN_POWER, 1)
    program.poll(STATUS, STATUS_WM_READY, STATUS_WM_READY)
    program.write_records(context, program.engine.contexts[context].parity, program.random_records(40))
    program.write_payload(context, program.random_payload())
    program.pin(PIN_ISO, 0)
    program.set_edit(True)
    program.write_map(context, program.engine.contexts[context].parity, [(9, 71)])
    program.release(flag)
    program.sample(context, random_beats(program, 40), gap=24, must_process=True)
    program.drain()
    program.note(3)

    # Power-good rise: the partition reset is held 16 cycles after the
    # synchronized rise, so no write that follows WM_READY is taken before
    # 17 clk cycles (the first stage can take the rise at once) and one
    # hclk cycle (the WM_READY synchronizer) have passed. Power-good fall:
    # a write whose address phase is 3 clk cycles after it must be refused,
    # although the hclk side may not yet show WM_READY low.
    ready_bound = 17 * CLK_PS + HCLK_PS
    flag = program.hold()
    program.set_edit(False)
    program.poll_quiesced()
    program.pin(PIN_ISO, 1)
    record = RECORD + 64 * context + 8 * 5
    falls = ((0, 2), (500, 2), (1000, 2), (1500, 2), (2000, 2), (1000, 3), (2000, 3))
    rises = ((100, 0), (350, 1), (600, 0), (850, 1), (1350, 0), (1850, 0), (2350, 0))
    for number, (fall, rise) in enumerate(zip(falls, rises)):
        program.pin_race(PIN_POWER, 0, record + 4, number, fall[0], edges=fall[1], expect=REFUSED)
        program.wait_clk(8)
        program.pin_race(PIN_POWER, 1, record, number, rise[0], edges=rise[1], expect=RETRY, bound_ps=ready_bound)
        program.read(STATUS, STATUS_WM_READY, STATUS_WM_READY)
    program.tables(context, 48)
    program.check_counts(refused=True)
    program.pin(PIN_ISO, 0)
    program.set_edit(True)
    program.release(flag)
    program.note(4)

    # wm_pwr_good alone in mid-traffic: edits of the sample in flight may be
    # lost, never wrong
    parity = program.engine.contexts[context].parity
    program.write_map(context, parity, [(lead, 192 - lead)])
    program.release(program.hold())
    _, mark = program.sample(context, random_beats(program, 96), gap=24, beat_edits="either")
    flag = program.hold()
    program.wait_mark(mark, 20)
    program.reset(RESET_POWER, 4)
    program.write_records(context, 1 - parity, program.random_records(48), expect=RETRY)
    program.write_payload(context, program.random_payload(), expect=RETRY)
    program.write_map(context, 1 - parity, [(11, 85)])
    program.release(flag)
    program.sample(context, random_beats(program, 48), gap=24, must_process=True)
    program.drain()
    program.check_counts(refused=True)
    program.note(5)

    # isolation with the domain powered: the mask is clamped
    flag = program.hold()
    program.pin(PIN_ISO, 1)
    program.domain_state = False
    program.write_map(context, program.engine.contexts[context].parity, [(13, 83)])
    program.release(flag)
    _, mark = program.sample(context, random_beats(program, 48), gap=24, must_process=True)
    program.idle(20)
    flag = program.hold()
    program.wait_mark(mark)
    program.write_map(context, program.engine.contexts[context].parity, [(15, 81)])
    program.drain()
    program.pin(PIN_ISO, 0)
    program.domain_state = True
    program.release(flag)
    program.sample(context, random_beats(program, 48), gap=24, must_process=True)
    program.drain()
    program.note(6)

    # records and payload for the next samples written while one passes
    parity = program.engine.contexts[context].parity
    program.write_map(context, parity, [(lead, 512 - lead)])
    program.release(program.hold())
    _, mark = program.sample(context, random_beats(program, 256), gap=24, must_process=True)
    program.wait_mark(mark, 5)
    program.write_map(context, 1 - parity, [(1, 95)])
    program.write_records_one(context, 1 - parity, 0, cenc.EditRecord(3, 17, 3, 0xff))
    program.write_records_one(context, 1 - parity, 1, cenc.EditRecord(20, 18, 1, 0x3c))
    program.write_payload_one(context, 0, program.random.getrandbits(32))
    program.write_records_one(context, parity, 0, cenc.EditRecord(5, 19, 2, 0xf0))
    program.write_records_one(context, parity, 2, cenc.EditRecord(44, 20, 3, 0x81))
    _, mark = program.sample(context, random_beats(program, 48), gap=30, must_process=True)
    program.wait_mark(mark)
    program.write_map(context, parity, [(2, 94)])
    program.sample(context, random_beats(program, 48), gap=40, must_process=True)
    program.drain()
    program.settled_status(context)
    program.check_counts(refused=True)
    program.end()
    return program


# ------------------------------------------------------------------------
# Test: domain off from the start
# ------------------------------------------------------------------------

def build_domain_off(contract):
    program = Program("domain_off", contract, 9, 400000)
    program.header_flags |= 2
    program.domain_state = False
    program.poll_ready()
    program.read(ID, ID_VALUE, ALL, no_wait=True)
    program.read(STATUS, STATUS_CLK_READY, STATUS_CLK_READY | STATUS_WM_READY)
    program.edit_state = True
    program.sync_next()
    program.write(CTRL, EDIT_ENABLE, no_wait=True)
    lead = contract.budget + 4
    context = 33

    program.write(RECORD + 64 * context, 0x5555, REFUSED)
    program.write(RECORD + 64 * context + 4, 0x1, REFUSED)
    program.write(PAYLOAD + 16 * context + 12, 0x5555, REFUSED)
    program.check_counts(refused=True)
    program.arm(context, iv16=False)
    sample_run(program, context, [{"length": 40, "map": [(lead, 80 - lead)], "must_process": True},
                                  {"length": 64, "map": [(3, 125)], "gap": 30},
                                  {"length": 48, "map": [(0, 96)], "gap": 30}])
    program.drain()

    # power-up in mid-stream, first table write right after WM_READY
    parity = program.engine.contexts[context].parity
    program.write_map(context, parity, [(lead, 256 - lead)])
    program.release(program.hold())
    _, mark = program.sample(context, random_beats(program, 128), gap=24, must_process=True)
    flag = program.hold()
    program.wait_mark(mark, 10)
    program.pin(PIN_POWER, 1)
    program.poll(STATUS, STATUS_WM_READY, STATUS_WM_READY)
    program.tables(context, 64)
    program.write_map(context, 1 - parity, [(21, 107)])
    program.pin(PIN_ISO, 0)
    program.domain_state = True
    program.release(flag)
    program.sample(context, random_beats(program, 64), gap=24, must_process=True)
    program.drain()
    program.settled_status(context)
    program.check_counts(refused=True, mismatch=0)
    program.end()
    return program


# ------------------------------------------------------------------------
# Test: memory BIST
# ------------------------------------------------------------------------

BIST_TIMEOUT = 40000


def build_mbist(contract):
    program = Program("mbist", contract, 10, 200000)
    program.preamble(edits=True)
    lead = contract.budget + 4
    context = 45
    program.tables(context, 40)
    program.arm(context, iv16=True)
    sample_run(program, context, [{"length": 40, "map": [(lead, 80 - lead)], "must_process": True}])
    program.drain()

    # no start without mbist_mode
    program.write(CTRL, EDIT_ENABLE | BIST_START)
    program.pin(PIN_MBIST_START, 1)
    program.wait_clk(100)
    program.read(STATUS, 0, STATUS_BIST_BUSY | STATUS_BIST_DONE)
    program.wait_pin(0, 0, 0)
    program.pin(PIN_MBIST_START, 0)

    # start from the pin, with writes against the running BIST
    program.pin(PIN_MBIST_MODE, 1)
    program.wait_clk(10)
    program.pin(PIN_MBIST_START, 1)
    program.poll(STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY)
    program.write(MAP + 64 * context + 4, 0x100, REFUSED)
    program.write(RECORD + 64 * context + 4, 0x1, REFUSED)
    program.write(PAYLOAD + 16 * context, 0x1, REFUSED)
    program.write(KEY_COMMIT, context, REFUSED)
    program.read(CONTEXT_STATUS + 4 * context)
    program.wait_pin(0, 1, BIST_TIMEOUT)
    program.wait_pin(1, 0, 0)
    program.read(BIST_RESULT, 0x000, 0xFFF)
    program.read(STATUS, STATUS_BIST_DONE, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL)
    program.pin(PIN_MBIST_START, 0)
    program.clear_track()
    program.bist_state()
    program.check_context(context, 0, 0x7F000)
    program.check_counts(refused=True)
    program.note(1)

    # isolation with the domain powered: edit macros not tested
    program.set_edit(False)
    program.pin(PIN_ISO, 1)
    program.read(STATUS, STATUS_WM_READY, STATUS_WM_READY)
    program.write(CTRL, BIST_START)
    program.poll(STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY)
    program.poll(STATUS, STATUS_BIST_DONE, STATUS_BIST_BUSY | STATUS_BIST_DONE, tries=4000)
    program.read(BIST_RESULT, 0xE00, 0xFFF)
    program.read(STATUS, STATUS_BIST_DONE, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL)
    program.pin(PIN_ISO, 0)
    program.clear_track()
    program.bist_state()
    program.note(2)

    # table writes racing a start from the pin: refused, or carried out
    # before the start; either way BIST passes and leaves no flag set
    for address, data, offset in ((MAP + 64 * context + 4, 0x100, 700), (KEY_COMMIT, context | (1 << 9), 1900)):
        program.pin_race(PIN_MBIST_START, 1, address, data, offset, edges=2, expect=OKAY_OR_REFUSED)
        program.wait_pin(0, 1, BIST_TIMEOUT)
        program.wait_pin(1, 0, 0)
        program.read(BIST_RESULT, 0x000, 0xFFF)
        program.pin(PIN_MBIST_START, 0)
        program.clear_track()
        program.bist_state()
        program.check_context(context, 0, 0x7F000)
    program.check_counts(refused=True)
    program.note(3)

    # start from CTRL with the domain off: edit macros not tested
    program.set_edit(False)
    program.pin(PIN_ISO, 1)
    program.pin(PIN_POWER, 0)
    program.poll(STATUS, 0, STATUS_WM_READY)
    program.write(CTRL, BIST_START)
    program.poll(STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY)
    program.poll(STATUS, STATUS_BIST_DONE, STATUS_BIST_BUSY | STATUS_BIST_DONE, tries=4000)
    program.wait_pin(0, 1, 10)
    program.wait_pin(1, 0, 0)
    program.read(BIST_RESULT, 0xE00, 0xFFF)
    program.read(STATUS, STATUS_BIST_DONE, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL)
    program.clear_track()
    program.bist_state()
    program.pin(PIN_MBIST_MODE, 0)
    program.pin(PIN_POWER, 1)
    program.poll(STATUS, STATUS_WM_READY, STATUS_WM_READY)
    program.pin(PIN_ISO, 0)
    program.note(4)

    # every table reloaded, then traffic
    program.set_edit(True)
    program.sync_next()
    program.tables(context, 64)
    program.arm(context, iv16=False)
    sample_run(program, context, [{"length": 64, "map": [(lead, 128 - lead)], "must_process": True},
                                  {"length": 40, "map": [(1, 79)], "gap": 20}])
    program.drain()
    program.settled_status(context)
    program.end()
    return program


# ------------------------------------------------------------------------
# Test: AHB-Lite access rules and error responses
# ------------------------------------------------------------------------

UNMAPPED = (0x001C, 0x0044, 0x0048, 0x00FC, 0x0100, 0x0FFC, 0x3400, 0x3FFC, 0x4100, 0x4FFC,
            0x5000, 0x8000, 0xFFFC)


def build_ahb_errors(contract):
    program = Program("ahb_errors", contract, 11, 200000)
    program.preamble(edits=False)
    context = 52
    lead = contract.budget + 4

    # hclk registers answer with no wait state
    program.read(ID, ID_VALUE, ALL, no_wait=True)
    program.write(CTRL, EDIT_ENABLE, no_wait=True)
    program.read(CTRL, EDIT_ENABLE, ALL, no_wait=True)
    program.write(CTRL, 0, no_wait=True)
    program.read(CTRL, 0, ALL, no_wait=True)
    program.read(REFUSED_COUNT, 0, ALL, no_wait=True)
    program.read(STATUS, STATUS_CLK_READY | STATUS_IN_SYNC, 0xFFFF_FF88)
    program.sync_next()
    program.read(CTRL, 0, ALL, no_wait=True)

    # reads of write-only locations return zero
    program.stage(program.random_key(), program.random_key())
    for address in [KEY_STAGE + 4 * word for word in range(8)] + [
            KEY_COMMIT, MAP + 64 * context, MAP + 64 * context + 4, RECORD + 64 * context,
            RECORD + 64 * context + 4, PAYLOAD + 16 * context]:
        program.read(address, 0, ALL)

    # IDLE and BUSY complete at once with OKAY
    for trans in (0, 1):
        for write in (False, True):
            program.raw(CTRL, 0x7, write=write, trans=trans, expect=OKAY, no_wait=True)
            program.raw(MAP + 64 * context + 4, 0x100, write=write, trans=trans, expect=OKAY, no_wait=True)
    program.read(CTRL, 0, ALL)

    # sizes other than a word, unaligned and unmapped addresses
    for size in (0, 1, 3):
        program.raw(ID, write=False, size=size, expect=ERROR)
        program.raw(CTRL, EDIT_ENABLE, write=True, size=size, expect=ERROR)
        program.raw(MAP + 64 * context + 4, 0x100, write=True, size=size, expect=ERROR)
        program.raw(CONTEXT_STATUS + 4 * context, write=False, size=size, expect=ERROR)
    for address in (0x0002, 0x0005, 0x1001, 0x2002, 0x4003):
        program.raw(address, write=False, expect=ERROR)
        program.raw(address, 0x100, write=True, expect=ERROR)
    for address in UNMAPPED:
        program.raw(address, write=False, expect=ERROR)
        program.raw(address, 0x100, write=True, expect=ERROR)
    program.read(CTRL, 0, ALL)
    program.read(CONTEXT_STATUS + 4 * context, 0, 0x7FFFF)
    program.check_counts(refused=True)

    # every context's status word, cleared by the reset, then after
    # unprocessed samples on contexts that are not armed, with counts past
    # 128 and up to saturation
    for number in range(64):
        program.check_context(number, 0, 0x7F000)
    program.release(program.hold())
    program.rate = schedule.FULL_RATE
    for number in range(64):
        program.sample(number, random_beats(program, 8 + (41 * number) % 251), gap=16)
    for number in range(5, 64, 8):
        program.sample(number, random_beats(program, 200), gap=16)
    program.rate = contract.rate
    program.drain()
    for number in range(64):
        program.check_context(number, 0, 0x7F000)
    program.note(1)

    # traffic after the errors
    program.arm(context, iv16=True)
    sample_run(program, context, [{"length": 40, "map": [(lead, 80 - lead)], "must_process": True},
                                  {"length": 40, "map": [(9, 71)], "gap": 40}])
    program.drain()
    program.settled_status(context)
    program.check_counts(refused=True, dropped=True, mismatch=0)
    program.end()
    return program


# ------------------------------------------------------------------------
# Test: watermark edits
# ------------------------------------------------------------------------

# A record write waits this many clk cycles after the mark that starts the
# idle gap, so that it reaches the partition from a few cycles before the
# sample start to the end of its record load. The sweep is repeated because
# each hclk edge serves two or three of the delays, at a phase that moves
# from sample to sample.
RECORD_WRITE_GAP = 32
RECORD_WRITE_DELAYS = list(range(21, 30)) * 4


def build_edits(contract):
    program = Program("edits", contract, 12, 400000)
    program.preamble(edits=True)
    lead = contract.budget + 4
    context = 60
    program.arm(context, iv16=False)
    payload = [0x0000_0061, 0x8000_0000, 0xFFFF_FFFF, 0x7FFF_FFFE]
    program.write_payload(context, payload)
    parity = program.engine.contexts[context].parity

    # edits on clear bytes, both lanes, overlapping records
    program.write_records(context, parity, [
        cenc.EditRecord(0, 0, 1, 0xff),
        cenc.EditRecord(0, 127, 2, 0x0f),
        cenc.EditRecord(1, 5, 3, 0x81),
        cenc.EditRecord(1, 6, 1, 0x01),
    ])
    program.write_records(context, 1 - parity, [
        cenc.EditRecord(39, 64, 0, 0xff),
        cenc.EditRecord(39, 63, 3, 0xff),
        cenc.EditRecord(12, 95, 2, 0x80),
        cenc.EditRecord(70000, 1, 3, 0xff),
    ])
    sample_run(program, context, [{"length": 40, "map": [(lead, 80 - lead)], "must_process": True},
                                  {"length": 40, "map": [(25, 20), (2, 33)], "gap": 40},
                                  {"length": 40, "map": [(1, 79)], "gap": 40}])
    program.drain()
    program.note(1)

    # random records over back-to-back samples
    for number in range(6):
        program.write_records(context, program.engine.contexts[context].parity, program.random_records(72))
        program.write_records(context, 1 - program.engine.contexts[context].parity, program.random_records(72))
        program.write_payload(context, program.random_payload())
        specs = [{"length": 72, "map": [(lead + number, 144 - lead - number)], "must_process": True}]
        specs += [{"length": 72, "map": [(number, 144 - number)], "gap": 0} for _ in range(2)]
        sample_run(program, context, specs, first_gap=24 + number)
        program.drain()
    program.note(2)

    # EDIT_ENABLE is taken at each sample start
    parity = program.engine.contexts[context].parity
    program.write_map(context, parity, [(lead, 192 - lead)])
    program.release(program.hold())
    _, mark = program.sample(context, random_beats(program, 96), gap=24, must_process=True)
    program.wait_mark(mark, 10)
    program.set_edit(False)
    program.write_map(context, 1 - parity, [(0, 96)])
    program.sample(context, random_beats(program, 48), gap=40, must_process=True)
    program.drain()
    program.set_edit(True)
    program.write_map(context, parity, [(3, 93)])
    program.release(program.hold())
    program.sample(context, random_beats(program, 48), gap=24, must_process=True)
    program.drain()
    program.settled_status(context)
    program.note(4)

    # A sample of 66,497 beats, clear beats at one a cycle. The protected
    # range of entry 1 starts at byte 131,072, where the sum of the clear
    # counts of entries 0 and 1 and the protected count of entry 0 carries
    # into bit 17, and records edit beats past 65,536.
    parity = program.engine.contexts[context].parity
    entries = [(65535, 2), (65535, 333), (77, 501), (9, 1002)]
    length = sum(clear + protected for clear, protected in entries) // 2
    program.write_records(context, parity, [
        cenc.EditRecord(65537, 3, 3, 0xff),
        cenc.EditRecord(66300, 77, 1, 0x3c),
        cenc.EditRecord(1000, 5, 2, 0x81),
        cenc.EditRecord(length - 1, 127, 3, 0x0f),
    ])
    program.write_map(context, parity, entries)
    program.release(program.hold())
    program.sample(context, random_beats(program, length), gap=24, must_process=True, clear_fast=True)
    program.drain()
    program.settled_status(context)
    program.note(5)

    # Back-to-back samples alternate parity. The two halves hold different
    # records on the last two beats, which are matched after the next
    # sample has started to load the other set.
    length = 128
    parity = program.engine.contexts[context].parity
    layouts = {
        parity: [(length - 1, 1, 0xff), (length - 1, 2, 0x0f), (length - 2, 1, 0xf0), (length - 2, 2, 0x3c)],
        1 - parity: [(length - 2, 2, 0x81), (length - 2, 1, 0x7e), (length - 1, 2, 0xc3), (length - 1, 1, 0x18)],
    }
    program.write_payload(context, program.random_payload())
    for half, layout in layouts.items():
        program.write_records(context, half, [cenc.EditRecord(position, program.random.randrange(128), lanes, mask)
                                              for position, lanes, mask in layout])
    specs = [{"length": length, "map": [(lead, 2 * length - lead)], "must_process": True}]
    specs += [{"length": length, "map": [(0, 2 * length)], "gap": 0, "must_process": True} for _ in range(5)]
    sample_run(program, context, specs)
    program.drain()
    program.note(6)

    # Record writes that reach the partition in the cycles around a sample
    # start, one for each sample. Each goes to record 0 of the next
    # sample's half, so the next sample must use it whatever the order.
    length = 64
    for half in (0, 1):
        program.write_records(context, half, [cenc.EditRecord(0, 0, 0, 0)] * 4)
    parity = program.engine.contexts[context].parity
    program.write_map(context, parity, [(lead, 2 * length - lead)])
    program.release(program.hold())
    _, mark = program.sample(context, random_beats(program, length), gap=24, must_process=True)
    program.wait_mark(mark)
    program.write_map(context, 1 - parity, [(0, 2 * length)])
    positions = [None, None]
    for number, delay in enumerate(RECORD_WRITE_DELAYS):
        half = 1 - program.engine.contexts[context].parity
        position = program.random.choice([beat for beat in range(length) if beat != positions[half]])
        positions[half] = position
        record = cenc.EditRecord(position, program.random.randrange(128), 3, program.random.randrange(1, 256))
        value = cenc.pack_record(record)
        address = RECORD + 64 * context + 8 * (4 * half)
        program.write(address, value & 0xffffffff)
        gap_mark = program.mark()
        program.wait_mark(gap_mark, delay)
        program.write(address + 4, value >> 32)
        for engine in program.engines():
            engine.write_record(context, 4 * half, *record)
        _, mark = program.sample(context, random_beats(program, length), gap=RECORD_WRITE_GAP, must_process=True)
        program.wait_mark(mark)
        program.write_map(context, half, [(number % 5, 2 * length - number % 5)])
    program.sample(context, random_beats(program, length), gap=RECORD_WRITE_GAP, must_process=True)
    program.drain()
    program.settled_status(context)
    program.note(7)

    # BIST with the domain powered and unclamped tests the edit macros too.
    # The last table write before it is an enabled record, which BIST must
    # overwrite: March C- ends with up(r0), so every record reads back as
    # zero and is disabled.
    program.write_records_one(context, 0, 0, cenc.EditRecord(2, 5, 3, 0xff))
    program.pin(PIN_MBIST_MODE, 1)
    program.pin(PIN_MBIST_START, 1)
    program.poll(STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY)
    program.wait_pin(0, 1, BIST_TIMEOUT)
    program.wait_pin(1, 0, 0)
    program.read(BIST_RESULT, 0x000, 0xFFF)
    program.read(STATUS, STATUS_BIST_DONE, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL)
    program.pin(PIN_MBIST_START, 0)

    # a second start, from CTRL, clears DONE until it ends
    program.write(CTRL, (EDIT_ENABLE if program.edit_state is True else 0) | BIST_START)
    program.read(STATUS, STATUS_BIST_BUSY, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL)
    program.poll(STATUS, STATUS_BIST_DONE, STATUS_BIST_BUSY | STATUS_BIST_DONE, tries=4000)
    program.wait_pin(0, 1, 10)
    program.wait_pin(1, 0, 0)
    program.read(BIST_RESULT, 0x000, 0xFFF)
    program.read(STATUS, STATUS_BIST_DONE, STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_FAIL)
    program.pin(PIN_MBIST_MODE, 0)
    program.clear_track()
    program.bist_state()
    program.check_context(context, 0, 0x7F000)
    program.note(8)

    # rearmed with a new map and payload but no record: no edit
    program.arm(context, iv16=False)
    program.write_payload(context, [ALL] * 4)
    program.write_map(context, 0, [(lead, 2 * length - lead)])
    program.release(program.hold())
    program.sample(context, random_beats(program, length), gap=24, must_process=True)
    program.drain()
    program.settled_status(context)
    program.end()
    return program


# ------------------------------------------------------------------------
# Tests: two-lane schedule cases from the design review
# ------------------------------------------------------------------------

def lane_pool(program, plan, armed, commits=(), trace=False):
    """The lane model run on the stream as generated. A plan entry is a
    sample number and its map; a commit is a cycle, context and key RAM,
    on the cycles of the samples' own segment."""
    pool = schedule.LanePool(program.contract.lanes, armed=armed)
    if trace:
        pool.trace = []
    for sample, entries in plan:
        record = program.samples[sample]
        pool.add_sample(schedule.make_sample(record["context"], record["cycles"], entries))
    for cycle, context, ram in commits:
        pool.add_commit(cycle, context, ram)
    pool.run(extra_cycles=200)
    return pool


def lane_outcome(program, plan, armed, commits=()):
    """The lane model's samples for the stream as generated."""
    return lane_pool(program, plan, armed, commits).samples


STUCK_LENGTH = 213
STUCK_FIRST = 3
STUCK_LAST = 8


def stuck_stream(program, recovery, contexts):
    """The first context back-to-back, a sample of the second between, and
    the first again. Each scenario of the group has the first context
    processed again from one sample of recovery onwards, so the run fails
    where it never is."""
    stuck, other = contexts
    length = STUCK_LENGTH
    lead = CONTRACT_LEAD[program.contract.lanes]
    first = (lead, 2 * length - lead)
    whole = (0, 2 * length)
    for context in contexts:
        program.arm(context)
    parity = program.engine.contexts[stuck].parity
    program.write_map(stuck, parity, [first])
    program.write_map(other, program.engine.contexts[other].parity, [first])
    plan = []

    # s0 and s1 of the stuck context, s2 of the other
    program.release(program.hold())
    sample, mark = program.sample(stuck, random_beats(program, length), gap=24, must_process=True)
    plan.append((sample, [first + (True,)]))
    program.wait_mark(mark)
    program.write_map(stuck, 1 - parity, [whole])
    sample, mark = program.sample(stuck, random_beats(program, length), must_process=True)
    plan.append((sample, [whole + (True,)]))
    program.wait_mark(mark)
    program.write_map(stuck, parity, [first])
    sample, _ = program.sample(other, random_beats(program, length), gap=schedule.CONTEXT_GAP, must_process=True)
    plan.append((sample, [first + (True,)]))

    # s3 to s8 of the stuck context
    program.begin_group(len(recovery))
    for number in range(STUCK_FIRST, STUCK_LAST + 1):
        for scenario, (_, engine) in enumerate(program.scenarios):
            if recovery[scenario] == number:
                engine.heads.add(stuck)
            else:
                engine.heads.discard(stuck)
        gap = schedule.CONTEXT_GAP if number == STUCK_FIRST else 0
        sample, mark = program.sample(stuck, random_beats(program, length), gap=gap)
        plan.append((sample, [(first if number == STUCK_FIRST else whole) + (True,)]))
        if number < STUCK_LAST:
            program.wait_mark(mark)
            program.write_map(stuck, (parity + number) % 2, [whole])
    program.end_group(keep=0)
    return plan


def stuck_context(program, contexts):
    """A context whose head refresh is still owed when its next sample comes
    must be processed again by a later sample of the same stream, and not
    pass every beat as received to the end (specification, sections 3.2
    and 4.3). Both contexts must be unused so far."""
    stuck, other = contexts
    recovery = list(range(STUCK_FIRST, STUCK_LAST + 1))

    # the lane model names the sample where the stuck context is processed
    # again, and every later one stays processed
    probe = Program(program.name, program.contract, 8, 100000)
    probe.preamble(edits=False)
    plan = stuck_stream(probe, recovery, contexts)
    modelled = lane_outcome(probe, plan, armed=contexts)
    kinds = [sample.kind for sample in modelled]
    if kinds[:STUCK_FIRST] != [schedule.COLD, schedule.WARM, schedule.COLD]:
        raise ValueError(f"{program.name}: the lane model starts s0 to s2 as {kinds[:STUCK_FIRST]}")
    processed = [number for number in recovery if kinds[number] != schedule.UNPROCESSED]
    if processed:
        if any(kinds[number] == schedule.UNPROCESSED for number in range(processed[0], STUCK_LAST + 1)):
            raise ValueError(f"{program.name}: the lane model leaves context {stuck} unprocessed again: {kinds}")
        recovery = processed[:1]

    stuck_stream(program, recovery, contexts)
    program.drain()
    program.settled_status(other)
    state = program.engine.contexts[other]
    program.check_context(other, state.unprocessed_count << 4, 0xFF0)
    program.settled_status(stuck)

    # beats passed by unprocessed samples and by the lane model's misses
    if len(recovery) == 1:
        passed = sum(len(sample.cycles) if sample.kind == schedule.UNPROCESSED else len(sample.missed)
                     for sample in modelled if sample.context == stuck)
        program.check_context(stuck, min(passed, 255) << 4, 0xFF0)


def build_stuck_context(contract):
    program = Program("stuck_context", contract, 8, 100000)
    program.preamble(edits=False)
    stuck_context(program, (0, 1))
    program.end()
    return program


# A sweep of commit times from the first beat of the stream, over the two
# samples whose maps are written ahead
REFRESH_OFFSETS = range(20, 520, 40)
REFRESH_LENGTH = 256
REFRESH_SAMPLES = 4


def refresh_cycle1(program, contexts):
    """Both key RAMs of the second context committed while the first
    streams back-to-back at the contract rate. The refresh that the commits
    owe takes no lane that the stream needs, so every beat of the stream is
    processed, and it completes once the stream stops (specification,
    sections 3.4 and 4.3). Both contexts must be unused so far."""
    contract = program.contract
    stream, other = contexts
    length = REFRESH_LENGTH
    lead = CONTRACT_LEAD[contract.lanes]
    maps = [[(lead, 2 * length - lead)]] + [[(0, 2 * length)]] * (REFRESH_SAMPLES - 1)
    program.arm(stream)
    program.arm(other)
    for number, offset in enumerate(REFRESH_OFFSETS):
        iv16 = program.engine.contexts[other].iv16
        content = (program.random_key(), program.random_key())
        if not iv16:
            content = (content[0], content[1][:8] + bytes(8))
        local = (program.random_key(), program.random_key())
        program.poll_heads(stream)
        parity = program.engine.contexts[stream].parity
        program.write_map(stream, parity, maps[0])
        program.write_map(stream, 1 - parity, maps[1])
        program.stage(*content)
        program.release(program.hold())

        # stream of context 0, with both commits at the offset; the maps of
        # later samples follow their predecessors' starts
        samples = []
        for index in range(REFRESH_SAMPLES):
            if index >= 2:
                program.wait_mark(samples[index - 1][1])
                program.write_map(stream, (parity + index) % 2, maps[index])
            sample, mark = program.sample(stream, random_beats(program, length), gap=24 if index == 0 else 0,
                                          must_process=True)
            samples.append((sample, mark))
            if index == 1:
                program.wait_mark(samples[0][1], offset)
                program.commit(other, CONTENT, *content, iv16=iv16, stage=False)
                program.commit(other, LOCAL, *local)
        program.drain()

        # The commits land on AHB timing, so the lane model must serve the
        # stream whole for any landing near the offset.
        plan = [(sample, [entry + (True,) for entry in maps[index]]) for index, (sample, _) in enumerate(samples)]
        first = program.samples[samples[0][0]]["first"]
        for landing in range(offset - 4, offset + 48, 6):
            for local_after in (30, 70):
                commits = [(first + landing, other, CONTENT), (first + landing + local_after, other, LOCAL)]
                modelled = lane_outcome(program, plan, (stream, other), commits)
                for sample in modelled:
                    if sample.kind == schedule.UNPROCESSED or sample.missed:
                        raise ValueError(f"{program.name}: commits at {landing} and {landing + local_after} "
                                         f"leave sample {sample.sequence} {sample.kind} with beats "
                                         f"{schedule.ranges(sorted(sample.missed))} missed in the lane model")

        # the refresh of context 1 completes, and a cold sample uses it
        program.poll_heads(other)
        program.write_map(other, program.engine.contexts[other].parity, [(lead + 4, 64 - lead - 4)])
        program.release(program.hold())
        program.sample(other, random_beats(program, 32), gap=24, must_process=True)
        program.drain()
        if number % 4 == 3:
            program.settled_status(stream)
            program.settled_status(other)
    for context in (stream, other):
        program.settled_status(context)
        program.check_context(context, program.engine.contexts[context].unprocessed_count << 4, 0xFF0)


def build_refresh_cycle1(contract):
    program = Program("refresh_cycle1", contract, 9, 200000)
    program.preamble(edits=False)
    refresh_cycle1(program, (0, 1))
    program.end()
    return program


# Contexts in turn with 16 idle cycles are served in full at 640 beats a
# kcycle for 117 to 400 beats (specification, section 4.5); each context
# gets both ends of that range.
ALTERNATE_RATE = 640
ALTERNATE_LENGTHS = (117, 400, 400, 117, 256, 213, 160, 331, 290, 256, 117, 400)


def context_alternate(program, contexts, lengths=ALTERNATE_LENGTHS, rate=ALTERNATE_RATE,
                      gap=schedule.CONTEXT_GAP, iv16=(False, False)):
    """Two contexts alternating, exactly gap idle cycles at each change and
    6 clear bytes ahead of each sample's protected data. Every sample is a
    cold start, processed whole (specification, section 4.5). Both contexts
    must be unused so far, or left with both heads valid."""
    program_rate = program.rate
    lead = CONTRACT_LEAD[program.contract.lanes]
    maps = [(lead, 2 * length - lead) for length in lengths]
    for number, context in enumerate(contexts):
        program.arm(context, iv16=iv16[number])
        program.write_map(context, program.engine.contexts[context].parity, [maps[number]])
    program.release(program.hold())
    program.rate = rate
    plan = []
    for number, length in enumerate(lengths):
        context = contexts[number % 2]

        # the refresh of the context's last write-back is done in the gap
        for engine in program.engines():
            engine.heads.add(context)
        sample, mark = program.sample(context, random_beats(program, length), gap=24 if number == 0 else gap,
                                      must_process=True)
        plan.append((sample, [maps[number] + (True,)]))
        if number + 2 < len(lengths):
            program.wait_mark(mark)
            program.write_map(context, program.engine.contexts[context].parity, [maps[number + 2]])
    program.rate = program_rate
    program.drain()

    modelled = lane_outcome(program, plan, armed=contexts)
    for sample in modelled:
        if sample.kind != schedule.COLD or sample.missed:
            raise ValueError(f"{program.name}: sample {sample.sequence} is {sample.kind} with beats "
                             f"{schedule.ranges(sorted(sample.missed))} missed in the lane model at "
                             f"{rate} beats a kcycle")
    for context in contexts:
        program.settled_status(context)
        state = program.engine.contexts[context]
        program.check_context(context, state.unprocessed_count << 4, 0xFF0)


def build_context_alternate(contract):
    program = Program("context_alternate", contract, 10, 200000)
    program.preamble(edits=False)
    context_alternate(program, (0, 1))
    program.end()
    return program


# Contexts in turn at the contract rate need 39 idle cycles at each change
# (specification, section 4.5). Short samples there leave each context's
# head refreshes the gaps alone, one after the other, and the lengths of
# the 640 row that fail first come from the same cause.
TURN_RATE = 705
TURN_GAP = 39
TURN_LENGTHS = (12,) * 8
TURN_SHORT_RATE = 640
TURN_SHORT_LENGTHS = (124,) * 8


def contexts_in_turn(program, contexts):
    """The lower context first; content IVs of each size in each context."""
    for iv16 in ((False, True), (True, False)):
        context_alternate(program, contexts, TURN_LENGTHS, TURN_RATE, TURN_GAP, iv16)
    context_alternate(program, contexts, TURN_SHORT_LENGTHS, TURN_SHORT_RATE)


# Samples of one context at 500 beats a kcycle, one beat every other cycle,
# with a commit for a higher context during the second
BESIDE_RATE = 500
BESIDE_LENGTH = 256
BESIDE_SAMPLES = 5
BESIDE_OFFSET = 60
BESIDE_LENGTHS = (200,) * 6

# Cycles from the landing of the commit to the end of the refresh in the
# lane model, allowed on top for the status reads
BESIDE_MARGIN = 100


def refresh_beside_stream(program, contexts):
    """The first context streams back to back below the contract rate, so
    that a lane is free about half the time, and keeps a refresh of its own
    owed throughout. A content commit for the second context must take a
    free lane and show its head valid within the lane model's time, while
    the stream runs, and every beat of the stream is processed
    (specification, section 4.3, item 4). Then both contexts take turns at
    that rate with 16 idle cycles, the lower first, and each is processed
    whole."""
    stream, other = contexts
    lead = CONTRACT_LEAD[program.contract.lanes]
    length = BESIDE_LENGTH
    maps = [[(lead, 2 * length - lead)]] + [[(0, 2 * length)]] * (BESIDE_SAMPLES - 1)
    program.arm(stream)
    program.arm(other)
    iv16 = program.engine.contexts[other].iv16
    content = (program.random_key(), program.random_key())
    if not iv16:
        content = (content[0], content[1][:8] + bytes(8))
    parity = program.engine.contexts[stream].parity
    program.write_map(stream, parity, maps[0])
    program.write_map(stream, 1 - parity, maps[1])
    program.stage(*content)
    program.release(program.hold())

    # the stream, with the commit and the status poll during sample 1
    rate = program.rate
    program.rate = BESIDE_RATE
    samples = []
    for index in range(BESIDE_SAMPLES):
        if index >= 2:
            program.wait_mark(samples[index - 1][1])
            program.write_map(stream, (parity + index) % 2, maps[index])
        sample, mark = program.sample(stream, random_beats(program, length), gap=24 if index == 0 else 0,
                                      must_process=True)
        samples.append((sample, mark))
        if index == 1:
            program.wait_mark(mark, BESIDE_OFFSET)
            program.commit(other, CONTENT, *content, iv16=iv16, stage=False)
            poll_op = len(program.host)
            program.poll_within(CONTEXT_STATUS + 4 * other, HEAD_VALID_CONTENT,
                                HEAD_VALID_CONTENT | REFRESH_PENDING_CONTENT, 0)
    program.rate = rate
    program.drain()

    # The commit lands on AHB timing, a few to some tens of cycles after
    # the offset, and the stream must still run well past the bound.
    plan = [(sample, [entry + (True,) for entry in maps[index]]) for index, (sample, _) in enumerate(samples)]
    second = program.samples[samples[1][0]]["first"]
    waits = []
    for landing in range(second + BESIDE_OFFSET, second + BESIDE_OFFSET + 48, 3):
        pool = lane_pool(program, plan, contexts, [(landing, other, CONTENT)])
        if any(sample.kind == schedule.UNPROCESSED or sample.missed for sample in pool.samples):
            raise ValueError(f"{program.name}: a commit at {landing} leaves the stream short in the lane model")
        waits.append(pool.head_valid_from[other, CONTENT] - 1 - landing)
    bound = max(waits) + BESIDE_MARGIN
    if program.samples[samples[-1][0]]["cycles"][-1] < second + BESIDE_OFFSET + 48 + bound + 300:
        raise ValueError(f"{program.name}: the stream ends too soon after the commit")
    word, extra = program.host[poll_op]
    program.host[poll_op] = (word, (extra & ~0xffffffff) | bound)

    # the new head serves a cold sample
    program.poll_heads(other)
    program.write_map(other, program.engine.contexts[other].parity, [(lead + 4, 64 - lead - 4)])
    program.release(program.hold())
    program.sample(other, random_beats(program, 32), gap=24, must_process=True)
    program.drain()
    for context in contexts:
        program.settled_status(context)
        program.check_context(context, program.engine.contexts[context].unprocessed_count << 4, 0xFF0)

    context_alternate(program, contexts, BESIDE_LENGTHS, BESIDE_RATE)


# Back-to-back samples of one context at the contract rate, with commits
# of both key RAMs of a higher context during the second sample
AFTER_RUN_LENGTH = 256
AFTER_RUN_SAMPLES = 6
AFTER_RUN_OFFSET = 40

# The lane model's longest time from the last beat of such a run until
# both heads of the other context are valid, over runs of 96 to 400 beats
# at 705 beats a kcycle with commits every 11 cycles from cycle 300
AFTER_RUN_BOUND = 46

# The poll ends with the first read that samples the status after both
# heads are valid. The read before it may have sampled just ahead of that,
# so the poll can end up to the rest of that read plus one whole read
# later. A clk register read takes the master's wait for a falling hclk
# edge, the address phase and at most the 9 wait states that the Interface
# Specification (section 4.1) gives as typical, 11 hclk cycles or 27.5 clk
# cycles, so two reads take 55.
AFTER_RUN_READ_MARGIN = 55


def refresh_after_run(program, contexts):
    """Both key RAMs of the second context committed while the first
    streams back to back at the contract rate. Each warm start of the run
    aborts a refresh in flight, so the new heads are written only as the
    run ends, and both must read valid within the lane model's bound after
    its last beat (specification, sections 3.1, 4.3 and 4.5). The run is
    processed whole, and a cold sample then uses the new heads."""
    stream, other = contexts
    lead = CONTRACT_LEAD[program.contract.lanes]
    length = AFTER_RUN_LENGTH
    maps = [[(lead, 2 * length - lead)]] + [[(0, 2 * length)]] * (AFTER_RUN_SAMPLES - 1)
    program.arm(stream)
    program.arm(other)
    iv16 = program.engine.contexts[other].iv16
    content = (program.random_key(), program.random_key())
    if not iv16:
        content = (content[0], content[1][:8] + bytes(8))
    local = (program.random_key(), program.random_key())
    parity = program.engine.contexts[stream].parity
    program.write_map(stream, parity, maps[0])
    program.write_map(stream, 1 - parity, maps[1])
    program.stage(*content)
    program.release(program.hold())

    # the run, with both commits during sample 1
    samples = []
    for index in range(AFTER_RUN_SAMPLES):
        if index >= 2:
            program.wait_mark(samples[index - 1][1])
            program.write_map(stream, (parity + index) % 2, maps[index])
        sample, mark = program.sample(stream, random_beats(program, length), gap=24 if index == 0 else 0,
                                      must_process=True)
        samples.append((sample, mark))
        if index == 1:
            program.wait_mark(mark, AFTER_RUN_OFFSET)
            program.commit(other, CONTENT, *content, iv16=iv16, stage=False)
            program.commit(other, LOCAL, *local)
    end_mark = program.mark()

    # both heads of the other context, timed from the last beat
    program.wait_mark(end_mark)
    program.poll_within(CONTEXT_STATUS + 4 * other, HEAD_VALID, HEAD_VALID,
                        AFTER_RUN_BOUND + AFTER_RUN_READ_MARGIN, after_last_beat=True)
    program.drain()

    # The commits land on AHB timing, some tens of cycles apart, so the
    # bound must hold for any landing near the offset.
    plan = [(sample, [entry + (True,) for entry in maps[index]]) for index, (sample, _) in enumerate(samples)]
    second = program.samples[samples[1][0]]["first"]
    last = program.samples[samples[-1][0]]["cycles"][-1]
    figures = []
    for landing in range(second + AFTER_RUN_OFFSET, second + AFTER_RUN_OFFSET + 30, 3):
        for local_after in (30, 45, 60, 75):
            commits = [(landing, other, CONTENT), (landing + local_after, other, LOCAL)]
            pool = lane_pool(program, plan, contexts, commits)
            if any(sample.kind == schedule.UNPROCESSED or sample.missed for sample in pool.samples):
                raise ValueError(f"{program.name}: commits at {landing} and {landing + local_after} "
                                 f"leave the run short in the lane model")
            valid = [pool.head_valid_from[other, ram] for ram in (CONTENT, LOCAL)]
            if None in valid:
                raise ValueError(f"{program.name}: commits at {landing} and {landing + local_after} "
                                 f"leave a head of context {other} invalid in the lane model")
            figures.append(max(valid) - last)
    if max(figures) > AFTER_RUN_BOUND:
        raise ValueError(f"{program.name}: the lane model gives both heads valid {max(figures)} cycles "
                         f"after the last beat, beyond the bound of {AFTER_RUN_BOUND}")
    print(f"{program.name}: lane model, both heads of context {other} valid {min(figures)} to "
          f"{max(figures)} cycles after the last beat of the run")

    # the new heads serve a cold sample
    program.poll_heads(other)
    program.write_map(other, program.engine.contexts[other].parity, [(lead + 4, 64 - lead - 4)])
    program.release(program.hold())
    program.sample(other, random_beats(program, 32), gap=24, must_process=True)
    program.drain()
    for context in contexts:
        program.settled_status(context)
        program.check_context(context, program.engine.contexts[context].unprocessed_count << 4, 0xFF0)


# A warm start swept across the end of a head refresh of another context.
# Each context change has the contract's 16 idle cycles, so the second and
# third samples start cold while both lanes still run block 0 for a
# successor of the sample before. The refreshes owed by the first two cold
# samples run once the third sample's blocks leave a lane free, lowest
# context first, and the successor's idle gap moves its start over the
# first context's local refresh.
WARM_SWEEP = range(20, 44)
WARM_LONG = 40
WARM_LONG_RATE = 500
WARM_SUCCESSOR = 160


def warm_start_refresh(program, contexts):
    """Short cold samples of the first and second contexts, a cold sample
    of the third and a warm successor at full rate, whose start is decided
    in turn in each cycle around the end of the first context's local
    refresh. A refresh that ends in that cycle is done; whatever the
    timing, no key RAM shows head_valid and refresh_pending both set
    (specification, sections 3.1 and 4.3; Interface Specification, section
    5). The successor holds every lane, so a refresh issued again stays
    owed while the first context's status is read."""
    first, second, third = contexts
    lead = CONTRACT_LEAD[program.contract.lanes]
    short = (lead, 24 - lead)
    long_map = (lead, 2 * WARM_LONG - lead)
    whole = (0, 2 * WARM_SUCCESSOR)
    rate = program.rate
    for context in contexts:
        program.arm(context, poll=False)
    coincident = []
    for idle in WARM_SWEEP:
        for context in contexts:
            program.poll_heads(context)
        program.write_map(first, program.engine.contexts[first].parity, [short])
        program.write_map(second, program.engine.contexts[second].parity, [short])
        parity = program.engine.contexts[third].parity
        program.write_map(third, parity, [long_map])
        program.write_map(third, 1 - parity, [whole])
        program.release(program.hold())
        plan = []
        sample, _ = program.sample(first, random_beats(program, 12), gap=24, must_process=True)
        plan.append((sample, [short + (True,)]))
        sample, _ = program.sample(second, random_beats(program, 12), gap=schedule.CONTEXT_GAP,
                                   must_process=True)
        plan.append((sample, [short + (True,)]))
        program.rate = WARM_LONG_RATE
        sample, _ = program.sample(third, random_beats(program, WARM_LONG), gap=schedule.CONTEXT_GAP,
                                   must_process=True)
        plan.append((sample, [long_map + (True,)]))
        program.rate = schedule.FULL_RATE
        sample, mark = program.sample(third, random_beats(program, WARM_SUCCESSOR), gap=idle, lenient=True)
        plan.append((sample, [whole + (True,)]))
        program.rate = rate
        program.wait_mark(mark, 30)
        program.read(CONTEXT_STATUS + 4 * first)
        program.wait_clk(40)
        program.read(CONTEXT_STATUS + 4 * first)
        program.drain()
        program.wait_clk(100)
        program.check_context(first, HEAD_VALID, HEAD_VALID | REFRESH_PENDING)

        pool = lane_pool(program, plan, contexts, trace=True)
        if [sample.kind for sample in pool.samples] != [schedule.COLD] * 3 + [schedule.WARM]:
            raise ValueError(f"{program.name}: the lane model starts the sweep's samples as "
                             f"{[sample.kind for sample in pool.samples]}")
        ends = [int(line.split()[0]) + schedule.LANE_CYCLES for line in pool.trace
                if f"starts R c{first} L" in line]
        if program.samples[sample]["first"] + 1 in ends:
            coincident.append(idle)
    if not coincident:
        raise ValueError(f"{program.name}: no warm start of the sweep meets the end of the refresh")
    program.settled_status(first)


# A cold start after a context change with the contract's 16 idle cycles.
# Block 0 of both keys for a successor of the short first sample still
# runs on both lanes, and the cold start aborts it.
BUSY_FIRST_LENGTHS = (12, 20)
BUSY_LEADS = (6, 7)
BUSY_LENGTHS = range(12, 48)


def cold_start_busy_lanes(program, contexts):
    """A short processed sample of the first context, then after exactly
    16 idle cycles a sample of the second, for each length and lead of the
    sweep. The second sample's cold start aborts every lane and issues its
    blocks on them in the same cycle, so every beat of it is processed
    (specification, sections 4.3 and 4.5). Both contexts must be unused so
    far."""
    first, second = contexts
    lead = CONTRACT_LEAD[program.contract.lanes]
    lanes = program.contract.lanes
    program.arm(first, iv16=False, poll=False)
    program.arm(second, iv16=True, poll=False)
    for first_length in BUSY_FIRST_LENGTHS:
        for second_lead in BUSY_LEADS:
            for length in BUSY_LENGTHS:
                for context in contexts:
                    program.poll_heads(context)
                first_map = (lead, 2 * first_length - lead)
                second_map = (second_lead, 2 * length - second_lead)
                program.write_map(first, program.engine.contexts[first].parity, [first_map])
                program.write_map(second, program.engine.contexts[second].parity, [second_map])
                program.release(program.hold())
                plan = []
                sample, _ = program.sample(first, random_beats(program, first_length), gap=24,
                                           must_process=True)
                plan.append((sample, [first_map + (True,)]))
                sample, _ = program.sample(second, random_beats(program, length), gap=schedule.CONTEXT_GAP,
                                           must_process=True)
                plan.append((sample, [second_map + (True,)]))
                program.drain()

                # the lane model aborts both lanes at the cold start and serves every beat
                pool = lane_pool(program, plan, contexts, trace=True)
                for modelled in pool.samples:
                    if modelled.kind != schedule.COLD or modelled.missed:
                        raise ValueError(f"{program.name}: sample {modelled.sequence} is {modelled.kind} "
                                         f"with beats {schedule.ranges(sorted(modelled.missed))} missed "
                                         f"in the lane model")
                start = program.samples[sample]["first"] + 1
                aborted = [line for line in pool.trace
                           if int(line.split()[0]) == start and " abort " in line]
                if len(aborted) != lanes:
                    raise ValueError(f"{program.name}: the cold start of sample {sample} aborts "
                                     f"{len(aborted)} of {lanes} lanes in the lane model")
    for context in contexts:
        program.settled_status(context)
        program.check_context(context, program.engine.contexts[context].unprocessed_count << 4, 0xFF0)


def build_cold_start_busy_lanes(contract):
    program = Program("cold_start_busy_lanes", contract, 15, 200000)
    program.preamble(edits=False)
    cold_start_busy_lanes(program, (26, 23))
    program.end()
    return program


def build_contexts_in_turn(contract):
    program = Program("contexts_in_turn", contract, 11, 200000)
    program.preamble(edits=False)
    contexts_in_turn(program, (6, 52))
    program.end()
    return program


def build_refresh_beside_stream(contract):
    program = Program("refresh_beside_stream", contract, 12, 200000)
    program.preamble(edits=False)
    refresh_beside_stream(program, (8, 36))
    program.end()
    return program


def build_refresh_after_run(contract):
    program = Program("refresh_after_run", contract, 14, 200000)
    program.preamble(edits=False)
    refresh_after_run(program, (0, 1))
    program.end()
    return program


def build_warm_start_refresh(contract):
    program = Program("warm_start_refresh", contract, 13, 200000)
    program.preamble(edits=False)
    warm_start_refresh(program, (20, 0, 39))
    program.end()
    return program


# The cold start after the unprocessed sample clears the start rule and
# both head refreshes by a few cycles, and one block started for a warm
# successor of the burst would take 11 of them.
BURST_LENGTH = 64
UNPROCESSED_LENGTH = 33


def cold_after_unprocessed(program, contexts):
    """A full-rate burst of the first context, then at once a sample of the
    second, which is never armed, and back-to-back the first context again.
    Once the unprocessed sample starts, no block is started for a warm
    successor of the burst, and its beats do not hold off a cold start, so
    the first context starts cold with both heads refreshed (specification,
    sections 3.2 and 4.3). Both contexts must be unused so far."""
    burst, other = contexts
    lead = program.contract.budget + 4
    first = (lead, 2 * BURST_LENGTH - lead)
    second = (lead, 128 - lead)
    program.arm(burst)
    parity = program.engine.contexts[burst].parity
    program.write_map(burst, parity, [first])
    program.write_map(burst, 1 - parity, [second])
    program.release(program.hold())
    rate = program.rate
    program.rate = schedule.FULL_RATE
    plan = []
    sample, _ = program.sample(burst, random_beats(program, BURST_LENGTH), gap=24, lenient=True)
    plan.append((sample, [first + (True,)]))
    sample, _ = program.sample(other, random_beats(program, UNPROCESSED_LENGTH), gap=1)
    plan.append((sample, [(0, 2 * UNPROCESSED_LENGTH, True)]))
    program.rate = rate

    # the lane model below confirms the refresh
    for engine in program.engines():
        engine.heads.add(burst)
    sample, _ = program.sample(burst, random_beats(program, 64))
    plan.append((sample, [second + (True,)]))
    program.drain()

    modelled = lane_outcome(program, plan, armed=(burst,))
    kinds = [sample.kind for sample in modelled]
    if kinds[1:] != [schedule.UNPROCESSED, schedule.COLD] or modelled[2].missed:
        raise ValueError(f"{program.name}: the lane model starts the samples as {kinds}, with beats "
                         f"{schedule.ranges(sorted(modelled[2].missed))} of the last missed")
    program.settled_status(burst)
    program.settled_status(other)
    program.check_context(other, program.engine.contexts[other].unprocessed_count << 4, 0xFF0)


# Distances from the start of a short unprocessed sample of another
# context to the start of a sample that could start cold: 2 and 7 cycles
# are too close, 8 is the first that may be processed
CLOSE_START_DISTANCES = (2, 7, 8)
CLOSE_START_LENGTH = 8


def close_starts(program, contexts):
    """A short sample of the second context, which is never armed, and at
    once, one beat a cycle, a sample of the first context with both heads
    valid after more than 16 quiet cycles. A start fewer than 8 cycles
    after the previous start is never processed (specification, section
    3.2), so the first context's sample passes as received at 2 and 7
    cycles, keeps its heads valid and writes nothing back, and starts cold
    at 8. Its protected bytes lie in the head, which a cold start always
    serves. Both contexts must be unused so far."""
    first, other = contexts
    for context in contexts:
        state = program.engine.contexts[context]
        if (state.sample_count or any(state.head_valid) or any(state.refresh_pending)
                or any(state.map_ready) or context in program.engine.heads):
            raise ValueError(f"{program.name}: close_starts needs context {context} unused")
    lead = program.contract.budget + 4
    lead += lead % 2
    protected = 2 * CLOSE_START_LENGTH - lead
    if not 0 < protected <= cenc.HEAD_BYTES:
        raise ValueError(f"{program.name}: close_starts has {lead} clear bytes ahead")
    program.arm(first)
    rate = program.rate
    program.rate = schedule.FULL_RATE
    for distance in CLOSE_START_DISTANCES:
        state = program.engine.contexts[first]
        program.write_map(first, state.parity, [(lead, protected)])
        program.release(program.hold())
        program.sample(other, random_beats(program, distance), gap=24)
        before = program.time
        program.sample(first, random_beats(program, CLOSE_START_LENGTH),
                       must_process=distance >= schedule.START_SPACING)
        if program.time - CLOSE_START_LENGTH - before != 0:
            raise ValueError(f"{program.name}: close_starts put idle cycles before the sample")
        kinds = {alt.get("kind", "unprocessed") for alt in program.samples[-1]["alts"]}
        if kinds != ({"cold"} if distance >= schedule.START_SPACING else {"unprocessed"}):
            raise ValueError(f"{program.name}: a start {distance} cycles after the one before is {kinds}")
        program.drain()
        program.settled_status(first)
        if distance < schedule.START_SPACING:
            program.check_context(first, HEAD_VALID, HEAD_VALID | REFRESH_PENDING)
    program.rate = rate
    program.settled_status(other)
    program.check_context(other, program.engine.contexts[other].unprocessed_count << 4, 0xFF0)


def build_close_starts(contract):
    program = Program("close_starts", contract, 16, 100000)
    program.preamble(edits=False)
    close_starts(program, (62, 63))
    program.end()
    return program


# ------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------

BUILDERS = {
    "cenc": build_cenc,
    "chain": build_chain,
    "workload": build_workload,
    "commit_own": build_commit_own,
    "commit_other": build_commit_other,
    "rst_stream": build_rst_stream,
    "rst_ahb": lambda contract: build_rst_ahb(contract, 1),
    "power": build_power,
    "domain_off": build_domain_off,
    "mbist": build_mbist,
    "ahb_errors": build_ahb_errors,
    "edits": build_edits,
}

# Parts of chain, cenc and commit_other, built alone only when named
PARTS = {
    "stuck_context": build_stuck_context,
    "refresh_cycle1": build_refresh_cycle1,
    "context_alternate": build_context_alternate,
    "contexts_in_turn": build_contexts_in_turn,
    "refresh_beside_stream": build_refresh_beside_stream,
    "warm_start_refresh": build_warm_start_refresh,
    "refresh_after_run": build_refresh_after_run,
    "cold_start_busy_lanes": build_cold_start_busy_lanes,
    "close_starts": build_close_starts,
}


def main():
    parser = argparse.ArgumentParser(description="Testbench vectors from the reference model")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "vectors"))
    parser.add_argument("tests", nargs="*", default=list(BUILDERS))
    arguments = parser.parse_args()
    unknown = [name for name in arguments.tests if name not in BUILDERS and name not in PARTS]
    if unknown:
        parser.error(f"no test {', '.join(unknown)}; tests are {', '.join(list(BUILDERS) + list(PARTS))}")

    contract = Contract(arguments.lanes)
    os.makedirs(arguments.output, exist_ok=True)
    for name in arguments.tests:
        program = {**BUILDERS, **PARTS}[name](contract)
        path = program.save(arguments.output)
        print(f"{path}: {len(program.samples)} samples, {len(program.host)} host steps")


if __name__ == "__main__":
    main()
