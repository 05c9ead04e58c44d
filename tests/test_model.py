# ------------------------------------------------------------------------
# test_model.py
# Tests of the Babol-WME reference model
# ------------------------------------------------------------------------

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import aes, cenc, engine, schedule  # noqa: E402

FIXTURES = ROOT / "tests" / "fixtures"
MASK64 = (1 << 64) - 1


# ------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------

def read_fixture(name):
    pairs = []
    for line in (FIXTURES / name).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, value = line.split()
            pairs.append((name, bytes.fromhex(value)))
    return pairs


def counter_plus(counter_block, increment):
    value = int.from_bytes(counter_block, "big")
    high = value >> 64
    low = (value + increment) & MASK64
    return ((high << 64) | low).to_bytes(16, "big")


def reference_keystream(key, counter_block, length):
    stream = b""
    block = 0
    while len(stream) < length:
        stream += aes.encrypt_block(key, counter_plus(counter_block, block))
        block += 1
    return stream[:length]


def to_bytes(beats):
    return bytes(byte for beat in beats for byte in (beat & 0xff, beat >> 8))


def to_beats(data):
    return [data[i] | data[i + 1] << 8 for i in range(0, len(data), 2)]


def reference_sample(data, layout, content_key, content_counter, local_key, local_counter):
    protected = sum(count for count, is_protected in layout if is_protected)
    content = reference_keystream(content_key, content_counter, protected)
    local = reference_keystream(local_key, local_counter, protected)
    output = bytearray(data)
    position = 0
    index = 0
    for count, is_protected in layout:
        for _ in range(count):
            if is_protected and position < len(data):
                output[position] ^= content[index] ^ local[index]
            if is_protected:
                index += 1
            position += 1
    return bytes(output)


CONTENT_KEY = bytes.fromhex("2b7e151628aed2a6abf7158809cf4f3c")
LOCAL_KEY = bytes.fromhex("000102030405060708090a0b0c0d0e0f")
CONTENT_COUNTER = bytes.fromhex("0011223344556677fffffffffffffffe")
LOCAL_COUNTER = bytes.fromhex("a0a1a2a3a4a5a6a7fffffffffffffffd")


def pattern(length, seed=1):
    return bytes((seed * 37 + 11 * i + (i * i >> 3)) & 0xff for i in range(length))


# ------------------------------------------------------------------------
# AES and CTR keystream
# ------------------------------------------------------------------------

def test_aes_cipher_example():
    figures = dict(read_fixture("aes128_known_answer.txt"))
    assert aes.encrypt_block(figures["key"], figures["plaintext"]) == figures["output"]


def test_aes_sbox_corners():
    assert aes.SBOX[0x00] == 0x63
    assert aes.SBOX[0x53] == 0xed
    assert sorted(aes.SBOX) == list(range(256))


def ctr_figures():
    pairs = read_fixture("ctr_aes128_encrypt.txt")
    key = pairs[0][1]
    counter = pairs[1][1]
    blocks = [dict(pairs[i:i + 4]) for i in range(2, len(pairs), 4)]
    return key, counter, blocks


def test_ctr_output_blocks():
    key, counter, blocks = ctr_figures()
    assert len(blocks) == 4
    for number, block in enumerate(blocks):
        assert cenc.add_counter(counter, number) == block["input"]
        assert aes.encrypt_block(key, block["input"]) == block["output"]
        assert cenc.keystream_block(key, counter, number) == block["output"]


def test_ctr_keystream_bytes():
    key, counter, blocks = ctr_figures()
    stream = cenc.keystream(key, counter, 64)
    assert stream == b"".join(block["output"] for block in blocks)
    for index in (0, 7, 8, 15, 16, 33, 63):
        assert cenc.keystream_byte(key, counter, index) == stream[index]

    plaintext = b"".join(block["plaintext"] for block in blocks)
    ciphertext = b"".join(block["ciphertext"] for block in blocks)
    assert bytes(a ^ b for a, b in zip(plaintext, stream)) == ciphertext


def test_ctr_sample_decrypts_to_plaintext():
    key, counter, blocks = ctr_figures()
    plaintext = b"".join(block["plaintext"] for block in blocks)
    ciphertext = b"".join(block["ciphertext"] for block in blocks)
    details = cenc.sample_detail(to_beats(ciphertext), key, counter, LOCAL_KEY,
                                 LOCAL_COUNTER, [(0, 64, True)])
    assert [detail.plaintext for detail in details] == to_beats(plaintext)


def test_counter_adds_in_low_64_bits():
    counter = bytes.fromhex("0102030405060708ffffffffffffffff")
    assert cenc.add_counter(counter, 1) == bytes.fromhex("01020304050607080000000000000000")
    assert cenc.add_counter(counter, 3) == bytes.fromhex("01020304050607080000000000000002")


