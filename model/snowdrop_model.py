#!/usr/bin/env python3
# Snowdrop-KFS reference model

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path
from typing import Callable, List, Optional, Sequence, Tuple, Union

import arith

LAYERS = 4
MAX_SEEDS = 128
MAX_STUBS = 128
MAX_CANDIDATES = 4
KEPT_PER_LAYER = 2
CHI2_MAX = 65535
COUNT_MAX = 255

SEED_BITS = 112
STUB_BITS = 48
TRACK_BITS = 96

Beat = Tuple[int, int]


class ModelError(Exception):
    pass


# Field helpers

def to_signed(value, bits=18):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_field(value, bits=18):
    return value & ((1 << bits) - 1)


def is_older(a, b):
    return 1 <= (b - a) % 256 <= 127


# Words

@dataclass(frozen=True)
class Seed:
    phi0: int
    curv: int
    z0: int
    tanl: int
    pointers: Tuple[int, ...] = (0, 0, 0, 0)
    counts: Tuple[int, ...] = (0, 0, 0, 0)

    @property
    def state(self):
        return (self.phi0, self.curv, self.z0, self.tanl)

    @classmethod
    def from_word(cls, word):
        values = [to_signed(word >> (18 * i)) for i in range(4)]
        pointers = tuple((word >> (72 + 10 * layer)) & 0x7F for layer in range(LAYERS))
        counts = tuple((word >> (79 + 10 * layer)) & 0x7 for layer in range(LAYERS))
        return cls(*values, pointers, counts)

    def word(self):
        value = state_word(self.state)
        for layer in range(LAYERS):
            if not 0 <= self.pointers[layer] <= 127 or not 0 <= self.counts[layer] <= 7:
                raise ModelError(f"list field out of range in layer {layer}")
            value |= self.pointers[layer] << (72 + 10 * layer)
            value |= self.counts[layer] << (79 + 10 * layer)
        return value


@dataclass(frozen=True)
class Stub:
    phi: int
    z: int
    r: int

    @classmethod
    def from_word(cls, word):
        return cls(to_signed(word), to_signed(word >> 18), (word >> 36) & 0xFFF)

    def word(self):
        if not 0 <= self.r <= 4095:
            raise ModelError(f"stub radius {self.r} out of range")
        return to_field(self.phi) | to_field(self.z) << 18 | self.r << 36


def state_word(state):
    for value in state:
        if not arith.LOW <= value <= arith.HIGH:
            raise ModelError(f"state value {value} out of range")
    return sum(to_field(value) << (18 * i) for i, value in enumerate(state))


def track_word(state, chi2, hits, number):
    fitted = 1 if hits > 0 else 0
    return state_word(state) | chi2 << 72 | hits << 88 | number << 91 | fitted << 93


def delimiter_word(event_number, abort=False):
    return (event_number & 0xFF) | (0x100 if abort else 0)


# Configuration

@dataclass(frozen=True)
class Config:
    window_phi: Tuple[int, ...] = (0x200, 0x200, 0x200, 0x200)
    window_z: Tuple[int, ...] = (0x400, 0x400, 0x400, 0x400)
    cut: int = 0x400

    @classmethod
    def from_registers(cls, words):
        if len(words) != LAYERS + 1:
            raise ModelError("a configuration needs WINDOW0..3 and CHI2_CUT")
        window_phi = tuple(word & 0xFFFF for word in words[:LAYERS])
        window_z = tuple((word >> 16) & 0xFFFF for word in words[:LAYERS])
        return cls(window_phi, window_z, words[LAYERS] & 0xFFFF)

    def registers(self):
        windows = [self.window_z[layer] << 16 | self.window_phi[layer] for layer in range(LAYERS)]
        return windows + [self.cut]


# Results

@dataclass
class Candidate:
    number: int
    path: List[Tuple[int, int]]
    state: Tuple[int, int, int, int]
    chi2: int = 0
    hits: int = 0
    failed_layer: Optional[int] = None
    small_variance: int = 0


