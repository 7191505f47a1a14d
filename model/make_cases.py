#!/usr/bin/env python3
# Test case generator

import argparse
import copy
import itertools
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import csc_model as model
from csc_model import LAYERS, SAMPLES, KEY_LAYER, Event, Settings

# Lane flags, as the testbench reads them
FLAG_RESET_SMP = 0x1
FLAG_DROP = 0x2
FLAG_FORCE = 0x4
FLAG_ALIGN = 0x8
FLAG_PROMPT = 0x10
FLAG_STREAM = 0x20
ALIGN_SHIFT = 8
PHASE_CLASSES = 16
STREAM_POOL = 16
WORKLOAD_EVENTS = 40

# A FLAG_RESET_SMP case with this field set has rst_smp_n fall that many hundredths of a clk_smp cycle after its start
RESET_DELAY_SHIFT = 16
FLAG_SWEEP = 0x80

# Cases of the reset_core sweeps, whose timing the bench holds
CORE_FLUSH_ROUNDS = 6
CORE_PULSE_ROUNDS = 36

EVENT_FIELDS = 8
NO_EXPECT = 0xFFFFFFFF
PULSE_SHAPE = (0.05, 0.35, 0.8, 1.0, 0.85, 0.6, 0.35, 0.15)


class Case:
    def __init__(self, event, settings_index, gap, cycles, flags, note):
        self.event = event
        self.settings_index = settings_index
        self.gap = gap
        self.cycles = cycles
        self.flags = flags
        self.note = note
        self.result = None


class Run:
    def __init__(self, name, strips, seed):
        self.name = name
        self.strips = strips
        self.rng = random.Random(seed)
        self.settings = [Settings(strips)]
        self.cases = []
        self.triggers = set()

    def add_settings(self, settings):
        self.settings.append(settings)
        return len(self.settings) - 1

    def new_event(self):
        while True:
            trigger = self.rng.randrange(1 << 24)
            if trigger not in self.triggers:
                self.triggers.add(trigger)
                return Event(self.strips, trigger, self.rng.randrange(1 << 12))

    def add(self, event, settings_index, gap=0, cycles=None, flags=0, note=""):
        whole = self.strips * SAMPLES
        cycles = whole if cycles is None else cycles
        event.cut = cycles < whole
        self.cases.append(Case(event, settings_index, gap, cycles, flags, note))
        return len(self.cases) - 1


# Event construction

def baseline(run, event, settings, noise=2):
    for layer in range(LAYERS):
        for strip in range(run.strips):
            pedestal = settings.pedestals[layer][strip]
            for time in range(SAMPLES):
                value = pedestal + run.rng.randint(-noise, noise)
                event.samples[layer][strip][time] = min(max(value, 0), 4095)


def add_pulse(run, event, layer, half_strip, amplitude, width=0.7):
    centre = half_strip / 2
    for strip in range(run.strips):
        weight = math.exp(-((strip - centre) ** 2) / (2 * width * width))
        if weight < 0.01:
            continue
        for time in range(SAMPLES):
            value = event.samples[layer][strip][time] + round(amplitude * weight * PULSE_SHAPE[time])
            event.samples[layer][strip][time] = min(value, 4095)


def add_track(run, event, key_half_strip, slope, layers, amplitude):
    for layer in layers:
        position = key_half_strip + slope * (layer - KEY_LAYER)
        if 0 <= position < 2 * run.strips:
            add_pulse(run, event, layer, position, amplitude * run.rng.uniform(0.8, 1.2))


def set_charge(event, settings, layer, strip, charge):
    """Set the samples of one strip so that its charge is exactly the given value."""
    pedestal = settings.pedestals[layer][strip]
    values = [pedestal] * SAMPLES
    remaining = charge
    for time in range(SAMPLES):
        if remaining > 0:
            step = min(remaining, 4095 - pedestal)
        else:
            step = max(remaining, -pedestal)
        values[time] = pedestal + step
        remaining -= step
    if remaining:
        raise ValueError(f"charge {charge} does not fit pedestal {pedestal}")
    event.samples[layer][strip] = values


def place_cluster(event, settings, layer, half_strip, charge):
    """A cluster whose centroid is exactly the given half-strip: one strip if it is even, two equal strips if odd."""
    strip = half_strip // 2
    set_charge(event, settings, layer, strip, charge)
    if half_strip % 2:
        set_charge(event, settings, layer, strip + 1, charge)


def random_pedestals(run, settings, layers=range(LAYERS), low=60, high=300):
    for layer in layers:
        settings.pedestals[layer] = [run.rng.randint(low, high) for _ in range(run.strips)]


