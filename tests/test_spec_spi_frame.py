import random

import pytest

from bfmodel import host, regmap


def crc_ccitt_false(data):
    crc = 0xFFFF
    for byte in data:
        for k in range(7, -1, -1):
            top = ((crc >> 15) & 1) ^ ((byte >> k) & 1)
            crc = ((crc << 1) & 0xFFFF) ^ (0x1021 if top else 0)
    return crc


def frame(op, addr, data, crc=None):
    body = (op << 48) | (addr << 32) | data
    if crc is None:
        crc = crc_ccitt_false(body.to_bytes(7, "big"))
    return (body << 16) | crc


def fields(miso):
    return miso >> 64, (miso >> 48) & 0xFFFF, (miso >> 16) & 0xFFFFFFFF, miso & 0xFFFF


def port():
    return host.HostPort(host.RegisterFile())


def answer(p, mosi, nbits=72, core_ready=True):
    """Send a frame, then a nop, and return the fields of the answer to the first frame."""
    p.frame(mosi, nbits, core_ready)
    miso = p.frame(frame(0x00, 0, 0))
    status, addr, data, crc = fields(miso)
    assert crc == crc_ccitt_false((miso >> 16).to_bytes(7, "big"))
    return status, addr, data


# CRC

def test_crc_is_ccitt_false_with_check_value_29b1():
    assert host.crc16(b"123456789") == 0x29B1
    assert crc_ccitt_false(b"123456789") == 0x29B1


def test_crc_matches_bitwise_ccitt_false_over_seven_bytes():
    rng = random.Random(3)
    for _ in range(200):
        data = bytes(rng.getrandbits(8) for _ in range(7))
        assert host.crc16(data) == crc_ccitt_false(data)


def test_mosi_frame_is_op_addr_data_crc_msb_first():
    rng = random.Random(4)
    for _ in range(50):
        op, addr, data = rng.getrandbits(8), rng.getrandbits(16), rng.getrandbits(32)
        assert host.pack(op, addr, data) == frame(op, addr, data)
        assert host.pack(op, addr, data) >> 72 == 0


# ANSWERS

def test_first_frame_after_reset_carries_status_a0_with_zero_address_and_data():
    p = port()
    miso = p.frame(frame(0x02, 0x0000, 0))
    assert fields(miso)[:3] == (0xA0, 0, 0)


def test_answer_to_a_frame_comes_in_the_next_frame():
    p = port()
    p.frame(frame(0x02, regmap.addr("ID"), 0))
    miso = p.frame(frame(0x00, 0x1234, 0x55AA55AA))
    assert fields(miso)[:3] == (0xA3, regmap.addr("ID"), 0x42465231)
    miso = p.frame(frame(0x00, 0, 0))
    assert fields(miso)[:3] == (0xA3, 0x1234, 0x55AA55AA)


def test_nop_is_answered_a3_with_its_address_and_data():
    assert answer(port(), frame(0x00, 0xBEEF, 0xCAFEF00D)) == (0xA3, 0xBEEF, 0xCAFEF00D)


def test_bad_crc_is_dropped_and_answered_a0_with_zero_fields_and_counted():
    p = port()
    good = frame(0x01, regmap.addr("CTRL"), 0x1)
    assert answer(p, good ^ 1) == (0xA0, 0, 0)
    assert answer(p, frame(0x02, regmap.addr("CTRL"), 0)) == (0xA3, regmap.addr("CTRL"), 0x4)
    errors = answer(p, frame(0x02, regmap.addr("HOST_ERRORS"), 0))[2]
    assert errors & 0xFFFF == 1 and errors >> 16 == 0


@pytest.mark.parametrize("nbits", [71, 73])
def test_frame_of_other_than_72_bits_is_dropped_and_counted_as_length_error(nbits):
    p = port()
    assert answer(p, frame(0x01, regmap.addr("CTRL"), 0x1), nbits=nbits) == (0xA0, 0, 0)
    assert answer(p, frame(0x02, regmap.addr("CTRL"), 0))[2] == 0x4
    errors = answer(p, frame(0x02, regmap.addr("HOST_ERRORS"), 0))[2]
    assert errors >> 16 == 1 and errors & 0xFFFF == 0


def test_unknown_op_is_refused_a5_with_data_zero():
    assert answer(port(), frame(0x07, regmap.addr("CTRL"), 0x12345678)) == (0xA5, regmap.addr("CTRL"), 0)


def test_unknown_address_is_answered_a9():
    status, addr, _ = answer(port(), frame(0x02, 0x0005, 0))
    assert (status, addr) == (0xA9, 0x0005)


def test_write_is_answered_with_its_written_data_accepted_or_not():
    assert answer(port(), frame(0x01, regmap.addr("CTRL"), 0x3)) == (0xA3, regmap.addr("CTRL"), 0x3)
    assert answer(port(), frame(0x01, regmap.addr("ID"), 0x77)) == (0xA5, regmap.addr("ID"), 0x77)


def test_write_to_read_only_telemetry_is_refused():
    status, _, _ = answer(port(), frame(0x01, regmap.addr("ACTIVE_BANKS"), 0xFF))
    assert status == 0xA5


def test_local_registers_answer_while_core_is_in_reset_and_others_are_refused():
    p = port()
    assert answer(p, frame(0x02, regmap.addr("ID"), 0), core_ready=False) == (0xA3, regmap.addr("ID"), 0x42465231)
    assert answer(p, frame(0x02, regmap.addr("VERSION"), 0), core_ready=False)[2] == 0x00010000
    status, _, _ = answer(p, frame(0x02, regmap.addr("CTRL"), 0), core_ready=False)
    assert status == 0xA5


def test_status_upper_nibble_is_1010_in_every_answer():
    p = port()
    mosis = [frame(0x02, regmap.addr("ID"), 0), frame(0x09, 0, 0), frame(0x02, 0x0005, 0),
             frame(0x01, regmap.addr("ID"), 1), frame(0x00, 0, 0) ^ 4]
    for mosi in mosis:
        status, _, _ = answer(p, mosi)
        assert status >> 4 == 0b1010
