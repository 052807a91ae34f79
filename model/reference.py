#!/usr/bin/env python3
"""Reference walker of the match engine, turn by turn, and a plain string-search oracle."""

from collections import Counter

CR, LF, SPACE, TAB = 13, 10, 32, 9
DASH, QUOTE, SEMICOLON = 45, 34, 59
MAP_ADDRESS = 0x800
FILTER_ADDRESS = 0x810
FILTER_ENTRIES = 8

KEYWORD, DELIMITER_MATCH, BOUNDARY_OPENED, BOUNDARY_OVERFLOW = 0, 1, 2, 3
MODE_NONE, MODE_DELIMITER, MODE_PARAMETER, MODE_HELD = 0, 1, 2, 3
BLANKS = (SPACE, TAB)
STACK_DEPTH = 4


def fold(byte):
    if 0x41 <= byte <= 0x5A:
        return byte + 0x20
    return byte


def hash_step(value, byte):
    # a step that would give 0 gives the byte, or 1 for NUL, so only the empty string hashes to 0
    mixed = (((value << 2) | (value >> 7)) & 0x1FF) ^ byte
    if mixed:
        return mixed
    return byte if byte else 1


def hash_string(text):
    value = 0
    for b in text:
        value = hash_step(value, b)
    return value


def pack_record(flow, offset, kind, output=0, value=0, depth=0, level=0, close=0, state=0):
    return (flow | offset << 16 | kind << 22 | output << 24 | value << 36 | depth << 45
            | level << 48 | close << 50 | state << 51)


def unpack_record(record):
    return {
        "flow": record & 0xFFFF,
        "offset": record >> 16 & 0x3F,
        "kind": record >> 22 & 3,
        "output": record >> 24 & 0xFFF,
        "hash": record >> 36 & 0x1FF,
        "depth": record >> 45 & 7,
        "level": record >> 48 & 3,
        "close": record >> 50 & 1,
        "state": record >> 51 & 0x7FF,
    }


class Boundary:
    """Boundary state of one context, as held in the saved state."""

    def __init__(self, saved=0):
        self.depth = saved >> 11 & 7
        self.mode = saved >> 14 & 3
        self.value = saved >> 16 & 0x1FF
        self.stack = [saved >> (25 + 9 * k) & 0x1FF for k in range(STACK_DEPTH)]
        low = saved >> 61 & 3
        flag = saved >> 63 & 1
        self.dashes = low if self.mode == MODE_DELIMITER else 0
        self.blanks = flag if self.mode == MODE_DELIMITER else 0
        self.quoted = flag if self.mode == MODE_PARAMETER else 0
        self.level = low if self.mode == MODE_HELD else 0
        self.close = flag if self.mode == MODE_HELD else 0

    def pack(self, state):
        # fields out of use are kept at zero so that saved states compare exactly
        saved = state | self.depth << 11 | self.mode << 14 | self.value << 16
        for k in range(STACK_DEPTH):
            saved |= self.stack[k] << (25 + 9 * k)
        low = self.dashes | self.level
        flag = self.blanks | self.quoted | self.close
        return saved | low << 61 | flag << 63

    def event(self, delimiter, parameter):
        if self.mode != MODE_NONE:
            return
        if delimiter:
            self.mode = MODE_DELIMITER
        elif parameter:
            self.mode = MODE_PARAMETER
        self._clear()

    def _clear(self):
        self.value = 0
        self.dashes = 0
        self.blanks = 0
        self.quoted = 0
        self.level = 0
        self.close = 0

    def _end(self):
        self.mode = MODE_NONE
        self._clear()

    def _search(self):
        """The stack search of a delimiter string that ends here; returns (level, close) or None."""
        # with two dashes pending the line names a boundary as a close, or one that ends in
        # two dashes as a delimiter; the entry nearest the top wins, a delimiter on a tie
        value = self.value
        for _ in range(self.dashes):
            value = hash_step(value, DASH)
        closed = self.value if self.dashes == 2 else None
        for level in range(self.depth - 1, -1, -1):
            if self.stack[level] == value:
                return level, 0
            if self.stack[level] == closed:
                return level, 1
        return None

    def _match(self, level, close):
        value = self.stack[level]
        self.depth = level if close else level + 1
        for k in range(self.depth, STACK_DEPTH):
            self.stack[k] = 0
        return (DELIMITER_MATCH, value, self.depth, level, close)

    def byte(self, b):
        """Process one raw byte; returns (kind, hash, depth, level, close) or None."""
        if self.mode == MODE_PARAMETER:
            if not self.quoted and self.value == 0 and b in BLANKS:
                return None
            if not self.quoted and b == QUOTE and self.value == 0:
                self.quoted = 1
                return None
            if self.quoted:
                ends = b in (QUOTE, CR, LF)
            else:
                ends = b in (CR, LF, SEMICOLON, SPACE, TAB)
            if not ends:
                self.value = hash_step(self.value, b)
                return None
            value = self.value
            self._end()
            if value == 0:
                return None
            if self.depth < STACK_DEPTH:
                self.stack[self.depth] = value
                self.depth += 1
                return (BOUNDARY_OPENED, value, self.depth, 0, 0)
            return (BOUNDARY_OVERFLOW, value, self.depth, 0, 0)

        if self.mode in (MODE_DELIMITER, MODE_HELD):
            # line end: the whole line's match, else the one held since a blank
            if b in (CR, LF):
                found = self._search()
                if found is None and self.mode == MODE_HELD:
                    found = (self.level, self.close)
                self._end()
                return self._match(*found) if found else None

            # a held match stays to the line end, and every later byte is hashed in place
            if self.mode == MODE_HELD:
                self.value = hash_step(self.value, b)
                return None

            # the first blank of a run searches as a line end would
            if b in BLANKS:
                if not self.blanks:
                    found = self._search()
                    for _ in range(self.dashes):
                        self.value = hash_step(self.value, DASH)
                    self.dashes = 0
                    if found:
                        self.mode = MODE_HELD
                        self.level, self.close = found
                    else:
                        self.blanks = 1
                self.value = hash_step(self.value, b)
                return None

            self.blanks = 0
            if b == DASH:
                if self.dashes < 2:
                    self.dashes += 1
                else:
                    self.value = hash_step(self.value, DASH)
                return None
            for _ in range(self.dashes):
                self.value = hash_step(self.value, DASH)
            self.value = hash_step(self.value, b)
            self.dashes = 0
        return None