@dataclass
class SeedResult:
    seed: Seed
    kept: List[List[int]]
    dropped: int
    candidates: List[Candidate]
    best: Optional[Candidate]
    track: int
    updates: int
    failures: int


@dataclass
class EventResult:
    number: int
    config: Config
    seeds: List[SeedResult]
    stub_counts: Tuple[int, ...]

    @property
    def candidates(self):
        return sum(len(seed.candidates) for seed in self.seeds)

    @property
    def updates(self):
        return sum(seed.updates for seed in self.seeds)

    @property
    def failures(self):
        return sum(seed.failures for seed in self.seeds)


@dataclass
class Counts:
    mismatches: int = 0
    stubs_discarded: int = 0
    seeds_discarded: int = 0
    stubs_dropped: int = 0

    def register(self):
        fields = (self.mismatches, self.stubs_discarded, self.seeds_discarded, self.stubs_dropped)
        return sum(min(value, COUNT_MAX) << (8 * i) for i, value in enumerate(fields))


@dataclass
class IntakeEvent:
    number: int
    words: List[int]
    first_beat: int
    discarded: int = 0


@dataclass
class RunResult:
    events: List[EventResult]
    tracks: List[Beat]
    counts: Counts
    discarded: List[Tuple[int, ...]] = field(default_factory=list)


# Screen

def screen(seed, stubs, config):
    """Return the kept stub indexes of each layer and the in-window entries dropped"""
    kept = []
    dropped = 0
    for layer in range(LAYERS):
        layer_kept = []
        first = seed.pointers[layer]
        for index in range(first, first + seed.counts[layer]):
            if index >= len(stubs[layer]):
                continue
            stub = stubs[layer][index]
            stub_tuple = (stub.phi, stub.z, stub.r)
            if not arith.in_window(seed.state, stub_tuple, config.window_phi[layer], config.window_z[layer]):
                continue
            if len(layer_kept) < KEPT_PER_LAYER:
                layer_kept.append(index)
            else:
                dropped += 1
        kept.append(layer_kept)
    return kept, dropped


def candidate_paths(kept):
    """List the paths of (layer, stub index) of a seed's candidates in number order"""
    if not any(kept):
        return []
    doubles = [layer for layer in range(LAYERS) if len(kept[layer]) == KEPT_PER_LAYER]
    parting = doubles[-2:]
    paths = []
    for number in range(1 << len(parting)):
        path = []
        for layer in range(LAYERS):
            if not kept[layer]:
                continue
            choice = 0
            if layer in parting:
                bit = len(parting) - 1 - parting.index(layer)
                choice = (number >> bit) & 1
            path.append((layer, kept[layer][choice]))
        paths.append(path)
    return paths


# Fit

def innovation_variance(projection, r, variance):
    _, _, p00, p01, p11 = projection
    g0 = arith.sat(p00 + arith.mul(p01, r, 12))
    g1 = arith.sat(p01 + arith.mul(p11, r, 12))
    return arith.sat(arith.sat(g0 + arith.mul(g1, r, 12)) + variance)


def fit(seed, stubs, path, cut, number=0):
    """Run one candidate from the seed state through its path"""
    rphi = (seed.phi0, seed.curv) + arith.START_RPHI[:3]
    rz = (seed.z0, seed.tanl) + arith.START_RZ[:3]
    candidate = Candidate(number, list(path), seed.state)

    for layer, index in path:
        stub = stubs[layer][index]
        for projection, start in ((rphi, arith.START_RPHI), (rz, arith.START_RZ)):
            if innovation_variance(projection, stub.r, start[3]) < 1:
                candidate.small_variance += 1
        new_rphi, chi_phi = arith.update(rphi, stub.r, stub.phi, arith.START_RPHI[3])
        new_rz, chi_z = arith.update(rz, stub.r, stub.z, arith.START_RZ[3])
        increment = min(chi_phi + chi_z, CHI2_MAX)

        # end at the cut, keeping the state from before the layer
        if increment > cut:
            candidate.failed_layer = layer
            break

        rphi = new_rphi
        rz = new_rz
        candidate.chi2 = min(candidate.chi2 + increment, CHI2_MAX)
        candidate.hits += 1

    candidate.state = (rphi[0], rphi[1], rz[0], rz[1])
    return candidate


