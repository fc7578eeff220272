# Ingest framing golden function

RAW_GAP = 600
PAIR_GAP = 3328
BEATS = 64

# The ingest registers the pins and enable first, so its events come one cycle after a
# beat at the pins, and its bank writes two cycles after. rst acts on the
# registered beat as well, so a beat in the cycle before rst rises is ignored too.


def prbs_bits(count=256):
    state = 0x7F
    bits = []
    for _ in range(count):
        new = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | new) & 0x7F
        bits.append(new)
    return bits


PRBS = prbs_bits()


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def ls_word(data, beat):
    """raw_wdata[3:0] of one beat, j = 2 row + tone."""
    word = 0
    for row in range(2):
        for tone in range(2):
            base = 48 * tone + 24 * row
            re = signed(data >> base, 12)
            im = signed(data >> (base + 12), 12)
            pilot = 2 * beat + tone
            a = 1 - 2 * PRBS[2 * pilot]
            q = 1 - 2 * PRBS[2 * pilot + 1]
            ls_re = re * a + im * q
            ls_im = im * a - re * q
            entry = ((ls_im & 0x3FFF) << 14) | (ls_re & 0x3FFF)
            word |= entry << (28 * (2 * row + tone))
    return word


def expected_events(words, tail=4):
    """Events per cycle for stimulus words (rst, enable, valid, first, ypol, data)."""
    events = []
    extended = list(words) + [words[-1]] * tail
    symbol_open = False
    closed = False
    column = 0
    count = 0
    writing = False
    x_pending = False
    x_doomed = False
    last_accept = None

    for cycle in range(1, len(extended)):
        before = extended[cycle - 1]
        now = extended[cycle]
        rst, enable = now[0], before[1]

        if rst:
            symbol_open = closed = x_pending = x_doomed = writing = False
            column = count = 0
            last_accept = None
        elif not enable:
            symbol_open = closed = x_pending = False
        elif before[2] and not before[0]:
            first, ypol, data = before[3], before[4], before[5]
            if first:
                if symbol_open:
                    events.append((cycle, "short"))
                    x_pending = False
                symbol_open = True
                closed = False
                column = ypol
                count = 0
                if ypol:
                    writing = x_pending and not x_doomed
                else:
                    writing = last_accept is None or cycle - last_accept >= RAW_GAP
            if first or symbol_open:
                if writing:
                    events.append((cycle + 1, "write %d %d %028x" % (column, count, ls_word(data, count))))
                count += 1
                if count == BEATS:
                    symbol_open = False
                    closed = True
                    if column == 0:
                        if x_pending:
                            events.append((cycle, "repeated"))
                        x_pending = True
                        x_doomed = not writing
                    else:
                        if not x_pending:
                            events.append((cycle, "orphan"))
                        elif x_doomed or (last_accept is not None and cycle - last_accept < PAIR_GAP):
                            events.append((cycle, "drop"))
                            events.append((cycle, "overrun"))
                        else:
                            events.append((cycle, "accept"))
                            last_accept = cycle
                        x_pending = False
            elif closed:
                events.append((cycle, "long"))
                closed = False

    last = len(extended)
    return sorted((event for event in events if event[0] < last), key=lambda event: (event[0], event[1]))
