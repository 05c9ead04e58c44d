# ------------------------------------------------------------------------
# engine.py
# Sample-level model of the engine state seen by software
# ------------------------------------------------------------------------

from model import cenc

CONTEXTS = 64
CONTENT = 0
LOCAL = 1
MAP_ENTRIES = 8
RECORDS = 8
PAYLOAD_WORDS = 4
SAMPLE_COUNT_MODULUS = 16
UNPROCESSED_LIMIT = 255
COUNTER_LIMIT = 0xffff

WARM = "warm"
COLD = "cold"
UNPROCESSED = "unprocessed"
DROPPED = "dropped"


class Context:
    def __init__(self):
        # RAM contents, kept through rst_n
        self.keys = [bytes(16), bytes(16)]
        self.counters = [bytes(16), bytes(16)]
        self.map_entries = [cenc.MapEntry(0, 0, False)] * MAP_ENTRIES
        self.records = [cenc.EditRecord(0, 0, 0, 0)] * RECORDS
        self.payload_words = [0] * PAYLOAD_WORDS
        self.clear_flags()

    def clear_flags(self):
        self.iv16 = False
        self.host_write = [False, False]
        self.refresh_pending = [False, False]
        self.head_valid = [False, False]
        self.map_ready = [False, False]
        self.sample_count = 0
        self.unprocessed_count = 0

    @property
    def parity(self):
        return self.sample_count & 1

    def count_unprocessed(self, beats):
        self.unprocessed_count = min(self.unprocessed_count + beats, UNPROCESSED_LIMIT)


class Engine:
    def __init__(self, contexts=CONTEXTS):
        self.contexts = [Context() for _ in range(contexts)]
        self.mismatch_count = 0
        self.dropped_count = 0
        self.reset()

    # --------------------------------------------------------------------
    # Resets and control
    # --------------------------------------------------------------------

    def reset(self):
        for context in self.contexts:
            context.clear_flags()
        self.mismatch_count = 0
        self.dropped_count = 0
        self.in_sync = False
        self.previous = None
        self.last_kind = None

    def sync_next(self):
        self.in_sync = True

    # --------------------------------------------------------------------
    # Host writes
    # --------------------------------------------------------------------

    def commit(self, context, ram, key, counter_block, iv16=False):
        state = self.contexts[context]
        state.keys[ram] = bytes(key)
        state.counters[ram] = bytes(counter_block)
        if ram == CONTENT:
            state.iv16 = bool(iv16)
        state.host_write[ram] = True
        state.refresh_pending[ram] = True
        state.head_valid[ram] = False

    def write_map_entry(self, context, entry, clear, protected, last=False):
        state = self.contexts[context]
        state.map_entries[entry] = cenc.MapEntry(clear, protected, bool(last))
        if last or entry % 4 == 3:
            state.map_ready[entry // 4] = True

    def write_record(self, context, number, position, index, lanes, mask):
        state = self.contexts[context]
        state.records[number] = cenc.EditRecord(position, index, lanes, mask)

    def write_payload_word(self, context, word, value):
        self.contexts[context].payload_words[word] = value & 0xffffffff

    def complete_refreshes(self, context):
        state = self.contexts[context]
        for ram in (CONTENT, LOCAL):
            if state.refresh_pending[ram]:
                state.refresh_pending[ram] = False
                state.head_valid[ram] = True

    # --------------------------------------------------------------------
    # Status
    # --------------------------------------------------------------------

    def context_status(self, context):
        state = self.contexts[context]
        return (state.sample_count
                | state.unprocessed_count << 4
                | state.head_valid[CONTENT] << 12
                | state.head_valid[LOCAL] << 13
                | state.map_ready[0] << 14
                | state.map_ready[1] << 15
                | state.iv16 << 16
                | state.refresh_pending[CONTENT] << 17
                | state.refresh_pending[LOCAL] << 18)

    # --------------------------------------------------------------------
    # Samples
    # --------------------------------------------------------------------

    # processed=False stands for a start that the timing refuses: fewer
    # than 8 cycles after the previous start, or, when the sample is not
    # warm, fewer than 16 cycles after the last beat of a processed sample
    # (beats that passed unprocessed do not count).
    def decide(self, context, processed):
        state = self.contexts[context]
        parity = state.parity
        if not processed:
            return UNPROCESSED

        entries = state.map_entries[4 * parity:4 * parity + 4]
        map_total = sum(entry.clear + entry.protected for entry in cenc.sample_map(entries))
        if not state.map_ready[parity] or map_total < cenc.MINIMUM_MAP_BYTES:
            return UNPROCESSED

        if (self.previous == (context, True)
                and not state.host_write[CONTENT]
                and not state.host_write[LOCAL]):
            return WARM

        # The caller's processed=True says that any owed refresh has finished
        self.complete_refreshes(context)
        if state.head_valid[CONTENT] and state.head_valid[LOCAL]:
            return COLD
        return UNPROCESSED

    def run_sample(self, context, beats, processed=True, edit_enable=True,
                   domain_on=True, missed_beats=()):
        beats = [beat & 0xffff for beat in beats]

        # Out of step after rst_n
        if not self.in_sync:
            self.dropped_count = min(self.dropped_count + len(beats), COUNTER_LIMIT)
            self.in_sync = True
            self.last_kind = DROPPED
            return []

        state = self.contexts[context]
        parity = state.parity
        kind = self.decide(context, processed)
        entries = state.map_entries[4 * parity:4 * parity + 4]
        records = state.records[4 * parity:4 * parity + 4]
        payload = cenc.payload_from_words(state.payload_words)
        keys = list(state.keys)
        counters = list(state.counters)

        # Sample start
        state.sample_count = (state.sample_count + 1) % SAMPLE_COUNT_MODULUS
        state.map_ready[parity] = False
        state.host_write = [False, False]
        self.previous = (context, kind != UNPROCESSED)
        self.last_kind = kind

        if kind == UNPROCESSED:
            state.count_unprocessed(len(beats))
            return list(beats)

        # Counter write-back
        walk = cenc.walk_sample(entries, 2 * len(beats))
        state.counters[CONTENT] = cenc.next_content_counter(
            counters[CONTENT], state.iv16, walk.protected_total)
        state.counters[LOCAL] = cenc.next_local_counter(
            counters[LOCAL], walk.protected_total)
        for ram in (CONTENT, LOCAL):
            state.head_valid[ram] = False
            state.refresh_pending[ram] = True

        if walk.mismatch:
            self.mismatch_count = min(self.mismatch_count + 1, COUNTER_LIMIT)

        missed = {number for number in missed_beats if 0 <= number < len(beats)}
        state.count_unprocessed(len(missed))

        return cenc.process_sample(beats, keys[CONTENT], counters[CONTENT],
                                   keys[LOCAL], counters[LOCAL], entries,
                                   records, payload, edit_enable and domain_on,
                                   missed)
