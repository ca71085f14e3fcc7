MASK32 = 0xFFFFFFFF


def answer(result, tick):
    """Data and data mask of the answer to the frame at tick, carried by the next frame."""
    ticks = [row[0] for row in result.spi]
    _, _, miso, mask, _ = result.spi[ticks.index(tick) + 1]
    return (miso >> 16) & MASK32, (mask >> 16) & MASK32
