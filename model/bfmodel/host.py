"""Host port and register file: SPI frames, CRC, access rules, dirty groups and bank toggling at commit."""

from . import regmap

FRAME_BITS = 72
OP_NOP, OP_WRITE, OP_READ = 0x00, 0x01, 0x02
TAG = 0xA0

ST_CRC_GOOD = 0x01
ST_ACCEPTED = 0x02
ST_REFUSED = 0x04
ST_UNKNOWN = 0x08

RESET_RESPONSE = (TAG, 0, 0)     # status, address, data after a ctrl_clk reset

COMMIT_NONE, COMMIT_CHECKING, COMMIT_PENDING, COMMIT_DONE, COMMIT_REFUSED = range(5)
BANKED_GROUPS = 0x7F
MASK32 = 0xFFFFFFFF


def _group_words():
    words = [[] for _ in range(8)]
    for name, reg in regmap.REGS.items():
        if reg["kind"] == "BANK":
            for c in range(reg["count"]):
                words[reg["group"]].append(regmap.addr(name, c))
    return words


GROUP_WORDS = _group_words()      # host addresses of the banked registers of each group


def refill_ticks(group):
    """Ticks from the start of a group's refill until its writes are accepted again: a copy tick and two
    check ticks a register, four drain ticks and two start ticks, with no host request in between."""
    return 3 * len(GROUP_WORDS[group]) + 6


def crc16(data):
    """CRC-16/CCITT-FALSE over a bytes-like object."""
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def pack(head, addr, data, crc=None):
    """72-bit frame {head[7:0], addr[15:0], data[31:0], crc[15:0]}; the CRC is computed unless given."""
    body = ((head & 0xFF) << 48) | ((addr & 0xFFFF) << 32) | (data & MASK32)
    if crc is None:
        crc = crc16(body.to_bytes(7, "big"))
    return (body << 16) | crc


def clocked_mask(nbits):
    """MISO bits that a frame of nbits clocks out. A short frame stops before the low bits leave."""
    if nbits >= FRAME_BITS:
        return (1 << FRAME_BITS) - 1
    return ((1 << nbits) - 1) << (FRAME_BITS - nbits)


def unpack(frame):
    """(head, addr, data, crc_ok) of a 72-bit frame."""
    body = frame >> 16
    return (body >> 48) & 0xFF, (body >> 32) & 0xFFFF, body & MASK32, crc16(body.to_bytes(7, "big")) == frame & 0xFFFF


