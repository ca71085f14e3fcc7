# Regions of the place-and-route flow, shared by the pre-place script and the placed-netlist check.

# REGIONS (x0, y0, x1, y1 inclusive; edges on gaps between DSP columns)
REGIONS = {
    "left":         (0, 0, 46, 95),
    "middle":       (47, 0, 76, 95),
    "right":        (77, 0, 126, 95),
    "left_middle":  (0, 0, 76, 95),
    "middle_right": (47, 0, 126, 95),
    "ctrl0":        (25, 0, 44, 40),
    "ctrl1":        (47, 28, 76, 62),
    "ctrl2":        (79, 0, 98, 40),
}

# CONTROL COPIES
COPIES = {
    "u_seq.u_copy_a.": "ctrl0",
    "u_seq.u_copy_b.": "ctrl1",
    "u_seq.u_copy_c.": "ctrl2",
}
COPY_GAP = 2   # free columns or rows between the regions of two copies


def copy_of(cell_name):
    for prefix, region in COPIES.items():
        if cell_name.startswith(prefix):
            return prefix, region
    return None, None


def gap(first, second):
    """Free columns or rows between two rectangles, negative when they overlap."""
    ax0, ay0, ax1, ay1 = first
    bx0, by0, bx1, by1 = second
    gap_x = max(bx0 - ax1, ax0 - bx1) - 1
    gap_y = max(by0 - ay1, ay0 - by1) - 1
    return max(gap_x, gap_y)
