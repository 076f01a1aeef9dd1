#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import jerboa_model as model

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

SEED_A = 0x1F3A
SEED_B = 0x7C42


# WARPS

def quantize_position(value):
    return min(max(int(round(value * 256)), 0), 0xFFFFF)


def quantize_derivative(value):
    return min(max(int(round(value * 1024)), -(1 << 19)), (1 << 19) - 1)


def descriptor(u, v, dudx, dvdx, dudy, dvdy, frame_start=0):
    return model.pack_descriptor(
        quantize_position(u), quantize_position(v),
        quantize_derivative(dudx), quantize_derivative(dvdx),
        quantize_derivative(dudy), quantize_derivative(dvdy), frame_start)


def affine(origin, x_axis, y_axis):
    u0, v0 = origin
    a, b = x_axis
    c, d = y_axis

    def mapping(x, y):
        return u0 + a * x + c * y, v0 + b * x + d * y, a, b, c, d
    return mapping


def rotation(center, output_center, angle, scale_x=1.0, scale_y=None):
    if scale_y is None:
        scale_y = scale_x
    cosine = math.cos(math.radians(angle))
    sine = math.sin(math.radians(angle))
    x_axis = (scale_x * cosine, scale_x * sine)
    y_axis = (-scale_y * sine, scale_y * cosine)
    u0 = center[0] - x_axis[0] * output_center[0] - y_axis[0] * output_center[1]
    v0 = center[1] - x_axis[1] * output_center[0] - y_axis[1] * output_center[1]
    return affine((u0, v0), x_axis, y_axis)


def perspective(matrix):
    (h00, h01, h02), (h10, h11, h12), (h20, h21, h22) = matrix

    # Output pixel x covers [x, x + 1), so the map is taken at its centre.
    def mapping(x, y):
        x += 0.5
        y += 0.5
        w = h20 * x + h21 * y + h22
        u = (h00 * x + h01 * y + h02) / w
        v = (h10 * x + h11 * y + h12) / w
        return (u, v,
                (h00 - u * h20) / w, (h10 - v * h20) / w,
                (h01 - u * h21) / w, (h11 - v * h21) / w)
    return mapping


def quad_to_picture(output_width, output_height, corners):
    # Homography from the output rectangle onto four source corners (u, v),
    # ordered top left, top right, bottom right, bottom left.
    (x0, y0), (x1, y1), (x2, y2), (x3, y3) = corners
    dx1, dx2, dx3 = x1 - x2, x3 - x2, x0 - x1 + x2 - x3
    dy1, dy2, dy3 = y1 - y2, y3 - y2, y0 - y1 + y2 - y3
    det = dx1 * dy2 - dx2 * dy1
    g = (dx3 * dy2 - dx2 * dy3) / det
    h = (dx1 * dy3 - dx3 * dy1) / det
    unit = ((x1 - x0 + g * x1, x3 - x0 + h * x3, x0),
            (y1 - y0 + g * y1, y3 - y0 + h * y3, y0),
            (g, h, 1.0))
    matrix = tuple((row[0] / output_width, row[1] / output_height, row[2]) for row in unit)
    return perspective(matrix)


def raster(mapping, width, height, frame_start=True):
    words = []
    for y in range(height):
        for x in range(width):
            u, v, a, b, c, d = mapping(x, y)
            first = 1 if frame_start and not words else 0
            words.append(descriptor(u, v, a, b, c, d, first))
    return words


# CASES

def case_workload_two():
    mapping = affine((200.3, 300.4), (1.1, 0.0), (0.0, 1.04))
    return raster(mapping, 960, 4), [model.Frame(SEED_A, 0, 1920, 1080)]


def case_workload_four():
    mapping = affine((0.5, 500.125), (1.0, 0.0), (0.0, 0.25))
    return raster(mapping, 1920, 2), [model.Frame(SEED_A, 0, 1920, 1080)]


