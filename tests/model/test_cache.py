import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.atc_model import (  # noqa: E402
    FAULT_PAGE_PERM, REG_FILL_DROPPED, REG_FILLS, REG_INV_CMD, REG_INV_STATUS,
    REG_WALKS, AtcModel, Translation, Way)

READ, WRITE = 1, 2
REGION = 1
ENDPOINT = 1


def make_model(**options):
    model = AtcModel(**options)
    model.set_region(REGION, 0, 1 << 47, 0)
    model.set_endpoint(ENDPOINT, REGION, 0)
    return model


def offset(page):
    return page << 12


def pages_in_set(count, slice_index=2, set_index=0x33, region=REGION):
    found = []
    page = 0
    while len(found) < count:
        translation = Translation(0, region, 0, 0, page, 0)
        if (translation.slice, translation.set) == (slice_index, set_index):
            found.append(page)
        page += 1
    return found


def frame_of(page):
    return 0x80_0000 + page


def install(model, page, tag=0, port=0):
    result = model.lookup(port, tag, ENDPOINT, offset(page), 8, READ)
    assert result.kind == "miss"
    walk = model.take_walk()
    model.fill(walk.id, frame_of(page), 0xF)
    return result


def way_of(model, page):
    result = model.lookup(0, 0xFFFF, ENDPOINT, offset(page), 8, READ)
    if result.kind == "hit":
        return result.way
    return None


# MERGES

def test_second_miss_merges():
    model = make_model()
    first = model.lookup(0, 1, ENDPOINT, offset(0x123), 8, READ)
    second = model.lookup(1, 2, ENDPOINT, offset(0x123) + 0x40, 8, READ)
    assert (first.kind, second.kind) == ("miss", "merge")
    assert first.entry == second.entry
    walk = model.take_walk()
    assert model.take_walk() is None
    assert (walk.region, walk.vpn, walk.size, walk.access) == (REGION, 0x123, 0, READ)
    assert walk.id == first.slice << 4 | first.entry
    responses = model.fill(walk.id, 0x777, 0xF)
    assert sorted((response.port, response.tag) for response in responses) == [(0, 1), (1, 2)]
    assert all(response.frame == 0x777 for response in responses)


def test_merged_accesses_checked_each():
    model = make_model()
    model.lookup(0, 1, ENDPOINT, offset(0x50), 8, READ)
    assert model.lookup(0, 2, ENDPOINT, offset(0x50), 8, WRITE).kind == "merge"
    responses = model.fill(model.take_walk().id, 0x999, READ)
    faults = {response.tag: response.fault for response in responses}
    assert faults == {1: 0, 2: FAULT_PAGE_PERM}


def test_other_page_does_not_merge():
    model = make_model()
    model.lookup(0, 1, ENDPOINT, offset(0x50), 8, READ)
    result = model.lookup(0, 2, ENDPOINT, offset(0x50 + 1024), 8, READ)
    assert result.kind == "miss"


def test_other_size_does_not_merge():
    model = make_model()
    model.lookup(0, 1, ENDPOINT, offset(0x50), 8, READ)
    model.set_region(REGION, 0, 1 << 47, 1)
    result = model.lookup(0, 2, ENDPOINT, 0x50 << 16, 8, READ)
    assert result.kind == "miss"
    assert result.walk.size == 1
    assert result.walk.vpn == 0x50 << 4


def test_other_region_does_not_merge():
    model = make_model()
    model.set_region(2, 0, 1 << 47, 0)
    model.set_endpoint(2, 2, 0)
    model.lookup(0, 1, ENDPOINT, offset(0x50), 8, READ)
    assert model.lookup(0, 2, 2, offset(0x50), 8, READ).kind == "miss"


def test_sixty_four_requests_to_one_page():
    model = make_model()
    kinds = [model.lookup(tag % 2, tag, ENDPOINT, offset(0x60) + 8 * tag, 8, READ).kind
             for tag in range(64)]
    assert kinds[0] == "miss"
    assert kinds[1:16] == ["merge"] * 15
    assert kinds[16:] == ["stall"] * 48

    # the fill answers its 16 slots, and the waiting lookups then hit
    responses = model.fill(model.take_walk().id, 0x4444, 0xF)
    assert sorted(response.tag for response in responses[:16]) == list(range(16))
    assert sorted(response.tag for response in responses) == list(range(64))
    assert model.take_walk() is None


def test_walk_entries_run_out():
    model = make_model(missq_depth=8)
    slice_pages = []
    page = 0
    while len(slice_pages) < 9:
        if Translation(0, REGION, 0, 0, page, 0).slice == 3:
            slice_pages.append(page)
        page += 1
    kinds = [model.lookup(0, tag, ENDPOINT, offset(page), 8, READ).kind
             for tag, page in enumerate(slice_pages)]
    assert kinds == ["miss"] * 8 + ["stall"]
    walks = [model.take_walk() for _ in range(8)]
    model.fill(walks[5].id, 0x1, 0xF)
    late = model.take_walk()
    assert late.vpn == slice_pages[8]
    assert late.id == walks[5].id


