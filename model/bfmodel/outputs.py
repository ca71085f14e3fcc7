"""Files that the top-level testbench reads, written from a slice run."""

import pathlib

from . import regmap
from .host import FRAME_BITS, clocked_mask
from .scenario import NCHAN
from .sequencer import M64
from .slice import from_bitstream, table_image

BITSTREAM_FILES = {"HB": "rtl/gen/halfband_table.mem", "FRAC": "rtl/gen/fracdelay_table.mem"}


def write_all(result, scn, out_dir):
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    plan = result.plan

    # ADC SAMPLES
    for ch in result.channels:
        with open(out / f"adc{ch.c}.hex", "w") as f:
            f.writelines(f"{int(v) & 0xFFF:03x}\n" for v in ch.x)

    # TABLE PRELOADS
    # A table that holds its bitstream content in both banks is left to the RAM's initial value.
    preloads = []
    for (table, c), banks in sorted(plan.tables.items()):
        if from_bitstream(table, banks):
            continue
        name = f"preload_{table.lower()}{c}.hex"
        image = table_image(table, banks)
        width = (max(image).bit_length() + 3) // 4 if image else 1
        width = max(width, 1)
        with open(out / name, "w") as f:
            f.writelines(f"{w:0{width}x}\n" for w in image)
        preloads.append((table, c, name, len(image)))

    # REGISTER PRELOADS, both banks
    def write_regs(path, values):
        with open(path, "w") as f:
            f.write("# addr name channel regmap_index value (both banks)\n")
            for (name, c), value in sorted(values.items()):
                reg = regmap.REGS[name]
                f.write(f"{regmap.addr(name, c):04x} {name} {c} {reg['index'] + c} {value:08x}\n")

    write_regs(out / "preload_regs.txt", plan.reg_preload)

    # RELOAD
    # The bitstream images come back with the reload, and the host restores every other table and,
    # with preloaded registers, the banked registers.
    reloads = []
    if hasattr(plan, "reload_tables"):
        for (table, c), banks in sorted(plan.reload_tables.items()):
            image = table_image(table, banks)
            if from_bitstream(table, banks):
                reloads.append((table, c, BITSTREAM_FILES[table], len(image)))
                continue
            name = f"reload_{table.lower()}{c}.hex"
            width = max((max(image).bit_length() + 3) // 4, 1)
            with open(out / name, "w") as f:
                f.writelines(f"{w:0{width}x}\n" for w in image)
            reloads.append((table, c, name, len(image)))
        write_regs(out / "reload_regs.txt", plan.reg_reload)
        ref = result.reload_reference
        with open(out / "reload_reference.txt", "w") as f:
            f.write("# run without the reload from the START frame on: transmit gate rises, window start\n")
            f.write("# samples by channel, line pulse counts and time tags\n")
            f.write(f"start {ref['start']}\n")
            f.writelines(f"tx {t}\n" for t in ref["tx"])
            f.writelines(f"rx {c} {m & 0xFFFFFFFF}\n" for c, m in ref["rx"])
            f.writelines(f"line {k} {tag}\n" for k, tag in ref["lines"])

    # HOST FRAMES
    with open(out / "spi.txt", "w") as f:
        f.write("# tick mosi expected_miso mask [bits]\n")
        for tick, mosi, miso, mask, bits in result.spi:
            extra = f" {bits}" if bits != FRAME_BITS else ""
            mask &= clocked_mask(bits)
            f.write(f"{tick} {mosi:018x} {miso:018x} {mask:018x}{extra}\n")

    # EVENTS
    rows = [(0, f"reset_end {scn.counter_zero}"), (0, f"run {plan.end}")]
    for c in range(NCHAN):
        rows.append((0, f"adc {c} 0 {len(result.channels[c].x)} {scn.phase_ns[c]:.4f} {scn.drift_ppm[c]:.4f}"))
    for table, c, name, depth in preloads:
        rows.append((0, f"preload {table} {c} {name} {depth}"))
    rows.append((0, "preload_regs preload_regs.txt"))
    for tick in scn.pps:
        rows.append((tick, "pps"))
    for f in scn.faults:
        kind = f["kind"]
        if kind == "clock_stop":
            rows.append((f["from"], f"clock_stop {f['channel']} {f['to']}"))
        elif kind == "ref_loss":
            rows.append((f["from"], f"ref_loss {f['to']}"))
        elif kind == "fco_error":
            rows.append((f["index"], f"fco_error {f['channel']}"))
        elif kind == "table_upset":
            rows.append((f["at_tick"], f"table_upset {f['table']} {f['channel']} {f['bank']} {f['addr']} {f['bit']}"))
        elif kind == "reg_upset":
            rows.append((f["at_tick"], f"reg_upset {f['path']} {f['copy']} {f['index']}"))
        elif kind == "echo_upset":
            rows.append((2 * f["u"], f"echo_upset {f['channel']} {f['u']} {f['bit']}"))
        elif kind == "reset":
            rows.append((f["from"], f"reset {f['domain']} {f['to']}"))
        elif kind == "upset_campaign":
            parts = (f["registers"] & 1) | (f["tables"] & 1) << 1 | (f["slots"] & 0x7F) << 2
            rows.append((f["from"], f"upset_campaign {f['to']} {parts} {f['bank']} {f['shards']}"))
        elif kind == "reload":
            rows.append((f["from"], f"reload {f['to']}"))
            for table, c, name, depth in reloads:
                rows.append((f["from"], f"preload {table} {c} {name} {depth}"))
            rows.append((f["from"], "preload_regs reload_regs.txt"))
            rows.append((f["pps"] - 1, f"pps_skew {f['pps']} {f['skew_ps']}"))
    rows.append((plan.end, "end"))
    with open(out / "events.txt", "w") as f:
        f.write("# tick event arguments\n")
        for tick, text in sorted(rows, key=lambda r: r[0]):
            f.write(f"{tick} {text}\n")

    # TESTBENCH OPTIONS
    # They change no expected word.
    with open(out / "plusargs.txt", "w") as f:
        f.write(" ".join(scn.plusargs) + "\n")

    # EXPECTED LINK WORDS
    with open(out / "expected_link.txt", "w") as f:
        for word, mask, _ in result.link:
            f.write(f"{word:010x} {mask:010x}\n")

    # TELEMETRY AND TRM PINS
    with open(out / "expected_tlm.txt", "w") as f:
        for addr, value, mask in result.tlm:
            f.write(f"{addr:04x} {value:08x} {mask:08x}\n")
    with open(out / "expected_trm.txt", "w") as f:
        f.write("# tick {tx_gate[3:0], rx_gate[3:0], cal_en[3:0], atten[19:0]} mask\n")
        for tick, value, mask in result.trm:
            f.write(f"{tick} {value:08x} {mask:08x}\n")

    # TIME COUNTER STEPS
    ticks = result.seq.ticks
    with open(out / "expected_time.txt", "w") as f:
        f.write("# tick counter_hex (the counter from that tick on, where it does not count by one)\n")
        for cycle in range(1, len(ticks)):
            if ticks[cycle] != (ticks[cycle - 1] + 1) & M64:
                f.write(f"{cycle} {ticks[cycle]:016x}\n")

    # LINE SUMMARY
    with open(out / "lines.txt", "w") as f:
        f.write("# pulse slot banks time_tag length\n")
        for line in result.lines:
            p = line["pulse"]
            f.write(f"{p.k} {p.slot} {p.banks:02x} {2 * p.ustart} {p.uend - p.ustart}\n")
    return out


def register_name(addr):
    decoded = regmap.decode(addr)
    return decoded[1] if decoded and decoded[0] == "reg" else f"{addr:04x}"