class RegisterFile:
    """The core_clk side: answers (status bits, read data) for each request."""

    def __init__(self, tables=None, values=None):
        self.tables = tables if tables is not None else {}   # (table id, port address) -> data
        self.values = values or (lambda index: 0)
        self.bank_used = [0, 0]
        self.tick = 0
        self.pps_latch = 0
        self.reset()

    def reset(self):
        self.live = {}
        self.banks = [{}, {}]
        for name, reg in regmap.REGS.items():
            for c in range(reg["count"]):
                a = regmap.addr(name, c)
                if reg["kind"] == "LIVE":
                    self.live[a] = reg["reset"]
                elif reg["kind"] == "BANK":
                    self.banks[0][a] = reg["reset"]
                    self.banks[1][a] = reg["reset"]
        self.active = 0
        self.dirty = 0
        self.state = COMMIT_NONE
        self.groups = 0
        self.reason = 0
        self.entry = 0
        self.flag_double = 0
        self.scrub_single = 0
        self.scrub_double = 0
        self.double_where = 0
        self.time_hi = 0
        self.pps_hi = 0
        self.strobes = []
        self.stale = 0              # inactive bank waits for its refill or is being refilled
        self.refill_group = None
        self.refill_end = 0
        self.refills = []           # (start, end, group, [(bank, address, value)]) of every refill
        self.stale_edges = []       # (cycle, group) where a REFILL bit changes

    # COMMIT PORT
    def locked(self):
        return self.groups if self.state in (COMMIT_CHECKING, COMMIT_PENDING) else 0

    def commit_answer(self, accept, entry=0, reason=0):
        if self.state != COMMIT_CHECKING:
            return
        if accept:
            self.state, self.reason, self.entry = COMMIT_PENDING, 0, 0
        else:
            self.state, self.reason, self.entry = COMMIT_REFUSED, reason, entry

    def commit_done(self, cycle=None):
        if self.state != COMMIT_PENDING:
            return
        self.state = COMMIT_DONE
        self.active = (self.active ^ self.groups) & BANKED_GROUPS
        self.dirty &= ~self.groups & BANKED_GROUPS
        self.stale |= self.groups & BANKED_GROUPS
        for g in range(8):
            if (self.groups >> g) & 1 and (BANKED_GROUPS >> g) & 1:
                self.stale_edges.append((None if cycle is None else cycle + 1, g))
        if cycle is None:
            self.advance()

    # REFILL
    # A stale group whose inactive bank no slot names is refilled from the active bank, one group at a
    # time and the lowest group first. The copy is made at the start, and the group's writes stay refused
    # until refill_ticks later.
    def _refill_ready(self):
        ready = 0
        for g in range(8):
            inactive = 1 - ((self.active >> g) & 1)
            if (self.stale >> g) & 1 and not (self.bank_used[inactive] >> g) & 1:
                ready |= 1 << g
        return ready & BANKED_GROUPS

    def _refill_start(self, group, start):
        active = (self.active >> group) & 1
        changes = []
        for a in GROUP_WORDS[group]:
            if self.banks[1 - active][a] != self.banks[active][a]:
                self.banks[1 - active][a] = self.banks[active][a]
                changes.append((1 - active, a, self.banks[active][a]))
        self.refill_group = group
        self.refill_end = None if start is None else start + refill_ticks(group)
        self.refills.append((start, self.refill_end, group, changes))

    def advance(self, cycle=None):
        """Run the refill engine up to cycle. Untimed (cycle None), every refill that can start ends at
        once. A group that becomes ready at cycle starts at cycle + 1, as after cm_done."""
        while True:
            if self.refill_group is not None:
                if cycle is not None and self.refill_end > cycle:
                    return
                self.stale &= ~(1 << self.refill_group)
                self.stale_edges.append((self.refill_end, self.refill_group))
                self.refill_group = None
                chained = self.refill_end
            else:
                chained = None
            ready = self._refill_ready()
            if not ready:
                return
            group = (ready & -ready).bit_length() - 1
            if cycle is None:
                start = None
            else:
                start = chained if chained is not None else cycle + 1
            self._refill_start(group, start)

    def commit_request(self):
        """(count, transition, groups) while a commit is checking, else None."""
        if self.state != COMMIT_CHECKING:
            return None
        return self.live[regmap.addr("COMMIT_COUNT")], self.live[regmap.addr("TRANSITION")], self.groups

    # ACCESS RULES
    def _open(self, group):
        if not (BANKED_GROUPS >> group) & 1 or ((self.locked() | self.stale) >> group) & 1:
            return False
        inactive = 1 - ((self.active >> group) & 1)
        return not (self.bank_used[inactive] >> group) & 1

    def _read_bank(self, group):
        active = (self.active >> group) & 1
        rd_active = regmap.field("CTRL", "RD_ACTIVE", self.live[regmap.addr("CTRL")])
        return active if rd_active else 1 - active

    def access(self, write, a, data=0):
        """Return (status bits without the CRC bit, read data)."""
        decoded = regmap.decode(a)
        if decoded is None:
            return ST_UNKNOWN, 0
        if decoded[0] == "table":
            return self._table(write, decoded, a, data)
        _, name, _ = decoded
        reg = regmap.REGS[name]
        kind = reg["kind"]
        width_mask = (1 << reg["width"]) - 1
        if kind == "LIVE":
            if write and self.state in (COMMIT_CHECKING, COMMIT_PENDING) and name in ("COMMIT_COUNT", "TRANSITION"):
                return ST_REFUSED, 0
            if write:
                self.live[a] = data & width_mask
                return ST_ACCEPTED, 0
            return ST_ACCEPTED, self.live[a]
        if kind == "BANK":
            group = reg["group"]
            if write:
                if not self._open(group):
                    return ST_REFUSED, 0
                self.banks[1 - ((self.active >> group) & 1)][a] = data & width_mask
                self.dirty |= 1 << group
                return ST_ACCEPTED, 0
            return ST_ACCEPTED, self.banks[self._read_bank(group)][a]
        if kind == "STROBE":
            if not write:
                return ST_ACCEPTED, 0
            if name == "COMMIT":
                if self.state in (COMMIT_CHECKING, COMMIT_PENDING):
                    return ST_REFUSED, 0
                self.state, self.groups, self.reason, self.entry = COMMIT_CHECKING, self.dirty & BANKED_GROUPS, 0, 0
            if name == "FLAG_CLEAR":
                self.flag_double = 0
            self.strobes.append(name)
            return ST_ACCEPTED, 0
        if kind == "LOCAL":
            return ST_REFUSED, 0
        if write:
            return ST_REFUSED, 0
        if kind == "VALUE":
            return ST_ACCEPTED, self.values(reg["index"] + decoded[2]) & MASK32
        if kind == "EVENT":
            return ST_ACCEPTED, 0
        return ST_ACCEPTED, self._internal(name)

    def _internal(self, name):
        if name == "TIME_NOW_LO":
            self.time_hi = self.tick >> 32
            return self.tick & MASK32
        if name == "TIME_NOW_HI":
            return self.time_hi
        if name == "PPS_LATCH_LO":
            self.pps_hi = self.pps_latch >> 32
            return self.pps_latch & MASK32
        if name == "PPS_LATCH_HI":
            return self.pps_hi
        return {
            "COMMIT_STATUS": ((self.stale << 24) | (self.groups << 16) | (self.entry << 8) | (self.reason << 4)
                              | self.state),
            "FLAGS": self.flag_double,
            "ACTIVE_BANKS": self.active,
            "DIRTY_GROUPS": self.dirty,
            "BANKS_IN_USE": (self.bank_used[1] << 8) | self.bank_used[0],
            "ECC_SINGLE": self.scrub_single & 0xFFFF,
            "ECC_DOUBLE": self.scrub_double & 0xFFFF,
            "ECC_DOUBLE_WHERE": self.double_where,
            "SCRUB_PASSES": 0,
        }[name]

    def table_port(self, name, c, offset, write):
        """(table id, port address, group) of a host table access."""
        table = regmap.TABLES[name]
        port = offset
        group = table["group"]
        if table["banked"]:
            active = (self.active >> group) & 1
            bank = 1 - active if write else self._read_bank(group)
            port |= bank << (table["aw"] - 1)
        return table["id"] + c, port, group

    def _table(self, write, decoded, a, data):
        _, name, c, offset = decoded
        table = regmap.TABLES[name]
        tid, port, group = self.table_port(name, c, offset, write)
        if write:
            if table["ro"] or not self._open(group):
                return ST_REFUSED, 0
            self.tables[(tid, port)] = data & ((1 << table["width"]) - 1)
            self.dirty |= 1 << group
            return ST_ACCEPTED, 0
        return ST_ACCEPTED, self.tables.get((tid, port), 0)


