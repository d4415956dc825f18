"""Transaction-level reference model of one pool."""

import collections
import dataclasses

import gf2

BUCKETS = 1 << gf2.BUCKET_BITS
SLOTS = 4
POINTER_BITS = 11
QUEUE_DEPTH = 16
MAX_MOVES = 16
COUNTER_MASK = (1 << 32) - 1
COUNTERS = ("lookups", "hits", "learns", "refreshes", "deletes", "delete_misses", "moves", "drops")


def pack_slot(quotient, valid, pointer):
    return (quotient << 12) | (int(valid) << 11) | pointer


def unpack_slot(word):
    return word >> 12, bool((word >> 11) & 1), word & ((1 << POINTER_BITS) - 1)


class Ways:
    """M_w, M_w^-1 and T_w = M_(w+1) x M_w^-1 of a table of `count` ways."""

    def __init__(self, count):
        if not 1 <= count <= gf2.MAX_WAYS:
            raise ValueError(f"ways must be 1 to {gf2.MAX_WAYS}")
        self.count = count
        self.matrices = gf2.way_matrices()[:count]
        self.inverses = [gf2.inverse(rows) for rows in self.matrices]
        self.transforms = [
            gf2.multiply(self.matrices[(way + 1) % count], self.inverses[way]) for way in range(count)
        ]

    def place(self, way, key):
        """(bucket, quotient) of key in way."""
        return gf2.split(gf2.apply(self.matrices[way], key))

    def key(self, way, bucket, quotient):
        return gf2.apply(self.inverses[way], gf2.join(bucket, quotient))

    def next_place(self, way, bucket, quotient):
        """(way, bucket, quotient) of the same key in the next way, without rebuilding the key."""
        product = gf2.apply(self.transforms[way], gf2.join(bucket, quotient))
        return ((way + 1) % self.count,) + gf2.split(product)


def keys_sharing_buckets(ways, buckets, count):
    """`count` distinct keys whose bucket in way w is buckets[w] for every way."""
    pivots = []
    for way, bucket in enumerate(buckets):
        for bit in range(gf2.BUCKET_BITS):
            mask = ways.matrices[way][bit]
            value = (bucket >> bit) & 1
            for pivot, pivot_mask, pivot_value in pivots:
                if (mask >> pivot) & 1:
                    mask ^= pivot_mask
                    value ^= pivot_value
            if mask == 0:
                if value:
                    raise ValueError("no key has these buckets")
                continue
            pivot = mask.bit_length() - 1
            pivots = [
                (other, other_mask ^ mask, other_value ^ value) if (other_mask >> pivot) & 1
                else (other, other_mask, other_value)
                for other, other_mask, other_value in pivots
            ]
            pivots.append((pivot, mask, value))

    pivot_bits = {pivot for pivot, _, _ in pivots}
    free_bits = [bit for bit in range(gf2.KEY_BITS) if bit not in pivot_bits]
    if count > 1 << len(free_bits):
        raise ValueError(f"only {1 << len(free_bits)} keys share these buckets")

    keys = []
    for index in range(count):
        key = 0
        for position, bit in enumerate(free_bits):
            if (index >> position) & 1:
                key |= 1 << bit
        # each reduced row holds its own pivot and free bits only
        for pivot, mask, value in pivots:
            others = mask & ~(1 << pivot)
            if value ^ (bin(others & key).count("1") & 1):
                key |= 1 << pivot
        keys.append(key)
    return keys


class CounterVictim:
    """Base victim choice: the free-running slot counter, read at each eviction."""

    def __init__(self, start=0):
        self.value = start

    def __call__(self, way, bucket, previous_slot):
        slot = self.value % SLOTS
        self.value += 1
        return slot

    def reset(self):
        self.value = 0


class PointerVictim:
    """ECO victim choice: the pointer of the way, or the slot after it when the previous step filled that index."""

    def __init__(self, ways):
        self.pointers = [0] * ways

    def __call__(self, way, bucket, previous_slot):
        slot = self.pointers[way]
        if slot == previous_slot:
            slot = (slot + 1) % SLOTS
        self.pointers[way] = (slot + 1) % SLOTS
        return slot

    def reset(self):
        self.pointers = [0] * len(self.pointers)


RULES = {"base": lambda ways: CounterVictim(), "eco": PointerVictim}


@dataclasses.dataclass(frozen=True)
class Request:
    delete: bool
    key: int
    pointer: int = 0


@dataclasses.dataclass(frozen=True)
class Entry:
    """An entry in flight, in the form of the way it was displaced from."""

    way: int
    bucket: int
    quotient: int
    pointer: int


@dataclasses.dataclass
class Chain:
    carry: Entry
    moves: int = 0
    previous_slot: int = None


