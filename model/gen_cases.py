#!/usr/bin/env python3
import os
import random
import sys

from track_finder_model import (
    ACCEPT_COUNT, BUCKET_SLOTS, CANDIDATE_COUNT, DROPPED_HITS, EDGE_COUNT, EVENT_COUNT, MIN_HITS, RUN_CONTROL,
    SECTORS, SUPERLAYER_PAIRS, SUPERLAYERS, THRESHOLD, WEIGHT_BASE, WEIGHT_DATA_0, WEIGHT_WRITE,
    WINDOW_0, Hit, Settings, TrackFinder, WeightSet, beat_entry, classify, features, format_entries, frame_word,
    is_pair, process_event,
)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
PHASES = ("a", "b", "c")
UNMAPPED = 0x0030

# info.hex words after the count:
#  1 edges scored, 2 events (both over the track files of every phase, tracks_b of refused left out)
#  3 events in the rate window, which runs from the first beat of phase a to the last track word of its
#    event n-1 (0 when the case prints no rate), 4 edges scored in those events
#  5 edges accepted, 6 candidate words, 7 hits dropped, 8 track entries (totals like words 1 and 2)
#  9, 10, 11 events in tracks_a, tracks_b and tracks_c
#  12 events of tracks_a that must have arrived before frames_b is sent (refused only, else 0)
#  13 beats of beats_a taken before the bench times the first core reset, a few beats into an event
#     (core_reset only, else 0)
INFO_WORDS = 13


def write_frame(address, data):
    return frame_word(0, 0x01, address, data)


def read_frame(address):
    return frame_word(0, 0x00, address, 0)


START = write_frame(RUN_CONTROL, 0x1)


def weight_load(weights, base):
    frames = []
    for row, value in enumerate(weights.rows()):
        for word in range(6):
            frames.append(write_frame(WEIGHT_DATA_0 + word, (value >> (32 * word)) & 0xFFFF_FFFF))
        frames.append(write_frame(WEIGHT_WRITE, (base + row) & 0xFF))
    return frames


def settings_frames(settings, base, threshold_upper=0):
    frames = []
    for pair in range(SUPERLAYER_PAIRS):
        data = settings.windows[pair] | ((settings.offsets[pair] & 0xFF) << 8)
        frames.append(write_frame(WINDOW_0 + pair, data))
    frames.append(write_frame(THRESHOLD, (settings.threshold & 0xFFFF) | threshold_upper))
    frames.append(write_frame(MIN_HITS, settings.min_hits))
    frames.append(write_frame(WEIGHT_BASE, base))
    return frames


STATUS_READS = [RUN_CONTROL, EVENT_COUNT, EDGE_COUNT, ACCEPT_COUNT, DROPPED_HITS, CANDIDATE_COUNT]
SETTING_READS = [THRESHOLD, MIN_HITS, WEIGHT_BASE] + [WINDOW_0 + pair for pair in range(SUPERLAYER_PAIRS)]
ALL_READS = (STATUS_READS + SETTING_READS + [WEIGHT_DATA_0 + word for word in range(6)]
             + [WEIGHT_WRITE, WINDOW_0 + SUPERLAYER_PAIRS, UNMAPPED])


# weight sets

def normal_weights():
    rng = random.Random(5)
    w1 = [[rng.randint(-20, 20) for _ in range(16)] for _ in range(16)]
    b1 = [rng.randint(-1500, 1500) for _ in range(16)]
    w2 = [[rng.randint(-20, 20) for _ in range(16)] for _ in range(8)]
    b2 = [rng.randint(-1000, 1000) for _ in range(8)]
    w3 = [rng.randint(-40, 40) for _ in range(8)]

    # neurons 0 and 1 see the wire mismatch, neuron 2 the charge
    w1[0] = [0] * 16
    w1[0][2] = 120
    w1[1] = [0] * 16
    w1[1][2] = -120
    w1[2] = [0] * 16
    w1[2][6] = w1[2][7] = w1[2][8] = 40
    b1[0] = b1[1] = 0
    b1[2] = -3000
    w2[0] = [0] * 16
    w2[0][0] = w2[0][1] = 120
    w2[1] = [0] * 16
    w2[1][2] = 100
    b2[0] = b2[1] = 0
    w3[0] = -110
    w3[1] = 70
    return WeightSet(w1, w2, w3, b1, b2, -5700, (6, 5, 2))


