# ------------------------------------------------------------------
# test_model.py   Hand-computed checks of the channel and register model
# ------------------------------------------------------------------
import os
import sys
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import zurna_model
from zurna_model import Channel, RegisterPort

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def by_cycle(values):
    return [list(values[i:i + 4]) for i in range(0, len(values), 4)]


def run(q_samples, j_samples=None, **settings):
    if j_samples is None:
        j_samples = [0] * len(q_samples)
    settings.setdefault("err_taps", 2)
    return Channel(**settings).run(by_cycle(q_samples), by_cycle(j_samples))


def blip_codes(cycles, blip_cycles):
    """q = 15 everywhere but 0 at phase 0 of each blip cycle, jitter code 31."""
    q = [15] * (4 * cycles)
    for c in blip_cycles:
        q[4 * c] = 0
    return q, [31] * (4 * cycles)


# ------------------------------------------------------------------
# Recombination and weighting
# ------------------------------------------------------------------
def test_level_dac_transition():
    q = [7, 8, 9, 15, 0, 3, 3, 3]
    result = run(q)
    assert result.level == [-1, 1, 3, 15, -15, -9, -9, -9]
    assert result.dac == [None, None, 3, 19, 3, -9, -33, -27]
    assert result.transition == [None, None, None, 16, -16, -12, -24, 6]


def test_product_sign():
    q = [8, 8, 8, 8, 0, 8, 8, 15, 8, 8, 8, 8]
    j = [0, 0, 0, 0, -32, 5, -1, -31, 0, 0, 0, 0]
    result = run(q, j)
    assert result.transition[4:8] == [-16, 0, 0, 30]
    assert result.product[4:8] == [512, 0, 0, -930]
    assert result.transition[10] == -14 and result.product[10] == 0


# ------------------------------------------------------------------
# Error filter rounding
# ------------------------------------------------------------------
def error_after_step(tap):
    # L steps from 1 to 3 at sample 20, so t = 2 and p = 32 at samples 20..22
    q = [8] * 20 + [9] * 12
    taps = [[tap]] * 4
    return run(q, [16] * 32, err_taps=1, taps=taps).error[19:24]


def test_error_rounds_half_up():
    assert error_after_step(16) == [0, 1, 1, 1, 0]
    assert error_after_step(-16) == [0, 0, 0, 0, 0]
    assert error_after_step(15) == [0, 0, 0, 0, 0]
    assert error_after_step(-17) == [0, -1, -1, -1, 0]
    assert error_after_step(-48) == [0, -1, -1, -1, 0]
    assert error_after_step(48) == [0, 2, 2, 2, 0]


def test_error_filter_taps_by_phase():
    q = [8] * 20 + [9] * 12
    taps = [[100, 7], [200, -300], [-2048, 0], [2047, 400]]
    errors = run(q, [16] * 32, err_taps=2, taps=taps).error
    # p = 32 at samples 20, 21, 22 (phases 0, 1, 2)
    assert errors[20] == (100 * 32 + 512) >> 10 == 3
    assert errors[21] == (200 * 32 - 300 * 32 + 512) >> 10 == -3
    assert errors[22] == (-2048 * 32 + 512) >> 10 == -64
    assert errors[23] == (400 * 32 + 512) >> 10 == 13


# ------------------------------------------------------------------
# Correction and decimators
# ------------------------------------------------------------------
def test_dc_full_scale():
    for code, expected in ((15, 30720), (0, -30720), (8, 2048), (7, -2048)):
        taps = [[2047, -2048]] * 4
        result = run([code] * 4 * 40, [31] * 4 * 40, taps=taps)
        assert result.corrected[3] is None
        assert set(result.corrected[4:]) == {256 * (2 * code - 15)}
        assert set(value for value in result.candidate if value is not None) == {expected}


def test_sinc_step_response():
    # x steps from -256 to 256 at sample 40
    result = run([7] * 40 + [8] * 40, err_taps=1)
    assert result.decimated[2] is None
    assert result.decimated[3:14] == [-65536] * 7 + [-47616, 31744, 65024, 65536]


def test_halfband_step_response():
    result = run([7] * 40 + [8] * 60, err_taps=1)
    assert result.candidate[12] is None
    assert result.candidate[13] == -2172
    assert result.candidate[14] == -2059
    assert result.candidate[20:23] == [2028, 2042, 2048]


def test_output_rounds_half_up():
    # exact ties: acc = -2613.5 and +1998.5 times 2^14 at cycle 30
    result = run([7] * 103 + [3] * 25, err_taps=1)
    assert result.candidate[30] == -2613
    result = run([8] * 119 + [0] * 9, err_taps=1)
    assert result.candidate[30] == 1999


