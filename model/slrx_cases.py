"""Scenarios of the testbench runs. Each builds a Run of slrx_model, which turns it into
ingress beats, register steps and the expected descriptors and data."""

import collections

from slrx_model import (Run, Output, STATUS, REG, REG_RESET, FIGURE, config_word, key_of,
                        keys_in_set, keys_spread, nea2, pdcp_data, rlc_complete, rlc_segment,
                        segments, set_of, NEA2_KNOWN, count_rule)


class Link:
    """Sending side of one PDCP entity: SN, COUNT and ciphering as the peer does them."""

    def __init__(self, run, source, destination, lcid, config=None, count=0, key=None,
                 install=True):
        self.run = run
        self.source = source
        self.destination = destination
        self.lcid = lcid
        self.config = config_word() if config is None else config
        self.pdcp_bits = 18 if self.config & 2 else 12
        self.header = 3 if self.config & 2 else 2
        self.key = key
        self.count = count
        if install:
            run.install(source, destination, lcid, self.config, count, key)

    @property
    def rlc_bits(self):
        return 12 if self.config & 1 else 6

    @property
    def index_key(self):
        return key_of(self.source, self.destination, self.lcid)

    def pdu(self, size, count=None, control=False):
        """The next PDCP PDU as sent, and its plain text. count: the COUNT the sender uses."""
        if count is None:
            self.count = (self.count + 1) & 0xFFFFFFFF
            count = self.count
        sn = count & ((1 << self.pdcp_bits) - 1)
        plain = pdcp_data(self.run.rng, self.pdcp_bits, sn, size, control)
        if self.key is None or control:
            return plain, plain
        bearer = (self.config >> 2) & 0x1F
        direction = (self.config >> 7) & 1
        sent = plain[:self.header] + nea2(self.key, count, bearer, direction, plain[self.header:])
        return sent, plain

    def send(self, pdus, **options):
        return self.run.block(self.source, self.destination,
                              [(self.lcid, rlc_complete(p)) for p in pdus], **options)


def new_key(run):
    return bytes(run.rng.randrange(256) for _ in range(16))


def check_plain(run, first, plains):
    """The model must give back what the sender ciphered."""
    delivered = [o for o in run.outputs[first:] if o.data is not None]
    assert [o.data for o in delivered] == plains, "model and sender disagree on %s" % run.name


def unordered(run, first):
    for position, output in enumerate(run.outputs[first:]):
        output.early = max(output.early, position)


# workload

def workload():
    run = Run("workload", 101)
    rng = run.rng
    run.start()

    # short PDUs over 120 contexts, six MAC address pairs with LCIDs 0 to 19; every block
    # carries one pair, so the parser and lookup see a new key in every subPDU
    while True:
        pairs = [(rng.randrange(1 << 24), rng.randrange(1 << 24)) for _ in range(6)]
        keys = [(source, destination, lcid) for source, destination in pairs for lcid in range(20)]
        load = collections.Counter(set_of(key_of(*k)) for k in keys)
        if max(load.values()) <= 3:
            break
    first = len(run.outputs)
    for number in range(60):
        source, destination = pairs[number % len(pairs)]
        items = []
        for position in range(40):
            body = pdcp_data(rng, 12, (number * 40 + position) & 0xFFF, 2 + rng.randrange(1, 5))
            items.append((position % 20, rlc_complete(body)))
        run.block(source, destination, items)
    # lookup interval: descriptor spacing over the middle of the burst
    run.op("wait_desc", first + 200, 200000)
    run.op("figure", FIGURE["lookup_interval"], 1)
    run.op("wait_desc", first + 2200, 200000)
    run.op("figure", FIGURE["lookup_interval"], 0)
    run.drain()
    # lookup latency: so far no install, eviction or flush has met a lookup
    run.op("figure", FIGURE["lookup_latency"])

    # keyed links, one to a set
    full = [s for s, n in load.items() if n >= 4]
    links = []
    for source, destination, lcid in keys_spread(rng, 8, per_set=1, exclude=full):
        config = config_word(rlc12=rng.randrange(2), pdcp18=rng.randrange(2),
                             bearer=rng.randrange(32), direction=rng.randrange(2))
        links.append(Link(run, source, destination, lcid, config, rng.randrange(1 << 31),
                          new_key(run)))

    # mixed traffic: deciphered PDUs, long unkeyed PDUs and segmented SDUs
    first = len(run.outputs)
    for round_number in range(64):
        link = links[round_number % len(links)]
        sent, plain = link.pdu(rng.randrange(100, 700))
        link.send([sent])
        assert run.outputs[-1].data == plain
        source, destination = pairs[round_number % len(pairs)]
        items = []
        for _ in range(3):
            items.append((rng.randrange(20), rlc_complete(pdcp_data(rng, 12, rng.randrange(4096),
                                                                    rng.randrange(200, 1000)))))
        run.block(source, destination, items)
        source, destination = pairs[(round_number + 1) % len(pairs)]
        lcid = round_number % 20
        sdu = pdcp_data(rng, 12, rng.randrange(4096), rng.randrange(300, 900))
        cuts = sorted(rng.sample(range(3, len(sdu) - 1), 2))
        sn = rng.randrange(4096)
        for part in segments(sdu, sn, cuts):
            run.block(source, destination, [(lcid, part)])
    run.drain()
    run.op("figure", FIGURE["payload"])
    run.op("figure", FIGURE["keystream"])
    run.finish()
    return run


# segmentation