def case_copy_one():
    mapping = affine((0.5, 300.5), (1.0, 0.0), (0.0, 1.0))
    return raster(mapping, 1920, 2), [model.Frame(SEED_A, 0, 1920, 1080)]


def case_rotate():
    mapping = rotation((960.0, 540.0), (256.0, 3.0), 30.0)
    return raster(mapping, 512, 6), [model.Frame(SEED_A, 0, 1920, 1080)]


def case_zoom_out_tri():
    mapping = affine((120.3, 200.8), (2.6, 0.0), (0.0, 1.6))
    return raster(mapping, 640, 5), [model.Frame(SEED_A, 0, 1920, 1080)]


def case_edges():
    words = []
    frames = []
    pictures = [(0.5, 0, 1920, 1080), (1.0, 0, 1000, 563), (2.0, 1, 1920, 1080), (3.0, 1, 1001, 601)]
    for index, (zoom, level, width, height) in enumerate(pictures):
        frames.append(model.Frame(SEED_A + index, level, width, height))
        frame_words = []
        band = 4
        length = 48
        # top, bottom, left and right borders, each straddling the picture edge
        regions = [
            affine((width * 0.5 - zoom * length / 2, -0.7 * zoom + 0.4), (zoom, 0.0), (0.0, zoom)),
            affine((width * 0.5 - zoom * length / 2, height - band * zoom + 0.6 * zoom), (zoom, 0.0), (0.0, zoom)),
            affine((0.3, height * 0.5), (0.0, zoom), (zoom, 0.0)),
            affine((width - band * zoom + 0.6 * zoom, height * 0.5), (0.0, zoom), (zoom, 0.0)),
        ]
        for mapping in regions:
            frame_words += raster(mapping, length, band, frame_start=False)

        # four corners, small squares centred on each corner
        for cu, cv in ((0.0, 0.0), (width, 0.0), (width, height), (0.0, height)):
            mapping = affine((cu - 3.5 * zoom, cv - 3.5 * zoom), (zoom, 0.0), (0.0, zoom))
            frame_words += raster(mapping, 8, 8, frame_start=False)

        frame_words[0] |= 1 << 120
        words += frame_words
    return words, frames


def case_r1_jacobian():
    mapping = affine((100.5, 21.0), (1.99, 0.0), (0.0, 7.9))
    words = []
    for y in range(32):
        for x in range(64):
            u, v, a, b, c, d = mapping(x, y)
            words.append(descriptor(u, v, a, b, c, d, 1 if not words else 0))

    # finer v steps through one row pair
    for k in range(64):
        words.append(descriptor(100.5 + 2.0 * k, 21.0 + k / 32.0, 1.99, 0.0, 0.0, 7.9))
    return words, [model.Frame(SEED_A, 0, 1920, 1080)]


def case_r3_barn_door():
    # Pixel 700 reads tile column 62 and pixel 701 tile column 26, both in slot column 2.
    words = []
    for y in range(2):
        for x in range(1920):
            offset = 300.5 if x <= 700 else -280.5
            words.append(descriptor(x + offset, 400.5 + y, 1.0, 0.0, 0.0, 1.0, 1 if not words else 0))
    return words, [model.Frame(SEED_A, 0, 1920, 1080)]


def case_frames():
    far_away = quad_to_picture(12, 8, [(40.0, 60.0), (1880.0, 20.0), (1900.0, 1060.0), (10.0, 1000.0)])
    words = raster(far_away, 12, 8)
    words += raster(far_away, 12, 8)
    nearer = affine((100.2, 80.7), (9.0, 0.8), (-0.6, 9.5))
    words += raster(nearer, 128, 16)
    frames = [
        model.Frame(SEED_A, 7, 1920, 1080),
        model.Frame(SEED_B, 7, 1920, 1080),
        model.Frame(SEED_B, 3, 1920, 1080),
    ]
    return words, frames


def case_rotate90_odd():
    # Each output row runs down source rows 567 to 1079.
    words = []
    for y in range(6):
        for x in range(513):
            words.append(descriptor(700.75 - y, 567.5 + x, 0.0, 1.0, -1.0, 0.0, 1 if not words else 0))
    return words, [model.Frame(SEED_A, 0, 1920, 1080)]