def tracks_event(run, settings_index, tracks, wanted_segments=None, tries=50):
    """An event with one pulse per layer along each track, redrawn until it gives the wanted segments."""
    settings = run.settings[settings_index]
    for _ in range(tries):
        event = run.new_event()
        baseline(run, event, settings)
        for key_half_strip, slope, layers, amplitude in tracks:
            add_track(run, event, key_half_strip, slope, layers, amplitude)
        result = model.event_words(settings, event)
        if wanted_segments is None or len(result.segments) == wanted_segments:
            return event
        run.triggers.discard(event.trigger)
    raise RuntimeError(f"{run.name}: no draw gave {wanted_segments} segments")


def random_tracks(run, count, slopes=model.SLOPE_RESET):
    """Key half-strips spread over the layer, each with a road slope and one or no missing layer."""
    span = 2 * run.strips
    margin = 8
    while True:
        keys = sorted(run.rng.randrange(margin, span - margin) for _ in range(count))
        if all(b - a >= 18 for a, b in zip(keys, keys[1:])):
            break
    tracks = []
    for key in keys:
        layers = list(range(LAYERS))
        if run.rng.random() < 0.4:
            layers.remove(run.rng.choice([0, 1, 3, 4, 5]))
        tracks.append((key, run.rng.choice(slopes), layers, run.rng.uniform(250, 700)))
    return tracks


def random_event(run, settings_index, segments):
    return tracks_event(run, settings_index, random_tracks(run, segments), segments)