def segments_run():
    run = Run("segments", 202)
    rng = run.rng
    run.start()
    keys = keys_spread(rng, 40, per_set=1)
    sn12 = keys[:12]

    # in order, 12-bit RLC SN, SO not a multiple of 16, crossing cells
    for number, (source, destination, lcid) in enumerate(sn12[:4]):
        sdu = pdcp_data(rng, 12, 100 + number, 150 + 131 * number)
        cuts = sorted(rng.sample(range(3, len(sdu) - 1), 1 + number))
        for part in segments(sdu, 7 + number, cuts):
            run.block(source, destination, [(lcid, part)])

    # 6-bit RLC SN contexts, made by a miss under DEFAULT_CONFIG
    run.write("DEFAULT_CONFIG", config_word(rlc12=0))
    sn6 = keys[12:18]
    for number, (source, destination, lcid) in enumerate(sn6):
        sdu = pdcp_data(rng, 12, 2000 + number, 64 + 97 * number)
        cuts = sorted(rng.sample(range(3, len(sdu) - 1), 2))
        for part in segments(sdu, 60 + number, cuts, sn_bits=6):
            run.block(source, destination, [(lcid, part)])
    run.write("DEFAULT_CONFIG", config_word())
    run.drain()

    # interleaved contexts in shared blocks, with one middle segment carried twice
    sdus = {}
    parts = {}
    for number, (source, destination, lcid) in enumerate(sn12[4:8]):
        sdus[number] = pdcp_data(rng, 12, number, 400 + 50 * number)
        parts[number] = segments(sdus[number], 1000 + number,
                                 sorted(rng.sample(range(3, len(sdus[number]) - 1), 3)))
    for step in range(4):
        for number in range(4):
            source, destination, lcid = sn12[4 + number]
            run.block(source, destination, [(lcid, parts[number][step])])

    # out of order: last before middle
    source, destination, lcid = sn12[8]
    sdu = pdcp_data(rng, 12, 77, 500)
    first_part, middle, last = segments(sdu, 300, [120, 260])
    run.block(source, destination, [(lcid, first_part), (lcid, last), (lcid, middle)])

    # SN change in mid SDU, then a clean SDU on the same context
    source, destination, lcid = sn12[9]
    sdu = pdcp_data(rng, 12, 78, 300)
    a_first, a_last = segments(sdu, 41, [100])
    other = pdcp_data(rng, 12, 79, 300)
    b_first, b_middle, b_last = segments(other, 42, [90, 200])
    run.block(source, destination, [(lcid, a_first), (lcid, b_middle)])
    run.block(source, destination, [(lcid, a_last)])
    third = pdcp_data(rng, 12, 80, 333)
    for part in segments(third, 43, [17, 190]):
        run.block(source, destination, [(lcid, part)])

    # a first segment supersedes the open SDU; a complete SDU leaves it open
    source, destination, lcid = sn12[10]
    old = pdcp_data(rng, 12, 81, 260)
    new = pdcp_data(rng, 12, 82, 700)
    whole = pdcp_data(rng, 12, 83, 90)
    old_parts = segments(old, 500, [130])
    new_parts = segments(new, 501, [64, 128, 640])
    run.block(source, destination, [(lcid, old_parts[0]), (lcid, new_parts[0])])
    run.block(source, destination, [(lcid, new_parts[1]), (lcid, rlc_complete(whole)),
                                    (lcid, new_parts[2])])
    run.block(source, destination, [(lcid, old_parts[1]), (lcid, new_parts[3])])

    # middle and last with no open SDU, and a duplicate middle
    source, destination, lcid = sn12[11]
    sdu = pdcp_data(rng, 12, 84, 400)
    first_part, middle, last = segments(sdu, 9, [100, 200])
    run.block(source, destination, [(lcid, middle), (lcid, last)])
    run.block(source, destination, [(lcid, first_part), (lcid, middle), (lcid, middle), (lcid, last)])
    run.drain()

    # long SDU with 16-bit SO, 18-bit PDCP SN and a keyed link, both installed
    source, destination, lcid = keys[18]
    long_link = Link(run, source, destination, lcid, config_word(rlc12=1, pdcp18=1), 5000)
    sent, plain = long_link.pdu(5000)
    for part in segments(sent, 2047, [400, 1500, 2222, 4096], sn_bits=12):
        run.block(source, destination, [(lcid, part)])
    source, destination, lcid = keys[19]
    keyed = Link(run, source, destination, lcid, config_word(rlc12=0, bearer=3, direction=1),
                 0x00012FFE, new_key(run))
    first = len(run.outputs)
    plains = []
    for size in (40, 600, 1300):
        sent, plain = keyed.pdu(size)
        plains.append(plain)
        cuts = sorted(rng.sample(range(3, size - 1), 3))
        for part in segments(sent, keyed.count & 0x3F, cuts, sn_bits=6):
            run.block(source, destination, [(lcid, part)])
    check_plain(run, first, plains)

    # a control PDU in segments on a keyed link goes out in the clear
    sent, plain = keyed.pdu(250, control=True)
    for part in segments(sent, 3, [70], sn_bits=6):
        run.block(source, destination, [(lcid, part)])
    run.drain()

    # a bypassed segment whose predecessor is dropped for no buffer: fill the buffer with
    # open SDUs, leave 25 cells, and let a held PDU of 24 cells keep the writer busy
    fillers = keys[20:35]
    filler_parts = []
    for number, (source, destination, lcid) in enumerate(fillers):
        size = 1000 if number < 14 else 400
        sdu = pdcp_data(rng, 12, 900 + number, size + 20)
        parts = segments(sdu, 600 + number, [size])
        filler_parts.append(parts[1])
        run.block(source, destination, [(lcid, parts[0])])
    run.drain()
    assert run.engine.free == 25, run.engine.free
    run.ready("data", 0)
    source, destination, lcid = keys[35]
    writer_busy = rlc_complete(pdcp_data(rng, 12, 5, 1500))
    case_sdu = pdcp_data(rng, 12, 6, 120)
    segment_a, segment_b = segments(case_sdu, 5, [100])
    other_source, other_destination, other_lcid = keys[36]
    run.block(source, destination, [(lcid, writer_busy)])
    run.block(other_source, other_destination, [(other_lcid, segment_a), (other_lcid, segment_b)])
    tail = run.outputs[-2:]
    assert [o.status for o in tail] == [STATUS["no_buffer"], STATUS["superseded"]], tail
    run.wait_core(2000)
    run.ready("data", 1)
    run.drain()
    for (source, destination, lcid), part in zip(fillers, filler_parts):
        run.block(source, destination, [(lcid, part)])
    run.drain()

    # with every context cleared, a first segment that needs the cells of the SDU that it
    # supersedes
    run.flush()
    run.drain()
    supersede(run)

    run.cell_audit()
    run.finish()
    return run


