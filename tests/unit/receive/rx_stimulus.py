#!/usr/bin/env python3
"""Receive unit stimulus: frames TLPs and DLLPs onto the PIPE lanes."""

import argparse
import json
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from dll_crc import dllp_crc, lcrc  # noqa: E402

STP, SDP, END, EDB = 0xFB, 0x5C, 0xFD, 0xFE
VENDOR_ID = 0xFFFE


def header(kind, length=0, tag=0, address=0):
    """Header bytes of one TLP kind."""
    fmt_type = {
        "mwr": 0x40, "mwr4": 0x60, "mrd": 0x00, "cpl": 0x0A, "cpld": 0x4A, "msgd": 0x72, "cfg": 0x72,
    }[kind]
    dwords = 4 if fmt_type & 0x20 else 3
    data = bytearray(4 * dwords)
    data[0] = fmt_type
    data[2] = (length >> 8) & 0x03
    data[3] = length & 0xFF
    data[4] = 0x01
    data[6] = tag & 0xFF
    data[7] = 0xFF
    data[8:12] = address.to_bytes(4, "big")
    if kind == "cfg":
        data[7] = 0x7F
        data[10] = VENDOR_ID >> 8
        data[11] = VENDOR_ID & 0xFF
        data[12] = 1
        data[13] = address & 0xFF
    elif kind == "msgd":
        data[7] = 0x7E
    return bytes(data)


def tlp_class(kind):
    if kind in ("mwr", "mwr4", "msgd", "cfg"):
        return 0
    if kind == "mrd":
        return 1
    return 2


def make_tlp(kind, payload_dwords, tag, rng):
    has_data = kind in ("mwr", "mwr4", "cpld", "msgd", "cfg")
    length = payload_dwords if has_data else (1 if kind == "mrd" else 0)
    body = header(kind, length, tag, rng.randrange(1 << 30) * 4)
    payload = bytes(rng.randrange(256) for _ in range(4 * payload_dwords)) if has_data else b""
    return {"kind": kind, "class": tlp_class(kind), "bytes": (body + payload).hex(), "cfg": kind == "cfg"}