def best_candidate(candidates):
    if not candidates:
        return None
    return min(candidates, key=lambda candidate: (-candidate.hits, candidate.chi2, candidate.number))


def update_slots(candidates):
    """Count the update slots and failed slots, with shared prefixes taken once"""
    done = set()
    failed = set()
    for candidate in candidates:
        executed = candidate.hits + (1 if candidate.failed_layer is not None else 0)
        for length in range(1, executed + 1):
            done.add(tuple(candidate.path[:length]))
        if candidate.failed_layer is not None:
            failed.add(tuple(candidate.path[:executed]))
    return len(done), len(failed)


def fit_seed(seed, stubs, config):
    kept, dropped = screen(seed, stubs, config)
    paths = candidate_paths(kept)
    candidates = [fit(seed, stubs, path, config.cut, number) for number, path in enumerate(paths)]
    best = best_candidate(candidates)
    if best is None:
        track = track_word(seed.state, 0, 0, 0)
    else:
        track = track_word(best.state, best.chi2, best.hits, best.number)
    updates, failures = update_slots(candidates)
    return SeedResult(seed, kept, dropped, candidates, best, track, updates, failures)


def fit_event(number, seeds, stubs, config):
    results = [fit_seed(seed, stubs, config) for seed in seeds]
    return EventResult(number, config, results, tuple(len(layer) for layer in stubs))


# Intake

def split_events(beats, capacity, after_reset=False):
    """Cut one stream into whole events and count the beats over capacity"""
    events = []
    words = []
    first = 0
    discarded = 0
    flushing = after_reset
    for position, (last, data) in enumerate(beats):
        if flushing:
            if last:
                flushing = False
                first = position + 1
            continue
        if last:
            events.append(IntakeEvent(data & 0xFF, words, first, discarded))
            words = []
            discarded = 0
            first = position + 1
        elif len(words) < capacity:
            words.append(data)
        else:
            discarded += 1
    return events, discarded


ConfigSource = Union[Config, Sequence[Config], Callable[[int, int], Config]]


def config_for(configs, admitted, number):
    if isinstance(configs, Config):
        return configs
    if callable(configs):
        return configs(admitted, number)
    return configs[admitted]


def run(seed_beats, stub_beats, configs=Config(), after_reset=False):
    """Run an event sequence and return its tracks, events and counters

    seed_beats and each of the four stub_beats lists hold (last, data) beats.
    configs is one Config, a list with one entry per admitted event, or a
    function of (admission index, event number).
    """
    if len(stub_beats) != LAYERS:
        raise ModelError("four stub streams are needed")
    counts = Counts()

    # split and count the intakes
    seed_events, tail = split_events(seed_beats, MAX_SEEDS, after_reset)
    counts.seeds_discarded += tail + sum(event.discarded for event in seed_events)
    queues = [seed_events]
    for beats in stub_beats:
        layer_events, tail = split_events(beats, MAX_STUBS, after_reset)
        counts.stubs_discarded += tail + sum(event.discarded for event in layer_events)
        queues.append(layer_events)

    # admit on matching heads
    heads = [0] * (LAYERS + 1)
    events = []
    tracks = []
    discarded = []
    while all(heads[i] < len(queues[i]) for i in range(LAYERS + 1)):
        numbers = [queues[i][heads[i]].number for i in range(LAYERS + 1)]
        if len(set(numbers)) > 1:
            older = [i for i in range(LAYERS + 1) if any(is_older(numbers[i], other) for other in numbers)]
            if not older:
                raise ModelError(f"intake heads {numbers} cannot be ordered")
            counts.mismatches += 1
            discarded.append(tuple(numbers))
            for i in older:
                heads[i] += 1
            continue

        number = numbers[0]
        seeds = [Seed.from_word(word) for word in queues[0][heads[0]].words]
        stubs = [[Stub.from_word(word) for word in queues[1 + layer][heads[1 + layer]].words]
                 for layer in range(LAYERS)]
        config = config_for(configs, len(events), number)
        event = fit_event(number, seeds, stubs, config)
        counts.stubs_dropped += sum(seed.dropped for seed in event.seeds)
        events.append(event)
        tracks.extend((0, seed.track) for seed in event.seeds)
        tracks.append((1, delimiter_word(number)))
        heads = [head + 1 for head in heads]

    return RunResult(events, tracks, counts, discarded)