class Pool:
    """One pool. Requests are queued with offer() and applied by start() and step(), or by run().

    rule picks the revision's victim choice ("base" or "eco"), and victim, a callable, replaces it.
    """

    def __init__(self, ways=5, victim=None, rule="base"):
        if rule not in RULES:
            raise ValueError(f"rule must be one of {', '.join(RULES)}")
        self.ways = Ways(ways)
        self.victim = victim if victim is not None else RULES[rule](ways)
        self.table = [[[0] * SLOTS for _ in range(BUCKETS)] for _ in range(ways)]
        self.queue = collections.deque()
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.flight = None
        self.chain = None
        self.last_drop = None
        self.drop_seen = False

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & COUNTER_MASK

    @property
    def busy(self):
        return self.chain is not None

    def offer(self, delete, key, pointer=0):
        """The learn port or a software request: False when the queue is full."""
        if len(self.queue) >= QUEUE_DEPTH:
            return False
        if not 0 <= key < 1 << gf2.KEY_BITS or not 0 <= pointer < 1 << POINTER_BITS:
            raise ValueError("key or pointer out of range")
        self.queue.append(Request(delete, key, 0 if delete else pointer))
        return True

    def find(self, key):
        """(way, bucket, slot) of the resident key in the table, or None."""
        for way in range(self.ways.count):
            bucket, quotient = self.ways.place(way, key)
            for slot, word in enumerate(self.table[way][bucket]):
                slot_quotient, valid, _ = unpack_slot(word)
                if valid and slot_quotient == quotient:
                    return way, bucket, slot
        return None

    def start(self):
        """Take the oldest request and apply it. A chain is left for step(). Returns the outcome."""
        if self.busy:
            raise RuntimeError("a request is in progress")
        request = self.queue.popleft()
        place = self.find(request.key)

        if place is not None:
            way, bucket, slot = place
            quotient, _, _ = unpack_slot(self.table[way][bucket][slot])
            if request.delete:
                self.table[way][bucket][slot] = 0
                self.count("deletes")
                return "delete"
            self.table[way][bucket][slot] = pack_slot(quotient, True, request.pointer)
            self.count("refreshes")
            return "refresh"

        if request.delete:
            self.count("delete_misses")
            return "delete_miss"

        self.count("learns")
        for way in range(self.ways.count):
            bucket, quotient = self.ways.place(way, request.key)
            for slot, word in enumerate(self.table[way][bucket]):
                if not unpack_slot(word)[1]:
                    self.table[way][bucket][slot] = pack_slot(quotient, True, request.pointer)
                    return "learn"

        bucket, quotient = self.ways.place(0, request.key)
        self.chain = Chain(Entry(0, bucket, quotient, request.pointer))
        return "chain"

    def step(self):
        """One relocation step. Returns "placed", "dropped" (the chain ends) or "moved"."""
        if not self.busy:
            raise RuntimeError("no chain in progress")
        carry = self.chain.carry
        row = self.table[carry.way][carry.bucket]
        new_word = pack_slot(carry.quotient, True, carry.pointer)

        for slot, word in enumerate(row):
            if not unpack_slot(word)[1]:
                row[slot] = new_word
                self.flight = None
                self.chain = None
                return "placed"

        if self.chain.moves == MAX_MOVES:
            dropped = self.flight
            self.last_drop = (dropped.way, dropped.bucket, pack_slot(dropped.quotient, True, dropped.pointer))
            self.drop_seen = True
            self.count("drops")
            self.flight = None
            self.chain = None
            return "dropped"

        slot = self.victim(carry.way, carry.bucket, self.chain.previous_slot)
        if not 0 <= slot < SLOTS:
            raise ValueError(f"victim choice gave slot {slot}")
        quotient, _, pointer = unpack_slot(row[slot])
        row[slot] = new_word
        self.flight = Entry(carry.way, carry.bucket, quotient, pointer)
        self.count("moves")
        way, bucket, quotient = self.ways.next_place(carry.way, carry.bucket, quotient)
        self.chain.carry = Entry(way, bucket, quotient, pointer)
        self.chain.moves += 1
        self.chain.previous_slot = slot
        return "moved"

    def run(self):
        """Apply every queued request in order, chains included. Returns the outcomes."""
        outcomes = []
        while self.queue:
            outcome = self.start()
            while self.busy:
                outcome = self.step()
            outcomes.append(outcome)
        return outcomes

    def learn(self, key, pointer):
        if not self.offer(False, key, pointer):
            raise RuntimeError("queue full")
        return self.run()[-1]

    def delete(self, key):
        if not self.offer(True, key):
            raise RuntimeError("queue full")
        return self.run()[-1]

    def lookup(self, key):
        """(hit, pointer) as result_hit and result_ptr give them, the entry in flight included."""
        self.count("lookups")
        hit, pointer = False, 0
        place = self.find(key)
        if place is not None:
            way, bucket, slot = place
            hit, pointer = True, unpack_slot(self.table[way][bucket][slot])[2]
        elif self.flight is not None:
            if self.ways.place(self.flight.way, key) == (self.flight.bucket, self.flight.quotient):
                hit, pointer = True, self.flight.pointer
        if hit:
            self.count("hits")
        return hit, pointer

    def read(self, way, bucket, slot):
        """The read window: the slot word, or 0 for a way number of WAYS or more."""
        if self.busy:
            raise RuntimeError("the read waits for an idle engine")
        if way >= self.ways.count:
            return 0
        return self.table[way][bucket][slot]

    def flush(self):
        if self.busy:
            raise RuntimeError("the flush waits for an idle engine")
        for way in self.table:
            for bucket in way:
                bucket[:] = [0] * SLOTS

    def core_reset(self):
        self.queue.clear()
        self.flight = None
        self.chain = None
        if hasattr(self.victim, "reset"):
            self.victim.reset()
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.last_drop = None
        self.drop_seen = False
        self.flush()

    def snapshot(self):
        way, bucket, word = self.last_drop if self.last_drop is not None else (0, 0, 0)
        values = dict(self.counters)
        values.update(
            queue_level=len(self.queue),
            drop_seen=self.drop_seen,
            drop_way=way,
            drop_bucket=bucket,
            drop_slot=word,
        )
        return values
