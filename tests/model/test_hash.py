import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.atc_model import SET_COUNT, SLICE_COUNT, Translation, hash_index  # noqa: E402

SAMPLES = 102_400


def split(page, region):
    translation = Translation(0, region, 0, 0, page, 0)
    return translation.slice, translation.set, translation.tag


def test_hand_cases():
    assert hash_index(0, 0) == 0
    assert hash_index(0x3FF, 0) == 0x3FF
    assert hash_index(0x400, 0) == 0x001
    assert hash_index(1 << 30, 0) == 0x001
    assert hash_index(0, 0xFF) == 0x3FC
    assert hash_index(0xFF_FFFF_FFFF, 0) == 0
    assert split(0x4_0005, 1) == (1, 0x40, 0x100)


def test_slice_and_set_fields():
    index = hash_index(0x12_3456_789A, 0x5C)
    assert split(0x12_3456_789A, 0x5C) == (index & 3, index >> 2, 0x12_3456_789A >> 10)


def test_index_region_and_tag_give_the_page():
    generator = random.Random(11)
    for _ in range(2000):
        page = generator.getrandbits(40)
        region = generator.getrandbits(8)
        index = hash_index(page, region)
        tag = page >> 10
        low = index ^ (tag & 0x3FF) ^ (tag >> 10 & 0x3FF) ^ (tag >> 20 & 0x3FF) ^ (region << 2 & 0x3FF)
        assert tag << 10 | low == page


def chi_square(counts, bins, samples):
    expected = samples / bins
    return sum((counts.get(number, 0) - expected) ** 2 / expected for number in range(bins))


def test_uniform_on_random_pages():
    generator = random.Random(5)
    indices = Counter(hash_index(generator.getrandbits(40), generator.getrandbits(8))
                      for _ in range(SAMPLES))
    bins = SLICE_COUNT * SET_COUNT

    # 1023 degrees of freedom: mean 1023, deviation about 45
    assert chi_square(indices, bins, SAMPLES) < 1023 + 5 * 45
    slices = Counter()
    for index, count in indices.items():
        slices[index & 3] += count
    for slice_index in range(SLICE_COUNT):
        assert abs(slices[slice_index] / SAMPLES - 0.25) < 0.01


def test_uniform_within_one_region():
    generator = random.Random(6)
    indices = Counter(hash_index(generator.getrandbits(40), 7) for _ in range(SAMPLES))
    assert chi_square(indices, 1024, SAMPLES) < 1023 + 5 * 45


def test_consecutive_pages_rotate_over_slices():
    slices = [split(page, 3)[0] for page in range(0x1000, 0x1010)]
    assert Counter(slices) == Counter({0: 4, 1: 4, 2: 4, 3: 4})
    assert all(slices[number] != slices[number + 1] for number in range(15))
