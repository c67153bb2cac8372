import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.atc_model import (  # noqa: E402
    FAULT_BOUNDS, FAULT_ENDPOINT, FAULT_NONE, FAULT_PAGE_CROSS, FAULT_PAGE_PERM,
    FAULT_PERMISSION, FAULT_REGION, AtcModel, Endpoint, Region, Response, answer,
    merge_frame, translate)

READ, WRITE, ATOMIC, EXECUTE = 1, 2, 4, 8
KIB, MIB, GIB = 1 << 10, 1 << 20, 1 << 30


def endpoint(base=0x5000, region=1, permissions=0xF, valid=True):
    return Endpoint(base, region, permissions, valid).encode()


def region(base=0x4000_0000, length=MIB, size=0, generation=0, valid=True):
    return Region(base, length, generation, size, valid).encode()


# FAULT CODES

def test_valid_request_translates():
    result = translate(endpoint(), region(), 0x10, 8, READ)
    assert result.fault == FAULT_NONE
    assert result.iova == 0x4000_5010
    assert result.page == 0x4_0005
    assert result.region == 1


def test_endpoint_not_valid():
    assert translate(endpoint(valid=False), region(), 0, 8, READ).fault == FAULT_ENDPOINT


def test_region_not_valid():
    assert translate(endpoint(), region(valid=False), 0, 8, READ).fault == FAULT_REGION


@pytest.mark.parametrize("access", [READ, WRITE, ATOMIC, EXECUTE])
def test_each_missing_permission(access):
    permissions = 0xF & ~access
    result = translate(endpoint(permissions=permissions), region(), 0, 8, access)
    assert result.fault == FAULT_PERMISSION


def test_access_high_bits_ignored():
    result = translate(endpoint(permissions=READ), region(), 0, 8, 0xF0 | READ)
    assert result.fault == FAULT_NONE


def test_zero_length():
    assert translate(endpoint(), region(), 0, 0, READ).fault == FAULT_BOUNDS


def test_region_length_limit():
    limit = MIB - 0x5000
    assert translate(endpoint(), region(), limit - 8, 8, READ).fault == FAULT_NONE
    assert translate(endpoint(), region(), limit - 7, 8, READ).fault == FAULT_BOUNDS


def test_region_offset_overflows_48_bits():
    words = endpoint(base=(1 << 48) - 0x1000), region(length=(1 << 48) - 1)
    assert translate(*words, 0xFF0, 8, READ).fault == FAULT_NONE
    assert translate(*words, 0x1000, 8, READ).fault == FAULT_BOUNDS


def test_iova_overflows_52_bits():
    base = (1 << 52) - 0x2000
    assert translate(endpoint(base=0), region(base=base), 0x1000, 8, READ).fault == FAULT_NONE
    assert translate(endpoint(base=0), region(base=base), 0x2000, 8, READ).fault == FAULT_BOUNDS


def test_page_cross():
    assert translate(endpoint(), region(), 0xFF8, 8, READ).fault == FAULT_NONE
    assert translate(endpoint(), region(), 0xFF9, 8, READ).fault == FAULT_PAGE_CROSS


def test_page_cross_uses_page_size():
    # a 4 KiB boundary inside a 2 MiB page is no fault
    words = endpoint(base=0), region(base=0, length=8 * MIB, size=2)
    assert translate(*words, 0xFF0, 0x20, READ).fault == FAULT_NONE
    assert translate(*words, 2 * MIB - 0x10, 0x20, READ).fault == FAULT_PAGE_CROSS


def test_page_cross_counts_from_iova():
    # region base 4 KiB aligned but not 64 KiB aligned moves the page boundary
    words = endpoint(base=0), region(base=0x3000, length=MIB, size=1)
    assert translate(*words, 0xD000 - 8, 0x10, READ).fault == FAULT_PAGE_CROSS
    assert translate(*words, 0x10000 - 8, 0x10, READ).fault == FAULT_NONE


# FAULT PRIORITY

def test_priority_endpoint_first():
    result = translate(endpoint(valid=False, permissions=0), region(valid=False), 0, 0, WRITE)
    assert result.fault == FAULT_ENDPOINT


def test_priority_region_before_permission():
    result = translate(endpoint(permissions=0), region(valid=False), 0, 0, WRITE)
    assert result.fault == FAULT_REGION


