import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from bfmodel import secded  # noqa: E402

parser = argparse.ArgumentParser(description="Write SECDED test vectors from the Python model.")
parser.add_argument("--width", type=int, required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--words", type=int, default=24)
parser.add_argument("--seed", type=int, default=1)
args = parser.parse_args()

dw = args.width
cw = secded.code_bits(dw)
rng = random.Random(args.seed * 1000 + dw)
words = [0, (1 << dw) - 1, 0x5555_5555 & ((1 << dw) - 1)] + [rng.getrandbits(dw) for _ in range(args.words)]

# One line per case: data, code, received word, decoded data, single, double (hex)
lines = []
for data in words:
    code = secded.encode(data, dw)
    flips = [0] + [1 << bit for bit in range(cw)]
    flips += [(1 << a) | (1 << b) for a, b in (sorted(rng.sample(range(cw), 2)) for _ in range(12))]
    flips += [(1 << a) | (1 << a + 1) for a in range(0, cw - 1, 5)]
    flips += [sum(1 << b for b in rng.sample(range(cw), 3)) for _ in range(8)]
    for flip in flips:
        received = code ^ flip
        got, single, double = secded.decode(received, dw)
        lines.append(f"{data:x} {code:x} {received:x} {got:x} {int(single)} {int(double)}")

Path(args.out).write_text("\n".join(lines) + "\n")
print(f"gen_vectors: {len(lines)} vectors for DW = {dw} in {args.out}")
