#!/usr/bin/env python3
"""Scenes and expected destination banks for the warp unit testbench."""

import argparse
import math
import os
import random

COLUMNS = 480


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def entry(depth, variance, tag, valid):
    return (valid << 34) | ((tag & 3) << 32) | ((variance & 0xFFFF) << 16) | (depth & 0xFFFF)


def pinhole_bearing(focal, centre=239.5):
    table = []
    for column in range(COLUMNS):
        value = round((column - centre) / focal * (1 << 30))
        table.append(value & 0xFFFFFFFF)
    return table


def place(table, motion, source, depth):
    """Target and new depth of one source, or None when it is out of view."""
    cos, sin, forward, lateral = motion
    half = 1 << 13
    left_edge = 3 * table[0] - table[1]
    right_edge = 3 * table[COLUMNS - 1] - table[COLUMNS - 2]
    lateral_position = (depth * table[source] + half) >> 14
    x1 = depth - forward
    y1 = lateral_position - lateral
    new_depth = (cos * x1 + sin * y1 + half) >> 14
    new_lateral = (cos * y1 - sin * x1 + half) >> 14
    if not 0 < new_depth < 65536:
        return None
    scaled = 2 * new_lateral * (1 << 14)
    if not (new_depth * left_edge <= scaled <= new_depth * right_edge):
        return None
    target = max([t for t in range(1, COLUMNS) if new_depth * (table[t - 1] + table[t]) <= scaled],
                 default=0)
    return target, new_depth


def warp(scene):
    """Warped destination bank by the rule of the specification."""
    table = [signed16(word >> 16) for word in scene["bearing"]]
    tag = scene["tag"]
    previous = (tag - 1) & 3
    placed = [None] * COLUMNS
    for source, word in enumerate(scene["source"]):
        if not ((word >> 34) & 1 and ((word >> 32) & 3) == previous):
            continue
        depth = word & 0xFFFF
        variance = (word >> 16) & 0xFFFF
        moved = place(table, scene["ego"], source, depth)
        if moved is not None:
            placed[source] = (moved[0], moved[1], variance)
    candidates = [[] for _ in range(COLUMNS)]
    for source in range(COLUMNS):
        if placed[source] is not None:
            target, depth, variance = placed[source]
            candidates[target].append((depth, variance))
    targets = []
    for source in range(1, COLUMNS):
        if placed[source - 1] is None or placed[source] is None:
            continue
        t0, z0, v0 = placed[source - 1]
        t1, z1, v1 = placed[source]
        if 1 < t1 - t0 <= scene["span_cap"] and abs(z1 - z0) <= scene["edge_step"]:
            for t in range(t0 + 1, t1):
                candidates[t].append((z0, v0) if t - t0 <= t1 - t else (z1, v1))
    result = list(scene["destination"])
    for column in range(COLUMNS):
        if candidates[column]:
            depth, variance = min(candidates[column])
            result[column] = entry(depth, variance, tag, 1)
    for source in range(COLUMNS):
        targets.append(None if placed[source] is None else placed[source][0])
    return result, targets


def stale_destination(rng, tag, fraction=1.0):
    """Old entries that are never a prior of frame n: other tags, or invalid."""
    bank = []
    for _ in range(COLUMNS):
        if rng.random() < fraction:
            valid = rng.randint(0, 1)
            if valid:
                old_tag = (tag + rng.choice([1, 2, 3])) & 3
            else:
                old_tag = rng.randint(0, 3)
            bank.append(entry(rng.randint(0, 65535), rng.randint(0, 65535), old_tag, valid))
        else:
            bank.append(entry(0, 0, (tag + 2) & 3, 0))
    return bank


def ego(yaw=0.0, forward=0.0, lateral=0.0):
    return (round(math.cos(yaw) * 16384), round(math.sin(yaw) * 16384),
            round(forward * 256), round(lateral * 256))


def base_scene(name, rng, tag=1):
    return {
        "name": name,
        "tag": tag,
        "span_cap": 6,
        "edge_step": 0x200,
        "ego": ego(),
        "bearing": pinhole_bearing(400.0),
        "source": [entry(0, 0, 0, 0)] * COLUMNS,
        "destination": stale_destination(rng, tag),
    }


def fill_profile(scene, depth_of, variance=0x0100, valid=lambda c: True):
    previous = (scene["tag"] - 1) & 3
    scene["source"] = [entry(round(depth_of(c) * 256), variance, previous, 1) if valid(c)
                       else entry(0, 0, previous, 0) for c in range(COLUMNS)]


