#!/usr/bin/env python3
"""Receive unit check: rebuilds TLPs from the fabric beats and compares them with the stimulus."""

import json
import pathlib
import sys


def dwords_of(value, count):
    return [(value >> (32 * i)) & 0xFFFFFFFF for i in range(count)]


def tlp_dwords(data):
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def rebuild(lines):
    delivered = []
    current = None
    problems = []
    for line in lines:
        if not line.startswith("BEAT"):
            continue
        _, time, sop, eop, eop_dw, klass, hdr, data = line.split()
        if any(c in "xXzZ" for c in sop + eop + eop_dw + klass):
            problems.append(f"{time}: unknown control bits on the port")
            continue
        # unknown data outside a TLP is allowed, inside it fails the compare below
        hdr = hdr.replace("x", "0").replace("X", "0")
        data = data.replace("x", "0").replace("X", "0")
        sop, eop, eop_dw, klass = int(sop), int(eop), int(eop_dw, 16), int(klass, 16)
        hdr = dwords_of(int(hdr, 16), 8)
        data = dwords_of(int(data, 16), 8)
        for segment in range(2):
            if sop >> segment & 1:
                if current is not None:
                    problems.append(f"{time}: start while a TLP is open")
                current = {"class": (klass >> (2 * segment)) & 3, "hdr": hdr[4 * segment:4 * segment + 4],
                           "payload": [], "time": int(time)}
                dw0 = current["hdr"][0]
                has_data = (dw0 >> 6) & 1
                length = (((dw0 >> 16) & 0x3) << 8) | ((dw0 >> 24) & 0xFF)
                current["length"] = length if has_data else 0
            if current is None:
                continue
            if current["length"]:
                current["payload"] += data[4 * segment:4 * segment + 4]
            if eop >> segment & 1:
                end_dword = (eop_dw >> (2 * segment)) & 3
                if current["length"] and (current["length"] - 1) % 4 != end_dword:
                    problems.append(f"{time}: eop_dw {end_dword} against length {current['length']}")
                current["payload"] = current["payload"][:current["length"]]
                delivered.append(current)
                current = None
    return delivered, problems