def test_output_saturates():
    # L = 15, 15, 15, -15 per cycle with every tap at -2048 gives 38040 unsaturated
    q = [15, 15, 15, 0] * 30
    j = [1, 1, 31, -32] * 30
    taps = [[-2048] * 3] * 4
    result = run(q, j, err_taps=3, taps=taps)
    assert result.corrected[-4:] == [7620, 5760, 5700, -60]
    assert result.decimated[-1] == 64 * 19020
    assert result.candidate[-1] == 32767
    q = [0, 0, 0, 15] * 30
    result = run(q, j, err_taps=3, taps=taps)
    assert result.decimated[-1] == -64 * 19020
    assert result.candidate[-1] == -32768


# ------------------------------------------------------------------
# Validity and output alignment
# ------------------------------------------------------------------
def first_known(values):
    return next(index for index, value in enumerate(values) if value is not None)


def test_validity_after_start():
    q = [8] * 4 * 60
    j = [1] * 4 * 60
    cases = ((0, 0, 1, 13), (0, 0, 2, 14), (3, 5, 2, 18), (3, 5, 3, 18), (10, 0, 1, 23), (0, 10, 3, 23))
    for qdelay, jdelay, err_taps, expected in cases:
        result = run(q, j, qdelay=qdelay, jdelay=jdelay, err_taps=err_taps)
        assert first_known(result.level) == 4 * qdelay
        assert first_known(result.product) == max(4 * qdelay + 3, 4 * jdelay)
        assert first_known(result.candidate) == expected
        assert all(value is not None for value in result.candidate[expected:])


def test_output_phase_and_delay():
    q = [8] * 40 + [9] * 80
    for phase in (0, 1):
        result = run(q, phase=phase, odelay=3)
        cycles = result.output_cycles()
        assert cycles == list(range(phase, 30, 2))
        y = [entry[1] for entry in result.outputs]
        s = [entry[2] for entry in result.outputs]
        assert s[:3] == [None, None, None]
        assert s[3:] == y[:-3]
        assert y[-1] == 6144


# ------------------------------------------------------------------
# Sign-sign LMS
# ------------------------------------------------------------------
def changes(result):
    previous = None
    found = []
    for cycle, taps in result.tap_history:
        if previous is not None and taps != previous:
            found.append((cycle, taps))
        previous = taps
    return found


def test_lms_product_delay():
    q, j = blip_codes(100, [40])
    for pdelay, cycle in ((16, 46), (5, 42), (12, 42), (20, 50), (63, 93)):
        result = run(q, j, err_taps=1, pdelay=pdelay, adapt=True, phase=cycle & 1)
        assert changes(result) == [(cycle, [[-1], [0], [0], [1]])]
        assert result.tap_history[0][1] == [[0], [0], [0], [0]]


def test_lms_second_tap_index():
    q, j = blip_codes(100, [40])
    result = run(q, j, err_taps=2, adapt=True, phase=0)
    assert changes(result) == [(46, [[-1, 0], [0, -1], [0, 0], [1, 0]])]
    result = run(q, j, err_taps=2, adapt=True, phase=1)
    assert changes(result) == [(47, [[0, 1], [0, 0], [0, 0], [0, 0]])]


def test_lms_update_timing():
    # update at c_m = 46 applies from sample cycle 57
    q, j = blip_codes(100, [40, 56])
    result = run(q, j, err_taps=1, adapt=True)
    assert result.working_taps[56] == [[0], [0], [0], [0]]
    assert result.working_taps[57] == [[-1], [0], [0], [1]]
    assert result.error[4 * 56] == 0 and result.error[4 * 56 + 3] == 0
    q, j = blip_codes(100, [40, 57])
    result = run(q, j, err_taps=1, adapt=True)
    assert result.error[4 * 57] == 1 and result.error[4 * 57 + 3] == 1


def test_lms_clamps_taps():
    # t = +2 at phase 2 and -2 at phase 3 of every cycle, y near full scale
    q = [15, 15, 15, 14] * 200
    j = [5] * 800
    taps = [[0], [0], [2046], [-2047]]
    result = run(q, j, err_taps=1, adapt=True, taps=taps)
    assert len(result.tap_history) > 50
    assert result.tap_history[0][1] == [[0], [0], [2047], [-2048]]
    assert result.final_taps == [[0], [0], [2047], [-2048]]


def test_lms_sign_of_zero():
    # alternating L gives y = 0 exactly, so no tap moves
    q = [8, 7] * 400
    j = [9] * 800
    result = run(q, j, err_taps=2, adapt=True)
    assert set(value for value in result.candidate if value is not None) == {0}
    assert len(result.tap_history) > 50
    assert result.final_taps == [[0, 0]] * 4


def test_lms_waits_for_valid_products():
    q = [8] * 4 * 200
    j = [3] * 4 * 200
    result = run(q, j, err_taps=2, pdelay=63, adapt=True, qdelay=2)
    # products valid from sample 11; tap 1 of phase 0 needs sample 4 * (c_m - 53) - 1
    assert result.tap_history[0][0] == 56