class Table:
    """Table image as the partition holds it, decoded for the walker."""

    def __init__(self, entries):
        self.entries = dict(entries)
        self.words = {}
        for address, data in self.entries.items():
            if address < MAP_ADDRESS:
                self.words[address] = self.decode(data)
        self.first_byte_map = 0
        for k in range(4):
            self.first_byte_map |= self.entries.get(MAP_ADDRESS + k, 0) << (64 * k)
        self.filters = {}
        for k in range(FILTER_ENTRIES):
            data = self.entries.get(FILTER_ADDRESS + k, 0)
            state = data & 0x7FF
            if state and state not in self.filters:
                self.filters[state] = (data >> 11 & 0x7FF, data >> 22 & 0xFFFFFFFF)

        # words that no transition or first byte enters are continuation words
        entered = {256 + b for b in range(256) if self.first_byte_map >> b & 1}
        for word in self.words.values():
            for label, target in word[0]:
                entered.add(target)
        self.continuation = set(self.words) - entered

    @staticmethod
    def decode(data):
        labels = []
        for slot in range(2):
            label = data >> (19 * slot) & 0xFF
            target = data >> (19 * slot + 8) & 0x7FF
            if target:
                labels.append((label, target))
        return (tuple(labels), data >> 38 & 0x7FF, data >> 49 & 0xFFF, data >> 61 & 1, data >> 62 & 1)

    @classmethod
    def from_hex(cls, path):
        entries = {}
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if not line or line.startswith("//"):
                    continue
                value = int(line, 16)
                address = value >> 64
                if address == 0xFFF:
                    break
                entries[address] = value & (2**64 - 1)
        return cls(entries)


