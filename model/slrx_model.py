#!/usr/bin/env python3
"""Transaction-level reference model of the slrx receive engine and generator of the
testbench's cases (tests/cases/<run>/*.hex)."""

import argparse
import collections
import os
import random
import sys


# aes-128

def _gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a = ((a << 1) ^ 0x11B) if a & 0x80 else (a << 1)
        b >>= 1
    return product


def _make_sbox():
    inverse = [0] * 256
    for a in range(1, 256):
        for b in range(1, 256):
            if _gf_mul(a, b) == 1:
                inverse[a] = b
                break
    sbox = []
    for a in range(256):
        x = inverse[a]
        s = x
        for shift in range(1, 5):
            s ^= ((x << shift) | (x >> (8 - shift))) & 0xFF
        sbox.append(s ^ 0x63)
    return sbox


SBOX = _make_sbox()


def aes_expand_key(key):
    words = [list(key[4 * i:4 * i + 4]) for i in range(4)]
    rcon = 1
    for i in range(4, 44):
        temp = list(words[i - 1])
        if i % 4 == 0:
            temp = temp[1:] + temp[:1]
            temp = [SBOX[b] for b in temp]
            temp[0] ^= rcon
            rcon = _gf_mul(rcon, 2)
        words.append([words[i - 4][j] ^ temp[j] for j in range(4)])
    return [sum(words[4 * r:4 * r + 4], []) for r in range(11)]


def aes_encrypt(round_keys, block):
    state = [b ^ k for b, k in zip(block, round_keys[0])]
    for r in range(1, 11):
        state = [SBOX[b] for b in state]
        state = [state[(i + 4 * (i % 4)) % 16] for i in range(16)]
        if r != 10:
            mixed = []
            for c in range(4):
                a = state[4 * c:4 * c + 4]
                mixed += [
                    _gf_mul(a[0], 2) ^ _gf_mul(a[1], 3) ^ a[2] ^ a[3],
                    a[0] ^ _gf_mul(a[1], 2) ^ _gf_mul(a[2], 3) ^ a[3],
                    a[0] ^ a[1] ^ _gf_mul(a[2], 2) ^ _gf_mul(a[3], 3),
                    _gf_mul(a[0], 3) ^ a[1] ^ a[2] ^ _gf_mul(a[3], 2),
                ]
            state = mixed
        state = [b ^ k for b, k in zip(state, round_keys[r])]
    return bytes(state)


def nea2_keystream(key, count, bearer, direction, length):
    round_keys = aes_expand_key(key)
    high = (count << 32) | (bearer << 27) | (direction << 26)
    stream = bytearray()
    block = 0
    while len(stream) < length:
        counter = (high << 64) | block
        stream += aes_encrypt(round_keys, counter.to_bytes(16, "big"))
        block = (block + 1) & ((1 << 64) - 1)
    return bytes(stream[:length])


def nea2(key, count, bearer, direction, data):
    stream = nea2_keystream(key, count, bearer, direction, len(data))
    return bytes(a ^ b for a, b in zip(data, stream))


# Known answers. The AES block is from "Advanced Encryption Standard (AES)", appendix C.1.
# The 128-NEA2 sets are test sets 1, 2 and 3 of the 128-EEA2 test data in 3GPP TS 33.401,
# "Security architecture", annex C.1; 128-NEA2 is the same algorithm. Lengths are in bits; the bits past the length are 0 in both texts.
AES_KNOWN = ("000102030405060708090a0b0c0d0e0f", "00112233445566778899aabbccddeeff",
             "69c4e0d86a7b0430d8cdb78070b4c55a")

NEA2_KNOWN = [
    dict(key="d3c5d592327fb11c4035c6680af8c6d1", count=0x398A59B4, bearer=0x15, direction=1,
         bits=253,
         plain="981ba6824c1bfb1ab485472029b71d808ce33e2cc3c0b5fc1f3de8a6dc66b1f0",
         cipher="e9fed8a63d155304d71df20bf3e82214b20ed7dad2f233dc3c22d7bdeeed8e78"),
    dict(key="2bd6459f82c440e0952c49104805ff48", count=0xC675A64B, bearer=0x0C, direction=1,
         bits=798,
         plain="7ec61272743bf1614726446a6c38ced166f6ca76eb5430044286346cef130f92"
               "922b03450d3a9975e5bd2ea0eb55ad8e1b199e3ec4316020e9a1b285e7627953"
               "59b7bdfd39bef4b2484583d5afe082aee638bf5fd5a606193901a08f4ab41aab"
               "9b134880",
         cipher="5961605353c64bdca15b195e288553a910632506d6200aa790c4c806c99904cf"
                "2445cc50bb1cf168a49673734e081b57e324ce5259c0e78d4cd97b870976503c"
                "0943f2cb5ae8f052c7b7d392239587b8956086bcab18836042e2e6ce42432a17"
                "105c53d0"),
    dict(key="0a8b6bd8d9b08b08d64e32d1817777fb", count=0x544D49CD, bearer=0x04, direction=0,
         bits=310,
         plain="fd40a41d370a1f65745095687d47ba1d36d2349e23f644392c8ea9c49d40c132"
               "71aff264d0f24800",
         cipher="75750d37b4bba2a4dedb34235bd68c6645acdaaca48138a3b0c471e2a7041a57"
                "6423d2927287f000"),
]


