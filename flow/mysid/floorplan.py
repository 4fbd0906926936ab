#!/usr/bin/env python3
import argparse
import math
import re


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 3)


def down(value, grid):
    return round(math.floor(round(value / grid, 6)) * grid, 3)


parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--get")
args = parser.parse_args()

sizes = macro_sizes(args.lef)
tile_width, tile_height = sizes["mac_tile"]
sram_width, sram_height = sizes["fakeram_256x128"]
weight_sram_width, weight_sram_height = sizes["fakeram_256x64"]

site_width = 0.054
row_height = 0.27
track_group = 0.192
core_margin = 2.16
west_margin = 24.0
east_margin = 4.0
tile_channel = 8.0
feeder_band = 28.0
slice_fence = 8.0
pair_channel = 12.0
tile_count = 8

core_left = core_margin
core_bottom = core_margin
core_top = core_bottom + up(sram_height + feeder_band + tile_height, row_height)
tile_y = down(core_top - tile_height, track_group)
tile_pitch = up(tile_width + tile_channel, track_group)
first_tile_x = up(core_left + west_margin, track_group)
tile_x = [round(first_tile_x + index * tile_pitch, 3) for index in range(tile_count)]
core_right = up(tile_x[-1] + tile_width + east_margin, site_width)
die_width = round(core_right + core_margin, 3)
die_height = round(core_top + core_margin, 3)


def tile_centre(index):
    return tile_x[index] + tile_width / 2


pair_channels = []


def pair(index, west_name, east_name):
    west_x = down(tile_centre(index) - pair_channel / 2 - sram_width, site_width)
    east_x = up(tile_centre(index) + pair_channel / 2, site_width)
    pair_channels.extend([round(west_x + sram_width, 3), east_x])
    return [(west_name, west_x, "FN"), (east_name, east_x, "N")]


srams = [("u_sram_wgt", tile_x[0], "N")]
srams += pair(2, "u_sram_x0", "u_sram_y0")
srams += pair(3, "u_sram_x1", "u_sram_y1")
srams += pair(4, "u_sram_x2", "u_sram_y2")
srams += pair(5, "u_sram_in0", "u_sram_in1")
srams += [("u_sram_res", tile_x[6], "FN")]

band_bottom = core_bottom + sram_height
fence_bottom = down(tile_y - slice_fence, row_height)
residual_right = tile_x[6] + sram_width
input_channel = (tile_centre(5) - pair_channel / 2, tile_centre(5) + pair_channel / 2)
die_centre = die_width / 2
m5_pitch = 0.048
m5_offset = 0.012
clock_x = down(die_centre - m5_offset, m5_pitch) + m5_offset

plan = {
    "die_area": [0, 0, die_width, die_height],
    "core_area": [core_left, core_bottom, core_right, core_top],
    "tile_size": [tile_width, tile_height],
    "tile_y": [tile_y],
    "tile_x": tile_x,
    "sram_y": [core_bottom],
    "sram_top": [round(core_bottom + sram_height, 3)],
    "pair_channels": pair_channels,
    "feeder_band": [core_left, band_bottom, core_right, tile_y],
    "fence_bottom": [fence_bottom],
    "pins_input_stream": [round(value, 3) for value in input_channel],
    "pins_output_stream": [round(residual_right + pair_channel / 2, 3), round(tile_x[6] + tile_width, 3)],
    "pins_clock": [round(clock_x, 3)],
    "pins_reset": [round(clock_x - 3, 3), round(clock_x + 3, 3)],
    "pins_test": [round(clock_x - 24, 3), round(clock_x - 4, 3)],
    "pins_ring_scan": [core_left, round(tile_x[0], 3)],
    "pins_ring": [tile_y, core_top],
}
for index in range(tile_count):
    plan[f"pins_scan{index}"] = [tile_x[index], round(tile_x[index] + tile_width, 3)]
for name, x, orientation in srams:
    plan[name] = [round(x, 3), core_bottom, orientation]

if args.get:
    print(" ".join(str(value) for value in plan[args.get]))
else:
    for name, values in plan.items():
        print(f"{name} {{{' '.join(str(value) for value in values)}}}")