def case_wrap():
    frames = [model.Frame(SEED_A, 0, 1920, 1080), model.Frame(SEED_B, 1, 1920, 1080)]

    # 4x magnification then a copy, in one frame
    words = raster(affine((600.125, 300.125), (0.25, 0.0), (0.0, 0.25)), 1920, 4)
    words += raster(affine((10.5, 700.5), (1.0, 0.0), (0.0, 1.0)), 1920, 2, frame_start=False)

    # perspective floor, then a rotated zoom-out, at levels 1 and 2
    floor = quad_to_picture(1024, 4, [(600.0, 300.0), (1800.0, 300.0), (1900.0, 324.0), (400.0, 324.0)])
    words += raster(floor, 1024, 4)
    words += raster(rotation((900.0, 500.0), (256.0, 8.0), 15.0, scale_x=2.5), 512, 8, frame_start=False)
    return words, frames


def case_random():
    generator = random.Random(0x5EED)
    words = []
    frames = []
    sizes = [(1920, 1080), (1280, 720), (1001, 601), (37, 19), (3, 2), (0, 1), (4095, 4095), (720, 576)]
    for patch in range(120):
        if patch % 12 == 0:
            width, height = generator.choice(sizes)
            frames.append(model.Frame(generator.randrange(1 << 32), generator.randrange(15), width, height))
        magnitude = 2.0 ** generator.uniform(-6.0, 9.0)
        anisotropy = 2.0 ** generator.uniform(0.0, 4.0)
        angle = generator.uniform(0.0, 360.0)
        if generator.random() < 0.3:
            mapping = quad_to_picture(
                8, 2,
                [(generator.uniform(0, 4096), generator.uniform(0, 4096)) for _ in range(4)])
        else:
            mapping = rotation((generator.uniform(-8.0, 4100.0), generator.uniform(-8.0, 4100.0)),
                               (4.0, 1.0), angle, magnitude * anisotropy, magnitude)
        patch_words = raster(mapping, 8, 2, frame_start=patch % 12 == 0)
        words += patch_words

    # extreme descriptors
    extremes = [
        model.pack_descriptor(0, 0, 0, 0, 0, 0),
        model.pack_descriptor(0xFFFFF, 0xFFFFF, 0x7FFFF, 0x7FFFF, 0x80000, 0x80000),
        model.pack_descriptor(0xFFFFF, 0, 0x80000, 0, 0, 0x7FFFF),
        model.pack_descriptor(0, 0xFFFFF, 1, 0, 0, 1),
        model.pack_descriptor(12345, 67890, 1024, 0, 0, 1024 * 16 + 1),
        model.pack_descriptor(54321, 9876, -3000, 2000, -1, 5),
    ]
    for word in extremes:
        reserved = generator.randrange(128) << 121
        words.append(word | reserved)
    return words, frames


def case_slot_reuse():
    # Frame 0 leaves row 1 of tile column 3 in its slot. Frame 1, with a new seed, loads rows
    # 2 to 5 of that column and then needs row 1 again. The 36 descriptors on rows 4 and 5
    # exceed the in-flight cap, so the last four are dealt only after the row 5 tile is written.
    def copy(v, count, frame_start=False):
        return [descriptor(50.0, v, 1.0, 0.0, 0.0, 1.0, 1 if frame_start and i == 0 else 0)
                for i in range(count)]

    words = copy(2.0, 4, frame_start=True)
    words += copy(3.0, 4, frame_start=True)
    words += copy(5.0, 36)
    words += copy(2.0, 4)
    frames = [model.Frame(SEED_A, 0, 1920, 1080), model.Frame(SEED_B, 0, 1920, 1080)]
    return words, frames