def extreme_weights():
    rng = random.Random(6)
    w1 = [[0] * 16 for _ in range(16)]
    b1 = [0] * 16
    for j in range(16):
        plus, minus, third = rng.sample(range(16), 3)
        w1[j][plus] = 127
        w1[j][minus] = -128
        w1[j][third] = rng.choice([-32, 31])
        b1[j] = rng.randint(-6000, 6000)
    b1[3] = 32767
    b1[4] = -32768

    # even outputs share one driver and odd outputs another, so the layer-3 sum swings past 16 bits
    w2 = [[0] * 16 for _ in range(8)]
    b2 = [0] * 8
    driver_even, driver_odd = rng.sample(range(5, 16), 2)
    for k in range(8):
        other = rng.choice([i for i in range(16) if i not in (driver_even, driver_odd)])
        w2[k][driver_even if k % 2 == 0 else driver_odd] = 127
        w2[k][driver_odd if k % 2 == 0 else driver_even] = -128
        w2[k][other] = rng.randint(-64, 64)
        b2[k] = rng.randint(-3000, 3000)
    w3 = [127, -128] * 4
    return WeightSet(w1, w2, w3, b1, b2, -15000, (7, 6, 0))


# hits

class SectorBuilder:
    def __init__(self, rng, sector, settings):
        self.rng = rng
        self.sector = sector
        self.settings = settings
        self.buckets = [[] for _ in range(SUPERLAYERS)]
        self.edges = 0

    def partners(self, superlayer, wire):
        count = 0
        if superlayer < SUPERLAYER_PAIRS:
            count += sum(is_pair(wire, hit.wire, superlayer, self.settings) for hit in self.buckets[superlayer + 1])
        if superlayer > 0:
            count += sum(is_pair(hit.wire, wire, superlayer - 1, self.settings) for hit in self.buckets[superlayer - 1])
        return count

    def hit(self, superlayer, wire):
        rng = self.rng
        return Hit(self.sector, 8 * superlayer + rng.randrange(8), wire, rng.randrange(256), rng.randrange(128))

    def add(self, hit):
        self.edges += self.partners(hit.superlayer, hit.wire)
        self.buckets[hit.superlayer].append(hit)

    def grow(self, target):
        rng = self.rng
        attempts = 0
        while self.edges < target:
            attempts += 1
            if attempts > 100000:
                raise RuntimeError("sector %d stuck at %d of %d edges" % (self.sector, self.edges, target))
            placed = [hit for bucket in self.buckets for hit in bucket]
            if placed and rng.random() < 0.85:
                anchor = rng.choice(placed)
                inner = anchor.superlayer
                if inner < SUPERLAYER_PAIRS and (inner == 0 or rng.random() < 0.5):
                    superlayer = inner + 1
                    spread = self.settings.windows[inner]
                    wire = anchor.wire + self.settings.offsets[inner] + rng.randint(-spread, spread)
                else:
                    superlayer = inner - 1
                    spread = self.settings.windows[superlayer]
                    wire = anchor.wire - self.settings.offsets[superlayer] - rng.randint(-spread, spread)
                needed = 1
            else:
                superlayer = rng.randrange(SUPERLAYERS)
                wire = rng.randrange(256)
                needed = 0
            if not 0 <= wire <= 255 or len(self.buckets[superlayer]) >= BUCKET_SLOTS:
                continue
            added = self.partners(superlayer, wire)
            if added < needed or self.edges + added > target:
                continue
            self.add(self.hit(superlayer, wire))

    def noise(self, count):
        attempts = 0
        while count:
            attempts += 1
            if attempts > 100000:
                raise RuntimeError("no room for noise hits in sector %d" % self.sector)
            superlayer = self.rng.randrange(SUPERLAYERS)
            wire = self.rng.randrange(256)
            if len(self.buckets[superlayer]) < BUCKET_SLOTS and self.partners(superlayer, wire) == 0:
                self.add(self.hit(superlayer, wire))
                count -= 1

    def hits(self):
        return [hit for bucket in self.buckets for hit in bucket]


def grown_sector(rng, sector, target, settings, noise):
    builder = SectorBuilder(rng, sector, settings)
    builder.grow(target)
    builder.noise(noise)
    assert builder.edges == target
    return builder.hits()


def clean_tracks_sector(rng, sector, settings):
    # tracks 16 wires apart with steps of at most 7 keep every hit to exactly one partner at window 8
    assert all(window == 8 for window in settings.windows) and not any(settings.offsets)
    builder = SectorBuilder(rng, sector, settings)
    for track in range(16):
        for superlayer in range(SUPERLAYERS):
            builder.add(builder.hit(superlayer, 16 * track + rng.randrange(8)))
    assert builder.edges == 16 * SUPERLAYER_PAIRS
    return builder.hits()