class Link:
    """Packs packets into 32-byte blocks, at most max_starts starts a block."""

    def __init__(self, max_starts):
        self.max_starts = max_starts
        self.blocks = []
        self.current = []
        self.starts = 0
        self.needs = []
        self.boundaries = set()

    def boundary(self):
        """End the block so that the partner can wait for credit before the next one."""
        self.idle_to_block_end()
        self.boundaries.add(len(self.blocks))

    def _symbols(self, symbols):
        for symbol in symbols:
            if len(self.current) == 32:
                self.blocks.append(self.current)
                self.current = []
                self.starts = 0
            self.current.append(symbol)

    def _align_start(self):
        if len(self.current) == 32:
            self.blocks.append(self.current)
            self.current = []
            self.starts = 0
        if self.starts >= self.max_starts:
            self.idle_to_block_end()
        self.starts += 1

    def idle_to_block_end(self):
        while self.current and len(self.current) < 32:
            self.current.append((0, 0))
        if self.current:
            self.blocks.append(self.current)
        self.current = []
        self.starts = 0

    def idle(self, dwords):
        self._symbols([(0, 0)] * (4 * dwords))

    def tlp(self, seq, body, corrupt=False, edb=False, need=None, lost_end=False):
        self._align_start()
        if need is not None:
            self.needs.append((len(self.blocks), need))
        crc = bytearray(lcrc(seq, body))
        if corrupt:
            crc[0] ^= 0x01
        field = [(seq >> 8) & 0x0F, seq & 0xFF]
        symbols = [(STP, 1)] + [(b, 0) for b in field + list(body) + list(crc)] + [(EDB if edb else END, 1)]
        # a bit error leaves the END as a data byte of zero
        if lost_end:
            symbols[-1] = (0, 0)
        self._symbols(symbols)

    def dllp(self, content):
        self._align_start()
        crc = dllp_crc(content)
        self._symbols([(SDP, 1)] + [(b, 0) for b in list(content) + list(crc)] + [(END, 1)])

    def extra_starts(self):
        """A block with one start more than allowed, each a DLLP."""
        self.idle_to_block_end()
        block = []
        for _ in range(self.max_starts + 1):
            content = bytes([0x00, 0x00, 0x00, 0x00])
            block += [(SDP, 1)] + [(b, 0) for b in list(content) + list(dllp_crc(content))] + [(END, 1)]
        block += [(0, 0)] * (32 - len(block))
        self.blocks.append(block)

    def finish(self):
        self.idle_to_block_end()

    def lanes(self, block):
        data = 0
        datak = 0
        for b, (value, k) in enumerate(block):
            data |= value << (32 * (b % 8) + 8 * (b // 8))
            datak |= k << (4 * (b % 8) + b // 8)
        return data, datak


def scenario(name, rng, max_starts, posted_units=None, flow_control=False):
    link = Link(max_starts)
    tlps = []
    events = {"nak_expected": 0, "dllps": 0, "framing": 0, "errors": [], "overflow": False}
    seq = 0

    budget = {"units": posted_units, "headers": 64}

    def send(kind, payload=0, digest=False, **flags):
        nonlocal seq
        # keep to the posted credits while the fabric holds posted back
        if budget["units"] is not None and tlp_class(kind) == 0 and kind != "cfg":
            units = (payload + 3) // 4
            if units > budget["units"] or budget["headers"] == 0:
                kind = "cpld" if payload else "cpl"
            else:
                budget["units"] -= units
                budget["headers"] -= 1
        tlp = make_tlp(kind, payload, seq & 0xFF, rng)
        tlp["seq"] = seq
        body = bytes.fromhex(tlp["bytes"])
        # set TD and send a digest dword after the payload, which the fabric never sees
        if digest:
            body = bytes([body[0], body[1], body[2] | 0x80]) + body[3:]
            tlp["bytes"] = body.hex()
            body += bytes(rng.randrange(256) for _ in range(4))
        units = (payload + 3) // 4 if tlp["bytes"][0] in "4567" else 0
        need = [0] * 6
        need[2 * tlp["class"]] = 1
        need[2 * tlp["class"] + 1] = units
        link.tlp(seq, body, need=need, **flags)
        if flow_control and seq % 3 == 2:
            link.boundary()
        return tlp

    link.idle(16)
    if name == "minimum":
        for _ in range(120):
            kind = rng.choice(["mrd", "cpl", "mwr", "cpld"])
            tlps.append(send(kind, 1 if kind in ("mwr", "cpld") else 0))
            seq += 1
    elif name == "long":
        for _ in range(40):
            kind = rng.choice(["mwr", "cpld", "mwr4"])
            tlps.append(send(kind, rng.choice([1, 4, 5, 9, 16, 31, 64])))
            seq += 1
    elif name == "mixed":
        for _ in range(200):
            kind = rng.choice(["mrd", "cpl", "mwr", "cpld", "mwr4", "msgd"])
            payload = rng.choice([1, 2, 3, 4, 5, 8, 9, 12, 17]) if kind in ("mwr", "cpld", "mwr4", "msgd") else 0
            if rng.random() < 0.15:
                content = bytes([0x00, 0x00, rng.randrange(16), rng.randrange(256)])
                link.dllp(content)
                events["dllps"] += 1
            if rng.random() < 0.05:
                link.idle(rng.randrange(1, 9))
            tlps.append(send(kind, payload))
            seq += 1
    elif name == "errors":
        # bad LCRC, later sequence, EDB, duplicate, then the partner replays from the bad one
        for _ in range(10):
            tlps.append(send("mwr", 2))
            seq += 1
        bad = seq
        link.tlp(bad, bytes.fromhex(make_tlp("mwr", 1, 0, rng)["bytes"]), corrupt=True)
        events["nak_expected"] += 1
        link.tlp(bad + 1, bytes.fromhex(make_tlp("mrd", 0, 0, rng)["bytes"]))
        link.tlp(bad, bytes.fromhex(make_tlp("mwr", 1, 0, rng)["bytes"]), edb=True)
        link.idle(40)
        for _ in range(10):
            tlps.append(send("cpld", 3))
            seq += 1
        link.tlp(seq - 3, bytes.fromhex(make_tlp("mrd", 0, 0, rng)["bytes"]))
        link.idle(8)
        link.extra_starts()
        events["framing"] += 1
        link.idle(40)
        for _ in range(10):
            tlps.append(send("mrd", 0))
            seq += 1
        events["errors"] = ["lcrc", "seq", "framing"]
    elif name == "overflow":
        # the partner ignores its non-posted header credit while the fabric holds reads back
        for _ in range(120):
            tlps.append(send("mrd", 0))
            seq += 1
        events["nak_expected"] += 1
        events["errors"] = ["overflow"]
        events["overflow"] = True
    elif name == "config":
        for index in range(6):
            tlps.append(send("mwr", 1))
            seq += 1
            tlp = send("cfg", 1)
            tlp["address"] = index
            tlps.append(tlp)
            seq += 1
            link.idle(64)
    elif name == "single":
        tlps.append(send("mrd", 0))
        seq += 1
        link.idle(120)
        tlps.append(send("mwr", 1))
        seq += 1
    elif name == "digest":
        # equal lengths before and after each digest, then a random mix with digests on half
        for kind, digest in [("mwr", False), ("mwr", True), ("mwr", False), ("cpld", True), ("cpld", False)]:
            tlps.append(send(kind, 4, digest=digest))
            seq += 1
        for _ in range(120):
            kind = rng.choice(["mrd", "cpl", "mwr", "cpld", "mwr4"])
            payload = rng.choice([1, 3, 4, 5, 8, 12, 16, 33, 64]) if kind in ("mwr", "cpld", "mwr4") else 0
            tlps.append(send(kind, payload, digest=rng.random() < 0.5))
            seq += 1
    elif name == "runaway":
        # the posted region full, then a write whose END is lost runs on over idle blocks
        for _ in range(6):
            tlps.append(send("mwr", 64))
            seq += 1
        link.idle(40)
        lost = make_tlp("mwr", 1, seq & 0xFF, rng)
        link.tlp(seq, bytes.fromhex(lost["bytes"]), lost_end=True)
        link.idle_to_block_end()
        link.idle(8 * 13)
        events["framing"] += 1
        events["nak_expected"] += 1
        events["errors"] = ["framing"]
        link.idle(40)
        lost["seq"] = seq
        link.tlp(seq, bytes.fromhex(lost["bytes"]))
        tlps.append(lost)
        seq += 1
    elif name == "burst":
        for _ in range(64):
            tlps.append(send("mrd", 0))
            seq += 1
        for _ in range(30):
            tlps.append(send("mwr", 1))
            seq += 1
    link.idle(64)
    link.finish()
    return link, tlps, events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("scenario")
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--max-starts", type=int, default=2)
    parser.add_argument("--ready", default="high", choices=["high", "random", "posted-stall", "posted-hold", "np-stall"])
    args = parser.parse_args()
    rng = random.Random(args.seed)
    posted_units = None
    # the partner waits for credit except in the short back-to-back streams
    flow_control = args.scenario not in ("minimum", "burst", "single", "overflow")
    link, tlps, events = scenario(args.scenario, rng, args.max_starts, posted_units, flow_control)
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "blocks.hex", "w") as handle:
        for block in link.blocks:
            data, datak = link.lanes(block)
            handle.write(f"ff{datak:08x}{data:064x}\n")
    # credit need of each stretch that starts at a boundary
    with open(args.out / "credits.hex", "w") as handle:
        if flow_control:
            link.boundaries.add(0)
        starts = sorted(link.boundaries)
        for index in range(len(link.blocks)):
            need = [0] * 6
            if index in link.boundaries:
                following = [b for b in starts if b > index]
                stop = following[0] if following else len(link.blocks)
                for block, tlp_need in link.needs:
                    if index <= block < stop:
                        need = [a + b for a, b in zip(need, tlp_need)]
            flag = 1 if index in link.boundaries else 0
            handle.write(f"{flag:x}" + "".join(f"{value:03x}" for value in need) + "\n")
    cycles = int(len(link.blocks) * 1.2) + 20000
    with open(args.out / "ready.hex", "w") as handle:
        for cycle in range(cycles):
            if args.ready == "high":
                ready = 7
            elif args.ready == "random":
                ready = rng.randrange(8) if rng.random() < 0.3 else 7
            elif args.ready == "np-stall":
                ready = 5 if cycle < 2 * len(link.blocks) else 7
            elif args.ready == "posted-hold":
                ready = 6 if cycle < 2 * len(link.blocks) else 7
            else:
                ready = 6 if cycle < len(link.blocks) else 7
            handle.write(f"{ready:x}\n")
    expected = {"tlps": tlps, "events": events, "blocks": len(link.blocks)}
    (args.out / "expected.json").write_text(json.dumps(expected, indent=1))
    print(f"{args.scenario}: {len(tlps)} TLPs in {len(link.blocks)} blocks")


if __name__ == "__main__":
    main()