# ------------------------------------------------------------------------
# Subsample walk
# ------------------------------------------------------------------------

ODD_LAYOUT = [(3, False), (21, True), (5, False), (29, True), (1, False), (7, True)]
ODD_MAP = [(3, 21), (5, 29), (1, 7, True)]


def test_walk_odd_counts():
    walk = cenc.walk_sample(ODD_MAP, 66)
    assert walk.protected_total == 57
    assert walk.map_total == 66
    assert not walk.mismatch
    assert walk.indices[2] is None
    assert walk.indices[3] == 0
    assert walk.indices[23] == 20
    assert walk.indices[24:29] == [None] * 5
    assert walk.indices[29] == 21
    assert walk.indices[57] == 49
    assert walk.indices[58] is None
    assert walk.indices[59] == 50
    assert walk.indices[65] == 56


def test_odd_subsamples_mid_beat_and_mid_block():
    data = pattern(66)
    output = cenc.process_sample(to_beats(data), CONTENT_KEY, CONTENT_COUNTER,
                                 LOCAL_KEY, LOCAL_COUNTER, ODD_MAP)
    expected = reference_sample(data, ODD_LAYOUT, CONTENT_KEY, CONTENT_COUNTER,
                                LOCAL_KEY, LOCAL_COUNTER)
    assert to_bytes(output) == expected
    assert to_bytes(output)[:3] == data[:3]
    assert to_bytes(output)[24:29] == data[24:29]


def test_map_stops_at_last_or_fourth_entry():
    assert len(cenc.sample_map([(1, 2, True), (3, 4)])) == 1
    assert len(cenc.sample_map([(1, 2), (3, 4), (5, 6), (7, 8), (9, 10)])) == 4


def test_map_shorter_than_sample():
    data = pattern(32, seed=3)
    walk = cenc.walk_sample([(4, 20, True)], 32)
    assert walk.mismatch
    assert walk.indices[24:] == [None] * 8

    output = cenc.process_sample(to_beats(data), CONTENT_KEY, CONTENT_COUNTER,
                                 LOCAL_KEY, LOCAL_COUNTER, [(4, 20, True)])
    expected = reference_sample(data, [(4, False), (20, True)], CONTENT_KEY,
                                CONTENT_COUNTER, LOCAL_KEY, LOCAL_COUNTER)
    assert to_bytes(output) == expected
    assert to_bytes(output)[24:] == data[24:]


def test_map_longer_than_sample():
    data = pattern(20, seed=4)
    walk = cenc.walk_sample([(2, 60, True)], 20)
    assert walk.mismatch
    assert walk.protected_total == 60
    assert walk.indices[2:] == list(range(18))

    output = cenc.process_sample(to_beats(data), CONTENT_KEY, CONTENT_COUNTER,
                                 LOCAL_KEY, LOCAL_COUNTER, [(2, 60, True)])
    expected = reference_sample(data, [(2, False), (60, True)], CONTENT_KEY,
                                CONTENT_COUNTER, LOCAL_KEY, LOCAL_COUNTER)
    assert to_bytes(output) == expected


# ------------------------------------------------------------------------
# Counter chains
# ------------------------------------------------------------------------

def arm(model, context, iv16, content_counter, local_counter):
    model.commit(context, engine.CONTENT, CONTENT_KEY, content_counter, iv16)
    model.commit(context, engine.LOCAL, LOCAL_KEY, local_counter)


def test_next_counter_rules():
    iv = bytes.fromhex("ffffffffffffffff") + bytes.fromhex("0000000000000005")
    assert cenc.next_content_counter(iv, False, 100) == bytes(16)
    assert cenc.next_content_counter(iv, True, 100) == counter_plus(iv, 7)
    assert cenc.next_local_counter(iv, 16) == counter_plus(iv, 1)
    assert cenc.next_local_counter(iv, 0) == iv