# FILLS

def test_fill_for_free_entry_dropped():
    model = make_model()
    assert model.fill(0x25, 0x1, 0xF) is None
    model.lookup(0, 1, ENDPOINT, offset(0x70), 8, READ)
    walk = model.take_walk()
    assert model.fill(walk.id, 0x2, 0xF)
    assert model.fill(walk.id, 0x3, 0xF) is None
    assert model.fill(0x3F, 0x3, 0xF) is None
    assert model.read(REG_FILL_DROPPED) == 3
    assert model.read(REG_FILLS) == 4
    assert model.read(REG_WALKS) == 1


def test_lookups_between_fill_slots():
    model = make_model()
    resident = pages_in_set(5)
    for page in resident[:4]:
        install(model, page)
    model.lookup(0, 1, ENDPOINT, offset(resident[4]), 8, READ)
    walk = model.take_walk()
    model.fill_begin(walk.id, frame_of(resident[4]), 0xF)

    # the victim still answers with its old frame until the write slot
    old = model.lookup(0, 2, ENDPOINT, offset(resident[0]), 8, READ)
    assert (old.kind, old.way, old.response.frame) == ("hit", 0, frame_of(resident[0]))
    assert model.lookup(1, 3, ENDPOINT, offset(resident[4]), 8, READ).kind == "merge"

    model.fill_end(walk.id >> 4)
    answered = [response for response in model.responses if response.tag in (1, 3)]
    assert {response.frame for response in answered} == {frame_of(resident[4])}
    assert way_of(model, resident[4]) == 0
    assert way_of(model, resident[0]) is None


def test_fault_fill_installs_nothing():
    model = make_model()
    model.lookup(0, 1, ENDPOINT, offset(0x90), 8, READ)
    model.lookup(0, 2, ENDPOINT, offset(0x90), 8, READ)
    responses = model.fill(model.take_walk().id, 0x5, 0xF, 0x10)
    assert [(response.frame, response.attr, response.fault) for response in responses] == [(0, 0, 0x10)] * 2
    assert model.lookup(0, 3, ENDPOINT, offset(0x90), 8, READ).kind == "miss"


# VICTIM CHOICE

def test_victim_lowest_invalid_then_round_robin():
    model = make_model()
    pages = pages_in_set(7)
    for page in pages[:4]:
        install(model, page)
    assert [way_of(model, page) for page in pages[:4]] == [0, 1, 2, 3]

    install(model, pages[4])
    assert way_of(model, pages[4]) == 0
    install(model, pages[5])
    assert way_of(model, pages[5]) == 1
    assert way_of(model, pages[0]) is None
    assert way_of(model, pages[1]) is None
    assert way_of(model, pages[2]) == 2


def test_invalid_way_before_round_robin():
    model = make_model()
    pages = pages_in_set(3)
    row = model.slices[2].ways[0x33]
    row[0] = Way(True, 9, 0, 0, 1, 1, 1)
    row[2] = Way(True, 9, 0, 0, 2, 2, 2)
    install(model, pages[0])
    install(model, pages[1])
    assert (way_of(model, pages[0]), way_of(model, pages[1])) == (1, 3)
    assert model.slices[2].round_robin == 0


def test_way_holding_page_reused():
    model = make_model()
    pages = pages_in_set(1)
    model.lookup(0, 1, ENDPOINT, offset(pages[0]), 8, READ)
    walk = model.take_walk()

    # the page appears in way 2 while its walk is pending
    model.slices[2].ways[0x33][2] = Way(True, REGION, 0, 0, pages[0] >> 10, 0x1, 0xF)
    model.fill(walk.id, 0x2, 0xF)
    row = model.slices[2].ways[0x33]
    assert [way.valid for way in row] == [False, False, True, False]
    assert row[2].frame == 0x2


def test_round_robin_per_slice():
    model = make_model()
    first = pages_in_set(5, slice_index=2, set_index=0x33)
    other = pages_in_set(5, slice_index=1, set_index=0x10)
    for page in first + other[:4]:
        install(model, page)
    install(model, other[4])
    assert way_of(model, other[4]) == 0
    assert model.slices[2].round_robin == 1
    assert model.slices[1].round_robin == 1


# GENERATIONS AND INVALIDATION

def test_lookup_after_invalidation_never_merges():
    model = make_model()
    model.lookup(0, 1, ENDPOINT, offset(0x40), 8, READ)
    old_walk = model.take_walk()
    assert model.write(REG_INV_CMD, REGION)
    assert model.generation(REGION) == 1

    newer = model.lookup(1, 2, ENDPOINT, offset(0x40), 8, READ)
    assert newer.kind == "miss"
    new_walk = model.take_walk()
    assert new_walk.id != old_walk.id

    (fresh,) = model.fill(new_walk.id, 0xBBB, 0xF)
    assert (fresh.tag, fresh.frame) == (2, 0xBBB)
    (stale,) = model.fill(old_walk.id, 0xAAA, 0xF)
    assert (stale.tag, stale.frame) == (1, 0xAAA)
    assert model.lookup(0, 3, ENDPOINT, offset(0x40), 8, READ).response.frame == 0xBBB