def supersede(run):
    """A first segment on a context whose open SDU holds the cells that it needs."""
    rng = run.rng
    keys = keys_spread(rng, 16, per_set=1)
    target, other = keys[0], keys[1]

    def first(sn, size):
        return rlc_segment(1, sn, 0, pdcp_data(rng, 12, sn, size))

    def fill(target_size=1024):
        for number, (source, destination, lcid) in enumerate(keys[:16]):
            size = target_size if number == 0 else 1024
            run.block(source, destination, [(lcid, first(5, size))])

    def make_room():
        # a last segment of another SN drops the other context's SDU
        source, destination, lcid = other
        run.block(source, destination, [(lcid, rlc_segment(2, 9, 1024, bytes(10)))])
        run.drain()

    def clear():
        run.flush()
        run.drain()

    # every cell held by open SDUs, then a first segment on one of those contexts takes the
    # cells of the SDU it supersedes; its SDU then completes
    for size in (1024, 3, 2, 64):
        fill()
        source, destination, lcid = target
        sdu = pdcp_data(rng, 12, 6, size + 200)
        parts = segments(sdu, 6, [size])
        mark = len(run.outputs)
        run.block(source, destination, [(lcid, parts[0])])
        assert [(o.status, o.length) for o in run.outputs[mark:]] == [(STATUS["superseded"], 1024)]
        make_room()
        run.block(source, destination, [(lcid, parts[1])])
        assert run.outputs[-1].status == STATUS["unkeyed"] and run.outputs[-1].data == sdu
        clear()

    # six cells free and ten held by the superseded SDU: sixteen are needed, then seventeen
    for size, lost in ((1024, False), (1088, True)):
        fill(640)
        source, destination, lcid = target
        mark = len(run.outputs)
        run.block(source, destination, [(lcid, first(6, size))])
        statuses = [o.status for o in run.outputs[mark:]]
        assert statuses == [STATUS["superseded"]] + [STATUS["no_buffer"]] * lost, statuses
        run.drain()
        clear()

    # a first segment cut by the end of its block, after two beats (no word written) and
    # after three and nineteen beats, which need a cell and so have dropped the open SDU
    for received in (32, 33, 300):
        fill()
        source, destination, lcid = target
        body = first(6, 1024)
        raw = (build_raw(source, destination, [])
               + bytes([0x40 | lcid, len(body) >> 8, len(body) & 0xFF]) + body[:received])
        mark = len(run.outputs)
        run.block(source, destination, [], raw=raw)
        statuses = [o.status for o in run.outputs[mark:]]
        dropped = received > 32
        assert statuses == [STATUS["superseded"]] * dropped + [STATUS["truncated"]], statuses
        # a following middle segment of the old SDU is appended only if the SDU was kept
        run.block(source, destination, [(lcid, rlc_segment(3, 5, 1024, bytes(30)))])
        run.drain()
        clear()


# eviction

def evict():
    run = Run("evict", 303)
    rng = run.rng
    run.start()
    target = 37
    keys = keys_in_set(rng, target, 12)

    # fill the set: ways in pseudo-LRU order 0, 2, 1, 3
    for source, destination, lcid in keys[:4]:
        run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 1, 20)))])
    # hits that move the pseudo-LRU, then misses that evict in its order
    for number in (2, 0, 3):
        source, destination, lcid = keys[number]
        run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 2, 30)))])
    for source, destination, lcid in keys[4:7]:
        run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 3, 40)))])
    run.drain()

    # eviction of a context with an open SDU reports the bytes freed
    source, destination, lcid = keys[7]
    sdu = pdcp_data(rng, 12, 4, 300)
    open_parts = segments(sdu, 17, [211])
    run.block(source, destination, [(lcid, open_parts[0])])
    for number in (4, 5, 6):
        source, destination, lcid = keys[number]
        run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 5, 10)))])
    for source, destination, lcid in keys[8:10]:
        run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 6, 10)))])
    source, destination, lcid = keys[7]
    run.block(source, destination, [(lcid, open_parts[1])])
    run.drain()

    # a keyed unicast link evicted by four broadcast sources of its set, then its PDUs
    second = 52
    link_key = keys_in_set(rng, second, 1)[0]
    link = Link(run, link_key[0], link_key[1], link_key[2], config_word(bearer=9), 0x00ABC123,
                new_key(run))
    first = len(run.outputs)
    plains = []
    for size in (100, 260):
        sent, plain = link.pdu(size)
        plains.append(plain)
        link.send([sent])
    check_plain(run, first, plains)
    run.drain()
    broadcast = keys_in_set(rng, second, 5)
    broadcast = [k for k in broadcast if k != link_key][:4]
    for source, destination, lcid in broadcast:
        run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 7, 50)))])
    evictions = [o for o in run.outputs if o.status == STATUS["evicted"] and o.key == link.index_key]
    assert evictions and evictions[-1].keyed == 1 and evictions[-1].count == link.count
    sent, plain = link.pdu(180)
    link.send([sent])
    assert run.outputs[-1].status == STATUS["unkeyed"] and run.outputs[-1].data == sent
    run.drain()

    # an install that misses and evicts, reported in COMMAND_RESULT
    fresh = keys_in_set(rng, second, 8)
    fresh = [k for k in fresh if k not in broadcast and k != link_key][0]
    result = run.install(fresh[0], fresh[1], fresh[2], config_word(), 77)
    assert result & (1 << 9), hex(result)

    # index reuse across many sets: every descriptor names its key
    pool = keys_spread(rng, 200, per_set=4)
    for number in range(0, 200, 5):
        block_items = pool[number:number + 5]
        for source, destination, lcid in block_items:
            run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 8, 20)))])
    run.drain()
    run.cell_audit()
    run.finish()
    return run


# expiry