class Context:
    """One flow context, advanced one turn at a time per the walk-loop turn rules."""

    def __init__(self, table, use_filter=True, record_requests=False):
        self.table = table
        self.use_filter = use_filter
        self.record_requests = record_requests
        self.requests = Counter()
        self.failure_events = {}
        self.turns = Counter()
        self.items = []
        self.data = None
        self.feed = None
        self.available = 0
        self.freed = 0
        self.outstanding = False

    def load(self, data, flow, header):
        self.data = data
        self.flow = flow
        self.state = header & 0x7FF
        self.boundary = Boundary(header)
        self.entered = False
        self.position = 0

    def _request(self, state):
        self.outstanding = True
        if self.record_requests:
            self.requests[state] += 1
        return state

    def _return(self):
        self.items.append(("state", self.flow, self.boundary.pack(self.state)))
        self.data = None

    def _root(self, fb):
        if self.table.first_byte_map >> fb & 1:
            self.state = 256 + fb
            self.entered = True
            return True
        self.state = 0
        return False

    def turn(self, arrived):
        """One turn. arrived: the word requested in the previous turn came back.
        Returns (requested state or None, cause of the turn)."""
        table = self.table

        # load
        if self.data is None:
            segment = self.feed() if self.feed else None
            if segment is None:
                return None, "idle"
            self.load(*segment)
            self.outstanding = False
            if self.state != 0:
                return self._request(self.state), "load"
            arrived = False

        if self.position >= self.available and self.position < len(self.data):
            if self.outstanding:
                return self._request(self.state), "wait"
            return None, "wait"

        # retry after a lost request
        if self.outstanding and not arrived:
            return self._request(self.state), "lost"
        word = table.words[self.state] if self.outstanding else None
        self.outstanding = False
        made = 0

        # output and flags of a state just entered
        if word is not None and self.entered:
            if word[2]:
                self.items.append(("record", pack_record(
                    self.flow, self.position - 1, KEYWORD, output=word[2],
                    depth=self.boundary.depth, state=self.state)))
                made += 1
            if word[3] or word[4]:
                self.boundary.event(word[3], word[4])
            self.entered = False

        # segment end after a final fetch
        if self.position == len(self.data):
            self._return()
            return None, "final"

        b = self.data[self.position]
        fb = fold(b)
        request = None
        cause = "byte"
        if self.state == 0:
            if self._root(fb):
                request = self._request(self.state)
            consumed = True
        else:
            target = 0
            for label, next_state in word[0]:
                if label == fb:
                    target = next_state
                    break
            if target:
                self.state = target
                self.entered = True
                request = self._request(target)
                consumed = True
            else:
                failure = word[1]
                if self.record_requests:
                    events = self.failure_events.setdefault(self.state, Counter())
                    events[fb] += 1
                entry = table.filters.get(self.state) if self.use_filter else None
                if entry is not None and not entry[1] >> (fb & 31) & 1:
                    failure = entry[0]
                    self.turns["skip"] += 1
                if failure == 0:
                    if self._root(fb):
                        request = self._request(self.state)
                    consumed = True
                else:
                    continuation = failure in table.continuation
                    self.state = failure
                    self.entered = False
                    request = self._request(failure)
                    consumed = False
                    cause = "continuation" if continuation else "failure"

        if consumed:
            offset = self.position
            self.position += 1
            if self.position == 32 and len(self.data) > 32:
                self.freed += 1
            event = self.boundary.byte(b)
            if event is not None:
                kind, value, depth, level, close = event
                self.items.append(("record", pack_record(
                    self.flow, offset, kind, value=value, depth=depth, level=level, close=close)))
                made += 1
            if self.position == len(self.data):
                self.freed += 1
                # a third item in one turn waits for the next turn
                if request is None and made < 2:
                    self._return()
        return request, cause

    def run_segment(self, data, flow, header):
        """Walk one segment with every request granted; returns its items."""
        start = len(self.items)
        segment = [(data, flow, header)]
        self.feed = lambda: segment.pop() if segment else None
        self.available = len(data)
        arrived = False
        while True:
            request, cause = self.turn(arrived)
            self.turns[cause] += 1
            if cause == "byte":
                self.turns["bytes"] += 1
            arrived = request is not None
            if self.data is None and not segment:
                break
        self.feed = None
        return self.items[start:]


def walk_flows(table, segments, use_filter=True):
    """segments: list of (flow, data) in input order. Returns per segment (header, items) and turn counts."""
    context = Context(table, use_filter)
    saved = {}
    results = []
    for flow, data in segments:
        header = saved.get(flow, 0)
        items = context.run_segment(data, flow, header)
        saved[flow] = items[-1][2]
        results.append((header, items))
    return results, context.turns


# PLAIN STRING-SEARCH ORACLE

def _occurrences(text, pattern):
    found = []
    start = text.find(pattern)
    while start >= 0:
        found.append(start + len(pattern) - 1)
        start = text.find(pattern, start + 1)
    return found


def _parameter_scan(text, start, stop):
    """Scan a parameter value from start; returns (terminator or None, hash, quoted)."""
    value = 0
    quoted = 0
    for position in range(start, stop):
        b = text[position]
        if not quoted and value == 0 and b in (SPACE, TAB):
            continue
        if not quoted and b == QUOTE and value == 0:
            quoted = 1
        elif quoted and b in (QUOTE, CR, LF):
            return position, value, quoted
        elif not quoted and b in (CR, LF, SEMICOLON, SPACE, TAB):
            return position, value, quoted
        else:
            value = hash_step(value, b)
    return None, value, quoted


def _delimiter_scan(text, start, stop):
    """Scan a delimiter line from start; returns (terminator or None, string)."""
    for position in range(start, stop):
        if text[position] in (CR, LF):
            return position, text[start:position]
    return None, text[start:stop]


def _string_search(string, stack, close_allowed=True):
    """Level, close flag and hash of the open boundary that a delimiter string names, or None."""
    value = hash_string(string)
    closed = hash_string(string[:-2]) if close_allowed and string.endswith(b"--") else None
    for level in range(len(stack) - 1, -1, -1):
        if stack[level] == value:
            return level, 0, value
        if stack[level] == closed:
            return level, 1, closed
    return None


