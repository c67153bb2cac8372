from static_helpers import load_script

flat = load_script("flat_timing.py")

CLEAN = """\
Warning 1212: /lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz line 13156, timing group from output port.
Warning 198: final.v line 24676, module TAPCELL_ASAP7_75t_R not found. Creating black box for PHY_EDGE_ROW_0_Left_945.
flat func slow cells top 22229, u_slice0 27082, u_slice1 27082, u_slice2 27082, u_slice3 27082
flat func slow setup wns 12.5 tns 0.0 violators 0
flat func slow hold wns 4.0 tns 0.0 violators 0
Warning 1010: No common period was found between clocks clk and cfg_clk.
flat func slow boundary setup slice-to-top 20.1 u_slice2/a/QN -> b/D
flat func slow round_trip setup 15.0 u_slice1/c/QN -> u_slice2/d/D
flat func slow skew 63.0 limit 100 slice 21.0/30 top 35.5/40 boundary 12.0/30
flat func slow result PASS
"""


def test_clean_session_passes():
    session = flat.parse_log(CLEAN, "func", "slow", 0)
    assert session["fail"] == []
    assert flat.summary_timing([session]) == ("setup WNS 12.5 ps (func slow, 0 violators), hold WNS 4.0 ps "
                                              "(func slow, 0 violators), worst boundary setup 15.0 ps (func slow)")
    assert flat.summary_skew([session]).startswith("clk skew 63.0 ps (func slow, limit 100)")


def test_unknown_warning_is_an_input_failure():
    text = CLEAN.replace("flat func slow result PASS",
                         "Warning 1554: top.spef line 12, pin u_x/A not found.\nflat func slow result PASS")
    session = flat.parse_log(text, "func", "slow", 0)
    assert session["fail"] == [["input", "Warning 1554: top.spef line 12, pin u_x/A not found."]]


def test_black_box_of_a_logic_cell_is_an_input_failure():
    text = CLEAN.replace("TAPCELL_ASAP7_75t_R", "NAND2xp5_ASAP7_75t_R")
    assert flat.parse_log(text, "func", "slow", 0)["fail"][0][0] == "input"


def test_crashed_session_fails():
    text = CLEAN.split("flat func slow skew")[0]
    session = flat.parse_log(text, "func", "slow", 139)
    assert session["fail"] == [["input", "session ended with status 139 and result None"]]


def test_failures_keep_their_kind():
    text = CLEAN.replace("flat func slow result PASS",
                         "flat func slow fail timing setup slack -3.2 ps\nflat func slow result FAIL")
    session = flat.parse_log(text, "func", "slow", 1)
    assert session["fail"] == [["timing", "setup slack -3.2 ps"]]


def test_no_round_trip_is_a_figure():
    text = CLEAN.replace("flat func slow round_trip setup 15.0 u_slice1/c/QN -> u_slice2/d/D",
                         "flat func slow round_trip setup none")
    session = flat.parse_log(text, "func", "slow", 0)
    assert session["fail"] == []
    assert flat.summary_timing([session]).endswith("worst boundary setup 20.1 ps (func slow)")