def expiry():
    run = Run("expiry", 404)
    rng = run.rng
    run.start()
    tick = 16
    run.write("TICK_DIVIDER", tick - 1)
    run.write("DEFAULT_CONFIG", config_word(t_reassembly=4095))
    keys = keys_spread(rng, 12, per_set=1)

    # an SDU completed well inside t-Reassembly
    source, destination, lcid = keys[0]
    Link(run, source, destination, lcid, config_word(t_reassembly=200), 0)
    sdu = pdcp_data(rng, 12, 1, 300)
    parts = segments(sdu, 5, [100, 200])
    run.block(source, destination, [(lcid, parts[0])])
    run.wait_core(600)
    run.block(source, destination, [(lcid, parts[1])])
    run.wait_core(600)
    run.block(source, destination, [(lcid, parts[2])])
    run.drain()

    # three t-Reassembly values expire in their order, none before its time
    expiring = []
    for number, t_reassembly in enumerate((10, 110, 260)):
        source, destination, lcid = keys[1 + number]
        Link(run, source, destination, lcid, config_word(t_reassembly=t_reassembly), 0)
        expiring.append((source, destination, lcid, t_reassembly))
    run.drain()
    items_parts = []
    run.op("mark")
    for source, destination, lcid, t_reassembly in expiring:
        sdu = pdcp_data(rng, 12, 2, 200)
        parts = segments(sdu, 9, [130])
        items_parts.append(parts)
        run.block(source, destination, [(lcid, parts[0])])
    for (source, destination, lcid, t_reassembly), parts in zip(expiring, items_parts):
        run.expire(key_of(source, destination, lcid), not_before=(t_reassembly - 1) * tick,
                   timeout=t_reassembly * tick + 3000)
    for (source, destination, lcid, t_reassembly), parts in zip(expiring, items_parts):
        run.block(source, destination, [(lcid, parts[1])])
    run.drain()

    # t-Reassembly 0 expires at the next visit of the sweep
    source, destination, lcid = keys[4]
    Link(run, source, destination, lcid, config_word(t_reassembly=0), 0)
    run.drain()
    run.op("mark")
    parts = segments(pdcp_data(rng, 12, 7, 90), 3, [40])
    run.block(source, destination, [(lcid, parts[0])])
    run.expire(key_of(source, destination, lcid), timeout=3000)
    run.block(source, destination, [(lcid, parts[1])])
    run.drain()

    # expiry racing eviction: every set holds an open SDU in its least recent way when new
    # keys sweep through the sets in the order opposite to the sweep
    run.write("DEFAULT_CONFIG", config_word(t_reassembly=100))
    table = {}
    for s in range(64):
        table[s] = keys_in_set(rng, s, 4)
        for source, destination, lcid in table[s]:
            run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 3, 4)))])
    run.drain()
    for trial, delay in enumerate((1750, 1950, 2150)):
        racing = {}
        opening = []
        for s in range(64):
            pick = table[s][trial % 4]
            racing[s] = pick
            opening.append((pick, pdcp_data(rng, 12, 4, 100 + s)))
        run.op("mark")
        for pick, sdu in opening:
            parts = segments(sdu, 20 + trial, [60])
            run.block(pick[0], pick[1], [(pick[2], parts[0])])
        # make each racing context the victim of its set: its sibling, then the other pair
        for s in range(64):
            index = run.engine.find(key_of(*racing[s]))
            way = index & 3
            by_way = {run.engine.find(key_of(*k)) & 3: k for k in table[s]}
            for other in (way ^ 1, way ^ 2):
                k = by_way[other]
                run.block(k[0], k[1], [(k[2], rlc_complete(pdcp_data(rng, 12, 5, 4)))])
        for s in range(64):
            assert run.engine.victim(s) == run.engine.find(key_of(*racing[s])) & 3
        run.drain()
        run.op("wait_core", delay, 1)
        first = len(run.outputs)
        newcomers = []
        for s in reversed(range(64)):
            newcomer = keys_in_set(rng, s, 1)[0]
            newcomers.append((s, newcomer))
            run.block(newcomer[0], newcomer[1],
                      [(newcomer[2], rlc_complete(pdcp_data(rng, 12, 6, 4)))])
        outputs = run.outputs[first:]
        paired = []
        for output in outputs:
            if output.status == STATUS["evicted"] and output.length:
                paired.append(Output(STATUS["expired"], output.index, output.key, output.length,
                                     0, output.keyed, optional=True))
                output.length_from_optional = True
            paired.append(output)
        run.outputs[first:] = paired
        unordered(run, first)
        run.drain()
        for s, newcomer in newcomers:
            table[s] = [k for k in table[s] if k != racing[s]] + [newcomer]
    run.cell_audit()
    run.finish()
    return run


# install and rekey

def install():
    run = Run("install", 505)
    rng = run.rng
    run.start()

    # register reset values, read-only and unmapped addresses, no-op commands
    for name in ("ID", "DEFAULT_CONFIG", "TICK_DIVIDER", "STATUS", "LINK_CONFIG", "COMMAND_RESULT"):
        run.read(name)
    run.write("ID", 0x12345678)
    run.read("ID")
    run.op("write", 0x7F0, 0xFFFFFFFF)
    run.read(0x7F0, 0)
    run.write("KEY2", 0xDEADBEEF)
    run.read("KEY2")
    run.write("LINK_LCID", 0xFFFFFFFF)
    run.read("LINK_LCID")
    run.op("write", REG["COMMAND"], 3)
    run.op("write", REG["COMMAND"], 0)

    keys = keys_spread(rng, 20, per_set=1)

    # rekey with ciphered PDUs queued behind a held eg_tready
    link = Link(run, *keys[0], config_word(bearer=4, direction=1), 0x5000, new_key(run))
    first = len(run.outputs)
    plains = []
    run.ready("data", 0)
    for size in (300, 200, 120):
        sent, plain = link.pdu(size)
        plains.append(plain)
        link.send([sent])
    run.sync_lookups()
    check_plain(run, first, plains)
    link.key = new_key(run)
    link.count = 0x9000
    install_background(run, link)
    run.wait_core(3000)
    run.op("busy")
    run.ready("data", 1)
    run.op("join", 20000)
    run.read("COMMAND_RESULT")
    first = len(run.outputs)
    plains = []
    for size in (64, 65):
        sent, plain = link.pdu(size)
        plains.append(plain)
        link.send([sent])
    check_plain(run, first, plains)
    run.drain()

    # reinstall in mid-stream with the reference SN above half range
    target = set_of(key_of(*keys[1]))
    mates = keys_in_set(rng, target, 6)
    mates = [k for k in mates if k != keys[1]][:4]
    link = Link(run, *keys[1], config_word(bearer=1), (5 << 12) | 2990, new_key(run))
    for _ in range(10):
        sent, plain = link.pdu(40)
        link.send([sent])
    assert link.count == (5 << 12) | 3000
    for source, destination, lcid in mates:
        run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 1, 30)))])
    evicted = [o for o in run.outputs if o.status == STATUS["evicted"] and o.key == link.index_key]
    assert evicted and evicted[-1].count == 23480
    run.drain()
    Link(run, *keys[1], link.config, evicted[-1].count, link.key)
    first = len(run.outputs)
    plains = []
    for count in [23481, 23482] + list(range((5 << 12) | 4093, (6 << 12) | 3)):
        sent, plain = link.pdu(50, count=count)
        plains.append(plain)
        link.send([sent])
    check_plain(run, first, plains)
    assert run.outputs[first].count == 23481
    run.drain()

    # install during an open partial SDU
    link = Link(run, *keys[2], config_word(bearer=2), 0x100, new_key(run))
    sent, plain = link.pdu(500)
    first_part, last_part = segments(sent, 77, [300])
    run.block(link.source, link.destination, [(link.lcid, first_part)])
    run.sync_lookups()
    link.key = new_key(run)
    Link(run, link.source, link.destination, link.lcid, link.config, 0x200, link.key)
    assert run.outputs[-1].status == STATUS["flushed"] and run.outputs[-1].length == 300
    run.block(link.source, link.destination, [(link.lcid, last_part)])
    link.count = 0x200
    first = len(run.outputs)
    sent, plain = link.pdu(90)
    link.send([sent])
    check_plain(run, first, [plain])
    run.drain()

    # install while PDUs of the colliding set keep arriving
    target = set_of(key_of(*keys[3]))
    link = Link(run, *keys[3], config_word(bearer=5), 0x40, new_key(run))
    others = [k for k in keys_in_set(rng, target, 8) if k != keys[3]][:4]
    run.ready("data", 0)
    sent, plain = link.pdu(400)
    link.send([sent])
    run.sync_lookups()
    link.key = new_key(run)
    link.count = 0x7000
    install_background(run, link)
    run.wait_core(1500)
    sent, plain = link.pdu(100)
    for mate in (others[0], others[1], None, others[2], others[3]):
        if mate is not None:
            run.block(mate[0], mate[1], [(mate[2], rlc_complete(pdcp_data(rng, 12, 2, 60)))])
        else:
            link.send([sent])
    run.wait_core(2000)
    run.op("busy")
    run.ready("data", 1)
    run.op("join", 40000)
    run.read("COMMAND_RESULT")
    deciphered = [o for o in run.outputs if o.key == link.index_key and o.data is not None]
    assert deciphered[-1].status == STATUS["deciphered"] and deciphered[-1].data == plain
    sent, plain = link.pdu(100)
    link.send([sent])
    run.drain()

    # an unkeyed install over a keyed context, then a flush with open SDUs
    Link(run, *keys[3], config_word(bearer=5), 0x123, None)
    sent, plain = link.pdu(70)
    link.send([sent])
    for number, (source, destination, lcid) in enumerate(keys[4:12]):
        sdu = pdcp_data(rng, 12, number, 150)
        run.block(source, destination, [(lcid, segments(sdu, number, [70 + number])[0])])
    run.sync_lookups()
    first = len(run.outputs)
    run.flush()
    unordered(run, first)
    run.drain()
    for source, destination, lcid in keys[4:8]:
        run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 3, 30)))])
    run.drain()
    run.cell_audit()
    run.finish()
    return run