def _held_search(string, stack):
    """The match of the text before the first run of blanks that gives one, or None."""
    for position, b in enumerate(string):
        if b in (SPACE, TAB) and (position == 0 or string[position - 1] not in (SPACE, TAB)):
            found = _string_search(string[:position], stack)
            if found:
                return found
    return None


def _delimiter_search(string, stack):
    """The match of a whole delimiter line, or else the held one."""
    held = _held_search(string, stack)
    return _string_search(string, stack, close_allowed=held is None) or held


class Oracle:
    """Expected events of a flow from plain string search and a direct multipart parser."""

    def __init__(self, keywords, delimiter=b"\r\n--", parameter=b"boundary="):
        self.keywords = [bytes(fold(b) for b in k) for k in keywords]
        self.delimiter = delimiter
        self.parameter = parameter
        self.prefixes = set()
        for pattern in self.keywords + [delimiter, parameter]:
            for length in range(1, len(pattern) + 1):
                self.prefixes.add(pattern[:length])
        self.longest = max(len(p) for p in self.prefixes)

    def longest_prefix(self, folded, end):
        for length in range(min(self.longest, end), 0, -1):
            if folded[end - length:end] in self.prefixes:
                return folded[end - length:end]
        return b""

    def flow(self, text, cuts):
        """text: the whole flow; cuts: segment end positions. Returns, per segment, the
        expected events and the automaton string and boundary fields at its end."""
        folded = bytes(fold(b) for b in text)
        matches = {}
        for index, keyword in enumerate(self.keywords):
            for end in _occurrences(folded, keyword):
                matches.setdefault(end, set()).add(index)

        # tokens: an event after byte p opens a token at p + 1 unless one is open
        events = {}
        for end in _occurrences(folded, self.parameter):
            events[end] = "parameter"
        for end in _occurrences(folded, self.delimiter):
            events[end] = "delimiter"
        tokens = []
        busy_until = -1
        for position in sorted(events):
            if position + 1 <= busy_until:
                continue
            start = position + 1
            if events[position] == "parameter":
                end = _parameter_scan(text, start, len(text))[0]
            else:
                end = _delimiter_scan(text, start, len(text))[0]
            tokens.append((events[position], start, end))
            if end is None:
                break
            busy_until = end

        # stack after each token
        stack = []
        history = []
        boundary_events = {}
        for kind, start, end in tokens:
            if end is None:
                break
            if kind == "parameter":
                value = _parameter_scan(text, start, end + 1)[1]
                if value:
                    if len(stack) < STACK_DEPTH:
                        stack.append(value)
                        boundary_events[end] = (BOUNDARY_OPENED, value, len(stack), 0, 0)
                    else:
                        boundary_events[end] = (BOUNDARY_OVERFLOW, value, len(stack), 0, 0)
            else:
                found = _delimiter_search(text[start:end], stack)
                if found:
                    level, close, value = found
                    del stack[level if close else level + 1:]
                    boundary_events[end] = (DELIMITER_MATCH, value, len(stack), level, close)
            history.append((end, list(stack)))

        def stack_before(position):
            current = []
            for end, snapshot in history:
                if end >= position:
                    break
                current = snapshot
            return current

        results = []
        begin = 0
        for cut in cuts:
            expected = []
            for position in range(begin, cut):
                if position in boundary_events:
                    expected.append(("boundary", position - begin) + boundary_events[position])
                if position in matches:
                    expected.append(("keyword", position - begin, frozenset(matches[position]),
                                     self.longest_prefix(folded, position + 1),
                                     len(stack_before(position + 1))))
            stack = stack_before(cut)
            mode, value, dashes, quoted, blanks, level, close = MODE_NONE, 0, 0, 0, 0, 0, 0
            for kind, start, end in tokens:
                if start <= cut and (end is None or end >= cut):
                    if kind == "parameter":
                        mode = MODE_PARAMETER
                        _, value, quoted = _parameter_scan(text, start, cut)
                    else:
                        mode = MODE_DELIMITER
                        partial = _delimiter_scan(text, start, cut)[1]
                        held = _held_search(partial, stack)
                        if held:
                            mode = MODE_HELD
                            level, close, _ = held
                            value = hash_string(partial)
                        elif partial[-1:] in (b" ", b"\t"):
                            blanks = 1
                            value = hash_string(partial)
                        else:
                            dashes = min(2, len(partial) - len(partial.rstrip(b"-")))
                            value = hash_string(partial[:len(partial) - dashes])
                    break
            results.append({
                "events": expected,
                "string": self.longest_prefix(folded, cut),
                "depth": len(stack),
                "stack": stack + [0] * (STACK_DEPTH - len(stack)),
                "mode": mode,
                "hash": value,
                "dashes": dashes,
                "quoted": quoted,
                "blanks": blanks,
                "level": level,
                "close": close,
            })
            begin = cut
        return results