def scene_fold(rng):
    scene = base_scene("fold", rng)
    fill_profile(scene, lambda c: 5.0 if 100 <= c <= 119 else 40.0)
    scene["ego"] = ego(forward=1.0)
    return scene


def scene_reversed(rng):
    scene = base_scene("reversed", rng, tag=2)
    fill_profile(scene, lambda c: 5.0 if c in (300, 301) else 50.0)
    scene["ego"] = ego(forward=1.0)
    scene["span_cap"] = 6
    return scene


def scene_reversed_wide(rng):
    scene = scene_reversed(rng)
    scene["name"] = "reversed_wide"
    scene["span_cap"] = 511
    scene["edge_step"] = 0xFFFF
    return scene


def scene_smooth(rng):
    scene = base_scene("smooth", rng, tag=3)
    fill_profile(scene, lambda c: 22.0 + 12.0 * math.sin(c / 45.0) + 4.0 * math.cos(c / 17.0),
                 variance=0x0180)
    scene["ego"] = ego(yaw=0.004, forward=0.75, lateral=0.05)
    return scene


def scene_street(rng):
    scene = base_scene("street", rng, tag=0)
    objects = [(40, 70, 8.0), (150, 185, 12.5), (260, 275, 5.5), (330, 390, 18.0), (430, 445, 7.0)]

    def depth(c):
        for left, right, value in objects:
            if left <= c <= right:
                return value + 0.01 * (c - left)
        return 30.0 + 15.0 * abs(c - 240) / 240.0

    fill_profile(scene, depth, valid=lambda c: rng.random() > 0.05)
    scene["source"] = [entry(w & 0xFFFF, rng.randint(0x40, 0x800), (w >> 32) & 3, (w >> 34) & 1)
                       for w in scene["source"]]
    scene["ego"] = ego(yaw=-0.006, forward=0.9)
    return scene


def scene_yaw(rng, name, yaw, lateral):
    scene = base_scene(name, rng)
    fill_profile(scene, lambda c: 9.0 + 25.0 * rng.random() if c % 37 == 0 else 15.0 + 0.02 * c)
    scene["ego"] = ego(yaw=yaw, forward=0.4, lateral=lateral)
    return scene


def wide_bearing():
    """A 90-degree field, T(c) = round(16384 (c - 239.5) / 239.5)."""
    return [(round(16384 * (c - 239.5) / 239.5) << 16) & 0xFFFFFFFF for c in range(COLUMNS)]


def scene_scattered(rng):
    """Every column at a random depth, so that consecutive targets step back
    and forth by up to about ten columns."""
    scene = base_scene("scattered", rng)
    scene["bearing"] = wide_bearing()
    scene["span_cap"] = 511
    scene["edge_step"] = 0xFFFF
    fill_profile(scene, lambda c: rng.uniform(3.5, 4.3))
    scene["ego"] = ego(yaw=0.01, forward=-1.5, lateral=0.3)
    return scene


def scene_curbs(rng):
    """A straight street in a 90-degree field after 2.5 m forward: curbs 4 m
    to either side, a box and a post ahead of a far wall, so that consecutive
    targets step by one to three columns outwards."""
    scene = base_scene("curbs", rng)
    scene["bearing"] = wide_bearing()

    def depth(c):
        slope = (c - 239.5) / 239.5
        nearest = 80.0
        if slope != 0:
            nearest = min(nearest, 4.0 / abs(slope))
        if -3.0 <= 25.0 * slope <= -1.5:
            nearest = min(nearest, 25.0)
        if slope < 0 and 25.0 <= -1.5 / slope <= 29.0:
            nearest = min(nearest, -1.5 / slope)
        if 1.0 <= 18.0 * slope <= 1.3:
            nearest = min(nearest, 18.0)
        if slope > 0 and 18.0 <= 1.0 / slope <= 18.3:
            nearest = min(nearest, 1.0 / slope)
        return min(nearest, 127.0) + rng.uniform(-0.05, 0.05)

    fill_profile(scene, depth)
    scene["ego"] = ego(forward=2.5)
    return scene


def scene_alternating(rng):
    """Under a large yaw and lateral step the target of a source sweeps a
    wide range as its depth varies. Even sources take the lowest target of a
    set of depths and odd sources the highest, so that consecutive targets
    lie about 300 columns apart."""
    scene = base_scene("alternating", rng)
    scene["bearing"] = wide_bearing()
    scene["ego"] = ego(yaw=0.5, forward=0.5, lateral=-3.0)
    table = [signed16(word >> 16) for word in scene["bearing"]]
    depths = [round(256 * 0.3 * (250 / 0.3) ** (step / 15)) for step in range(16)]
    previous = (scene["tag"] - 1) & 3
    source = []
    for column in range(COLUMNS):
        reach = []
        for depth in depths:
            moved = place(table, scene["ego"], column, depth)
            if moved is not None:
                reach.append((moved[0], depth))
        depth = (max(reach) if column % 2 else min(reach))[1]
        source.append(entry(depth, 0x0100 + column, previous, 1))
    scene["source"] = source
    return scene