def install_background(run, link):
    config = link.config | ((1 << 31) if link.key is not None else 0)
    if link.key is not None:
        for i in range(4):
            run.write("KEY%d" % i, int.from_bytes(link.key[4 * i:4 * i + 4], "big"))
    run.write("LINK_SRC", link.source)
    run.write("LINK_DST", link.destination)
    run.write("LINK_LCID", link.lcid)
    run.write("LINK_CONFIG", config)
    run.write("LINK_COUNT", link.count)
    run.add_outputs(run.engine.install())
    run.sync_lookups()
    run.op("write_background", REG["COMMAND"], 1)


# COUNT across the SN wrap

def count():
    run = Run("count", 606)
    rng = run.rng
    run.start()
    keys = keys_spread(rng, 10, per_set=1)

    cases = [
        (config_word(bearer=7), (3 << 12) | 4094, [0, 4095, 1, 2, 4090, 3, 5]),
        (config_word(pdcp18=1, bearer=8, direction=1), (9 << 18) | ((1 << 18) - 2),
         [0, (1 << 18) - 1, 1, (1 << 17) + 1, 2, 6]),
        (config_word(bearer=9), (2 << 12) | 3000, [952, 951, 3001, 953, 1000, 4095, 2000]),
        (config_word(bearer=10), (1 << 12) | 2040, [4088, 4087, 30, 4095, 2100, 0, 100]),
    ]
    for number, (config, reference, sns) in enumerate(cases):
        link = Link(run, *keys[number], config, reference, new_key(run))
        bits = link.pdcp_bits
        first = len(run.outputs)
        plains = []
        ref = reference
        for sn in sns:
            count_value = count_rule(bits, ref, sn)
            ref = max(ref, count_value)
            sent, plain = link.pdu(rng.randrange(20, 200), count=count_value)
            plains.append(plain)
            link.send([sent])
        check_plain(run, first, plains)
        run.drain()

    # a context made by a miss takes its first COUNT as {0, SN}; control PDUs leave it
    source, destination, lcid = keys[5]
    first = len(run.outputs)
    for sn, control in ((4000, False), (100, True), (4095, False), (0, False), (2100, False),
                        (1, False)):
        body = pdcp_data(rng, 12, sn, 30, control)
        run.block(source, destination, [(lcid, rlc_complete(body))])
    counts = [o.count for o in run.outputs[first:]]
    assert counts == [4000, 0, 4095, 4096, 2100, 4097], counts

    # COUNT of a segmented SDU comes from its first segment; 6-bit RLC with 18-bit PDCP
    link = Link(run, *keys[6], config_word(rlc12=0, pdcp18=1, bearer=11), (1 << 18) - 1,
                new_key(run))
    first = len(run.outputs)
    plains = []
    for sn in (2, 1, 3):
        count_value = count_rule(18, max(link.count, (1 << 18) - 1), sn)
        sent, plain = link.pdu(300, count=count_value)
        link.count = max(link.count, count_value)
        plains.append(plain)
        for part in segments(sent, sn, [100, 200], sn_bits=6):
            run.block(link.source, link.destination, [(link.lcid, part)])
    check_plain(run, first, plains)

    run.drain()
    run.finish()
    return run


# 128-NEA2 known answers