def main():
    directory = pathlib.Path(sys.argv[1])
    expected = json.loads((directory / "expected.json").read_text())
    lines = (directory / "log.txt").read_text().splitlines()
    early = []
    if any(line.startswith("RESET_DONE") for line in lines):
        cut = next(i for i, line in enumerate(lines) if line.startswith("RESET_DONE"))
        start = next(i for i, line in enumerate(lines) if line.startswith("RESET_START"))
        early = lines[:start]
        lines = lines[cut:]
    clean = expected["events"]["nak_expected"] == 0 and expected["events"]["framing"] == 0
    delivered, problems = rebuild(lines)
    failures = list(problems)

    # check that every credit of a delivered TLP comes back through the read pointers
    end = [line for line in lines if line.startswith("END")]
    if end:
        fields = dict(item.split("=") for item in end[0].split()[2:])
        hdr_freed = int(fields["hdr_freed"], 16)
        data_freed = int(fields["data_freed"], 16)
        for c in range(3):
            tlps = [t for t in delivered if t["class"] == c]
            want_hdr = len(tlps) % 256
            want_data = sum((t["length"] + 3) // 4 for t in tlps) % 4096
            got_hdr = (hdr_freed >> (8 * c)) & 0xFF
            got_data = (data_freed >> (12 * c)) & 0xFFF
            if (got_hdr, got_data) != (want_hdr, want_data):
                failures.append(f"class {c}: {got_hdr} header and {got_data} data credits freed, "
                                f"expected {want_hdr} and {want_data}")

    # before a reset every class delivered an intact prefix of its TLPs
    if early:
        before, early_problems = rebuild(early)
        failures += early_problems
        for c in range(3):
            want = [t for t in expected["tlps"] if not t["cfg"] and t["class"] == c]
            got = [t for t in before if t["class"] == c]
            for w, g in zip(want, got):
                words = tlp_dwords(bytes.fromhex(w["bytes"]))
                header_dwords = 4 if (words[0] >> 5) & 1 else 3
                if g["hdr"][:header_dwords] != words[:header_dwords] or g["payload"] != words[header_dwords:]:
                    failures.append(f"before the reset, class {c} TLP seq {w['seq']} differs")
                    break
        print(f"  before the reset: {len(before)} TLPs delivered intact")

    print(f"check {directory.name}: {len(delivered)} TLPs delivered")
    acks = [int(line.split()[2]) for line in lines if line.startswith("ACK")]
    naks = [int(line.split()[2]) for line in lines if line.startswith("NAK")]
    fabric = [t for t in expected["tlps"] if not t["cfg"]]
    link_down = any(line.startswith("LINK_DOWN") for line in lines)
    if expected["events"]["overflow"]:
        # without a replaying partner only the TLPs before the overflow arrive, each once
        accepted = (naks[0] + 1) if naks else len(fabric)
        fabric = fabric[:accepted]
        expected["tlps"] = expected["tlps"][:accepted]
        print(f"  overflow after {accepted} TLPs")
    by_class = {c: [t for t in fabric if t["class"] == c] for c in range(3)}
    got_class = {c: [t for t in delivered if t["class"] == c] for c in range(3)}
    if link_down:
        # TLPs committed before the link went down are delivered first, then the whole restarted stream
        for c in range(3):
            extra = len(got_class[c]) - len(by_class[c])
            if extra < 0:
                failures.append(f"class {c}: {len(got_class[c])} delivered, at least {len(by_class[c])} expected")
                continue
            before, after = got_class[c][:extra], got_class[c][extra:]
            for g, w in zip(before, by_class[c]):
                words = tlp_dwords(bytes.fromhex(w["bytes"]))
                header_dwords = 4 if (words[0] >> 5) & 1 else 3
                if g["hdr"][:header_dwords] != words[:header_dwords] or g["payload"] != words[header_dwords:]:
                    failures.append(f"class {c}: TLP seq {w['seq']} delivered before the link went down differs")
                    break
            got_class[c] = after
        delivered = [t for t in delivered if any(t is g for c in range(3) for g in got_class[c])]
        print(f"  link down: {len(delivered)} TLPs after the restart, the rest before it")
    for c in range(3):
        want, got = by_class[c], got_class[c]
        if len(want) != len(got):
            failures.append(f"class {c}: {len(got)} delivered, {len(want)} expected")
        for index, (w, g) in enumerate(zip(want, got)):
            words = tlp_dwords(bytes.fromhex(w["bytes"]))
            header_dwords = 4 if (words[0] >> 5) & 1 else 3
            want_hdr = words[:header_dwords] + [0] * (4 - header_dwords)
            want_payload = words[header_dwords:]
            if g["hdr"] != want_hdr or g["payload"] != want_payload:
                failures.append(f"class {c} TLP {index} (seq {w['seq']}) differs")
                break

    # non-posted and completions never pass an earlier posted TLP
    position = {}
    for c in range(3):
        for w, g in zip(by_class[c], got_class[c]):
            position[w["seq"]] = delivered.index(g)
    for t in fabric:
        if t["class"] == 0 or t["seq"] not in position:
            continue
        for earlier in fabric:
            if earlier["seq"] >= t["seq"]:
                break
            if earlier["class"] == 0 and earlier["seq"] in position and position[earlier["seq"]] > position[t["seq"]]:
                failures.append(f"seq {t['seq']} passed posted seq {earlier['seq']}")
                break

    configs = [line.split() for line in lines if line.startswith("CFG")]
    want_configs = [t for t in expected["tlps"] if t["cfg"]]
    if len(configs) != len(want_configs):
        failures.append(f"{len(configs)} configuration messages, {len(want_configs)} expected")
    for line, want in zip(configs, want_configs):
        words = tlp_dwords(bytes.fromhex(want["bytes"]))
        if dwords_of(int(line[2], 16), 4) != words[:4] or int(line[3], 16) != words[4]:
            failures.append(f"configuration message seq {want['seq']} differs")

    errors = [line for line in lines if line.startswith("ERR")]
    for kind in expected["events"]["errors"]:
        if not any(line.split()[2] == kind for line in errors):
            failures.append(f"no {kind} error reported")
    last_seq = max((t["seq"] for t in expected["tlps"]), default=-1)
    if expected["events"]["overflow"] and naks:
        acks.append(naks[0])
    if not acks or acks[-1] != last_seq:
        failures.append(f"last Ack {acks[-1] if acks else None}, expected {last_seq}")
    if link_down:
        # the cut at the link loss ends the open TLP as a framing error
        errors = [line for line in errors if line.split()[2] != "framing"]
    if clean and (naks or errors):
        failures.append(f"unexpected Nak or error: {naks[:3]} {errors[:3]}")
    if not clean and not naks:
        failures.append("no Nak for the damaged TLPs")
    dllps = sum(1 for line in lines if line.startswith("DLLP"))
    if dllps < expected["events"]["dllps"]:
        failures.append(f"{dllps} DLLPs found, {expected['events']['dllps']} sent")
    violations = [line for line in early + lines if line.split()[0] in ("READY_VIOLATION", "GRAY_VIOLATION", "RESET_VIOLATION")]
    if violations:
        failures.append(f"{len(violations)} violations, first {violations[0]}")
    end = [line for line in lines if line.startswith("END")]
    if not end:
        failures.append("simulation did not reach its end")
    elif "empty=1" not in end[0]:
        failures.append("receive queues not empty at the end")

    print(f"  Acks {len(acks)} (last {acks[-1] if acks else None}), Naks {len(naks)}, errors {len(errors)}, DLLPs {dllps}")
    for failure in failures:
        print("  FAIL", failure)
    print("PASS" if not failures else "FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