def scene_empty(rng):
    scene = base_scene("empty", rng)
    return scene


def scene_edge(rng, name, column, depth, lateral=None):
    """Every source at one depth, moved sideways only. Unless a lateral step
    is given, the step puts the source of the given column on the outer edge
    of that column: exactly at a depth of 128 m (X = 2^15), where most other
    sources land exactly on a midpoint, and just beyond it at 32767/256 m.
    The variance falls with the column, so that the source of column 479
    wins its target over its neighbour."""
    scene = base_scene(name, rng)
    table = [signed16(word >> 16) for word in scene["bearing"]]
    z = round(depth * 256)
    previous = (scene["tag"] - 1) & 3
    scene["source"] = [entry(z, 0x1000 - c, previous, 1) for c in range(COLUMNS)]
    if lateral is None:
        if column == 0:
            edge = 3 * table[0] - table[1]
        else:
            edge = 3 * table[COLUMNS - 1] - table[COLUMNS - 2]
        lateral = ((z * table[column] + (1 << 13)) >> 14) - edge
    scene["ego"] = (16384, 0, 0, lateral)
    return scene


def scene_sequence(rng, name, columns, depths, ego_set):
    scene = base_scene(name, rng)
    previous = (scene["tag"] - 1) & 3
    source = [entry(0, 0, previous, 0)] * COLUMNS
    for column, depth in zip(columns, depths):
        source[column] = entry(depth, 0x0100 + column, previous, 1)
    scene["source"] = source
    scene["ego"] = ego_set
    return scene


def find_occluding_edge(rng):
    """Three adjacent sources whose targets are 100, 101, 100: a yaw moves
    every column right, a lateral step moves the near one back left."""
    for step in range(0, 40):
        yaw = 0.0030 + 0.0001 * step
        for lateral in (0.04, 0.05, 0.06, 0.07):
            scene = scene_sequence(rng, "r3_edge", [99, 100, 101], [40 * 256, 40 * 256, 8 * 256],
                                   ego(yaw=-yaw, lateral=lateral))
            _, targets = warp(scene)
            if targets[99:102] == [100, 101, 100]:
                return scene
    raise RuntimeError("no occluding edge found")


def scene_identity_targets(rng, name, wanted):
    """Sources that land on the wanted targets without motion."""
    every = scene_sequence(rng, name, list(range(COLUMNS)), [16384] * COLUMNS, (16384, 0, 0, 0))
    _, mapping = warp(every)
    columns = [mapping.index(target) for target in wanted]
    scene = scene_sequence(rng, name, columns, [16384] * len(columns), (16384, 0, 0, 0))
    _, targets = warp(scene)
    assert [targets[c] for c in columns] == wanted

    return scene


def random_bearing(rng):
    kind = rng.randint(0, 2)
    if kind == 0:
        return pinhole_bearing(rng.uniform(250.0, 900.0), rng.uniform(200.0, 280.0))
    if kind == 1:
        # strictly increasing in Q2.30 but with flat runs in bits 31:16
        value = rng.randint(-(1 << 27), -(1 << 24))
        table = []
        for _ in range(COLUMNS):
            table.append(value & 0xFFFFFFFF)
            value += rng.randint(1, 1 << 17)
        return table
    table = []
    value = -rng.randint(1 << 28, 1 << 30)
    for _ in range(COLUMNS):
        table.append(value & 0xFFFFFFFF)
        value += rng.randint(1 << 20, 1 << 23)
    return table


def scene_random(rng, index):
    tag = rng.randint(0, 3)
    scene = base_scene("random%d" % index, rng, tag)
    previous = (tag - 1) & 3
    scene["bearing"] = random_bearing(rng)
    scene["span_cap"] = rng.choice([0, 1, 2, 3, 6, 10, 40, 511])
    scene["edge_step"] = rng.choice([0, 0x80, 0x200, 0x1000, 0xFFFF])
    style = rng.randint(0, 3)
    depth = rng.uniform(3.0, 60.0)
    source = []
    for column in range(COLUMNS):
        if style == 0:
            value = rng.randint(0, 65535)
        else:
            if rng.random() < 0.05:
                depth = rng.uniform(2.0, 80.0)
            depth = min(250.0, max(0.5, depth + rng.uniform(-0.3, 0.3)))
            value = round(depth * 256)
        valid = 1 if rng.random() < (0.95 if style else 0.6) else 0
        old_tag = previous if rng.random() < 0.9 else rng.randint(0, 3)
        source.append(entry(value, rng.randint(0, 65535), old_tag, valid))
    scene["source"] = source
    if rng.random() < 0.8:
        scene["ego"] = ego(yaw=rng.uniform(-0.05, 0.05), forward=rng.uniform(-1.5, 3.0),
                           lateral=rng.uniform(-0.5, 0.5))
    else:
        scene["ego"] = tuple(rng.randint(-32768, 32767) for _ in range(4))
    scene["destination"] = stale_destination(rng, tag, rng.random())
    return scene


