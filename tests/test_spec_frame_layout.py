import pytest

from bfmodel import framer

J = 5
U_START = (1 << 32) + 123
COUNT = 0xDEADBEEF
BANKS = (1 << 6) | 0b111
PARAMS = framer.Params(
    range_delay=(0x11111, 0x2ABCD), tx_len=(10, 0x1234),
    win_delay=((1, 2, 3, 4), (0x100, 0x200, 0x300, 0x400)), win_len=((5, 6, 7, 8), (0x10, 0x20, 0x30, 0x40)),
    chan_en=(0xF, 0b0101), chan_sel=(0, 2), half=(0, 0b1010))
SAMPLES = [(100 * j, -100 * j, j == 2, 7 * j, -7 * j, j == 3) for j in range(J)]


def result_data(c, w):
    return (c << 28) | (w << 20) | 0xABC


def one_line(flags=(), levels=(), first_cycle=120):
    results = []
    for c in (0, 1, 2):
        for w in range(7):
            results.append((40 + 8 * w + c, c, w, result_data(c, w)))
    line = framer.Line(slot=5, u_start=U_START, count=COUNT, banks=BANKS, pri_index=37, pri=0x1ABCD,
                       samples=[tuple(int(v) for v in s) for s in SAMPLES], first_cycle=first_cycle,
                       results=results, flags=list(flags))
    words = framer.simulate(framer.build_schedule([line], PARAMS, levels))
    return words


@pytest.fixture(scope="module")
def words():
    return one_line(flags=[(122, 0, 1 << 4), (124, 2, 1 << 0), (122, 1, 1 << 5), (124, 3, 1 << 5),
                           (126, 1, 1 << 5)])


def kind(w):
    return w >> 38


def payload(w):
    return w & 0xFFFFFFFF


# LINE SHAPE

def test_line_is_12_header_words_then_2j_sample_words_then_31_trailer_words(words):
    assert [kind(w) for w in words] == [1] * 12 + [2] * (2 * J) + [3] * 31


def test_line_start_is_set_on_h0_only_and_line_end_on_t30_only(words):
    assert [(w >> 36) & 1 for w in words] == [1] + [0] * (len(words) - 1)
    assert [(w >> 35) & 1 for w in words] == [0] * (len(words) - 1) + [1]


def test_header_and_trailer_words_are_stream_0_without_sample_flag(words):
    for w in words[:12] + words[-31:]:
        assert (w >> 37) & 1 == 0 and (w >> 34) & 1 == 0


def test_sample_words_alternate_composite_and_selected_channel_with_their_flags(words):
    samples = words[12:12 + 2 * J]
    for j, (s_i, s_q, s_flag, ch_i, ch_q, ch_flag) in enumerate(SAMPLES):
        comp, chan = samples[2 * j], samples[2 * j + 1]
        assert (comp >> 37) & 1 == 0 and (chan >> 37) & 1 == 1
        assert payload(comp) == ((s_i & 0xFFFF) << 16) | (s_q & 0xFFFF)
        assert payload(chan) == ((ch_i & 0xFFFF) << 16) | (ch_q & 0xFFFF)
        assert (comp >> 34) & 1 == int(s_flag) and (chan >> 34) & 1 == int(ch_flag)


# HEADER

def header(words):
    return [payload(w) for w in words[:12]]


def test_h0_is_a5_format_01_header_12_trailer_31(words):
    assert header(words)[0] == 0xA5010C1F


def test_h1_is_pulse_count_and_h2_h3_are_time_tag_twice_u_start(words):
    h = header(words)
    assert h[1] == COUNT
    assert (h[2] << 32) | h[3] == 2 * U_START


def test_h4_is_line_length_j(words):
    assert header(words)[4] == J


def test_h5_packs_banks_chan_en_chan_sel_half_and_slot_nibble_aligned(words):
    assert header(words)[5] == (BANKS << 24) | (0b0101 << 16) | (2 << 12) | (0b1010 << 4) | 5


def test_h6_is_range_delay_and_tx_len_of_the_line_sched_bank(words):
    assert header(words)[6] == (0xABCD << 16) | 0x1234


def test_h7_to_h10_are_window_delay_and_length_of_the_line_window_bank(words):
    assert header(words)[7:11] == [0x01000010, 0x02000020, 0x03000030, 0x04000040]


def test_h11_is_pri_index_and_low_16_bits_of_the_pri_entry(words):
    assert header(words)[11] == (37 << 24) | 0xABCD


# TRAILER

def trailer(words):
    return [payload(w) for w in words[-31:]]


def test_t0_is_5a_31_and_channel_masks_lost_fco_parity_tonelow(words):
    assert trailer(words)[0] == (0x5A << 24) | (31 << 16) | (0b0001 << 4) | 0b0100


def test_t1_counts_blanked_samples_in_its_top_half_and_sets_bit_2(words):
    t1 = trailer(words)[1]
    assert t1 >> 16 == 3
    assert t1 & 0xFFFF == 1 << 2


def test_t2_is_pulse_count(words):
    assert trailer(words)[2] == COUNT


def test_channel_result_words_sit_at_t3_plus_7c_plus_w_and_disabled_channels_read_zero(words):
    t = trailer(words)
    for c in range(4):
        for w in range(7):
            expected = result_data(c, w) if c in (0, 2) else 0
            assert t[3 + 7 * c + w] == expected, (c, w)


def test_fault_levels_reach_t0_masks_and_t1_bits():
    reference, time, ecc = 0b1, 0b10, 0b100
    lost, fco, fifo = 0b1000 << 3, 0b0110 << 7, 0b0001 << 11
    first = 120 + framer.LEVEL_DELAY
    words = one_line(first_cycle=first, levels=[(121, reference | time), (140, 0),
                                                (first + 1, ecc | lost | fco | fifo), (first + 20, 0)])
    t = [payload(w) for w in words[-31:]]
    assert (t[0] >> 12) & 0xF == 0b1000
    assert (t[0] >> 8) & 0xF == 0b0110
    assert t[1] & 0x1F == 0b11011


def test_reference_and_time_levels_count_at_the_tick_of_each_position_not_at_its_arrival():
    words = one_line(levels=[(121, 0b11), (140, 0)])
    assert payload(words[-30]) & 0b11 == 0
