#!/usr/bin/env python3
"""Beat-aligned stimulus and expected LCRCs for the LCRC engine testbench."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from dll_crc import lcrc  # noqa: E402


def pack(tlps, engines, rng, even_starts):
    """Split TLP dword lists into beats of at most `engines` pieces."""
    beats = []
    pieces = []
    position = 0
    for seq, dwords in tlps:
        if pieces and len(pieces) == engines:
            beats.append(pieces)
            pieces = []
            position = 0
        gap = rng.choice([0, 0, 0, 1, 2])
        position += gap
        if even_starts and position % 2:
            position += 1
        if position > 7:
            beats.append(pieces)
            pieces = []
            position = 0
        offset = 0
        first = True
        while offset < len(dwords):
            take = min(8 - position, len(dwords) - offset)
            last = offset + take == len(dwords)
            pieces.append(dict(first=first, last=last, low=position, high=position + take - 1,
                               seq=seq, data=dwords[offset:offset + take], tlp=dwords))
            offset += take
            position += take
            first = False
            if not last or position > 7 or len(pieces) == engines:
                beats.append(pieces)
                pieces = []
                position = 0
    if pieces:
        beats.append(pieces)
    return beats


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engines", type=int, default=2)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    parser.add_argument("output")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    tlps = []
    for index in range(args.count):
        size = rng.choice([3, 3, 4, 4, 5, 8, rng.randint(3, 68)])
        tlps.append((rng.randrange(4096), [rng.getrandbits(32) for _ in range(size)]))
    beats = pack(tlps, args.engines, rng, even_starts=args.engines == 2)

    lines = []
    corrupted = False
    for pieces in beats:
        while rng.random() < 0.2:
            lines.append("0 " + " ".join(["0"] * (8 * args.engines + 1)))
        data = [0] * 8
        fields = []
        expected = []
        for engine in range(args.engines):
            if engine < len(pieces):
                piece = pieces[engine]
                for index, word in enumerate(piece["data"]):
                    data[piece["low"] + index] = word
                fields += [1, int(piece["first"]), int(piece["last"]), piece["low"], piece["high"],
                           piece["seq"]]
                if piece["last"]:
                    raw = b"".join(word.to_bytes(4, "little") for word in piece["tlp"])
                    value = int.from_bytes(lcrc(piece["seq"], raw), "little")
                    expected += [1, value]
                else:
                    expected += [0, 0]
            else:
                fields += [0, 0, 0, 0, 0, 0]
                expected += [0, 0]
        if args.corrupt and expected[0] and not corrupted:
            expected[1] ^= 1
            corrupted = True
        words = "".join(f"{word:08x}" for word in reversed(data))
        lines.append("1 " + " ".join(f"{value:x}" for value in fields) + f" {words} "
                     + " ".join(f"{value:x}" for value in expected))
    pathlib.Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} beats for {len(tlps)} TLPs to {args.output}")


if __name__ == "__main__":
    main()
