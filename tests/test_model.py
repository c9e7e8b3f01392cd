# Reference model checks

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import arith  # noqa: E402
import snowdrop_model as model  # noqa: E402
from snowdrop_model import Candidate, Config, Seed, Stub  # noqa: E402

ORIGIN = (0, 0, 0, 0)


def beats(events):
    stream = []
    for number, words in events:
        stream.extend((0, word) for word in words)
        stream.append((1, number))
    return stream


def single_event(seeds, stubs, config=Config(), number=7):
    seed_beats = beats([(number, [seed.word() for seed in seeds])])
    stub_beats = [beats([(number, [stub.word() for stub in stubs[layer]])]) for layer in range(4)]
    return model.run(seed_beats, stub_beats, config)


# Arithmetic worked by hand

def test_reciprocal_worked_values():
    # S = 2064: e = 11, Sn = 66048, idx = 2, y0 = 64902, t = 65409, d = 65663
    assert arith.recip(2064) == (65027, 11)
    assert arith.recip(1) == (65535, 0)
    assert arith.recip(0) == arith.recip(1)
    assert arith.recip(-40) == arith.recip(1)
    assert arith.recip(131071)[1] == 16


def test_single_update_worked_by_hand():
    # r = 0: S = 2064, k0 = 65027, chi = floor(1024 * 65027 / 2^23) = 7
    stubs = [[Stub(32, 0, 0)], [], [], []]
    candidate = model.fit(Seed(*ORIGIN), stubs, [(0, 0)], cut=0x400)
    assert candidate.state == (31, 0, 0, 0)
    assert candidate.chi2 == 7
    assert candidate.hits == 1

    # the gain product floors toward minus infinity
    stubs = [[Stub(-32, 0, 0)], [], [], []]
    candidate = model.fit(Seed(*ORIGIN), stubs, [(0, 0)], cut=0x400)
    assert candidate.state == (-32, 0, 0, 0)


def test_cut_is_exceeded_only_above():
    stubs = [[Stub(32, 0, 0)], [], [], []]
    passed = model.fit(Seed(*ORIGIN), stubs, [(0, 0)], cut=7)
    failed = model.fit(Seed(*ORIGIN), stubs, [(0, 0)], cut=6)
    assert (passed.hits, passed.failed_layer) == (1, None)
    assert (failed.hits, failed.failed_layer, failed.state, failed.chi2) == (0, 0, ORIGIN, 0)


# Screen

def test_screen_window_edges_and_drops():
    seed = Seed(*ORIGIN, (0, 0, 0, 0), (6, 0, 0, 0))
    layer0 = [Stub(512, 0, 100), Stub(513, 0, 100), Stub(0, -1025, 100),
              Stub(-512, 1024, 100), Stub(0, 0, 100), Stub(3, 3, 100)]
    kept, dropped = model.screen(seed, [layer0, [], [], []], Config())
    assert kept == [[0, 3], [], [], []]
    assert dropped == 2


def test_index_at_stored_count_is_out_of_window():
    seed = Seed(*ORIGIN, (2, 0, 0, 0), (3, 0, 0, 0))
    layer0 = [Stub(0, 0, 10)] * 3
    kept, dropped = model.screen(seed, [layer0, [], [], []], Config())
    assert kept == [[2], [], [], []]
    assert dropped == 0


# Candidates

def test_candidate_numbering_and_cap():
    # layers 0, 2 and 3 keep two: layer 0 keeps its first, 2 and 3 part
    paths = model.candidate_paths([[4, 6], [9], [1, 2], [5, 7]])
    assert paths == [
        [(0, 4), (1, 9), (2, 1), (3, 5)],
        [(0, 4), (1, 9), (2, 1), (3, 7)],
        [(0, 4), (1, 9), (2, 2), (3, 5)],
        [(0, 4), (1, 9), (2, 2), (3, 7)],
    ]

    # two parting layers, the lower one most significant
    paths = model.candidate_paths([[], [3, 4], [], [0, 1]])
    assert [path[0][1] for path in paths] == [3, 3, 4, 4]
    assert [path[1][1] for path in paths] == [0, 1, 0, 1]

    assert model.candidate_paths([[0, 1], [], [], []]) == [[(0, 0)], [(0, 1)]]
    assert model.candidate_paths([[], [], [], []]) == []


def test_best_track_tie_breaks():
    def make(number, hits, chi2):
        candidate = Candidate(number, [], ORIGIN)
        candidate.hits = hits
        candidate.chi2 = chi2
        return candidate

    assert model.best_candidate([make(0, 3, 10), make(1, 4, 900)]).number == 1
    assert model.best_candidate([make(0, 4, 50), make(1, 4, 40), make(2, 4, 40)]).number == 1
    assert model.best_candidate([make(0, 2, 5), make(1, 2, 5)]).number == 0
    assert model.best_candidate([]) is None


def test_shared_failure_ends_every_candidate_alike():
    # layer 0 fails for both candidates before they part at layer 1
    seed = Seed(*ORIGIN, (0, 0, 0, 0), (1, 2, 0, 0))
    stubs = [[Stub(500, 1000, 0)], [Stub(0, 0, 0), Stub(1, 1, 0)], [], []]
    result = model.fit_seed(seed, stubs, Config())
    assert [c.failed_layer for c in result.candidates] == [0, 0]
    assert result.candidates[0].state == result.candidates[1].state == ORIGIN
    assert result.best.number == 0
    assert (result.updates, result.failures) == (1, 1)


def test_second_stub_is_fitted_from_the_pre_layer_state():
    seed = Seed(*ORIGIN, (0, 0, 0, 0), (2, 0, 0, 0))
    stubs = [[Stub(32, 0, 0), Stub(-32, 0, 0)], [], [], []]
    result = model.fit_seed(seed, stubs, Config())
    assert [c.state for c in result.candidates] == [(31, 0, 0, 0), (-32, 0, 0, 0)]
    assert result.updates == 2