def nea2_run():
    run = Run("nea2", 707)
    rng = run.rng
    run.start()
    keys = keys_spread(rng, 8, per_set=1)
    first = len(run.outputs)
    plains = []
    for number, case in enumerate(NEA2_KNOWN):
        pdcp18 = number == 1
        bits = 18 if pdcp18 else 12
        config = config_word(pdcp18=int(pdcp18), bearer=case["bearer"], direction=case["direction"])
        key = bytes.fromhex(case["key"])
        link = Link(run, *keys[number], config, case["count"], key)
        sn = case["count"] & ((1 << bits) - 1)
        header = pdcp_data(rng, bits, sn, link.header)
        cipher = bytes.fromhex(case["cipher"])[:(case["bits"] + 7) // 8]
        link.send([header + cipher])
        delivered = run.outputs[-1]
        assert delivered.count == case["count"] and delivered.status == STATUS["deciphered"]
        plain = bytes.fromhex(case["plain"])
        whole = case["bits"] // 8
        assert delivered.data[link.header:link.header + whole] == plain[:whole]
    run.drain()

    # long PDUs: the counter block runs through many increments
    for number in range(3):
        link = Link(run, *keys[3 + number], config_word(bearer=number, direction=number & 1),
                    rng.randrange(1 << 31), new_key(run))
        first = len(run.outputs)
        plains = []
        for size in (2, 3, 17, 18, 19, 1500):
            sent, plain = link.pdu(size)
            plains.append(plain)
            link.send([sent])
        check_plain(run, first, plains)
    run.drain()
    run.finish()
    return run


# egress backpressure and no-buffer drops

def backpressure():
    run = Run("backpressure", 808)
    rng = run.rng
    run.start()
    keys = keys_spread(rng, 60, per_set=1)
    links = [Link(run, *keys[i], config_word(bearer=i, direction=i & 1), rng.randrange(1 << 31),
                  new_key(run)) for i in range(4)]
    unkeyed = keys[10:40]

    def traffic(rounds, gaps=False):
        for number in range(rounds):
            link = links[number % len(links)]
            sent, plain = link.pdu(rng.randrange(3, 400))
            gap_list = None
            if gaps:
                gap_list = [rng.randrange(4) for _ in range(64)]
            link.send([sent], gaps=gap_list)
            source, destination, lcid = unkeyed[number % len(unkeyed)]
            items = [(lcid, rlc_complete(pdcp_data(rng, 12, number, rng.randrange(3, 700))))
                     for _ in range(1 + rng.randrange(3))]
            if gaps:
                gap_list = [rng.randrange(3) for _ in range(200)]
            run.block(source, destination, items, gaps=gap_list)

    for data_mode, desc_mode, data_p, desc_p in ((2, 2, 128, 128), (2, 1, 40, 0), (1, 2, 0, 40),
                                                 (2, 2, 220, 30)):
        run.ready("data", data_mode, data_p)
        run.ready("desc", desc_mode, desc_p)
        traffic(12, gaps=data_mode == 2 and desc_mode == 2)
        run.drain()

    # one channel held for a long time while the other runs
    run.ready("data", 1)
    run.ready("desc", 0)
    traffic(6)
    run.wait_core(4000)
    run.ready("desc", 1)
    run.drain()
    run.ready("data", 0)
    traffic(3)
    run.wait_core(4000)
    run.ready("data", 1)
    run.drain()

    # no-buffer drops while egress holds every cell
    source, destination, lcid = keys[50]
    open_sdu = pdcp_data(rng, 12, 1, 300)
    open_parts = segments(open_sdu, 3, [100])
    run.block(source, destination, [(lcid, open_parts[0])])
    run.drain()
    run.ready("data", 0)
    filler_source, filler_destination, filler_lcid = keys[51]
    run.block(filler_source, filler_destination,
              [(filler_lcid, rlc_complete(pdcp_data(rng, 12, 2, 8190))),
               (filler_lcid, rlc_complete(pdcp_data(rng, 12, 3, 8000)))])
    run.block(source, destination, [(lcid, open_parts[1])])
    run.block(filler_source, filler_destination,
              [(filler_lcid, rlc_complete(pdcp_data(rng, 12, 4, 200)))])
    statuses = [o.status for o in run.outputs[-3:]]
    assert statuses == [STATUS["no_buffer"]] * 3, statuses
    run.wait_core(3000)
    run.ready("data", 1)
    run.drain()

    # a drop between two delivered PDUs while eg_desc_tready is held: the data of the second
    # is read ahead and still waits until its own descriptor has been offered
    source, destination, lcid = keys[52]
    for trial in range(8):
        run.ready("desc", 0)
        run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 10 + trial, 20))),
                                        (lcid, bytes([0x00])),
                                        (lcid, rlc_complete(pdcp_data(rng, 12, 20 + trial, 40)))])
        statuses = [o.status for o in run.outputs[-3:]]
        assert statuses == [STATUS["unkeyed"], STATUS["malformed"], STATUS["unkeyed"]], statuses
        run.wait_core(300 + trial)
        run.ready("desc", 1)
        run.drain()
    run.cell_audit()
    run.finish()
    return run


# malformed input

def malformed():
    run = Run("malformed", 909)
    rng = run.rng
    run.start()
    keys = keys_spread(rng, 20, per_set=1)
    source, destination, lcid = keys[0]

    def good(sn=1, size=40):
        return (lcid, rlc_complete(pdcp_data(rng, 12, sn, size)))

    # SL-SCH subheader with V not 0, and blocks under 4 bytes
    run.block(source, destination, [good()], version=1)
    run.block(source, destination, [], raw=bytes([0x00, 0x12, 0x34]))
    run.block(source, destination, [], raw=bytes([0x00]))
    run.block(source, destination, [good(2)])

    # a beat short of 16 bytes before the last ends the block
    run.block(source, destination, [good(3, 100), good(4, 100)], short_beat=(3, 9))
    run.block(source, destination, [good(5, 20), good(6, 200)], short_beat=(4, 0))
    run.block(source, destination, [good(7)])

    # last beat with a gap in tkeep, LCIDs skipped, padding, subheaders cut at the end
    run.block(source, destination, [good(8, 37)], stray=True)
    run.block(source, destination, [(25, bytes(rng.randrange(256) for _ in range(30))), good(9),
                                    (62, bytes(300)), good(10), (20, b"")])
    run.block(source, destination, [good(11)], padding=True)
    items = [good(12)]
    base = build_raw(source, destination, items)
    run.block(source, destination, [], raw=base + bytes([lcid]))
    run.block(source, destination, [], raw=base + bytes([0x40 | lcid, 0x01]))
    run.block(source, destination, [], raw=base + bytes([63]))

    # L fields of either width whatever the length
    raw = bytearray(build_raw(source, destination, []))
    for wide, size in ((1, 5), (0, 254), (1, 255), (1, 256), (0, 3)):
        body = rlc_complete(pdcp_data(rng, 12, 20 + size, size))
        if wide:
            raw += bytes([0x40 | lcid, len(body) >> 8, len(body) & 0xFF]) + body
        else:
            raw += bytes([lcid, len(body)]) + body
    run.block(source, destination, [], raw=bytes(raw))

    # data subPDUs cut by the end of the block
    body = rlc_complete(pdcp_data(rng, 12, 13, 120))
    run.block(source, destination, [], raw=build_raw(source, destination, [good(14)])
              + bytes([lcid, len(body)]) + body[:57])
    body = rlc_complete(pdcp_data(rng, 12, 15, 700))
    run.block(source, destination, [], raw=build_raw(source, destination, [])
              + bytes([0x40 | lcid, len(body) >> 8, len(body) & 0xFF]) + body[:300])

    # a data subheader that ends the block cuts the whole payload, here after a subPDU that
    # leaves part of a beat assembled; nothing of the cut PDU was received
    run.block(source, destination, [], raw=build_raw(source, destination, [good(18, 7)])
              + bytes([lcid, 60]))
    run.block(source, destination, [], raw=build_raw(source, destination, [good(19, 22)])
              + bytes([0x40 | lcid, 0x01, 0x20]))
    cut = run.outputs[-4:]
    assert [o.status for o in cut] == [STATUS["unkeyed"], STATUS["truncated"]] * 2, cut
    assert cut[1].length == 0 and cut[3].length == 0

    # bad RLC headers on a context with an open SDU, which they leave as it is
    source, destination, lcid = keys[1]
    sdu = pdcp_data(rng, 12, 16, 300)
    first_part, middle, last = segments(sdu, 44, [100, 200])
    bad = [
        b"",
        bytes([0x00]),
        bytes([0x00, 0x80]),
        bytes([0x40, 0x2C]),
        bytes([0x40, 0x2C, 0x80]),
        rlc_segment(3, 44, 0, bytes(20)),
        rlc_segment(2, 44, 0, bytes(20)),
        rlc_segment(3, 44, 100, b""),
    ]
    run.block(source, destination, [(lcid, first_part)] + [(lcid, b) for b in bad[:4]])
    run.block(source, destination, [(lcid, b) for b in bad[4:]] + [(lcid, middle), (lcid, last)])
    assert run.outputs[-1].status == STATUS["unkeyed"] and run.outputs[-1].data == sdu

    # 6-bit RLC SN headers
    run.write("DEFAULT_CONFIG", config_word(rlc12=0, pdcp18=1))
    source, destination, lcid = keys[2]
    bad6 = [bytes([0x40]), bytes([0x41, 0x80, 0x00]), rlc_segment(2, 5, 0, bytes(5), 6),
            bytes([0xC5, 0x00])]
    run.block(source, destination, [(lcid, b) for b in bad6]
              + [(lcid, rlc_complete(pdcp_data(rng, 18, 17, 30)))])
    run.write("DEFAULT_CONFIG", config_word())
    run.drain()
    run.cell_audit()
    run.finish()
    return run