def test_marked_walk_installs_nothing():
    model = make_model()
    model.lookup(0, 1, ENDPOINT, offset(0x41), 8, READ)
    walk = model.take_walk()
    model.write(REG_INV_CMD, REGION)
    model.fill(walk.id, 0xAAA, 0xF)
    assert not any(way.valid for row in model.slices[walk.id >> 4].ways for way in row)


def test_old_generation_entry_not_hit():
    model = make_model()
    install(model, 0x42)
    model.write(REG_INV_CMD, REGION)
    assert model.lookup(0, 1, ENDPOINT, offset(0x42), 8, READ).kind == "miss"


def test_invalidation_completes_after_older_lookups():
    model = make_model()
    model.lookup(0, 1, ENDPOINT, offset(0x43), 8, READ)
    walk = model.take_walk()
    model.write(REG_INV_CMD, 7)
    assert model.read(REG_INV_STATUS) == 0x1
    install(model, 0x44, tag=2)
    assert model.read(REG_INV_STATUS) == 0x1

    # a newer lookup still waiting does not hold the invalidation
    model.lookup(0, 3, ENDPOINT, offset(0x45), 8, READ)
    model.fill(walk.id, 0x1, 0xF)
    assert model.read(REG_INV_STATUS) == 0x1_0000


def test_second_invalidation_waits():
    model = make_model()
    model.lookup(0, 1, ENDPOINT, offset(0x45), 8, READ)
    walk = model.take_walk()
    assert model.write(REG_INV_CMD, 5)
    assert not model.write(REG_INV_CMD, 6)
    assert model.generation(6) == 0
    with pytest.raises(RuntimeError):
        model.read(REG_INV_STATUS)
    model.fill(walk.id, 0x1, 0xF)
    assert not model.write_pending
    assert (model.generation(5), model.generation(6)) == (1, 1)
    assert model.read(REG_INV_STATUS) == 0x2_0000


# GENERATION WRAP

def test_wrap_scrubs_stale_entries():
    model = make_model()
    model.set_region(2, 0, 1 << 47, 0)
    model.set_endpoint(2, 2, 0)
    install(model, 0x46)
    other_region = model.lookup(0, 9, 2, offset(0x46), 8, READ)
    model.fill(model.take_walk().id, 0x3, 0xF)
    assert other_region.kind == "miss"

    # an entry of generation zero must not survive into the next generation zero
    model.load_generation(REGION, 0xFFFF)
    model.lookup(0, 1, ENDPOINT, offset(0x47), 8, READ)
    walk = model.take_walk()
    assert not model.write(REG_INV_CMD, REGION)
    assert model.write_pending
    assert model.lookup(1, 2, ENDPOINT, offset(0x46), 8, READ).kind == "stall"
    assert model.generation(REGION) == 0xFFFF

    model.fill(walk.id, 0x2, 0xF)
    assert not model.write_pending
    assert model.generation(REGION) == 0
    assert model.take_walk().vpn == 0x46
    assert model.lookup(0, 3, 2, offset(0x46), 8, READ).kind == "hit"
    assert model.read(REG_INV_STATUS) == 0x1_0000
    region_ways = [way for slice_ in model.slices for row in slice_.ways for way in row
                   if way.valid and way.region == REGION]
    assert region_ways == []


def test_wrap_without_traffic():
    model = make_model()
    install(model, 0x48)
    model.load_generation(REGION, 0xFFFF)
    assert model.write(REG_INV_CMD, REGION)
    assert model.generation(REGION) == 0
    assert model.lookup(0, 1, ENDPOINT, offset(0x48), 8, READ).kind == "miss"


def test_reset_clears_everything():
    model = make_model()
    install(model, 0x49)
    model.reset()
    assert model.read(REG_FILLS) == 0
    assert model.lookup(0, 1, ENDPOINT, offset(0x49), 8, READ).kind == "fault"
    model.set_region(REGION, 0, 1 << 47, 0)
    model.set_endpoint(ENDPOINT, REGION, 0)
    assert model.lookup(0, 1, ENDPOINT, offset(0x49), 8, READ).kind == "miss"


def test_reset_performs_waiting_invalidation():
    model = make_model()
    model.lookup(0, 1, ENDPOINT, offset(0x4A), 8, READ)
    model.write(REG_INV_CMD, 5)
    assert not model.write(REG_INV_CMD, 6)
    model.reset()
    assert (model.generation(5), model.generation(6)) == (0, 1)
    assert not model.write_pending
