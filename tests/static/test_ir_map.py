from static_helpers import CASES, run_script


def test_worst_instance_and_map(tmp_path):
    picture = tmp_path / "map.png"
    status, lines = run_script("ir_map.py", CASES / "ir_map" / "VDD.voltage.csv", "VDD", "--picture", picture)
    assert status == 0
    assert lines[0].startswith("VDD: 3 pins, worst drop 10.00 mV (1.429%)")
    assert lines[3].split()[0] == "u_cell_b"
    assert picture.read_bytes().startswith(b"\x89PNG")


def test_ground_rail_reads_the_voltage_as_drop():
    status, lines = run_script("ir_map.py", CASES / "ir_map" / "VDD.voltage.csv", "VSS")
    assert status == 0
    assert lines[0].startswith("VSS: 3 pins, worst drop 699.00 mV")


def test_file_without_voltages_fails(tmp_path):
    empty = tmp_path / "VDD.voltage.csv"
    empty.write_text("Instance,Terminal,Layer,X location,Y location,Voltage\n")
    status, lines = run_script("ir_map.py", empty, "VDD")
    assert status == 1
    assert lines[-1].startswith("ir-map: FAIL")