def chain_sector(rng, sector, settings):
    # offset 8 and window 8 pair wire 16i with wires 16i and 16i + 16 of the next superlayer: 217 edges, one component
    assert all(window == 8 for window in settings.windows) and all(offset == 8 for offset in settings.offsets)
    builder = SectorBuilder(rng, sector, settings)
    for superlayer in range(SUPERLAYERS):
        for index in range(16):
            builder.add(builder.hit(superlayer, 16 * index))
    assert builder.edges == 217
    return builder.hits()


def extreme_sector(sector):
    hits = []
    for superlayer in range(SUPERLAYERS):
        hits.append(Hit(sector, 8 * superlayer, 8 * superlayer, 0, 127))
        hits.append(Hit(sector, 8 * superlayer + 7, 255 - 8 * (SUPERLAYERS - 1 - superlayer), 255, 0))
    return hits


def event(rng, sectors, target, settings, noise=(2, 6)):
    hits = []
    for sector in sectors:
        count = target(sector) if callable(target) else target
        hits.extend(grown_sector(rng, sector, count, settings, rng.randint(*noise)))
    rng.shuffle(hits)
    return hits


# beats

def plain_beats(hits):
    beats = []
    for index in range(0, len(hits), 2):
        pair = hits[index:index + 2]
        if len(pair) == 2:
            beats.append(beat_entry(pair[0].encode() | (pair[1].encode() << 32), 0xFF, False))
        else:
            beats.append(beat_entry(pair[0].encode(), 0x0F, False))
    if not beats:
        return [beat_entry(0, 0x00, True)]
    return beats[:-1] + [beats[-1] | (1 << 72)]


def varied_beats(rng, hits):
    # no-op beats, single-hit beats in either half, partial tkeep halves and junk in the empty half
    beats = []
    index = 0
    while index < len(hits):
        junk = rng.getrandbits(32)
        choice = rng.random()
        if choice < 0.1:
            beats.append(beat_entry(rng.getrandbits(64), rng.choice([0x00, 0x07, 0x70, 0x77]), False))
            continue
        if choice < 0.25 or index + 1 == len(hits):
            hit = hits[index].encode()
            index += 1
            if rng.random() < 0.5:
                beats.append(beat_entry(hit | (junk << 32), rng.choice([0x0F, 0x3F, 0xEF, 0x1F]), False))
            else:
                beats.append(beat_entry(junk | (hit << 32), rng.choice([0xF0, 0xF3, 0xFE, 0xF1]), False))
            continue
        beats.append(beat_entry(hits[index].encode() | (hits[index + 1].encode() << 32), 0xFF, False))
        index += 2
    if not beats or rng.random() < 0.3:
        beats.append(beat_entry(rng.getrandbits(64), rng.choice([0x00, 0x70, 0x07]), False))
    return beats[:-1] + [beats[-1] | (1 << 72)]


EMPTY_EVENT = [beat_entry(0, 0x00, True)]


# thresholds

def edge_scores(events, settings, weights):
    scores = []
    for hits in events:
        scores.extend(edge.score for edge in process_event(0, hits, settings, weights).edges)
    return scores


def threshold_for_share(scores, share):
    wanted = int(share * len(scores))
    ordered = sorted(scores, reverse=True)
    threshold = ordered[max(wanted - 1, 0)]
    while sum(score >= threshold for score in scores) > wanted:
        threshold += 1
    return threshold


def lift_scores(rng, hits, sector, settings, weights, threshold):
    # redraw layer, time and charge of the sector's hits until every edge of the sector is accepted
    hits = list(hits)
    for _ in range(60):
        result = process_event(0, hits, settings, weights)
        buckets = result.buckets[sector]
        rejected = [edge for edge in result.edges if edge.sector == sector and not edge.accepted]
        if not rejected:
            return hits
        nodes = {edge.node_a for edge in rejected} | {edge.node_b for edge in rejected}
        for node in sorted(nodes):
            target = buckets[node >> 4][node & 15]
            index = hits.index(target)
            best = None
            for _ in range(40):
                trial = Hit(sector, 8 * target.superlayer + rng.randrange(8), target.wire, rng.randrange(256),
                            rng.randrange(128))
                margin = node_margin(hits, index, trial, sector, settings, weights, threshold)
                if best is None or margin > best[0]:
                    best = (margin, trial)
            hits[index] = best[1]
    raise RuntimeError("could not lift every edge of sector %d above the threshold" % sector)