def case_wide_box():
    # A long diagonal footprint filters at L+1 alone, and its box is compressed to 49 columns
    # and 7 rows, so the fourth tile column of the box needs rows 0 to 6 from the box corner.
    words = []
    for index, (u, v, major) in enumerate(((300.0, 300.0, 140.0), (500.3, 611.7, 150.0),
                                           (64.0, 200.0, 160.0), (1700.6, 900.2, 145.0))):
        words.append(descriptor(u, v, major, 0.4 * major, -4.0, 10.0, 1 if index == 0 else 0))
        words.append(descriptor(u + 1.5, v + 0.5, major, 0.4 * major, -4.0, 10.0))
    return words, [model.Frame(SEED_A + 9, 0, 1920, 1080)]


def case_row_carry():
    # The middle group loads rows 100 and 101, far from the others. The last group finds row 207
    # resident, so its only missing row (208) lies in the band of eight rows above its box corner.
    words = []
    for v in (207.0, 101.0, 208.0):
        for _ in range(4):
            words.append(descriptor(50.0, v, 1.0, 0.0, 0.0, 1.0, 1 if not words else 0))
    return words, [model.Frame(SEED_B + 3, 0, 1920, 1080)]


def case_rotate_four_degrees():
    # Pixel (x, y) is sampled at its centre, u = 2.5 + a(x + 0.5) + c(y + 0.5) and v = 175 + b(x + 0.5) + d(y + 0.5).
    angle = math.radians(4.0)
    x_axis = (math.cos(angle), math.sin(angle))
    y_axis = (-math.sin(angle), math.cos(angle))
    origin = (2.5 + 0.5 * (x_axis[0] + y_axis[0]), 175.0 + 0.5 * (x_axis[1] + y_axis[1]))
    return raster(affine(origin, x_axis, y_axis), 1920, 2), [model.Frame(SEED_A, 0, 2100, 900)]


def rotate_both_levels(degrees):
    # The axes of workload_two, (1.1, 0) and (0, 1.04), turned, from the same origin as the 4 degree
    # rotation.
    angle = math.radians(degrees)
    x_axis = (1.1 * math.cos(angle), 1.1 * math.sin(angle))
    y_axis = (-1.04 * math.sin(angle), 1.04 * math.cos(angle))
    origin = (2.5 + 0.5 * (x_axis[0] + y_axis[0]), 175.0 + 0.5 * (x_axis[1] + y_axis[1]))
    return raster(affine(origin, x_axis, y_axis), 1920, 2), [model.Frame(SEED_A, 0, 2200, 900)]


def rotate_at_phase(degrees, scale_x, scale_y, u0, v0, width):
    # Pixel (x, y) is sampled at its centre, u = u0 + a(x + 0.5) + c(y + 0.5) and
    # v = v0 + b(x + 0.5) + d(y + 0.5), with the axes (a, b) and (c, d) turned by the angle.
    angle = math.radians(degrees)
    x_axis = (scale_x * math.cos(angle), scale_x * math.sin(angle))
    y_axis = (-scale_y * math.sin(angle), scale_y * math.cos(angle))
    origin = (u0 + 0.5 * (x_axis[0] + y_axis[0]), v0 + 0.5 * (x_axis[1] + y_axis[1]))
    return raster(affine(origin, x_axis, y_axis), 1920, 2), [model.Frame(SEED_A, 0, width, 900)]


def case_rotate_four_degrees_offset():
    return rotate_at_phase(4.0, 1.0, 1.0, 2.5312, 199.7136, 2100)


def case_rotate_four_degrees_back():
    return rotate_at_phase(-4.0, 1.0, 1.0, 2.0938, 183.4017, 2100)


def case_rotate_three_quarter_degree_offset():
    return rotate_at_phase(0.75, 1.1, 1.04, 2.5312, 199.7136, 2200)


def case_rotate_three_quarter_degree_back():
    return rotate_at_phase(-0.75, 1.1, 1.04, 2.2297, 178.5491, 2200)


def move_fast_at_phase(u0, v0):
    # Rows of u = u0 + 1.9(x + 0.5) and v = v0 + 0.98(y + 0.5), level 0 alone at two probes.
    return rotate_at_phase(0.0, 1.9, 0.98, u0, v0, 3800)


