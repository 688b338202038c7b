import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ldpc  # noqa: E402
import make_matrix  # noqa: E402
from schedule import Schedule  # noqa: E402


def random_codeword(seed):
    rng = np.random.default_rng(seed)
    payload = rng.integers(0, 2, ldpc.PAYLOAD_COLUMNS * ldpc.Z, dtype=np.uint8)
    return ldpc.encode(payload)


def channel(bits, magnitude=5):
    return ((1 - 2 * bits.astype(int)) * magnitude).astype(np.int8)


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_encoded_codeword_has_zero_syndrome(seed):
    bits = random_codeword(seed)
    assert not ldpc.syndrome(bits).any()


def test_predecoder_corrects_single_weak_error():
    bits = random_codeword(4)
    llr = channel(bits)
    column = next(j for j in range(ldpc.PAYLOAD_COLUMNS) if len(ldpc.matrix().columns[j]) == 4)
    position = column * ldpc.Z + 17
    llr[position] = -llr[position] // 5

    result = ldpc.predecode(llr, threshold=3, limit=2)
    assert result.success and result.iterations == 1
    assert np.array_equal(result.bits, bits)


def test_engine_corrects_what_predecoder_cannot():
    bits = random_codeword(5)
    llr = channel(bits)
    rng = np.random.default_rng(5)
    errors = rng.choice(ldpc.N, 60, replace=False)
    # magnitude 3 is above BF_LIMIT, so the pre-decoder never flips these bits
    llr[errors] = -np.sign(llr[errors]) * 3

    assert not ldpc.predecode(llr, threshold=3, limit=2).success
    run = ldpc.min_sum(llr)
    assert run.zero_syndrome[-1]
    assert np.array_equal(run.bits[-1], bits)


def test_engine_stops_at_first_zero_syndrome():
    llr, bits = ldpc.make_codeword(1, 0, "l", iter_limit=2)
    run = ldpc.min_sum(llr)
    assert run.zero_syndrome == [False, True]
    assert run.settled == [False, False]
    assert np.array_equal(run.bits[-1], bits)

    # a stop on the first settled iteration comes one later
    settled = ldpc.min_sum(llr, until_settled=True)
    assert settled.iterations_to_settled() == 3
    assert np.array_equal(settled.bits[-1], bits)


@pytest.mark.parametrize("lanes, decide", [(32, 4), (64, 2)])
def test_engine_flag_follows_syndrome(lanes, decide):
    import block
    scenario = block.Scenario.read(ROOT / "tests" / "cases" / "last_iteration" / "scenario.txt")
    scenario.lanes = lanes
    model = block.Block(scenario).run()
    engine = [c for c in model.codewords if c.path.startswith("engine")]
    assert [(c.iterations, c.flag, c.path) for c in engine] == [(2, 0, "engine, zero syndrome")] * 2
    for codeword in engine:
        assert not ldpc.syndrome(codeword.result).any()
    stops = [cycle - c.last_write for cycle, name, c in model.events if name == "CORRECTED"]
    assert stops == [decide, decide]


@pytest.mark.parametrize("lanes", [64, 32])
def test_schedule_never_reads_pending_column(lanes):
    schedule = Schedule(ldpc.matrix().schedule_layers(), lanes)
    last_read = {}
    writes = {}
    for cycle, iteration, layer, k, column in schedule.writes:
        writes[iteration, layer, column] = cycle
    for cycle, iteration, layer, k, column in schedule.reads:
        if column in last_read:
            assert cycle > writes[last_read[column]]
        last_read[column] = (iteration, layer, column)
    assert max(schedule.stalls) <= make_matrix.MAX_STALLS_64 or lanes == 32


@pytest.mark.parametrize("lanes", [64, 32])
def test_schedule_writes_at_fixed_delay(lanes):
    schedule = Schedule(ldpc.matrix().schedule_layers(), lanes)
    assert schedule.dq == {64: 57, 32: 107}[lanes]
    for read, write in zip(schedule.reads, schedule.writes):
        assert read[0] % schedule.cpc == 0
        assert write[0] - read[0] == schedule.dq
        assert read[1:] == write[1:]


@pytest.mark.parametrize("lanes", [64, 32])
def test_no_layer_stalls_beyond_its_allowance(lanes):
    schedule = Schedule(ldpc.matrix().schedule_layers(), lanes)
    assert not schedule.long_layers()
    for iteration, layer, slots, allowed in schedule.layer_stalls:
        assert slots <= allowed == make_matrix.MAX_ROW_WEIGHT - len(schedule.layers[layer])


@pytest.mark.parametrize("lanes", [64, 32])
def test_bad_order_stalls_inside_a_layer(lanes):
    layers = ldpc.matrix().schedule_layers()
    # parity column 114 is in layers 0 and 1: last in one and second in the other
    layers[0].remove(114)
    layers[0].append(114)
    layers[1].remove(114)
    layers[1].insert(1, 114)
    schedule = Schedule(layers, lanes, strict=False)
    assert any(layer == 1 for _, layer, _, _ in schedule.long_layers())
    with pytest.raises(AssertionError, match="stalls"):
        Schedule(layers, lanes)
    with pytest.raises(make_matrix.MatrixError, match="inside the layer"):
        make_matrix.check(shift_table(), layers)


def shift_table():
    shift = -np.ones((ldpc.ROWS, ldpc.COLUMNS), dtype=int)
    for r, layer in enumerate(ldpc.matrix().layers):
        for j, s in layer:
            shift[r][j] = s
    return shift


def test_generated_files_match_fresh_generation(tmp_path):
    for folder in ("model", "rtl", "doc"):
        (tmp_path / folder).mkdir()
    make_matrix.main(tmp_path, quiet=True)
    for name in ("model/matrix.json", "rtl/ldpc_matrix_pkg.sv", "doc/matrix.rst"):
        assert (tmp_path / name).read_text() == (ROOT / name).read_text(), name


def test_later_line_cuts_codeword_short():
    import block
    scenario = block.Scenario()
    scenario.lines = [(400, 2, 0), (930, 3, 0)]
    assert block.Block(scenario).starts() == [
        (400, 879, 879, 480), (880, None, 929, 50), (930, 1409, 1409, 480), (1410, 1889, 1889, 480),
        (1890, 2369, 2369, 480)]


def test_own_start_at_end_of_hold_is_blank():
    import block
    scenario = block.Scenario(phase=0, noise=("pattern", "cbc"), end=20600)
    scenario.events = [(100, "write", 0x000, "0x101")]
    # line codeword 2 loses its last beat, so own codeword 1 starts 1,440 cycles after L = 879
    scenario.lines = [(400, 1, 0), (880, 2, 0), (1839, 6, 0)]
    codewords = block.Block(scenario).run().codewords
    assert [(c.start, c.blank) for c in codewords] == [(400, False), (2319, True), (4239, False)]
    assert [c.window for c in codewords] == [16239, 18158, 20078]
