#!/usr/bin/python3
"""Write the frames, events and table images of the host unit test, with the answers the model expects."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from bfmodel import regmap, secded  # noqa: E402
from bfmodel.host import (OP_NOP, OP_READ, OP_WRITE, ST_CRC_GOOD, ST_REFUSED, TAG, HostPort,  # noqa: E402
                          RegisterFile, pack)

FRAME_TICKS = 1440          # 12 us from frame start to frame start
FRAME_LENGTH = 870          # ticks from frame start to chip select high
ALL = (1 << 72) - 1
STATUS_ONLY = ((1 << 8) - 1) << 64
FIRST_TICK = 2400
PORT_TIMEOUT = 4095         # TIMEOUT of the scrubber in tb_host
STUB_LATENCY = 3            # cycles from mp_req to mp_ack of a stand-in table
SLOW_FRAME_TICKS = 6000     # room for an answer after PORT_TIMEOUT cycles


def pattern(table_id, port_addr, width):
    return ((table_id * 0x10001) ^ (port_addr * 0x9E3779B1)) & ((1 << width) - 1)


def value_word(index):
    return 0x5A000000 | (index * 0x00010101)


class Case:
    def __init__(self):
        self.tables = {}
        self.images = {}
        for name, table in regmap.TABLES.items():
            words = table["depth"] << (1 if table["banked"] else 0)
            for c in range(table["count"]):
                tid = table["id"] + c
                image = []
                for a in range(words):
                    data = pattern(tid, a, table["width"])
                    self.tables[(tid, a)] = data
                    image.append(secded.encode(data, table["width"]))
                self.images[tid] = (image, table["code"])
        self.regfile = RegisterFile(tables=self.tables, values=value_word)
        self.port = HostPort(self.regfile)
        self.tick = FIRST_TICK
        self.frames = []
        self.events = []
        self.answer_mask = ALL
        self.core_ready = True

    # FRAMES
    def frame(self, op, addr, data=0, answer_mask=ALL, corrupt=False, nbits=72, gap=FRAME_TICKS, run=True,
              expect=None):
        mosi = pack(op, addr, data)
        if corrupt:
            mosi ^= 1
        if run:
            miso = self.port.frame(mosi, nbits, core_ready=self.core_ready)
            mask = self.answer_mask
            if nbits < 72:
                mask &= ALL ^ ((1 << (72 - nbits)) - 1)
        else:
            miso, mask = ALL, ALL
        if expect is not None:
            miso, mask = expect
        self.frames.append((self.tick, mosi, miso, mask, nbits))
        self.answer_mask = answer_mask
        self.tick += gap

    def write(self, name, value, c=0, **kw):
        self.frame(OP_WRITE, regmap.addr(name, c) if isinstance(name, str) else name, value, **kw)

    def read(self, name, c=0, **kw):
        self.frame(OP_READ, regmap.addr(name, c) if isinstance(name, str) else name, **kw)

    def table(self, name, c, offset):
        return regmap.addr(name, c) + offset

    def event(self, text, at=None):
        self.events.append((self.tick if at is None else at, text))

    def wait(self, ticks):
        self.tick += ticks

    # OUTPUT
    def save(self, out):
        os.makedirs(out, exist_ok=True)
        with open(os.path.join(out, "spi.txt"), "w") as handle:
            handle.write("# tick mosi miso mask [bits]\n")
            for tick, mosi, miso, mask, nbits in self.frames:
                extra = f" {nbits}" if nbits != 72 else ""
                handle.write(f"{tick} {mosi:018x} {miso:018x} {mask:018x}{extra}\n")
        with open(os.path.join(out, "events.txt"), "w") as handle:
            handle.write("# tick event arguments\n")
            for tick, text in sorted(self.events, key=lambda e: e[0]):
                handle.write(f"{tick} {text}\n")
            handle.write(f"{self.tick} end\n")
        for tid, (image, code) in self.images.items():
            digits = (code + 3) // 4
            with open(os.path.join(out, f"tab{tid}.hex"), "w") as handle:
                handle.write("".join(f"{word:0{digits}x}\n" for word in image))


def build():
    k = Case()
    rf = k.regfile
    rf.pps_latch = 0x000000123456789A

    # PLAIN ACCESSES
    k.read("ID")
    k.read("VERSION")
    k.read("HOST_STATUS")
    k.write("CTRL", 0x5)
    k.read("CTRL")
    k.write("WIN_DELAY", 0x1234, 2)
    k.read("WIN_DELAY", 2)
    k.read("DIRTY_GROUPS")
    k.write("FTW", 0xDEADBEEF, 0)
    k.read("FTW", 0)
    k.write("TONE_REF_Q", 0xFEDC8765, 2)
    k.read("TONE_REF_Q", 2)
    k.write("LANE_TRIM", 0x80FF017F, 3)
    k.read("LANE_TRIM", 3)
    k.read("STATUS")
    k.read("CAL_LAG_P1", 3)
    k.read("TIME_NOW_LO", answer_mask=STATUS_ONLY)
    k.read("TIME_NOW_HI", answer_mask=STATUS_ONLY)
    k.read("PPS_LATCH_LO")
    k.read("PPS_LATCH_HI")
    k.frame(OP_NOP, 0x0000, 0x01234567)

    # ERRORS
    k.write("FTW", 0x11111111, 1, corrupt=True)
    k.read("FTW", 1)
    k.write("FTW", 0x22222222, 1, nbits=71)
    k.read("FTW", 1)
    k.write("FTW", 0x33333333, 1, nbits=80)
    k.read("HOST_ERRORS")
    k.read(0x0005)
    k.write(0x0005, 1)
    k.write("STATUS", 1)
    k.write("ID", 1)
    k.frame(0x07, regmap.addr("CTRL"), 1)
    k.read(0x1040)
    k.read(0xE000)
    k.write("START", 1)
    k.read("START")

    # TABLES
    k.write(k.table("PRI", 0, 3), 0x1ABCD)
    k.read(k.table("PRI", 0, 3))
    k.write(k.table("PRI", 0, 4), 0xFFFFFFFF)
    k.read(k.table("PRI", 0, 4))
    k.write(k.table("NCO", 0, 5), 0x12345678)
    k.read(k.table("NCO", 0, 5))
    k.read(k.table("TONE_NCO", 3, 1023))
    k.write(k.table("REPLICA", 2, 17), 0x0ABCDEF)
    k.read(k.table("REPLICA", 2, 17))
    k.read(k.table("WEIGHT", 1, 900))
    k.read("DIRTY_GROUPS")

    # BANK IN USE
    k.event("used 00 06")
    rf.bank_used = [0x00, 0x06]
    k.wait(200)
    k.write("WIN_LEN", 0x0100, 0)
    k.read("BANKS_IN_USE")
    k.write(k.table("HB", 1, 2), 0x1357)
    k.event("used 01 00")
    rf.bank_used = [0x01, 0x00]
    k.wait(200)
    k.write("WIN_LEN", 0x0100, 0)
    k.read("WIN_LEN", 0)
    k.write(k.table("HB", 1, 2), 0x1357)
    k.read(k.table("HB", 1, 2))

    # COMMIT
    k.write("COMMIT_COUNT", 100)
    k.write("TRANSITION", 0x1FFFF)
    k.write("COMMIT", 0)
    rf.commit_answer(True)
    k.read("COMMIT_STATUS")
    k.write("WIN_DELAY", 0x4321, 0)
    k.write(k.table("PRI", 0, 5), 0x00042)
    k.write("TONE_FTW", 0x0C0FFEE0, 1)
    k.write("COMMIT", 0)
    k.write("COMMIT_COUNT", 200)
    k.read("COMMIT_COUNT")
    k.read("DIRTY_GROUPS")
    k.event("done")
    rf.commit_done()
    k.wait(200)
    k.read("COMMIT_STATUS")
    k.read("ACTIVE_BANKS")
    k.read("DIRTY_GROUPS")
    k.read("WIN_DELAY", 2)
    k.read("TONE_FTW", 1)
    k.read(k.table("PRI", 0, 3))
    k.write("CTRL", 0xD)
    k.read("WIN_DELAY", 2)
    k.read(k.table("PRI", 0, 3))
    k.read("TONE_FTW", 1)
    k.write("CTRL", 0x5)

    # REFILL
    # The commit left group 0 waiting, because slot 0 still names its old bank, and refilled the others at
    # once. The first copy write of group 0 takes an upset in its data, which the check must find and the
    # engine repeat.
    k.read("COMMIT_STATUS")
    k.write("TX_LEN", 0x0055)
    k.read("TX_LEN")
    k.read("WIN_LEN", 0)
    k.event("refill_upset")
    k.event("used 00 00")
    rf.bank_used = [0x00, 0x00]
    rf.advance()
    k.wait(200)
    k.read("COMMIT_STATUS")
    k.read("TX_LEN")
    k.read("PRI_LEN")
    k.read("RANGE_DELAY")

    # PARTIAL WRITE AFTER A COMMIT
    # One register of WINDOW is written. Every other register of the group must equal the bank it replaces.
    k.write("WIN_LEN", 0x0222, 1)
    k.write("TX_LEN", 0x0066)
    k.write("COMMIT_COUNT", 300)
    k.write("COMMIT", 0)
    rf.commit_answer(True)
    k.event("done")
    rf.commit_done()
    k.wait(200)
    k.read("COMMIT_STATUS")
    k.write("CTRL", 0xD)
    for c in range(4):
        k.read("WIN_DELAY", c)
        k.read("WIN_LEN", c)
        k.read("ATTEN", c)
    k.read("CHAN_EN")
    k.read("CHAN_SEL")
    k.read("TX_LEN")
    k.read("PRI_LEN")
    k.write("CTRL", 0x5)
    k.read("WIN_DELAY", 2)
    k.read("WIN_LEN", 1)

    # REFUSED COMMIT
    k.write("COMMIT_COUNT", 0x80000005)
    k.write("COMMIT", 0)
    rf.commit_answer(False, entry=0x05, reason=5)
    k.read("COMMIT_STATUS")
    k.read("DIRTY_GROUPS")
    k.read("ACTIVE_BANKS")

    # SCRUBBER: single and double errors, with a host stall of about 2 ms
    hb1 = regmap.TABLES["HB"]["id"] + 1
    frac2 = regmap.TABLES["FRAC"]["id"] + 2
    k.event(f"flip {hb1:x} 3 5")
    k.event(f"flip {frac2:x} {256 + 7:x} 0")
    k.event(f"flip {frac2:x} {256 + 7:x} 9")
    k.wait(240000)
    rf.scrub_single += 1
    rf.scrub_double += 1
    rf.flag_double = 1
    rf.double_where = (1 << 16) | (regmap.addr("FRAC", 2) + 7)
    k.read("ECC_SINGLE")
    k.read("ECC_DOUBLE", answer_mask=STATUS_ONLY)
    k.read("FLAGS")
    k.read("ECC_DOUBLE_WHERE")
    k.write(k.table("FRAC", 2, 7), 0xBEEF)
    k.read(k.table("FRAC", 2, 7))
    k.read(k.table("HB", 1, 3))
    k.wait(240000)
    k.write("FLAG_CLEAR", 1)
    k.read("FLAGS")
    k.read("SCRUB_PASSES", answer_mask=STATUS_ONLY)

    # CORE RESET MID-FRAME WITH AN ACCESS IN THE FIRST CYCLE AFTER IT
    k.event("rst_core 240", at=k.tick + 300)
    rf.reset()
    k.core_ready = False
    k.read("WIN_DELAY", 2)
    k.core_ready = True
    k.read("WIN_DELAY", 2)
    k.read("ACTIVE_BANKS")
    k.read("CTRL")
    k.read(k.table("PRI", 0, 3))
    k.event("rst_core 64", at=k.tick + 300)
    rf.reset()
    k.write("WIN_DELAY", 0x5555, 2)
    k.read("WIN_DELAY", 2)

    # CTRL RESET MID-FRAME, THEN A FRAME IN THE FIRST CYCLE AFTER IT
    k.write("WIN_DELAY", 0x6666, 3)
    release = k.tick + 1000
    k.event(f"rst_ctrl {1000 - 300:x}", at=k.tick + 300)
    k.frame(OP_WRITE, regmap.addr("WIN_DELAY", 2), 0x7777, run=False, expect=(0, 0), gap=release - k.tick)
    k.port.lose_response()
    k.frame(OP_WRITE, regmap.addr("WIN_DELAY", 2), 0x8888, run=False, expect=(ALL, ALL))
    k.read("WIN_DELAY", 2)
    k.read("WIN_DELAY", 3)

    # CTRL RESET WITH A REQUEST IN FLIGHT
    k.write("WIN_DELAY", 0x9999, 1, gap=FRAME_LENGTH + 40)
    k.event("rst_ctrl 64")
    k.port.lose_response()
    k.wait(FRAME_TICKS)
    k.read("WIN_DELAY", 1)
    k.read("HOST_ERRORS")

    # HOST WRITE TO THE WORD UNDER SCRUB
    # After a core reset the walk starts at PRI word 0. Bank 1 entry 0 (port address 64) is held between
    # its scrub read and write-back until the host write to it is waiting.
    pri = regmap.TABLES["PRI"]["id"]
    k.event(f"flip {pri:x} 40 2")
    k.event(f"trap {pri:x} 40", at=k.tick + 10)
    k.event("rst_core 20", at=k.tick + 20)
    rf.reset()
    k.wait(100)
    k.write(k.table("PRI", 0, 0), 0x0F0F0)
    rf.scrub_single += 1
    k.event("untrap")
    k.read(k.table("PRI", 0, 0))
    k.read("ECC_SINGLE")
    k.read("DIRTY_GROUPS")
    k.frame(OP_NOP, 0, 0)
    return k


def build_scrub():
    """Scrub reads after writes, on ports that keep the rule and on ports that acknowledge writes, and
    the port time-out."""
    k = Case()
    rf = k.regfile
    pri = regmap.TABLES["PRI"]["id"]
    bank1 = regmap.TABLES["PRI"]["depth"]
    k.read("ID")

    # A core reset puts the walk at PRI word 0, and it reaches bank 1 word 60 within about 1,000 ticks.
    # A trapped scrub read waits there for the host write, which reaches the scrubber about 1,000 ticks
    # after its frame starts.
    def restart():
        k.event("rst_core 20", at=k.tick + 20)
        rf.reset()
        k.wait(1300)

    # WRITE-BACK ON A PORT THAT ACKNOWLEDGES WRITES
    # The acknowledge of the write-back of word 16 must not be taken as the answer for word 17.
    k.event(f"flip {pri:x} {bank1 + 16:x} 3")
    k.event(f"write_ack {pri:x}")
    restart()
    rf.scrub_single += 1
    k.read(k.table("PRI", 0, 17))
    k.read(k.table("PRI", 0, 16))
    k.read("ECC_SINGLE")
    k.event("no_write_ack")

    # HOST WRITE, THEN THE SCRUB READ OF THE SAME WORD
    # The scrub read of the word before is held until the host write waits, so the host write goes
    # directly ahead of the scrub word. The host write replaces the upset word, so nothing is corrected.
    for acknowledged, entry, value in ((False, 24, 0x0A5A5), (True, 40, 0x15A5A)):
        k.event(f"flip {pri:x} {bank1 + entry:x} 6")
        k.event(f"trap_until {pri:x} {bank1 + entry - 1:x} {bank1 + entry:x}")
        if acknowledged:
            k.event(f"write_ack {pri:x}")
        restart()
        k.write(k.table("PRI", 0, entry), value)
        k.event("untrap")
        k.read(k.table("PRI", 0, entry))
        k.read("ECC_SINGLE")
        k.event("no_write_ack")

    # HOST WRITE, THEN THE SCRUB READ OF ANOTHER WORD OF THE TABLE
    # The word the host replaces carries an upset, which a write acknowledge would hand to the scrub word.
    for acknowledged, entry in ((False, 48), (True, 56)):
        k.event(f"flip {pri:x} {bank1 + 60:x} 1")
        k.event(f"trap_until {pri:x} {bank1 + entry:x} {bank1 + 60:x}")
        if acknowledged:
            k.event(f"write_ack {pri:x}")
        restart()
        k.write(k.table("PRI", 0, 60), 0x00100 + entry)
        k.event("untrap")
        k.read(k.table("PRI", 0, entry + 1))
        k.read(k.table("PRI", 0, 60))
        k.read("ECC_SINGLE")
        k.event("no_write_ack")

    # PORT TIME-OUT
    # The walk is far from TONE_NCO 3 here. A read answered TIMEOUT cycles after the port sees it is
    # served, and one answered a cycle later is refused. The model has no time-out, so the refusal is
    # set by hand.
    tone3 = regmap.TABLES["TONE_NCO"]["id"] + 3
    k.event(f"late {tone3:x} {PORT_TIMEOUT - STUB_LATENCY:x}")
    k.read(k.table("TONE_NCO", 3, 100), gap=SLOW_FRAME_TICKS)
    k.event(f"late {tone3:x} {PORT_TIMEOUT - STUB_LATENCY + 1:x}")
    k.read(k.table("TONE_NCO", 3, 101), gap=SLOW_FRAME_TICKS)
    k.port.response = (TAG | ST_CRC_GOOD | ST_REFUSED, k.table("TONE_NCO", 3, 101), 0)
    k.event("no_late")
    k.read(k.table("TONE_NCO", 3, 101))

    k.frame(OP_NOP, 0, 0)
    return k


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out")
    parser.add_argument("--case", choices=("main", "scrub"), default="main")
    args = parser.parse_args()
    (build_scrub if args.case == "scrub" else build)().save(args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