def build_raw(source, destination, items):
    data = bytearray([0, (source >> 16) & 0xFF, (source >> 8) & 0xFF, (destination >> 16) & 0xFF])
    for lcid, payload in items:
        if len(payload) > 255:
            data += bytes([0x40 | lcid, len(payload) >> 8, len(payload) & 0xFF])
        else:
            data += bytes([lcid, len(payload)])
        data += payload
    return bytes(data)


# resets of one domain

def reset_dec():
    run = Run("reset_dec", 1010)
    rng = run.rng
    run.start()
    keys = keys_spread(rng, 10, per_set=1)
    link = Link(run, *keys[0], config_word(bearer=3), 0x777, new_key(run))
    source, destination, lcid = keys[1]
    sdu = pdcp_data(rng, 12, 1, 500)
    open_parts = segments(sdu, 12, [200])
    run.block(source, destination, [(lcid, open_parts[0])])
    run.drain()

    for trial in range(3):
        # one long subPDU cut by the decoder reset, then a clean block presented in the
        # first cycle after the release
        cut_source, cut_destination, cut_lcid = keys[2 + trial]
        body = rlc_complete(pdcp_data(rng, 12, 2, 1000))
        data = build_raw(cut_source, cut_destination, [(cut_lcid, body)])
        start_beats = run.beats_sent
        beats = run.block(cut_source, cut_destination, [], raw=data, lost_tail=24 * 16)
        run.op("wait_ingress", start_beats + 20 + 4 * trial, 20000)
        run.op("reset", 1, 1)
        clean = []
        for _ in range(2):
            sent, plain = link.pdu(rng.randrange(20, 300))
            clean.append(sent)
        link.send(clean)
        run.op("wait_core", 6 + 3 * trial)
        run.op("reset", 1, 0)
        run.drain()

    # a reset with no block open
    run.op("reset", 1, 1)
    run.op("wait_core", 20)
    run.op("reset", 1, 0)
    run.block(source, destination, [(lcid, open_parts[1])])
    assert run.outputs[-1].data == sdu
    run.drain()
    run.cell_audit()
    run.finish(skip=("BLOCKS",))
    return run


# The access goes out at the falling clk_reg edge after the aligning read, 10 ns after the
# step that forks it, and the reset is asserted 0.3 core periods after the (offset + 1)th
# clk_core edge from that step. reg_ack rises at the fourth clk_reg edge after the request.
# The core acknowledges an install 15 to 19 core cycles after access_req rises, so its
# reg_ack rises at the sixth or the seventh. Offsets within a nanosecond of those edges are
# left out, because there the outcome depends on the phase of the two clocks.
ACCESS_ACK_NS = {"write": (35.0, 35.0), "read": (35.0, 35.0), "command": (45.0, 55.0)}
ACCESS_REQUEST_NS = 10.0
CORE_PERIOD_NS = 1.162574

# kind of access, last offset in core cycles, core cycles between assertion and release
ACCESS_SWEEPS = (("write", 70, 2), ("read", 70, 2), ("command", 80, 2),
                 ("write", 70, 40), ("read", 70, 40), ("command", 80, 40),
                 ("write", 70, 0), ("read", 70, 0))


def reset_before_ack(kind, offset):
    earliest = (offset + 0.3) * CORE_PERIOD_NS - ACCESS_REQUEST_NS
    latest = earliest + CORE_PERIOD_NS
    first_ack, last_ack = ACCESS_ACK_NS[kind]
    if latest < first_ack - 1.0:
        return True
    if earliest > last_ack + 1.0:
        return False
    return None


def access_resets(run):
    rng = run.rng
    written_key = 0x5A00000F
    written_config = 0x000FA08D

    # a core reset at every point of a KEY3 write, a DEFAULT_CONFIG read and an install; an
    # access whose reg_ack had not risen is served again after the release
    for kind, last, hold in ACCESS_SWEEPS:
        for offset in range(last + 1):
            before = reset_before_ack(kind, offset)
            if before is None:
                continue
            if kind == "read":
                run.write("DEFAULT_CONFIG", written_config)
            run.read("ID")
            if kind == "write":
                run.op("write_background", REG["KEY3"], written_key)
            elif kind == "read":
                expect = REG_RESET[REG["DEFAULT_CONFIG"]] if before else written_config
                run.op("read_background", REG["DEFAULT_CONFIG"], expect)
            else:
                run.op("write_background", REG["COMMAND"], 1)
            run.wait_core(offset)
            run.core_reset(hold=hold)
            if before and kind == "write":
                run.engine.reg_write(REG["KEY3"], written_key)
            if before and kind == "command":
                run.add_outputs(run.engine.install())
            run.op("join", 20000)
            run.poll("STATUS", 1, 1)
            if kind == "write":
                run.read("KEY3")
            elif kind == "read":
                run.read("DEFAULT_CONFIG")
            else:
                # an install after the reset takes the cleared link registers, key 0
                run.block(0, 0, [(0, rlc_complete(pdcp_data(rng, 12, offset, 30)))])
                run.drain()
                run.read("LOOKUP_HITS")


