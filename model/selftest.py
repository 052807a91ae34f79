#!/usr/bin/env python3
"""Check the compiled walker against the plain string-search oracle, and the committed cases."""

import argparse
import json
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import compiler
import generate
import reference

FLAG_BITS = (1 << 61) | (1 << 62)
OUTPUT_BITS = 0xFFF << 49


def spoil(image, fault):
    """Copy of the image entries with one compiler rule broken."""
    entries = image.entries()
    if fault == "flags":
        # keep only the flags of the delimiter and parameter states themselves
        for state, string in image.state_strings.items():
            own = image.own_flags[state]
            entries[state] &= ~FLAG_BITS
            entries[state] |= int(own[0]) << 61 | int(own[1]) << 62
    elif fault == "outputs":
        # each state names only the list of its own keyword
        keywords = [compiler.fold_bytes(k) for k in image.keywords]
        single = {tuple(l): i for i, l in enumerate(image.output_lists)}
        for state, string in image.state_strings.items():
            own = [i for i, k in enumerate(keywords) if k == string]
            entries[state] &= ~OUTPUT_BITS
            entries[state] |= single.get(tuple(own), 0) << 49
    return entries


def state_strings(table):
    """Strings of the real states, found from the first-byte map and the labels."""
    strings = {0: b""}
    queue = [(256 + b, bytes([b])) for b in range(256) if table.first_byte_map >> b & 1]
    while queue:
        state, string = queue.pop()
        strings[state] = string
        word = state
        while True:
            labels, failure = table.words[word][0], table.words[word][1]
            for label, target in labels:
                queue.append((target, string + bytes([label])))
            if failure not in table.continuation:
                break
            word = failure
    return strings


def compare(entries, keywords, lists, flows, label, quiet=False):
    """Walk flows on the table and compare every record and state return with the oracle."""
    table = reference.Table(entries)
    strings = state_strings(table)
    order = generate.round_robin(flows)
    results, _ = reference.walk_flows(table, [(flow, data) for flow, _, data in order])
    oracle = reference.Oracle(keywords)
    expected = {}
    for flow, segments in flows:
        cuts = []
        total = 0
        for data in segments:
            total += len(data)
            cuts.append(total)
        expected[flow] = iter(oracle.flow(b"".join(segments), cuts))

    mismatches = []
    for (flow, index, data), (header, items) in zip(order, results):
        want = next(expected[flow])
        got = []
        state_item = items[-1]
        for kind, record in [item[:2] for item in items[:-1]]:
            fields = reference.unpack_record(record)
            if fields["flow"] != flow or record >> 62:
                mismatches.append((label, flow, index, "record flow or reserved bits", hex(record)))
            if fields["kind"] == reference.KEYWORD:
                if fields["hash"] or fields["level"] or fields["close"]:
                    mismatches.append((label, flow, index, "keyword record fields", fields))
                got.append(("keyword", fields["offset"], frozenset(lists[fields["output"]]),
                            strings.get(fields["state"]), fields["depth"]))
            else:
                if fields["output"] or fields["state"]:
                    mismatches.append((label, flow, index, "boundary record fields", fields))
                got.append(("boundary", fields["offset"], fields["kind"], fields["hash"], fields["depth"],
                            fields["level"], fields["close"]))
        if got != want["events"]:
            mismatches.append((label, flow, index, "records", got, want["events"]))
        saved = state_item[2]
        boundary = reference.Boundary(saved)
        fields = {
            "string": strings.get(saved & 0x7FF),
            "depth": boundary.depth,
            "stack": boundary.stack,
            "mode": boundary.mode,
            "hash": boundary.value,
            "dashes": boundary.dashes,
            "quoted": boundary.quoted,
            "blanks": boundary.blanks,
            "level": boundary.level,
            "close": boundary.close,
        }
        want_fields = {k: want[k] for k in fields}
        if state_item[0] != "state" or state_item[1] != flow or fields != want_fields:
            mismatches.append((label, flow, index, "state return", fields, want_fields))
    if mismatches and not quiet:
        for line in mismatches[:2]:
            print("  mismatch:", str(line)[:400])
    return mismatches


# TEXT

def random_keywords(rng):
    keywords = set()
    alphabet = "abcdRE-:;=\r\n"
    while len(keywords) < rng.randint(12, 40):
        keywords.add("".join(rng.choice(alphabet) for _ in range(rng.randint(1, 7))))
    keywords.add("; boundary=")
    keywords.add("x\r\n--")
    return sorted(keywords)