def node_margin(hits, index, trial, sector, settings, weights, threshold):
    hits = hits[:index] + [trial] + hits[index + 1:]
    superlayer = trial.superlayer
    scores = []
    for other in hits:
        if other.sector != sector:
            continue
        if other.superlayer == superlayer + 1 and is_pair(trial.wire, other.wire, superlayer, settings):
            scores.append(classify(weights, features(trial, other, superlayer, settings.offsets[superlayer])).value)
        if other.superlayer == superlayer - 1 and is_pair(other.wire, trial.wire, superlayer - 1, settings):
            scores.append(classify(weights, features(other, trial, superlayer - 1,
                                                     settings.offsets[superlayer - 1])).value)
    below = sum(score < threshold for score in scores)
    return (-below, min(scores) - threshold if scores else 0)


# cases

class Case:
    def __init__(self, name, weights, base):
        self.name = name
        self.weights = weights
        self.base = base
        self.core = TrackFinder()
        self.files = {}
        self.rate_events = 0
        self.rate_edges = 0
        self.extra = [0] * (INFO_WORDS - 11)
        self.phase_events = {phase: 0 for phase in PHASES}
        self.totals = dict(edges=0, events=0, accepted=0, candidates=0, dropped=0, entries=0)
        self.results = []
        self.core_reset()

    def core_reset(self, beats=EMPTY_EVENT):
        self.core.reset()
        for entry in beats:
            self.core.offer_beat(entry & ((1 << 64) - 1), (entry >> 64) & 0xFF, bool(entry >> 72))

    def entries(self, kind, phase):
        return self.files.setdefault("%s_%s" % (kind, phase), [])

    def frames(self, phase, frames):
        self.entries("frames", phase).extend(frames)
        self.entries("replies", phase).extend(self.core.frame(frame) for frame in frames)

    def beats(self, phase, events, style=None, rng=None):
        results_before = len(self.core.results)
        for hits in events:
            beats = EMPTY_EVENT if hits is None else (varied_beats(rng, hits) if style else plain_beats(hits))
            self.entries("beats", phase).extend(beats)
            for entry in beats:
                self.core.offer_beat(entry & ((1 << 64) - 1), (entry >> 64) & 0xFF, bool(entry >> 72))
        return self.core.results[results_before:]

    def tracks(self, phase):
        entries = self.core.take_entries()
        self.entries("tracks", phase).extend(entries)
        self.count(entries, phase)

    def count(self, entries, phase, total=True):
        ends = sum(entry >> 64 for entry in entries)
        self.phase_events[phase] += ends
        if total:
            self.totals["entries"] += len(entries)
            self.totals["events"] += ends

    def counts(self, phase, addresses):
        self.entries("counts", phase).extend((address << 32) | self.core.read(address) for address in addresses)

    def tally(self, results):
        for result in results:
            self.results.append(result)
            self.totals["edges"] += len(result.edges)
            self.totals["accepted"] += result.accepted
            self.totals["candidates"] += result.candidates
            self.totals["dropped"] += result.dropped

    def write(self):
        folder = os.path.join(CASES, self.name)
        os.makedirs(folder, exist_ok=True)
        for name in os.listdir(folder):
            if name.endswith(".hex"):
                os.remove(os.path.join(folder, name))
        for phase in PHASES:
            if not any(key.endswith("_" + phase) for key in self.files):
                continue
            for kind in ("frames", "replies", "beats", "tracks", "counts"):
                name = "%s_%s" % (kind, phase)
                with open(os.path.join(folder, name + ".hex"), "w") as handle:
                    handle.write(format_entries(kind, self.files.get(name, [])))
        totals = self.totals
        info = [totals["edges"], totals["events"], self.rate_events, self.rate_edges, totals["accepted"],
                totals["candidates"], totals["dropped"], totals["entries"]]
        info += [self.phase_events[phase] for phase in PHASES] + self.extra
        with open(os.path.join(folder, "info.hex"), "w") as handle:
            handle.write(format_entries("info", info))


def start_run(case, phase, settings, load=True, threshold_upper=0):
    frames = weight_load(case.weights, case.base) if load else []
    frames += settings_frames(settings, case.base, threshold_upper)
    frames.append(START)
    case.frames(phase, frames)


def simple_case(name, weights, base, settings, events, rate_events=0, style=None, rng=None):
    case = Case(name, weights, base)
    start_run(case, "a", settings)
    results = case.beats("a", events, style, rng)
    case.tally(results)
    case.tracks("a")
    case.counts("a", ALL_READS)
    case.rate_events = rate_events
    case.rate_edges = sum(len(result.edges) for result in results[:rate_events])
    return case, results


def full_load_events(rng, settings, count, sectors=range(SECTORS), clean_at=None):
    events = []
    for index in range(count):
        if index == clean_at:
            hits = []
            for sector in sectors:
                hits.extend(clean_tracks_sector(rng, sector, settings))
            rng.shuffle(hits)
            events.append(hits)
        else:
            events.append(event(rng, sectors, rng.randint(24, 30), settings))
    return events


