import random

import pytest

import gf2
import reference
from reference import Pool, keys_sharing_buckets, pack_slot, unpack_slot

WAYS = 5


@pytest.fixture(scope="module")
def ways():
    return reference.Ways(WAYS)


@pytest.fixture(scope="module")
def cluster(ways):
    # 21 keys in bucket 0x5a of every way: one more than the 20 slots they share
    return keys_sharing_buckets(ways, [0x5A] * WAYS, 4 * WAYS + 1)


def random_keys(count, seed):
    generator = random.Random(seed)
    return [generator.getrandbits(gf2.KEY_BITS) for _ in range(count)]


def test_transform_matches_rebuild(ways):
    for key in random_keys(50, 1):
        for way in range(WAYS):
            bucket, quotient = ways.place(way, key)
            assert ways.key(way, bucket, quotient) == key
            assert ways.next_place(way, bucket, quotient) == ((way + 1) % WAYS,) + ways.place((way + 1) % WAYS, key)


def test_cluster_shares_every_bucket(ways, cluster):
    assert len(set(cluster)) == len(cluster)
    for key in cluster:
        assert all(ways.place(way, key)[0] == 0x5A for way in range(WAYS))


def test_learn_hit_and_miss():
    pool = Pool(WAYS)
    keys = random_keys(3, 2)
    assert pool.learn(keys[0], 0x123) == "learn"
    assert pool.lookup(keys[0]) == (True, 0x123)
    assert pool.lookup(keys[1]) == (False, 0)
    assert pool.snapshot()["lookups"] == 2
    assert pool.snapshot()["hits"] == 1


def test_refresh_replaces_pointer_in_place():
    pool = Pool(WAYS)
    key = random_keys(1, 3)[0]
    pool.learn(key, 7)
    place = pool.find(key)
    assert pool.learn(key, 9) == "refresh"
    assert pool.find(key) == place
    assert pool.lookup(key) == (True, 9)
    assert pool.counters["learns"] == 1
    assert pool.counters["refreshes"] == 1


def test_delete_and_delete_miss():
    pool = Pool(WAYS)
    key, other = random_keys(2, 4)
    pool.learn(key, 5)
    way, bucket, slot = pool.find(key)
    assert pool.delete(key) == "delete"
    assert pool.lookup(key) == (False, 0)
    assert not unpack_slot(pool.read(way, bucket, slot))[1]
    before = [row[:] for way_rows in pool.table for row in way_rows]
    assert pool.delete(other) == "delete_miss"
    assert [row[:] for way_rows in pool.table for row in way_rows] == before
    assert pool.counters["deletes"] == 1
    assert pool.counters["delete_misses"] == 1