def case_move_fast_phase_one():
    return move_fast_at_phase(2.8195, 199.9006)


def case_move_fast_phase_two():
    return move_fast_at_phase(5.4656, 195.3270)


def case_move_fast_phase_three():
    return move_fast_at_phase(6.8539, 205.2548)


def case_move_fast_phase_four():
    return move_fast_at_phase(9.0062, 199.7487)


def case_move_fast_phase_five():
    return move_fast_at_phase(14.2204, 185.3041)


def case_rotate_one_degree_both_levels():
    return rotate_both_levels(1.0)


def case_rotate_three_quarter_degree_both_levels():
    return rotate_both_levels(0.75)


CASES = {
    "workload_two": case_workload_two,
    "workload_four": case_workload_four,
    "copy_one": case_copy_one,
    "rotate": case_rotate,
    "zoom_out_tri": case_zoom_out_tri,
    "edges": case_edges,
    "r1_jacobian": case_r1_jacobian,
    "r3_barn_door": case_r3_barn_door,
    "frames": case_frames,
    "rotate90_odd": case_rotate90_odd,
    "wrap": case_wrap,
    "random": case_random,
    "slot_reuse": case_slot_reuse,
    "wide_box": case_wide_box,
    "row_carry": case_row_carry,
    "rotate_four_degrees": case_rotate_four_degrees,
    "rotate_one_degree_both_levels": case_rotate_one_degree_both_levels,
    "rotate_three_quarter_degree_both_levels": case_rotate_three_quarter_degree_both_levels,
    "rotate_four_degrees_offset": case_rotate_four_degrees_offset,
    "rotate_four_degrees_back": case_rotate_four_degrees_back,
    "rotate_three_quarter_degree_offset": case_rotate_three_quarter_degree_offset,
    "rotate_three_quarter_degree_back": case_rotate_three_quarter_degree_back,
    "move_fast_phase_one": case_move_fast_phase_one,
    "move_fast_phase_two": case_move_fast_phase_two,
    "move_fast_phase_three": case_move_fast_phase_three,
    "move_fast_phase_four": case_move_fast_phase_four,
    "move_fast_phase_five": case_move_fast_phase_five,
}


# OUTPUT

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def check_frames(words, frames):
    starts = [i for i, word in enumerate(words) if (word >> 120) & 1]
    if not starts or starts[0] != 0 or len(starts) != len(frames):
        raise ValueError("frame starts do not match the frame list")
    bounds = starts + [len(words)]
    for first, last in zip(bounds, bounds[1:]):
        if (last - first) % 2:
            raise ValueError("odd pixel count in a frame")


def write_case(name, root):
    words, frames = CASES[name]()
    check_frames(words, frames)
    records, directory = model.run_case(words, frames)
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    write_lines(os.path.join(folder, "meta.hex"), [len(words), len(frames), 0], 8)
    write_lines(os.path.join(folder, "frames.hex"),
                [value for frame in frames for value in frame], 8)
    write_lines(os.path.join(folder, "descriptors.hex"), words, 32)
    write_lines(os.path.join(folder, "expected.hex"), [r.pixel for r in records], 8)
    with open(os.path.join(folder, "README.txt"), "w") as handle:
        handle.write("Generated by model/generate_cases.py "
                     "(regenerate with python3 model/generate_cases.py %s).\n" % name)
    return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("names", nargs="*", help="cases to write (default all)")
    parser.add_argument("--root", default=CASE_ROOT)
    arguments = parser.parse_args()
    for name in arguments.names or CASES:
        records = write_case(name, arguments.root)
        statistics = model.fill_statistics(records)
        print("%-14s %6d pixels  %5.2f + %5.2f texels a pixel  %5.0f pixels per 1000 cycles"
              % (name, statistics["pixels"], statistics["texels_low"], statistics["texels_high"],
                 statistics["rate"]))


if __name__ == "__main__":
    main()