def random_text(rng, keywords, length):
    boundaries = ["b1", "--b2", "----=_P", "q-", "Z9", "zz--zz", "h0C", "s b", "s  b", "t\tb", " c", "d --", "s", "ab--"]
    pieces = []
    while sum(len(p) for p in pieces) < length:
        pick = rng.random()
        if pick < 0.25:
            word = rng.choice(keywords)
            pieces.append("".join(c.upper() if rng.random() < 0.5 else c for c in word))
        elif pick < 0.35:
            value = rng.choice(boundaries)
            quote = rng.choice(['"', ""])
            pieces.append(rng.choice(["boundary=", "; BOUNDARY=", "Boundary=", "boundary= ", "boundary=\t "])
                          + quote + value + quote
                          + rng.choice(["\r\n", ";", " ", "\t", ""]))
        elif pick < 0.5:
            pieces.append("\r\n--" + rng.choice(boundaries) + rng.choice(["", "--", "-", "---"])
                          + rng.choice(["\r\n", " ", "\t", "x", " \t \r\n", "  x", " x\r\n", " b1\r\n", "\t--\r\n"]))
        else:
            pieces.append("".join(rng.choice("abcdxyzRE-:;=\" \t\r\n") for _ in range(rng.randint(1, 12))))
    return "".join(pieces).encode("latin-1")[:length]


def random_flows(rng, keywords, count, length):
    flows = []
    for index in range(count):
        text = random_text(rng, keywords, rng.randint(1, length))
        sizes = [rng.choice([1, 2, 3, 7, 31, 32, 33, 63, 64, rng.randint(1, 64)]) for _ in range(len(text))]
        flows.append((generate.flow_tag(index), generate.cut(text, sizes)))
    return flows


# CHECKS

def check_compiled(keywords, flows, label, fault=None):
    binary = [k.encode("latin-1") if isinstance(k, str) else k for k in keywords]
    profile = [b"".join(segments) for _, segments in flows]
    failures = 0
    variants = [("placed, filter", True, True), ("sequential, no filter", False, False)]
    for name, placement, use_filter in variants:
        image = compiler.compile_keywords(binary, profile, placement, use_filter)
        entries = spoil(image, fault) if fault else image.entries()
        found = compare(entries, binary, image.output_lists, flows, label + " " + name)
        failures += bool(found)
    return failures, image


def negative_controls(rng):
    """The comparison must catch an image with unmerged flags and one with unmerged outputs."""
    keywords = [k.encode("latin-1") for k in generate.DIRECTED_KEYWORDS]
    flows = generate.case_directed()["flows"]
    image = compiler.compile_keywords(keywords, None)
    failures = 0
    for fault in ("flags", "outputs"):
        found = compare(spoil(image, fault), keywords, image.output_lists, flows, fault, quiet=True)
        print("negative control, %-7s not merged: %s (%d mismatching segments)"
              % (fault, "caught" if found else "MISSED", len(found)))
        failures += not found
    return failures


BOUNDARY_TEXTS = [
    # text, then (kind, offset in the text, depth, level, close) of each boundary record
    (b'boundary="b"\r\n\r\n--b x\r\nbody\r\n--b-- x\r\n',
     [(2, 11, 1, 0, 0), (1, 21, 1, 0, 0), (1, 36, 0, 0, 1)]),
    (b'boundary= "b"\r\n\r\n--b\r\n--b--\r\nboundary=\t c;\r\n--c  \r\n',
     [(2, 12, 1, 0, 0), (1, 20, 1, 0, 0), (1, 27, 0, 0, 1), (2, 41, 1, 0, 0), (1, 49, 1, 0, 0)]),
    (b'boundary="s b"\r\n\r\n--s b\r\nboundary="s"\r\n\r\n--s x\r\n--s b\r\n--s b--\r\n',
     [(2, 13, 1, 0, 0), (1, 23, 1, 0, 0), (2, 36, 2, 0, 0), (1, 46, 2, 1, 0), (1, 53, 1, 0, 0),
      (1, 62, 0, 0, 1)]),
    (b'boundary="b"\r\n\r\n--b\r\n--b-- ', [(2, 11, 1, 0, 0), (1, 19, 1, 0, 0)]),
    (b'Content-Type: multipart/mixed; boundary="ab--"\r\n\r\n--ab--\r\nbody\r\n--ab--  \r\nmore\r\n--ab----\r\n',
     [(2, 45, 1, 0, 0), (1, 56, 1, 0, 0), (1, 72, 1, 0, 0), (1, 88, 0, 0, 1)]),
    # two dash steps leave the hash of "ar--" as it is, so its close reads as a delimiter
    (b'boundary="ar--"\r\n\r\n--ar--\r\n--ar----\r\n', [(2, 14, 1, 0, 0), (1, 25, 1, 0, 0), (1, 35, 1, 0, 0)]),
]