def case_full_load(weights):
    rng = random.Random(101)
    settings = Settings(threshold=0, min_hits=3)
    events = full_load_events(rng, settings, 13, clean_at=6)
    settings.threshold = threshold_for_share(edge_scores(events, settings, weights), 0.45)
    case, _ = simple_case("full_load", weights, 0, settings, events, rate_events=len(events))
    return case


def case_two_sectors(weights):
    rng = random.Random(102)
    settings = Settings(threshold=0, min_hits=3)
    events = full_load_events(rng, settings, 13, sectors=(0, 1), clean_at=6)
    settings.threshold = threshold_for_share(edge_scores(events, settings, weights), 0.45)
    case, _ = simple_case("two_sectors", weights, 0, settings, events, rate_events=len(events))
    return case


def case_spread(weights):
    rng = random.Random(103)
    settings = Settings([10, 9, 10, 8, 10, 9, 10], [-3, 2, 0, 1, -1, 3, 0], 0, 2)
    events = [event(rng, range(SECTORS), lambda sector: rng.randint(20, 40), settings) for _ in range(10)]
    settings.threshold = threshold_for_share(edge_scores(events, settings, weights), 0.45)
    case = Case("spread", weights, 100)
    start_run(case, "a", settings, threshold_upper=0xFFFF_0000 if settings.threshold < 0 else 0)
    results = case.beats("a", events)
    case.tally(results)
    case.tracks("a")
    case.counts("a", ALL_READS)
    case.rate_events = len(events)
    case.rate_edges = sum(len(result.edges) for result in results)
    return case


def case_idle(weights):
    case = Case("idle", weights, 0)
    start_run(case, "a", Settings(threshold=0, min_hits=3))
    case.counts("a", ALL_READS)
    reads = []
    for index in range(240):
        reads.append(read_frame(STATUS_READS[index % len(STATUS_READS)] if index % 8 == 7 else RUN_CONTROL))
    case.frames("b", reads)
    case.counts("b", ALL_READS)
    return case


def reset_reads():
    return [read_frame(address) for address in [RUN_CONTROL, EVENT_COUNT, EDGE_COUNT, THRESHOLD, MIN_HITS,
                                                WEIGHT_BASE, WINDOW_0, WINDOW_0 + 6, WEIGHT_DATA_0,
                                                WEIGHT_DATA_0 + 5]]


def case_core_reset(weights):
    rng = random.Random(104)
    base = 40
    first = Settings(threshold=0, min_hits=3)
    second = Settings([6, 7, 8, 9, 8, 7, 6], [1, 0, -1, 2, 0, -2, 1], 0, 4)
    third = Settings(threshold=0, min_hits=0)
    events_a = [event(rng, range(SECTORS), rng.randint(24, 30), first) for _ in range(8)]
    events_b = [event(rng, range(SECTORS), rng.randint(20, 30), second) for _ in range(6)]
    events_c = [event(rng, range(SECTORS), 24, third), None, event(rng, range(SECTORS), 26, third)]
    first.threshold = threshold_for_share(edge_scores(events_a, first, weights), 0.45)
    second.threshold = threshold_for_share(edge_scores(events_b, second, weights), 0.4)
    third.threshold = threshold_for_share(edge_scores([e for e in events_c if e], third, weights), 0.5)

    case = Case("core_reset", weights, base)
    start_run(case, "a", first)
    case.tally(case.beats("a", events_a))
    case.tracks("a")

    # the first reset falls a few beats into event 4 while the link goes on sending it; the model discards the
    # rest of that event, wherever the bench's timing puts the cut
    beats_a = case.files["beats_a"]
    ends = [index for index, entry in enumerate(beats_a) if entry >> 72]
    cut = ends[3] + 9
    assert ends[4] - cut >= 48
    case.extra[1] = cut
    case.core_reset(beats_a[cut:ends[4] + 1])
    case.frames("b", reset_reads())
    start_run(case, "b", second, load=False)
    case.tally(case.beats("b", events_b))
    case.tracks("b")
    case.counts("b", ALL_READS)

    case.core_reset()
    case.frames("c", reset_reads())
    start_run(case, "c", third, load=False)
    case.tally(case.beats("c", events_c))
    case.tracks("c")
    case.counts("c", ALL_READS)
    return case