def test_priority_permission_before_bounds():
    assert translate(endpoint(permissions=READ), region(), 0, 0, WRITE).fault == FAULT_PERMISSION


def test_priority_bounds_before_page_cross():
    # crosses a page and runs past the region end
    assert translate(endpoint(), region(length=0x6000), 0xFF8, 0x10, READ).fault == FAULT_BOUNDS


# BASE ALIGNMENT

def test_base_low_bits_ignored():
    plain = translate(endpoint(base=0x5000), region(base=0x4000_0000), 0x10, 8, READ)
    dirty = translate(endpoint(base=0x5ABC), region(base=0x4000_0FFF), 0x10, 8, READ)
    assert dirty == plain


# PAGE SIZES

@pytest.mark.parametrize("size, shift", [(0, 12), (1, 16), (2, 21), (3, 30)])
def test_page_number_by_size(size, shift):
    words = endpoint(base=0), region(base=0x12_3400_0000, length=1 << 47, size=size)
    offset = 0x7_6543_2100
    result = translate(*words, offset, 8, READ)
    assert result.page == (0x12_3400_0000 + offset) >> shift
    assert result.vpn == result.page << (shift - 12)
    assert result.size == size


def test_page_number_fills_40_bits():
    words = endpoint(base=0), region(base=(1 << 52) - 0x1000, length=0x1000)
    assert translate(*words, 0, 8, READ).page == (1 << 40) - 1


@pytest.mark.parametrize("size, low_bits", [(0, 0), (1, 4), (2, 9), (3, 18)])
def test_frame_low_bits_from_iova(size, low_bits):
    iova = 0xA_BCDE_F123_4567
    low_mask = (1 << low_bits) - 1
    for frame in (0, 0xFF_FFFF_FFFF):
        merged = merge_frame(frame, iova, size)
        assert merged & ~low_mask == frame & ~low_mask
        assert merged & low_mask == (iova >> 12) & low_mask


def test_frame_of_unaligned_offset_in_large_page():
    model = AtcModel()
    model.set_region(2, 0x8000_0000, 4 * MIB, 2)
    model.set_endpoint(4, 2, 0)
    model.lookup(0, 1, 4, 0x34_56A0, 0x10, READ)
    walk = model.take_walk()
    assert walk.vpn == 0x8_0200
    (response,) = model.fill(walk.id, 0x770_0000, READ)
    assert response.frame == 0x770_0145
    assert response.fault == FAULT_NONE


# PAGE PERMISSIONS

def test_page_permission_fault():
    assert answer(0x1234, READ, 0x1000, 0, WRITE) == (0, 0, FAULT_PAGE_PERM)
    assert answer(0x1234, READ | 0x30, 0x1000, 0, READ) == (0x1234, READ | 0x30, FAULT_NONE)


def test_page_permission_on_hit_and_fill():
    model = AtcModel()
    model.set_region(1, 0x4000_0000, MIB, 0)
    model.set_endpoint(3, 1, 0x5000)
    model.lookup(0, 1, 3, 0, 8, WRITE)
    (fill_response,) = model.fill(model.take_walk().id, 0x12345, READ)
    hit = model.lookup(0, 2, 3, 8, 8, WRITE)
    assert hit.kind == "hit"
    assert fill_response.fault == FAULT_PAGE_PERM
    assert hit.response.fault == FAULT_PAGE_PERM
    assert (hit.response.frame, hit.response.attr) == (0, 0)


def test_walker_fault_returned_unchanged():
    model = AtcModel()
    model.set_region(1, 0x4000_0000, MIB, 0)
    model.set_endpoint(3, 1, 0x5000)
    model.lookup(1, 9, 3, 0, 8, READ)
    (response,) = model.fill(model.take_walk().id, 0x12345, 0xF, 0x23)
    assert (response.frame, response.attr, response.fault) == (0, 0, 0x23)
    again = model.lookup(1, 10, 3, 0, 8, READ)
    assert again.kind == "miss"


def test_fault_responses_carry_zero_frame():
    model = AtcModel()
    result = model.lookup(0, 5, 0, 0x3000, 8, READ)
    assert result.kind == "fault"
    assert result.response == Response(0, 5, 0, 0, FAULT_ENDPOINT)