def check_boundary_texts():
    """Boundary records of a few delimiter lines and parameter forms against fixed expected records."""
    flows = [(generate.flow_tag(k), generate.cut(text, [7, 64, 64])) for k, (text, _) in enumerate(BOUNDARY_TEXTS)]
    image = generate.build({"keywords": [], "flows": flows, "profile": None})
    order = generate.round_robin(flows)
    results, _ = generate.walk(image, order)
    records = {flow: [] for flow, _ in flows}
    offsets = {flow: 0 for flow, _ in flows}
    final = {}
    for (flow, _, data), (_, items) in zip(order, results):
        for item in items:
            if item[0] == "record":
                fields = reference.unpack_record(item[1])
                if fields["kind"] != reference.KEYWORD:
                    records[flow].append((fields["kind"], offsets[flow] + fields["offset"], fields["depth"],
                                          fields["level"], fields["close"]))
            else:
                final[flow] = reference.Boundary(item[2])
        offsets[flow] += len(data)
    failures = sum(records[flow] != want for (flow, _), (_, want) in zip(flows, BOUNDARY_TEXTS))

    # a padded close at the end of a flow leaves the match held
    held = final[flows[3][0]]
    failures += (held.mode, held.level, held.close, held.depth) != (reference.MODE_HELD, 0, 1, 1)

    # strings that differ in the lowest bit of one byte hash apart
    failures += reference.hash_string(b"5_-") == reference.hash_string(b"5_,")
    print("boundary texts: %s" % ("pass" if not failures else "FAIL"))
    return failures


def check_cases():
    """Re-walk each committed case from its files and compare with its expected records."""
    failures = 0
    for name in sorted(generate.CASE_BUILDERS):
        folder = os.path.join(generate.CASES, name)
        if not os.path.isdir(folder):
            print("case %s: missing" % name)
            failures += 1
            continue
        table = reference.Table.from_hex(os.path.join(folder, "table.hex"))
        segments = read_words(os.path.join(folder, "segments.hex"))
        expected = read_words(os.path.join(folder, "expected.hex"))
        order = []
        headers = []
        for k in range(0, len(segments), 3):
            head = segments[k]
            size = head & 0xFF
            if size == 0:
                break
            data = (segments[k + 1] | segments[k + 2] << 256).to_bytes(64, "little")[:size]
            order.append((head >> 16 & 0xFFFF, head >> 96 & 0xFFFF, data))
            headers.append(head >> 32 & (2**64 - 1))
        results, _ = reference.walk_flows(table, [(flow, data) for flow, _, data in order])
        words = []
        for (header, items), given in zip(results, headers):
            if header != given:
                failures += 1
            for item in items:
                if item[0] == "record":
                    words.append(1 << 124 | item[1])
                else:
                    words.append(2 << 124 | item[1] << 64 | item[2])
        words.append(0)
        same = words == expected[:len(words)] and len(expected) == len(words)
        with open(os.path.join(folder, "outputs.json")) as handle:
            software = json.load(handle)
        keywords = [k.encode("latin-1") for k in software["keywords"]]
        flows = {}
        for flow, index, data in order:
            flows.setdefault(flow, []).append(data)
        found = compare(table.entries, keywords, software["output_lists"], list(flows.items()), name)
        print("case %-9s segments %5d  expected words %6d  files %s  oracle %s"
              % (name, len(order), len(expected), "agree" if same else "DIFFER",
                 "agrees" if not found else "DIFFERS"))
        failures += (not same) + bool(found)
    return failures


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--fault", choices=["flags", "outputs"],
                        help="break one compiler rule in every image; the test must then fail")
    parser.add_argument("--seeds", type=int, default=6)
    args = parser.parse_args()
    rng = random.Random(7)
    failures = 0

    # directed and workload keyword sets
    directed = generate.case_directed()
    count, _ = check_compiled(directed["keywords"], directed["flows"], "directed", args.fault)
    failures += count
    workload = generate.case_workload(seed=9, flows_count=12, segments_per_flow=30)
    count, image = check_compiled(workload["keywords"], workload["flows"], "workload set", args.fault)
    failures += count
    print("directed and workload keyword sets: %s (workload set uses %d state IDs)"
          % ("pass" if not failures else "FAIL", image.ids_used()))

    # random keyword sets and text
    random_failures = 0
    for seed in range(args.seeds):
        keywords = random_keywords(rng)
        flows = random_flows(rng, keywords, 16, 600)
        count, _ = check_compiled(keywords, flows, "random %d" % seed, args.fault)
        random_failures += count
    print("random keyword sets and text, %d seeds: %s" % (args.seeds, "pass" if not random_failures else "FAIL"))
    failures += random_failures

    if args.fault is None:
        failures += negative_controls(rng)
        failures += check_boundary_texts()
        failures += check_cases()

    print("selftest %s" % ("PASS" if not failures else "FAIL (%d)" % failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