def case_both_resets(weights):
    rng = random.Random(105)
    base = 64
    first = Settings([8, 8, 9, 9, 8, 8, 7], [0, 1, 0, -1, 0, 1, 0], 0, 3)
    second = Settings(threshold=0, min_hits=2)
    events_a = [event(rng, range(SECTORS), rng.randint(24, 30), first) for _ in range(8)]
    events_b = [event(rng, range(SECTORS), rng.randint(22, 28), second) for _ in range(5)]
    events_b.insert(2, None)
    first.threshold = threshold_for_share(edge_scores(events_a, first, weights), 0.45)
    second.threshold = threshold_for_share(edge_scores([e for e in events_b if e], second, weights), 0.45)

    case = Case("both_resets", weights, base)
    start_run(case, "a", first)
    case.tally(case.beats("a", events_a))
    case.tracks("a")

    case.core_reset()
    case.frames("b", reset_reads())
    start_run(case, "b", second, load=False)
    case.tally(case.beats("b", events_b))
    case.tracks("b")
    case.counts("b", ALL_READS)
    return case


def case_port_reset(weights):
    rng = random.Random(111)
    settings = Settings(threshold=0, min_hits=3)
    events = [event(rng, range(SECTORS), 24, settings) for _ in range(3)]
    settings.threshold = threshold_for_share(edge_scores(events[1:], settings, weights), 0.45)

    # a core reset cuts the event of phase a after a few beats, so the model never takes them
    case = Case("port_reset", weights, 0)
    start_run(case, "a", settings)
    case.entries("beats", "a").extend(plain_beats(events[0]))

    case.core_reset()
    start_run(case, "b", settings, load=False)
    case.tally(case.beats("b", events[1:2]))
    case.tracks("b")

    case.core_reset()
    start_run(case, "c", settings, load=False)
    case.tally(case.beats("c", events[2:]))
    case.tracks("c")
    case.counts("c", ALL_READS)
    return case


def score_gap(scores, share):
    # widest run of unused threshold values near the wanted share; every value in it gives the same decisions
    ordered = sorted(set(scores))
    best = None
    for low, high in zip(ordered, ordered[1:]):
        share_here = sum(score >= high for score in scores) / len(scores)
        if not share - 0.08 <= share_here <= 0.5:
            continue
        if best is None or high - low > best[1] - best[0]:
            best = (low, high)
    assert best and best[1] - best[0] >= 3
    return best[0] + 1, best[1]


def case_ring_reset(weights):
    rng = random.Random(106)
    settings = Settings(threshold=0, min_hits=3)
    events = [event(rng, range(SECTORS), rng.randint(24, 30), settings) for _ in range(10)]
    low, high = score_gap(edge_scores(events, settings, weights), 0.45)
    span = high - low + 1
    values = [low + (3 * index) % span for index in range(9)]
    settings.threshold = values[0]
    reference = None
    for value in values:
        trial = Settings(settings.windows, settings.offsets, value, settings.min_hits)
        words = [process_event(number, hits, trial, weights).words for number, hits in enumerate(events)]
        assert reference is None or words == reference
        reference = words

    case = Case("ring_reset", weights, 0)
    start_run(case, "a", settings)
    case.tally(case.beats("a", events))
    case.tracks("a")
    case.counts("a", STATUS_READS)
    frames = []
    for value in values[1:]:
        frames += [write_frame(THRESHOLD, value & 0xFFFF), read_frame(THRESHOLD)]
    case.frames("b", frames)
    case.counts("b", ALL_READS)
    return case