def _masked(data, bits):
    data = bytearray(data[:(bits + 7) // 8])
    if bits % 8:
        data[-1] &= (0xFF << (8 - bits % 8)) & 0xFF
    return bytes(data)


def selftest():
    key, plain, cipher = (bytes.fromhex(x) for x in AES_KNOWN)
    assert aes_encrypt(aes_expand_key(key), plain) == cipher, "aes known answer"
    for number, case in enumerate(NEA2_KNOWN, 1):
        key = bytes.fromhex(case["key"])
        plain = bytes.fromhex(case["plain"])
        cipher = bytes.fromhex(case["cipher"])
        out = nea2(key, case["count"], case["bearer"], case["direction"], plain)
        assert _masked(out, case["bits"]) == _masked(cipher, case["bits"]), "128-NEA2 test set %d, ciphering" % number
        back = nea2(key, case["count"], case["bearer"], case["direction"], cipher)
        assert _masked(back, case["bits"]) == _masked(plain, case["bits"]), "128-NEA2 test set %d, deciphering" % number
    assert count_rule(12, (1 << 12) | 4094, 0) == (2 << 12)
    assert count_rule(12, 2 << 12, 4095) == (1 << 12) | 4095
    assert count_rule(12, 5 * 4096 + 3000, 3001) == 23481
    assert count_rule(18, (7 << 18) | 5, (1 << 18) - 2) == (6 << 18) | ((1 << 18) - 2)
    print("model selftest: AES, 128-NEA2 test sets 1 to 3 and the COUNT rule pass")


# engine

STATUS = dict(deciphered=0, unkeyed=1, control=2, superseded=3, expired=4, evicted=5,
              no_buffer=6, truncated=7, malformed=8, flushed=9)

REG = dict(ID=0x000, DEFAULT_CONFIG=0x004, TICK_DIVIDER=0x008, STATUS=0x00C, KEY0=0x010,
           KEY1=0x014, KEY2=0x018, KEY3=0x01C, LINK_SRC=0x020, LINK_DST=0x024,
           LINK_LCID=0x028, LINK_CONFIG=0x02C, LINK_COUNT=0x030, COMMAND=0x040,
           COMMAND_RESULT=0x044, BLOCKS=0x080, BLOCKS_MALFORMED=0x084,
           SUBPDUS_SKIPPED=0x088, LOOKUPS=0x08C, LOOKUP_HITS=0x090, EVICTIONS=0x094,
           LOOKUP_LATENCY_MAX=0x098, WRITE_BEATS=0x09C, WRITE_CYCLES=0x0A0,
           DESCRIPTORS0=0x0C0)

REG_RESET = {0x000: 0x534C5258, 0x004: 0x00003201, 0x008: 0x14FFF}
RW_MASK = {0x004: 0xFFFFF, 0x008: 0xFFFFF, 0x010: 0xFFFFFFFF, 0x014: 0xFFFFFFFF,
           0x018: 0xFFFFFFFF, 0x01C: 0xFFFFFFFF, 0x020: 0xFFFFFF, 0x024: 0xFFFFFF,
           0x028: 0x3F, 0x02C: 0xFFFFFFFF, 0x030: 0xFFFFFFFF}

CELL_BYTES = 64
CELLS = 256
# delivered PDUs that may still hold their cells while later ones complete: completion
# queue, egress reader and the records in flight
UNREAD_WINDOW = 12
# held PDUs up to which a stalled egress still lets reassembly reach a no-buffer drop
HELD_LIMIT = 3


class Nondeterministic(Exception):
    pass


def count_rule(sn_bits, reference, sn):
    half = 1 << (sn_bits - 1)
    r = reference & ((1 << sn_bits) - 1)
    h = reference >> sn_bits
    if r - sn > half:
        h += 1
    elif sn - r >= half:
        h -= 1
    h &= (1 << (32 - sn_bits)) - 1
    return (h << sn_bits) | sn


def key_of(source, destination, lcid):
    return (source << 30) | (destination << 6) | lcid


def set_of(key):
    s = 0
    for i in range(9):
        s ^= (key >> (6 * i)) & 0x3F
    return s


def cells_for(nbytes):
    return (nbytes + CELL_BYTES - 1) // CELL_BYTES


class Output:
    """One expected descriptor, with the PDU bytes for a delivered one."""

    def __init__(self, status, index, key, length, count=0, keyed=0, data=None,
                 ciphered=False, early=0, mask=None, optional=False, length_from_optional=False):
        self.status = status
        self.index = index
        self.key = key
        self.length = length
        self.count = count
        self.keyed = keyed
        self.data = data
        self.ciphered = ciphered
        self.early = early
        self.mask = mask
        self.optional = optional
        self.length_from_optional = length_from_optional

    def value(self):
        return (self.status | (self.index << 4) | (self.key << 12) | (self.length << 66)
                | (self.count << 82) | (self.keyed << 114))


LENGTH_FIELD = ((1 << 16) - 1) << 66
FULL_MASK = (1 << 128) - 1


class Context:
    def __init__(self):
        self.valid = False
        self.key = 0
        self.config = 0
        self.keyed = 0
        self.cipher_key = bytes(16)
        self.ref_valid = False
        self.ref_count = 0
        self.open = False
        self.sn = 0
        self.sdu = bytearray()


class Engine:
    def __init__(self):
        self.reset()

    def reset(self):
        self.regs = dict(REG_RESET)
        self.contexts = [Context() for _ in range(256)]
        self.plru = [0] * 64
        self.counters = collections.Counter()
        self.free = CELLS
        self.pending = collections.deque()
        self.held = []
        self.egress_hold = False
        self.command_result = 0

    # registers

    def reg_write(self, addr, data):
        if addr in RW_MASK:
            self.regs[addr] = data & RW_MASK[addr]

    def reg_read(self, addr):
        counters = {REG["BLOCKS"]: "blocks", REG["BLOCKS_MALFORMED"]: "blocks_malformed",
                    REG["SUBPDUS_SKIPPED"]: "skipped", REG["LOOKUPS"]: "lookups",
                    REG["LOOKUP_HITS"]: "hits", REG["EVICTIONS"]: "evictions"}
        if addr in counters:
            return self.counters[counters[addr]] & 0xFFFFFFFF
        assert not 0x0C0 <= addr <= 0x0E4, "descriptor counters come from the run's outputs"
        if addr == REG["STATUS"]:
            return 1
        if addr == REG["COMMAND_RESULT"]:
            return self.command_result
        if addr == REG["COMMAND"]:
            return 0
        return self.regs.get(addr, 0)

    # cells

    def allocate(self, need):
        if need <= self.free:
            self.free -= need
            return True
        if need > self.free + sum(self.pending):
            if self.egress_hold and len(self.held) > HELD_LIMIT:
                raise Nondeterministic("no-buffer drop behind more held PDUs than the queue holds")
            return False
        raise Nondeterministic("cell allocation depends on when egress frees cells")

    def release_later(self, cells):
        if cells:
            self.pending.append(cells)

    def delivered_cells(self, cells):
        if self.egress_hold:
            self.held.append(cells)
            return
        self.pending.append(cells)
        while len(self.pending) > UNREAD_WINDOW:
            self.free += self.pending.popleft()

    def set_egress_hold(self, hold):
        if not hold and self.egress_hold:
            self.pending.extend(self.held)
            self.held = []
        self.egress_hold = hold

    def quiesce(self):
        self.free += sum(self.pending)
        self.pending.clear()
        assert 0 <= self.free <= CELLS

    # lookup

    def victim(self, s):
        node = self.plru[s]
        if not node & 1:
            return 1 if node & 2 else 0
        return 3 if node & 4 else 2

    def touch(self, s, way):
        node = self.plru[s]
        if way < 2:
            node = (node | 1) & ~2
            if way == 0:
                node |= 2
        else:
            node = (node & ~1) & ~4
            if way == 2:
                node |= 4
        self.plru[s] = node & 7

    def lookup(self, key, install=False):
        s = set_of(key)
        out = []
        for way in range(4):
            context = self.contexts[4 * s + way]
            if context.valid and context.key == key:
                self.touch(s, way)
                if not install:
                    self.counters["lookups"] += 1
                    self.counters["hits"] += 1
                return 4 * s + way, True, out, False
        way = self.victim(s)
        index = 4 * s + way
        context = self.contexts[index]
        evicted = False
        if context.valid:
            held = len(context.sdu) if context.open else 0
            out.append(Output(STATUS["evicted"], index, context.key, held,
                              context.ref_count if context.ref_valid else 0, context.keyed,
                              early=0 if install else 4))
            if context.open:
                self.release_later(cells_for(held))
            self.counters["evictions"] += 1
            evicted = True
        fresh = Context()
        fresh.valid = True
        fresh.key = key
        fresh.config = self.regs[REG["DEFAULT_CONFIG"]] & 0xFFFFF
        self.contexts[index] = fresh
        self.touch(s, way)
        if not install:
            self.counters["lookups"] += 1
        return index, False, out, evicted

    # transport blocks

    def block(self, data, tuser, cut=False, lost_tail=False):
        """Parse one transport block as the engine sees it. cut: the block ended early (a
        short beat or a decoder reset); lost_tail: the bytes that reach the parser are not
        known exactly, so the length of a truncated subPDU is left free."""
        out = []
        self.counters["blocks"] += 1
        if len(data) < 4 or data[0] >> 4:
            self.counters["blocks_malformed"] += 1
            return out
        if cut and not lost_tail:
            self.counters["blocks_malformed"] += 1
        source = (((data[1] << 8) | data[2]) << 8) | (tuser & 0xFF)
        destination = (data[3] << 16) | ((tuser >> 8) & 0xFFFF)
        pos = 4
        while pos < len(data):
            head = data[pos]
            lcid = head & 0x3F
            wide = (head >> 6) & 1
            if lcid == 63:
                break
            size = 3 if wide else 2
            if pos + size > len(data):
                break
            length = ((data[pos + 1] << 8) | data[pos + 2]) if wide else data[pos + 1]
            start = pos + size
            if lcid >= 20:
                self.counters["skipped"] += 1
            else:
                payload = bytes(data[start:start + length])
                out += self.subpdu(key_of(source, destination, lcid), length, payload,
                                   truncated=len(payload) < length, free_length=lost_tail)
            pos = start + length
        return out

    def subpdu(self, key, length, payload, truncated=False, free_length=False):
        found = self.lookup(key)
        index, out = found[0], found[2]
        context = self.contexts[index]
        config = context.config
        rlc12 = config & 1
        pdcp_header = 3 if config & 2 else 2
        si = payload[0] >> 6 if payload else 0
        header = 1 if si == 0 else (1 + rlc12 if si == 1 else 3 + rlc12)

        if truncated:
            discarded = max(0, len(payload) - header)
            mask = FULL_MASK & ~LENGTH_FIELD if free_length else None
            if si == 1 and context.open and length >= header + pdcp_header:
                out += self.truncated_first(index, length, payload, free_length)
            out.append(Output(STATUS["truncated"], index, key, 0 if free_length else discarded,
                              keyed=context.keyed, mask=mask))
            return out

        so = 0
        if si in (2, 3) and length >= header:
            so = (payload[header - 2] << 8) | payload[header - 1]
        if (length < header + 1 or (si in (0, 1) and length < header + pdcp_header)
                or (si in (2, 3) and so == 0)):
            out.append(Output(STATUS["malformed"], index, key, max(0, length - header),
                              keyed=context.keyed))
            return out

        if rlc12:
            sn = ((payload[0] & 0x0F) << 8) | payload[1] if si else 0
        else:
            sn = payload[0] & 0x3F
        data = bytes(payload[header:])

        if si == 0:
            if not self.allocate(cells_for(len(data))):
                out.append(Output(STATUS["no_buffer"], index, key, len(data), keyed=context.keyed))
                return out
            out.append(self.deliver(index, data))
            return out

        if si == 1:
            if context.open:
                out.append(self.drop_open(index, "superseded", returned=True))
            if not self.allocate(cells_for(len(data))):
                out.append(Output(STATUS["no_buffer"], index, key, len(data), keyed=context.keyed))
                return out
            context.open = True
            context.sn = sn
            context.sdu = bytearray(data)
            return out

        if not context.open:
            out.append(Output(STATUS["superseded"], index, key, len(data), keyed=context.keyed))
            return out
        if sn != context.sn or so != len(context.sdu):
            out.append(self.drop_open(index, "superseded"))
            out.append(Output(STATUS["superseded"], index, key, len(data), keyed=context.keyed))
            return out
        held = len(context.sdu)
        need = cells_for(held + len(data)) - cells_for(held)
        if not self.allocate(need):
            out.append(self.drop_open(index, "no_buffer"))
            out.append(Output(STATUS["no_buffer"], index, key, len(data), keyed=context.keyed))
            return out
        context.sdu += data
        if si == 2:
            sdu = bytes(context.sdu)
            context.open = False
            context.sdu = bytearray()
            out.append(self.deliver(index, sdu))
        return out

    def truncated_first(self, index, length, payload, free_length):
        """A first segment cut short on a context with an open SDU. The writer learns of the
        cut only at the last beat, so when the words written before it need more cells than
        are free, the open SDU has already been dropped to lend its cells."""
        if free_length:
            if cells_for(length) <= self.free:
                return []
            raise Nondeterministic("cut first segment whose received length is not known")
        beats = (len(payload) + 15) // 16
        need = cells_for(16 * max(0, beats - 2))
        if need <= self.free:
            return []
        if need <= self.free + sum(self.pending):
            raise Nondeterministic("cut first segment waits on cells that egress frees")
        return [self.drop_open(index, "superseded", returned=True)]

    def drop_open(self, index, status, returned=False):
        """returned: the writer gives the chain back before its next record starts, and
        that record waits for it, so the cells count as free at once."""
        context = self.contexts[index]
        held = len(context.sdu)
        if returned:
            self.free += cells_for(held)
        else:
            self.release_later(cells_for(held))
        context.open = False
        context.sdu = bytearray()
        return Output(STATUS[status], index, context.key, held, keyed=context.keyed)

    def deliver(self, index, sdu):
        context = self.contexts[index]
        self.delivered_cells(cells_for(len(sdu)))
        if not sdu[0] & 0x80:
            return Output(STATUS["control"], index, context.key, len(sdu), 0, context.keyed,
                          data=sdu)
        config = context.config
        if config & 2:
            header = 3
            sn = ((sdu[0] & 0x03) << 16) | (sdu[1] << 8) | sdu[2]
            bits = 18
        else:
            header = 2
            sn = ((sdu[0] & 0x0F) << 8) | sdu[1]
            bits = 12
        if context.ref_valid:
            count = count_rule(bits, context.ref_count, sn)
            if count > context.ref_count:
                context.ref_count = count
        else:
            count = sn
            context.ref_valid = True
            context.ref_count = count
        if not context.keyed:
            return Output(STATUS["unkeyed"], index, context.key, len(sdu), count, 0, data=sdu)
        bearer = (config >> 2) & 0x1F
        direction = (config >> 7) & 1
        plain = sdu[:header] + nea2(context.cipher_key, count, bearer, direction, sdu[header:])
        return Output(STATUS["deciphered"], index, context.key, len(sdu), count, 1,
                      data=plain, ciphered=True)

    # commands and sweep

    def install(self):
        regs = self.regs
        key = key_of(regs.get(REG["LINK_SRC"], 0), regs.get(REG["LINK_DST"], 0),
                     regs.get(REG["LINK_LCID"], 0))
        found = self.lookup(key, install=True)
        index, hit, out = found[0], found[1], found[2]
        evicted = found[3]
        context = self.contexts[index]
        if context.open:
            drop = self.drop_open(index, "flushed")
            out.append(drop)
        config = regs.get(REG["LINK_CONFIG"], 0)
        context.config = config & 0xFFFFF
        context.ref_valid = True
        context.ref_count = regs.get(REG["LINK_COUNT"], 0)
        context.keyed = (config >> 31) & 1
        if context.keyed:
            context.cipher_key = b"".join(regs.get(REG["KEY0"] + 4 * i, 0).to_bytes(4, "big")
                                          for i in range(4))
        self.command_result = index | (hit << 8) | (int(evicted) << 9)
        return out

    def flush(self):
        out = []
        for index, context in enumerate(self.contexts):
            if context.valid and context.open:
                drop = self.drop_open(index, "flushed")
                drop.early = len(out)
                out.append(drop)
        for context in self.contexts:
            context.valid = False
        return out

    def expire(self, key):
        index = self.find(key)
        assert self.contexts[index].open, "expiry of a context with no open SDU"
        return [self.drop_open(index, "expired")]

    def find(self, key):
        s = set_of(key)
        for way in range(4):
            context = self.contexts[4 * s + way]
            if context.valid and context.key == key:
                return 4 * s + way
        raise KeyError("key %x not held" % key)


# cases

OP = dict(end=0x00, write=0x01, read=0x02, write_background=0x03, join=0x04, busy=0x05,
          release=0x06, wait_desc=0x07, wait_data=0x08, wait_core=0x09, wait_ingress=0x0A,
          ready=0x0B, reset=0x0C, poll=0x0D, mark=0x0E, figure=0x0F, wait_valid=0x11,
          read_background=0x12)

FIGURE = dict(lookup_interval=1, lookup_latency=2, payload=3, keystream=4)

HEADER_LINE = "// generated by model/slrx_model.py from the scenario of run %s; do not edit\n"


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.ingress = []
        self.control = []
        self.outputs = []
        self.data_beats = 0
        self.beats_sent = 0
        self.mode = {0: 1, 1: 1}
        self.counter_base = 0

    # control program

    def op(self, name, a=0, b=0, c=0, d=0, e=0):
        self.control.append((OP[name], a, b, c, d, e))

    def write(self, name, value):
        addr = REG[name] if isinstance(name, str) else name
        if addr == REG["DEFAULT_CONFIG"]:
            self.sync_lookups()
        self.op("write", addr, value)
        self.engine.reg_write(addr, value)

    def read(self, name, expect=None, mask=0xFFFFFFFF):
        addr = REG[name] if isinstance(name, str) else name
        if expect is None:
            expect = self.engine.reg_read(addr)
        self.op("read", addr, expect & mask, mask)

    def poll(self, name, expect, mask=0xFFFFFFFF, tries=2000):
        self.op("poll", REG[name], expect & mask, mask, tries)

    def wait_core(self, cycles):
        self.op("wait_core", cycles)

    def ready(self, channel, mode, probability=128):
        self.op("ready", {"data": 0, "desc": 1}[channel], mode, probability)
        self.mode[{"data": 0, "desc": 1}[channel]] = mode
        if channel == "data":
            self.engine.set_egress_hold(mode == 0)

    def start(self):
        self.op("wait_core", 20)
        self.poll("STATUS", 1, 1)

    # traffic

    def add_outputs(self, outputs):
        for output in outputs:
            self.outputs.append(output)
            if output.data is not None:
                self.data_beats += (len(output.data) + 15) // 16

    def block(self, source, destination, subpdus, version=0, padding=False, gaps=None,
              short_beat=None, raw=None, hold=True, stray=False, lost=False, lost_tail=None):
        """One transport block. subpdus: (lcid, payload) pairs; source and destination are
        the 24-bit IDs, whose SCI part goes to in_tuser. short_beat: (beat, bytes) for a beat
        before the last that carries fewer than 16 bytes. stray: a tkeep bit above a gap in
        the last beat. lost: the block is dropped by a core reset. lost_tail: a decoder reset
        cuts the block after about this many bytes."""
        tuser = ((destination & 0xFFFF) << 8) | (source & 0xFF)
        if raw is None:
            data = bytearray([version << 4, (source >> 16) & 0xFF, (source >> 8) & 0xFF,
                              (destination >> 16) & 0xFF])
            for lcid, payload in subpdus:
                if len(payload) > 255:
                    data += bytes([0x40 | lcid, len(payload) >> 8, len(payload) & 0xFF])
                else:
                    data += bytes([lcid, len(payload)])
                data += payload
            if padding:
                data += bytes([63]) + bytes(self.rng.randrange(256) for _ in range(5))
        else:
            data = bytearray(raw)
        beats = [bytes(data[i:i + 16]) for i in range(0, len(data), 16)]
        sizes = [len(b) for b in beats]
        seen = bytes(data)
        if short_beat is not None:
            beat, size = short_beat
            sizes[beat] = size
            seen = b"".join(beats[i][:sizes[i]] for i in range(beat + 1))
        for i, beat in enumerate(beats):
            keep = (1 << sizes[i]) - 1
            if (stray or (short_beat is not None and i == short_beat[0])) and sizes[i] < 14:
                keep |= 1 << (sizes[i] + 2)
            user = tuser if i == 0 else self.rng.randrange(1 << 24)
            filled = beat[:sizes[i]] + bytes(self.rng.randrange(256) for _ in range(16 - sizes[i]))
            self.ingress.append(dict(data=filled, keep=keep, user=user, last=i == len(beats) - 1,
                                     wait=hold and i == 0, gap=gaps[i % len(gaps)] if gaps else 0))
        if hold:
            self.op("release", 1)
        self.beats_sent += len(beats)
        if lost:
            return len(beats)
        if lost_tail is not None:
            self.add_outputs(self.engine.block(seen[:lost_tail], tuser, cut=True, lost_tail=True))
        else:
            self.add_outputs(self.engine.block(seen, tuser, cut=short_beat is not None))
        return len(beats)

    def sync_lookups(self):
        self.poll("LOOKUPS", self.engine.counters["lookups"])

    def drain(self, timeout=200000):
        self.op("wait_ingress", self.beats_sent, timeout)
        self.op("wait_desc", len(self.outputs), timeout)
        self.op("wait_data", self.data_beats, timeout)
        self.wait_core(64)
        self.engine.quiesce()

    def install(self, source, destination, lcid, config, count=0, key=None, check=True):
        if key is not None:
            config |= 1 << 31
            for i in range(4):
                self.write("KEY%d" % i, int.from_bytes(key[4 * i:4 * i + 4], "big"))
        self.write("LINK_SRC", source)
        self.write("LINK_DST", destination)
        self.write("LINK_LCID", lcid)
        self.write("LINK_CONFIG", config)
        self.write("LINK_COUNT", count)
        outputs = self.engine.install()
        self.sync_lookups()
        self.op("write", REG["COMMAND"], 1)
        self.add_outputs(outputs)
        if check:
            self.read("COMMAND_RESULT")
        return self.engine.command_result

    def flush(self):
        self.add_outputs(self.engine.flush())
        self.sync_lookups()
        self.op("write", REG["COMMAND"], 2)

    def expire(self, key, not_before=0, timeout=400000):
        self.add_outputs(self.engine.expire(key))
        self.op("wait_desc", len(self.outputs), timeout, not_before)

    def check_counters(self, skip=()):
        for name in ("BLOCKS", "BLOCKS_MALFORMED", "SUBPDUS_SKIPPED", "LOOKUPS", "LOOKUP_HITS",
                     "EVICTIONS"):
            if name not in skip:
                self.read(name)
        outputs = self.outputs[self.counter_base:]
        free = set(o.status for o in outputs if o.optional)
        tally = collections.Counter(o.status for o in outputs)
        for status in range(10):
            if status not in free:
                self.read(0x0C0 + 4 * status, tally[status])

    def core_reset(self, hold=300):
        self.op("reset", 0, 1)
        self.wait_core(hold)
        self.op("reset", 0, 0)
        self.engine.reset()
        self.engine.set_egress_hold(self.mode[0] == 0)
        self.counter_base = len(self.outputs)

    def cell_audit(self, source=0xA0D17, destination=0x0A0D17, lcid=19):
        """Hold egress, then fill the cell buffer with two 8 KiB PDUs; a third PDU must find
        no cell. Shows that exactly 256 cells are free."""
        self.drain()
        assert self.engine.free == CELLS, "audit with cells still held"
        self.ready("data", 0)
        sdus = []
        for i in range(2):
            sdus.append(pdcp_data(self.rng, 12, 100 + i, 8190))
        sdus.append(pdcp_data(self.rng, 12, 102, 40))
        self.block(source, destination, [(lcid, rlc_complete(s)) for s in sdus])
        self.wait_core(3000)
        self.ready("data", 1)
        self.drain()

    def finish(self, skip=()):
        self.drain()
        self.check_counters(skip)
        self.op("end")

    # files

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        header = HEADER_LINE % self.name

        with open(os.path.join(folder, "ingress.hex"), "w") as f:
            f.write(header)
            for beat in self.ingress:
                word = (int.from_bytes(beat["data"], "little")
                        | (beat["keep"] << 128) | (beat["user"] << 144)
                        | (int(beat["last"]) << 168) | (int(beat["wait"]) << 169)
                        | (beat["gap"] << 176))
                f.write("%048x\n" % word)

        with open(os.path.join(folder, "control.hex"), "w") as f:
            f.write(header)
            for code, a, b, c, d, e in self.control:
                word = (code << 184) | (a << 128) | (b << 96) | (c << 64) | (d << 32) | e
                f.write("%048x\n" % word)

        data_lines = []
        with open(os.path.join(folder, "desc.hex"), "w") as f:
            f.write(header)
            for number, output in enumerate(self.outputs):
                mask = FULL_MASK if output.mask is None else output.mask
                flags = (min(output.early, 0xFFF) | (int(output.optional) << 12)
                         | (int(output.length_from_optional) << 13)
                         | (int(output.data is not None) << 14))
                word = output.value() | (mask << 128) | (flags << 256)
                f.write("%068x\n" % word)
                if output.data is not None:
                    data = output.data
                    beats = [data[i:i + 16] for i in range(0, len(data), 16)]
                    for i, beat in enumerate(beats):
                        keep = (1 << len(beat)) - 1
                        line = (int.from_bytes(beat, "little") | (keep << 128)
                                | (int(i == len(beats) - 1) << 144) | (int(i == 0) << 145)
                                | (int(output.ciphered) << 146) | (number << 160))
                        data_lines.append(line)

        with open(os.path.join(folder, "data.hex"), "w") as f:
            f.write(header)
            for line in data_lines:
                f.write("%048x\n" % line)

        with open(os.path.join(folder, "counts.hex"), "w") as f:
            f.write(header)
            for value in (len(self.ingress), len(self.control), len(self.outputs), len(data_lines)):
                f.write("%08x\n" % value)
        return len(self.ingress), len(self.control), len(self.outputs), len(data_lines)


# PDU builders

def pdcp_data(rng, sn_bits, sn, size, control=False):
    """A PDCP PDU of size bytes with its header."""
    if sn_bits == 12:
        header = bytes([(0 if control else 0x80) | ((sn >> 8) & 0x0F), sn & 0xFF])
    else:
        header = bytes([(0 if control else 0x80) | ((sn >> 16) & 0x03), (sn >> 8) & 0xFF, sn & 0xFF])
    return header + bytes(rng.randrange(256) for _ in range(size - len(header)))


def cipher_pdu(sdu, key, count, bearer, direction, header):
    """The PDU as the sender transmits it: the body ciphered under the key and COUNT."""
    return sdu[:header] + nea2(key, count, bearer, direction, sdu[header:])


def rlc_complete(sdu):
    return bytes([0x00]) + sdu


def rlc_segment(si, sn, so, data, sn_bits=12):
    if sn_bits == 12:
        header = bytes([(si << 6) | ((sn >> 8) & 0x0F), sn & 0xFF])
    else:
        header = bytes([(si << 6) | (sn & 0x3F)])
    if si in (2, 3):
        header += bytes([so >> 8, so & 0xFF])
    return header + data


def segments(sdu, sn, cuts, sn_bits=12):
    """Split an SDU at the byte offsets in cuts into first, middle and last segments."""
    edges = [0] + list(cuts) + [len(sdu)]
    out = []
    for i in range(len(edges) - 1):
        part = sdu[edges[i]:edges[i + 1]]
        if i == 0:
            si = 1
        elif i == len(edges) - 2:
            si = 2
        else:
            si = 3
        out.append(rlc_segment(si, sn, edges[i], part, sn_bits))
    return out


def config_word(rlc12=1, pdcp18=0, bearer=0, direction=0, t_reassembly=0x32):
    return rlc12 | (pdcp18 << 1) | (bearer << 2) | (direction << 7) | (t_reassembly << 8)


def keys_spread(rng, count, per_set=4, exclude=()):
    """Distinct (source, destination, lcid) with at most per_set keys in any set."""
    chosen = []
    load = collections.Counter()
    for s in exclude:
        load[s] = per_set
    while len(chosen) < count:
        source = rng.randrange(1 << 24)
        destination = rng.randrange(1 << 24)
        lcid = rng.randrange(1, 20)
        s = set_of(key_of(source, destination, lcid))
        if load[s] >= per_set:
            continue
        load[s] += 1
        chosen.append((source, destination, lcid))
    return chosen


def keys_in_set(rng, target, count, lcid=None):
    """Distinct keys that all fold to set target."""
    chosen = []
    while len(chosen) < count:
        source = rng.randrange(1 << 24)
        destination = rng.randrange(1 << 24)
        low = lcid if lcid is not None else rng.randrange(1, 20)
        partial = set_of(key_of(source, destination, 0))
        need = partial ^ target
        if lcid is None:
            if need >= 20:
                continue
            low = need
        elif need != low:
            continue
        item = (source, destination, low)
        if item not in chosen:
            chosen.append(item)
    return chosen


def main(argv=None):
    parser = argparse.ArgumentParser(description="slrx reference model and case generator")
    parser.add_argument("--selftest", action="store_true", help="check the known answers")
    parser.add_argument("--out", default="tests/cases", help="folder of the generated cases")
    parser.add_argument("--run", action="append", help="generate only these runs")
    args = parser.parse_args(argv)
    selftest()
    if args.selftest:
        return 0
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import slrx_cases
    for name, build in slrx_cases.RUNS.items():
        if args.run and name not in args.run:
            continue
        run = build()
        counts = run.write_files(os.path.join(args.out, name))
        print("%-12s ingress %6d control %5d descriptors %5d data %6d" % ((name,) + counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