def check_review_scenes(scene, expected):
    """The statements of the design review that these scenes stand for."""
    tag = scene["tag"]
    written = [(column, (word & 0xFFFF) / 256.0) for column, word in enumerate(expected)
               if (word >> 34) & 1 and ((word >> 32) & 3) == tag]
    if scene["name"] == "fold":
        depths = dict(written)
        for column in range(65, 90):
            assert column in depths and abs(depths[column] - 4.0) < 0.1, (column, depths.get(column))
    if scene["name"] == "reversed":
        for column, depth in written:
            assert abs(depth - 4.0) < 0.1 or abs(depth - 49.0) < 0.1, (column, depth)


def check_edge_scenes(scene, targets):
    """The outer sources of the edge scenes are in view exactly when they
    land on the edge."""
    outcome = {"edge_right": (479, 479), "edge_right_out": (479, None),
               "edge_left": (0, 0), "edge_left_out": (0, None)}
    if scene["name"] in outcome:
        column, target = outcome[scene["name"]]
        assert targets[column] == target, (scene["name"], targets[column])


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word & ((1 << (4 * digits)) - 1)))


def write_scene(directory, scene):
    name = scene["name"]
    expected, targets = warp(scene)
    check_review_scenes(scene, expected)
    check_edge_scenes(scene, targets)
    base = os.path.join(directory, name)
    write_hex(base + ".src_e.hex", scene["source"][0::2], 12)
    write_hex(base + ".src_o.hex", scene["source"][1::2], 12)
    write_hex(base + ".dst_e.hex", scene["destination"][0::2], 12)
    write_hex(base + ".dst_o.hex", scene["destination"][1::2], 12)
    write_hex(base + ".bear_e.hex", scene["bearing"][0::2], 8)
    write_hex(base + ".bear_o.hex", scene["bearing"][1::2], 8)
    write_hex(base + ".expect_e.hex", expected[0::2], 12)
    write_hex(base + ".expect_o.hex", expected[1::2], 12)
    cos, sin, forward, lateral = scene["ego"]
    write_hex(base + ".config.hex", [scene["tag"], scene["span_cap"], scene["edge_step"],
                                     cos, sin, forward, lateral], 4)
    written = sum(1 for a, b in zip(expected, scene["destination"]) if a != b)
    return name, sum(1 for t in targets if t is not None), written


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--random", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)
    os.makedirs(arguments.directory, exist_ok=True)
    scenes = [
        scene_smooth(rng),
        scene_street(rng),
        scene_fold(rng),
        scene_reversed(rng),
        scene_reversed_wide(rng),
        scene_yaw(rng, "yaw_left", 0.12, 0.3),
        scene_yaw(rng, "yaw_right", -0.12, -0.3),
        scene_empty(rng),
        scene_identity_targets(rng, "r3_run", [100, 101, 102]),
        scene_identity_targets(rng, "r3_gap", [99, 100, 110, 111, 112]),
        find_occluding_edge(rng),
    ]
    scenes += [scene_random(rng, index) for index in range(arguments.random)]
    scenes += [
        scene_edge(rng, "edge_right", COLUMNS - 1, 128.0),
        scene_edge(rng, "edge_right_out", COLUMNS - 1, 32767 / 256),
        scene_edge(rng, "edge_left", 0, 128.0),
        scene_edge(rng, "edge_left_out", 0, 32767 / 256),
        # an even step gives exact midpoints of even value
        scene_edge(rng, "midpoint_even", 0, 128.0, lateral=-40),
        scene_scattered(rng),
        scene_alternating(rng),
        scene_curbs(rng),
    ]
    with open(os.path.join(arguments.directory, "scenes.txt"), "w") as listing:
        for scene in scenes:
            name, sources, written = write_scene(arguments.directory, scene)
            listing.write("%s\n" % name)
            print("scene %-10s sources in view %3d, entries written %3d" % (name, sources, written))


if __name__ == "__main__":
    main()