def reset_core():
    run = Run("reset_core", 1111)
    rng = run.rng
    run.start()
    keys = keys_spread(rng, 10, per_set=1)
    # bit 15 set: no other run writes it, and the reset below must clear it
    run.write("TICK_DIVIDER", 0x8333)
    run.read("TICK_DIVIDER")
    link = Link(run, *keys[0], config_word(bearer=6), 0x40000, new_key(run))
    sent, plain = link.pdu(200)
    link.send([sent])
    run.drain()

    # a core reset ten beats into a forty-beat block: the rest is accepted and dropped
    cut_source, cut_destination, cut_lcid = keys[1]
    body = rlc_complete(pdcp_data(rng, 12, 1, 620))
    data = build_raw(cut_source, cut_destination, [(cut_lcid, body)])
    start_beats = run.beats_sent
    run.block(cut_source, cut_destination, [], raw=data, lost=True)
    run.op("wait_ingress", start_beats + 10, 20000)
    run.core_reset(hold=300)
    run.read("TICK_DIVIDER")
    run.read("ID")
    run.poll("STATUS", 1, 1)
    sent, plain = link.pdu(200)
    link.send([sent])
    assert run.outputs[-1].status == STATUS["unkeyed"]
    run.drain()
    run.read("BLOCKS")

    # a PDU stuck on both egress channels when the core is reset, and a register write
    # that waits through the reset
    run.ready("data", 0)
    run.ready("desc", 0)
    source, destination, lcid = keys[2]
    run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 2, 300)))], lost=True)
    run.op("wait_valid", 1, 20000)
    run.op("reset", 0, 1)
    run.wait_core(50)
    run.op("write_background", REG["DEFAULT_CONFIG"], config_word(rlc12=0, t_reassembly=9))
    run.wait_core(200)
    run.op("reset", 0, 0)
    run.engine.reset()
    run.counter_base = len(run.outputs)
    run.engine.reg_write(REG["DEFAULT_CONFIG"], config_word(rlc12=0, t_reassembly=9))
    run.ready("data", 1)
    run.ready("desc", 1)
    run.op("join", 20000)
    run.read("DEFAULT_CONFIG")
    run.poll("STATUS", 1, 1)
    sdu = pdcp_data(rng, 12, 3, 200)
    for part in segments(sdu, 33, [50, 150], sn_bits=6):
        run.block(source, destination, [(lcid, part)])
    run.drain()

    # core resets of 1.2 and 2.2 clk_core periods, each met by a block of twenty PDUs offered
    # at the release; the phase against clk_dec drifts from one pulse to the next
    source, destination, lcid = keys[3]
    for pulse in range(24):
        run.wait_core(rng.randrange(8))
        run.op("reset", 0, 1)
        run.wait_core(1 + pulse % 2)
        run.op("reset", 0, 0)
        run.engine.reset()
        run.engine.set_egress_hold(run.mode[0] == 0)
        run.counter_base = len(run.outputs)
        pdus = [rlc_complete(pdcp_data(rng, 12, number, rng.randrange(8, 40))) for number in range(20)]
        run.block(source, destination, [(lcid, pdu) for pdu in pdus])
        run.drain()
    run.cell_audit()

    access_resets(run)
    event_resets(run, keys[4])
    run.finish()
    return run


# The parser's events for a block start some core cycles after the block's one beat is
# accepted; the sweeps' offsets run well past that latency on both sides.
EVENT_RESET_OFFSETS = 24


def event_resets(run, key):
    """Core resets of 2.2 core periods swept one core cycle at a time across a one-beat
    block, from the cycle its beat is accepted: first a block with V not 0, then a block
    whose one subPDU has an LCID that is skipped. Whether the parser counted the block
    before the reset or the FIFO dropped it, the counters read 0 after the release."""
    source, destination, lcid = key
    sweeps = ((bytes([0x10, 0x00, 0x00, 0x00]), ("BLOCKS_MALFORMED", "BLOCKS")),
              (build_raw(source, destination, [(25, bytes(4))]), ("SUBPDUS_SKIPPED", "BLOCKS")))
    for raw, counters in sweeps:
        for offset in range(EVENT_RESET_OFFSETS):
            start_beats = run.beats_sent
            run.block(source, destination, [], raw=raw, lost=True)
            run.op("wait_ingress", start_beats + 1, 20000)
            run.wait_core(offset)
            run.core_reset(hold=2)
            run.poll("STATUS", 1, 1)
            for name in counters:
                run.read(name)


def reset_reg():
    run = Run("reset_reg", 1212)
    rng = run.rng
    run.start()
    keys = keys_spread(rng, 48, per_set=1)
    run.write("TICK_DIVIDER", 0x2468A)
    for number, (source, destination, lcid) in enumerate(keys[:40]):
        sdu = pdcp_data(rng, 12, number, 200)
        run.block(source, destination, [(lcid, segments(sdu, number, [50 + 7 * number])[0])])
    run.sync_lookups()

    # a register reset while a flush waits on a held eg_desc_tready
    run.ready("desc", 0)
    first = len(run.outputs)
    run.add_outputs(run.engine.flush())
    unordered(run, first)
    run.op("write_background", REG["COMMAND"], 2)
    run.wait_core(2000)
    run.op("busy")
    run.op("reset", 2, 1)
    run.wait_core(40)
    run.op("reset", 2, 0)
    run.op("read_background", REG["TICK_DIVIDER"], 0x2468A)
    run.wait_core(2000)
    run.ready("desc", 1)
    run.op("join", 20000)
    run.drain()
    for source, destination, lcid in keys[:3]:
        run.block(source, destination, [(lcid, rlc_complete(pdcp_data(rng, 12, 5, 30)))])
    assert all(o.status == STATUS["unkeyed"] for o in run.outputs[-3:])
    run.drain()

    # a register reset while idle, then a write and a read in the first cycle
    run.op("reset", 2, 1)
    run.wait_core(30)
    run.op("reset", 2, 0)
    run.write("KEY1", 0x0BADF00D)
    run.read("KEY1")
    run.op("reset", 2, 1)
    run.wait_core(30)
    run.op("reset", 2, 0)
    run.read("TICK_DIVIDER")
    run.finish()
    return run


RUNS = collections.OrderedDict([
    ("workload", workload),
    ("segments", segments_run),
    ("evict", evict),
    ("expiry", expiry),
    ("install", install),
    ("count", count),
    ("nea2", nea2_run),
    ("backpressure", backpressure),
    ("malformed", malformed),
    ("reset_dec", reset_dec),
    ("reset_core", reset_core),
    ("reset_reg", reset_reg),
])