# ------------------------------------------------------------------
# Register map
# ------------------------------------------------------------------
def test_register_defaults():
    port = RegisterPort()
    assert port.read(0x00) == 0x5A444245
    assert port.read(0x01) == 0x000000F0
    assert port.read(0x02) == 0
    assert port.read(0x03) == 0
    for channel in range(4):
        base = 0x20 * (channel + 1)
        assert [port.read(base + offset) for offset in range(5)] == [0, 0, 0, 16, 0]
        assert all(port.read(base + offset) == 0 for offset in range(0x08, 0x20))


def test_register_masks():
    port = RegisterPort()
    port.write(0x01, 0xFFFFFFFF)
    assert port.read(0x01) == 0xF1
    port.write(0x41, 0xFFFFFFFF)
    port.write(0x42, 0xFFFFFFFF)
    port.write(0x43, 0xFFFFFFFF)
    port.write(0x44, 0xFFFFFFFF)
    port.write(0x40, 0x12345685)
    assert [port.read(0x40 + offset) for offset in range(5)] == [0x05, 0x7F, 0x3FF, 0x3F, 0x1]
    assert port.read(0x20) == 0 and port.read(0x23) == 16
    port.set_status(rate=1, pending=1, core_reset=1, in_flight=0xF, current=0xF)
    assert port.read(0x02) == 0xFF7


def test_register_tap_sign_extension():
    port = RegisterPort(err_taps=2)
    port.write(0x28, 0x800)
    port.write(0x29, 0x7FF)
    port.write(0x2F, 0x12345FFF)
    assert port.read(0x28) == 0xFFFFF800
    assert port.read(0x29) == 0x000007FF
    assert port.read(0x2F) == 0xFFFFFFFF
    assert port.channel_settings(0)["taps"][0] == [-2048, 0]
    assert port.channel_settings(0)["taps"][3] == [0, -1]
    port.set_adapted_taps(0, [[-5, 6, 7], [0, 0, 0], [0, 0, 0], [0, 0, 0]])
    assert port.read(0x34) == 0xFFFFFFFB and port.read(0x38) == 6


def test_register_taps_beyond_err_taps():
    port = RegisterPort(err_taps=2)
    for address in range(0x30, 0x34):
        port.write(address, 0x123)
        assert port.read(address) == 0
    assert all(row[2] == 0 for row in port.taps[0])
    port.set_adapted_taps(0, [[1, 2, 3]] * 4)
    assert [port.read(address) for address in range(0x3C, 0x40)] == [0] * 4
    port = RegisterPort(err_taps=3)
    port.write(0x30, 0x123)
    assert port.read(0x30) == 0x123
    port = RegisterPort(err_taps=1)
    port.write(0x2C, 0x123)
    assert port.read(0x2C) == 0


def test_register_read_only_and_unmapped():
    port = RegisterPort()
    before = [port.read(address) for address in range(0x100)]
    unmapped = list(range(0x04, 0x20)) + [0x25, 0x26, 0x27] + list(range(0xA0, 0x100))
    for address in unmapped + [0x00, 0x02] + list(range(0x34, 0x40)):
        port.write(address, 0xFFFFFFFF)
    assert [port.read(address) for address in range(0x100)] == before
    assert all(port.read(address) == 0 for address in unmapped)
    port.write(0x03, 0xFFFFFFFF)
    assert port.read(0x03) == 0
    assert port.commands == [(1, 0xF)]
    assert zurna_model.decode(0x9F) == ("ATAP", 3, 3, 2)
    assert zurna_model.decode(0xA0) is None


# ------------------------------------------------------------------
# Vector files
# ------------------------------------------------------------------
def test_code_encoding():
    text = zurna_model.encode_codes([1, 2, 3, 4], [-32, 31, -1, 0])
    assert text == "03f7e04321"
    path = os.path.join(CASES, "vec_codes.hex")
    assert os.path.exists(path), "tests/cases/vec_codes.hex missing"


def test_vectors_match_model():
    paths = [os.path.join(CASES, name) for name in ("vec_codes.hex", "vec_config.hex", "vec_samples.hex")]
    for path in paths:
        assert os.path.exists(path), f"{path} missing"
    q_codes, j_codes = zurna_model.read_codes(paths[0])
    config = zurna_model.read_config(paths[1])
    expected = zurna_model.read_samples(paths[2])
    assert len(q_codes) == len(expected) >= 2900
    assert (config["qdelay"], config["jdelay"], config["odelay"], config["pdelay"]) == (3, 5, 0, 16)
    assert any(config["taps"][f][1] for f in range(4))
    channel = Channel(err_taps=zurna_model.ERR_TAPS, qdelay=3, jdelay=5, odelay=0, pdelay=16, taps=config["taps"])
    computed = channel.run(q_codes, j_codes).candidate
    assert computed == expected
    assert first_known(expected) == 18


# ------------------------------------------------------------------
# Runner
# ------------------------------------------------------------------
def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"{name} ... ok")
        except Exception:
            failed += 1
            print(f"{name} ... FAIL")
            traceback.print_exc(limit=2)
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed or not tests else 0


if __name__ == "__main__":
    sys.exit(main())