def case_refused(weights):
    rng = random.Random(107)
    base = 8
    settings = Settings([8, 8, 8, 8, 8, 8, 8], [0, 0, 1, 0, -1, 0, 0], 0, 1)
    run_one = [event(rng, range(SECTORS), rng.randint(22, 28), settings) for _ in range(10)]
    run_two = [event(rng, range(SECTORS), rng.randint(22, 28), settings) for _ in range(5)]
    scores = edge_scores(run_one, settings, weights)
    settings.threshold = threshold_for_share(scores, 0.45)
    later = settings.copy()
    later.threshold = threshold_for_share(scores, 0.25)
    arrived_before_b = 2
    last = len(run_one) - 1

    tracks_a = event_entries(run_one, settings, weights)
    tracks_b = event_entries(run_one, later, weights)

    case = Case("refused", weights, base)
    start_run(case, "a", settings)
    case.beats("a", run_one[:arrived_before_b])
    first_entries = case.core.take_entries()

    changed = case.weights.rows()[3] ^ 0x5A5A
    refused = [write_frame(WEIGHT_DATA_0, changed & 0xFFFF_FFFF), write_frame(WEIGHT_WRITE, base + 3),
               write_frame(WEIGHT_BASE, base + 100), START]
    case.frames("b", refused + [write_frame(THRESHOLD, later.threshold & 0xFFFF)])
    assert all(not (reply >> 55) & 1 for reply in case.files["replies_b"][:4])

    case.beats("a", run_one[arrived_before_b:last])
    final = plain_beats(run_one[last])
    case.entries("beats", "a").extend(final)
    case.core.offer_beat(final[0] & ((1 << 64) - 1), (final[0] >> 64) & 0xFF, bool(final[0] >> 72))
    case.core.write(RUN_CONTROL, 0x2)
    assert case.core.stop_pending and case.core.run_active
    for entry in final[1:]:
        case.core.offer_beat(entry & ((1 << 64) - 1), (entry >> 64) & 0xFF, bool(entry >> 72))
    case.beats("c", run_two)
    assert not case.core.run_active and len(case.core.results) == len(run_one)
    timeline = first_entries + case.core.take_entries()
    assert check_either(timeline, tracks_a, tracks_b)

    case.entries("tracks", "a").extend(tracks_a)
    case.entries("tracks", "b").extend(tracks_b)
    case.count(tracks_a, "a")
    case.count(tracks_b, "b", total=False)
    case.tally(process_event(number, hits, settings, weights) for number, hits in enumerate(run_one))
    case.counts("b", [RUN_CONTROL, EVENT_COUNT, EDGE_COUNT, DROPPED_HITS, THRESHOLD, WEIGHT_BASE]
                + [WEIGHT_DATA_0 + word for word in range(6)])

    # second run: one row of the set rewritten, then the held beats go first
    rows = case.weights.rows()
    rows[5] ^= int.from_bytes(bytes(rng.randrange(256) for _ in range(16)), "little")
    case.weights = WeightSet.from_rows(rows)
    frames = [write_frame(WEIGHT_DATA_0 + word, (rows[5] >> (32 * word)) & 0xFFFF_FFFF) for word in range(6)]
    frames += [write_frame(WEIGHT_WRITE, base + 5), START]
    results_before = len(case.core.results)
    case.frames("c", frames)
    case.tally(case.core.results[results_before:])
    case.tracks("c")
    case.core.write(RUN_CONTROL, 0x2)
    assert not case.core.run_active
    case.counts("c", ALL_READS)
    case.extra[0] = arrived_before_b
    return case


def event_entries(events, settings, weights):
    entries = []
    for number, hits in enumerate(events):
        words = process_event(number, hits, settings, weights).words
        entries += [(int(index == len(words) - 1) << 64) | word for index, word in enumerate(words)]
    return entries


def check_either(timeline, tracks_a, tracks_b):
    def split(entries):
        events, current = [], []
        for entry in entries:
            current.append(entry)
            if entry >> 64:
                events.append(current)
                current = []
        return events

    switched = False
    for got, first, second in zip(split(timeline), split(tracks_a), split(tracks_b)):
        if got == first and not switched:
            continue
        if got == second:
            switched = True
            continue
        return False
    return switched


def case_backpressure(weights):
    rng = random.Random(108)
    settings = Settings([8, 6, 8, 200, 8, 10, 8], [0, -2, 0, 100, 0, -5, 3], 0, 2)
    events = []
    for index in range(10):
        if index in (3, 7):
            events.append(None)
        else:
            events.append(event(rng, range(SECTORS), lambda sector: rng.randint(16, 30), settings, noise=(0, 4)))
    settings.threshold = threshold_for_share(edge_scores([e for e in events if e], settings, weights), 0.45)
    case, _ = simple_case("backpressure", weights, 17, settings, events, style="varied", rng=rng)
    return case