class HostPort:
    """The ctrl_clk side: the response each frame carries, and the request it hands to the core."""

    def __init__(self, regfile):
        self.regfile = regfile
        self.reset()

    def reset(self):
        self.response = RESET_RESPONSE
        self.crc_errors = 0
        self.length_errors = 0

    def local(self, a, core_ready):
        return {
            regmap.addr("ID"): regmap.ID,
            regmap.addr("VERSION"): regmap.VERSION,
            regmap.addr("HOST_STATUS"): 1 if core_ready else 0,
            regmap.addr("HOST_ERRORS"): (self.length_errors << 16) | self.crc_errors,
        }[a]

    def frame(self, mosi, nbits=FRAME_BITS, core_ready=True):
        """Serve one frame. Return the 72-bit MISO word it carries (the previous frame's response)."""
        status, addr, data = self.response
        miso = pack(status, addr, data)
        if nbits != FRAME_BITS:
            self.length_errors = (self.length_errors + 1) & 0xFFFF
            self.response = (TAG, 0, 0)
            return miso
        op, a, value, crc_ok = unpack(mosi)
        if not crc_ok:
            self.crc_errors = (self.crc_errors + 1) & 0xFFFF
            self.response = (TAG, 0, 0)
            return miso
        good = TAG | ST_CRC_GOOD
        decoded = regmap.decode(a)
        is_local = decoded is not None and decoded[0] == "reg" and regmap.REGS[decoded[1]]["kind"] == "LOCAL"
        if op == OP_NOP:
            self.response = (good | ST_ACCEPTED, a, value)
        elif op == OP_READ and is_local:
            self.response = (good | ST_ACCEPTED, a, self.local(a, core_ready))
        elif op == OP_WRITE and is_local:
            self.response = (good | ST_REFUSED, a, value)
        elif op in (OP_READ, OP_WRITE):
            write = op == OP_WRITE
            if core_ready:
                bits, rdata = self.regfile.access(write, a, value)
            else:
                bits, rdata = ST_REFUSED, 0
            self.response = (good | bits, a, value if write else rdata)
        else:
            self.response = (good | ST_REFUSED, a, 0)
        return miso

    def lose_response(self):
        """A ctrl_clk reset: the pending response is replaced by the reset response."""
        self.reset()
