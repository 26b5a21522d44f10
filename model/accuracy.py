# Angle and filter accuracy of the reference model

import argparse
import math
import sys

import numpy as np

import ems_model as model

WIDTH = 2048
HEIGHT = 1022


def random_rays(count, seed):
    generator = np.random.default_rng(seed)
    vectors = generator.normal(size=(count, 3))
    vectors /= np.linalg.norm(vectors, axis=1, keepdims=True)
    vectors *= generator.uniform(0.5, 1.9, size=(count, 1))
    words = []
    for x, y, z in np.clip(np.rint(vectors * 16384), -32768, 32767).astype(int):
        if x == 0 and y == 0 and z == 0:
            continue
        words.append(model.make_ray(int(x), int(y), int(z)))
    return words


def exact_angles(word):
    ray = model.ray_fields(word)
    x, y, z = ray["x"], ray["y"], ray["z"]
    lon = math.atan2(x, z)
    lat = math.atan2(y, math.hypot(x, z))
    return lon, lat


def wrap(difference, period):
    return (difference + period / 2) % period - period / 2


def float_filter(u, v, s, taps, texel):
    """Tent filter in double precision; u, v and s in texels, texel(row, column) -> value."""
    c0 = math.floor(u - taps / 2 + 0.5)
    raw = [max(0.0, s - abs(c0 + k + 0.5 - u)) for k in range(taps)]
    total = sum(raw)
    p0 = math.floor(v - 0.5) + 1
    f = (v - 0.5) - math.floor(v - 0.5)
    value = 0.0
    for k in range(taps):
        value += raw[k] / total * ((1 - f) * texel(p0, c0 + k) + f * texel(p0 + 1, c0 + k))
    return value


def statistics(values):
    values = np.abs(np.asarray(values, dtype=float))
    return values.max(), math.sqrt(float(np.mean(values ** 2)))


def angle_errors(words, iterations):
    config = model.Config(WIDTH, HEIGHT, 256)
    rows = {"lon": [], "lon60": [], "lon85": [], "lat": []}
    for word in words:
        angles = model.angle_unit(word, config, iterations)
        lon, lat = exact_angles(word)
        u_exact = WIDTH * (0.5 + lon / (2 * math.pi))
        v_exact = HEIGHT * (0.5 - lat / math.pi)
        lon_error = wrap(angles.u / 64 - u_exact, WIDTH)
        rows["lon"].append(lon_error)
        if abs(lat) <= math.radians(60):
            rows["lon60"].append(lon_error)
        if abs(lat) <= math.radians(85):
            rows["lon85"].append(lon_error)
        rows["lat"].append(angles.v / 64 - v_exact)
    return rows


def filter_errors(words, taps, scales, seed):
    generator = np.random.default_rng(seed)
    arithmetic, end_to_end, weight_sums, secant_errors, flat = [], [], [], [], []
    for number, word in enumerate(words):
        config = model.Config(WIDTH, HEIGHT, scales[number % len(scales)])
        trace = model.trace_ray(word, config, taps)
        lon, lat = exact_angles(word)

        # Draw the texels around the sample point
        values = {}

        def texel(row, column):
            key = (row, column)
            if key not in values:
                values[key] = int(generator.integers(0, 1024))
            return values[key]

        texels = [[0] * taps for _ in range(2)]
        for tap in trace.taps:
            texels[tap.row][tap.k] = texel(trace.p0 + tap.row, trace.c0 + tap.k) << 20
        pixel = model.filter_pixel(trace, texels) >> 20
        weight_sums.append(sum(trace.weights) - 256)
        for level in (512, 1023):
            uniform = [[level << 20] * taps for _ in range(2)]
            flat.append((model.filter_pixel(trace, uniform) >> 20) - level)

        # Compare with the same footprint in double precision
        u, v, s = trace.u / 64, trace.v / 64, trace.s / 256
        arithmetic.append(pixel - float_filter(u, v, s, taps, texel))

        # Compare with exact angles and the exact secant
        u_exact = WIDTH * (0.5 + lon / (2 * math.pi))
        v_exact = HEIGHT * (0.5 - lat / math.pi)
        if abs(lat) < math.radians(85):
            sec_exact = 1 / math.cos(lat)
            secant_errors.append(trace.sec / 256 / sec_exact - 1)
        else:
            sec_exact = 16.0
        s_exact = min(max(config.scale / 256 * sec_exact, 1.0), taps / 2)
        if abs(u_exact - u) < 1 and abs(v_exact - v) < 1:
            end_to_end.append(pixel - float_filter(u_exact, v_exact, s_exact, taps, texel))
    return arithmetic, end_to_end, weight_sums, secant_errors, flat


def main():
    parser = argparse.ArgumentParser(description="Report the angle and filter error of the model")
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--taps", type=int, default=model.DEFAULT_TAPS)
    arguments = parser.parse_args()

    words = random_rays(arguments.count, arguments.seed)
    print(f"directions: {len(words)}, W = {WIDTH}, H = {HEIGHT}, TAPS = {arguments.taps}")

    # Report angle error against iteration count
    print()
    print("Angle error (texels; radians in brackets), max / rms")
    print(f"{'iterations':>10}  {'longitude, |lat| <= 60':>26}  {'longitude, |lat| <= 85':>26}  "
          f"{'longitude, all':>26}  {'latitude':>26}")
    for iterations in (10, 12, 14, 16):
        rows = angle_errors(words, iterations)
        cells = []
        for key, period in (("lon60", WIDTH), ("lon85", WIDTH), ("lon", WIDTH), ("lat", 2 * HEIGHT)):
            peak, rms = statistics(rows[key])
            cells.append(f"{peak:7.4f} / {rms:6.4f} [{peak * 2 * math.pi / period:.1e}]")
        print(f"{iterations:>10}  " + "  ".join(f"{cell:>26}" for cell in cells))
        sys.stdout.flush()

    # Report filter error at the planned iteration count
    scales = (48, 128, 256, 512, 1024, 2048)
    arithmetic, end_to_end, weight_sums, secant_errors, flat = filter_errors(
        words, arguments.taps, scales, arguments.seed + 1)
    print()
    print(f"Filter error over footprint scales {', '.join(str(s) for s in scales)} (10-bit LSB)")
    peak, rms = statistics(arithmetic)
    print(f"  fixed point against double precision, same u, v and s: max {peak:.3f}, rms {rms:.3f}")
    peak, rms = statistics(end_to_end)
    print(f"  against exact angles and secant, random texels:       max {peak:.3f}, rms {rms:.3f}")
    low, high = min(weight_sums), max(weight_sums)
    print(f"  weight sum minus 256: {low} to {high}")
    print(f"  flat field of 512 and 1023, pixel minus level: {min(flat)} to {max(flat)}")
    peak, rms = statistics(secant_errors)
    print(f"  secant relative error below 85 deg: max {peak:.2e}, rms {rms:.2e}")


if __name__ == "__main__":
    main()