def case_burst(weights):
    rng = random.Random(109)
    settings = Settings(threshold=0, min_hits=3)

    def one_sector(sector):
        hits = []
        for superlayer in range(SUPERLAYERS):
            hits += [Hit(sector, 8 * superlayer + rng.randrange(8), rng.randrange(256), rng.randrange(256),
                         rng.randrange(128)) for _ in range(BUCKET_SLOTS)]
        rng.shuffle(hits)
        return hits

    overflow = event(rng, range(SECTORS), 20, settings)
    for sector, superlayer, extra in ((2, 3, 6), (5, 0, 3), (5, 7, 1), (7, 4, 20)):
        overflow += [Hit(sector, 8 * superlayer + rng.randrange(8), rng.randrange(256), rng.randrange(256),
                         rng.randrange(128)) for _ in range(BUCKET_SLOTS + extra)]
    rng.shuffle(overflow)
    full = [event(rng, range(SECTORS), rng.randint(20, 28), settings) for _ in range(2)]
    events = [one_sector(0), one_sector(7), overflow, None, full[0], None, None, full[1], None]
    settings.threshold = threshold_for_share(edge_scores([e for e in events if e], settings, weights), 0.45)

    # no pairs in the last event: sector 7 searches alone with no send open, so only its engine keeps the settings
    # bus turning
    quiet = []
    for superlayer in range(SUPERLAYERS):
        first = 0 if superlayer % 2 == 0 else 128
        quiet += [Hit(7, 8 * superlayer + rng.randrange(8), first + 4 * index, rng.randrange(256), rng.randrange(128))
                  for index in range(BUCKET_SLOTS)]
    rng.shuffle(quiet)

    # sector 5 closes a long event on an entry with both hits a matched, whose second send reads the bank again;
    # the event after next waits at the port for that bank, so the bank must stay held until that read is done
    chained = []
    for superlayer in range(6):
        chained += [Hit(5, 8 * superlayer + rng.randrange(8), 16 * index, rng.randrange(256), rng.randrange(128))
                    for index in range(12)]
    closing = [Hit(5, 48 + rng.randrange(8), 230, rng.randrange(256), rng.randrange(128)) for _ in range(2)]
    closing.append(Hit(5, 56 + rng.randrange(8), 230, rng.randrange(256), rng.randrange(128)))
    refill = [Hit(5, 48 + rng.randrange(8), 20 + 4 * index, rng.randrange(256), rng.randrange(128))
              for index in range(4)]
    events += [chained + closing, None, refill, quiet]

    case, results = simple_case("burst", weights, 0, settings, events)
    assert results[2].dropped > 0
    return case


def case_saturation():
    rng = random.Random(110)
    weights = extreme_weights()
    settings = Settings([8] * 7, [8] * 7, 0, 5)
    target = 28
    share = 0.85 - 1.6 / target - 0.015
    measured = [event(rng, range(SECTORS), target, settings) for _ in range(8)]
    settings.threshold = threshold_for_share(edge_scores(measured, settings, weights), share)

    chain = []
    for sector in range(SECTORS):
        if sector == 5:
            chain += chain_sector(rng, sector, settings)
        else:
            chain += grown_sector(rng, sector, target, settings, 3)
    rng.shuffle(chain)
    chain = lift_scores(rng, chain, 5, settings, weights, settings.threshold)
    extremes = event(rng, [sector for sector in range(SECTORS) if sector != 3], 20, settings) + extreme_sector(3)
    rng.shuffle(extremes)
    events = measured + [chain, extremes]
    case, results = simple_case("saturation", weights, 236, settings, events, rate_events=len(measured))
    component = [word for word in results[len(measured)].words if (word >> 44) & 7 == 5]
    assert len(component) == 1 and (component[0] >> 29) & 0xFF == 128
    return case


def main():
    weights = normal_weights()
    builders = [
        ("full_load", lambda: case_full_load(weights)),
        ("spread", lambda: case_spread(weights)),
        ("idle", lambda: case_idle(weights)),
        ("two_sectors", lambda: case_two_sectors(weights)),
        ("core_reset", lambda: case_core_reset(weights)),
        ("ring_reset", lambda: case_ring_reset(weights)),
        ("both_resets", lambda: case_both_resets(weights)),
        ("port_reset", lambda: case_port_reset(weights)),
        ("refused", lambda: case_refused(weights)),
        ("backpressure", lambda: case_backpressure(weights)),
        ("burst", lambda: case_burst(weights)),
        ("saturation", case_saturation),
    ]
    verbose = "--verbose" in sys.argv
    selected = [name for name in sys.argv[1:] if name != "--verbose"] or [name for name, _ in builders]
    for name, build in builders:
        if name not in selected:
            continue
        case = build()
        case.write()
        totals = case.totals
        share = totals["accepted"] / totals["edges"] if totals["edges"] else 0.0
        frames = sum(len(entries) for key, entries in case.files.items() if key.startswith("frames"))
        beats = sum(len(entries) for key, entries in case.files.items() if key.startswith("beats"))
        print("%-13s events %3d  edges %5d  accepted %.3f  entries %4d  frames %4d  beats %5d  dropped %3d"
              % (name, totals["events"], totals["edges"], share, totals["entries"], frames, beats, totals["dropped"]))
        if verbose:
            for result in case.results:
                counts = result.edge_counts()
                accepted = result.accepted / len(result.edges) if result.edges else 0.0
                print("    event %2d  edges %s  accepted %.2f  words %d  dropped %d  threshold %d  min_hits %d"
                      % (result.number, " ".join("%3d" % count for count in counts), accepted, len(result.words),
                         result.dropped, result.settings.threshold, result.settings.min_hits))
    return 0


if __name__ == "__main__":
    sys.exit(main())