# Track words

def test_track_word_layout():
    word = model.track_word((31, -1, 0, -131072), 7, 1, 2)
    assert word & 0x3FFFF == 31
    assert (word >> 18) & 0x3FFFF == 0x3FFFF
    assert (word >> 54) & 0x3FFFF == 0x20000
    assert (word >> 72) & 0xFFFF == 7
    assert (word >> 88) & 0x7 == 1
    assert (word >> 91) & 0x3 == 2
    assert (word >> 93) & 0x7 == 1
    assert model.delimiter_word(0x1A5) == 0xA5
    assert model.delimiter_word(3, abort=True) == 0x103


def test_seed_without_candidate_gives_unfitted_track():
    seed = Seed(100, -200, 300, -400, (0, 0, 0, 0), (0, 0, 0, 0))
    result = single_event([seed], [[], [], [], []])
    assert result.tracks == [(0, model.track_word(seed.state, 0, 0, 0)), (1, 7)]
    assert (result.tracks[0][1] >> 93) & 1 == 0


# Capacities

def test_stub_and_seed_capacity():
    near = Stub(0, 0, 100)
    far = Stub(5000, 0, 100)
    layer0 = [far] * 127 + [near] + [near] * 3
    seeds = [Seed(*ORIGIN, (126, 0, 0, 0), (5, 0, 0, 0))] * 130
    result = single_event(seeds, [layer0, [], [], []])
    assert result.counts.stubs_discarded == 3
    assert result.counts.seeds_discarded == 2
    assert len(result.tracks) == 129
    assert result.events[0].seeds[0].kept == [[127], [], [], []]
    assert result.counts.register() == 0x00020300


def test_counters_saturate():
    layer0 = [Stub(0, 0, 0)] * 400
    result = single_event([], [layer0, [], [], []])
    assert result.counts.stubs_discarded == 272
    assert result.counts.register() == 0x0000FF00


# Admission

def test_mismatch_discards_older_heads():
    seeds = beats([(5, []), (6, [])])
    stubs = [beats([(5, []), (6, [])]) for _ in range(3)] + [beats([(6, [])])]
    result = model.run(seeds, stubs)
    assert result.tracks == [(1, 6)]
    assert result.counts.mismatches == 1


def test_one_decision_discards_several_numbers():
    seeds = beats([(4, []), (6, [])])
    stubs = [beats([(5, []), (6, [])]), beats([(6, [])]), beats([(6, [])]), beats([(6, [])])]
    result = model.run(seeds, stubs)
    assert result.discarded == [(4, 5, 6, 6, 6)]
    assert result.counts.mismatches == 1
    assert result.tracks == [(1, 6)]


def test_event_numbers_compare_modulo_256():
    seeds = beats([(255, []), (0, [])])
    stubs = [beats([(0, [])]) for _ in range(4)]
    result = model.run(seeds, stubs)
    assert result.tracks == [(1, 0)]
    assert model.is_older(200, 71) and not model.is_older(71, 200)
    assert not model.is_older(0, 128) and not model.is_older(128, 0)


def test_unorderable_heads_are_reported():
    seeds = beats([(0, [])])
    stubs = [beats([(128, [])]) for _ in range(4)]
    with pytest.raises(model.ModelError):
        model.run(seeds, stubs)


def test_after_reset_discards_to_first_delimiter():
    seed = Seed(*ORIGIN)
    seeds = [(0, seed.word()), (1, 9)] + beats([(10, [seed.word()])])
    stubs = [[(0, 123), (1, 9)] + beats([(10, [])]) for _ in range(4)]
    result = model.run(seeds, stubs, after_reset=True)
    assert [beat[0] for beat in result.tracks] == [0, 1]
    assert result.tracks[-1] == (1, 10)
    assert result.counts.register() == 0


# Generated vectors

CASES = Path(__file__).resolve().parent / "cases"
CASE_NAMES = ("basic", "parting", "empty", "bounds", "homes", "capacity", "random", "workload", "config", "screen",
              "screen_fill", "screen_blocks", "screen_spread", "screen_worst")


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_vectors_match_model(name):
    folder = CASES / name
    meta = model.read_values(folder / "meta.hex")
    seeds = model.read_hex(folder / "seeds.hex", model.SEED_BITS)
    stubs = [model.read_hex(folder / f"stub{layer}.hex", model.STUB_BITS) for layer in range(4)]
    assert meta[:5] == [len(seeds)] + [len(layer) for layer in stubs]

    # compare the tracks of every configuration set
    sets = [("config.hex", "tracks.hex"), ("config_b.hex", "tracks_b.hex")][:meta[7]]
    for config_name, tracks_name in sets:
        result = model.run_case(folder, config_name)
        expected = model.read_hex(folder / tracks_name, model.TRACK_BITS)
        assert result.tracks == expected
        assert meta[5] == len(expected)
        assert meta[6] == len(result.events)

    # check the event index against the delimiters
    lines = model.read_values(folder / "events.hex")
    streams = [seeds] + stubs + [expected]
    assert len(lines) == meta[6]
    assert lines[0] & ((1 << 96) - 1) == 0
    for position, line in enumerate(lines):
        number = line >> 96
        ends = [len(stream) for stream in streams]
        if position + 1 < len(lines):
            following = lines[position + 1]
            ends = [(following >> (16 * (5 - i))) & 0xFFFF for i in range(6)]
        for stream, end in zip(streams, ends):
            assert stream[end - 1][0] == 1
            assert stream[end - 1][1] & 0xFF == number