def test_insert_fills_way_order_then_slot_order(ways, cluster):
    pool = Pool(WAYS)
    for index, key in enumerate(cluster[: 4 * WAYS]):
        assert pool.learn(key, index) == "learn"
        assert pool.find(key) == (index // 4, 0x5A, index % 4)


def test_read_rebuilds_key_from_slot(ways, cluster):
    pool = Pool(WAYS)
    for index, key in enumerate(cluster[:6]):
        pool.learn(key, index)
    for index, key in enumerate(cluster[:6]):
        way, slot = index // 4, index % 4
        quotient, valid, pointer = unpack_slot(pool.read(way, 0x5A, slot))
        assert valid and pointer == index
        assert ways.key(way, 0x5A, quotient) == key
    assert pool.read(WAYS, 0x5A, 0) == 0
    assert pool.read(gf2.MAX_WAYS + 1, 0, 0) == 0


def test_chain_of_sixteen_moves_ends_in_drop(ways, cluster):
    pool = Pool(WAYS)
    pointers = {key: index for index, key in enumerate(cluster)}
    for key in cluster[:-1]:
        pool.learn(key, pointers[key])

    assert pool.offer(False, cluster[-1], pointers[cluster[-1]])
    assert pool.start() == "chain"
    outcomes = []
    while pool.busy:
        # every key already in the table stays resident with its own pointer between steps
        for key in cluster[:-1]:
            assert pool.lookup(key) == (True, pointers[key])
        outcomes.append(pool.step())
    assert outcomes == ["moved"] * 16 + ["dropped"]

    snapshot = pool.snapshot()
    assert snapshot["learns"] == 21
    assert snapshot["moves"] == 16
    assert snapshot["drops"] == 1
    assert snapshot["drop_seen"]

    quotient, valid, pointer = unpack_slot(snapshot["drop_slot"])
    dropped = ways.key(snapshot["drop_way"], snapshot["drop_bucket"], quotient)
    assert valid
    assert dropped in cluster and pointers[dropped] == pointer
    assert pool.lookup(dropped) == (False, 0)
    for key in cluster:
        if key != dropped:
            assert pool.lookup(key) == (True, pointers[key])


def test_moving_key_hits_while_in_flight(ways, cluster):
    pool = Pool(WAYS, victim=lambda way, bucket, previous: 2)
    for index, key in enumerate(cluster[:-1]):
        pool.learn(key, index)
    pool.offer(False, cluster[-1], 99)
    pool.start()
    pool.step()
    moving = ways.key(pool.flight.way, pool.flight.bucket, pool.flight.quotient)
    assert pool.find(moving) is None
    assert pool.lookup(moving) == (True, cluster.index(moving))
    assert pool.lookup(cluster[-1]) == (True, 99)


def test_chain_ends_in_free_slot(ways):
    pool = Pool(WAYS, victim=lambda way, bucket, previous: 0)
    # way 0 of bucket 0x11 holds keys whose way 1 bucket is empty, ways 1 to 4 hold the crowd
    leavers = keys_sharing_buckets(ways, [0x11] + [0x33] * (WAYS - 1), 4)
    crowd = keys_sharing_buckets(ways, [0x11] * WAYS, 4 * (WAYS - 1) + 1)
    newcomer = crowd.pop()
    for index, key in enumerate(leavers + crowd):
        pool.learn(key, index)
    assert pool.find(leavers[0]) == (0, 0x11, 0)

    assert pool.learn(newcomer, 500) == "placed"
    assert pool.counters["moves"] == 1
    assert pool.find(newcomer) == (0, 0x11, 0)
    assert pool.find(leavers[0]) == (1, 0x33, 0)
    assert pool.lookup(newcomer) == (True, 500)
    for index, key in enumerate(leavers + crowd):
        assert pool.lookup(key) == (True, index)


def test_flush_clears_table_and_keeps_counters(cluster):
    pool = Pool(WAYS)
    for index, key in enumerate(cluster[:5]):
        pool.learn(key, index)
    pool.flush()
    assert all(pool.lookup(key) == (False, 0) for key in cluster[:5])
    assert pool.counters["learns"] == 5
    assert all(word == 0 for way in pool.table for row in way for word in row)


def test_queue_order_settles_learn_and_delete():
    pool = Pool(WAYS)
    key = random_keys(1, 5)[0]
    pool.offer(False, key, 1)
    pool.offer(False, key, 2)
    pool.offer(True, key)
    pool.offer(False, key, 3)
    assert pool.run() == ["learn", "refresh", "delete", "learn"]
    assert pool.lookup(key) == (True, 3)


def test_queue_holds_sixteen():
    pool = Pool(WAYS)
    keys = random_keys(17, 6)
    assert all(pool.offer(False, key, 1) for key in keys[:16])
    assert not pool.offer(False, keys[16], 1)
    assert pool.snapshot()["queue_level"] == 16


def test_counters_wrap():
    pool = Pool(WAYS)
    pool.counters["lookups"] = reference.COUNTER_MASK
    pool.lookup(0)
    assert pool.counters["lookups"] == 0


def test_core_reset_clears_everything(cluster):
    pool = Pool(WAYS)
    for key in cluster:
        pool.learn(key, 1)
    pool.offer(False, 12345, 1)
    pool.core_reset()
    assert pool.snapshot() == dict.fromkeys(reference.COUNTERS, 0) | {
        "queue_level": 0, "drop_seen": False, "drop_way": 0, "drop_bucket": 0, "drop_slot": 0}
    assert pool.lookup(cluster[0]) == (False, 0)


def test_slot_format():
    word = pack_slot((1 << 52) - 1, True, 0x7FF)
    assert word == (1 << 64) - 1
    assert unpack_slot(pack_slot(0xABC, False, 5)) == (0xABC, False, 5)


@pytest.mark.parametrize("count", [4, 6])
def test_other_way_counts(count):
    ways = reference.Ways(count)
    crowd = keys_sharing_buckets(ways, [3] * count, 4 * count + 1)
    pool = Pool(count)
    for index, key in enumerate(crowd):
        pool.learn(key, index)
    assert pool.counters["moves"] == 16
    assert pool.counters["drops"] == 1


def test_rule_must_be_known():
    with pytest.raises(ValueError):
        Pool(WAYS, rule="counter")


def test_eco_victim_takes_pointer_and_skips_filled_index():
    victim = reference.PointerVictim(WAYS)
    assert victim(0, 0x10, None) == 0
    assert victim.pointers == [1, 0, 0, 0, 0]
    # way 1 would take slot 0, which the previous step filled in way 0
    assert victim(1, 0x20, 0) == 1
    assert victim.pointers == [1, 2, 0, 0, 0]
    assert victim(2, 0x30, 1) == 0
    assert victim.pointers == [1, 2, 1, 0, 0]


def test_eco_victim_skip_wraps():
    victim = reference.PointerVictim(WAYS)
    victim.pointers = [3, 3, 0, 0, 0]
    assert victim(1, 0, 3) == 0
    assert victim.pointers == [3, 1, 0, 0, 0]
    # with no previous step, the pointer is taken even when it equals the last slot filled
    assert victim(0, 0, None) == 3
    assert victim.pointers == [0, 1, 0, 0, 0]


def test_eco_chain_of_sixteen_moves(ways, cluster):
    rule = reference.PointerVictim(WAYS)
    chosen = []

    def recording(way, bucket, previous_slot):
        slot = rule(way, bucket, previous_slot)
        chosen.append((way, slot))
        return slot

    pool = Pool(WAYS, victim=recording)
    for index, key in enumerate(cluster):
        pool.learn(key, index)

    # ways 0 to 4 in turn, one pointer each, skipping the index filled one step before
    slots = [0, 1, 0, 1, 0, 1, 2, 1, 2, 1, 2, 3, 2, 3, 2, 3]
    assert chosen == [(step % WAYS, slot) for step, slot in enumerate(slots)]
    assert all(this != previous for previous, this in zip(slots, slots[1:]))
    # the drop in way 1 evicts nothing
    assert pool.counters["drops"] == 1
    assert rule.pointers == [0, 0, 3, 0, 3]


def two_move_setup(ways):
    # way 0 bucket 0x21 holds keys that go to full bucket 0x42 of way 1, whose residents go to empty 0x63 of way 2
    first = keys_sharing_buckets(ways, [0x21, 0x42, 0x84, 0x84, 0x84], 4)
    second = keys_sharing_buckets(ways, [0x21, 0x42, 0x63, 0x63, 0x63], 4)
    crowd = keys_sharing_buckets(ways, [0x21, 0x42, 0x95, 0x95, 0x95], 14)
    return first, second, crowd


def test_eco_chains_skip_and_restart(ways):
    first, second, crowd = two_move_setup(ways)
    pool = Pool(WAYS, rule="eco")
    for index, key in enumerate(first + second + crowd[:12]):
        assert pool.learn(key, index) == "learn"
    assert pool.find(second[0]) == (1, 0x42, 0)
    assert pool.find(crowd[11]) == (4, 0x95, 3)

    # way 0 takes slot 0, way 1 skips slot 0 for slot 1
    assert pool.learn(crowd[12], 100) == "placed"
    assert pool.find(crowd[12]) == (0, 0x21, 0)
    assert pool.find(first[0]) == (1, 0x42, 1)
    assert pool.find(second[1]) == (2, 0x63, 0)
    assert pool.victim.pointers == [1, 2, 0, 0, 0]

    # a new chain has no previous step, so way 0 takes its pointer, slot 1, though the last step filled slot 1
    assert pool.learn(crowd[13], 101) == "placed"
    assert pool.find(crowd[13]) == (0, 0x21, 1)
    assert pool.find(first[1]) == (1, 0x42, 2)
    assert pool.find(second[2]) == (2, 0x63, 1)
    assert pool.victim.pointers == [2, 3, 0, 0, 0]
    assert pool.counters["moves"] == 4

    for index, key in enumerate(first + second + crowd[:12]):
        assert pool.lookup(key) == (True, index)


def test_eco_pointers_kept_by_flush_and_read_cleared_by_core_reset(ways):
    first, second, crowd = two_move_setup(ways)
    pool = Pool(WAYS, rule="eco")
    for index, key in enumerate(first + second + crowd[:13]):
        pool.learn(key, index)
    assert pool.victim.pointers == [1, 2, 0, 0, 0]
    pool.read(0, 0x21, 0)
    pool.flush()
    assert pool.victim.pointers == [1, 2, 0, 0, 0]
    pool.core_reset()
    assert pool.victim.pointers == [0] * WAYS


def test_eco_chain_end_moves_only_evicting_ways(ways):
    pool = Pool(WAYS, rule="eco")
    leavers = keys_sharing_buckets(ways, [0x11] + [0x33] * (WAYS - 1), 4)
    crowd = keys_sharing_buckets(ways, [0x11] * WAYS, 4 * (WAYS - 1) + 1)
    newcomer = crowd.pop()
    for index, key in enumerate(leavers + crowd):
        pool.learn(key, index)
    assert pool.learn(newcomer, 500) == "placed"
    assert pool.find(leavers[0]) == (1, 0x33, 0)
    assert pool.victim.pointers == [1, 0, 0, 0, 0]


def test_eco_chain_of_sixteen_moves_at_six_ways():
    count = 6
    ways = reference.Ways(count)
    crowd = keys_sharing_buckets(ways, [0x3C] * count, 4 * count + 1)
    pool = Pool(count, rule="eco")
    for index, key in enumerate(crowd[:-1]):
        assert pool.learn(key, index) == "learn"

    rule = pool.victim
    chosen = []
    skipped = []

    def recording(way, bucket, previous_slot):
        pointer = rule.pointers[way]
        slot = rule(way, bucket, previous_slot)
        chosen.append((way, slot))
        skipped.append(slot != pointer)
        return slot

    pool.victim = recording
    pool.offer(False, crowd[-1], 99)
    assert pool.start() == "chain"
    outcomes = []
    while pool.busy:
        if len(outcomes) == 15:
            way, bucket, slot = 3, 0x3C, 3
            quotient, _, pointer = unpack_slot(pool.table[way][bucket][slot])
            last_displaced = (ways.key(way, bucket, quotient), pointer)
        outcomes.append(pool.step())
    assert outcomes == ["moved"] * 16 + ["dropped"]

    # step 7 in way 0 skips because way 5's step filled slot 1, the wrap from the last way
    slots = [0, 1, 0, 1, 0, 1, 2, 3, 1, 2, 1, 2, 3, 0, 2, 3]
    assert chosen == [(step % count, slot) for step, slot in enumerate(slots)]
    assert [step + 1 for step, skip in enumerate(skipped) if skip] == [2, 4, 6, 7, 8]
    assert rule.pointers == [0, 1, 3, 0, 2, 3]

    # step 17 in way 4 drops the entry that step 16 displaced from slot 3 of way 3
    snapshot = pool.snapshot()
    assert (snapshot["drop_way"], snapshot["drop_bucket"]) == (3, 0x3C)
    quotient, valid, pointer = unpack_slot(snapshot["drop_slot"])
    assert valid
    assert (ways.key(3, 0x3C, quotient), pointer) == last_displaced
    assert pool.lookup(last_displaced[0]) == (False, 0)


@pytest.mark.parametrize("rule", ["base", "eco"])
def test_chain_end_takes_lowest_free_slot(ways, rule):
    pool = Pool(WAYS, rule=rule)
    # slots 1 and 3 of bucket 0x33 in way 1 are free when the chain's only move reaches it
    fillers = keys_sharing_buckets(ways, [0x55] + [0x66] * (WAYS - 1), 4)
    blockers = keys_sharing_buckets(ways, [0x55] + [0x33] * (WAYS - 1), 4)
    leavers = keys_sharing_buckets(ways, [0x11] + [0x33] * (WAYS - 1), 4)
    crowd = keys_sharing_buckets(ways, [0x11] * WAYS, 4 * (WAYS - 1) + 1)
    newcomer = crowd.pop()
    for index, key in enumerate(fillers + blockers):
        pool.learn(key, index)
    assert [pool.find(key) for key in blockers] == [(1, 0x33, slot) for slot in range(4)]
    pool.delete(blockers[1])
    pool.delete(blockers[3])
    for index, key in enumerate(leavers + crowd):
        pool.learn(key, index)

    assert pool.learn(newcomer, 500) == "placed"
    assert pool.counters["moves"] == 1
    assert pool.find(newcomer) == (0, 0x11, 0)
    assert pool.find(leavers[0]) == (1, 0x33, 1)
    assert not unpack_slot(pool.read(1, 0x33, 3))[1]


class RegisterFreeVictim:
    """The eco rule as the hardware forms it: the skip from the pointers and whether a chain is in progress."""

    def __init__(self, ways):
        self.pointers = [0] * ways

    def __call__(self, way, bucket, previous_slot):
        in_chain = previous_slot is not None
        slot = self.pointers[way]
        if in_chain and (slot + 1) % reference.SLOTS == self.pointers[(way - 1) % len(self.pointers)]:
            slot = (slot + 1) % reference.SLOTS
        self.pointers[way] = (slot + 1) % reference.SLOTS
        return slot


@pytest.mark.parametrize("count", [4, 5, 6])
def test_eco_skip_needs_no_register(count):
    rule = reference.PointerVictim(count)
    hardware = RegisterFreeVictim(count)
    skips = {"all": 0, "wrap": 0}

    def both(way, bucket, previous_slot):
        pointer = rule.pointers[way]
        slot = rule(way, bucket, previous_slot)
        assert hardware(way, bucket, previous_slot) == slot
        if slot != pointer:
            skips["all"] += 1
            skips["wrap"] += way == 0
        return slot

    pool = Pool(count, victim=both)
    for key in random_keys(4 * reference.BUCKETS * count, 40 + count):
        pool.offer(False, key, 1)
        pool.run()
        if pool.counters["drops"] >= 20:
            break
    assert pool.counters["drops"] >= 20
    assert skips["wrap"] > 0 and skips["all"] > 50
    assert hardware.pointers == rule.pointers
