# Clock constraints from the interface table, given to nextpnr before placement and before routing.
import os
import sys

sys.path.insert(0, os.environ.get("BF_SCRIPT_DIR", "scripts"))
from gen_lpf import read_tables  # noqa: E402

# A placed netlist read again is not packed, so the constraints that the packer derives through the
# PLLs, dividers and global buffers are lost and nextpnr would check those clocks against its 12 MHz
# default. Every clock of the table is therefore set on its net and on the global net that the packer
# made from it.
GLOBAL_PREFIX = "$glbnet$"

# NETS OF A TABLE CLOCK (where the net is not named after the clock)
NETS = {
    "link_eclk": ("u_link.eclk", "u_bank2_link.eclk"),
}


def table_name(net):
    """The clock-table name of a net, or None."""
    net = net[len(GLOBAL_PREFIX):] if net.startswith(GLOBAL_PREFIX) else net
    for clock, nets in NETS.items():
        if net in nets:
            return clock
    return net


def constrain(ctx, doc=None):
    doc = doc or os.environ.get("BF_INTERFACE", "doc/interface.rst")
    clocks = read_tables(doc)["clocks"]
    missing = []
    for clock in clocks:
        names = NETS.get(clock["name"], (clock["name"],))
        found = [prefix + name for name in names for prefix in ("", GLOBAL_PREFIX) if prefix + name in ctx.nets]
        if not found and clock["kind"] == "internal":
            missing.append(clock["name"])
        for name in found:
            ctx.addClock(name, clock["mhz"])
            print(f"pnr_clocks: {name} {clock['mhz']:g} MHz")
    if missing:
        raise RuntimeError(f"pnr_clocks: no net for {', '.join(missing)}")


if "ctx" in globals():
    constrain(ctx)  # noqa: F821
