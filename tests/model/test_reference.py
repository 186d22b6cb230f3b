"""Reference model scenarios"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.reference import (  # noqa: E402
    CONTROL,
    CORE_RESET,
    COUNTER_ADDRESS,
    DATA_ARM,
    ERROR_LOG0,
    FILL,
    HIT,
    ID,
    INJECT_CHECK,
    INJECT_CONTROL,
    INJECT_DATA_HI,
    INJECT_DATA_LO,
    INJECT_TAG,
    INVALIDATE,
    LINE_PENDING,
    LINK_RESET,
    MBIST_RESULT,
    MBIST_START,
    MISS_FILL,
    MISS_NO_FILL,
    NO_USABLE_WAY,
    READ,
    RETIRE_ENABLE,
    RETIRE_LOG,
    RETIRE_THRESHOLD,
    SCRUB_ENABLE,
    STATUS,
    TABLE_FULL,
    TAG_ARM,
    UNCORRECTABLE_WORD,
    WRITE,
    ReferenceModel,
    Response,
    Unpredictable,
)


def word_address(tag, set_index, word=0):
    return tag << 10 | set_index << 2 | word


def line_address(tag, set_index):
    return tag << 8 | set_index


def line_words(seed):
    return [(seed << 8 | word) * 0x0101010101010101 & (1 << 64) - 1 for word in range(4)]


def install(model, tag, set_index, seed=None):
    """Miss, then fill the line; return the way it went to."""
    response = model.read(word_address(tag, set_index))
    assert response.kind == MISS_FILL, response
    model.fill(line_address(tag, set_index), line_words(tag if seed is None else seed))
    return response.way


def stored(model, tag, set_index, word=0):
    response = model.read(word_address(tag, set_index, word))
    assert response.kind == HIT, response
    return response.data


def inject_data(model, pattern_low, check=0):
    model.register_write(INJECT_DATA_LO, pattern_low)
    model.register_write(INJECT_DATA_HI, 0)
    model.register_write(INJECT_CHECK, check)
    model.register_write(INJECT_CONTROL, DATA_ARM)


def inject_tag(model, pattern, copy):
    """Arm a tag injection, keeping an armed data injection."""
    data_arm = model.register_read(INJECT_CONTROL) & DATA_ARM
    model.register_write(INJECT_TAG, pattern)
    model.register_write(INJECT_CONTROL, data_arm | TAG_ARM | copy << 2)


def upset(model, tag, set_index, word):
    """Rewrite a word with one bad bit."""
    inject_data(model, 0x1)
    model.write(word_address(tag, set_index, word), 0x5A)


def fail(model, tag, set_index, word):
    """Read a word that holds one bad bit."""
    assert model.read(word_address(tag, set_index, word)).corrected


# Normal operation

def test_miss_fill_then_hit():
    model = ReferenceModel()
    response = model.read(word_address(5, 3, 2))
    assert response == Response(MISS_FILL, word_address(5, 3, 2), way=0)
    model.fill(line_address(5, 3), line_words(7))
    assert stored(model, 5, 3, 2) == line_words(7)[2]
    assert model.counter("READS") == 2
    assert model.counter("READ_HITS") == 1
    assert model.counter("FILLS") == 1


def test_write_merges_enabled_bytes():
    model = ReferenceModel()
    install(model, 1, 0)
    before = stored(model, 1, 0, 1)
    model.write(word_address(1, 0, 1), 0xAAAAAAAAAAAAAAAA, mask=0x0F)
    expected = before & 0xFFFFFFFF00000000 | 0x00000000AAAAAAAA
    assert stored(model, 1, 0, 1) == expected
    model.write(word_address(1, 0, 1), 0x5555555555555555, mask=0x00)
    assert stored(model, 1, 0, 1) == expected
    assert model.counter("WRITES") == 2
    assert model.counter("WRITE_HITS") == 2


def test_write_miss_leaves_array():
    model = ReferenceModel()
    model.write(word_address(9, 9), 123)
    assert model.read(word_address(9, 9)).kind == MISS_FILL
    assert model.counter("WRITE_HITS") == 0


def test_invalidate_drops_line():
    model = ReferenceModel()
    install(model, 2, 4)
    model.invalidate(line_address(2, 4))
    assert model.read(word_address(2, 4)).kind == MISS_FILL
    model.invalidate(line_address(3, 4))
    assert model.counter("INVALIDATES") == 2


def test_victim_lowest_invalid_then_round_robin():
    model = ReferenceModel()
    assert [install(model, tag, 0) for tag in range(4)] == [0, 1, 2, 3]
    assert install(model, 4, 0) == 0
    assert install(model, 5, 0) == 1

    # The pointer is shared by every set
    assert [install(model, tag, 1) for tag in range(4)] == [0, 1, 2, 3]
    assert install(model, 4, 1) == 2
    model.invalidate(line_address(1, 1))
    assert install(model, 9, 1) == 1


def test_message_flits():
    model = ReferenceModel()
    address = word_address(0x1234, 0x56, 3)
    response = model.message([READ << 28 | address])
    assert response.flits() == [MISS_FILL << 28 | address]
    words = line_words(3)
    flits = [FILL << 28 | address >> 2]
    for word in words:
        flits += [word & 0xFFFFFFFF, word >> 32]
    model.message(flits)
    model.message([WRITE << 28 | address, 0xF0, 0x11111111, 0x22222222])
    value = words[3] & 0x00000000FFFFFFFF | 0x2222222200000000
    assert model.message([READ << 28 | address]).flits() == [HIT << 28 | address, value & 0xFFFFFFFF, value >> 32]
    model.message([INVALIDATE << 28 | address >> 2])
    assert model.message([0x7 << 28]) is None
    assert model.counter("PROTOCOL_ERRORS") == 1
    assert model.read(address).kind == MISS_FILL


# Collision table, in request order

def test_read_after_write_same_word():
    model = ReferenceModel()
    install(model, 1, 1)
    model.write(word_address(1, 1, 2), 0x0123456789ABCDEF)
    assert stored(model, 1, 1, 2) == 0x0123456789ABCDEF


def test_write_after_write_same_word():
    model = ReferenceModel()
    install(model, 1, 1)
    model.write(word_address(1, 1, 0), 0x00000000000000AA, mask=0x01)
    model.write(word_address(1, 1, 0), 0x000000000000BB00, mask=0x02)
    assert stored(model, 1, 1, 0) & 0xFFFF == 0xBBAA


def test_read_after_invalidate():
    model = ReferenceModel()
    install(model, 6, 2)
    model.invalidate(line_address(6, 2))
    assert model.read(word_address(6, 2, 3)).kind == MISS_FILL


def test_read_of_pending_line():
    model = ReferenceModel()
    model.read(word_address(3, 3))
    response = model.read(word_address(3, 3, 1))
    assert response == Response(MISS_NO_FILL, word_address(3, 3, 1), reason=LINE_PENDING)


def test_write_to_pending_line_drops_fill():
    model = ReferenceModel()
    model.read(word_address(3, 3))
    model.write(word_address(3, 3, 1), 42)
    assert model.pending(line_address(3, 3)) == (0, True)
    model.fill(line_address(3, 3), line_words(1))
    assert model.counter("FILLS_DROPPED") == 1
    assert model.counter("FILLS") == 0
    assert model.pending(line_address(3, 3)) is None
    assert model.read(word_address(3, 3)).kind == MISS_FILL


def test_invalidate_of_pending_line_drops_fill():
    model = ReferenceModel()
    model.read(word_address(4, 3))
    model.invalidate(line_address(4, 3))
    model.fill(line_address(4, 3), line_words(1))
    assert model.counter("FILLS_DROPPED") == 1
    assert model.way_of(line_address(4, 3)) is None


def test_fill_behind_write_to_its_victim_way():
    model = ReferenceModel()
    for tag in range(4):
        install(model, tag, 8)
    miss = model.read(word_address(10, 8))
    victim_tag = miss.way
    model.write(word_address(victim_tag, 8, 1), 0xFFFF)
    assert stored(model, victim_tag, 8, 1) == 0xFFFF
    model.fill(line_address(10, 8), line_words(10))
    assert model.way_of(line_address(10, 8)) == miss.way
    assert model.way_of(line_address(victim_tag, 8)) is None
    assert stored(model, 10, 8, 1) == line_words(10)[1]


def test_fill_with_no_entry():
    model = ReferenceModel()
    model.fill(line_address(1, 1), line_words(1))
    assert model.counter("FILLS_DROPPED") == 1
    assert model.read(word_address(1, 1)).kind == MISS_FILL


def test_table_full():
    model = ReferenceModel()
    for set_index in range(8):
        assert model.read(word_address(1, set_index)).kind == MISS_FILL
    response = model.read(word_address(1, 9))
    assert response.reason == TABLE_FULL
    assert model.register_read(STATUS) >> 8 & 0xF == 8

    # A pending line outranks a full table
    assert model.read(word_address(1, 0)).reason == LINE_PENDING


def test_miss_reason_order():
    model = ReferenceModel()
    assert [model.read(word_address(tag, 5)).way for tag in range(4)] == [0, 1, 2, 3]

    # Pending line before no usable way
    assert model.read(word_address(2, 5, 1)).reason == LINE_PENDING
    assert model.read(word_address(4, 5)).reason == NO_USABLE_WAY

    # Full table before no usable way, pending line before both
    for set_index in range(4):
        assert model.read(word_address(1, set_index)).kind == MISS_FILL
    assert model.read(word_address(4, 5)).reason == TABLE_FULL
    assert model.read(word_address(2, 5, 3)).reason == LINE_PENDING


def test_no_usable_way_when_all_reserved():
    model = ReferenceModel()
    ways = [model.read(word_address(tag, 5)).way for tag in range(4)]
    assert ways == [0, 1, 2, 3]
    assert model.read(word_address(4, 5)).reason == NO_USABLE_WAY


def test_reserved_way_not_chosen_until_fill_lands_or_drops():
    model = ReferenceModel()
    for tag in range(4):
        install(model, tag, 6)
    first = model.read(word_address(10, 6)).way
    second = model.read(word_address(11, 6)).way
    assert first != second
    model.write(word_address(10, 6), 1)
    model.fill(line_address(10, 6), line_words(10))
    third = model.read(word_address(12, 6)).way
    assert third != second


def test_way_retired_while_fill_pending():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 1)
    install(model, 1, 7)
    for tag in (2, 3, 4):
        install(model, tag, 7)
    miss = model.read(word_address(9, 7))
    assert miss.way == 0
    inject_data(model, 0x1)
    model.write(word_address(1, 7), 5)
    model.read(word_address(1, 7))
    assert model.pending(line_address(9, 7)) == (0, True)
    model.fill(line_address(9, 7), line_words(9))
    assert model.counter("FILLS_DROPPED") == 1
    assert model.way_of(line_address(9, 7)) is None


def test_scrub_write_back_then_host_write():
    model = ReferenceModel()
    install(model, 1, 0)
    inject_data(model, 0x3)
    model.write(word_address(1, 0, 0), 0x77)
    assert model.scrub(1) == 1
    assert model.counter("CORRECTED") == 1
    model.write(word_address(1, 0, 0), 0x88)
    assert stored(model, 1, 0, 0) == 0x88
    assert model.register_read(ERROR_LOG0) >> 30 & 0x3 == 0x3


def test_tag_copy_outvoted_until_scrubbed():
    model = ReferenceModel()
    model.register_write(INJECT_TAG, 0x0001)
    model.register_write(INJECT_CONTROL, TAG_ARM | 2 << 2)
    install(model, 1, 0)
    assert stored(model, 1, 0) == line_words(1)[0]
    assert model.counter("TAG_REPAIRS") == 1
    assert model.register_read(ERROR_LOG0) >> 28 & 0x3 == 3
    model.scrub(1)
    assert model.counter("TAG_REPAIRS") == 2
    stored(model, 1, 0)
    assert model.counter("TAG_REPAIRS") == 2


def test_tag_write_repairs_outvoted_copy():
    model = ReferenceModel()
    inject_tag(model, 0x4000, 0)
    install(model, 1, 0)
    model.invalidate(line_address(1, 0))
    assert model.counter("TAG_REPAIRS") == 1
    model.read(word_address(1, 0))
    assert model.counter("TAG_REPAIRS") == 1


def test_invalidate_keeps_outvoted_tag_bits():
    model = ReferenceModel()
    inject_tag(model, 0x0001, 1)
    assert install(model, 1, 0) == 0
    stored(model, 1, 0)
    assert model.counter("TAG_REPAIRS") == 1

    # The invalidate writes the valid bit alone
    model.invalidate(line_address(1, 0))
    assert model.counter("TAG_REPAIRS") == 2
    assert model.read(word_address(1, 0)).way == 0
    assert model.counter("TAG_REPAIRS") == 3

    # The fill writes the whole field
    model.fill(line_address(1, 0), line_words(1))
    assert stored(model, 1, 0) == line_words(1)[0]
    assert model.counter("TAG_REPAIRS") == 3


def test_uncorrectable_word_keeps_outvoted_tag_bits():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 0)
    inject_data(model, 0x7)
    inject_tag(model, 0x0002, 0)
    install(model, 1, 0)
    assert model.read(word_address(1, 0)).reason == UNCORRECTABLE_WORD
    assert model.counter("TAG_REPAIRS") == 1
    assert model.register_read(ERROR_LOG0) >> 28 & 0x3 == 3
    assert model.register_read(ERROR_LOG0 + 1) >> 28 & 0x3 == 2

    # A write miss votes the set, and the scrubber rewrites the row
    model.write(word_address(2, 0), 1)
    assert model.counter("TAG_REPAIRS") == 2
    assert model.scrub(1) == 1
    assert model.counter("TAG_REPAIRS") == 3
    model.write(word_address(2, 0), 1)
    assert model.counter("TAG_REPAIRS") == 3


def test_retirement_keeps_outvoted_tag_bits():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 1)
    inject_data(model, 0x1)
    inject_tag(model, 0x0004, 2)
    install(model, 1, 0)
    fail(model, 1, 0, 0)
    assert model.counter("WAYS_RETIRED") == 1
    assert model.counter("TAG_REPAIRS") == 1

    # No fill reaches the retired way, so its copy stays until the scrubber
    assert install(model, 2, 0) == 1
    assert model.counter("TAG_REPAIRS") == 2
    stored(model, 2, 0)
    assert model.counter("TAG_REPAIRS") == 3
    assert model.register_read(ERROR_LOG0) >> 24 & 0x3 == 0
    model.scrub(1)
    assert model.counter("TAG_REPAIRS") == 4
    stored(model, 2, 0)
    assert model.counter("TAG_REPAIRS") == 4


def test_scrubber_skips_pending_set():
    model = ReferenceModel()
    install(model, 1, 0)
    inject_data(model, 0x1)
    model.write(word_address(1, 0, 0), 9)
    model.read(word_address(2, 0))
    model.scrub(4)
    assert model.counter("CORRECTED") == 0
    model.fill(line_address(2, 0), line_words(2))
    model.scrub(4096)
    assert model.counter("CORRECTED") == 1


def test_scrub_pass_count():
    model = ReferenceModel(scrub_lanes=2)
    assert model.register_read(ID) == 0xC0FA0021
    assert model.scrub(2048) == 2048
    assert model.counter("SCRUB_PASSES") == 1


def test_scrub_disabled():
    model = ReferenceModel()
    model.register_write(CONTROL, RETIRE_ENABLE)
    assert model.scrub(10) == 0


# Errors

def test_injected_weights():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 0)
    install(model, 1, 2)
    for pattern, check, corrected in ((0x1, 0, True), (0x1, 0x4000, True)):
        inject_data(model, pattern, check)
        model.write(word_address(1, 2), 0x10)
        response = model.read(word_address(1, 2))
        assert response.kind == HIT and response.corrected == corrected and response.data == 0x10
        assert response.flits()[0] >> 24 & 1 == 1
    inject_data(model, 0x7)
    model.write(word_address(1, 2), 0x10)
    response = model.read(word_address(1, 2))
    assert response.reason == UNCORRECTABLE_WORD
    assert model.counter("UNCORRECTABLE") == 1
    assert model.read(word_address(1, 2)).kind == MISS_FILL


def test_weight_four_is_unpredictable():
    model = ReferenceModel()
    install(model, 1, 2)
    inject_data(model, 0xF)
    model.write(word_address(1, 2), 0x10)
    try:
        model.read(word_address(1, 2))
    except Unpredictable:
        return
    raise AssertionError("a weight-four word must not be predicted")


def test_injection_on_fill_word_zero_only():
    model = ReferenceModel()
    inject_data(model, 0x1)
    install(model, 3, 3)
    assert model.register_read(INJECT_CONTROL) & DATA_ARM == 0
    assert model.read(word_address(3, 3, 0)).corrected
    assert not model.read(word_address(3, 3, 1)).corrected


def test_write_to_uncorrectable_word_invalidates():
    model = ReferenceModel()
    install(model, 1, 2)
    inject_data(model, 0x7)
    model.write(word_address(1, 2, 1), 0x10)
    model.write(word_address(1, 2, 1), 0x20)
    assert model.counter("WRITE_HITS") == 1
    assert model.counter("UNCORRECTABLE") == 1
    assert model.read(word_address(1, 2, 0)).kind == MISS_FILL


def test_retirement_threshold():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 2)
    way = install(model, 1, 4)
    upset(model, 1, 4, 0)
    fail(model, 1, 4, 0)
    assert model.counter("WAYS_RETIRED") == 0
    upset(model, 1, 4, 1)
    fail(model, 1, 4, 1)
    assert model.counter("WAYS_RETIRED") == 1
    assert model.register_read(RETIRE_LOG) == 1 << 31 | way << 24 | 4
    assert [install(model, tag, 4) for tag in (1, 5, 6)] == [1, 2, 3]
    assert model.read(word_address(8, 4)).way == 1


def test_repeated_failure_counts_once():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 2)
    install(model, 1, 0)
    upset(model, 1, 0, 0)
    fail(model, 1, 0, 0)
    fail(model, 1, 0, 0)
    assert model.counter("WAYS_RETIRED") == 0

    # The scrub lookup reads the same upset before its write-back
    assert model.scrub(1) == 1
    assert model.counter("CORRECTED") == 3
    assert model.counter("WAYS_RETIRED") == 0


def test_failure_of_another_word_counts():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 3)
    install(model, 1, 4)
    upset(model, 1, 4, 0)
    upset(model, 1, 4, 1)
    fail(model, 1, 4, 0)
    fail(model, 1, 4, 0)
    fail(model, 1, 4, 1)
    assert model.counter("WAYS_RETIRED") == 0

    # Word 0 has failed before, so only a third word retires the way
    fail(model, 1, 4, 0)
    assert model.counter("WAYS_RETIRED") == 0
    upset(model, 1, 4, 2)
    fail(model, 1, 4, 2)
    assert model.counter("WAYS_RETIRED") == 1


def test_failure_counts_again_after_rewrite():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 2)

    # Host write: its own old word fails first, then the write-back rewrites it
    install(model, 1, 4)
    upset(model, 1, 4, 0)
    fail(model, 1, 4, 0)
    fail(model, 1, 4, 0)
    upset(model, 1, 4, 0)
    assert model.counter("CORRECTED") == 3
    assert model.counter("WAYS_RETIRED") == 0
    fail(model, 1, 4, 0)
    assert model.counter("WAYS_RETIRED") == 1

    # Fill: an invalidate leaves the word, the next fill rewrites it
    inject_data(model, 0x1)
    assert install(model, 1, 5) == 0
    fail(model, 1, 5, 0)
    fail(model, 1, 5, 0)
    model.invalidate(line_address(1, 5))
    inject_data(model, 0x1)
    assert install(model, 1, 5) == 0
    assert model.counter("WAYS_RETIRED") == 1
    fail(model, 1, 5, 0)
    assert model.counter("WAYS_RETIRED") == 2
    assert model.register_read(RETIRE_LOG) == 1 << 31 | 0 << 24 | 5


def test_uncounted_failure_moves_place_to_front():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 2)
    for tag in range(4):
        assert install(model, tag, 1) == tag
        upset(model, tag, 1, 0)
        fail(model, tag, 1, 0)

    # Way 0 goes to the front, so the new place drops way 1
    fail(model, 0, 1, 0)
    install(model, 1, 2)
    upset(model, 1, 2, 0)
    fail(model, 1, 2, 0)
    upset(model, 0, 1, 1)
    fail(model, 0, 1, 1)
    assert model.counter("WAYS_RETIRED") == 1
    assert model.register_read(RETIRE_LOG) == 1 << 31 | 0 << 24 | 1
    upset(model, 1, 1, 1)
    fail(model, 1, 1, 1)
    assert model.counter("WAYS_RETIRED") == 1


def test_new_place_takes_freed_entry():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 2)
    for tag in range(4):
        install(model, tag, 1)
        upset(model, tag, 1, 0)
        fail(model, tag, 1, 0)
    upset(model, 3, 1, 1)
    fail(model, 3, 1, 1)
    assert model.counter("WAYS_RETIRED") == 1

    # The new place fills the freed entry and the oldest place stays
    install(model, 1, 2)
    upset(model, 1, 2, 0)
    fail(model, 1, 2, 0)
    upset(model, 0, 1, 1)
    fail(model, 0, 1, 1)
    assert model.counter("WAYS_RETIRED") == 2
    assert model.register_read(RETIRE_LOG) == 1 << 31 | 0 << 24 | 1


def test_two_lane_failures_retire_newest_first():
    model = ReferenceModel(scrub_lanes=2)
    model.register_write(RETIRE_THRESHOLD, 1)
    for tag in range(2):
        install(model, tag, 0)
        upset(model, tag, 0, 0)

    # Both lanes are placed first, then lane 1's newer place retires
    assert model.scrub(1) == 1
    assert model.counter("WAYS_RETIRED") == 2
    assert model.register_read(RETIRE_LOG) == 1 << 31 | 0 << 24 | 0
    assert model.register_read(ERROR_LOG0) >> 24 & 0x3 == 1


def test_retirement_off():
    for control, threshold in ((SCRUB_ENABLE, 1), (SCRUB_ENABLE | RETIRE_ENABLE, 0)):
        model = ReferenceModel()
        model.register_write(CONTROL, control)
        model.register_write(RETIRE_THRESHOLD, threshold)
        install(model, 1, 4)
        for _ in range(3):
            inject_data(model, 0x1)
            model.write(word_address(1, 4), 3)
            model.read(word_address(1, 4))
        assert model.counter("WAYS_RETIRED") == 0


def test_all_ways_retired():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 1)
    for tag in range(4):
        install(model, tag, 7)
        inject_data(model, 0x1)
        model.write(word_address(tag, 7), 1)
        model.read(word_address(tag, 7))
    assert model.counter("WAYS_RETIRED") == 4
    assert model.read(word_address(9, 7)).reason == NO_USABLE_WAY
    assert model.register_read(STATUS) >> 8 & 0xF == 0


def test_error_log_order_and_fields():
    model = ReferenceModel()
    install(model, 1, 5)
    inject_data(model, 0x1)
    model.write(word_address(1, 5, 2), 1)
    model.read(word_address(1, 5, 2))
    inject_data(model, 0x7)
    model.write(word_address(1, 5, 3), 1)
    model.read(word_address(1, 5, 3))
    newest = model.register_read(ERROR_LOG0)
    older = model.register_read(ERROR_LOG0 + 1)
    assert newest == 1 << 31 | 2 << 28 | 0 << 24 | (5 * 4 + 3)
    assert older == 1 << 31 | 1 << 28 | 0 << 24 | (5 * 4 + 2)
    assert model.register_read(ERROR_LOG0 + 2) == 0


# Registers

def test_register_reset_values():
    model = ReferenceModel()
    assert model.register_read(ID) == 0xC0FA0011
    assert model.register_read(CONTROL) == 0x18
    assert model.register_read(RETIRE_THRESHOLD) == 4
    assert model.register_read(0x0B) == 0
    model.register_write(0x0B, 5)
    assert model.register_read(0x0B) == 0


def test_counters_saturate_and_clear():
    model = ReferenceModel()
    for _ in range(0x10005):
        model.invalidate(line_address(1, 1))
    assert model.register_read(COUNTER_ADDRESS["INVALIDATES"]) == 0xFFFF
    model.register_write(COUNTER_ADDRESS["INVALIDATES"], 0x1234)
    assert model.register_read(COUNTER_ADDRESS["INVALIDATES"]) == 0


# Resets and MBIST

def test_core_reset_clears_cache_and_keeps_counters():
    model = ReferenceModel()
    install(model, 1, 1)
    model.read(word_address(2, 1))
    model.register_write(CONTROL, 0x18 | CORE_RESET)
    assert model.register_read(STATUS) & 1 == 1
    assert model.read(word_address(1, 1)) is None
    model.fill(line_address(2, 1), line_words(2))
    assert model.counter("FLITS_DISCARDED") == 10
    model.register_write(CONTROL, 0x18)
    assert model.counter("FILLS") == 1
    assert model.read(word_address(1, 1)).kind == MISS_FILL
    assert model.read(word_address(2, 1)).kind == MISS_FILL


def test_link_reset_in_mid_traffic_then_first_read():
    model = ReferenceModel()
    for tag in range(4):
        install(model, tag, 2)
    model.read(word_address(7, 2))
    model.register_write(CONTROL, 0x18 | LINK_RESET)
    assert model.register_read(STATUS) & 0x3 == 0x3
    model.register_write(CONTROL, 0x18)
    assert model.read(word_address(7, 2)) == Response(MISS_FILL, word_address(7, 2), way=0)


def test_chip_reset_clears_registers():
    model = ReferenceModel()
    model.invalidate(1)
    model.register_write(RETIRE_THRESHOLD, 9)
    model.reset()
    assert model.counter("INVALIDATES") == 0
    assert model.register_read(RETIRE_THRESHOLD) == 4


def test_mbist_in_mid_fill_drops_later_fill():
    model = ReferenceModel()
    install(model, 1, 1)
    model.read(word_address(2, 1))
    model.register_write(CONTROL, 0x18 | MBIST_START)
    assert model.register_read(CONTROL) & MBIST_START == 0
    assert model.register_read(STATUS) & 0x18 == 0x08
    model.fill(line_address(2, 1), line_words(2))
    assert model.counter("FILLS_DROPPED") == 1
    assert model.read(word_address(1, 1)).kind == MISS_FILL


def test_mbist_result():
    model = ReferenceModel()
    model.mbist(failing_macros=1 << 9)
    assert model.register_read(MBIST_RESULT) == 1 << 9
    assert model.register_read(STATUS) & 0x18 == 0x18
    model.mbist()
    assert model.register_read(MBIST_RESULT) == 0


def test_retired_way_back_after_mbist():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 1)
    install(model, 1, 3)
    inject_data(model, 0x1)
    model.write(word_address(1, 3), 1)
    model.read(word_address(1, 3))
    assert model.read(word_address(2, 3)).way == 1
    model.mbist()
    assert install(model, 2, 3) == 0
    inject_data(model, 0x1)
    model.write(word_address(2, 3), 1)
    model.read(word_address(2, 3))
    assert model.counter("WAYS_RETIRED") == 2


# Cases from the Murphi models

def test_fill_from_before_reset_meets_new_entry():
    model = ReferenceModel()
    model.read(word_address(1, 1))
    model.register_write(CONTROL, 0x18 | CORE_RESET)
    model.register_write(CONTROL, 0x18)
    model.read(word_address(1, 1))

    # The chip cannot tell an old fill from the new one, so the host must drop it
    model.fill(line_address(1, 1), line_words(0xAA))
    assert stored(model, 1, 1) == line_words(0xAA)[0]


def test_uncorrectable_read_then_fill_of_its_way():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 1)
    for tag in range(4):
        install(model, tag, 9)
    miss = model.read(word_address(8, 9))
    victim_tag = miss.way
    inject_data(model, 0x7)
    model.write(word_address(victim_tag, 9, 1), 1)
    assert model.read(word_address(victim_tag, 9, 1)).reason == UNCORRECTABLE_WORD
    model.fill(line_address(8, 9), line_words(8))
    assert model.counter("FILLS_DROPPED") == 1
    assert model.way_of(line_address(8, 9)) is None


def test_uncorrectable_read_then_fill_without_retirement():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 0)
    for tag in range(4):
        install(model, tag, 9)
    miss = model.read(word_address(8, 9))
    inject_data(model, 0x7)
    model.write(word_address(miss.way, 9, 1), 1)
    assert model.read(word_address(miss.way, 9, 1)).reason == UNCORRECTABLE_WORD
    model.fill(line_address(8, 9), line_words(8))
    assert model.way_of(line_address(8, 9)) == miss.way
    assert stored(model, 8, 9, 1) == line_words(8)[1]


def test_retired_way_skipped_by_victim_choice():
    model = ReferenceModel()
    model.register_write(RETIRE_THRESHOLD, 1)
    install(model, 1, 0)
    inject_data(model, 0x1)
    model.write(word_address(1, 0), 1)
    model.read(word_address(1, 0))
    assert model.counter("WAYS_RETIRED") == 1
    assert model.read(word_address(2, 0)).way == 1
    assert model.read(word_address(3, 0)).way == 2