# Vector files

def read_hex(path, data_bits):
    beats = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if not text:
            continue
        value = int(text, 16)
        beats.append((value >> data_bits & 1, value & ((1 << data_bits) - 1)))
    return beats


def read_values(path):
    values = []
    for line in Path(path).read_text().splitlines():
        text = line.split("//")[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def beat_text(beat, data_bits):
    last, data = beat
    digits = (data_bits + 1 + 3) // 4
    return f"{last << data_bits | data:0{digits}x}"


def run_case(folder, config_name="config.hex", after_reset=False):
    folder = Path(folder)
    seeds = read_hex(folder / "seeds.hex", SEED_BITS)
    stubs = [read_hex(folder / f"stub{layer}.hex", STUB_BITS) for layer in range(LAYERS)]
    config = Config.from_registers(read_values(folder / config_name))
    return run(seeds, stubs, config, after_reset)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Snowdrop-KFS reference model")
    parser.add_argument("case", help="folder with seeds.hex, stub0.hex .. stub3.hex and a configuration")
    parser.add_argument("--config", default="config.hex", help="configuration file in the case folder")
    parser.add_argument("--after-reset", action="store_true",
                        help="discard each stream up to and including its first delimiter")
    parser.add_argument("--write", metavar="FILE", help="write the expected track beats")
    parser.add_argument("--check", metavar="FILE", help="compare with a track file")
    parser.add_argument("--verbose", action="store_true", help="print one line per seed")
    arguments = parser.parse_args(argv)

    result = run_case(arguments.case, arguments.config, arguments.after_reset)

    # report per event
    for event in result.events:
        print(f"event {event.number:3d}: seeds {len(event.seeds):3d} candidates {event.candidates:3d} "
              f"updates {event.updates:3d} failures {event.failures:3d}")
        if arguments.verbose:
            for position, seed in enumerate(event.seeds):
                print(f"  seed {position:3d} kept {[len(k) for k in seed.kept]} "
                      f"candidates {len(seed.candidates)} track {seed.track:024x}")
    for numbers in result.discarded:
        print(f"mismatch: heads {list(numbers)}")
    print(f"tracks {len(result.tracks)} beats, COUNTS 0x{result.counts.register():08x}")

    if arguments.write:
        lines = ["// generated by model/snowdrop_model.py"]
        lines += [beat_text(beat, TRACK_BITS) for beat in result.tracks]
        Path(arguments.write).write_text("\n".join(lines) + "\n")
        print(f"wrote {arguments.write}")

    if arguments.check:
        expected = read_hex(arguments.check, TRACK_BITS)
        for position, (got, want) in enumerate(zip(result.tracks, expected)):
            if got != want:
                print(f"MISMATCH at beat {position}: model {beat_text(got, TRACK_BITS)} "
                      f"file {beat_text(want, TRACK_BITS)}")
                return 1
        if len(expected) != len(result.tracks):
            print(f"MISMATCH: model {len(result.tracks)} beats, file {len(expected)}")
            return 1
        print(f"match: {len(expected)} beats")
    return 0


if __name__ == "__main__":
    sys.exit(main())
