"""Sample index rule of the ADC capture: which sample reaches the core at which tick."""

TICK_NS = 100.0 / 12.0
LAT_CAPTURE = 17            # ADC sample n leaves the channel FIFO at tick n + LAT_CAPTURE
K_SIM_NS = 100.0 / 96.0     # pin-to-sampling offset of the simulation models (half a bit)
REJOIN_MAX = 4096           # ticks from a clock return or FCO error until samples are good again
TORN = 2                    # samples before a clock stop that may be dropped
ORIGIN_NS = 10000.0         # testbench time of tick 0; an ADC phase drifts from time 0

# MARK_EDGE by quarter q = floor((phi + K) / (T / 4)): {word delay, falling edge}
MARK_EDGE_BY_QUARTER = (5, 2, 2, 3, 3, 0, 0, 1)


def mark_edge(phi_ns, k_ns=K_SIM_NS):
    """MARK_EDGE register value for an ADC clock phase phi in [0, T)."""
    if not 0.0 <= phi_ns < TICK_NS:
        raise ValueError("phase %.3f ns is outside the window [0, %.3f)" % (phi_ns, TICK_NS))
    quarter = int((phi_ns + k_ns) // (TICK_NS / 4.0))
    return MARK_EDGE_BY_QUARTER[quarter]


def follow_limits(phi_ns, k_ns=K_SIM_NS):
    """Phases a channel started at phi follows without a stop: the fill stays in 6..9 while
    0 < u + d T <= 4 T, with u = phi + K and d the word delay of its MARK_EDGE."""
    delay = min(mark_edge(phi_ns, k_ns) >> 1, 2)
    return -delay * TICK_NS - k_ns, (4 - delay) * TICK_NS - k_ns


def drift_check(phase_ns, drift_ppm, end_tick, margin_ns=1.0):
    """None if a channel that starts at phase_ns and drifts by drift_ppm stays within the followed
    range from time 0 to end_tick, else the reason."""
    low, high = follow_limits(phase_ns)
    end_ns = phase_ns + drift_ppm * 1e-6 * (ORIGIN_NS + end_tick * TICK_NS)
    for phi in (phase_ns, end_ns):
        if not low + margin_ns < phi <= high - margin_ns:
            return ("phase runs from %.3f to %.3f ns, outside the %.3f to %.3f ns the capture follows "
                    "from its start" % (phase_ns, end_ns, low + margin_ns, high - margin_ns))
    return None


def sample_at_tick(tick):
    """Index of the ADC sample presented as x in the cycle where the time counter reads tick."""
    return tick - LAT_CAPTURE


def tick_of_sample(n):
    return n + LAT_CAPTURE


def capture(samples, n0, first_tick, ticks, lost=(), fco_errors=(), start_good=None):
    """Channel output for ticks [first_tick, first_tick + ticks).

    samples holds ADC samples from index n0. lost is a list of (n_stop, n_return) sample
    intervals where the ADC clock is stopped, fco_errors a list of sample indices with a bad
    frame pattern. start_good is the first tick with good samples (None: from the start).
    Returns four lists per tick: x, ok, lost flag, fco flag. Samples near a fault whose exact
    rejoin time is not stated in the specification are returned as ok = None (do not care).
    """
    out_x, out_ok, out_lost, out_fco = [], [], [], []
    for tick in range(first_tick, first_tick + ticks):
        n = sample_at_tick(tick)
        ok = True
        flag_lost = False
        flag_fco = False
        if start_good is not None and tick < start_good:
            ok = False
        for n_stop, n_return in lost:
            if n_stop - TORN <= n < n_return:
                ok, flag_lost = False, True
            elif n_return <= n < n_return + REJOIN_MAX and ok:
                ok = None
        for n_bad in fco_errors:
            if n == n_bad:
                ok, flag_fco = False, True
            elif n_bad < n < n_bad + REJOIN_MAX and ok:
                ok = None
        in_range = 0 <= n - n0 < len(samples)
        if ok is True and not in_range:
            ok = None
        value = samples[n - n0] if (ok is True and in_range) else 0
        out_x.append(value)
        out_ok.append(ok)
        out_lost.append(flag_lost)
        out_fco.append(flag_fco)
    return out_x, out_ok, out_lost, out_fco


def write_hex(path, samples):
    """ADC samples as 12-bit hex, one per line, for the testbench serializer."""
    with open(path, "w") as handle:
        for value in samples:
            handle.write("%03x\n" % (int(value) & 0xFFF))
