import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.atc_model import (  # noqa: E402
    REG_GATE_HOLDOFF, REG_ID, REG_INV_CMD, REG_INV_STATUS, REG_RX_FAULTS,
    REG_RX_REQUESTS, REG_TEST_CTRL, REG_TX_FAULTS, REG_TX_REQUESTS, AtcModel,
    Region)

REGION_LOW = 0x2000 + 16 * 3
REGION_HIGH = REGION_LOW + 8


def test_reset_values():
    model = AtcModel()
    assert model.read(REG_ID) == 0x4154_4301
    assert model.read(REG_GATE_HOLDOFF) == 4
    for address in range(0x10, 0x60, 8):
        assert model.read(address) == 0
    assert model.read(0x1000 + 8 * 255) == 0
    assert model.read(0x2000 + 16 * 255 + 8) == 0


def test_unlisted_addresses():
    model = AtcModel()
    for address in (0x0060, 0x0FF8, 0x1800, 0x3000, 0xFFF8):
        model.write(address, 0x1234)
        assert model.read(address) == 0
    model.write(REG_INV_CMD + 8 * 0, 0)
    assert model.read(REG_INV_CMD) == 0


def test_low_address_bits_ignored():
    model = AtcModel()
    model.write(REG_GATE_HOLDOFF | 5, 0x21)
    assert model.read(REG_GATE_HOLDOFF | 3) == 0x21


def test_gate_holdoff_and_test_ctrl_widths():
    model = AtcModel()
    model.write(REG_GATE_HOLDOFF, 0x1FF)
    model.write(REG_TEST_CTRL, 0xFF)
    assert (model.read(REG_GATE_HOLDOFF), model.read(REG_TEST_CTRL)) == (0xFF, 1)


def test_endpoint_write_and_read():
    model = AtcModel()
    model.write(0x1000 + 8 * 17, 0x8F02_0000_0000_5000)
    assert model.read(0x1000 + 8 * 17) == 0x8F02_0000_0000_5000
    assert model.read(0x1000 + 8 * 16) == 0


def test_region_low_is_staged():
    model = AtcModel()
    model.write(REGION_LOW, 0x4000_0000)
    assert model.read(REGION_LOW) == 0
    model.write(REGION_HIGH, 0x8000_0000_0000_0100)
    assert model.read(REGION_LOW) == 0x4000_0000
    assert model.read(REGION_HIGH) == 0x8000_0000_0000_0100


def test_one_staging_register_for_all_regions():
    model = AtcModel()
    model.write(REGION_LOW, 0x1111_0000)
    model.write(0x2000 + 16 * 9 + 8, 0x8000_0000_0000_0100)
    assert model.read(0x2000 + 16 * 9) == 0x1111_0000


def test_region_high_keeps_generation():
    model = AtcModel()
    model.write(REGION_LOW, 0)
    model.write(REGION_HIGH, 0x8000_0000_0000_0100)
    model.write(REG_INV_CMD, 3)
    model.write(REG_INV_CMD, 3)
    assert Region.decode(model.regions[3]).generation == 2

    # a written generation is ignored
    model.write(REGION_HIGH, 0x8000_0AB0_0000_0200)
    assert model.read(REGION_HIGH) == 0x8000_0020_0000_0200


def test_test_ctrl_loads_generation():
    model = AtcModel()
    model.write(REG_TEST_CTRL, 1)
    model.write(REGION_HIGH, 0x800F_FFE0_0000_0100)
    assert model.generation(3) == 0xFFFE
    model.write(REG_TEST_CTRL, 0)
    model.write(REGION_HIGH, 0x8000_0000_0000_0100)
    assert model.generation(3) == 0xFFFE


def test_invalidation_bumps_generation():
    model = AtcModel()
    assert model.write(REG_INV_CMD, 0x103)
    assert model.generation(3) == 1
    assert model.read(REG_INV_STATUS) == 0x1_0000


def test_request_and_fault_counters():
    model = AtcModel()
    model.set_region(1, 0, 1 << 40, 0)
    model.set_endpoint(1, 1, 0, permissions=1)
    model.lookup(0, 1, 1, 0, 8, 1)
    model.lookup(0, 2, 1, 0, 8, 2)
    model.lookup(1, 3, 2, 0, 8, 1)
    model.lookup(1, 4, 2, 0, 8, 1)
    model.lookup(1, 5, 1, 0, 0, 1)
    counts = [model.read(address) for address in (
        REG_TX_REQUESTS, REG_RX_REQUESTS, REG_TX_FAULTS, REG_RX_FAULTS)]
    assert counts == [2, 3, 1, 3]


def test_counters_wrap_at_32_bits():
    model = AtcModel()
    model.counters[REG_TX_REQUESTS] = 0xFFFF_FFFF
    model.lookup(0, 1, 0, 0, 8, 1)
    assert model.read(REG_TX_REQUESTS) == 0