def run_chain(iv16):
    model = engine.Engine(contexts=4)
    model.sync_next()
    content_counter = bytes.fromhex("fffffffffffffffe0000000000000000")
    if iv16:
        content_counter = bytes.fromhex("0123456789abcdeffffffffffffffffe")
    arm(model, 2, iv16, content_counter, LOCAL_COUNTER)

    maps = [[(3, 37, True)], [(0, 16), (4, 11, True)], [(1, 1), (2, 60, True)]]
    expected_content = content_counter
    expected_local = LOCAL_COUNTER
    kinds = []
    for number, sample_map in enumerate(maps):
        for entry, (clear, protected, *last) in enumerate(sample_map):
            model.write_map_entry(2, 4 * (number % 2) + entry, clear, protected, bool(last))
        total = sum(clear + protected for clear, protected, *_ in sample_map)
        data = pattern(total + total % 2, seed=number)
        layout = [(count, flag) for clear, protected, *_ in sample_map
                  for count, flag in ((clear, False), (protected, True))]

        output = model.run_sample(2, to_beats(data))
        kinds.append(model.last_kind)
        assert to_bytes(output) == reference_sample(data, layout, CONTENT_KEY, expected_content,
                                                    LOCAL_KEY, expected_local)

        protected = sum(protected for _, protected, *_ in sample_map)
        blocks = -(-protected // 16)
        if iv16:
            expected_content = counter_plus(expected_content, blocks)
        else:
            iv = (int.from_bytes(expected_content[:8], "big") + 1) & MASK64
            expected_content = iv.to_bytes(8, "big") + bytes(8)
        expected_local = counter_plus(expected_local, blocks)
        assert model.contexts[2].counters == [expected_content, expected_local]

    return kinds, expected_content


def test_chain_8_byte_iv():
    kinds, content = run_chain(iv16=False)
    assert kinds == ["cold", "warm", "warm"]
    assert content == bytes.fromhex("00000000000000010000000000000000")


def test_chain_16_byte_iv():
    kinds, content = run_chain(iv16=True)
    assert kinds == ["cold", "warm", "warm"]
    assert content == bytes.fromhex("0123456789abcdef0000000000000007")


# ------------------------------------------------------------------------
# Edit rules
# ------------------------------------------------------------------------

def test_record_fields():
    record = cenc.EditRecord(position=0x1ffff, index=0x7f, lanes=3, mask=0xff)
    assert cenc.pack_record(record) == (1 << 34) - 1
    assert cenc.pack_record((1, 0, 0, 0)) == 1 << 17
    assert cenc.pack_record((0, 1, 0, 0)) == 1 << 10
    assert cenc.pack_record((0, 0, 1, 0)) == 1 << 8
    assert cenc.unpack_record(cenc.pack_record((77, 93, 2, 0x3c))) == (77, 93, 2, 0x3c)


def test_forced_bits():
    assert cenc.edited_byte(0b10110100, 0x0f, 1) == 0b10111111
    assert cenc.edited_byte(0b10110100, 0x0f, 0) == 0b10110000
    assert cenc.edited_byte(0x5a, 0x00, 1) == 0x5a


def test_payload_bit_order():
    payload = cenc.payload_from_words([0x00000001, 0x80000000, 0, 0x00000004])
    assert cenc.payload_bit(payload, 0) == 1
    assert cenc.payload_bit(payload, 63) == 1
    assert cenc.payload_bit(payload, 98) == 1
    assert cenc.payload_bit(payload, 1) == 0


def test_lowest_record_wins():
    payload = (1 << 5)
    records = [(3, 5, 0b01, 0x0f), (3, 6, 0b11, 0xf0), (3, 5, 0b10, 0x01)]
    plaintext = 0x1234
    mask = cenc.edit_mask(records, payload, 3, plaintext)
    edited_low = cenc.edited_byte(0x34, 0x0f, 1)
    edited_high = cenc.edited_byte(0x12, 0xf0, 0)
    assert mask == ((0x12 ^ edited_high) << 8) | (0x34 ^ edited_low)
    assert plaintext ^ mask == (edited_high << 8) | edited_low
    assert cenc.edit_mask(records, payload, 4, plaintext) == 0


def test_disabled_record_is_skipped():
    records = [(3, 0, 0b00, 0xff), (3, 1, 0b01, 0x80)]
    assert cenc.edit_mask(records, 0b10, 3, 0x0000) == 0x0080


def setup_edits(model, context):
    model.write_payload_word(context, 0, 0x00000002)
    model.write_record(context, 0, 1, 1, 0b01, 0x0f)
    model.write_record(context, 1, 6, 1, 0b11, 0x81)
    model.write_record(context, 2, 6, 0, 0b10, 0xff)


def test_edits_in_engine():
    model = engine.Engine(contexts=2)
    model.sync_next()
    arm(model, 1, True, CONTENT_COUNTER, LOCAL_COUNTER)
    setup_edits(model, 1)
    model.write_map_entry(1, 0, 4, 12, True)

    # Equal keys and counters make the output the input XOR the mask
    model.commit(1, engine.LOCAL, CONTENT_KEY, CONTENT_COUNTER)
    beats = to_beats(pattern(16, seed=7))
    output = model.run_sample(1, beats)
    details = cenc.sample_detail(beats, CONTENT_KEY, CONTENT_COUNTER, CONTENT_KEY,
                                 CONTENT_COUNTER, [(4, 12, True)],
                                 model.contexts[1].records[0:4], 2)
    masks = [a ^ b for a, b in zip(output, beats)]
    assert masks == [detail.mask for detail in details]
    assert masks[1] != 0 and masks[6] != 0
    assert all(mask == 0 for number, mask in enumerate(masks) if number not in (1, 6))

    # Beat 1 is clear: the edit applies to clear bytes too
    assert masks[1] & 0xff00 == 0
    low = beats[1] & 0xff
    assert (low ^ masks[1]) & 0xff == cenc.edited_byte(low, 0x0f, 1)


def edited_run(edit_enable, domain_on):
    model = engine.Engine(contexts=2)
    model.sync_next()
    arm(model, 0, True, CONTENT_COUNTER, CONTENT_COUNTER)
    model.commit(0, engine.LOCAL, CONTENT_KEY, CONTENT_COUNTER)
    setup_edits(model, 0)
    model.write_map_entry(0, 0, 0, 16, True)
    beats = to_beats(pattern(16, seed=8))
    return beats, model.run_sample(0, beats, edit_enable=edit_enable, domain_on=domain_on)


def test_edit_enable_and_domain_off():
    beats, output = edited_run(True, True)
    assert output != beats
    assert edited_run(False, True)[1] == beats
    assert edited_run(True, False)[1] == beats


# ------------------------------------------------------------------------
# Inverse properties
# ------------------------------------------------------------------------

def test_equal_keys_return_input():
    beats = to_beats(pattern(66, seed=9))
    output = cenc.process_sample(beats, CONTENT_KEY, CONTENT_COUNTER, CONTENT_KEY,
                                 CONTENT_COUNTER, ODD_MAP)
    assert output == beats


def test_swapped_keys_undo_sample():
    beats = to_beats(pattern(66, seed=10))
    output = cenc.process_sample(beats, CONTENT_KEY, CONTENT_COUNTER, LOCAL_KEY,
                                 LOCAL_COUNTER, ODD_MAP)
    assert output != beats
    back = cenc.process_sample(output, LOCAL_KEY, LOCAL_COUNTER, CONTENT_KEY,
                               CONTENT_COUNTER, ODD_MAP)
    assert back == beats


def test_missed_beats_pass_as_received():
    beats = to_beats(pattern(32, seed=11))
    output = cenc.process_sample(beats, CONTENT_KEY, CONTENT_COUNTER, LOCAL_KEY,
                                 LOCAL_COUNTER, [(0, 32, True)], missed_beats=[3, 4])
    assert output[3:5] == beats[3:5]
    assert output[2] != beats[2]


# ------------------------------------------------------------------------
# Engine decisions and counts
# ------------------------------------------------------------------------

def test_reset_drops_first_sample():
    model = engine.Engine(contexts=2)
    beats = list(range(8))
    assert model.run_sample(0, beats) == []
    assert model.dropped_count == 8
    assert model.contexts[0].sample_count == 0
    assert model.run_sample(0, beats) == beats
    assert model.last_kind == engine.UNPROCESSED


def test_unarmed_and_unready_samples_pass():
    model = engine.Engine(contexts=2)
    model.sync_next()
    beats = to_beats(pattern(32))
    model.write_map_entry(0, 0, 0, 32, True)
    assert model.run_sample(0, beats) == beats
    assert model.contexts[0].unprocessed_count == 16
    assert model.context_status(0) & 0xf == 1

    arm(model, 0, True, CONTENT_COUNTER, LOCAL_COUNTER)
    assert model.run_sample(0, beats) == beats
    assert model.contexts[0].counters == [CONTENT_COUNTER, LOCAL_COUNTER]
    assert model.contexts[0].unprocessed_count == 32

    model.write_map_entry(0, 0, 0, 32, True)
    assert model.run_sample(0, beats) != beats
    assert model.last_kind == engine.COLD


def test_map_ready_and_parity():
    model = engine.Engine(contexts=1)
    model.sync_next()
    arm(model, 0, True, CONTENT_COUNTER, LOCAL_COUNTER)
    model.write_map_entry(0, 0, 0, 16)
    assert model.context_status(0) >> 14 & 3 == 0
    model.write_map_entry(0, 1, 0, 16)
    model.write_map_entry(0, 2, 0, 16)
    model.write_map_entry(0, 3, 0, 16)
    assert model.context_status(0) >> 14 & 3 == 1
    model.write_map_entry(0, 4, 0, 16, True)
    assert model.context_status(0) >> 14 & 3 == 3

    model.run_sample(0, to_beats(pattern(64)))
    assert model.last_kind == engine.COLD
    assert model.context_status(0) >> 14 & 3 == 2
    model.run_sample(0, to_beats(pattern(16)))
    assert model.last_kind == engine.WARM
    assert model.context_status(0) >> 14 & 3 == 0

    # Half 0 is consumed, so the third sample passes unprocessed
    beats = to_beats(pattern(64))
    assert model.run_sample(0, beats) == beats
    assert model.context_status(0) & 0xf == 3


def test_commit_makes_next_sample_cold():
    model = engine.Engine(contexts=1)
    model.sync_next()
    arm(model, 0, False, CONTENT_COUNTER, LOCAL_COUNTER)
    for number in range(3):
        model.write_map_entry(0, 4 * (number % 2), 0, 32, True)
        if number == 2:
            model.commit(0, engine.LOCAL, LOCAL_KEY, LOCAL_COUNTER)
        model.run_sample(0, to_beats(pattern(32)))
        assert model.last_kind == ["cold", "warm", "cold"][number]
    assert model.contexts[0].counters[engine.LOCAL] == counter_plus(LOCAL_COUNTER, 2)


def test_timing_refusal_writes_nothing_back():
    model = engine.Engine(contexts=1)
    model.sync_next()
    arm(model, 0, True, CONTENT_COUNTER, LOCAL_COUNTER)
    model.write_map_entry(0, 0, 0, 32, True)
    beats = to_beats(pattern(32))
    assert model.run_sample(0, beats, processed=False) == beats
    assert model.contexts[0].counters == [CONTENT_COUNTER, LOCAL_COUNTER]
    assert model.context_status(0) & 0xf == 1


def test_short_map_is_not_processed():
    model = engine.Engine(contexts=1)
    model.sync_next()
    arm(model, 0, True, CONTENT_COUNTER, LOCAL_COUNTER)
    model.write_map_entry(0, 0, 2, 12, True)
    beats = to_beats(pattern(14))
    assert model.run_sample(0, beats) == beats
    assert model.last_kind == engine.UNPROCESSED


def test_mismatch_and_missed_counts():
    model = engine.Engine(contexts=1)
    model.sync_next()
    arm(model, 0, True, CONTENT_COUNTER, LOCAL_COUNTER)
    model.write_map_entry(0, 0, 2, 60, True)
    beats = to_beats(pattern(20))
    output = model.run_sample(0, beats, missed_beats=[0, 9])
    assert model.mismatch_count == 1
    assert model.contexts[0].unprocessed_count == 2
    assert output[0] == beats[0] and output[9] == beats[9]
    assert model.contexts[0].counters[engine.LOCAL] == counter_plus(LOCAL_COUNTER, 4)


# ------------------------------------------------------------------------
# Lane schedule
# ------------------------------------------------------------------------

def lane_starts(trace):
    starts = []
    for line in trace:
        cycle, text = line.split(None, 1)
        if " starts " in text:
            starts.append((int(cycle), text.split(" starts ")[1]))
    return starts


def block_starts(trace, sequence):
    starts = {}
    for cycle, label in lane_starts(trace):
        if label.split()[1] == f"s{sequence}":
            starts[label] = cycle
    return starts


def test_cold_start_issues_four_blocks_in_cycle_1():
    pool = schedule.LanePool(4)
    pool.trace = []
    pool.add_sample(schedule.make_sample(0, range(16, 48), [(0, 64, True)]))
    sample, = pool.run()
    assert [label for cycle, label in lane_starts(pool.trace) if cycle == 17] == [
        "C s0 b0", "L s0 b0", "C s0 b1", "L s0 b1"]
    assert sample.kind == schedule.COLD
    assert not sample.missed


def test_three_lane_cold_start_order():
    pool = schedule.LanePool(3)
    pool.trace = []
    pool.add_sample(schedule.make_sample(0, range(16, 48), [(0, 64, True)]))
    pool.run()
    starts = block_starts(pool.trace, 0)
    assert [label for label, cycle in starts.items() if cycle == 17] == [
        "C s0 b0", "L s0 b0", "C s0 b1"]
    assert starts["L s0 b1"] == 28


def test_three_lane_cold_start_misses_local_block_1():
    # Local block 1 waits for the first lane to finish in cycle 12 and is
    # selectable from cycle 24, which is cycle 10 of beat 14.
    missed = schedule.cold_sample_misses(3, 16, 0)
    assert missed == list(range(8, 14))


def test_three_lane_cold_sample_figures():
    missed = schedule.cold_sample_misses(3, 400, 0)
    assert schedule.ranges(missed) == "8 to 13, 24 to 25, 32 to 35, 56 to 57"
    assert schedule.cold_budget(3, 400, limit=800) == 12


def test_cold_budget_serves_the_sample():
    budget = schedule.cold_budget(3, 64)
    assert budget is not None and budget > 0
    assert schedule.cold_sample_misses(3, 64, budget) == []
    assert schedule.cold_sample_misses(3, 64, budget - 1) != []
    assert schedule.cold_budget(4, 64) == 0


def test_short_gap_is_not_processed():
    pool = schedule.LanePool(4, armed=(0, 1))
    pool.add_sample(schedule.make_sample(1, range(16, 32), [(0, 32, True)]))
    pool.add_sample(schedule.make_sample(0, range(40, 56), [(0, 32, True)]))
    first, second = pool.run()
    assert first.kind == schedule.COLD
    assert second.kind == schedule.UNPROCESSED


def test_cold_start_aborts_refresh():
    for offset in range(1, 7):
        pool = schedule.LanePool(4, armed=(0, 9))
        pool.trace = []
        pool.add_commit(100 - offset, 9, schedule.CONTENT)
        pool.add_sample(schedule.make_sample(0, range(100, 132), [(0, 64, True)]))
        sample, = pool.run(extra_cycles=40)
        assert sample.kind == schedule.COLD
        assert not sample.missed
        assert "   101  abort R c9 C" in pool.trace
        assert pool.head_valid_from[9, schedule.CONTENT] is not None


def test_warm_successor_at_full_rate():
    samples, _ = schedule.back_to_back(4, 64)
    assert all(sample.kind == schedule.WARM for sample in samples)
    assert not schedule.sample_failures(samples)
    assert schedule.protected_rate(samples) == 1000

    samples, _ = schedule.back_to_back(3, 64, lead_clear=12)
    assert not schedule.sample_failures(samples)
    assert schedule.protected_rate(samples) == 1000


def test_review_lengths_at_four_lanes():
    assert schedule.failing_lengths(4, 1000, 0, schedule.REVIEW_LENGTHS) == [25]


def test_successor_gets_block_0_ahead_and_block_1_from_cycle_3():
    samples, trace = schedule.back_to_back(4, 64, warm_count=3, trace=True)
    for sample in samples:
        starts = block_starts(trace, sample.sequence)
        for key in "CL":
            assert starts[f"{key} s{sample.sequence} b0"] < sample.first_cycle
            assert starts[f"{key} s{sample.sequence} b1"] >= sample.first_cycle + 3


def test_short_successor_gets_no_block_1():
    pool = schedule.LanePool(4)
    pool.trace = []
    pool.add_sample(schedule.make_sample(0, range(16, 48), [(0, 64, True)]))
    pool.add_sample(schedule.make_sample(0, range(48, 56), [(0, 16, True)]))
    first, second = pool.run(extra_cycles=40)
    assert second.kind == schedule.WARM
    assert not second.missed
    assert sorted(block_starts(pool.trace, 1)) == ["C s1 b0", "L s1 b0"]


def refresh_starts(trace, context):
    return [cycle for cycle, label in lane_starts(trace) if label.startswith(f"R c{context} ")]


def test_refresh_of_latest_context_waits_for_idle_cycle():
    pool = schedule.LanePool(4, armed=(0, 9))
    pool.trace = []
    pool.add_commit(30, 9, schedule.CONTENT)
    sample = schedule.make_sample(0, range(16, 80), [(0, 128, True)])
    pool.add_sample(sample)
    pool.run(extra_cycles=40)

    # Context 9 is not the latest, so its refresh goes while beats arrive
    assert refresh_starts(pool.trace, 9)[0] < sample.last_cycle
    assert refresh_starts(pool.trace, 0) == [sample.last_cycle + 3, sample.last_cycle + 14]


def test_refresh_of_latest_context_uses_gaps_between_beats():
    pool = schedule.LanePool(4)
    pool.trace = []
    cycles = schedule.arrival_cycles(64, 400, 16)
    pool.add_sample(schedule.make_sample(0, cycles, [(0, 128, True)]))
    sample, = pool.run(extra_cycles=40)
    starts = refresh_starts(pool.trace, 0)
    assert starts[0] < sample.last_cycle
    assert not {start - 1 for start in starts} & set(sample.cycles)
    assert not {start - 2 for start in starts} & set(sample.cycles)
    assert not sample.missed


def test_refresh_hold_back_needs_two_idle_cycles():
    # Beats every other cycle leave no two idle cycles in a row, so the
    # refresh of the latest context waits for the end of the sample, and
    # its lanes stay with the stream.
    pool = schedule.LanePool(2)
    pool.trace = []
    cycles = schedule.arrival_cycles(64, 500, 16)
    pool.add_sample(schedule.make_sample(0, cycles, [(0, 128, True)]))
    sample, = pool.run(extra_cycles=40)
    assert refresh_starts(pool.trace, 0)[0] == sample.last_cycle + 3
    assert not sample.missed


def test_no_block_past_tlast():
    # The map runs 125 blocks past the 32-beat sample, and no block of it
    # starts after cycle 2 of its last beat.
    for lanes in (2, 3, 4):
        pool = schedule.LanePool(lanes)
        pool.trace = []
        pool.add_sample(schedule.make_sample(0, range(16, 48), [(10, 2000, True)]))
        pool.add_sample(schedule.make_sample(0, range(348, 476), [(6, 250, True)]))
        first, second = pool.run(extra_cycles=40)
        starts = block_starts(pool.trace, 0)
        assert max(starts.values()) <= first.last_cycle + 2
        assert len(starts) < 2 * first.blocks
        assert second.kind == schedule.WARM


def test_warm_start_aborts_refresh():
    # A commit to context 9 lands in the idle gap, and its refresh would
    # hold a lane into the warm sample, whose block 1 would then be late.
    pool = schedule.LanePool(2, armed=(0, 9))
    pool.trace = []
    first = schedule.arrival_cycles(16, 705, 16)
    second = schedule.arrival_cycles(40, 705, first[-1] + 61)
    pool.add_sample(schedule.make_sample(0, first, [(9, 23, True)]))
    pool.add_commit(second[0] - 2, 9, schedule.CONTENT)
    pool.add_sample(schedule.make_sample(0, second, [(0, 80, True)]))
    _, sample = pool.run(extra_cycles=40)
    assert sample.kind == schedule.WARM
    assert f"{second[0] + 1:6d}  abort R c9 C" in pool.trace
    assert not sample.missed
    assert pool.head_valid_from[9, schedule.CONTENT] is not None


def stream_run(pool, groups, length, rate=705, gap=16):
    start = 16
    beat = 0
    previous = None
    for context, count in groups:
        for number in range(count):
            if previous is not None and context != previous:
                start = pool.samples[-1].last_cycle + 1 + gap
                beat = 0
            cycles = schedule.arrival_cycles(length, rate, start, beat)
            beat += length
            lead = 6 if number == 0 else 0
            pool.add_sample(schedule.make_sample(context, cycles, schedule.protected_map(length, lead)))
            previous = context
    return pool.run(extra_cycles=200)


def test_stuck_context_recovers_cold():
    # Context 0's heads are still owed when it returns after context 1, so
    # s3 passes unprocessed. s4 follows back to back and starts cold, since
    # no processed beat came in the 16 cycles before it; from s5 on the
    # context is warm again.
    pool = schedule.LanePool(2, armed=(0, 1))
    samples = stream_run(pool, [(0, 2), (1, 1), (0, 6)], 213)
    kinds = [sample.kind for sample in samples]
    assert kinds[:4] == [schedule.COLD, schedule.WARM, schedule.COLD, schedule.UNPROCESSED]
    assert kinds[4] == schedule.COLD
    assert kinds[5:] == [schedule.WARM] * 4
    assert not any(sample.missed for sample in samples[5:])


def test_cold_start_counts_only_processed_beats():
    # s1 follows a processed sample after 7 idle cycles and is not
    # processed. s2 starts back to back after it: 15 cycles without a
    # processed beat are too few, 16 are enough.
    for length, expected in ((8, schedule.UNPROCESSED), (9, schedule.COLD)):
        pool = schedule.LanePool(2, armed=(0, 1))
        first = schedule.make_sample(1, range(16, 48), [(6, 58, True)])
        second = schedule.make_sample(0, range(55, 55 + length), [(0, 2 * length, True)])
        third = schedule.make_sample(0, range(55 + length, 87 + length), [(6, 58, True)])
        for sample in (first, second, third):
            pool.add_sample(sample)
        pool.run(extra_cycles=40)
        assert first.kind == schedule.COLD
        assert second.kind == schedule.UNPROCESSED
        assert pool.processed_gap(third) == length + 7
        assert third.kind == expected


def test_no_refresh_starts_in_cycles_1_to_3():
    # Commits to context 1 during context 0's stream at 705; no refresh
    # starts in cycles 1 to 3 of a sample, and no warm beat is missed.
    for commit in range(20, 420, 7):
        pool = schedule.LanePool(2, armed=(0,))
        pool.trace = []
        for number in range(4):
            cycles = schedule.arrival_cycles(256, 705, 16, number * 256)
            pool.add_sample(schedule.make_sample(0, cycles, schedule.protected_map(256, 6 if number == 0 else 0)))
        pool.add_commit(commit, 1, schedule.CONTENT)
        pool.add_commit(commit, 1, schedule.LOCAL)
        samples = pool.run(extra_cycles=100)
        starts = [cycle for cycle, label in lane_starts(pool.trace) if label.startswith("R ")]
        for sample in samples:
            assert not [cycle for cycle in starts if 0 < cycle - sample.first_cycle <= 3]
        assert not any(sample.missed for sample in samples[1:])


def test_refresh_after_unprocessed_sample_is_not_held():
    # The latest sample of context 0 is not processed, so the refresh of
    # its heads starts while its beats still arrive.
    pool = schedule.LanePool(2, armed=(1,))
    pool.trace = []
    pool.add_commit(40, 0, schedule.CONTENT)
    cycles = schedule.arrival_cycles(128, 705, 16)
    sample = schedule.make_sample(0, cycles, [(0, 256, True)])
    pool.add_sample(sample)
    pool.run(extra_cycles=40)
    assert sample.kind == schedule.UNPROCESSED
    assert refresh_starts(pool.trace, 0)[0] < sample.last_cycle


def test_alternating_contexts_need_a_longer_gap():
    # With 16 idle cycles the returning context's heads are still owed at
    # 705; the gap of the source contract serves every sample.
    lengths = [96, 213, 256]
    assert schedule.alternating_failures(2, 705, 6, 16, lengths) == lengths
    assert schedule.alternating_failures(2, 705, 6, 39, range(8, 401)) == []


def test_bursts_miss_beats():
    # Evenly spread beats are served at 705, bursts of 7 beats are not
    assert schedule.burst_misses(2, 96, 1, 705, 6) == 0
    assert schedule.burst_misses(2, 96, 7, 705, 6) > 0


def window_arrivals(count, seed, rate=705, window=64):
    # Random arrivals with at most floor(W * rate / 1000) + 1 beats in any
    # W consecutive cycles, W up to the window
    chance = random.Random(seed)
    cycles = []
    cycle = 16
    while len(cycles) < count:
        allowed = True
        for width in range(1, window + 1):
            inside = sum(1 for earlier in cycles[-width:] if earlier > cycle - width)
            if inside + 1 > width * rate // 1000 + 1:
                allowed = False
                break
        if allowed and chance.random() < 0.95:
            cycles.append(cycle)
        cycle += 1
    return cycles


def test_spacing_rule_is_served():
    for seed in range(3):
        cycles = window_arrivals(256 * 6, seed)
        pool = schedule.LanePool(2)
        for number in range(6):
            lead = 6 if number == 0 else 0
            pool.add_sample(schedule.make_sample(0, cycles[256 * number:256 * (number + 1)],
                                                 schedule.protected_map(256, lead)))
        samples = pool.run()
        assert all(sample.kind == schedule.WARM and not sample.missed for sample in samples[1:])


def test_short_map_beats_hold_off_a_cold_start():
    # s1's map is too short, but its start was taken in cycle 1, so its
    # beats count as processed and s2, back to back, is not cold.
    pool = schedule.LanePool(2, armed=(0, 1))
    first = schedule.make_sample(1, range(16, 48), [(6, 58, True)])
    short = schedule.make_sample(0, range(88, 96), [(2, 12, True)])
    after = schedule.make_sample(0, range(96, 128), [(6, 58, True)])
    for sample in (first, short, after):
        pool.add_sample(sample)
    pool.run(extra_cycles=40)
    assert short.kind == schedule.UNPROCESSED and short.taken
    assert after.kind == schedule.UNPROCESSED


# ------------------------------------------------------------------------
# Vector generator: starts close to the previous start
# ------------------------------------------------------------------------

sys.path.insert(0, str(ROOT / "tb"))
import gen_vectors  # noqa: E402


def close_starts_program():
    program = gen_vectors.Program("close_starts", gen_vectors.Contract(2), 16, 100000)
    program.preamble(edits=False)
    return program


def test_close_starts_kinds():
    program = close_starts_program()
    gen_vectors.close_starts(program, (62, 63))
    program.end()
    first = [record for record in program.samples if record["context"] == 62]
    kinds = [sorted({alt.get("kind", "unprocessed") for alt in record["alts"]}) for record in first]
    assert kinds == [["unprocessed"], ["unprocessed"], ["cold"]]
    assert [record["gap"] for record in first] == [0, 0, 0]


def test_close_starts_refuses_a_used_context():
    program = close_starts_program()
    program.arm(63)
    try:
        gen_vectors.close_starts(program, (62, 63))
    except ValueError as error:
        assert "needs context 63 unused" in str(error)
    else:
        raise AssertionError("close_starts took a used context")


def test_close_starts_fails_without_valid_heads(monkeypatch):
    # without the head poll the generator does not know the heads valid,
    # so the start at 8 cycles is not cold and the kinds check must stop it
    arm = gen_vectors.Program.arm
    monkeypatch.setattr(gen_vectors.Program, "arm",
                        lambda self, context, **options: arm(self, context, **{**options, "poll": False}))
    program = close_starts_program()
    try:
        gen_vectors.close_starts(program, (62, 63))
    except ValueError as error:
        assert "a start 8 cycles after the one before" in str(error)
    else:
        raise AssertionError("close_starts passed a start at 8 cycles that is not cold")


def test_close_starts_fails_on_idle_cycles(monkeypatch):
    # beats two cycles apart put an idle cycle before the sample
    monkeypatch.setattr(gen_vectors.Program, "slot", lambda self, number: 2 * number)
    program = close_starts_program()
    try:
        gen_vectors.close_starts(program, (62, 63))
    except ValueError as error:
        assert "idle cycles before the sample" in str(error)
    else:
        raise AssertionError("close_starts passed idle cycles before the sample")