def probe_event(run, settings_index, probes, key_charge=900):
    """An event that shows the exact half-strip of every maximum that the probes make.

    Each probe is (layer, first strip, charges). Every maximum on a layer other than the key layer gets a key
    cluster, placed so that exactly one road passes through it. With WINDOW 0 and MIN_LAYERS 1 each maximum then
    appears as one segment, whose road and hit layers change if its half-strip moves or it goes missing. A maximum
    on the key layer is a segment of its own.
    """
    settings = run.settings[settings_index]
    event = run.new_event()
    baseline(run, event, settings, noise=0)
    for layer, first, charges in probes:
        for offset, charge in enumerate(charges):
            set_charge(event, settings, layer, first + offset, charge)

    # Find each probe's maxima as the model sees them
    expected = []
    maxima = []
    for index, (layer, first, charges) in enumerate(probes):
        found, _ = model.find_clusters(model.strip_charges(settings, event, layer), settings.thresholds[layer])
        for half_strip in [h for h in found if first <= h // 2 < first + len(charges)]:
            if layer == KEY_LAYER:
                expected.append((half_strip, layer))
            else:
                maxima.append((index, layer, half_strip))

    # Choose a road for each maximum so that the key clusters stay out of each other's centroid sums
    occupied = set()
    for layer, first, charges in probes:
        if layer == KEY_LAYER:
            occupied.update(range(first, first + len(charges)))
    roads = len(settings.slopes)
    for choice in itertools.product(range(roads), repeat=len(maxima)):
        keys = [half_strip - settings.slopes[(index + step) % roads] * (layer - KEY_LAYER)
                for step, (index, layer, half_strip) in zip(choice, maxima)]
        used = set(occupied)
        for key in keys:
            near = set(range(key // 2 - 2, key // 2 + 3 + key % 2))
            if not 0 <= key < 2 * run.strips - 2 or near & used:
                break
            used.update(range(key // 2, key // 2 + 1 + key % 2))
        else:
            break
    else:
        raise RuntimeError(f"{run.name}: no room on the key layer for the probes {probes}")
    for key, (_, layer, _) in zip(keys, maxima):
        place_cluster(event, settings, KEY_LAYER, key, key_charge)
        expected.append((key, layer))

    # Check that every maximum came out as its own segment
    result = model.event_words(settings, event)
    shown = sorted((segment.key_half_strip, segment.hit_layers) for segment in result.segments)
    wanted = sorted((key, (1 << KEY_LAYER) | (1 << layer)) for key, layer in expected)
    if len(expected) > model.CLUSTERS or shown != wanted:
        raise RuntimeError(f"{run.name}: probes {probes} give segments {shown}, not {wanted}")
    return event


def boundary_charges(run, centre, below):
    """Five charges, rising to a maximum and falling, whose centroid lies exactly on a rounding boundary of n, or
    one count below it."""
    while True:
        far_left = run.rng.randint(0, centre // 2)
        left = run.rng.randint(far_left, centre - 1)
        far_right = run.rng.randint(0, centre // 2)
        for right in run.rng.sample(range(far_right, centre + 1), centre + 1 - far_right):
            total = far_left + left + centre + right + far_right
            moment = -2 * far_left - left + right + 2 * far_right
            if (4 * moment + total + int(below)) % (2 * total) == 0:
                return [far_left, left, centre, right, far_right]


# Runs

def run_workload(strips):
    run = Run("workload", strips, 101)
    settings = Settings(strips)
    random_pedestals(run, settings)
    block = run.add_settings(settings)

    # Keep only two-segment events of the largest size, five whole strips a layer for each segment, so that every
    # event of the stream needs the same packer and link time and its latency can be compared along the stream
    largest = 2 + 2 + 2 * LAYERS * (1 + 3 * 5) + 1
    for index in range(WORKLOAD_EVENTS):
        while True:
            event = random_event(run, block, 2)
            if len(model.event_words(settings, event).words) == largest:
                break
            run.triggers.discard(event.trigger)
        run.add(event, block, gap=16 if index == 0 else 0, note=f"two segments, {largest} words")
    return run


def run_reset_smp(strips):
    run = Run("reset_smp", strips, 202)
    settings = Settings(strips)
    random_pedestals(run, settings)
    block = run.add_settings(settings)
    whole = strips * SAMPLES
    run.add(random_event(run, block, 2), block, gap=16)
    run.add(random_event(run, block, 1), block)
    run.add(random_event(run, block, 2), block, cycles=whole // 3, flags=FLAG_RESET_SMP, note="rst_smp_n in time sample 2")
    run.add(random_event(run, block, 1), block, flags=FLAG_PROMPT, note="start in the first cycle after ttc_busy falls")
    run.add(random_event(run, block, 2), block)
    run.add(random_event(run, block, 1), block, cycles=whole - 3, flags=FLAG_RESET_SMP, note="rst_smp_n in the last time sample")
    run.add(random_event(run, block, 2), block, gap=40, note="samples after reset ignored")
    run.add(random_event(run, block, 1), block)

    # Starts with rst_smp_n close behind the last one: alone from idle lanes, cutting an event in progress, and
    # three one cycle apart
    def quiet_case(cycles, flags, note=""):
        event = run.new_event()
        baseline(run, event, settings)
        run.add(event, block, cycles=cycles, flags=flags, note=note)

    def reset_after(delay):
        return FLAG_RESET_SMP | (round(delay * 100) << RESET_DELAY_SHIFT)

    group = 0
    for delay in (0.1, 0.25, 0.4, 0.55, 0.7, 0.85, 1.15, 1.3, 1.45, 1.6, 1.7, 2.4):
        quiet_case(1, reset_after(delay) | FLAG_ALIGN | ((group * 5 % PHASE_CLASSES) << ALIGN_SHIFT),
                   f"start alone, rst_smp_n {delay} cycles after it")
        group += 1
    for delay in (0.1, 0.35, 0.6, 0.85, 1.15, 1.45, 1.7):
        quiet_case(whole // 2, FLAG_ALIGN | ((group * 5 % PHASE_CLASSES) << ALIGN_SHIFT), "cut by the next start")
        quiet_case(1, reset_after(delay) | FLAG_FORCE, f"start in mid-event, rst_smp_n {delay} cycles after it")
        group += 1
    for delay in (0.1, 0.6, 1.15, 1.7, 2.25, 2.75, 3.25):
        quiet_case(1, FLAG_ALIGN | ((group * 5 % PHASE_CLASSES) << ALIGN_SHIFT), "first of three starts")
        quiet_case(1, FLAG_FORCE)
        quiet_case(1, reset_after(delay) | FLAG_FORCE, f"third start, rst_smp_n {delay} cycles after it")
        group += 1
    return run


def reset_core_cases(strips):
    run = Run("reset_core", strips, 303)
    settings = Settings(strips)
    random_pedestals(run, settings)
    block = run.add_settings(settings)

    # Cases 0 to 3 come before rst_core_n, 4 and 5 after it with reset settings, 6 and 7 after a rewrite
    for index in range(4):
        run.add(random_event(run, block, 2), block, gap=16 if index == 0 else 0)
    run.add(random_event(run, 0, 1), 0, flags=FLAG_PROMPT, note="start in the first cycle after ttc_busy falls")
    run.add(random_event(run, 0, 2), 0)
    run.add(random_event(run, block, 2), block, gap=8, note="settings written again")
    run.add(random_event(run, block, 1), block)
    return run


def run_reset_core(strips):
    run = reset_core_cases(strips)

    # An event held on the link by its trailer with the next one behind it, in each flush round
    for index in range(CORE_FLUSH_ROUNDS):
        run.add(random_event(run, 0, 1), 0, flags=FLAG_SWEEP, note="trailer held on the link at rst_core_n")
        run.add(random_event(run, 0, 1), 0, flags=FLAG_SWEEP, note="behind it in the output FIFO, lost")

    # An event hit by a short rst_core_n, then one that must come out whole, in each pulse round
    for index in range(CORE_PULSE_ROUNDS):
        run.add(random_event(run, 0, 2), 0, flags=FLAG_SWEEP, note="rst_core_n pulse during it")
        run.add(random_event(run, 0, 1 + index % 2), 0, flags=FLAG_SWEEP, note="after the pulse")
    return run


def run_reset_link(strips):
    run = Run("reset_link", strips, 404)
    settings = Settings(strips)
    random_pedestals(run, settings)
    block = run.add_settings(settings)

    # Cases 0 to 3 wait behind link_ready low, 4 to 9 flow
    for index in range(4):
        flags = FLAG_FORCE if index == 3 else 0
        run.add(random_event(run, block, 1), block, gap=16 if index == 0 else 0, flags=flags, note="held in the output FIFO")
    for index in range(6):
        run.add(random_event(run, block, 1 + index % 2), block, gap=8 if index == 0 else 0)
    return run


def run_reset_ring(strips):
    run = Run("reset_ring", strips, 505)
    settings = Settings(strips)
    random_pedestals(run, settings)
    settings.slopes = [-3, -1, 0, 1, 3]
    block = run.add_settings(settings)
    for index in range(4):
        run.add(random_event(run, block, 1 + index % 2), block, gap=16 if index == 0 else 0)
    return run


def run_lanes(strips):
    run = Run("lanes", strips, 606)
    settings = Settings(strips)
    random_pedestals(run, settings, low=150, high=400)
    block = run.add_settings(settings)
    whole = strips * SAMPLES

    # Fill all four slots first, so that the faulty events below reuse slots that hold older samples
    run.add(random_event(run, block, 2), block, gap=16)
    for _ in range(3):
        run.add(random_event(run, block, 2), block)

    # Drop single samples, among them the first and last cycle and pulse peaks
    event = random_event(run, block, 2)
    for layer, strip, time in [(0, 0, 0), (5, strips - 1, 7), (1, strips // 2, 3)]:
        event.valid[layer][strip][time] = False
    for _ in range(20):
        layer = run.rng.randrange(LAYERS)
        strip = run.rng.randrange(strips)
        event.valid[layer][strip][run.rng.randrange(SAMPLES)] = False
    result = model.event_words(settings, event)
    for segment in result.segments:
        strip = segment.position(4) // 2
        if 0 <= strip < strips:
            event.valid[4][strip][3] = False
    run.add(event, block, note="missing samples")

    # Drop a whole time sample of one lane
    event = random_event(run, block, 1)
    for strip in range(strips):
        event.valid[3][strip][4] = False
    run.add(event, block, note="lane 3 silent in time sample 4")

    run.add(random_event(run, block, 2), block, cycles=whole // 2 + 5, note="cut by an early start")
    run.add(random_event(run, block, 1), block, flags=FLAG_FORCE, note="early start")
    run.add(random_event(run, block, 2), block, cycles=whole - 2, note="cut two cycles before its end")
    run.add(random_event(run, block, 1), block, flags=FLAG_FORCE)
    run.add(random_event(run, block, 2), block, gap=30, note="samples between events ignored")
    run.add(random_event(run, block, 1), block, cycles=1, note="lane_start twice in a row")
    run.add(random_event(run, block, 2), block, flags=FLAG_FORCE)
    run.add(random_event(run, block, 1), block)

    # Repeat the double start so that it falls on every count of starts modulo 4
    for pair in range(3):
        note = f"lane_start twice in a row, starts {15 + 3 * pair} and {16 + 3 * pair}"
        run.add(random_event(run, block, 1), block, cycles=1, note=note)
        run.add(random_event(run, block, 2), block, flags=FLAG_FORCE)
        run.add(random_event(run, block, 1), block)
    return run


def run_roads(strips):
    run = Run("roads", strips, 707)
    span = 2 * strips
    middle = strips
    steep = Settings(strips)
    random_pedestals(run, steep, high=200)
    steep.slopes = [-8, -3, 0, 3, 7]
    steep.window = 1
    steep.min_layers = 3
    block = run.add_settings(steep)

    def track_case(tracks, segments, note, block=block):
        run.add(tracks_event(run, block, tracks, segments), block, gap=16 if not run.cases else 0, note=note)

    # Steep roads at the low and high edges
    track_case([(3, -3, [0, 1, 2], 600)], 1, "low edge, slope -3, layers 3 to 5 clipped")
    track_case([(span - 4, 3, [0, 1, 2], 600)], 1, "high edge, slope 3, layers 3 to 5 clipped")
    track_case([(span - 14, -8, [1, 2, 3, 4], 600)], 1, "slope -8, layer 0 partly above the layer")
    track_case([(18, -8, [0, 1, 2, 3, 4], 600)], 1, "slope -8, layer 5 wholly below")
    track_case([(8, 7, [2, 3, 4, 5], 600)], 1, "slope 7, layer 0 wholly below")
    track_case([(span - 2, 7, [0, 1, 2], 500), (2, -8, [0, 1, 2], 500)], 2, "both edges in one event")

    # Road choice between equal counts
    track_case([(middle, -3, [0, 1, 2], 600), (middle, 3, [2, 3, 4], 600)], 1, "tie of slopes -3 and 3")
    track_case([(middle, -8, [0, 2, 4], 600), (middle, 3, [1, 2, 3], 600)], 1, "tie of slopes -8 and 3")
    track_case([(10, 0, [2, 3], 600), (span - 12, 0, [0, 1, 2, 3], 600)], 1, "one key cluster under MIN_LAYERS")

    # Four segments with overlapping windows, and none at all
    keys = [middle - 14, middle - 6, middle + 3, middle + 12]
    track_case([(key, 0, list(range(LAYERS)), 500) for key in keys], 4, "four segments, merged runs")
    track_case([(middle, 0, [0, 1, 3, 4, 5], 600)], 0, "no key cluster")

    # Exact window and all six layers
    exact = steep.copy()
    exact.slopes = list(model.SLOPE_RESET)
    exact.window = 0
    exact.min_layers = 6
    exact_block = run.add_settings(exact)
    track_case([(middle + 1, 1, list(range(LAYERS)), 700)], 1, "window 0, six layers needed", exact_block)
    track_case([(middle - 5, -2, [0, 1, 2, 3, 4], 700)], 0, "window 0, five layers only", exact_block)

    # Four segments with windows clipped at the layer edges
    # At strip 0 the windows of layers 3 to 5 are clipped in every position of their sorted order.
    edges = steep.copy()
    edges.window = 0
    edges_block = run.add_settings(edges)
    low_keys = (6, 12, 18, 24)
    high_keys = (span - 6, span - 14, span - 22, span - 30)
    for keys, slope, note in ((low_keys, -8, "four windows clipped at strip 0"),
                              (high_keys, 7, "four windows clipped at the last strip")):
        event = run.new_event()
        baseline(run, event, edges)
        for key in keys:
            for layer in range(KEY_LAYER + 1):
                place_cluster(event, edges, layer, key + slope * (layer - KEY_LAYER), 800)
        if len(model.event_words(edges, event).segments) != 4:
            raise RuntimeError(f"roads: {note} does not give four segments")
        run.add(event, edges_block, note=note)

    # Clusters one half-strip outside every road window
    # One key cluster has them above its windows and the other below. Slopes three half-strips apart keep each
    # cluster off the predictions of all other roads.
    apart = steep.copy()
    apart.slopes = [-6, -3, 0, 3, 6]
    apart.window = 0
    apart.min_layers = 1
    apart_block = run.add_settings(apart)
    for road, slope in enumerate(apart.slopes):
        event = run.new_event()
        baseline(run, event, apart)
        for key, side in ((17, 1), (28, -1)):
            place_cluster(event, apart, KEY_LAYER, key, 800)
            for layer in range(LAYERS):
                if layer != KEY_LAYER:
                    place_cluster(event, apart, layer, key + slope * (layer - KEY_LAYER) + side, 800)
        run.add(event, apart_block, note=f"road {road}: clusters one half-strip outside its windows")
    return run


def run_clusters(strips):
    run = Run("clusters", strips, 808)
    settings = Settings(strips)
    for layer in range(LAYERS):
        settings.pedestals[layer] = [200] * strips
    settings.thresholds = [60, 0, 60, 200, 1000, 32767]
    settings.min_layers = 1
    settings.window = 0
    block = run.add_settings(settings)

    # Extreme pedestals for the 16-bit limits
    limits = settings.copy()
    limits.pedestals[2][10] = 4095
    limits.pedestals[2][11] = 0
    limits.pedestals[2][12] = 4095
    limits.pedestals[5][5] = 0
    limits_block = run.add_settings(limits)

    def charge_case(layer_charges, note, block=block):
        event = run.new_event()
        baseline(run, event, run.settings[block], noise=0)
        for layer, first, charges in layer_charges:
            for offset, charge in enumerate(charges):
                set_charge(event, run.settings[block], layer, first + offset, charge)
        run.add(event, block, gap=16 if not run.cases else 0, note=note)

    # Negative neighbours around a maximum
    charge_case([(2, 8, [-30, 5, 70, 10, 0]), (2, 14, [-40, -20, 65, -10, 0])], "negative neighbours")
    charge_case([(2, 4, [-1500, -1500, 900, -1500, -1500]), (3, 4, [-900, 300, 800, 250, -900])],
                "deep negative neighbours")

    # Centroid rounding at its boundaries
    charge_case([(2, 2, [0, 0, 300, 100, 0]), (2, 8, [0, 0, 300, 99, 0]), (2, 14, [0, 101, 300, 0, 0]),
                 (2, 19, [0, 100, 300, 0, 0])], "centroid rounding boundaries")
    charge_case([(2, 2, [0, 0, 70, 0, 490]), (2, 9, [560, 0, 70, 0, 0])], "centroid offsets of +4 and -4")
    charge_case([(2, 2, [490, 0, 70, 0, 0]), (2, 9, [0, 0, 70, 0, 560])], "centroid offsets of +1, -3, +4 and 0")

    # Ties, threshold and layer edges
    charge_case([(2, 3, [0, 500, 500, 0]), (2, 10, [0, 400, 400, 100, 0]), (2, 18, [0, 60, 0]), (2, 21, [0, 61, 0])],
                "equal neighbours and charge at the threshold")
    charge_case([(2, 0, [800, 100]), (2, strips - 2, [100, 800]), (1, 0, [1, 0]), (1, strips - 1, [1])],
                "maxima on the edge strips")
    charge_case([(2, 10, [-32760, 32760, -32760]), (5, 5, [32760])], "charges at the 16-bit limits", limits_block)

    # More than four maxima
    charge_case([(2, 2 + 3 * index, [0, 300 + 40 * index, 0]) for index in range(6)], "six maxima on the key layer")
    charge_case([(2, 10, [0, 500, 0])] + [(4, 2 + 3 * index, [0, 1500, 0]) for index in range(5)],
                "five maxima on layer 4")

    # Exact half-strips of single maxima on every layer
    probe = settings.copy()
    probe.thresholds = [50] * LAYERS
    probe_block = run.add_settings(probe)

    def probe_case(probes, note):
        run.add(probe_event(run, probe_block, probes), probe_block, note=note)

    # Neighbours one count apart, and a plateau before the maximum
    for layer in range(LAYERS):
        probe_case([(layer, 2, [300, 301, 280, 270]), (layer, 12, [400, 400, 400, 401])],
                   f"layer {layer}: maximum one count above its left neighbour, plateau")

    # Lone strips with empty neighbours, the edge strips included
    lone_strips = [0, 7, 13, strips - 1, 4, 10]
    lone = [(layer, lone_strips[layer], [700]) for layer in range(LAYERS)]
    probe_case(lone[:4], "lone strips on layers 0 to 3")
    probe_case(lone[4:], "lone strips on layers 4 and 5")

    # Centroids on their rounding boundaries, from small charges to the 16-bit range
    centres = [3, 9, 15, 20]
    boundaries = [(layer, scale, below) for layer in range(LAYERS) for scale in (70, 600, 5000, 30000)
                  for below in (False, True)]
    for index in range(0, len(boundaries), 4):
        group = boundaries[index:index + 4]
        probes = [(layer, centres[slot] - 2, boundary_charges(run, scale, below))
                  for slot, (layer, scale, below) in enumerate(group)]
        probe_case(probes, "centroids on rounding boundaries, layers " + ", ".join(str(item[0]) for item in group))
    return run


def run_idle(strips):
    run = Run("idle", strips, 909)
    first = Settings(strips)
    random_pedestals(run, first, layers=[0, 1, 2, 4, 5])
    first_block = run.add_settings(first)
    second = first.copy()
    random_pedestals(run, second, layers=[3], low=400, high=900)
    second.thresholds[3] = 120
    second_block = run.add_settings(second)

    # Case 1 only matches the model when the layer 3 pedestal writes landed
    run.add(random_event(run, first_block, 2), first_block, gap=400, note="isolated event")
    run.add(random_event(run, second_block, 2), second_block, gap=400, note="layer 3 pedestals written while idle")
    run.add(random_event(run, second_block, 1), second_block, gap=400, note="isolated event")
    return run


def run_busy(strips):
    run = Run("busy", strips, 1010)
    settings = Settings(strips)
    random_pedestals(run, settings)
    block = run.add_settings(settings)

    # Four slots fill behind link_ready low, so cases 4 and 5 are dropped
    for index in range(6):
        flags = FLAG_FORCE if index >= 3 else 0
        if index >= 4:
            flags |= FLAG_DROP
        run.add(random_event(run, block, 2), block, gap=16 if index == 0 else 0, flags=flags)
    run.add(random_event(run, block, 2), block, gap=8, note="after the release")
    return run


def run_registers(strips):
    run = Run("registers", strips, 1111)
    run.add(random_event(run, 0, 1), 0, gap=16, note="after the register checks")

    # Cases 1 to 4 run in test mode
    settings = Settings(strips)
    random_pedestals(run, settings, layers=[1, 4])
    block = run.add_settings(settings)
    whole = strips * SAMPLES
    run.add(random_event(run, block, 2), block, gap=16, note="test mode")
    run.add(random_event(run, block, 1), block, note="test mode")
    run.add(random_event(run, block, 2), block, cycles=whole // 2 + 3, note="test mode, cut by an early start")
    run.add(random_event(run, block, 1), block, flags=FLAG_FORCE, note="test mode")
    return run


def run_triggers(strips):
    run = Run("triggers", strips, 1212)
    block = 0
    whole = strips * SAMPLES

    # Share one quiet sample pattern, since only the headers and trailers of these events are compared
    pattern = Event(strips, 0, 0)
    baseline(run, pattern, run.settings[block])

    def add_pattern(gap=0, cycles=whole, flags=0, note=""):
        event = run.new_event()
        event.samples = pattern.samples
        event.valid = pattern.valid
        run.add(event, block, gap=gap, cycles=cycles, flags=flags, note=note)

    def burst(first_gap, first_flags, gaps, last_cycles, phase, note):
        flags = first_flags | FLAG_ALIGN | (phase << ALIGN_SHIFT)
        cycles = list(gaps) + [last_cycles]
        for position, length in enumerate(cycles):
            add_pattern(gap=first_gap if position == 0 else 0, cycles=length,
                        flags=flags if position == 0 else FLAG_FORCE, note=note if position == 0 else "")

    # Three starts at every pair of spacings 1 to 4 and every phase class, the last event cut by the next burst
    spacings = list(itertools.product(range(1, 5), repeat=2))
    bursts = list(itertools.product(range(PHASE_CLASSES), spacings))
    add_pattern(gap=16, cycles=24, note="lead-in, cut by the first burst")
    for index, (phase, gaps) in enumerate(bursts):
        last_cycles = whole if index == len(bursts) - 1 else 24
        burst(0, FLAG_FORCE, gaps, last_cycles, phase, f"burst in mid-event, spacing {gaps[0]},{gaps[1]}, phase class {phase}")

    # The same from idle lanes with the layer clock gates closed, the last event whole
    for phase, gaps in bursts:
        burst(24, 0, gaps, whole, phase, f"burst from idle, spacing {gaps[0]},{gaps[1]}, phase class {phase}")

    # Streams of one start per cycle until ttc_busy rises, from a pool of whole events. The bench cuts each one with
    # the next start, runs the last one whole, and leaves the rest of the pool unsent.
    def stream(first_gap, first_flags, phase, note):
        for position in range(STREAM_POOL):
            flags = FLAG_STREAM | FLAG_FORCE
            if position == 0:
                flags = FLAG_STREAM | first_flags | FLAG_ALIGN | (phase << ALIGN_SHIFT)
            add_pattern(gap=first_gap if position == 0 else 0, flags=flags, note=note if position == 0 else "")

    for phase in range(PHASE_CLASSES):
        stream(24, 0, phase, f"stream from idle, phase class {phase}")
    for phase in range(PHASE_CLASSES):
        add_pattern(gap=16, cycles=24, note="lead-in, cut by the stream")
        stream(0, FLAG_FORCE, phase, f"stream in mid-event, phase class {phase}")
    return run


RUNS = [run_workload, run_reset_smp, run_reset_core, run_reset_link, run_reset_ring, run_lanes, run_roads,
        run_clusters, run_idle, run_busy, run_registers, run_triggers]


# Files

def header_line(strips):
    return f"// Generated by python3 model/make_cases.py --strips {strips} --out tests/cases, do not edit\n"


def write_words(path, strips, words, width=8):
    with open(path, "w") as out:
        out.write(header_line(strips))
        for word in words:
            out.write(f"{word:0{width}x}\n")


def settings_words(settings):
    words = [settings.slope_register(), settings.window, settings.min_layers]
    words += settings.thresholds
    for layer in range(LAYERS):
        words += settings.pedestals[layer]
    return words


def lane_words(run, case):
    """One line per lane cycle: valid bits 77 to 72, samples 71 to 0. A missing sample carries noise."""
    words = []
    for cycle in range(case.cycles):
        strip = cycle % run.strips
        time = cycle // run.strips
        valid = 0
        data = 0
        for layer in range(LAYERS):
            if case.event.valid[layer][strip][time]:
                valid |= 1 << layer
                sample = case.event.samples[layer][strip][time]
            else:
                sample = run.rng.randrange(4096)
            data |= sample << (12 * layer)
        words.append((valid << 72) | data)
    return words


def write_run(run, folder):
    strips = run.strips
    settings = [strips, len(run.settings)]
    for block in run.settings:
        settings += settings_words(block)

    events = [strips, len(run.cases)]
    lanes = []
    shared = {}
    expect = [strips, sum(1 for case in run.cases if not case.flags & FLAG_DROP)]
    for index, case in enumerate(run.cases):
        if case.cycles < strips * SAMPLES and not case.flags & FLAG_RESET_SMP:
            following = run.cases[index + 1] if index + 1 < len(run.cases) else None
            if following is None or following.gap or not following.flags & FLAG_FORCE:
                raise RuntimeError(f"{run.name} case {index}: a cut needs a forced start right after it")
        expect_offset = NO_EXPECT
        if not case.flags & FLAG_DROP:
            case.result = model.event_words(run.settings[case.settings_index], case.event)
            expect_offset = len(expect)
            expect += [case.event.trigger, len(case.result.words)] + case.result.masks + case.result.words

            # Follow a stream start with its words as a cut event
            if case.flags & FLAG_STREAM:
                cut = copy.copy(case.event)
                cut.cut = True
                result = model.event_words(run.settings[case.settings_index], cut)
                expect += [cut.trigger, len(result.words)] + result.masks + result.words

        # Reuse the lines of an earlier event with the same samples
        key = (id(case.event.samples), id(case.event.valid))
        if key in shared and shared[key][1] >= case.cycles:
            lane_offset = shared[key][0]
        else:
            lane_offset = len(lanes)
            shared[key] = (lane_offset, case.cycles)
            lanes += lane_words(run, case)
        events += [case.event.trigger, case.event.bunch, case.settings_index, case.gap, case.cycles, case.flags,
                   lane_offset, expect_offset]

    base = os.path.join(folder, run.name)
    write_words(base + ".settings.hex", strips, settings)
    write_words(base + ".events.hex", strips, events)
    write_words(base + ".lanes.hex", strips, lanes, width=20)
    write_words(base + ".expect.hex", strips, expect)


def describe(run):
    for index, case in enumerate(run.cases):
        if case.flags & FLAG_DROP:
            text = "dropped"
        elif case.event.cut:
            text = f"cut after {case.cycles} cycles, 3 words"
        elif case.flags & FLAG_STREAM:
            text = f"whole or cut by the next start, {len(case.result.words)} words"
        else:
            result = case.result
            roads = ",".join(str(segment.road) for segment in result.segments) or "-"
            runs = sum(len(layer) for layer in result.runs)
            overflow = " overflow" if any(result.overflow) else ""
            text = f"{len(result.segments)} segments (roads {roads}), {runs} runs, {len(result.words)} words{overflow}"
        note = f"  {case.note}" if case.note else ""
        print(f"  {run.name} case {index}: trigger {case.event.trigger:06x}, {text}{note}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases for one STRIPS value.")
    parser.add_argument("--strips", type=int, required=True, help="strips per layer, 24 to 40")
    parser.add_argument("--out", default="tests/cases", help="case folder")
    parser.add_argument("--quiet", action="store_true", help="print only the totals")
    options = parser.parse_args()
    if not 24 <= options.strips <= 40:
        parser.error("STRIPS must lie from 24 to 40")

    folder = os.path.join(options.out, f"strips{options.strips}")
    os.makedirs(folder, exist_ok=True)
    total = 0
    for build in RUNS:
        run = build(options.strips)
        write_run(run, folder)
        if not options.quiet:
            describe(run)
        size = sum(os.path.getsize(os.path.join(folder, name)) for name in os.listdir(folder) if name.startswith(run.name + "."))
        total += size
        print(f"{run.name}: {len(run.cases)} events, {len(run.settings)} settings blocks, {size // 1024} KiB")
    print(f"wrote {folder}, {total // 1024} KiB")


if __name__ == "__main__":
    main()
